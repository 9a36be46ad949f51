diff --git a/rtl/mtse.sv b/rtl/mtse.sv
--- a/rtl/mtse.sv
+++ b/rtl/mtse.sv
@@ -298,6 +298,7 @@ module mtse #(
   mtse_sram512 u_capture_ram0 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (capture_ram0_enable),
     .p0_write  (capture_ram0_write),
     .p0_mask   (capture_ram0_mask),
@@ -312,6 +313,7 @@ module mtse #(
   mtse_sram256 u_capture_ram1 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (capture_ram1_enable),
     .p0_write  (capture_ram1_write),
     .p0_mask   (capture_ram1_mask),
@@ -350,6 +352,7 @@ module mtse #(
   mtse_sram512 u_taper_ram (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (taper_ram_enable),
     .p0_write  (taper_ram_write),
     .p0_mask   (4'hF),
@@ -400,6 +403,7 @@ module mtse #(
   mtse_sram256 #(.USE_PORT1(1'b1)) u_fft_bank0 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (bank0_p0_enable),
     .p0_write  (bank0_p0_write),
     .p0_mask   (bank0_p0_mask),
@@ -414,6 +418,7 @@ module mtse #(
   mtse_sram256 #(.USE_PORT1(1'b1)) u_fft_bank1 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (bank1_p0_enable),
     .p0_write  (bank1_p0_write),
     .p0_mask   (bank1_p0_mask),
@@ -455,6 +460,7 @@ module mtse #(
   mtse_sram512 u_eigen_ram0 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (eigen_enable[0]),
     .p0_write  (power_enable[0]),
     .p0_mask   (power_mask[0]),
@@ -469,6 +475,7 @@ module mtse #(
   mtse_sram512 u_eigen_ram1 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (eigen_enable[1]),
     .p0_write  (power_enable[1]),
     .p0_mask   (power_mask[1]),
@@ -483,6 +490,7 @@ module mtse #(
   mtse_sram512 u_eigen_ram2 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (eigen_enable[2]),
     .p0_write  (power_enable[2]),
     .p0_mask   (power_mask[2]),
@@ -497,6 +505,7 @@ module mtse #(
   mtse_sram512 u_eigen_ram3 (
     .clk       (clk),
     .rst_n     (clk_rst_n),
+    .test_mode (test_mode),
     .p0_enable (eigen_enable[3]),
     .p0_write  (power_enable[3]),
     .p0_mask   (power_mask[3]),
diff --git a/rtl/mtse_sram256.sv b/rtl/mtse_sram256.sv
--- a/rtl/mtse_sram256.sv
+++ b/rtl/mtse_sram256.sv
@@ -5,6 +5,8 @@ module mtse_sram256 #(
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  // Test mode: at 1 no port of the macro is selected, whatever the scan chains hold
+  input  logic        test_mode,
 
   input  logic        p0_enable,
   input  logic        p0_write,
@@ -74,16 +76,18 @@ module mtse_sram256 #(
     assign p1_rdata    = '0;
   end
 
+  // In test mode both selects are held high, so a scan test neither reads nor writes the macro and
+  // every word keeps its contents; with test_mode at 0 the selects follow their registers
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
     .clk0   (clk),
-    .csb0   (p0_select_n),
+    .csb0   (p0_select_n | test_mode),
     .web0   (p0_write_n),
     .wmask0 (p0_mask_q),
     .addr0  (p0_addr_q),
     .din0   (p0_wdata_q),
     .dout0  (p0_dout),
     .clk1   (port1_clk),
-    .csb1   (p1_select_n),
+    .csb1   (p1_select_n | test_mode),
     .addr1  (p1_addr_q),
     .dout1  (p1_dout)
   );
diff --git a/rtl/mtse_sram512.sv b/rtl/mtse_sram512.sv
--- a/rtl/mtse_sram512.sv
+++ b/rtl/mtse_sram512.sv
@@ -5,6 +5,8 @@ module mtse_sram512 #(
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  // Test mode: at 1 no port of the macro is selected, whatever the scan chains hold
+  input  logic        test_mode,
 
   input  logic        p0_enable,
   input  logic        p0_write,
@@ -74,16 +76,18 @@ module mtse_sram512 #(
     assign p1_rdata    = '0;
   end
 
+  // In test mode both selects are held high, so a scan test neither reads nor writes the macro and
+  // every word keeps its contents; with test_mode at 0 the selects follow their registers
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
     .clk0   (clk),
-    .csb0   (p0_select_n),
+    .csb0   (p0_select_n | test_mode),
     .web0   (p0_write_n),
     .wmask0 (p0_mask_q),
     .addr0  (p0_addr_q),
     .din0   (p0_wdata_q),
     .dout0  (p0_dout),
     .clk1   (port1_clk),
-    .csb1   (p1_select_n),
+    .csb1   (p1_select_n | test_mode),
     .addr1  (p1_addr_q),
     .dout1  (p1_dout)
   );
