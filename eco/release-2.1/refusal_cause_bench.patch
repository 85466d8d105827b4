diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -101,7 +101,7 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=registers,reset_apb,reset_core,arm_check",
+      "+test=registers,reset_apb,reset_core,arm_check,arm_refusal",
       "+test=al_plain",
       "+test=al_interleaved",
       "+test=al_interleaved_payloads,worst_case,arm_smallest",
diff -ruN a/tb/wus_tb_pkg.sv b/tb/wus_tb_pkg.sv
--- a/tb/wus_tb_pkg.sv
+++ b/tb/wus_tb_pkg.sv
@@ -16,11 +16,12 @@
   localparam logic [11:0] FREQUENCY_OUT_ADDRESS = 12'h030;
   localparam logic [11:0] DEMOD_ADDRESS = 12'h034;
   localparam logic [11:0] FIR_COEF_ADDRESS = 12'h038;
+  localparam logic [11:0] ARM_REFUSAL_ADDRESS = 12'h03C;
   localparam logic [11:0] CAND_ADDRESS = 12'h040;
   localparam logic [11:0] RESULT_ADDRESS = 12'h060;
   localparam logic [11:0] CANDIDATE_CYCLES_ADDRESS = 12'h064;
 
-  localparam logic [31:0] ID_VALUE = 32'h5755_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5755_5321;
 
   // ERRORS bits
   localparam int LANE0_OVERFLOW = 0;
@@ -31,14 +32,45 @@
   localparam int OUT_OF_STEP = 5;
   localparam int BUFFER_OVERRUN = 6;
 
+  // ARM_REFUSAL bits
+  localparam int REFUSED = 0;
+  localparam int REFUSED_OCCASION = 1;
+  localparam int REFUSED_HANDSHAKE = 2;
+  localparam int NO_CORESET = 3;
+  localparam int NO_DCI = 4;
+  localparam int OUTSIDE = 5;
+  localparam int COLUMNS = 6;
+
   // APB TRANSFER OUTCOMES
   localparam int APB_DONE = 0;
   localparam int APB_ABANDONED = 1;
   localparam int APB_TIMED_OUT = 2;
 
   // BOUNDS
-  localparam int WAKE_LATENCY_BOUND = 17500;
-  localparam int CANDIDATE_CYCLES_BOUND = 2100;
+  // The latency bounds follow the decoder's processing elements. Any other count stops the build, because a
+  // constant function cannot be evaluated through $fatal.
+  function automatic int candidate_cycles_bound(input int pes);
+    case (pes)
+      2: return 2900;
+      4: return 2100;
+      8: return 1600;
+      default: $fatal(1, "no CANDIDATE_CYCLES bound for %0d decoder processing elements", pes);
+    endcase
+    return 0;
+  endfunction
+
+  function automatic int wake_latency_bound(input int pes);
+    case (pes)
+      2: return 24000;
+      4: return 17500;
+      8: return 13500;
+      default: $fatal(1, "no wake latency bound for %0d decoder processing elements", pes);
+    endcase
+    return 0;
+  endfunction
+
+  localparam int WAKE_LATENCY_BOUND = wake_latency_bound(wus_pkg::DECODER_PES);
+  localparam int CANDIDATE_CYCLES_BOUND = candidate_cycles_bound(wus_pkg::DECODER_PES);
   localparam int MINIMUM_RESET_CYCLES = 16;
 
   // Bits that a read-write register keeps; zero for every other address
@@ -67,10 +99,7 @@
   function automatic bit is_mapped(input logic [11:0] address);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    if (word <= DEMOD_ADDRESS) begin
-      return 1;
-    end
-    if (word == FIR_COEF_ADDRESS) begin
+    if (word <= ARM_REFUSAL_ADDRESS) begin
       return 1;
     end
     if (word >= CAND_ADDRESS && word <= CANDIDATE_CYCLES_ADDRESS) begin
@@ -119,6 +148,41 @@
     return CAND_ADDRESS + 12'(4 * index);
   endfunction
 
+  // ARM_REFUSAL after an arm on the held CORESET, DCI and candidate words, each rule judged on its own
+  function automatic logic [6:0] arm_refusal(input logic [31:0] coreset, input logic [31:0] dci,
+                                             input logic [31:0] candidates[8], input bit occasion, input bit handshake);
+    int         n_rb;
+    int         bundle_size;
+    int         bundles;
+    int         r_size;
+    int         al_size;
+    bit         enabled;
+    bit         outside;
+    logic [6:0] value;
+    n_rb = int'(coreset[5:0]);
+    bundle_size = (coreset[9] || !coreset[8]) ? 6 : 3;
+    bundles = 3 * n_rb / bundle_size;
+    r_size = coreset[11:10] == 2'd0 ? 2 : coreset[11:10] == 2'd1 ? 3 : 6;
+    enabled = 0;
+    outside = 0;
+    foreach (candidates[c]) begin
+      if (candidates[c][0]) begin
+        enabled = 1;
+        al_size = candidates[c][2:1] == 2'd0 ? 0 : 4 << (candidates[c][2:1] - 1);
+        outside |= int'(candidates[c][7:4]) + al_size > n_rb / 2;
+      end
+    end
+    value = '0;
+    value[REFUSED_OCCASION] = occasion;
+    value[REFUSED_HANDSHAKE] = handshake;
+    value[NO_CORESET] = (n_rb == 0);
+    value[NO_DCI] = enabled && dci[7:0] == 8'd0;
+    value[OUTSIDE] = outside;
+    value[COLUMNS] = enabled && coreset[8] && (bundles % r_size != 0);
+    value[REFUSED] = |value[6:1];
+    return value;
+  endfunction
+
   // One expected or observed L1 result
   typedef struct packed {
     logic       detected;
diff -ruN a/tb/wus_apb_master.sv b/tb/wus_apb_master.sv
--- a/tb/wus_apb_master.sv
+++ b/tb/wus_apb_master.sv
@@ -14,6 +14,7 @@
   import wus_tb_pkg::*;
 
   int      timeout_cycles = 64;
+  bit      hold_in_reset;   // keep a transfer going through an APB reset instead of abandoning it
   int      wait_states;
   realtime returned_at = -1.0;
 
@@ -43,7 +44,7 @@
     apb_paddr = address;
     apb_pwdata = write ? write_data : $urandom;
     #1ps;
-    if (!apb_rst_n) begin
+    if (!apb_rst_n && !hold_in_reset) begin
       status = APB_ABANDONED;
       idle();
       return;
@@ -54,7 +55,7 @@
     apb_penable = 1'b1;
     forever begin
       #1ps;
-      if (!apb_rst_n) begin
+      if (!apb_rst_n && !hold_in_reset) begin
         status = APB_ABANDONED;
         idle();
         return;
diff -ruN a/tb/wus_tb.sv b/tb/wus_tb.sv
--- a/tb/wus_tb.sv
+++ b/tb/wus_tb.sv
@@ -845,6 +845,8 @@
     lane1_source.phase_ps = $urandom_range(0, 2711);
     $display("[%s] core period %0d ps, lane phases %0d and %0d ps, APB phase %0d ps", test_name, core_period_ps,
              lane0_source.phase_ps, lane1_source.phase_ps, apb_phase_ps);
+    $display("[%s] %0d decoder processing elements: CANDIDATE_CYCLES bound %0d, wake latency bound %0d", test_name,
+             wus_pkg::DECODER_PES, CANDIDATE_CYCLES_BOUND, WAKE_LATENCY_BOUND);
 
     scan_en = 1'b0;
     scan_mode = 1'b0;
@@ -875,6 +877,7 @@
     case (name)
       "registers":          return 60;
       "arm_check":          return 100;
+      "arm_refusal":        return 150;
       "arm_smallest":       return 80;
       "arm_edges":          return 150;
       "worst_case":         return 150;
@@ -1022,6 +1025,7 @@
     apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after reset");
     apb_expect(FREQUENCY_OUT_ADDRESS, 32'h0, '1, "FREQUENCY_OUT after reset");
     apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, "CANDIDATE_CYCLES after reset");
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, "ARM_REFUSAL after reset");
     apb_expect(FIR_COEF_ADDRESS, 32'h0, 32'hFFF, "FIR_COEF (fir_coef[4]) after reset");
     foreach (rw_addresses[i]) begin
       apb_expect(rw_addresses[i], 32'h0, '1, "reset value");
@@ -1098,7 +1102,7 @@
     end
 
     // Unmapped addresses
-    unmapped = '{12'h03C, 12'h068, 12'h06C, 12'h07C, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h83C, 12'h068, 12'h06C, 12'h07C, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], value, 1'b1, "unmapped read");
       check(value === 32'h0, $sformatf("unmapped %03h reads %08h", unmapped[i], value));
@@ -1111,7 +1115,9 @@
     write_ignoring_response(FREQUENCY_OUT_ADDRESS, 32'hFFFF_FFFF);
     write_ignoring_response(RESULT_ADDRESS, 32'hFFFF_FFFF);
     write_ignoring_response(CANDIDATE_CYCLES_ADDRESS, 32'hFFFF_FFFF);
+    apb_write(ARM_REFUSAL_ADDRESS, 32'hFFFF_FFFF, 1'b1, "ARM_REFUSAL write");
     apb_expect(ID_ADDRESS, ID_VALUE, '1, "ID after a write");
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, "ARM_REFUSAL after a write");
     apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after a write");
     apb_expect(FREQUENCY_OUT_ADDRESS, 32'h0, '1, "FREQUENCY_OUT after a write");
     apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after a write");
@@ -1675,6 +1681,12 @@
     string       what;
     what = $sformatf("core reset released %0d cycles after ARM", offset);
     program_empty(2, 1'($urandom));
+
+    // A cause held ahead of the arm, so that an accepted arm must clear it
+    apb_write(cand_address(0), candidate_word(4, 0), 1'b0, {what, ", AL 4 past the CORESET"});
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {what, ", ARM refused for the candidate"});
+    apb_write(cand_address(0), 32'h2, 1'b0, {what, ", candidate disabled"});
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'h21, '1, {what, ", ARM_REFUSAL held ahead of the arm"});
     @(negedge apb_clk);
     delay_ps = ARM_DONE_PS + (offset - MINIMUM_RESET_CYCLES) * core_period_ps;
     fork
@@ -1690,6 +1702,8 @@
       end
     join
     check(status == APB_DONE, $sformatf("%s: ARM did not complete", what));
+    apb_expect(ARM_REFUSAL_ADDRESS, refused === 1'b1 ? 32'h05 : 32'h0, '1,
+               $sformatf("%s: ARM_REFUSAL after the arm with pslverr %0d", what, refused));
 
     // A core reset asserted before the ARM completes may refuse it, and the ARM is then repeated once idle
     if (offset > MINIMUM_RESET_CYCLES) begin
@@ -1738,6 +1752,7 @@
     taken.delete();
     apb_read(STATUS_ADDRESS, value, 1'b0, {what, " STATUS"});
     check(value === 32'h0, $sformatf("%s: STATUS %08h, expected idle with no result", what, value));
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, {what, " ARM_REFUSAL"});
     apb_expect(RESULT_ADDRESS, 32'h0, '1, {what, " RESULT not loaded"});
     apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, " ERRORS"});
     recover_and_run(what);
@@ -2121,6 +2136,8 @@
   logic [11:0] shadow_addresses[$];
   int          refused_arms;
   int          accepted_arms;
+  bit          refusal_occasion;    // what the next refused arm must find busy
+  bit          refusal_handshake;
 
   function automatic logic [31:0] shadow_mask(input logic [11:0] address);
     return address == FIR_COEF_ADDRESS ? 32'h0000_0FFF : writable_mask(address);
@@ -2160,6 +2177,17 @@
     end
   endtask
 
+  function automatic logic [6:0] held_refusal(input bit occasion, input bit handshake);
+    logic [31:0] candidates[8];
+    logic [11:0] address;
+    for (int c = 0; c < 8; c++) begin
+      address = cand_address(c);
+      candidates[c] = shadow_value[address[6:2]];
+    end
+    return arm_refusal(shadow_value[CORESET_ADDRESS[6:2]], shadow_value[DCI_ADDRESS[6:2]], candidates, occasion,
+                       handshake);
+  endfunction
+
   task automatic check_shadow_body(input string what);
     foreach (shadow_addresses[i]) begin
       apb_expect(shadow_addresses[i], shadow_value[shadow_addresses[i][6:2]], shadow_mask(shadow_addresses[i]),
@@ -2175,7 +2203,13 @@
     logic [31:0] frequency_out;
     logic [31:0] cycles;
     logic [31:0] result;
+    logic [6:0]  cause;
+    cause = held_refusal(refusal_occasion, refusal_handshake);
+    check(cause[REFUSED] === 1'b1, $sformatf("%s: by the bench's arm rules this arm is taken", what));
     apb_read(STATUS_ADDRESS, status, 1'b0, {what, ", STATUS before"});
+    check(status[0] === (refusal_occasion | refusal_handshake),
+          $sformatf("%s: STATUS %08h before the arm, expected busy %0d", what, status,
+                    refusal_occasion | refusal_handshake));
     apb_read(ERRORS_ADDRESS, errors, 1'b0, {what, ", ERRORS before"});
     apb_read(FREQUENCY_OUT_ADDRESS, frequency_out, 1'b0, {what, ", FREQUENCY_OUT before"});
     apb_read(CANDIDATE_CYCLES_ADDRESS, cycles, 1'b0, {what, ", CANDIDATE_CYCLES before"});
@@ -2187,6 +2221,7 @@
     check(taken.size() == 0, $sformatf("%s: %0d L1 results before the arm", what, taken.size()));
     apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {what, ", ARM"});
     refused_arms++;
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'(cause), '1, {what, ", ARM_REFUSAL"});
     apb_read(STATUS_ADDRESS, after, 1'b0, {what, ", STATUS after"});
     check(after === status, $sformatf("%s: STATUS %08h after the refused arm, %08h before", what, after, status));
     apb_idle(REFUSED_WAIT_CYCLES);
@@ -2199,6 +2234,7 @@
     if (status[1] === 1'b0) begin
       apb_expect(RESULT_ADDRESS, result, '1, {what, ", RESULT kept"});
     end
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'(cause), '1, {what, ", ARM_REFUSAL kept through reads"});
 
     // A design that takes the arm is stopped by a core reset, so that the tests after it still run
     if (after[0] === 1'b1 && status[0] === 1'b0) begin
@@ -2217,6 +2253,7 @@
     accepted_arms++;
     apb_read(STATUS_ADDRESS, status, 1'b0, {what, ", STATUS after the arm"});
     check(status[0] === 1'b1, $sformatf("%s: STATUS %08h after the arm, busy not set", what, status));
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, {what, ", ARM_REFUSAL after the accepted arm"});
     apb_idle(8);
     core_reset(MINIMUM_RESET_CYCLES);
     wait_idle({what, ", occasion ended by a core reset"});
@@ -2432,7 +2469,9 @@
     shadow_reset();
     shadow_write(DCI_ADDRESS, 32'h0100_0014, "DCI while the reset handshake is pending");
     shadow_write(cand_address(4), candidate_word(4, 0), "AL 4 at CCE 0 while the reset handshake is pending");
+    refusal_handshake = 1'b1;
     refuse_arm("n_rb unset, APB reset handshake pending");
+    refusal_handshake = 1'b0;
     apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS with the core clock still stopped");
     core_running = 1'b1;
     wait_idle("APB reset handshake once the core clock runs");
@@ -2455,7 +2494,9 @@
       begin
         apb_idle(8);
         apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS during a core reset");
+        refusal_handshake = 1'b1;
         refuse_arm("one bundle with R 2 and AL 4 at CCE 0, during a core reset");
+        refusal_handshake = 1'b0;
       end
     join
     wait_idle("core reset handshake");
@@ -2488,6 +2529,7 @@
       apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {case_name, " ARM refused again"});
       shadow_write(CORESET_ADDRESS, coreset, {case_name, " CORESET mended"});
       apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {case_name, " ARM in the access after the mending write"});
+      apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, {case_name, " ARM_REFUSAL after the accepted arm"});
       complete_case(case_name);
     end
 
@@ -2502,6 +2544,278 @@
     apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, "CANDIDATE_CYCLES after an occasion that decodes nothing");
   endtask
 
+  // REFUSAL CAUSE OF RELEASE 2.1
+  localparam int RANDOM_ARMS = 48;
+  localparam int ARMS_PER_APB_RESET = 8;
+
+  task automatic expect_refusal(input logic [6:0] expected, input string what);
+    apb_expect(ARM_REFUSAL_ADDRESS, 32'(expected), '1, {what, ", ARM_REFUSAL"});
+  endtask
+
+  // program_empty through the shadow, so that refuse_arm can check every register
+  task automatic shadow_empty(input int n_rb, input bit default_wake);
+    shadow_write(CORESET_ADDRESS, 32'(n_rb) | 32'h200, "empty occasion CORESET");
+    shadow_write(DCI_ADDRESS, 32'd20 | (32'(default_wake) << 24), "empty occasion DCI");
+    for (int c = 0; c < 8; c++) begin
+      shadow_write(cand_address(c), 32'h2, "empty occasion candidates");
+    end
+    case_result = '{detected: 1'b0, wake: default_wake, dormancy: 5'd0, error: 1'b0};
+  endtask
+
+  // An arm in the first transfer after an APB reset, with the reset handshake still pending
+  task automatic arm_after_apb_reset(input string what);
+    logic [31:0] unused;
+    logic        error;
+    int          status;
+    strict_wait = 1'b0;
+    @(negedge apb_clk);
+    apb_reset(MINIMUM_RESET_CYCLES);
+    apb.returned_at = $realtime;
+    apb_access(1'b1, CTRL_ADDRESS, 32'h1, unused, error, status);
+    strict_wait = 1'b1;
+    shadow_reset();
+    check(status == APB_DONE && error === 1'b1,
+          $sformatf("%s: ARM in the first transfer after APB reset, status %0d pslverr %0d", what, status, error));
+  endtask
+
+  // A held configuration drawn at random: a new CORESET most times, and each entry rewritten with one chance in three
+  task automatic random_configuration(input string what);
+    logic [31:0] value;
+    if ($urandom_range(0, 3) != 0) begin
+      value = coreset_word($urandom_range(0, 1) ? 32 : 2 * $urandom_range(1, 16), 1'($urandom), 1'($urandom),
+                           $urandom_range(0, 2));
+      value[12] = 1'($urandom);
+      shadow_write(CORESET_ADDRESS, value, {what, ", CORESET"});
+    end
+    for (int c = 0; c < 8; c++) begin
+      if ($urandom_range(0, 2) == 0) begin
+        value = legal_value(cand_address(c));
+        value[0] = ($urandom_range(0, 2) == 0);
+        shadow_write(cand_address(c), value, {what, ", candidate"});
+      end
+    end
+  endtask
+
+  task automatic test_arm_refusal();
+    int          refused_before;
+    int          accepted_before;
+    logic [31:0] unused;
+    logic [31:0] value;
+    logic        error;
+    int          status;
+    bit          ok;
+    bit          wake;
+    taken_t      item;
+    string       what;
+
+    refused_before = refused_arms;
+    accepted_before = accepted_arms;
+
+    // RESET VALUE AND ACCESS
+    apb_reset_to_idle("APB reset ahead of the refusal causes");
+    expect_refusal(7'h00, "after APB reset");
+    apb_write(ARM_REFUSAL_ADDRESS, 32'hFFFF_FFFF, 1'b1, "ARM_REFUSAL write of all ones");
+    expect_refusal(7'h00, "after a write of all ones");
+
+    // EACH RULE, DCI AT ITS RESET VALUE
+    refuse_arm("causes at reset values");
+    apb_write(ARM_REFUSAL_ADDRESS, 32'h0, 1'b1, "ARM_REFUSAL write of 0 with a cause held");
+    expect_refusal(7'h09, "after a write of 0");
+    shadow_write(cand_address(5), candidate_word(4, 0), "AL 4 at CCE 0");
+    refuse_arm("n_rb 0 with AL 4 enabled");
+    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b1, 1'b1, 0), "5 bundles with R 2");
+    shadow_write(cand_address(5), candidate_word(8, 0), "AL 8 at CCE 0");
+    refuse_arm("payload_size 0, AL 8 past 5 CCEs, 5 bundles with R 2");
+    shadow_write(cand_address(5), candidate_word(4, 0), "AL 4 at CCE 0");
+    refuse_arm("payload_size 0, 5 bundles with R 2");
+    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b0, 1'b1, 0), "not interleaved, 10 RBs");
+    refuse_arm("payload_size 0 alone");
+    shadow_write(CORESET_ADDRESS, coreset_word(8, 1'b1, 1'b0, 1), "8 bundles of 3 REGs with R 3");
+    shadow_write(DCI_ADDRESS, 32'h0000_0014, "DCI");
+    refuse_arm("8 bundles with R 3");
+
+    // TWO REFUSED ARMS IN A ROW
+    shadow_write(cand_address(2), candidate_word(8, 8), "AL 8 at CCE 8 past 4 CCEs");
+    refuse_arm("first of two, columns and outside");
+    shadow_write(CORESET_ADDRESS, coreset_word(12, 1'b1, 1'b0, 1), "12 bundles with R 3, 6 CCEs");
+    refuse_arm("second of two, outside only");
+
+    // KEPT THROUGH OTHER ACCESSES
+    // A read of CTRL carries random write data, so an arm bit may stand on the bus
+    shadow_write(cand_address(2), 32'h2, "candidate disabled");
+    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b1, 1'b1, 2), "5 bundles with R 6");
+    repeat (8) begin
+      apb_read(CTRL_ADDRESS, value, 1'b0, "CTRL read with a cause held");
+    end
+    apb_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL 0 with a cause held");
+    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL without the arm bit with a cause held");
+    shadow_write(DEMOD_ADDRESS, 32'h0000_000B, "DEMOD with a cause held");
+    shadow_write(DCI_ADDRESS, 32'h0000_000B, "DCI out of range with a cause held");
+    apb_write(ARM_REFUSAL_ADDRESS, 32'h0, 1'b1, "ARM_REFUSAL write with a cause held");
+    expect_refusal(7'h21, "other accesses with a cause held");
+
+    // KEPT THROUGH CORE AND LANE RESETS
+    core_reset(MINIMUM_RESET_CYCLES);
+    expect_refusal(7'h21, "during the core reset handshake");
+    wait_idle("core reset with a cause held");
+    expect_refusal(7'h21, "after a core reset");
+    lane_reset(0, MINIMUM_RESET_CYCLES);
+    apb_idle(8);
+    expect_refusal(7'h21, "after a lane 0 reset");
+    lane_reset(1, MINIMUM_RESET_CYCLES);
+    apb_idle(8);
+    expect_refusal(7'h21, "after a lane 1 reset");
+    refuse_arm("5 bundles with R 6, after the resets");
+
+    // CORE RESET HANDSHAKE
+    // The second arm after the handshake holds the configuration's cause alone
+    fork
+      core_reset(CORE_RESET_HOLD_CYCLES);
+      begin
+        apb_idle(8);
+        refusal_handshake = 1'b1;
+        refuse_arm("5 bundles with R 6, during a core reset");
+        refusal_handshake = 1'b0;
+      end
+    join
+    expect_refusal(7'h45, "core reset released");
+    wait_idle("core reset handshake with a cause held");
+    expect_refusal(7'h45, "core reset handshake ended");
+
+    // The arm is the last transfer before the handshake ends, so its address and data stay on the bus
+    fork
+      core_reset(CORE_RESET_HOLD_CYCLES);
+      begin
+        apb_idle(8);
+        apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM during a core reset, then no transfer");
+      end
+    join
+    core_wait(200);
+    expect_refusal(7'h45, "core reset handshake ended with no transfer after the arm");
+    refuse_arm("5 bundles with R 6, after the core reset handshake");
+    shadow_write(cand_address(5), 32'h2, "candidate disabled");
+    fork
+      core_reset(CORE_RESET_HOLD_CYCLES);
+      begin
+        apb_idle(8);
+        refusal_handshake = 1'b1;
+        refuse_arm("no candidate, during a core reset");
+        refusal_handshake = 1'b0;
+      end
+    join
+    wait_idle("core reset handshake, no candidate");
+    expect_refusal(7'h05, "core reset handshake ended, no candidate");
+
+    // APB RESET
+    apb_reset_to_idle("APB reset with a cause held");
+    expect_refusal(7'h00, "after an APB reset with a cause held");
+    refuse_arm("n_rb 0 after the APB reset");
+    arm_after_apb_reset("arm in the first transfer after an APB reset");
+    expect_refusal(7'h0D, "arm in the first transfer after an APB reset");
+    apb_idle(20);
+    expect_refusal(7'h0D, "APB reset handshake ended");
+    expect_no_result(200, "after the arm in the first transfer");
+
+    // An arm that waits through an APB reset in its access phase is judged on the reset values
+    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b0, 1'b0, 0), "CORESET of 2 RBs");
+    shadow_write(cand_address(1), candidate_word(4, 0), "AL 4 at CCE 0");
+    refuse_arm("AL 4 past 1 CCE, before an APB reset");
+    apb.hold_in_reset = 1'b1;
+    strict_wait = 1'b0;
+    @(negedge apb_clk);
+    fork
+      apb_reset(MINIMUM_RESET_CYCLES);
+      begin
+        apb_idle(4);
+        apb_access(1'b1, CTRL_ADDRESS, 32'h1, unused, error, status);
+      end
+    join
+    apb.hold_in_reset = 1'b0;
+    strict_wait = 1'b1;
+    shadow_reset();
+    check(status == APB_DONE && error === 1'b1,
+          $sformatf("ARM held through an APB reset: status %0d pslverr %0d", status, error));
+    expect_refusal(7'h0D, "arm held through an APB reset");
+    wait_idle("APB reset with an arm held through it");
+    expect_refusal(7'h0D, "APB reset handshake ended after the held arm");
+    expect_no_result(200, "after the arm held through an APB reset");
+
+    // OCCASION ACTIVE, THEN A GOOD ARM AS SOON AS BUSY FALLS
+    wake = 1'($urandom);
+    shadow_empty(2, wake);
+    ready_mode = READY_LOW;
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with l1_ready low");
+    expect_refusal(7'h00, "after the accepted arm");
+    refusal_occasion = 1'b1;
+    refuse_arm("arm while the occasion waits for its lanes");
+    queue_random_lanes(2);
+    wait_l1_valid(20000, ok);
+    check(ok, "l1_valid with l1_ready low");
+
+    // The result reaches RESULT while L1 holds it, and refuse_arm reads RESULT only while it is empty
+    wait_status(1, 1'b1, 100, ok);
+    check(ok, "STATUS.result_valid while L1 holds the result");
+    refuse_arm("arm while L1 holds the result");
+    refusal_occasion = 1'b0;
+    ready_mode = READY_HIGH;
+    wait_result(item, ok, 1000, "result held at L1");
+    if (ok) begin
+      check_l1(item, case_result, "result held at L1");
+    end
+    wait_status(0, 1'b0, 100, ok);
+    check(ok, "STATUS.busy still set after the held result");
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM in the access after busy fell");
+    expect_refusal(7'h00, "ARM in the access after busy fell");
+    check_result_register(case_result, -1, "result held at L1");
+    lanes_drained();
+    finish_empty(2, "occasion armed as soon as busy fell");
+    expect_refusal(7'h00, "after the occasion armed as soon as busy fell");
+
+    // APB RESET DURING AN OCCASION
+    // L1 holds the aborted occasion's result, so the occasion stays active after the handshake
+    wake = 1'($urandom);
+    shadow_empty(2, wake);
+    ready_mode = READY_LOW;
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM ahead of an APB reset");
+    apb_idle(40);
+    arm_after_apb_reset("arm in the first transfer after an APB reset during an occasion");
+    apb_idle(20);
+    expect_refusal(7'h0F, "APB reset handshake ended during the occasion");
+    refusal_occasion = 1'b1;
+    refuse_arm("n_rb 0 while L1 holds the aborted occasion's result");
+    refusal_occasion = 1'b0;
+    apb_write(DCI_ADDRESS, 32'h0000_0014, 1'b1, "configuration write while L1 holds the aborted result");
+    expect_refusal(7'h0B, "after a refused configuration write");
+    ready_mode = READY_HIGH;
+    wait_result(item, ok, 1000, "occasion aborted by an APB reset");
+    if (ok) begin
+      check_l1(item, aborted(wake), "occasion aborted by an APB reset");
+    end
+    wait_idle("occasion aborted by an APB reset");
+    expect_refusal(7'h0B, "after the aborted occasion ended");
+    refuse_arm("n_rb 0 once the aborted occasion ended");
+
+    // RANDOM HELD CONFIGURATIONS
+    // Every few arms an APB reset puts payload_size back at 0
+    for (int i = 0; i < RANDOM_ARMS; i++) begin
+      what = $sformatf("random configuration %0d", i);
+      if (i % ARMS_PER_APB_RESET == 0) begin
+        apb_reset_to_idle({what, ", APB reset"});
+      end
+      if (i % ARMS_PER_APB_RESET == ARMS_PER_APB_RESET / 2) begin
+        shadow_write(DCI_ADDRESS, legal_value(DCI_ADDRESS), {what, ", DCI"});
+      end
+      random_configuration(what);
+      if (held_refusal(1'b0, 1'b0) != 7'h00) begin
+        refuse_arm(what);
+      end else begin
+        accept_and_abort(what);
+      end
+    end
+    $display("[%s] %0d arms refused with their causes checked, %0d taken", test_name, refused_arms - refused_before,
+             accepted_arms - accepted_before);
+  endtask
+
   // SERVICES
   // The simulator copies a task into every caller, so each long task runs in one process and callers wait
   // for it; this keeps the build small
@@ -3523,7 +3837,7 @@
           test_cases('{"al4_non_interleaved", "al8_non_interleaved", "al16_non_interleaved", "dormancy0",
                        "dormancy5", "al16_repetition1", "al16_repetition3", "scrambling_bit19_set",
                        "scrambling_bit19_clear", "scrambling_bit19_set", "disabled_entries", "al4_k37", "al4_k85",
-                       "al4_k105", "al4_k150"}, 0);
+                       "al4_k105", "al4_k150", "non_interleaved_bundle6_clear"}, 0);
         end
         "al_interleaved": test_cases('{"al4_bundle3", "al4_bundle6", "al8_bundle3", "al8_bundle6", "al16_bundle3",
                                         "al16_bundle6", "al16_repetition0", "al16_repetition2", "al8_repetition1"},
@@ -3548,6 +3862,7 @@
         "lane_clock":         test_lane_clock();
         "lane_errors":        test_lane_errors();
         "arm_check":          test_arm_check();
+        "arm_refusal":        test_arm_refusal();
         "arm_edges":          test_arm_cases('{"last_cce_al4", "smallest_al16"});
         "arm_smallest":       test_arm_cases('{"smallest_al4", "smallest_al8"});
         default:              test_known = 1'b0;
