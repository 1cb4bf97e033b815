diff -ru a/rtl/dmdn.sv b/rtl/dmdn.sv
--- a/rtl/dmdn.sv	2026-12-24 08:54:26.345688850 +0000
+++ b/rtl/dmdn.sv	2026-12-24 08:58:01.215950764 +0000
@@ -76,6 +76,7 @@
 
   // REGISTERS
   logic [1:0]             reg_cfa_phase;
+  logic                   reg_order;
   logic [8:0]             reg_rows_div8;
   logic [NOISE_W-1:0]     reg_noise_read;
   logic [NOISE_W-1:0]     reg_noise_shot;
@@ -111,6 +112,7 @@
     .s_axi_rdata   (s_axi_rdata),
     .s_axi_rresp   (s_axi_rresp),
     .cfa_phase     (reg_cfa_phase),
+    .order         (reg_order),
     .rows_div8     (reg_rows_div8),
     .noise_read    (reg_noise_read),
     .noise_shot    (reg_noise_shot),
@@ -177,6 +179,7 @@
   logic [NOISE_W-1:0]     back_noise_read;
   logic [NOISE_W-1:0]     back_noise_shot;
   logic [8:0][GAIN_W-1:0] back_gain_l1;
+  logic                   back_order;
 
   logic        ob_valid;
   logic [71:0] ob_data;
@@ -194,6 +197,7 @@
     .scan_en          (scan_en),
     .advance          (advance),
     .reg_cfa_phase    (reg_cfa_phase),
+    .reg_order        (reg_order),
     .reg_rows_div8    (reg_rows_div8),
     .reg_noise_read   (reg_noise_read),
     .reg_noise_shot   (reg_noise_shot),
@@ -236,6 +240,7 @@
     .back_noise_read  (back_noise_read),
     .back_noise_shot  (back_noise_shot),
     .back_gain_l1     (back_gain_l1),
+    .back_order       (back_order),
     .in_frame         (status_in_frame),
     .out_frame        (status_out_frame),
     .frames_done      (status_frames_done),
@@ -609,6 +614,7 @@
     .iq_y     (iq_value[0]),
     .iq_c1    (iq_value[1]),
     .iq_c2    (iq_value[2]),
+    .order    (back_order),
     .ob_valid (ob_valid),
     .ob_data  (ob_data),
     .ob_sof   (ob_sof),
diff -ru a/rtl/dmdn_axil_regs.sv b/rtl/dmdn_axil_regs.sv
--- a/rtl/dmdn_axil_regs.sv	2026-12-24 08:54:26.346071027 +0000
+++ b/rtl/dmdn_axil_regs.sv	2026-12-24 08:54:26.532249616 +0000
@@ -28,6 +28,7 @@
 
   // REGISTERS
   output logic [1:0]             cfa_phase,
+  output logic                   order,
   output logic [8:0]             rows_div8,
   output logic [NOISE_W-1:0]     noise_read,
   output logic [NOISE_W-1:0]     noise_shot,
@@ -80,7 +81,7 @@
 
   // REGISTER FILE
   logic [23:0] gain_q [6];
-  logic [1:0]  ctrl_q;
+  logic [2:0]  ctrl_q;
   logic [8:0]  height_q;
   logic [31:0] noise_q;
   logic [31:0] write_bits;     // write data merged under the byte strobes
@@ -175,7 +176,7 @@
   always_comb begin
     case (read_addr)
       REG_ID:         read_value = ID_VALUE;
-      REG_CTRL:       read_value = {30'd0, ctrl_q};
+      REG_CTRL:       read_value = {29'd0, ctrl_q};
       REG_HEIGHT:     read_value = {23'd0, height_q};
       REG_NOISE:      read_value = noise_q;
       REG_GAIN_L1_Y:  read_value = {8'd0, gain_q[0]};
@@ -193,7 +194,7 @@
   // BYTE STROBES
   always_comb begin
     case (write_addr)
-      REG_CTRL:       old_bits = {30'd0, ctrl_q};
+      REG_CTRL:       old_bits = {29'd0, ctrl_q};
       REG_HEIGHT:     old_bits = {23'd0, height_q};
       REG_NOISE:      old_bits = noise_q;
       REG_GAIN_L1_Y:  old_bits = {8'd0, gain_q[0]};
@@ -234,7 +235,7 @@
     if (rst) begin
       ctrl_q <= '0;
     end else begin
-      ctrl_q <= write_bits[1:0];
+      ctrl_q <= write_bits[2:0];
     end
   end
 
@@ -320,7 +321,8 @@
   end
 
   // REGISTER OUTPUTS
-  assign cfa_phase  = ctrl_q;
+  assign cfa_phase  = ctrl_q[1:0];
+  assign order      = ctrl_q[2];
   assign rows_div8  = height_q;
   assign noise_read = noise_q[15:0];
   assign noise_shot = noise_q[31:16];
diff -ru a/rtl/dmdn_rgb.sv b/rtl/dmdn_rgb.sv
--- a/rtl/dmdn_rgb.sv	2026-12-24 08:54:26.348306348 +0000
+++ b/rtl/dmdn_rgb.sv	2026-12-24 08:54:26.536513782 +0000
@@ -15,6 +15,7 @@
   input  logic [COEF_W-1:0]     iq_y,
   input  logic [COEF_W-1:0]     iq_c1,
   input  logic [COEF_W-1:0]     iq_c2,
+  input  logic                  order,       // back set: 1 puts blue in the top field
 
   // OUTPUT STREAM
   output logic                  ob_valid,
@@ -171,7 +172,11 @@
   always_ff @(posedge engine_clk) begin
     if (rgb_valid) begin
       logic [35:0] pixel;
-      pixel = {clamp12(rgb_red), clamp12(rgb_green), clamp12(rgb_blue)};
+      if (order) begin
+        pixel = {clamp12(rgb_blue), clamp12(rgb_green), clamp12(rgb_red)};
+      end else begin
+        pixel = {clamp12(rgb_red), clamp12(rgb_green), clamp12(rgb_blue)};
+      end
       ob_data <= {pixel, pixel};
       ob_sof  <= rgb_sof;
       ob_eol  <= rgb_eol;
diff -ru a/rtl/dmdn_sequencer.sv b/rtl/dmdn_sequencer.sv
--- a/rtl/dmdn_sequencer.sv	2026-12-24 08:54:26.348534937 +0000
+++ b/rtl/dmdn_sequencer.sv	2026-12-24 08:54:26.536067836 +0000
@@ -9,6 +9,7 @@
 
   // REGISTERS
   input  logic [1:0]             reg_cfa_phase,
+  input  logic                   reg_order,
   input  logic [8:0]             reg_rows_div8,
   input  logic [NOISE_W-1:0]     reg_noise_read,
   input  logic [NOISE_W-1:0]     reg_noise_shot,
@@ -61,6 +62,7 @@
   output logic [NOISE_W-1:0]     back_noise_read,
   output logic [NOISE_W-1:0]     back_noise_shot,
   output logic [8:0][GAIN_W-1:0] back_gain_l1,
+  output logic                   back_order,
 
   // STATUS
   output logic                   in_frame,
@@ -109,6 +111,7 @@
   // FRONT SET
   logic [8:0]             front_rows_div8;
   logic [1:0]             front_cfa_phase;
+  logic                   front_order;
   logic [1:0]             front_bank_base;
   logic [1:0]             next_bank_base;
   logic [8:0][GAIN_W-1:0] front_gain_l1;
@@ -285,6 +288,7 @@
     if (rst) begin
       front_rows_div8  <= '0;
       front_cfa_phase  <= '0;
+      front_order      <= 1'b0;
       front_bank_base  <= '0;
       next_bank_base   <= '0;
       front_noise_read <= '0;
@@ -294,6 +298,7 @@
     end else begin
       front_rows_div8  <= load_rows_div8;
       front_cfa_phase  <= reg_cfa_phase;
+      front_order      <= reg_order;
       front_bank_base  <= next_bank_base;
       next_bank_base   <= next_bank_base + {load_rows_div8[0], 1'b0};
       front_noise_read <= reg_noise_read;
@@ -322,12 +327,14 @@
       back_noise_read <= '0;
       back_noise_shot <= '0;
       back_gain_l1    <= '0;
+      back_order      <= 1'b0;
     end else begin
       back_rows_div8  <= front_rows_div8;
       back_bank_base  <= front_bank_base;
       back_noise_read <= front_noise_read;
       back_noise_shot <= front_noise_shot;
       back_gain_l1    <= front_gain_l1;
+      back_order      <= front_order;
     end
   end
 
