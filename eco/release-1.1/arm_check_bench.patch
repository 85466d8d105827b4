diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -100,17 +100,17 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=registers,reset_apb,reset_core",
+      "+test=registers,reset_apb,reset_core,arm_check",
       "+test=al_plain",
       "+test=al_interleaved",
-      "+test=al_interleaved_payloads,worst_case",
+      "+test=al_interleaved_payloads,worst_case,arm_smallest",
       "+test=positions",
       "+test=workload",
       "+test=reset_lanes",
       "+test=reset_sweep_arm",
       "+test=reset_sweep_result",
       "+test=reset_fifo",
-      "+test=reset_fifo_gap,lane_clock",
+      "+test=reset_fifo_gap,lane_clock,arm_edges",
       "+test=lane_errors"
     ]
   },
diff -ruN a/tb/wus_tb.sv b/tb/wus_tb.sv
--- a/tb/wus_tb.sv
+++ b/tb/wus_tb.sv
@@ -874,6 +874,9 @@
   function automatic int default_watchdog_us(input string name);
     case (name)
       "registers":          return 60;
+      "arm_check":          return 100;
+      "arm_smallest":       return 80;
+      "arm_edges":          return 150;
       "worst_case":         return 150;
       "reset_apb":          return 150;
       "lane_clock":         return 150;
@@ -2108,6 +2111,397 @@
     apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS at the end");
   endtask
 
+  // ARM CHECK OF RELEASE 1.1
+  // The bench keeps the value that each read-write register must hold, from the writes it saw taken since the
+  // last APB reset, so that a refused arm can be shown to change none of them.
+  localparam int REFUSED_WAIT_CYCLES = 6;        // APB cycles after a refused arm before the registers are read
+  localparam int CORE_RESET_HOLD_CYCLES = 1500;  // long enough for a refused arm to be checked inside the reset
+
+  logic [31:0] shadow_value[0:31];
+  logic [11:0] shadow_addresses[$];
+  int          refused_arms;
+  int          accepted_arms;
+
+  function automatic logic [31:0] shadow_mask(input logic [11:0] address);
+    return address == FIR_COEF_ADDRESS ? 32'h0000_0FFF : writable_mask(address);
+  endfunction
+
+  function automatic void shadow_reset();
+    shadow_addresses = '{CORESET_ADDRESS, POSITION_ADDRESS, DMRS_ID_ADDRESS, SCRAMBLING_ADDRESS, PS_RNTI_ADDRESS,
+                         DCI_ADDRESS, TIMING_ADDRESS, FREQUENCY_ADDRESS, DEMOD_ADDRESS, FIR_COEF_ADDRESS};
+    for (int c = 0; c < 8; c++) begin
+      shadow_addresses.push_back(cand_address(c));
+    end
+    foreach (shadow_value[i]) begin
+      shadow_value[i] = 32'h0;
+    end
+  endfunction
+
+  function automatic void shadow_take(input logic [11:0] address, input logic [31:0] value);
+    shadow_value[address[6:2]] = value & shadow_mask(address);
+  endfunction
+
+  // program_case clears the candidates first, then writes every configuration register of the case
+  function automatic void shadow_load_case();
+    for (int c = 0; c < 8; c++) begin
+      shadow_take(cand_address(c), 32'h2);
+    end
+    for (int i = 0; i < case_write_count; i++) begin
+      shadow_take(case_writes[i][43:32], case_writes[i][31:0]);
+    end
+  endfunction
+
+  task automatic shadow_write(input logic [11:0] address, input logic [31:0] value, input string what);
+    bit legal;
+    legal = value_in_range(address, value);
+    apb_write(address, value, !legal, what);
+    if (legal) begin
+      shadow_take(address, value);
+    end
+  endtask
+
+  task automatic check_shadow_body(input string what);
+    foreach (shadow_addresses[i]) begin
+      apb_expect(shadow_addresses[i], shadow_value[shadow_addresses[i][6:2]], shadow_mask(shadow_addresses[i]),
+                 {what, ", register kept"});
+    end
+  endtask
+
+  // A refused arm changes no register, starts no occasion and gives no L1 result
+  task automatic refuse_arm_body(input string what);
+    logic [31:0] status;
+    logic [31:0] after;
+    logic [31:0] errors;
+    logic [31:0] frequency_out;
+    logic [31:0] cycles;
+    logic [31:0] result;
+    apb_read(STATUS_ADDRESS, status, 1'b0, {what, ", STATUS before"});
+    apb_read(ERRORS_ADDRESS, errors, 1'b0, {what, ", ERRORS before"});
+    apb_read(FREQUENCY_OUT_ADDRESS, frequency_out, 1'b0, {what, ", FREQUENCY_OUT before"});
+    apb_read(CANDIDATE_CYCLES_ADDRESS, cycles, 1'b0, {what, ", CANDIDATE_CYCLES before"});
+
+    // RESULT is read ahead only while its valid bit is clear, since a read clears it
+    if (status[1] === 1'b0) begin
+      apb_read(RESULT_ADDRESS, result, 1'b0, {what, ", RESULT before"});
+    end
+    check(taken.size() == 0, $sformatf("%s: %0d L1 results before the arm", what, taken.size()));
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {what, ", ARM"});
+    refused_arms++;
+    apb_read(STATUS_ADDRESS, after, 1'b0, {what, ", STATUS after"});
+    check(after === status, $sformatf("%s: STATUS %08h after the refused arm, %08h before", what, after, status));
+    apb_idle(REFUSED_WAIT_CYCLES);
+    check(taken.size() == 0, $sformatf("%s: %0d L1 results after the refused arm", what, taken.size()));
+    apb_expect(STATUS_ADDRESS, status, '1, {what, ", STATUS later"});
+    check_shadow(what);
+    apb_expect(ERRORS_ADDRESS, errors, '1, {what, ", ERRORS kept"});
+    apb_expect(FREQUENCY_OUT_ADDRESS, frequency_out, '1, {what, ", FREQUENCY_OUT kept"});
+    apb_expect(CANDIDATE_CYCLES_ADDRESS, cycles, '1, {what, ", CANDIDATE_CYCLES kept"});
+    if (status[1] === 1'b0) begin
+      apb_expect(RESULT_ADDRESS, result, '1, {what, ", RESULT kept"});
+    end
+
+    // A design that takes the arm is stopped by a core reset, so that the tests after it still run
+    if (after[0] === 1'b1 && status[0] === 1'b0) begin
+      $display("[%s] %s: arm taken, occasion ended by a core reset", test_name, what);
+      core_reset(MINIMUM_RESET_CYCLES);
+      wait_idle({what, ", core reset after the arm"});
+      core_wait(100);
+      taken.delete();
+    end
+  endtask
+
+  // An accepted arm starts an occasion, which a core reset ends without a result
+  task automatic accept_and_abort_body(input string what);
+    logic [31:0] status;
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, ", ARM"});
+    accepted_arms++;
+    apb_read(STATUS_ADDRESS, status, 1'b0, {what, ", STATUS after the arm"});
+    check(status[0] === 1'b1, $sformatf("%s: STATUS %08h after the arm, busy not set", what, status));
+    apb_idle(8);
+    core_reset(MINIMUM_RESET_CYCLES);
+    wait_idle({what, ", occasion ended by a core reset"});
+    check(taken.size() == 0, $sformatf("%s: %0d L1 results from an occasion ended by a core reset", what,
+                                       taken.size()));
+    taken.delete();
+  endtask
+
+  task automatic apb_reset_to_idle(input string what);
+    strict_wait = 1'b0;
+    @(negedge apb_clk);
+    apb_reset(MINIMUM_RESET_CYCLES);
+    apb.returned_at = $realtime;
+    apb_expect(ID_ADDRESS, ID_VALUE, '1, {what, ", ID in the first cycle after APB reset"});
+    strict_wait = 1'b1;
+    wait_idle(what);
+    shadow_reset();
+  endtask
+
+  function automatic logic [31:0] candidate_word(input int al, input int cce);
+    return 32'(cce << 4) | (al == 4 ? 32'h2 : al == 8 ? 32'h4 : 32'h6) | 32'h1;
+  endfunction
+
+  function automatic logic [31:0] coreset_word(input int n_rb, input bit interleaved, input bit bundle6,
+                                               input int r_index);
+    return 32'(n_rb) | (32'(interleaved) << 8) | (32'(bundle6) << 9) | (32'(r_index) << 10)
+           | (32'($urandom_range(0, 274)) << 16);
+  endfunction
+
+  // Random REs for an empty occasion armed just before, checked against case_result
+  task automatic finish_empty(input int n_rb, input string what);
+    bit     ok;
+    taken_t item;
+    queue_random_lanes(n_rb);
+    wait_result(item, ok, 20000, what);
+    if (ok) begin
+      check_l1(item, case_result, what);
+      check_result_register(case_result, -1, what);
+      wait_idle(what);
+    end
+    lanes_drained();
+  endtask
+
+  task automatic test_arm_check();
+    bit          ok;
+    taken_t      item;
+    string       name;
+    string       what;
+    int          entry;
+    int          fit_al[8];
+    int          fit_cce[8];
+    int          fit_n_rb[8];
+    int          short_n_rb[8];
+    int          rows[14][4];
+    string       enabled;
+
+    // n_rb AT ITS RESET VALUE
+    apb_reset_to_idle("APB reset ahead of the arm checks");
+    check_shadow("reset values");
+    apb_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL 0 with n_rb 0");
+    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL without the arm bit, n_rb 0");
+    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after CTRL writes without the arm bit");
+
+    // Lanes stream a whole CORESET across the refused arm, and no occasion takes it
+    queue_random_lanes(2);
+    refuse_arm("everything at its reset value, lanes streaming");
+    lanes_drained();
+    expect_no_result(200, "lanes after the refused arm");
+    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the lanes");
+    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after the lanes");
+
+    shadow_write(POSITION_ADDRESS, 32'h0305_2010, "POSITION");
+    shadow_write(DMRS_ID_ADDRESS, 32'h0000_1234, "DMRS_ID");
+    shadow_write(SCRAMBLING_ADDRESS, 32'h5A3C_2B61, "SCRAMBLING");
+    shadow_write(PS_RNTI_ADDRESS, 32'h0000_4D2E, "PS_RNTI");
+    shadow_write(DCI_ADDRESS, 32'h0102_0714, "DCI");
+    shadow_write(TIMING_ADDRESS, 32'h0000_0123, "TIMING");
+    shadow_write(FREQUENCY_ADDRESS, 32'h0001_FF00, "FREQUENCY");
+    shadow_write(DEMOD_ADDRESS, 32'h0000_000E, "DEMOD");
+    shadow_write(FIR_COEF_ADDRESS, 32'h0000_0400, "FIR_COEF");
+    refuse_arm("n_rb unset, no candidate");
+    shadow_write(cand_address(0), candidate_word(4, 0), "AL 4 at CCE 0");
+    refuse_arm("n_rb unset, AL 4 at CCE 0 enabled");
+    shadow_write(CORESET_ADDRESS, coreset_word(8, 1'b0, 1'b0, 0), "CORESET of 8 RBs");
+    accept_and_abort("AL 4 at CCE 0 once n_rb is written");
+
+    // payload_size AT ITS RESET VALUE
+    // With no candidate the arm runs an occasion that decodes nothing, and FREQUENCY_OUT is the case's
+    apb_reset_to_idle("APB reset ahead of the payload_size checks");
+    name = "smallest_al4";
+    load_case(name, ok);
+    if (ok) begin
+      entry = -1;
+      foreach (case_cand[c]) begin
+        if (case_cand[c][0]) begin
+          entry = c;
+        end
+      end
+      for (int i = 0; i < case_write_count; i++) begin
+        if (case_writes[i][43:32] != DCI_ADDRESS) begin
+          shadow_write(case_writes[i][43:32], case_writes[i][31:0], {name, " configuration, DCI left at reset"});
+        end
+      end
+      refuse_arm("payload_size unset, one candidate enabled");
+      shadow_write(cand_address(entry), 32'h0, "candidate disabled");
+      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with payload_size unset and no candidate");
+      case_result = '{detected: 1'b0, wake: 1'b0, dormancy: 5'd0, error: 1'b0};
+      queue_case_lanes();
+      what = "occasion with payload_size unset and no candidate";
+      wait_result(item, ok, 20000, what);
+      if (ok) begin
+        check_l1(item, case_result, what);
+        wait_idle(what);
+        wait_status(1, 1'b1, 100, ok);
+        check(ok, $sformatf("%s: STATUS.result_valid never set", what));
+        apb_expect(FREQUENCY_OUT_ADDRESS, 32'(case_frequency), 32'hFFFF, {what, ", FREQUENCY_OUT"});
+      end
+      lanes_drained();
+
+      // The result stays waiting through a refused arm
+      shadow_write(cand_address(entry), case_cand[entry], "candidate enabled again");
+      refuse_arm("payload_size unset, one candidate enabled, a result waiting");
+      check_result_register(case_result, -1, {what, ", read after a refused arm"});
+    end
+
+    // CANDIDATES AGAINST THE CORESET
+    // Each entry in turn ends on the CORESET's last CCE, then the CORESET is narrowed by one CCE. The other entries
+    // are disabled with fields that would not fit, and the CORESET sets bundle6 and R 6 without interleaving.
+    fit_al = '{4, 8, 16, 4, 8, 4, 4, 16};
+    fit_cce = '{0, 0, 0, 12, 8, 4, 8, 0};
+    fit_n_rb = '{8, 16, 32, 32, 32, 16, 24, 32};
+    short_n_rb = '{6, 14, 30, 30, 30, 14, 22, 2};
+    shadow_write(DCI_ADDRESS, 32'h0103_0528, "DCI");
+    for (int c = 0; c < 8; c++) begin
+      shadow_write(cand_address(c), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+    end
+    for (int c = 0; c < 8; c++) begin
+      what = $sformatf("AL %0d at CCE %0d in entry %0d", fit_al[c], fit_cce[c], c);
+      shadow_write(CORESET_ADDRESS, coreset_word(fit_n_rb[c], 1'b0, 1'b1, 2), $sformatf("CORESET of %0d RBs",
+                                                                                       fit_n_rb[c]));
+      shadow_write(cand_address(c), candidate_word(fit_al[c], fit_cce[c]), what);
+      shadow_write(CORESET_ADDRESS, coreset_word(short_n_rb[c], 1'b0, 1'b1, 2),
+                   $sformatf("CORESET narrowed to %0d RBs", short_n_rb[c]));
+      refuse_arm($sformatf("%s, CORESET narrowed to %0d RBs", what, short_n_rb[c]));
+      shadow_write(CORESET_ADDRESS, coreset_word(fit_n_rb[c], 1'b0, 1'b1, 2), "CORESET widened again");
+      accept_and_abort($sformatf("%s, ending on the last CCE of %0d RBs", what, fit_n_rb[c]));
+      shadow_write(cand_address(c), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+    end
+
+    // A candidate written after a CORESET too small for it, and the CORESET with no candidate
+    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b0, 1'b0, 0), "CORESET of 2 RBs");
+    shadow_write(cand_address(3), candidate_word(4, 8), "AL 4 at CCE 8");
+    refuse_arm("AL 4 at CCE 8 written after a CORESET of 2 RBs");
+    shadow_write(cand_address(3), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+    accept_and_abort("CORESET of 2 RBs with every entry disabled");
+
+    // Every entry enabled and inside a CORESET of 32 RBs, then entry 5 moved one AL 4 too far for 30 RBs
+    shadow_write(CORESET_ADDRESS, coreset_word(32, 1'b0, 1'b0, 0), "CORESET of 32 RBs");
+    for (int c = 0; c < 8; c++) begin
+      shadow_write(cand_address(c), candidate_word(4, 4 * (c % 4)), "AL 4 inside 32 RBs");
+    end
+    accept_and_abort("eight AL 4 candidates inside 32 RBs");
+    shadow_write(CORESET_ADDRESS, coreset_word(30, 1'b0, 1'b0, 0), "CORESET narrowed to 30 RBs");
+    refuse_arm("eight AL 4 candidates, entries 3 and 7 past 30 RBs");
+    for (int c = 0; c < 8; c++) begin
+      shadow_write(cand_address(c), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+    end
+
+    // INTERLEAVER COLUMNS
+    // Rows of {n_rb, bundle6, R index, refused}, each with one AL 4 candidate that fits. Bundles are n_rb / 2 with
+    // bundle6 set. A refused CORESET is then taken with the candidate disabled, since nothing uses the interleaver.
+    rows = '{'{10, 1, 0, 1}, '{8, 1, 0, 0}, '{30, 1, 0, 1}, '{10, 0, 0, 0}, '{8, 0, 1, 1}, '{12, 0, 1, 0},
+             '{8, 1, 1, 1}, '{18, 1, 1, 0}, '{8, 0, 2, 1}, '{12, 0, 2, 0}, '{18, 1, 2, 1}, '{8, 1, 2, 1},
+             '{24, 1, 2, 0}, '{18, 0, 2, 0}};
+    foreach (rows[i]) begin
+      int bundles;
+      int r_size;
+      entry = i % 8;
+      bundles = rows[i][1] ? rows[i][0] / 2 : rows[i][0];
+      r_size = rows[i][2] == 0 ? 2 : rows[i][2] == 1 ? 3 : 6;
+      what = $sformatf("interleaved CORESET of %0d RBs, %0d bundles, R %0d", rows[i][0], bundles, r_size);
+      enabled = $sformatf("%s, AL 4 at CCE 0 in entry %0d", what, entry);
+      shadow_write(cand_address(entry), candidate_word(4, 0), "AL 4 at CCE 0");
+      shadow_write(CORESET_ADDRESS, coreset_word(rows[i][0], 1'b1, rows[i][1], rows[i][2]), what);
+      if (rows[i][3]) begin
+        refuse_arm(enabled);
+        shadow_write(cand_address(entry), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+        accept_and_abort({what, ", no candidate"});
+      end else begin
+        accept_and_abort(enabled);
+        shadow_write(cand_address(entry), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+      end
+    end
+
+    // Without interleaving neither bundle6 nor R is read
+    shadow_write(cand_address(2), candidate_word(4, 0), "AL 4 at CCE 0");
+    shadow_write(CORESET_ADDRESS, coreset_word(18, 1'b0, 1'b1, 2), "CORESET of 18 RBs, bundle6 set, R 6");
+    accept_and_abort("CORESET of 18 RBs, not interleaved, bundle6 set, R 6");
+    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b0, 1'b0, 1), "CORESET of 10 RBs, bundle6 clear, R 3");
+    accept_and_abort("CORESET of 10 RBs, not interleaved, bundle6 clear, R 3");
+    shadow_write(cand_address(2), 32'h0000_00F6, "disabled AL 16 at CCE 15");
+
+    // APB RESET WITH THE CORE CLOCK STOPPED
+    // The arm is refused while the handshake is pending and is not kept, and it is refused again after the
+    // handshake until the configuration is mended
+    core_running = 1'b0;
+    strict_wait = 1'b0;
+    @(negedge apb_clk);
+    apb_reset(MINIMUM_RESET_CYCLES);
+    apb.returned_at = $realtime;
+    apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS after APB reset with the core clock stopped");
+    strict_wait = 1'b1;
+    shadow_reset();
+    shadow_write(DCI_ADDRESS, 32'h0100_0014, "DCI while the reset handshake is pending");
+    shadow_write(cand_address(4), candidate_word(4, 0), "AL 4 at CCE 0 while the reset handshake is pending");
+    refuse_arm("n_rb unset, APB reset handshake pending");
+    apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS with the core clock still stopped");
+    core_running = 1'b1;
+    wait_idle("APB reset handshake once the core clock runs");
+    expect_no_result(200, "after the arm refused in the APB reset handshake");
+    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the arm refused in the APB reset handshake");
+    refuse_arm("n_rb unset after the APB reset handshake");
+    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b0, 1'b0, 0), "CORESET of 2 RBs");
+    refuse_arm("AL 4 at CCE 0 past a CORESET of 2 RBs");
+    shadow_write(cand_address(4), 32'h0000_0002, "candidate disabled");
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM once mended after the APB reset");
+    case_result = '{detected: 1'b0, wake: 1'b1, dormancy: 5'd0, error: 1'b0};
+    finish_empty(2, "occasion mended after the APB reset handshake");
+
+    // CORE RESET
+    // One bundle of 6 REGs with R 2, and an AL 4 that does not fit either
+    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b1, 1'b1, 0), "CORESET of one bundle with R 2");
+    shadow_write(cand_address(6), candidate_word(4, 0), "AL 4 at CCE 0");
+    fork
+      core_reset(CORE_RESET_HOLD_CYCLES);
+      begin
+        apb_idle(8);
+        apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS during a core reset");
+        refuse_arm("one bundle with R 2 and AL 4 at CCE 0, during a core reset");
+      end
+    join
+    wait_idle("core reset handshake");
+    expect_no_result(200, "after the arm refused in the core reset");
+    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the arm refused in the core reset");
+    refuse_arm("one bundle with R 2 and AL 4 at CCE 0, after the core reset handshake");
+    shadow_write(cand_address(6), 32'h0000_0002, "candidate disabled");
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with no candidate, one bundle with R 2");
+    finish_empty(2, "occasion on one bundle with R 2 and no candidate");
+    $display("[%s] %0d arms refused and checked, %0d taken and ended by a core reset", test_name, refused_arms,
+             accepted_arms);
+  endtask
+
+  // Each case is first armed with its CORESET one CCE short, then mended in the next access and armed again
+  task automatic test_arm_cases(input string defaults[$]);
+    bit          ok;
+    logic [31:0] coreset;
+    choose_cases(defaults);
+    foreach (case_list[i]) begin
+      load_case(case_list[i], ok);
+      if (!ok) begin
+        continue;
+      end
+      program_case(0);
+      shadow_reset();
+      shadow_load_case();
+      coreset = shadow_value[CORESET_ADDRESS[6:2]];
+      shadow_write(CORESET_ADDRESS, coreset - 32'd2, {case_name, " CORESET narrowed by one CCE"});
+      refuse_arm({case_name, ", CORESET narrowed by one CCE"});
+      apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {case_name, " ARM refused again"});
+      shadow_write(CORESET_ADDRESS, coreset, {case_name, " CORESET mended"});
+      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {case_name, " ARM in the access after the mending write"});
+      complete_case(case_name);
+    end
+
+    // A candidate-free occasion after the decoded ones leaves CANDIDATE_CYCLES at 0
+    for (int c = 0; c < 8; c++) begin
+      apb_write(cand_address(c), 32'h2, 1'b0, "candidate disabled");
+    end
+    apb_write(CORESET_ADDRESS, 32'h2, 1'b0, "CORESET of 2 RBs");
+    case_result = '{detected: 1'b0, wake: case_dci[24], dormancy: 5'd0, error: 1'b0};
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with no candidate after decoded occasions");
+    finish_empty(2, "occasion with no candidate after decoded ones");
+    apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, "CANDIDATE_CYCLES after an occasion that decodes nothing");
+  endtask
+
   // SERVICES
   // The simulator copies a task into every caller, so each long task runs in one process and callers wait
   // for it; this keeps the build small
@@ -3032,6 +3426,87 @@
     end
   end
 
+  // check shadow, one copy run by its own process
+  string check_shadow_what;
+  int check_shadow_issued;
+  int check_shadow_done;
+
+  task automatic check_shadow(input string what);
+    int ticket;
+    check_shadow_what = what;
+    check_shadow_issued++;
+    ticket = check_shadow_issued;
+    -> service_request;
+    while (check_shadow_done != ticket) begin
+      @(service_done);
+    end
+  endtask
+
+  initial begin
+    forever begin
+      while (check_shadow_issued == check_shadow_done) begin
+        @(service_request);
+      end
+      check_shadow_body(check_shadow_what);
+      check_shadow_done++;
+      -> service_done;
+    end
+  end
+
+  // refuse arm, one copy run by its own process
+  string refuse_arm_what;
+  int refuse_arm_issued;
+  int refuse_arm_done;
+
+  task automatic refuse_arm(input string what);
+    int ticket;
+    refuse_arm_what = what;
+    refuse_arm_issued++;
+    ticket = refuse_arm_issued;
+    -> service_request;
+    while (refuse_arm_done != ticket) begin
+      @(service_done);
+    end
+  endtask
+
+  initial begin
+    forever begin
+      while (refuse_arm_issued == refuse_arm_done) begin
+        @(service_request);
+      end
+      refuse_arm_body(refuse_arm_what);
+      refuse_arm_done++;
+      -> service_done;
+    end
+  end
+
+  // accept and abort, one copy run by its own process
+  string accept_and_abort_what;
+  int accept_and_abort_issued;
+  int accept_and_abort_done;
+
+  task automatic accept_and_abort(input string what);
+    int ticket;
+    accept_and_abort_what = what;
+    accept_and_abort_issued++;
+    ticket = accept_and_abort_issued;
+    -> service_request;
+    while (accept_and_abort_done != ticket) begin
+      @(service_done);
+    end
+  endtask
+
+  initial begin
+    forever begin
+      while (accept_and_abort_issued == accept_and_abort_done) begin
+        @(service_request);
+      end
+      accept_and_abort_body(accept_and_abort_what);
+      accept_and_abort_done++;
+      -> service_done;
+    end
+  end
+
   // RUN SELECTION
   // +test=a,b,c runs the tests in turn, each with L1 taking results at once
   task automatic run_test();
@@ -3072,6 +3547,9 @@
         "reset_fifo_gap":     test_reset_fifo_gap();
         "lane_clock":         test_lane_clock();
         "lane_errors":        test_lane_errors();
+        "arm_check":          test_arm_check();
+        "arm_edges":          test_arm_cases('{"last_cce_al4", "smallest_al16"});
+        "arm_smallest":       test_arm_cases('{"smallest_al4", "smallest_al8"});
         default:              test_known = 1'b0;
       endcase
       if (!test_known) begin
