diff --git a/rtl/bowsprit_core.sv b/rtl/bowsprit_core.sv
index 779ac29..b81b393 100644
--- a/rtl/bowsprit_core.sv
+++ b/rtl/bowsprit_core.sv
@@ -29,6 +29,11 @@ module bowsprit_core #(
   // The chains are stitched after synthesis.
   assign scan_out = 4'd0;
 
+  // SCAN SHIFT
+  // High while the chains shift; the memory wrappers hold their enables off.
+  logic shift_hold;
+  assign shift_hold = test_mode & scan_en;
+
   // RESETS
   logic clk_rst_n;
   logic sample_rst_n;
@@ -921,6 +926,7 @@ module bowsprit_core #(
 
   sram_512x64 u_snap0 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(snap_men[0] & functional),
     .wen(snap_wen[0]),
     .ren(snap_ren[0]),
@@ -937,6 +943,7 @@ module bowsprit_core #(
 
   sram_512x64 u_snap1 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(snap_men[1] & functional),
     .wen(snap_wen[1]),
     .ren(snap_ren[1]),
@@ -953,6 +960,7 @@ module bowsprit_core #(
 
   sram_512x64 u_snap2 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(snap_men[2] & functional),
     .wen(snap_wen[2]),
     .ren(snap_ren[2]),
@@ -969,6 +977,7 @@ module bowsprit_core #(
 
   sram_512x64 u_snap3 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(snap_men[3] & functional),
     .wen(snap_wen[3]),
     .ren(snap_ren[3]),
@@ -985,6 +994,7 @@ module bowsprit_core #(
 
   sram_256x32 u_code (
     .clk(code_clk),
+    .shift_hold(shift_hold),
     .men(code_men & functional),
     .wen(code_wen),
     .ren(code_ren),
@@ -1001,6 +1011,7 @@ module bowsprit_core #(
 
   sram_512x32 u_part0 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(part0_men & functional),
     .wen(part0_wen),
     .ren(part0_ren),
@@ -1017,6 +1028,7 @@ module bowsprit_core #(
 
   sram_512x32 u_part1 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(part1_men & functional),
     .wen(part1_wen),
     .ren(part1_ren),
@@ -1033,6 +1045,7 @@ module bowsprit_core #(
 
   sram_512x64 u_acc0 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(acc_men[0] & functional),
     .wen(acc_wen[0]),
     .ren(acc_ren[0]),
@@ -1049,6 +1062,7 @@ module bowsprit_core #(
 
   sram_512x64 u_acc1 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(acc_men[1] & functional),
     .wen(acc_wen[1]),
     .ren(acc_ren[1]),
@@ -1065,6 +1079,7 @@ module bowsprit_core #(
 
   sram_512x64 u_acc2 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(acc_men[2] & functional),
     .wen(acc_wen[2]),
     .ren(acc_ren[2]),
@@ -1081,6 +1096,7 @@ module bowsprit_core #(
 
   sram_512x64 u_acc3 (
     .clk(search_clk),
+    .shift_hold(shift_hold),
     .men(acc_men[3] & functional),
     .wen(acc_wen[3]),
     .ren(acc_ren[3]),
diff --git a/rtl/files.f b/rtl/files.f
index 4a63a8d..5cb7227 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -2,6 +2,7 @@ rtl/bowsprit_pkg.sv
 rtl/sync_2ff.sv
 rtl/reset_sync.sv
 rtl/clock_gate.sv
+rtl/idcode_version.sv
 rtl/sram_512x64.sv
 rtl/sram_512x32.sv
 rtl/sram_256x32.sv
diff --git a/rtl/idcode_version.sv b/rtl/idcode_version.sv
new file mode 100644
index 0000000..fe2f3a2
--- /dev/null
+++ b/rtl/idcode_version.sv
@@ -0,0 +1,26 @@
+// Version field of IDCODE, from tie cells that a metal-only revision can reconnect.
+module idcode_version #(
+  parameter logic [3:0] VALUE = 4'd1
+) (
+  output logic [3:0] version
+);
+
+  // Each bit has a tie-high and a tie-low cell of its own, and its net is
+  // wired to one of them. Moving that connection changes the bit in the metal
+  // and via layers alone. The cells and nets are kept through synthesis and
+  // layout, so that the value is never folded into the logic that reads it.
+  for (genvar b = 0; b < 4; b++) begin : g_bit
+    (* dont_touch = "true" *) logic high;
+    (* dont_touch = "true" *) logic low;
+
+    (* dont_touch = "true" *) sg13g2_tiehi u_high (.L_HI(high));
+    (* dont_touch = "true" *) sg13g2_tielo u_low (.L_LO(low));
+
+    if (VALUE[b]) begin : g_high
+      assign version[b] = high;
+    end else begin : g_low
+      assign version[b] = low;
+    end
+  end
+
+endmodule
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 672cfcf..1ea0a72 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -153,6 +153,15 @@ module jtag_tap
     end
   end
 
+  // IDCODE VERSION
+  // Bits 31 to 28 of IDCODE come from tie cells that a metal-only revision
+  // can reconnect; the other bits are the package's constant.
+  logic [3:0] idcode_version_bits;
+
+  (* dont_touch = "true" *) idcode_version #(.VALUE(JTAG_IDCODE[31:28])) u_version (
+    .version(idcode_version_bits)
+  );
+
   // DATA REGISTERS
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
@@ -161,7 +170,7 @@ module jtag_tap
       case (state)
         CAPTURE_DR: begin
           if (select_idcode) begin
-            dr_shift <= JTAG_IDCODE;
+            dr_shift <= {idcode_version_bits, JTAG_IDCODE[27:0]};
           end else if (select_mbist) begin
             dr_shift <= {19'd0, bist_pass, bist_running, bist_done_seen};
           end else begin
diff --git a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
index e3f45e7..d27d154 100644
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,6 +1,7 @@
 // Single-port 256x32 SRAM with a registered read port and the BIST port.
 module sram_256x32 (
   input  logic        clk,
+  input  logic        shift_hold,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -17,11 +18,18 @@ module sram_256x32 (
 
   logic [31:0] macro_dout;
 
+  // SCAN SHIFT HOLD
+  // While the chains shift (test_mode and scan_en both high), every enable
+  // of the macro, functional and BIST, is held inactive, so that the
+  // shifting flops that drive them do not access the array.
+  logic hold_n;
+  assign hold_n = ~shift_hold;
+
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(men),
-    .A_WEN(wen),
-    .A_REN(ren),
+    .A_MEN(men & hold_n),
+    .A_WEN(wen & hold_n),
+    .A_REN(ren & hold_n),
     .A_ADDR(addr),
     .A_DIN(din),
     .A_DLY(1'b1),
@@ -29,9 +37,9 @@ module sram_256x32 (
     .A_BM({32{1'b1}}),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
-    .A_BIST_WEN(bist_wen),
-    .A_BIST_REN(bist_ren),
+    .A_BIST_MEN(bist_men & hold_n),
+    .A_BIST_WEN(bist_wen & hold_n),
+    .A_BIST_REN(bist_ren & hold_n),
     .A_BIST_ADDR(bist_addr),
     .A_BIST_DIN(bist_din),
     .A_BIST_BM({32{1'b1}})
diff --git a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
index be0630c..8500ee9 100644
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,6 +1,7 @@
 // Single-port 512x32 SRAM with a registered read port and the BIST port.
 module sram_512x32 (
   input  logic        clk,
+  input  logic        shift_hold,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -17,11 +18,18 @@ module sram_512x32 (
 
   logic [31:0] macro_dout;
 
+  // SCAN SHIFT HOLD
+  // While the chains shift (test_mode and scan_en both high), every enable
+  // of the macro, functional and BIST, is held inactive, so that the
+  // shifting flops that drive them do not access the array.
+  logic hold_n;
+  assign hold_n = ~shift_hold;
+
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(men),
-    .A_WEN(wen),
-    .A_REN(ren),
+    .A_MEN(men & hold_n),
+    .A_WEN(wen & hold_n),
+    .A_REN(ren & hold_n),
     .A_ADDR(addr),
     .A_DIN(din),
     .A_DLY(1'b1),
@@ -29,9 +37,9 @@ module sram_512x32 (
     .A_BM({32{1'b1}}),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
-    .A_BIST_WEN(bist_wen),
-    .A_BIST_REN(bist_ren),
+    .A_BIST_MEN(bist_men & hold_n),
+    .A_BIST_WEN(bist_wen & hold_n),
+    .A_BIST_REN(bist_ren & hold_n),
     .A_BIST_ADDR(bist_addr),
     .A_BIST_DIN(bist_din),
     .A_BIST_BM({32{1'b1}})
diff --git a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
index 0ee5b1a..0763850 100644
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -1,6 +1,7 @@
 // Single-port 512x64 SRAM with a registered read port and the BIST port.
 module sram_512x64 (
   input  logic        clk,
+  input  logic        shift_hold,
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
@@ -17,11 +18,18 @@ module sram_512x64 (
 
   logic [63:0] macro_dout;
 
+  // SCAN SHIFT HOLD
+  // While the chains shift (test_mode and scan_en both high), every enable
+  // of the macro, functional and BIST, is held inactive, so that the
+  // shifting flops that drive them do not access the array.
+  logic hold_n;
+  assign hold_n = ~shift_hold;
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(men),
-    .A_WEN(wen),
-    .A_REN(ren),
+    .A_MEN(men & hold_n),
+    .A_WEN(wen & hold_n),
+    .A_REN(ren & hold_n),
     .A_ADDR(addr),
     .A_DIN(din),
     .A_DLY(1'b1),
@@ -29,9 +37,9 @@ module sram_512x64 (
     .A_BM({64{1'b1}}),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
-    .A_BIST_WEN(bist_wen),
-    .A_BIST_REN(bist_ren),
+    .A_BIST_MEN(bist_men & hold_n),
+    .A_BIST_WEN(bist_wen & hold_n),
+    .A_BIST_REN(bist_ren & hold_n),
     .A_BIST_ADDR(bist_addr),
     .A_BIST_DIN(bist_din),
     .A_BIST_BM({64{1'b1}})
diff --git a/tests/models/sg13g2_ties.v b/tests/models/sg13g2_ties.v
new file mode 100644
index 0000000..66cbf1f
--- /dev/null
+++ b/tests/models/sg13g2_ties.v
@@ -0,0 +1,12 @@
+// Behavioural models of the kit's tie cells for the project's own simulations and lint.
+module sg13g2_tiehi (
+  output wire L_HI
+);
+  assign L_HI = 1'b1;
+endmodule
+
+module sg13g2_tielo (
+  output wire L_LO
+);
+  assign L_LO = 1'b0;
+endmodule
diff --git a/tests/unit/host/lint.sh b/tests/unit/host/lint.sh
index f9a5ee5..b5967f6 100755
--- a/tests/unit/host/lint.sh
+++ b/tests/unit/host/lint.sh
@@ -11,6 +11,7 @@ models=(
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
   tests/models/sg13g2_pads.v
   tests/models/sg13g2_slgcp_1.v
+  tests/models/sg13g2_ties.v
   tests/models/sg13g2_mux2_1.v
 )
 for file in "${models[@]}" rtl/files.f tests/unit/host/lint.vlt; do
diff --git a/tests/unit/host/run.sh b/tests/unit/host/run.sh
index f8c6a40..28c0817 100755
--- a/tests/unit/host/run.sh
+++ b/tests/unit/host/run.sh
@@ -5,7 +5,7 @@ cd "$(dirname "$0")/../../.."
 
 sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
 models=tests/models/sg13g2_slgcp_1.v
-for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models"; do
+for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models" tests/models/sg13g2_ties.v; do
   if [ ! -f "$file" ]; then
     echo "missing $file"
     exit 1
@@ -40,7 +40,8 @@ mbist_files=(-DFUNCTIONAL
   "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
   "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
   "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
-  "$models" rtl/bowsprit_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv
+  "$models" tests/models/sg13g2_ties.v
+  rtl/bowsprit_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/idcode_version.sv
   rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/sram_256x32.sv rtl/jtag_tap.sv rtl/mbist.sv
   tests/unit/host/tb_jtag_mbist.sv --top tb_jtag_mbist)
 
diff --git a/tests/unit/host/tb_jtag_mbist.sv b/tests/unit/host/tb_jtag_mbist.sv
index 78a2e8e..f050dcd 100644
--- a/tests/unit/host/tb_jtag_mbist.sv
+++ b/tests/unit/host/tb_jtag_mbist.sv
@@ -39,17 +39,17 @@ module tb_jtag_mbist;
   for (genvar m = 0; m < 11; m++) begin : g_macro
     logic [63:0] raw;
     if (m == 4) begin : g_code
-      sram_256x32 u_sram (.clk, .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'd0), .din(32'd0), .dout(raw[31:0]),
+      sram_256x32 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'd0), .din(32'd0), .dout(raw[31:0]),
                           .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                           .bist_addr(bist_addr[7:0]), .bist_din({32{bist_data}}));
       assign raw[63:32] = 32'd0;
     end else if (m == 5 || m == 6) begin : g_part
-      sram_512x32 u_sram (.clk, .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(32'd0), .dout(raw[31:0]),
+      sram_512x32 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(32'd0), .dout(raw[31:0]),
                           .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                           .bist_addr, .bist_din({32{bist_data}}));
       assign raw[63:32] = 32'd0;
     end else begin : g_wide
-      sram_512x64 u_sram (.clk, .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(64'd0), .dout(raw),
+      sram_512x64 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(64'd0), .dout(raw),
                           .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                           .bist_addr, .bist_din({64{bist_data}}));
     end
