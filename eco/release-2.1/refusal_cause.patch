diff -ruN a/rtl/apb_arm_check.sv b/rtl/apb_arm_check.sv
--- a/rtl/apb_arm_check.sv
+++ b/rtl/apb_arm_check.sv
@@ -2,8 +2,9 @@
 module apb_arm_check
   import wus_pkg::*;
 (
-  input  config_t settings,
-  output logic    arm_bad
+  input  config_t    settings,
+  output logic       arm_bad,
+  output arm_cause_t arm_causes
 );
 
   // HELD FIELDS AT THEIR RESET VALUE
@@ -55,6 +56,10 @@
   end
 
   // VERDICT
-  assign arm_bad = n_rb_unset || (any_enabled && (payload_unset || (settings.interleaved && columns_bad))) || (|outside);
+  assign arm_causes.no_coreset = n_rb_unset;
+  assign arm_causes.no_dci = any_enabled && payload_unset;
+  assign arm_causes.outside = |outside;
+  assign arm_causes.columns = any_enabled && settings.interleaved && columns_bad;
+  assign arm_bad = |arm_causes;
 
 endmodule
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -26,7 +26,7 @@
   output logic        core_clear_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5755_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5755_5321;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
@@ -43,6 +43,7 @@
   localparam logic [9:0] ADDR_FREQUENCY_OUT = 10'h00C;
   localparam logic [9:0] ADDR_DEMOD = 10'h00D;
   localparam logic [9:0] ADDR_FIR_COEF = 10'h00E;
+  localparam logic [9:0] ADDR_ARM_REFUSAL = 10'h00F;
   localparam logic [9:0] ADDR_RESULT = 10'h018;
   localparam logic [9:0] ADDR_CANDIDATE_CYCLES = 10'h019;
 
@@ -135,8 +136,8 @@
 
   assign candidate_address = (word_address[9:3] == 7'h02);
   assign config_address = (word_address >= ADDR_CORESET) && (word_address <= ADDR_FIR_COEF) || candidate_address;
-  assign read_only_address = (word_address == ADDR_ID) || (word_address == ADDR_STATUS) || (word_address == ADDR_FREQUENCY_OUT) || (word_address == ADDR_RESULT) || (word_address == ADDR_CANDIDATE_CYCLES);
-  assign mapped = (word_address <= ADDR_FIR_COEF) || candidate_address || (word_address == ADDR_RESULT) || (word_address == ADDR_CANDIDATE_CYCLES);
+  assign read_only_address = (word_address == ADDR_ID) || (word_address == ADDR_STATUS) || (word_address == ADDR_FREQUENCY_OUT) || (word_address == ADDR_RESULT) || (word_address == ADDR_CANDIDATE_CYCLES) || (word_address == ADDR_ARM_REFUSAL);
+  assign mapped = (word_address <= ADDR_ARM_REFUSAL) || candidate_address || (word_address == ADDR_RESULT) || (word_address == ADDR_CANDIDATE_CYCLES);
 
   // RANGE CHECKS
   logic [5:0] n_rb_value;
@@ -189,12 +190,14 @@
   end
 
   // ARM CHECK
-  config_t settings;
-  logic    arm_bad;
+  config_t    settings;
+  logic       arm_bad;
+  arm_cause_t arm_causes;
 
   apb_arm_check u_arm_check (
-    .settings (settings),
-    .arm_bad  (arm_bad)
+    .settings   (settings),
+    .arm_bad    (arm_bad),
+    .arm_causes (arm_causes)
   );
 
   // ACCESS ERRORS
@@ -291,6 +294,26 @@
     end
   end
 
+  // REFUSAL CAUSE
+  // Loaded with the response of a refused arm, so it carries the same verdict as apb_pslverr
+  arm_refusal_t arm_refusal;
+  logic         arm_refused;
+
+  assign arm_refused = respond && apb_pwrite && arm_write && (busy || arm_bad);
+
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n) begin
+      arm_refusal <= '0;
+    end else if (arm_refused) begin
+      arm_refusal.refused <= 1'b1;
+      arm_refusal.occasion <= occasion_active;
+      arm_refusal.handshake <= core_clear_pending | apb_clear_pending;
+      arm_refusal.causes <= arm_causes;
+    end else if (write_strobe && arm_write) begin
+      arm_refusal <= '0;
+    end
+  end
+
   // RESULT HANDSHAKE
   logic result_seen_low;
   logic result_load;
@@ -452,6 +475,9 @@
       ADDR_FIR_COEF: begin
         read_data[11:0] = settings.fir_coef[4];
       end
+      ADDR_ARM_REFUSAL: begin
+        read_data[6:0] = arm_refusal;
+      end
       ADDR_RESULT: begin
         read_data[0] = result_valid;
         read_data[1] = result_detected;
diff -ruN a/rtl/wus_pkg.sv b/rtl/wus_pkg.sv
--- a/rtl/wus_pkg.sv
+++ b/rtl/wus_pkg.sv
@@ -1,6 +1,9 @@
 // Shared configuration and result types of the wake-up signal detector.
 package wus_pkg;
 
+  // Processing elements of the decoder; the testbench takes its latency bounds from this value
+  localparam int DECODER_PES = 4;
+
   typedef struct packed {
     logic [5:0]       n_rb;
     logic             interleaved;
@@ -51,4 +54,18 @@
     logic [15:0] candidate_cycles;
   } result_t;
 
+  typedef struct packed {
+    logic columns;
+    logic outside;
+    logic no_dci;
+    logic no_coreset;
+  } arm_cause_t;
+
+  typedef struct packed {
+    arm_cause_t causes;
+    logic       handshake;
+    logic       occasion;
+    logic       refused;
+  } arm_refusal_t;
+
 endpackage
diff -ruN a/rtl/wus_top.sv b/rtl/wus_top.sv
--- a/rtl/wus_top.sv
+++ b/rtl/wus_top.sv
@@ -1,6 +1,6 @@
 // Wake-up signal (DCI format 2_6) detector, flat top level.
 module wus_top #(
-  parameter int DECODER_PES = 4
+  parameter int DECODER_PES = wus_pkg::DECODER_PES
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
