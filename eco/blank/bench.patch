diff -ru a/model/oxi_model.py b/model/oxi_model.py
--- a/model/oxi_model.py
+++ b/model/oxi_model.py
@@ -591,6 +591,42 @@
     return value
 
 # ----------------------------------------------------------------------------
+# Overlay blanking
+# ----------------------------------------------------------------------------
+
+class BlankSchedule:
+    """BLANK as the register holds it and as each overlay beat sees it.
+
+    A write that lands at edge L sets the register from edge L on, and the
+    beat that the compositor samples at edge L + 2 is the first to carry it.
+    A core reset, asserted after edge A - 1, clears the register.
+    """
+
+    def __init__(self, writes, resets):
+        changes = [(landing, value & 1) for landing, value in writes]
+        changes += [(reset.assert_cycle - 1, 0) for reset in resets]
+        self.changes = sorted(changes, key=lambda change: change[0])
+
+    def register_at(self, edge):
+        """The value held just after edge."""
+        value = 0
+        for landing, after in self.changes:
+            if landing <= edge:
+                value = after
+        return value
+
+    def blanked(self, cycles):
+        """For each sampling edge, whether the beat leaves with alpha 0."""
+        cycles = np.asarray(cycles, dtype=np.int64)
+        value = np.zeros(cycles.shape, dtype=bool)
+        for landing, after in self.changes:
+            value = np.where(cycles >= landing + 2, bool(after), value)
+        return value
+
+    def changes_near(self, edge, before, after):
+        return [change for change in self.changes if edge - before <= change[0] <= edge + after]
+
+# ----------------------------------------------------------------------------
 # Expected overlay
 # ----------------------------------------------------------------------------
 
@@ -605,7 +641,7 @@
         self.colour_checked = colour_checked
 
 
-def expected_segments(engine, results, end, schedule=None):
+def expected_segments(engine, results, end, schedule=None, blank=None):
     segments = []
     for field in engine.fields:
         result = results[field.seed]
@@ -623,6 +659,9 @@
             checked = y < forced
             if not checked:
                 words = np.zeros(count, dtype=np.uint32)
+            if blank is not None:
+                hidden = blank.blanked(row_start + np.arange(count))
+                words[hidden] &= np.uint32(0xFFFFFF00)
             segments.append(Segment(row_start, 0, y, words, checked))
     segments.sort(key=lambda s: s.start)
     for first, second in zip(segments, segments[1:]):
diff -ru a/tb/darling_oxi_tb.sv b/tb/darling_oxi_tb.sv
--- a/tb/darling_oxi_tb.sv
+++ b/tb/darling_oxi_tb.sv
@@ -87,6 +87,7 @@
   bit          bus_busy       = 1'b0;
   bit          tables_loaded  = 1'b0;
   logic [31:0] threshold_value = '0;
+  logic        blank_value    = 1'b0;
   bit          apb_reset_low  = 1'b0;
   realtime     apb_released_at = 0.0;
   int          errors         = 0;
@@ -587,6 +588,40 @@
     threshold_value = control_word2[index] & MASK_THRESHOLD;
   endtask
 
+  // A timed access: psel rises just after the given pclk edge, so the
+  // case files can place the write's landing edge exactly
+  task automatic timed_access(input int index);
+    logic [31:0] data;
+    bit          error;
+    int          waited;
+    bit          completed;
+    int unsigned edge_index;
+    logic [11:0] address;
+    bit          write;
+
+    edge_index = control_word2[index];
+    address    = 12'(control_reads[index]);
+    write      = (control_flags[index] & FLAG_ACCESS_WRITE) != 0;
+    do
+      @(posedge pclk);
+    while (apb_edge < edge_index);
+    if (apb_edge != edge_index)
+      fail($sformatf("testbench schedule: an access to %h came %0d pclk edges late",
+                     address, apb_edge - edge_index));
+    apb_access(1'b1, write, address, write ? control_word3[index] : '0, data, error, waited,
+               completed);
+    if (!completed || error || waited > 15)
+      fail($sformatf("%s of %h at pclk edge %0d: completed %b PSLVERR %b after %0d",
+                     write ? "write" : "read", address, edge_index, completed, error, waited));
+    else if (!write && data !== control_word3[index])
+      fail($sformatf("read of %h at pclk edge %0d (core cycle %0d) gave %h, expected %h",
+                     address, edge_index, access_setup_cycle, data, control_word3[index]));
+    else if (write && address == ADDRESS_THRESHOLD)
+      threshold_value = control_word3[index] & MASK_THRESHOLD;
+    else if (write && address == ADDRESS_CTRL)
+      blank_value = control_word3[index][0];
+  endtask
+
   // A MOTION read returns the old count if its window ends before the
   // update edge, the new one if it starts after, else either of the two
   task automatic check_motion(input int index, input bit aligned, inout string outcomes);
@@ -675,6 +710,7 @@
     end
     asserted_at   = $realtime;
     tables_loaded = 1'b0;
+    blank_value   = 1'b0;
     wait_cycle(release_cycle - 1);
     core_rst_n <= 1'b1;
     both = apb_reset_low || apb_released_at >= asserted_at;
@@ -683,6 +719,8 @@
     // both resets the APB reset's rule also applies, so either outcome is
     // taken, but a completed read must return the cleared register.
     address = (control_flags[index] & FLAG_MOTION_PROBE) != 0 ? ADDRESS_MOTION : ADDRESS_THRESHOLD;
+    if ((control_flags[index] & FLAG_CTRL_PROBE) != 0)
+      address = ADDRESS_CTRL;
     if ((control_flags[index] & FLAG_PROBE) != 0) begin
       @(posedge pclk);
       first_edge = apb_edge;
@@ -699,6 +737,8 @@
       if (!completed || error || data !== 32'd0)
         fail($sformatf("access to %h five cycles after the core reset: completed %b PSLVERR %b data %h",
                        address, completed, error, data));
+      if (address == ADDRESS_CTRL)
+        apb_expect(ADDRESS_THRESHOLD, 32'd0);
     end
   endtask
 
@@ -736,8 +776,15 @@
     apb_reset_low   = 1'b0;
     apb_released_at = $realtime;
 
-    // An access in the first cycle is taken, and the tables are intact
-    if ((control_flags[index] & FLAG_PROBE) != 0) begin
+    // An access in the first cycle is taken, and the tables are intact.
+    // BLANK is kept, so a CTRL read returns the value last written.
+    if ((control_flags[index] & FLAG_CTRL_PROBE) != 0) begin
+      apb_access(1'b1, 1'b0, ADDRESS_CTRL, '0, data, error, waited, completed);
+      if (!completed || error || waited > 15 || data !== {31'd0, blank_value})
+        fail($sformatf("CTRL access right after the APB reset: completed %b PSLVERR %b data %h, expected %h",
+                       completed, error, data, {31'd0, blank_value}));
+      apb_expect(ADDRESS_THRESHOLD, threshold_now());
+    end else if ((control_flags[index] & FLAG_PROBE) != 0) begin
       apb_access(1'b1, 1'b0, ADDRESS_THRESHOLD, '0, data, error, waited, completed);
       if (!completed || error || waited > 15 || data !== threshold_now())
         fail($sformatf("access right after the APB reset: completed %b PSLVERR %b data %h",
@@ -792,6 +839,12 @@
           wait_cycle(control_cycle[i]);
           write_threshold(index);
         end
+        KIND_ACCESS: begin
+          if (cycle > control_cycle[i])
+            fail("testbench schedule: a timed access came late");
+          wait_cycle(control_cycle[i]);
+          timed_access(index);
+        end
         KIND_END: begin
           if (test_name == "apb") begin
             wait_cycle(control_cycle[i]);
@@ -821,7 +874,7 @@
     bit          error;
     int          waited;
     bit          completed;
-    logic [11:0] outside [4] = '{12'h00C, 12'h3FC, 12'h900, 12'hFFC};
+    logic [11:0] outside [5] = '{12'h010, 12'h00D, 12'h3FC, 12'h900, 12'hFFC};
 
     apb_expect(ADDRESS_STATUS, 32'd0);
     apb_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
@@ -849,6 +902,31 @@
     apb_expect(ADDRESS_MOTION, 32'd0);
     apb_write(ADDRESS_MOTION, 32'hFFFF_FFFF);
     apb_expect(ADDRESS_MOTION, 32'd0);
+
+    // CTRL holds BLANK in bit 0 alone, and no other register writes it
+    apb_expect(ADDRESS_CTRL, 32'd0);
+    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
+    apb_expect(ADDRESS_CTRL, 32'd1);
+    apb_write(ADDRESS_THRESHOLD, 32'h0000_3FFE);
+    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFE);
+    apb_write(ADDRESS_MOTION, 32'hFFFF_FFFE);
+    apb_write(cal_address(3), 32'h0000_0002);
+    apb_write(map_address(3), 32'h00FF_FFFE);
+    apb_expect(ADDRESS_CTRL, 32'd1);
+    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
+    apb_expect(ADDRESS_CTRL, 32'd0);
+    apb_write(ADDRESS_THRESHOLD, 32'h0000_0001);
+    apb_write(cal_address(3), 32'h0000_0001);
+    apb_write(map_address(3), 32'h0000_0001);
+    apb_expect(ADDRESS_CTRL, 32'd0);
+    apb_write(ADDRESS_CTRL, 32'h0000_0001);
+    apb_expect(ADDRESS_CTRL, 32'd1);
+    apb_expect(ADDRESS_THRESHOLD, 32'h0000_0001);
+    apb_expect(ADDRESS_STATUS, 32'd0);
+    apb_expect(ADDRESS_MOTION, 32'd0);
+    apb_write(ADDRESS_CTRL, 32'h8000_0000);
+    apb_expect(ADDRESS_CTRL, 32'd0);
+    apb_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
     apb_expect(ADDRESS_STATUS, 32'd0);
     apb_expect(ADDRESS_THRESHOLD, MASK_THRESHOLD);
     apb_expect(cal_address(37), MASK_CAL);
@@ -891,6 +969,7 @@
     string       outcomes;
 
     outcomes = "";
+    apb_write(ADDRESS_CTRL, 32'h0000_0001);
     for (int offset = 0; offset < 12; offset++) begin
       entry = 16 * offset + 9;
       @(posedge pclk);
@@ -908,6 +987,7 @@
         fail($sformatf("table write completed before the core reset at offset %0d failed", offset));
       settle_after_reset();
       if (offset == 0) begin
+        apb_expect(ADDRESS_CTRL, 32'd0);
         apb_expect(ADDRESS_THRESHOLD, 32'd0);
         apb_expect(map_address(41), 32'd0);
         apb_expect(cal_address(37), 32'd0);
@@ -1030,7 +1110,7 @@
         fail("APB outputs are not low during the APB reset in scan mode");
     end
     presetn <= 1'b1;
-    apb_access(1'b1, 1'b0, 12'h00C, '0, data, error, waited, completed);
+    apb_access(1'b1, 1'b0, 12'h010, '0, data, error, waited, completed);
     if (!completed || !error || waited != 1)
       fail($sformatf("access right after the APB reset in scan mode: completed %b PSLVERR %b",
                      completed, error));
diff -ru a/tb/oxi_tb_pkg.sv b/tb/oxi_tb_pkg.sv
--- a/tb/oxi_tb_pkg.sv
+++ b/tb/oxi_tb_pkg.sv
@@ -18,12 +18,14 @@
   localparam logic [11:0] ADDRESS_STATUS    = 12'h000;
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h004;
   localparam logic [11:0] ADDRESS_MOTION    = 12'h008;
+  localparam logic [11:0] ADDRESS_CTRL      = 12'h00C;
   localparam logic [11:0] ADDRESS_CAL       = 12'h400;
   localparam logic [11:0] ADDRESS_MAP       = 12'h800;
 
   localparam logic [31:0] MASK_STATUS    = 32'h0000_011F;
   localparam logic [31:0] MASK_THRESHOLD = 32'h0000_3FFF;
   localparam logic [31:0] MASK_MOTION    = 32'h0000_1FFF;
+  localparam logic [31:0] MASK_CTRL      = 32'h0000_0001;
   localparam logic [31:0] MASK_CAL       = 32'h0000_007F;
   localparam logic [31:0] MASK_MAP       = 32'h00FF_FFFF;
 
@@ -39,11 +41,13 @@
   localparam int KIND_STATUS     = 6;
   localparam int KIND_MOTION     = 7;
   localparam int KIND_THRESHOLD  = 8;
+  localparam int KIND_ACCESS     = 9;
   localparam int KIND_END        = 15;
 
   // Reset records
   localparam int FLAG_PROBE        = 1;
   localparam int FLAG_MOTION_PROBE = 2;
+  localparam int FLAG_CTRL_PROBE   = 4;
 
   // MOTION records: word 2 holds the new count in [28:16] and the old one
   // in [12:0], word 3 the update edge between them, word 1 [15:0] the reads
@@ -53,6 +57,11 @@
   localparam logic [31:0] NO_UPDATE = 32'hFFFF_FFFF;
   localparam int FIELD_BLOCKS      = 120 * 68;
 
+  // Timed accesses: word 2 holds the pclk edge after which psel rises,
+  // word 3 the write data or the expected read data, word 1 [11:0] the
+  // address
+  localparam int FLAG_ACCESS_WRITE = 1;
+
   localparam int NO_LAST         = 16'hFFFF;
   localparam int SEGMENT_COLOUR  = 1;
   localparam int SEGMENT_DIGEST  = 2;
diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -36,17 +36,24 @@
 KIND_STATUS     = 6
 KIND_MOTION     = 7
 KIND_THRESHOLD  = 8
+KIND_ACCESS     = 9
 KIND_END        = 15
 
 FLAG_FIRST        = 1
 FLAG_PROBE        = 1
 FLAG_MOTION_PROBE = 2
+FLAG_CTRL_PROBE   = 4
 FLAG_WRITE        = 1
 FLAG_AFTER_RESET  = 2
 FLAG_ANY          = 4
+FLAG_ACCESS_WRITE = 1
 NO_LAST           = 0xFFFF
 NO_UPDATE         = 0xFFFFFFFF
 
+ADDRESS_THRESHOLD = 0x004
+ADDRESS_CTRL      = 0x00C
+MASK_THRESHOLD    = 0x3FFF
+
 SEGMENT_COLOUR = 1
 SEGMENT_DIGEST = 2
 HEADER_FIGURES = 1
@@ -95,6 +102,52 @@
     return (time_ps - APB_FIRST_EDGE_PS) // APB_PERIOD_PS + 1
 
 
+def core_edge_ps(cycle):
+    return CORE_FIRST_EDGE_PS + cycle * CORE_PERIOD_PS
+
+# ----------------------------------------------------------------------------
+# Landing edge of a timed register write
+# ----------------------------------------------------------------------------
+# The testbench raises psel just after pclk edge E, and the request rises at
+# edge E + 1, which ends the setup phase. The first synchronizer stage takes
+# it at the next core edge, the core copies the access two edges later and
+# the write lands one edge after that. A read samples its register at the
+# same edge. The documents leave the request's edge open, so the landing
+# probe of +test=skew checks this against the THRESHOLD rule.
+
+CROSSING_MARGIN_PS = 500
+LANDING_AFTER_TAKEN = 3
+
+
+def request_taken(edge):
+    return core_edge_after_ps(apb_edge_ps(edge + 1))
+
+
+def landing_edge(edge):
+    return request_taken(edge) + LANDING_AFTER_TAKEN
+
+
+def crossing_clear(edge):
+    """No core edge falls within the margin of the request edge."""
+    time_ps = apb_edge_ps(edge + 1)
+    taken = request_taken(edge)
+    return (core_edge_ps(taken) - time_ps >= CROSSING_MARGIN_PS
+            and time_ps - core_edge_ps(taken - 1) >= CROSSING_MARGIN_PS)
+
+
+def edge_for_landing(target):
+    """The first pclk edge whose write lands at core edge target or later."""
+    edge = max(1, apb_edge_after_cycle(target - 60))
+    while not (crossing_clear(edge) and landing_edge(edge) >= target):
+        edge += 1
+    return edge
+
+
+def edge_before_cycle(edge):
+    """The core cycle at which the testbench starts waiting for pclk edge edge."""
+    return (apb_edge_ps(edge) - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS - 2
+
+
 class Run:
     def __init__(self, name):
         self.name = name
@@ -108,6 +161,10 @@
         self.threshold_field = None
         self.threshold_over = None
         self.last_block_over = False
+        self.landing_probe = None
+        self.shown_blank = []
+        self.start_blank = []
+        self.notes = []
 
     def initial(self, core_release, apb_release_edge, probe=False):
         """Both resets are asserted before the first edge of either clock."""
@@ -125,15 +182,16 @@
             kept.append(line)
         self.lines = kept
 
-    def core_reset(self, assert_cycle, release_cycle, probe=False, motion=False):
+    def core_reset(self, assert_cycle, release_cycle, probe=False, motion=False, ctrl=False):
         self.resets.append(model.CoreReset(assert_cycle, release_cycle))
         flags = (FLAG_PROBE if probe else 0) | (FLAG_MOTION_PROBE if motion else 0)
+        flags |= FLAG_CTRL_PROBE if ctrl else 0
         self.controls.append([assert_cycle, KIND_CORE_RESET, flags, 0, release_cycle])
 
-    def apb_reset(self, assert_edge, release_edge, probe=False):
+    def apb_reset(self, assert_edge, release_edge, probe=False, ctrl=False):
         after = (apb_edge_ps(assert_edge) - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS - 2
-        self.controls.append([after, KIND_APB_RESET, FLAG_PROBE if probe else 0,
-                              assert_edge, release_edge])
+        flags = (FLAG_PROBE if probe else 0) | (FLAG_CTRL_PROBE if ctrl else 0)
+        self.controls.append([after, KIND_APB_RESET, flags, assert_edge, release_edge])
         release_ps = apb_edge_ps(release_edge)
         first = core_edge_after_ps(release_ps)
         gap = CORE_FIRST_EDGE_PS + first * CORE_PERIOD_PS - release_ps
@@ -158,6 +216,40 @@
         """A THRESHOLD write that about share of field seed's blocks exceed."""
         self.controls.append([cycle, KIND_THRESHOLD, 0, (seed, share), 0])
 
+    def write(self, edge, address, data):
+        """A write whose psel rises just after pclk edge edge."""
+        assert crossing_clear(edge), f"{self.name}: pclk edge {edge} too close to a core edge"
+        self.controls.append([edge_before_cycle(edge), KIND_ACCESS, FLAG_ACCESS_WRITE, edge,
+                              data & 0xFFFFFFFF, address])
+
+    def read(self, cycle, address):
+        """A read after cycle, whose expected value the model gives."""
+        edge = apb_edge_after_cycle(cycle + 3)
+        while not crossing_clear(edge):
+            edge += 1
+        self.controls.append([edge_before_cycle(edge), KIND_ACCESS, 0, edge, None, address])
+
+    def blank(self, target, value):
+        """A CTRL write that lands at core edge target, or as soon after as
+        the clocks allow. Bits 31 to 1 carry junk."""
+        edge = edge_for_landing(target)
+        junk = int(model.hash32(edge ^ 0xB1A4)) & 0xFFFFFFFE
+        self.write(edge, ADDRESS_CTRL, junk | value)
+        return edge
+
+    def blank_at_pixel(self, field_start, x, y, value, before=None):
+        """A CTRL write whose first beat with the new value is pixel (x, y)
+        of the field, or the first pixel after it at which the change shows
+        between two live beats. With before, psel must rise before that
+        core cycle. The case generator places it once the flags are known."""
+        self.shown_blank.append((field_start + LATENCY + LINE_CYCLES * y + x, value, before))
+
+    def blank_at_field_start(self, field_start, value):
+        """A CTRL write whose first beat with the new value is pixel (0, 0)
+        of the field, so that the last beat of the field before keeps the
+        old value."""
+        self.start_blank.append((field_start + LATENCY, value))
+
     def sweep(self, field_start, lead):
         """MOTION reads well before, across and well after a field's update."""
         update = field_start + model.MOTION_UPDATE
@@ -252,6 +344,16 @@
     run.status(start + LINE_CYCLES * 12 + 800)
     run.motion(start + LINE_CYCLES * 40 + 800)
     run.status(start + LINE_CYCLES * 70 + 800)
+
+    # BLANK on and off in mid-line, twice in one line, and once to the
+    # value it holds
+    run.blank_at_pixel(start, 300, 5, 1)
+    run.read(start + LATENCY + LINE_CYCLES * 6 + 200, ADDRESS_CTRL)
+    run.blank_at_pixel(start, 700, 9, 0)
+    run.blank(start + LATENCY + LINE_CYCLES * 12 + 400, 0)
+    run.blank_at_pixel(start, 100, 30, 1)
+    run.blank_at_pixel(start, 800, 30, 0)
+    run.read(start + LATENCY + LINE_CYCLES * 31 + 200, ADDRESS_CTRL)
     run.finish(output_end(start, 47))
     return run
 
@@ -275,10 +377,17 @@
     run.threshold_field = (22, 6)
     run.status(start + LINE_CYCLES * 20 + 800)
 
-    # APB reset alone during overlay row 2
+    # THRESHOLD writes around the flag edges of block row 0 fix the landing
+    # edge of a write, which the BLANK writes below rely on
+    run.landing_probe = (start, 22, 5, start + LINE_CYCLES * 21 + 200)
+
+    # APB reset alone during overlay row 2, with BLANK set from row 1 to
+    # row 3 and read right after the reset
+    run.blank_at_pixel(start, 200, 1, 1)
     edge = apb_edge_after_cycle(start + LATENCY + LINE_CYCLES * 2 + 300)
-    run.apb_reset(edge, edge + 10, probe=True)
+    run.apb_reset(edge, edge + 10, probe=True, ctrl=True)
     run.status(start + LATENCY + LINE_CYCLES * 2 + 1000)
+    run.blank_at_pixel(start, 600, 3, 0)
 
     # A stray s_wl_tuser sampled in the last cycle of line 27 ends alpha
     # from row 4
@@ -297,13 +406,17 @@
     run.status(first + LINE_CYCLES * 25 + 800)
     run.motion(first + LINE_CYCLES * 26 + 800)
 
+    # BLANK from row 0 until the core reset clears it
+    run.blank_at_pixel(first, 400, 0, 1)
+
     # Core reset in the middle of overlay row 3, with a start at the first edge
     cut = first + LATENCY + LINE_CYCLES * 3 + 500
     release = cut + 23
     run.truncate(cut)
-    run.core_reset(cut, release, probe=True)
+    run.core_reset(cut, release, probe=True, ctrl=True)
     run.status(release + 300)
     run.motion(release + 600)
+    run.read(release + 1000, ADDRESS_CTRL)
     run.field(release, 32, 2)
     second = release + 2 * LINE_CYCLES + 77
     run.program(second - 1000)
@@ -330,6 +443,11 @@
         if line.stream == "wl" and line.seed == 42:
             line.seed, line.row = 41, line.row + early
     run.threshold_field = (41, 6)
+
+    # BLANK set in row 0 and cleared by a write in flight across the short
+    # start, which row 2 shows from its seventh beat
+    run.blank_at_pixel(start, 300, 0, 1)
+    run.blank_at_pixel(start, 6, 2, 0, before=start + LINE_CYCLES * early)
     run.status(start + LINE_CYCLES * (early + 1) + 800, clear=model.SHORT_FIELD)
     run.motion(start + LINE_CYCLES * (early + 2) + 800)
     run.status(start + LINE_CYCLES * (early + 3) + 800)
@@ -342,6 +460,7 @@
     run = Run("resets")
     run.initial(23, 10, probe=True)
     run.field(23, 51, 4)
+    run.read(400, ADDRESS_CTRL)
 
     # Core reset alone, then a start at the fifth edge. The accesses right
     # after it go to MOTION.
@@ -412,6 +531,13 @@
     run.status(third - 2000)
     run.status(third + LINE_CYCLES * 5)
     run.motion(third + LINE_CYCLES * 6)
+
+    # BLANK changes exactly at both output field starts, in both directions,
+    # and is held only over the rows next to them
+    run.blank_at_field_start(second, 1)
+    run.blank_at_pixel(second, 500, 0, 0)
+    run.blank_at_pixel(second, 400, HEIGHT - 1, 1)
+    run.blank_at_field_start(third, 0)
     run.digest_rows = lambda y: 8 <= y < HEIGHT - 4
     run.finish(output_end(third, 3))
     return run
@@ -535,10 +661,40 @@
     return run
 
 
+def run_blank():
+    # BLANK held over a field's MOTION update, written across the next
+    # start, and changed on the old field's last rows after that start
+    run = Run("blank")
+    run.initial(40, 15)
+    run.program(60)
+    first = 200
+    second = first + model.NOMINAL_FIELD
+    run.field(first, 111, HEIGHT, skew=-64)
+    run.field(second, 112, 30, skew=64)
+    run.threshold_over = (111, 0.25)
+
+    run.blank_at_pixel(first, 480, 10, 1)
+    run.read(first + LINE_CYCLES * 200, ADDRESS_CTRL)
+    run.sweep(first, 92)
+    run.status(second - 2000)
+
+    # The start leaves BLANK as it is, so row 538 of the first field leaves
+    # blanked until the write that lands in it
+    edge = run.blank(second + 2, 1)
+    assert apb_edge_ps(edge) < core_edge_ps(second), f"{run.name}: CTRL write after the start"
+    run.blank_at_pixel(first, 500, 538, 0)
+    run.blank_at_pixel(first, 300, 539, 1)
+    run.blank_at_pixel(second, 600, 1, 0)
+    run.read(second + LATENCY + LINE_CYCLES * 2 + 200, ADDRESS_CTRL)
+    run.digest_rows = lambda y: 8 <= y < HEIGHT - 4 and y != 10
+    run.finish(output_end(second, 3))
+    return run
+
+
 SHORT_RUNS = [run_workload, run_skew, run_drops, run_short_field, run_resets, run_apb,
               run_stray_start]
 LONG_RUNS = [run_field_change, run_shortest_field, run_unclean_start, run_long_field,
-             run_motion]
+             run_motion, run_blank]
 
 # ----------------------------------------------------------------------------
 # Model evaluation and checks on the cases themselves
@@ -571,6 +727,8 @@
     run.table_words = ([int(c) | int(j) for c, j in zip(codes, junk_codes)]
                        + [int(c) | int(j) for c, j in zip(colours, junk_colours)]
                        + [threshold | (int(rng.integers(0, 1 << 18)) << 14)])
+    if run.landing_probe:
+        place_landing_probe(run, scene, probe, threshold, rng)
 
     # THRESHOLD in force: loaded first by a table load, cleared by a core
     # reset, changed by a write
@@ -583,11 +741,23 @@
             value = pick_share(field_result(scene, seed, probe), share)
             control[3] = value | (int(rng.integers(0, 1 << 18)) << 14)
             changes.append((control[0], value))
+        elif control[1] == KIND_ACCESS and control[2] & FLAG_ACCESS_WRITE \
+                and control[5] == ADDRESS_THRESHOLD:
+            changes.append((landing_edge(control[3]) + 1, control[4] & MASK_THRESHOLD))
     schedule = model.ThresholdSchedule(changes)
 
     engine = model.Engine(run.lines, run.resets, run.end)
     results = {field.seed: field_result(scene, field.seed, tables) for field in engine.fields}
-    segments = model.expected_segments(engine, results, run.end, schedule)
+    unblanked = model.expected_segments(engine, results, run.end, schedule)
+    shown = place_shown_blank(run, unblanked)
+    at_start = place_start_blank(run)
+    blank = model.BlankSchedule([(landing_edge(c[3]), c[4]) for c in run.controls
+                                 if c[1] == KIND_ACCESS and c[2] & FLAG_ACCESS_WRITE
+                                 and c[5] == ADDRESS_CTRL], run.resets)
+    segments = model.expected_segments(engine, results, run.end, schedule, blank)
+    check_blank_writes(run, unblanked, blank, shown)
+    check_start_blank(run, unblanked, segments, blank, at_start)
+    expect_reads(run, blank)
     check_threshold_writes(run, engine)
     expect_motion(run, engine, results, schedule)
 
@@ -612,6 +782,148 @@
     return engine, results, segments, tables
 
 
+def place_landing_probe(run, scene, tables, threshold, rng):
+    """THRESHOLD writes that land from spread edges before to spread edges
+    after edge T - 2 of a block's flag edge T, for pclk edges of either
+    parity. Each write moves the threshold to the side of the block's best
+    SAD opposite to the value in force, so the block's alpha shows whether
+    the write acted on it. Blocks of best SAD 0 cannot show it and are
+    skipped, and a probed block is followed by one that is not."""
+    start, seed, spread, restore = run.landing_probe
+    sads = field_result(scene, seed, tables).best_sad[0]
+    flags = start + model.flag_cycles()[0]
+    wanted = [(delta, parity) for parity in (0, 1) for delta in range(-spread, spread + 1)]
+    earlier = [c for c in run.controls if c[0] < flags[0] - 2 and c[1] != KIND_APB_RESET]
+    busy = max(c[0] for c in earlier) + PROGRAM_CYCLES
+    value = threshold
+    placed = []
+    bx = 0
+    while wanted and bx < model.BLOCK_COLUMNS:
+        chosen = None
+        if sads[bx] > 0:
+            for edge in range(apb_edge_after_cycle(flags[bx] - 40), apb_edge_after_cycle(flags[bx] + 20)):
+                key = (landing_edge(edge) - (flags[bx] - 2), edge % 2)
+                if key in wanted and crossing_clear(edge) and edge_before_cycle(edge) > busy:
+                    chosen = edge, key
+                    break
+        if chosen is None:
+            bx += 1
+            continue
+        edge, key = chosen
+        wanted.remove(key)
+        value = 0 if sads[bx] <= value else MASK_THRESHOLD
+        run.write(edge, ADDRESS_THRESHOLD, value | (int(rng.integers(0, 1 << 18)) << 14))
+        busy = edge_before_cycle(edge) + ACCESS_CYCLES
+        placed.append(f"{bx}:{key[0]:+d}{'eo'[key[1]]}")
+        bx += 2
+    assert not wanted, f"{run.name}: landing probe left {wanted} unplaced"
+    edge = apb_edge_after_cycle(restore)
+    while not crossing_clear(edge):
+        edge += 1
+    run.write(edge, ADDRESS_THRESHOLD, threshold | (int(rng.integers(0, 1 << 18)) << 14))
+    run.notes.append("THRESHOLD landing probe, block:landing less T - 2, pclk edge even or odd: "
+                     + " ".join(placed))
+
+
+def live_pair(unblanked, landing):
+    """The compared row whose beats at landing + 1 and + 2 are both live."""
+    for segment in unblanked:
+        beat = landing + 1 - segment.start
+        if segment.colour_checked and 0 <= beat and beat + 1 < len(segment.words) \
+                and int(segment.words[beat]) & int(segment.words[beat + 1]) & 0xFF == 0xFF:
+            return segment, beat
+    return None, None
+
+
+def place_shown_blank(run, unblanked):
+    """Moves each shown CTRL write to the first landing edge, from the one
+    that its pixel asks for, at which the change falls between live beats."""
+    edges = []
+    for cycle, value, before in run.shown_blank:
+        edge = edge_for_landing(cycle - 2)
+        while live_pair(unblanked, landing_edge(edge))[0] is None:
+            edge += 1
+            assert landing_edge(edge) < cycle + 200, f"{run.name}: no live beats after cycle {cycle}"
+        if before is not None:
+            assert apb_edge_ps(edge) < core_edge_ps(before), f"{run.name}: CTRL write after cycle {before}"
+        junk = int(model.hash32(edge ^ 0xB1A4)) & 0xFFFFFFFE
+        run.write(edge, ADDRESS_CTRL, junk | value)
+        edges.append(edge)
+    return edges
+
+
+def place_start_blank(run):
+    """Places each field start write so that it lands two edges before
+    pixel (0, 0) is sampled."""
+    edges = []
+    for cycle, value in run.start_blank:
+        edge = edge_for_landing(cycle - 2)
+        assert landing_edge(edge) == cycle - 2, f"{run.name}: no pclk edge lands a CTRL write at {cycle - 2}"
+        junk = int(model.hash32(edge ^ 0xB1A4)) & 0xFFFFFFFE
+        run.write(edge, ADDRESS_CTRL, junk | value)
+        edges.append(edge)
+    return edges
+
+
+def check_start_blank(run, unblanked, segments, blank, edges):
+    """A field start write must change BLANK from pixel (0, 0) on, and the
+    last beat before it, of the previous field, must be compared and live
+    so that it shows the old value."""
+    starts = [segment.start for segment in unblanked]
+    for edge in edges:
+        landing = landing_edge(edge)
+        value = blank.register_at(landing)
+        assert blank.register_at(landing - 1) != value, f"{run.name}: CTRL write at {landing} changes nothing"
+        assert landing + 2 in starts, f"{run.name}: no overlay row starts at cycle {landing + 2}"
+        index = starts.index(landing + 2)
+        assert index > 0, f"{run.name}: no overlay beat before cycle {landing + 2}"
+        first, before = unblanked[index], unblanked[index - 1]
+        assert (first.x0, first.y) == (0, 0), f"{run.name}: cycle {landing + 2} is not pixel (0, 0)"
+        assert first.colour_checked and before.colour_checked, f"{run.name}: row at {landing + 2} not compared"
+        assert int(first.words[0]) & int(before.words[-1]) & 0xFF == 0xFF, \
+            f"{run.name}: beats around cycle {landing + 2} are not both live"
+        old = int(segments[index - 1].words[-1]) & 0xFF
+        new = int(segments[index].words[0]) & 0xFF
+        assert (old == 0, new == 0) == (not value, bool(value)), f"{run.name}: expected beats at {landing + 2}"
+        last = before.start + len(before.words) - 1
+        run.notes.append(f"BLANK {value} set up after pclk edge {edge}, lands at core edge {landing}: "
+                         f"pixel ({before.x0 + len(before.words) - 1}, {before.y}) at cycle {last} "
+                         f"has the old alpha, pixel (0, 0) of the field at cycle {landing + 2} the new")
+
+
+def check_blank_writes(run, unblanked, blank, shown):
+    """A CTRL write must not meet a core reset. One that the run asks to show
+    must change BLANK in mid-line, between two live beats of a compared row."""
+    writes = [c for c in run.controls if c[1] == KIND_ACCESS and c[2] & FLAG_ACCESS_WRITE
+              and c[5] == ADDRESS_CTRL]
+    for control in writes:
+        landing = landing_edge(control[3])
+        assert not any(reset.assert_cycle - 100 <= landing <= reset.release_cycle + 100
+                       for reset in run.resets), f"{run.name}: CTRL write at {landing} meets a core reset"
+    for edge in shown:
+        control = [c for c in writes if c[3] == edge][0]
+        landing, value = landing_edge(edge), control[4] & 1
+        assert blank.register_at(landing - 1) != value, f"{run.name}: CTRL write at {landing} changes nothing"
+        segment, beat = live_pair(unblanked, landing)
+        x = segment.x0 + beat
+        run.notes.append(f"BLANK {value} set up after pclk edge {edge}, lands at core edge {landing}: "
+                         f"pixel ({x}, {segment.y}) at cycle {landing + 1} has the old alpha, "
+                         f"pixel ({x + 1}, {segment.y}) at cycle {landing + 2} the new")
+
+
+def expect_reads(run, blank):
+    """A CTRL read must sample clear of every change of BLANK."""
+    for control in run.controls:
+        if control[1] != KIND_ACCESS or control[2] & FLAG_ACCESS_WRITE:
+            continue
+        assert control[5] == ADDRESS_CTRL, f"{run.name}: no expected value for {control[5]:03x}"
+        sample = landing_edge(control[3])
+        assert not blank.changes_near(sample, 60, 60), f"{run.name}: CTRL read at {sample} meets a change"
+        assert not any(reset.assert_cycle - 100 <= sample <= reset.release_cycle + 200
+                       for reset in run.resets), f"{run.name}: CTRL read at {sample} meets a core reset"
+        control[4] = blank.register_at(sample)
+
+
 def check_threshold_writes(run, engine):
     """A THRESHOLD write must land clear of every alpha flag write, so that
     each block is compared with one known value."""
@@ -732,6 +1044,8 @@
             busy_until = cycle + 800
         elif kind == KIND_MOTION:
             busy_until = cycle + (control[5] + 4) * ACCESS_CYCLES + 50
+        elif kind == KIND_ACCESS:
+            busy_until = cycle + ACCESS_CYCLES
         else:
             busy_until = cycle + 200
 
@@ -876,7 +1190,8 @@
 
 
 KIND_NAMES = {KIND_CORE_RESET: "core reset", KIND_APB_RESET: "APB reset", KIND_PROGRAM: "table load",
-              KIND_STATUS: "STATUS read", KIND_MOTION: "MOTION read", KIND_THRESHOLD: "THRESHOLD write"}
+              KIND_STATUS: "STATUS read", KIND_MOTION: "MOTION read", KIND_THRESHOLD: "THRESHOLD write",
+              KIND_ACCESS: "timed register access"}
 
 
 def moved_records(builder, period_ns):
@@ -949,6 +1264,8 @@
             check_workload_coverage(counts)
         write_run(run, engine, segments)
         print(f"{run.name}: {len(segments)} rows, {run.end} cycles")
+        for note in run.notes:
+            print("  " + note)
         updates = [change for change in run.motion_timeline if change[0] > 0]
         if updates:
             print("  MOTION " + ", ".join(
diff -ru a/tests/run_bench.py b/tests/run_bench.py
--- a/tests/run_bench.py
+++ b/tests/run_bench.py
@@ -14,7 +14,7 @@
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 LONG_RUNS = ["+test=field_change", "+test=shortest_field", "+test=unclean_start",
-             "+test=long_field", "+test=motion"]
+             "+test=long_field", "+test=motion", "+test=blank"]
 
 
 def main():
