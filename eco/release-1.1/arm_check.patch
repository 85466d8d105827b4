diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -37,6 +37,7 @@
     "rtl/polar_decoder.sv",
     "rtl/field_extract.sv",
     "rtl/occasion_control.sv",
+    "rtl/apb_arm_check.sv",
     "rtl/apb_regs.sv",
     "rtl/wus_top.sv"
   ],
diff -ruN a/rtl/apb_arm_check.sv b/rtl/apb_arm_check.sv
--- a/rtl/apb_arm_check.sv
+++ b/rtl/apb_arm_check.sv
@@ -0,0 +1,60 @@
+// Arm check on the held configuration: refuses an occasion that the core cannot run.
+module apb_arm_check
+  import wus_pkg::*;
+(
+  input  config_t settings,
+  output logic    arm_bad
+);
+
+  // HELD FIELDS AT THEIR RESET VALUE
+  // A write outside a field's range is refused, so a held n_rb or payload_size is out of range only at 0
+  logic n_rb_unset;
+  logic payload_unset;
+  logic any_enabled;
+
+  assign n_rb_unset = (settings.n_rb == 6'd0);
+  assign payload_unset = (settings.payload_size == 8'd0);
+  assign any_enabled = |settings.cand_enable;
+
+  // CANDIDATES AGAINST THE CORESET
+  logic [4:0] coreset_cces;
+  logic [4:0] candidate_cces [8];
+  logic [5:0] candidate_end [8];
+  logic [7:0] outside;
+
+  assign coreset_cces = settings.n_rb[5:1];
+
+  always_comb begin
+    for (int c = 0; c < 8; c++) begin
+      candidate_cces[c] = {settings.cand_al[c] == 2'd3, settings.cand_al[c] == 2'd2, settings.cand_al[c] == 2'd1, 2'b00};
+      candidate_end[c] = {2'b00, settings.cand_cce[c]} + {1'b0, candidate_cces[c]};
+      outside[c] = settings.cand_enable[c] && (candidate_end[c] > {1'b0, coreset_cces});
+    end
+  end
+
+  // INTERLEAVER COLUMNS
+  // The interleaver needs a whole number of columns C = N_bundle / R. N_bundle is n_rb with 3-REG bundles and
+  // n_rb / 2 with 6-REG bundles.
+  logic [5:0] bundle_count;
+  logic [5:0] bundle_third;
+  logic       bundle_odd;
+  logic       bundle_not_third;
+  logic       columns_bad;
+
+  assign bundle_count = settings.bundle6 ? {1'b0, settings.n_rb[5:1]} : settings.n_rb;
+  assign bundle_third = bundle_count % 6'd3;
+  assign bundle_odd = bundle_count[0];
+  assign bundle_not_third = (bundle_third != 6'd0);
+
+  always_comb begin
+    case (settings.interleaver_r)
+      2'd0: columns_bad = bundle_odd;
+      2'd1: columns_bad = bundle_not_third;
+      default: columns_bad = bundle_odd || bundle_not_third;
+    endcase
+  end
+
+  // VERDICT
+  assign arm_bad = n_rb_unset || (any_enabled && (payload_unset || (settings.interleaved && columns_bad))) || (|outside);
+
+endmodule
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -188,13 +188,22 @@
     end
   end
 
+  // ARM CHECK
+  config_t settings;
+  logic    arm_bad;
+
+  apb_arm_check u_arm_check (
+    .settings (settings),
+    .arm_bad  (arm_bad)
+  );
+
   // ACCESS ERRORS
   logic arm_write;
   logic write_error;
   logic access_error;
 
   assign arm_write = (word_address == ADDR_CTRL) && apb_pwdata[0];
-  assign write_error = read_only_address || (config_address && occasion_active) || (arm_write && busy) || value_bad;
+  assign write_error = read_only_address || (config_address && occasion_active) || (arm_write && (busy || arm_bad)) || value_bad;
   assign access_error = !mapped || (apb_pwrite && write_error);
 
   // WRITE STROBES
@@ -204,8 +213,6 @@
   assign write_strobe = complete && apb_pwrite && !apb_pslverr;
 
   // CONFIGURATION REGISTERS
-  config_t settings;
-
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       settings <= '0;
