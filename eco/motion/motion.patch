diff --git a/model/oxi_model.py b/model/oxi_model.py
index 1550da6..4b1a1f1 100644
--- a/model/oxi_model.py
+++ b/model/oxi_model.py
@@ -244,10 +244,12 @@ def smooth(ratio_pixels):
     return (total + 128) >> 8
 
 
-def colour(smoothed, best_sad, tables):
+def colour(smoothed, best_sad, colour_map, threshold):
+    """threshold is one value or the value in force for each block."""
     y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
-    rgb = tables.colour_map[smoothed >> 2]
-    live = best_sad[y >> 3, x >> 3] <= tables.threshold
+    rgb = colour_map[smoothed >> 2]
+    limit = np.broadcast_to(threshold, best_sad.shape)
+    live = best_sad[y >> 3, x >> 3] <= limit[y >> 3, x >> 3]
     alpha = np.where(live, 255, 0)
     return ((rgb << 8) | alpha).astype(np.uint32)
 
@@ -267,7 +269,11 @@ class FieldResult:
                                  self.best_dx, self.best_dy)
         self.ratio_pixels = interpolate(self.a, self.b, tables.calibration)
         self.smoothed = smooth(self.ratio_pixels)
-        self.overlay = colour(self.smoothed, self.best_sad, tables)
+        self.colour_map = tables.colour_map
+        self.overlay = colour(self.smoothed, self.best_sad, tables.colour_map, tables.threshold)
+
+    def overlay_for(self, thresholds):
+        return colour(self.smoothed, self.best_sad, self.colour_map, thresholds)
 
 # ----------------------------------------------------------------------------
 # Stimulus
@@ -512,6 +518,78 @@ class Engine:
                 if error.cycle + LINE_CYCLES > cycle - before and error.cycle <= cycle + after
                 and error.cycle >= since]
 
+# ----------------------------------------------------------------------------
+# Threshold in force and motion count
+# ----------------------------------------------------------------------------
+
+FLAG_DELAY    = 281
+BLOCK_CYCLES  = 68
+MOTION_UPDATE = (LINE_CYCLES * (BLOCK * (BLOCK_ROWS - 1) + 16) + FLAG_DELAY
+                 + BLOCK_CYCLES * (BLOCK_COLUMNS - 1))
+MOTION_BITS   = 13
+
+assert MOTION_UPDATE == 916965
+
+
+def flag_cycles():
+    """Field cycle at which the alpha flag of each block is written."""
+    by, bx = np.mgrid[0:BLOCK_ROWS, 0:BLOCK_COLUMNS]
+    return LINE_CYCLES * (BLOCK * by + 16) + FLAG_DELAY + BLOCK_CYCLES * bx
+
+
+class ThresholdSchedule:
+    """THRESHOLD values with the cycle from which each is in force."""
+
+    def __init__(self, changes):
+        self.changes = sorted(changes, key=lambda change: change[0])
+
+    def at(self, cycles):
+        cycles = np.asarray(cycles, dtype=np.int64)
+        value = np.zeros(cycles.shape, dtype=np.int64)
+        for cycle, threshold in self.changes:
+            value = np.where(cycles > cycle, threshold, value)
+        return value
+
+    def for_field(self, field):
+        return self.at(field.start + flag_cycles())
+
+
+def update_cycle(field):
+    """Cycle of the field's MOTION update, or None if a core reset comes first."""
+    cycle = field.start + MOTION_UPDATE
+    if field.cut is not None and field.cut <= cycle:
+        return None
+    return cycle
+
+
+def motion_count(result, thresholds):
+    return int((result.best_sad > thresholds).sum())
+
+
+def motion_timeline(engine, results, schedule, known=lambda field: True):
+    """MOTION changes as (cycle, value): a core reset clears it at its
+    assertion, and a field loads its count at its update edge. The value
+    is None where the band contents, and so the count, are unspecified."""
+    changes = [(reset.assert_cycle, 0) for reset in engine.resets]
+    for field in engine.fields:
+        cycle = update_cycle(field)
+        if cycle is None or cycle >= engine.end:
+            continue
+        value = None
+        if field.clean and known(field):
+            value = motion_count(results[field.seed], schedule.for_field(field))
+        changes.append((cycle, value))
+    return sorted(changes, key=lambda change: change[0])
+
+
+def motion_at(timeline, cycle):
+    """The value that a sample at edge cycle returns."""
+    value = 0
+    for change, after in timeline:
+        if change < cycle:
+            value = after
+    return value
+
 # ----------------------------------------------------------------------------
 # Expected overlay
 # ----------------------------------------------------------------------------
@@ -527,10 +605,13 @@ class Segment:
         self.colour_checked = colour_checked
 
 
-def expected_segments(engine, results, end):
+def expected_segments(engine, results, end, schedule=None):
     segments = []
     for field in engine.fields:
         result = results[field.seed]
+        overlay = result.overlay
+        if schedule is not None:
+            overlay = result.overlay_for(schedule.for_field(field))
         forced = field.forced_from_row() if field.clean else 0
         limit = min(end, field.cut if field.cut is not None else end)
         for y in range(HEIGHT):
@@ -538,7 +619,7 @@ def expected_segments(engine, results, end):
             if row_start >= limit:
                 break
             count = min(WIDTH, limit - row_start)
-            words = result.overlay[y, :count].copy()
+            words = overlay[y, :count].copy()
             checked = y < forced
             if not checked:
                 words = np.zeros(count, dtype=np.uint32)
diff --git a/rtl/darling_oxi.sv b/rtl/darling_oxi.sv
index 676c636..7809a1b 100644
--- a/rtl/darling_oxi.sv
+++ b/rtl/darling_oxi.sv
@@ -97,6 +97,7 @@ module darling_oxi #(
   logic        running;
   logic [6:0]  cal_read_code;
   logic [23:0] map_read_colour;
+  logic [12:0] motion;
   logic        status_clear;
   logic        cal_write;
   logic        map_write;
@@ -124,7 +125,8 @@ module darling_oxi #(
     .status              (status),
     .running             (running),
     .cal_read_code       (cal_read_code),
-    .map_read_colour     (map_read_colour)
+    .map_read_colour     (map_read_colour),
+    .motion              (motion)
   );
 
   assign status_clear = register_write & (register_address == 12'h000);
@@ -555,7 +557,8 @@ module darling_oxi #(
     .write_index      (register_address[7:2]),
     .write_colour     (register_write_data[23:0]),
     .read_index       (register_address[7:2]),
-    .read_colour      (map_read_colour)
+    .read_colour      (map_read_colour),
+    .motion           (motion)
   );
 
   oxi_egress u_egress (
diff --git a/rtl/oxi_apb.sv b/rtl/oxi_apb.sv
index 523c3dd..1ab4f3a 100644
--- a/rtl/oxi_apb.sv
+++ b/rtl/oxi_apb.sv
@@ -29,11 +29,13 @@ module oxi_apb (
   input  logic [4:0]  status,
   input  logic        running,
   input  logic [6:0]  cal_read_code,
-  input  logic [23:0] map_read_colour
+  input  logic [23:0] map_read_colour,
+  input  logic [12:0] motion
 );
 
   localparam logic [11:0] STATUS_ADDRESS    = 12'h000;
   localparam logic [11:0] THRESHOLD_ADDRESS = 12'h004;
+  localparam logic [11:0] MOTION_ADDRESS    = 12'h008;
 
   // --------------------------------------------------------------------------
   // Address map
@@ -44,6 +46,7 @@ module oxi_apb (
   assign mapped = (apb_paddr[1:0] == 2'b00)
                 & ((apb_paddr == STATUS_ADDRESS)
                 | (apb_paddr == THRESHOLD_ADDRESS)
+                | (apb_paddr == MOTION_ADDRESS)
                 | (apb_paddr[11:10] == 2'b01)
                 | (apb_paddr[11:8] == 4'h8));
 
@@ -181,6 +184,8 @@ module oxi_apb (
       register_value = {23'd0, running, 3'd0, status};
     end else if (core_address_q == THRESHOLD_ADDRESS) begin
       register_value = {18'd0, threshold_q};
+    end else if (core_address_q == MOTION_ADDRESS) begin
+      register_value = {19'd0, motion};
     end else if (core_address_q[11:10] == 2'b01) begin
       register_value = {25'd0, cal_read_code};
     end else if (core_address_q[11:8] == 4'h8) begin
diff --git a/rtl/oxi_colour_map.sv b/rtl/oxi_colour_map.sv
index 710de23..45b3d89 100644
--- a/rtl/oxi_colour_map.sv
+++ b/rtl/oxi_colour_map.sv
@@ -25,10 +25,12 @@ module oxi_colour_map (
   input  logic [5:0]  write_index,
   input  logic [23:0] write_colour,
   input  logic [5:0]  read_index,
-  output logic [23:0] read_colour
+  output logic [23:0] read_colour,
+  output logic [12:0] motion
 );
 
   localparam int BLOCKS = 120;
+  localparam int BLOCK_ROWS = 68;
 
   // --------------------------------------------------------------------------
   // Colour table, one clock gate per entry
@@ -72,6 +74,7 @@ module oxi_colour_map (
   logic [6:0]  block_x_q;
   logic [1:0]  bank_q;
   logic        good_q;
+  logic        last_q;
   logic [BLOCKS-1:0] flags [3];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -86,6 +89,7 @@ module oxi_colour_map (
     block_x_q <= vector_block_x;
     bank_q    <= 2'(vector_block_row % 7'd3);
     good_q    <= (vector_sad <= threshold);
+    last_q    <= (vector_block_x == 7'(BLOCKS - 1)) & (vector_block_row == 7'(BLOCK_ROWS - 1));
   end
 
   for (genvar row_bank = 0; row_bank < 3; row_bank++) begin : g_flag_bank
@@ -111,6 +115,39 @@ module oxi_colour_map (
     assign flags[row_bank] = bank_flags_q;
   end
 
+  // --------------------------------------------------------------------------
+  // Motion count
+  // --------------------------------------------------------------------------
+  //
+  // Blocks whose flag the threshold clears are counted as the flags are
+  // written, and the count of a field is taken with the flag of its last
+  // block.
+
+  logic [12:0] field_count_q;
+  logic [12:0] motion_q;
+  logic        over_threshold;
+  logic [12:0] field_count_next;
+
+  assign over_threshold   = ~good_q;
+  assign field_count_next = field_count_q + 13'(over_threshold);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      field_count_q <= 13'd0;
+      motion_q      <= 13'd0;
+    end else if (arrival_q) begin
+      if (last_q) begin
+        field_count_q <= 13'd0;
+        motion_q      <= field_count_next;
+      end else begin
+        field_count_q <= field_count_next;
+      end
+    end
+  end
+
+  assign motion = motion_q;
+
+
   // --------------------------------------------------------------------------
   // Output stages
   // --------------------------------------------------------------------------
diff --git a/tb/darling_oxi_tb.sv b/tb/darling_oxi_tb.sv
index 4f43588..912882e 100644
--- a/tb/darling_oxi_tb.sv
+++ b/tb/darling_oxi_tb.sv
@@ -86,6 +86,7 @@ module darling_oxi_tb;
   bit          loaded         = 1'b0;
   bit          bus_busy       = 1'b0;
   bit          tables_loaded  = 1'b0;
+  logic [31:0] threshold_value = '0;
   bit          apb_reset_low  = 1'b0;
   realtime     apb_released_at = 0.0;
   int          errors         = 0;
@@ -154,6 +155,7 @@ module darling_oxi_tb;
   int          control_flags [256];
   logic [31:0] control_word2 [256];
   logic [31:0] control_word3 [256];
+  int          control_reads [256];
 
   int unsigned run_end      = 0;
   int unsigned check_start  = 0;
@@ -220,6 +222,7 @@ module darling_oxi_tb;
         control_flags[control_count] = int'(stimulus[word + 1][27:24]);
         control_word2[control_count] = stimulus[word + 2];
         control_word3[control_count] = stimulus[word + 3];
+        control_reads[control_count] = int'(stimulus[word + 1][15:0]);
         control_count++;
         if (kind == KIND_END) begin
           run_end     = stimulus[word];
@@ -455,6 +458,10 @@ module darling_oxi_tb;
   // which the handshake's synchronizers set
   int access_phases [21] = '{default: 0};
 
+  // Core cycle counts at the setup edge and at the last edge of an access
+  int unsigned access_setup_cycle = 0;
+  int unsigned access_end_cycle   = 0;
+
   task automatic apb_access(input bit aligned, input bit write, input logic [11:0] address,
                             input logic [31:0] write_data, output logic [31:0] read_data,
                             output bit error, output int waited, output bit completed);
@@ -469,6 +476,7 @@ module darling_oxi_tb;
     apb_paddr   <= address;
     apb_pwdata  <= write_data;
     @(posedge pclk);
+    access_setup_cycle = cycle;
     apb_penable <= 1'b1;
 
     // Master and slave share presetn, so the master drops the transfer too
@@ -486,6 +494,7 @@ module darling_oxi_tb;
       if (waited >= 20)
         break;
     end
+    access_end_cycle = cycle;
     read_data   = apb_prdata;
     error       = apb_pslverr === 1'b1;
     if (completed && !error)
@@ -551,6 +560,7 @@ module darling_oxi_tb;
 
   task automatic program_tables();
     apb_write(ADDRESS_THRESHOLD, table_words[320]);
+    threshold_value = table_words[320] & MASK_THRESHOLD;
     for (int i = 0; i < 256; i++)
       apb_write(cal_address(i), table_words[i]);
     for (int k = 0; k < 64; k++)
@@ -569,9 +579,83 @@ module darling_oxi_tb;
   endtask
 
   function automatic logic [31:0] threshold_now();
-    return tables_loaded ? (table_words[320] & MASK_THRESHOLD) : 32'd0;
+    return tables_loaded ? threshold_value : 32'd0;
   endfunction
 
+  task automatic write_threshold(input int index);
+    apb_write(ADDRESS_THRESHOLD, control_word2[index]);
+    threshold_value = control_word2[index] & MASK_THRESHOLD;
+  endtask
+
+  // A MOTION read returns the old count if its window ends before the
+  // update edge, the new one if it starts after, else either of the two
+  task automatic check_motion(input int index, input bit aligned, inout string outcomes);
+    logic [31:0] data;
+    bit          error;
+    int          waited;
+    bit          completed;
+    logic [31:0] old_count;
+    logic [31:0] new_count;
+    logic [31:0] update;
+    bit          met;
+
+    old_count = {19'd0, control_word2[index][12:0]};
+    new_count = {19'd0, control_word2[index][28:16]};
+    update    = control_word3[index];
+    apb_access(aligned, 1'b0, ADDRESS_MOTION, '0, data, error, waited, completed);
+    met = update != NO_UPDATE && update >= access_setup_cycle && update < access_end_cycle;
+    if (!completed || error || waited > 15) begin
+      fail($sformatf("MOTION read at cycle %0d: completed %b PSLVERR %b after %0d",
+                     access_setup_cycle, completed, error, waited));
+      outcomes = {outcomes, " x"};
+    end else if ((control_flags[index] & FLAG_ANY) != 0) begin
+      if ((data & ~MASK_MOTION) != 0 || data > FIELD_BLOCKS)
+        fail($sformatf("MOTION read at cycle %0d gave %h, over %0d blocks",
+                       access_setup_cycle, data, FIELD_BLOCKS));
+      outcomes = {outcomes, $sformatf(" ?%0d", data)};
+    end else if (update != NO_UPDATE && update < access_setup_cycle) begin
+      if (data !== new_count)
+        fail($sformatf("MOTION read at cycles %0d to %0d after the update at %0d gave %0d, expected %0d",
+                       access_setup_cycle, access_end_cycle, update, data, new_count));
+      outcomes = {outcomes, " new"};
+    end else if (!met) begin
+      if (data !== old_count)
+        fail($sformatf("MOTION read at cycles %0d to %0d gave %0d, expected %0d",
+                       access_setup_cycle, access_end_cycle, data, old_count));
+      outcomes = {outcomes, " old"};
+    end else begin
+      if (data !== old_count && data !== new_count)
+        fail($sformatf("MOTION read at cycles %0d to %0d across the update at %0d gave %0d, expected %0d or %0d",
+                       access_setup_cycle, access_end_cycle, update, data, old_count, new_count));
+      outcomes = {outcomes, data === old_count ? " OLD" : (data === new_count ? " NEW" : " bad")};
+    end
+  endtask
+
+  task automatic motion_record(input int index);
+    string outcomes;
+
+    outcomes = "";
+    if ((control_flags[index] & FLAG_AFTER_RESET) != 0) begin
+      wait (presetn === 1'b0);
+      @(posedge presetn);
+      check_motion(index, 1'b1, outcomes);
+    end else begin
+      // A write to MOTION completes normally and changes nothing
+      if ((control_flags[index] & FLAG_WRITE) != 0) begin
+        apb_write(ADDRESS_MOTION, 32'hFFFF_FFFF);
+        apb_expect(ADDRESS_THRESHOLD, threshold_now());
+        outcomes = " (after a write)";
+      end
+      for (int k = 0; k < control_reads[index]; k++)
+        check_motion(index, 1'b0, outcomes);
+    end
+    if ((control_flags[index] & FLAG_ANY) != 0)
+      $display("MOTION unspecified, read%s", outcomes);
+    else if (control_word3[index] != NO_UPDATE)
+      $display("MOTION %0d to %0d at cycle %0d, read%s", control_word2[index][12:0],
+               control_word2[index][28:16], control_word3[index], outcomes);
+  endtask
+
   // Core reset: asserted 2 ns after edge A - 1, released at edge R - 1
   task automatic core_reset_sequence(input int index);
     int unsigned release_cycle;
@@ -582,6 +666,7 @@ module darling_oxi_tb;
     int unsigned first_edge;
     realtime     asserted_at;
     bit          both;
+    logic [11:0] address;
 
     release_cycle = control_word3[index];
     if (control_cycle[index] != 0) begin
@@ -597,22 +682,23 @@ module darling_oxi_tb;
     // The first access fails, one five pclk cycles later succeeds. With
     // both resets the APB reset's rule also applies, so either outcome is
     // taken, but a completed read must return the cleared register.
-    if ((control_flags[index] & 1) != 0) begin
+    address = (control_flags[index] & FLAG_MOTION_PROBE) != 0 ? ADDRESS_MOTION : ADDRESS_THRESHOLD;
+    if ((control_flags[index] & FLAG_PROBE) != 0) begin
       @(posedge pclk);
       first_edge = apb_edge;
-      apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
+      apb_access(1'b1, 1'b0, address, '0, data, error, waited, completed);
       if (both && (!completed || waited > 15 || (!error && data !== 32'd0)))
         fail($sformatf("access right after both resets: completed %b PSLVERR %b data %h",
                        completed, error, data));
       if (!both && (!completed || !error || waited != 1))
-        fail($sformatf("access right after the core reset: completed %b PSLVERR %b after %0d",
-                       completed, error, waited));
+        fail($sformatf("access to %h right after the core reset: completed %b PSLVERR %b after %0d",
+                       address, completed, error, waited));
       while (apb_edge < first_edge + 5)
         @(posedge pclk);
-      apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
+      apb_access(1'b1, 1'b0, address, '0, data, error, waited, completed);
       if (!completed || error || data !== 32'd0)
-        fail($sformatf("access five cycles after the core reset: completed %b PSLVERR %b data %h",
-                       completed, error, data));
+        fail($sformatf("access to %h five cycles after the core reset: completed %b PSLVERR %b data %h",
+                       address, completed, error, data));
     end
   endtask
 
@@ -651,7 +737,7 @@ module darling_oxi_tb;
     apb_released_at = $realtime;
 
     // An access in the first cycle is taken, and the tables are intact
-    if ((control_flags[index] & 1) != 0) begin
+    if ((control_flags[index] & FLAG_PROBE) != 0) begin
       apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
       if (!completed || error || waited > 15 || data !== threshold_now())
         fail($sformatf("access right after the APB reset: completed %b PSLVERR %b data %h",
@@ -694,6 +780,18 @@ module darling_oxi_tb;
           wait_cycle(control_cycle[i]);
           check_status(index);
         end
+        KIND_MOTION: begin
+          if ((control_flags[i] & FLAG_AFTER_RESET) == 0 && cycle > control_cycle[i] + 50)
+            fail("testbench schedule: a MOTION read came late");
+          wait_cycle(control_cycle[i]);
+          motion_record(index);
+        end
+        KIND_THRESHOLD: begin
+          if (cycle > control_cycle[i] + 50)
+            fail("testbench schedule: a THRESHOLD write came late");
+          wait_cycle(control_cycle[i]);
+          write_threshold(index);
+        end
         KIND_END: begin
           if (test_name == "apb") begin
             wait_cycle(control_cycle[i]);
@@ -723,7 +821,7 @@ module darling_oxi_tb;
     bit          error;
     int          waited;
     bit          completed;
-    logic [11:0] outside [4] = '{12'h008, 12'h3FC, 12'h900, 12'hFFC};
+    logic [11:0] outside [4] = '{12'h00C, 12'h3FC, 12'h900, 12'hFFC};
 
     apb_expect(ADDRESS_STATUS, 32'd0);
     apb_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
@@ -746,6 +844,12 @@ module darling_oxi_tb;
         fail($sformatf("read outside the map at %h: completed %b PSLVERR %b data %h",
                        outside[i], completed, error, data));
     end
+
+    // MOTION is inside the map and read-only
+    apb_expect(ADDRESS_MOTION, 32'd0);
+    apb_write(ADDRESS_MOTION, 32'hFFFF_FFFF);
+    apb_expect(ADDRESS_MOTION, 32'd0);
+    apb_expect(ADDRESS_STATUS, 32'd0);
     apb_expect(ADDRESS_THRESHOLD, MASK_THRESHOLD);
     apb_expect(cal_address(37), MASK_CAL);
     apb_expect(map_address(41), MASK_MAP);
@@ -926,7 +1030,7 @@ module darling_oxi_tb;
         fail("APB outputs are not low during the APB reset in scan mode");
     end
     presetn <= 1'b1;
-    apb_access(1'b1, 1'b0, 12'h008, '0, data, error, waited, completed);
+    apb_access(1'b1, 1'b0, 12'h00C, '0, data, error, waited, completed);
     if (!completed || !error || waited != 1)
       fail($sformatf("access right after the APB reset in scan mode: completed %b PSLVERR %b",
                      completed, error));
diff --git a/tb/oxi_tb_pkg.sv b/tb/oxi_tb_pkg.sv
index 8cfe39a..ced599a 100644
--- a/tb/oxi_tb_pkg.sv
+++ b/tb/oxi_tb_pkg.sv
@@ -17,11 +17,13 @@ package oxi_tb_pkg;
 
   localparam logic [11:0] ADDRESS_STATUS    = 12'h000;
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h004;
+  localparam logic [11:0] ADDRESS_MOTION    = 12'h008;
   localparam logic [11:0] ADDRESS_CAL       = 12'h400;
   localparam logic [11:0] ADDRESS_MAP       = 12'h800;
 
   localparam logic [31:0] MASK_STATUS    = 32'h0000_011F;
   localparam logic [31:0] MASK_THRESHOLD = 32'h0000_3FFF;
+  localparam logic [31:0] MASK_MOTION    = 32'h0000_1FFF;
   localparam logic [31:0] MASK_CAL       = 32'h0000_007F;
   localparam logic [31:0] MASK_MAP       = 32'h00FF_FFFF;
 
@@ -35,8 +37,22 @@ package oxi_tb_pkg;
   localparam int KIND_APB_RESET  = 4;
   localparam int KIND_PROGRAM    = 5;
   localparam int KIND_STATUS     = 6;
+  localparam int KIND_MOTION     = 7;
+  localparam int KIND_THRESHOLD  = 8;
   localparam int KIND_END        = 15;
 
+  // Reset records
+  localparam int FLAG_PROBE        = 1;
+  localparam int FLAG_MOTION_PROBE = 2;
+
+  // MOTION records: word 2 holds the new count in [28:16] and the old one
+  // in [12:0], word 3 the update edge between them, word 1 [15:0] the reads
+  localparam int FLAG_WRITE        = 1;
+  localparam int FLAG_AFTER_RESET  = 2;
+  localparam int FLAG_ANY          = 4;
+  localparam logic [31:0] NO_UPDATE = 32'hFFFF_FFFF;
+  localparam int FIELD_BLOCKS      = 120 * 68;
+
   localparam int NO_LAST         = 16'hFFFF;
   localparam int SEGMENT_COLOUR  = 1;
   localparam int SEGMENT_DIGEST  = 2;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index f6f51c5..d0738e0 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -34,11 +34,18 @@ KIND_CORE_RESET = 3
 KIND_APB_RESET  = 4
 KIND_PROGRAM    = 5
 KIND_STATUS     = 6
+KIND_MOTION     = 7
+KIND_THRESHOLD  = 8
 KIND_END        = 15
 
-FLAG_FIRST   = 1
-FLAG_PROBE   = 1
-NO_LAST      = 0xFFFF
+FLAG_FIRST        = 1
+FLAG_PROBE        = 1
+FLAG_MOTION_PROBE = 2
+FLAG_WRITE        = 1
+FLAG_AFTER_RESET  = 2
+FLAG_ANY          = 4
+NO_LAST           = 0xFFFF
+NO_UPDATE         = 0xFFFFFFFF
 
 SEGMENT_COLOUR = 1
 SEGMENT_DIGEST = 2
@@ -51,16 +58,21 @@ APB_PERIOD_PS      = 20000
 
 
 def set_core_period(period_ns):
-    global CORE_PERIOD_PS, CORE_FIRST_EDGE_PS, PROGRAM_CYCLES
+    global CORE_PERIOD_PS, CORE_FIRST_EDGE_PS, PROGRAM_CYCLES, ACCESS_CYCLES
     CORE_PERIOD_PS     = round(period_ns * 1000)
     CORE_FIRST_EDGE_PS = (CORE_PERIOD_PS + 1) // 2
 
     # Longest table load: 321 writes and 4 reads of at most 17 pclk cycles each
     PROGRAM_CYCLES = (325 * 17 * APB_PERIOD_PS) // CORE_PERIOD_PS + 100
 
+    # One access of at most 17 pclk cycles and the idle cycle after it
+    ACCESS_CYCLES = (18 * APB_PERIOD_PS) // CORE_PERIOD_PS + 1
+
 
 set_core_period(REFERENCE_PERIOD_NS)
 
+SWEEP_READS = 12
+
 T, F, P, D, S = (model.ZONE_TEXTURE, model.ZONE_FLAT, model.ZONE_PERIODIC,
                  model.ZONE_DARK, model.ZONE_SWEEP)
 ZONES = [T, S, P, P, S, F, F, T, D, D, D, S, P, T, S,
@@ -94,6 +106,8 @@ class Run:
         self.figures = False
         self.digest_rows = None
         self.threshold_field = None
+        self.threshold_over = None
+        self.last_block_over = False
 
     def initial(self, core_release, apb_release_edge, probe=False):
         """Both resets are asserted before the first edge of either clock."""
@@ -111,10 +125,10 @@ class Run:
             kept.append(line)
         self.lines = kept
 
-    def core_reset(self, assert_cycle, release_cycle, probe=False):
+    def core_reset(self, assert_cycle, release_cycle, probe=False, motion=False):
         self.resets.append(model.CoreReset(assert_cycle, release_cycle))
-        self.controls.append([assert_cycle, KIND_CORE_RESET, FLAG_PROBE if probe else 0,
-                              0, release_cycle])
+        flags = (FLAG_PROBE if probe else 0) | (FLAG_MOTION_PROBE if motion else 0)
+        self.controls.append([assert_cycle, KIND_CORE_RESET, flags, 0, release_cycle])
 
     def apb_reset(self, assert_edge, release_edge, probe=False):
         after = (apb_edge_ps(assert_edge) - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS - 2
@@ -132,6 +146,25 @@ class Run:
     def status(self, cycle, clear=0):
         self.controls.append([cycle, KIND_STATUS, 0, clear, None])
 
+    def motion(self, cycle, reads=1, write=False):
+        """Back-to-back MOTION reads, after a write to it if asked."""
+        self.controls.append([cycle, KIND_MOTION, FLAG_WRITE if write else 0, None, None, reads])
+
+    def motion_after_apb_reset(self, cycle):
+        """A MOTION read in the first pclk cycle after the APB reset ends."""
+        self.controls.append([cycle, KIND_MOTION, FLAG_AFTER_RESET, None, None, 1])
+
+    def threshold(self, cycle, seed, share):
+        """A THRESHOLD write that about share of field seed's blocks exceed."""
+        self.controls.append([cycle, KIND_THRESHOLD, 0, (seed, share), 0])
+
+    def sweep(self, field_start, lead):
+        """MOTION reads well before, across and well after a field's update."""
+        update = field_start + model.MOTION_UPDATE
+        self.motion(update - 3000)
+        self.motion(update - lead, reads=SWEEP_READS)
+        self.motion(update + 3000)
+
     def field(self, start, seed, lines, skew=0, drop_nb=(), drop_wl=(),
               nb_first=True, wl_first=True, nb_change=None, wl_change=None):
         nb_change = nb_change or {}
@@ -151,7 +184,8 @@ class Run:
                 self.lines.append(line)
 
     def finish(self, end):
-        self.end = max([end] + [c[0] + 600 for c in self.controls if c[1] == KIND_STATUS])
+        self.end = max([end] + [c[0] + 600 for c in self.controls
+                                if c[1] in (KIND_STATUS, KIND_MOTION)])
         self.lines = [line for line in self.lines if line.start < self.end]
 
 # ----------------------------------------------------------------------------
@@ -182,6 +216,18 @@ def pick_threshold(result, block_rows):
             return int(value)
     return int(middle[0])
 
+
+def pick_share(result, share):
+    """About share of the field's blocks exceed it, one block sits at it
+    and one just over it."""
+    sads = np.sort(result.best_sad.ravel())
+    values = np.unique(sads)
+    target = sads[int(len(sads) * (1 - share))]
+    for value in values[values >= target]:
+        if value + 1 in values:
+            return int(value)
+    return int(target)
+
 # ----------------------------------------------------------------------------
 # Scenarios
 # ----------------------------------------------------------------------------
@@ -204,6 +250,7 @@ def run_workload():
     run.field(start, 11, 80, skew=-64)
     run.threshold_field = (11, 48)
     run.status(start + LINE_CYCLES * 12 + 800)
+    run.motion(start + LINE_CYCLES * 40 + 800)
     run.status(start + LINE_CYCLES * 70 + 800)
     run.finish(output_end(start, 47))
     return run
@@ -248,6 +295,7 @@ def run_drops():
     run.field(first, 31, 40, skew=31, drop_wl={24})
     run.threshold_field = (31, 4)
     run.status(first + LINE_CYCLES * 25 + 800)
+    run.motion(first + LINE_CYCLES * 26 + 800)
 
     # Core reset in the middle of overlay row 3, with a start at the first edge
     cut = first + LATENCY + LINE_CYCLES * 3 + 500
@@ -255,6 +303,7 @@ def run_drops():
     run.truncate(cut)
     run.core_reset(cut, release, probe=True)
     run.status(release + 300)
+    run.motion(release + 600)
     run.field(release, 32, 2)
     second = release + 2 * LINE_CYCLES + 77
     run.program(second - 1000)
@@ -282,6 +331,7 @@ def run_short_field():
             line.seed, line.row = 41, line.row + early
     run.threshold_field = (41, 6)
     run.status(start + LINE_CYCLES * (early + 1) + 800, clear=model.SHORT_FIELD)
+    run.motion(start + LINE_CYCLES * (early + 2) + 800)
     run.status(start + LINE_CYCLES * (early + 3) + 800)
     run.finish(output_end(start, 5))
     return run
@@ -293,19 +343,21 @@ def run_resets():
     run.initial(23, 10, probe=True)
     run.field(23, 51, 4)
 
-    # Core reset alone, then a start at the fifth edge
+    # Core reset alone, then a start at the fifth edge. The accesses right
+    # after it go to MOTION.
     cut = 23 + 3 * LINE_CYCLES + 700
     release = cut + 23
     run.truncate(cut)
-    run.core_reset(cut, release, probe=True)
+    run.core_reset(cut, release, probe=True, motion=True)
     start = release + model.IGNORED_EDGES
     run.program(release + 300)
     run.field(start, 52, 40, skew=37)
     run.threshold_field = (52, 4)
 
-    # APB reset alone during overlay row 1
+    # APB reset alone during overlay row 1, with a MOTION read right after
     edge = apb_edge_after_cycle(start + LATENCY + LINE_CYCLES + 400)
-    run.apb_reset(edge, edge + 10, probe=True)
+    run.apb_reset(edge, edge + 10)
+    run.motion_after_apb_reset(start + LATENCY + LINE_CYCLES + 410)
     run.status(start + LATENCY + LINE_CYCLES * 2 + 1000)
 
     # Both resets together during overlay row 3
@@ -353,9 +405,13 @@ def run_field_change():
     run.field(second, 62, HEIGHT, skew=64)
     run.field(third, 63, 30, skew=alternating_skew)
     run.threshold_field = (61, 8)
+    run.motion(first + LINE_CYCLES * 300)
+    run.motion(first + model.MOTION_UPDATE + 2000)
     run.status(second - 2000)
+    run.motion(second + model.MOTION_UPDATE + 2000)
     run.status(third - 2000)
     run.status(third + LINE_CYCLES * 5)
+    run.motion(third + LINE_CYCLES * 6)
     run.digest_rows = lambda y: 8 <= y < HEIGHT - 4
     run.finish(output_end(third, 3))
     return run
@@ -373,8 +429,11 @@ def run_shortest_field():
     run.field(second, 72, HEIGHT, skew=-64)
     run.field(third, 73, 30, drop_wl=set(range(30)))
     run.threshold_field = (71, 8)
+    run.motion(first + model.MOTION_UPDATE + 2000)
     run.status(second - 2000)
+    run.motion(second + model.MOTION_UPDATE + 2000)
     run.status(third + LINE_CYCLES * 3)
+    run.motion(third + LINE_CYCLES * 2 + 800)
     run.digest_rows = lambda y: 8 <= y < HEIGHT - 4
     run.finish(output_end(second, 539) + 10)
     return run
@@ -390,8 +449,10 @@ def run_long_field():
     run.field(first, 91, HEIGHT)
     run.field(second, 92, 30, skew=-64)
     run.threshold_field = (91, 8)
+    run.motion(first + model.MOTION_UPDATE + 2000)
     run.status(second - 2000)
     run.status(second + LINE_CYCLES * 3)
+    run.motion(second + LINE_CYCLES * 4)
     run.digest_rows = lambda y: 8 <= y < HEIGHT - 4
     run.finish(output_end(second, 3))
     return run
@@ -409,7 +470,12 @@ def run_unclean_start():
     run.field(second, 82, HEIGHT, skew=65)
     run.field(third, 83, 30, skew=-64)
     run.threshold_field = (81, 8)
+    run.motion(first + model.MOTION_UPDATE + 2000)
     run.status(second + LINE_CYCLES * 3)
+
+    # The second field's bands hold stale white-light rows, so its count is
+    # read but its value is not specified
+    run.motion(second + model.MOTION_UPDATE + 2000)
     run.status(third + LINE_CYCLES * 3, clear=model.WL_WINDOW)
     run.status(third + LINE_CYCLES * 5)
     run.digest_rows = lambda y: 8 <= y < HEIGHT - 4
@@ -417,9 +483,62 @@ def run_unclean_start():
     return run
 
 
+def run_motion():
+    # The threshold is exceeded by about a quarter of the blocks of the
+    # first field, the value written in the second field by about half
+    run = Run("motion")
+    run.initial(40, 15)
+    run.program(60)
+    first = 200
+    second = first + model.NOMINAL_FIELD
+    third = second + model.NOMINAL_FIELD
+    run.field(first, 101, HEIGHT, skew=-64)
+    run.field(second, 102, HEIGHT, skew=alternating_skew, nb_change={400: {"first": True}})
+    run.field(third, 103, HEIGHT, skew=64)
+    run.threshold_over = (101, 0.25)
+
+    # Zero until the first update
+    run.motion(first + LINE_CYCLES * 300)
+    run.sweep(first, 92)
+
+    # APB reset and a write to MOTION, both in mid-field
+    edge = apb_edge_after_cycle(second + LINE_CYCLES * 100)
+    run.apb_reset(edge, edge + 10)
+    run.motion_after_apb_reset(second + LINE_CYCLES * 100 + 10)
+    run.motion(second + LINE_CYCLES * 150, write=True)
+
+    # THRESHOLD written in the gap after the search of block row 30, and a
+    # short start in line 400
+    run.threshold(second + LINE_CYCLES * 262 + 300, 102, 0.5)
+    run.status(second + LINE_CYCLES * 401 + 800, clear=model.SHORT_FIELD)
+    run.status(second + LINE_CYCLES * 402 + 800)
+    run.sweep(second, 85)
+
+    # Core reset in line 100 of the third field, with its count under way
+    run.motion(third + LINE_CYCLES * 50)
+    cut = third + LINE_CYCLES * 100 + 500
+    release = cut + 23
+    run.truncate(cut)
+    run.core_reset(cut, release, probe=True, motion=True)
+    run.motion(release + 300)
+    run.program(release + 600)
+
+    # The next field is counted from zero. Its threshold is lowered below
+    # the SAD of its last block, so that a count taken early misses it.
+    fourth = release + PROGRAM_CYCLES + 1000
+    run.threshold(fourth - 200, 104, 0.5)
+    run.field(fourth, 104, HEIGHT)
+    run.last_block_over = True
+    run.sweep(fourth, 99)
+    run.digest_rows = lambda y: 8 <= y < HEIGHT - 4
+    run.finish(fourth + model.MOTION_UPDATE + 4000)
+    return run
+
+
 SHORT_RUNS = [run_workload, run_skew, run_drops, run_short_field, run_resets, run_apb,
               run_stray_start]
-LONG_RUNS = [run_field_change, run_shortest_field, run_unclean_start, run_long_field]
+LONG_RUNS = [run_field_change, run_shortest_field, run_unclean_start, run_long_field,
+             run_motion]
 
 # ----------------------------------------------------------------------------
 # Model evaluation and checks on the cases themselves
@@ -439,20 +558,38 @@ def field_result(scene, seed, tables):
 def evaluate(run, scene):
     rng = run_random(run.name)
     codes, colours, junk_codes, junk_colours = make_tables(rng)
+    probe = model.Tables(codes, colours, 0)
     threshold = 0
     if run.threshold_field:
         seed, rows = run.threshold_field
-        probe = model.Tables(codes, colours, 0)
         block_rows = slice(0, (rows + 2) // 8 + 1)
         threshold = pick_threshold(model.FieldResult(scene, seed, probe, LANES), block_rows)
+    if run.threshold_over:
+        seed, share = run.threshold_over
+        threshold = pick_share(field_result(scene, seed, probe), share)
     tables = model.Tables(codes, colours, threshold)
     run.table_words = ([int(c) | int(j) for c, j in zip(codes, junk_codes)]
                        + [int(c) | int(j) for c, j in zip(colours, junk_colours)]
                        + [threshold | (int(rng.integers(0, 1 << 18)) << 14)])
 
+    # THRESHOLD in force: loaded first by a table load, cleared by a core
+    # reset, changed by a write
+    changes = [(reset.assert_cycle, 0) for reset in run.resets]
+    for control in run.controls:
+        if control[1] == KIND_PROGRAM:
+            changes.append((control[0], threshold))
+        elif control[1] == KIND_THRESHOLD:
+            seed, share = control[3]
+            value = pick_share(field_result(scene, seed, probe), share)
+            control[3] = value | (int(rng.integers(0, 1 << 18)) << 14)
+            changes.append((control[0], value))
+    schedule = model.ThresholdSchedule(changes)
+
     engine = model.Engine(run.lines, run.resets, run.end)
     results = {field.seed: field_result(scene, field.seed, tables) for field in engine.fields}
-    segments = model.expected_segments(engine, results, run.end)
+    segments = model.expected_segments(engine, results, run.end, schedule)
+    check_threshold_writes(run, engine)
+    expect_motion(run, engine, results, schedule)
 
     # A detection may fall anywhere in its line, so a read must not share
     # a line with one that could change what it returns
@@ -475,6 +612,81 @@ def evaluate(run, scene):
     return engine, results, segments, tables
 
 
+def check_threshold_writes(run, engine):
+    """A THRESHOLD write must land clear of every alpha flag write, so that
+    each block is compared with one known value."""
+    flags = model.flag_cycles().ravel()
+    for control in run.controls:
+        if control[1] not in (KIND_PROGRAM, KIND_THRESHOLD):
+            continue
+        for field in engine.fields:
+            cycles = field.start + flags
+            if field.cut is not None:
+                cycles = cycles[cycles < field.cut]
+            assert not ((cycles >= control[0] - 10) & (cycles <= control[0] + 400)).any(), \
+                f"{run.name}: THRESHOLD write at {control[0]} meets a flag write"
+
+
+def count_known(run, field):
+    """The count is specified when every row of the field reached the bands
+    as sent, and no input error but SHORT_FIELD came before the update."""
+    update = field.start + model.MOTION_UPDATE
+    if any(error.bit != model.SHORT_FIELD and error.cycle < update for error in field.errors):
+        return False
+    by_start = {(line.stream, line.start): line for line in run.lines}
+    white = {}
+    for line in run.lines:
+        if line.stream == "wl":
+            white.setdefault((line.seed, line.row), []).append(line)
+    for y in range(HEIGHT):
+        grid = field.start + LINE_CYCLES * y
+        line = by_start.get(("nb", grid))
+        if not line or (line.seed, line.row) != (field.seed, y):
+            return False
+        if line.length != WIDTH or line.last != WIDTH - 1:
+            return False
+        if not any(abs(w.start - grid) <= model.START_WINDOW and w.length == WIDTH
+                   and w.last == WIDTH - 1 for w in white.get((field.seed, y), [])):
+            return False
+    return True
+
+
+def expect_motion(run, engine, results, schedule):
+    """Old and new MOTION value of each read and the update edge between."""
+    timeline = model.motion_timeline(engine, results, schedule,
+                                     known=lambda field: count_known(run, field))
+    run.motion_timeline = timeline
+    if run.last_block_over:
+        field = [f for f in engine.fields if model.update_cycle(f) is not None][-1]
+        thresholds = schedule.for_field(field)
+        assert results[field.seed].best_sad[-1, -1] > thresholds[-1, -1], run.name
+    controls = sorted(run.controls, key=lambda c: c[0])
+    for index, control in enumerate(controls):
+        if control[1] != KIND_MOTION:
+            continue
+        cycle, flags, reads = control[0], control[2], control[5]
+        if flags & FLAG_AFTER_RESET:
+            resets = [c for c in controls[:index] if c[1] == KIND_APB_RESET]
+            assert resets and not resets[-1][2] & FLAG_PROBE, run.name
+            release = core_edge_after_ps(apb_edge_ps(resets[-1][4]))
+            assert cycle < release, f"{run.name}: MOTION read after the APB reset ends"
+            cycle = release
+        span = (reads + 1 + (2 if flags & FLAG_WRITE else 0)) * ACCESS_CYCLES
+        near = [change for change in timeline if cycle - 50 <= change[0] <= cycle + span + 50]
+        assert len(near) <= 1, f"{run.name}: MOTION read at {cycle} meets two changes"
+        assert not any(reset.assert_cycle - 50 <= cycle + span
+                       and cycle <= reset.release_cycle + 200 for reset in engine.resets), \
+            f"{run.name}: MOTION read at {cycle} meets a core reset"
+        old = model.motion_at(timeline, cycle - 50)
+        new = near[0][1] if near else old
+        if old is None or new is None:
+            flags |= FLAG_ANY
+            old, new = old or 0, new or 0
+        control[2] = flags
+        control[3] = (new << 16) | old
+        control[4] = near[0][0] if near else NO_UPDATE
+
+
 def needed_rows(forced):
     """Last input row that the overlay rows before forced depend on."""
     rows = [max(8 * ((y + 2) // 8) + 15, y + 10) for y in range(forced)]
@@ -487,7 +699,10 @@ def check_content(run, engine):
     for field in engine.fields:
         if not field.clean:
             continue
-        for y in range(needed_rows(field.forced_from_row()) + 1):
+        compared = field.forced_from_row()
+        if field.cut is not None:
+            compared = min(compared, max(0, (field.cut - field.start - LATENCY) // LINE_CYCLES + 1))
+        for y in range(needed_rows(compared) + 1):
             grid = field.start + LINE_CYCLES * y
             if grid >= run.end:
                 break
@@ -513,6 +728,10 @@ def check_spacing(run):
             busy_until = control[4] + 200
         elif kind == KIND_APB_RESET:
             busy_until = core_edge_after_ps(apb_edge_ps(control[4])) + 200
+        elif kind == KIND_MOTION and flags & FLAG_AFTER_RESET:
+            busy_until = cycle + 800
+        elif kind == KIND_MOTION:
+            busy_until = cycle + (control[5] + 4) * ACCESS_CYCLES + 50
         else:
             busy_until = cycle + 200
 
@@ -596,8 +815,9 @@ def line_record(line):
 
 
 def control_record(control):
-    cycle, kind, flags, word2, word3 = control
-    return [cycle, (kind << 28) | (flags << 24), word2 & 0xFFFFFFFF, word3 & 0xFFFFFFFF]
+    cycle, kind, flags, word2, word3 = control[:5]
+    count = control[5] if len(control) > 5 else 0
+    return [cycle, (kind << 28) | (flags << 24) | count, word2 & 0xFFFFFFFF, word3 & 0xFFFFFFFF]
 
 
 def write_words(path, rows, note):
@@ -656,7 +876,7 @@ def schedule(run):
 
 
 KIND_NAMES = {KIND_CORE_RESET: "core reset", KIND_APB_RESET: "APB reset", KIND_PROGRAM: "table load",
-              KIND_STATUS: "STATUS read"}
+              KIND_STATUS: "STATUS read", KIND_MOTION: "MOTION read", KIND_THRESHOLD: "THRESHOLD write"}
 
 
 def moved_records(builder, period_ns):
@@ -729,6 +949,11 @@ def main():
             check_workload_coverage(counts)
         write_run(run, engine, segments)
         print(f"{run.name}: {len(segments)} rows, {run.end} cycles")
+        updates = [change for change in run.motion_timeline if change[0] > 0]
+        if updates:
+            print("  MOTION " + ", ".join(
+                f"{value} at {cycle}" if value is not None else f"unspecified at {cycle}"
+                for cycle, value in updates))
         if counts:
             print("  " + ", ".join(f"{key} {value}" for key, value in counts.items()))
         if moved:
diff --git a/tests/run_bench.py b/tests/run_bench.py
index e3444ac..3921802 100644
--- a/tests/run_bench.py
+++ b/tests/run_bench.py
@@ -14,7 +14,7 @@ import time
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 LONG_RUNS = ["+test=field_change", "+test=shortest_field", "+test=unclean_start",
-             "+test=long_field"]
+             "+test=long_field", "+test=motion"]
 
 
 def main():
