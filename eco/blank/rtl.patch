--- a/rtl/darling_oxi.sv
+++ b/rtl/darling_oxi.sv
@@ -98,6 +98,7 @@
   logic [6:0]  cal_read_code;
   logic [23:0] map_read_colour;
   logic [12:0] motion;
+  logic        blank;
   logic        status_clear;
   logic        cal_write;
   logic        map_write;
@@ -126,7 +127,8 @@
     .running             (running),
     .cal_read_code       (cal_read_code),
     .map_read_colour     (map_read_colour),
-    .motion              (motion)
+    .motion              (motion),
+    .blank               (blank)
   );
 
   assign status_clear = register_write & (register_address == 12'h000);
@@ -573,6 +575,7 @@
     .kill_row      (kill_row),
     .colour        (colour),
     .alpha         (alpha),
+    .blank         (blank),
     .m_ov_tvalid   (m_ov_tvalid),
     .m_ov_tuser    (m_ov_tuser),
     .m_ov_tlast    (m_ov_tlast),
--- a/rtl/oxi_apb.sv
+++ b/rtl/oxi_apb.sv
@@ -30,12 +30,14 @@
   input  logic        running,
   input  logic [6:0]  cal_read_code,
   input  logic [23:0] map_read_colour,
-  input  logic [12:0] motion
+  input  logic [12:0] motion,
+  output logic        blank
 );
 
   localparam logic [11:0] STATUS_ADDRESS    = 12'h000;
   localparam logic [11:0] THRESHOLD_ADDRESS = 12'h004;
   localparam logic [11:0] MOTION_ADDRESS    = 12'h008;
+  localparam logic [11:0] CTRL_ADDRESS      = 12'h00C;
 
   // --------------------------------------------------------------------------
   // Address map
@@ -47,6 +49,7 @@
                 & ((apb_paddr == STATUS_ADDRESS)
                 | (apb_paddr == THRESHOLD_ADDRESS)
                 | (apb_paddr == MOTION_ADDRESS)
+                | (apb_paddr == CTRL_ADDRESS)
                 | (apb_paddr[11:10] == 2'b01)
                 | (apb_paddr[11:8] == 4'h8));
 
@@ -177,6 +180,20 @@
 
   assign threshold = threshold_q;
 
+  // Control, revision 1.5: BLANK in bit 0 sets the overlay's alpha to zero.
+  // It lives in the core domain like the threshold.
+  logic blank_q;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      blank_q <= 1'b0;
+    end else if (register_write & (core_address_q == CTRL_ADDRESS)) begin
+      blank_q <= core_data_q[0];
+    end
+  end
+
+  assign blank = blank_q;
+
   // Read data, changed only by a read
   always_comb begin
     register_value = 32'd0;
@@ -186,6 +203,8 @@
       register_value = {18'd0, threshold_q};
     end else if (core_address_q == MOTION_ADDRESS) begin
       register_value = {19'd0, motion};
+    end else if (core_address_q == CTRL_ADDRESS) begin
+      register_value = {31'd0, blank_q};
     end else if (core_address_q[11:10] == 2'b01) begin
       register_value = {25'd0, cal_read_code};
     end else if (core_address_q[11:8] == 4'h8) begin
--- a/rtl/oxi_egress.sv
+++ b/rtl/oxi_egress.sv
@@ -17,6 +17,7 @@
   output logic        kill_row,
   input  logic [23:0] colour,
   input  logic        alpha,
+  input  logic        blank,
 
   output logic        m_ov_tvalid,
   output logic        m_ov_tuser,
@@ -133,6 +134,9 @@
   // --------------------------------------------------------------------------
   // Output register
   // --------------------------------------------------------------------------
+  //
+  // BLANK (revision 1.5) sets the alpha of every beat to zero from the beat
+  // that this register takes at the edge after BLANK changes.
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -144,7 +148,7 @@
       m_ov_tvalid <= framing_2[2];
       m_ov_tuser  <= framing_2[1];
       m_ov_tlast  <= framing_2[0];
-      m_ov_tdata  <= framing_2[2] ? {colour, {8{alpha}}} : 32'd0;
+      m_ov_tdata  <= framing_2[2] ? {colour, {8{alpha & ~blank}}} : 32'd0;
     end
   end
 
