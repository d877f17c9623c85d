# ============================================================================
# rtl_revision2.patch : revision 2 RTL and model, STATUS.floor_hit and ID
# ============================================================================

--- a/model/aligner_model.py
+++ b/model/aligner_model.py
@@ -15,6 +15,7 @@
 EXPONENT_MAX = 17
 SOLVER_LIMIT = 1 << 30
 RESIDUAL_MAX = 65535
+ID_VALUE = 0x414C4702
 
 
 # ============================================================================
@@ -108,9 +109,16 @@
     raise ValueError("histogram holds fewer than 1,024 errors")
 
 
+def raw_scale(median):
+    return ((8 * median + 4) * SCALE_GAIN + 256) >> 9
+
+
 def scale(median, scale_floor):
-    raw = ((8 * median + 4) * SCALE_GAIN + 256) >> 9
-    return max(raw, scale_floor & 0xFFFF, 1)
+    return max(raw_scale(median), scale_floor & 0xFFFF, 1)
+
+
+def floor_hit(median, scale_floor):
+    return raw_scale(median) < max(scale_floor & 0xFFFF, 1)
 
 
 def reciprocal(scale_value):
@@ -243,6 +251,39 @@
 
 
 # ============================================================================
+# Status register
+# ============================================================================
+
+STATUS_SINGULAR = 1 << 3
+STATUS_FLOOR_HIT = 1 << 4
+
+
+@dataclass
+class Status:
+    singular: bool = False
+    floor_hit: bool = False
+
+    # An event wins over a clearing write in the same core cycle
+    def cycle(self, singular_event=False, floor_event=False, write_data=0):
+        if singular_event:
+            self.singular = True
+        elif write_data & STATUS_SINGULAR:
+            self.singular = False
+        if floor_event:
+            self.floor_hit = True
+        elif write_data & STATUS_FLOOR_HIT:
+            self.floor_hit = False
+
+    def reset(self):
+        self.singular = False
+        self.floor_hit = False
+
+    def read(self, busy=False, template_full=False, loading=False):
+        return (int(self.floor_hit) << 4 | int(self.singular) << 3
+                | int(loading) << 2 | int(template_full) << 1 | int(busy))
+
+
+# ============================================================================
 # One iteration
 # ============================================================================
 
@@ -257,6 +298,7 @@
 class IterationResult:
     median: int
     scale: int
+    floor_hit: bool
     reciprocal: int
     exponent: int
     singular: bool
@@ -286,6 +328,7 @@
     return IterationResult(
         median=median,
         scale=scale_value,
+        floor_hit=floor_hit(median, config.scale_floor),
         reciprocal=reciprocal_value,
         exponent=solution.exponent,
         singular=solution.singular,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -139,6 +139,22 @@
         assert model.scale(median, 0) == raw >= 47
 
 
+@pytest.mark.parametrize("median, scale_floor, expected", [
+    (0, 0, False), (0, 8, False), (0, 47, False), (0, 48, True), (0, 0x10030, True),
+    (511, 0xFFFF, True), (511, 48537, False), (511, 48538, True),
+])
+def test_floor_hit(median, scale_floor, expected):
+    assert model.floor_hit(median, scale_floor) == expected
+
+
+def test_floor_hit_exactly_when_floor_raises_scale():
+    for median in range(model.BINS):
+        raw = model.raw_scale(median)
+        for scale_floor in (0, 1, raw - 1, raw, raw + 1, 0xFFFF):
+            raised = model.scale(median, scale_floor) != raw
+            assert model.floor_hit(median, scale_floor) == raised
+
+
 def test_scale_is_bin_centre_times_gain():
     for median in range(model.BINS):
         exact = 1.4826 * (8 * median + 4) * 8
@@ -456,6 +472,11 @@
     assert len(cases["workload"].results) == 3
 
 
+def test_cases_never_hit_floor(cases):
+    for case in cases.values():
+        assert not any(result.floor_hit for result in case.results)
+
+
 def test_case_bins(cases):
     for count in (1023, 1024, 1025):
         result = cases[f"bin0_{count}"].results[0]
@@ -543,3 +564,42 @@
         assert lines[0] == gen_vectors.HEADER
         assert len(lines) == count + 1
         assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:])
+
+
+# ============================================================================
+# Registers
+# ============================================================================
+
+def test_identifier():
+    assert model.ID_VALUE >> 8 == int.from_bytes(b"ALG", "big")
+    assert model.ID_VALUE & 0xFF == 2
+
+
+def test_status_reset_and_fields():
+    status = model.Status()
+    assert status.read() == 0
+    assert status.read(busy=True, template_full=True, loading=True) == 0x7
+    status.cycle(singular_event=True, floor_event=True)
+    assert status.read() == 0x18
+    status.reset()
+    assert status.read() == 0
+
+
+def test_floor_hit_sticky_and_write_one_to_clear():
+    status = model.Status()
+    status.cycle(floor_event=True)
+    for _ in range(3):
+        status.cycle()
+    assert status.floor_hit
+    status.cycle(write_data=0xFFFFFFEF)
+    assert status.floor_hit
+    status.cycle(write_data=model.STATUS_FLOOR_HIT)
+    assert not status.floor_hit
+
+
+def test_status_event_wins_over_clear():
+    status = model.Status(singular=True, floor_hit=True)
+    status.cycle(floor_event=True, write_data=0x18)
+    assert status.floor_hit and not status.singular
+    status.cycle(singular_event=True, write_data=0x18)
+    assert status.singular and not status.floor_hit
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -34,6 +34,7 @@
   input  logic        template_full,
   input  logic        loading,
   input  logic        singular_set,
+  input  logic        floor_set,
   input  logic        iteration_done,
   input  logic [8:0]  stat_median,
   input  logic [15:0] stat_scale,
@@ -128,6 +129,7 @@
     .template_full   (template_full),
     .loading         (loading),
     .singular_set    (singular_set),
+    .floor_set       (floor_set),
     .iteration_done  (iteration_done),
     .stat_median     (stat_median),
     .stat_scale      (stat_scale),
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -28,7 +28,7 @@
   input  logic        hold_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h414C_4701;
+  localparam logic [31:0] ID_VALUE = 32'h414C_4702;
 
   typedef enum logic [2:0] {
     READY,
--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -86,6 +86,7 @@
   logic                template_full;
   logic                loading;
   logic                singular_set;
+  logic                floor_set;
   logic                iteration_done;
 
   logic                err_wr_en;
@@ -402,7 +403,8 @@
     .done        (median_done),
     .median      (stat_median),
     .scale       (stat_scale),
-    .recip       (stat_recip)
+    .recip       (stat_recip),
+    .floor_set   (floor_set)
   );
 
   // ---------------------------------------------------------------------------
@@ -508,6 +510,7 @@
     .template_full   (template_full),
     .loading         (loading),
     .singular_set    (singular_set),
+    .floor_set       (floor_set),
     .iteration_done  (iteration_done),
     .stat_median     (stat_median),
     .stat_scale      (stat_scale),
--- a/rtl/median_scale.sv
+++ b/rtl/median_scale.sv
@@ -17,7 +17,8 @@
   output logic             done,
   output logic [8:0]       median,
   output logic [15:0]      scale,
-  output logic [23:0]      recip
+  output logic [23:0]      recip,
+  output logic             floor_set
 );
 
   localparam logic [12:0] SIGMA_GAIN = 13'd6073;
@@ -220,4 +221,8 @@
     end
   end
 
+  // The product, and so the raw scale, holds from the scale step until the
+  // next scan ends, so a stored scale unlike the raw one marks the floor.
+  assign floor_set = finish & (scale_work != scale_raw);
+
 endmodule
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -28,6 +28,7 @@
   input  logic        template_full,
   input  logic        loading,
   input  logic        singular_set,
+  input  logic        floor_set,
   input  logic        iteration_done,
   input  logic [8:0]  stat_median,
   input  logic [15:0] stat_scale,
@@ -48,6 +49,7 @@
   localparam logic [5:0] OFFSET_EXPONENT    = 6'd11;
 
   logic        singular;
+  logic        floor_hit;
   logic [15:0] iterations;
   logic        acc_wait;
 
@@ -111,6 +113,7 @@
       cfg_lambda      <= '0;
       cfg_pivot_floor <= '0;
       singular        <= 1'b0;
+      floor_hit       <= 1'b0;
       iterations      <= '0;
       acc_wait        <= 1'b0;
     end else begin
@@ -129,12 +132,17 @@
         cfg_pivot_floor <= wdata;
       end
 
-      // A singular event wins over a clear in the same cycle
+      // An event wins over a clear in the same cycle
       if (singular_set) begin
         singular <= 1'b1;
       end else if (write_enable && select_status && wdata[3]) begin
         singular <= 1'b0;
       end
+      if (floor_set) begin
+        floor_hit <= 1'b1;
+      end else if (write_enable && select_status && wdata[4]) begin
+        floor_hit <= 1'b0;
+      end
 
       if (iteration_done) begin
         iterations <= iterations + 16'd1;
@@ -159,7 +167,7 @@
     end else if (page_registers) begin
       case (offset)
         OFFSET_CTRL:        rdata = {31'd0, cfg_enable};
-        OFFSET_STATUS:      rdata = {28'd0, singular, loading, template_full, busy};
+        OFFSET_STATUS:      rdata = {27'd0, floor_hit, singular, loading, template_full, busy};
         OFFSET_SCALE_FLOOR: rdata = {16'd0, cfg_scale_floor};
         OFFSET_LAMBDA:      rdata = cfg_lambda;
         OFFSET_PIVOT_FLOOR: rdata = cfg_pivot_floor;
