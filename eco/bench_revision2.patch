# ============================================================================
# bench_revision2.patch : revision 2 testbench, STATUS.floor_hit and ID
# ============================================================================

--- a/tb/aligner_tb.sv
+++ b/tb/aligner_tb.sv
@@ -31,14 +31,15 @@
   localparam logic [11:0] ADDR_ACC         = 12'h100;
   localparam logic [11:0] ADDR_WEIGHT      = 12'h200;
 
-  localparam logic [31:0] ID_VALUE          = 32'h414C_4701;
+  localparam logic [31:0] ID_VALUE          = 32'h414C_4702;
   localparam logic [31:0] SCALE_FLOOR_RESET = 32'h0000_0008;
   localparam logic [31:0] WEIGHT_RESET      = 32'h0000_FFFF;
 
-  localparam logic [31:0] STATUS_BUSY     = 32'h1;
-  localparam logic [31:0] STATUS_FULL     = 32'h2;
-  localparam logic [31:0] STATUS_LOADING  = 32'h4;
-  localparam logic [31:0] STATUS_SINGULAR = 32'h8;
+  localparam logic [31:0] STATUS_BUSY      = 32'h1;
+  localparam logic [31:0] STATUS_FULL      = 32'h2;
+  localparam logic [31:0] STATUS_LOADING   = 32'h4;
+  localparam logic [31:0] STATUS_SINGULAR  = 32'h8;
+  localparam logic [31:0] STATUS_FLOOR_HIT = 32'h10;
 
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
@@ -289,6 +290,37 @@
   endfunction
 
   // ==========================================================================
+  // Scale rule
+  // ==========================================================================
+  logic [15:0] programmed_floor = SCALE_FLOOR_RESET[15:0];
+  bit          expect_floor_hit = 1'b0;
+  bit          expect_singular  = 1'b0;
+
+  function automatic logic [15:0] raw_scale(input logic [8:0] median);
+    int unsigned product;
+    product = ((32'(median) * 8 + 4) * 6073 + 256) >> 9;
+    return product[15:0];
+  endfunction
+
+  function automatic logic [15:0] least_scale(input logic [15:0] floor);
+    return (floor == 16'h0) ? 16'h1 : floor;
+  endfunction
+
+  function automatic bit floor_acts(input logic [8:0] median, input logic [15:0] floor);
+    return raw_scale(median) < least_scale(floor);
+  endfunction
+
+  function automatic logic [15:0] floored_scale(input logic [8:0] median, input logic [15:0] floor);
+    return floor_acts(median, floor) ? least_scale(floor) : raw_scale(median);
+  endfunction
+
+  function automatic logic [23:0] reciprocal_of(input logic [15:0] scale);
+    int unsigned quotient;
+    quotient = 32'h0100_0000 / 32'(scale);
+    return (quotient > 32'h00FF_FFFF) ? 24'hFF_FFFF : quotient[23:0];
+  endfunction
+
+  // ==========================================================================
   // AHB master
   // ==========================================================================
   typedef struct {
@@ -312,6 +344,8 @@
   logic [31:0]  ahb_rdata         [int];
   bit           ahb_in_core_reset [int];
   realtime      ahb_start_time    [int];
+  realtime      ahb_end_time      [int];
+  realtime      ahb_edge_time     = 0.0;
   int           ahb_other_percent = 0;
   int           ahb_idle_percent  = 0;
   bit           ahb_release_armed = 1'b0;
@@ -423,8 +457,9 @@
       // Data phase end and next address phase
       if (hready) begin
         if (data_valid && data_request.tag >= 0) begin
-          ahb_status[data_request.tag] = (data_request.to_dut && hresp) ? RESP_ERROR : RESP_OKAY;
-          ahb_rdata[data_request.tag]  = hrdata;
+          ahb_status[data_request.tag]   = (data_request.to_dut && hresp) ? RESP_ERROR : RESP_OKAY;
+          ahb_rdata[data_request.tag]    = hrdata;
+          ahb_end_time[data_request.tag] = $realtime;
           ahb_check(data_request, ahb_status[data_request.tag], hrdata);
           if (ahb_log)
             $display("[%0.3f ns] AHB %0d %s 0x%03h size %0d wdata 0x%08h: %s 0x%08h, %0d waits",
@@ -453,6 +488,7 @@
 
   // Idle bus response and AHB reset
   always @(posedge ahb_clk) begin
+    ahb_edge_time = $realtime;
     if (bus_trace)
       $display("[%0.3f ns] bus sel %b trans %b addr 0x%03h write %b size %0d wdata 0x%08h ready %b readyout %b resp %b rdata 0x%08h",
                $realtime, hsel, htrans, haddr, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);
@@ -616,8 +652,17 @@
   // Results of an iteration, read back over the bus
   task automatic check_results(input int iteration);
     logic [47:0] value;
+    logic [8:0]  median;
+    logic [31:0] sticky;
     string       what;
     what = $sformatf("%s iteration %0d results", case_name, iteration);
+    median = expected(iteration, 0)[8:0];
+    if (expected(iteration, 1)[15:0] != floored_scale(median, config_words[0][15:0]))
+      fail($sformatf("%s iteration %0d: vectors give scale 0x%04h for median %0d, the scale rule 0x%04h",
+                     case_name, iteration, expected(iteration, 1)[15:0], median,
+                     floored_scale(median, config_words[0][15:0])));
+    if (floor_acts(median, programmed_floor))
+      expect_floor_hit = 1'b1;
     batch_label = what;
     batch_add(ADDR_MEDIAN, {23'h0, expected(iteration, 0)[8:0]});
     batch_add(ADDR_SCALE, {16'h0, expected(iteration, 1)[15:0]});
@@ -629,8 +674,9 @@
       batch_add(ADDR_ACC + 12'(8 * t + 4), {{16{value[47]}}, value[47:32]});
     end
     batch_check(what);
-    reg_expect(ADDR_STATUS, expected(iteration, 4)[0] ? STATUS_SINGULAR : 32'h0, STATUS_SINGULAR,
-               "singular");
+    sticky = (expected(iteration, 4)[0] ? STATUS_SINGULAR : 32'h0) |
+             (expect_floor_hit ? STATUS_FLOOR_HIT : 32'h0);
+    reg_expect(ADDR_STATUS, sticky, STATUS_SINGULAR | STATUS_FLOOR_HIT, {what, ", singular and floor_hit"});
   endtask
 
   // Configuration of the loaded case
@@ -638,6 +684,7 @@
     batch_label = "configuration";
     post_write(ADDR_CTRL, 32'h0, RESP_OKAY, batch_label);
     post_write(ADDR_SCALE_FLOOR, config_words[0], RESP_OKAY, batch_label);
+    programmed_floor = config_words[0][15:0];
     post_write(ADDR_LAMBDA, config_words[1], RESP_OKAY, batch_label);
     post_write(ADDR_PIVOT_FLOOR, config_words[2], RESP_OKAY, batch_label);
     for (int n = 0; n < 64; n++)
@@ -650,6 +697,11 @@
     ahb_drain();
   endtask
 
+  task automatic write_scale_floor(input logic [15:0] floor);
+    reg_write(ADDR_SCALE_FLOOR, {16'h0, floor});
+    programmed_floor = floor;
+  endtask
+
   // ==========================================================================
   // Stream monitor
   // ==========================================================================
@@ -657,6 +709,9 @@
   longint       release_cycle      = 0;
   bit           iteration_running  = 1'b0;
   longint       iteration_start    = 0;
+  realtime      iteration_time     = 0.0;
+  realtime      core_edge_time     = 0.0;
+  realtime      core_edge_period   = 0.0;
   int           samples_taken      = 0;
   bit           loading            = 1'b0;
   int           beats_taken        = 0;
@@ -711,6 +766,8 @@
     bit beat_fire;
     bit update_fire;
     cycle++;
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time   = $realtime;
     upd_ready <= (upd_ready_percent >= 100) ? 1'b1 : random_chance(upd_ready_percent);
     if (!core_rst_n) begin
       if (smp_ready || tpl_ready || upd_valid)
@@ -773,6 +830,7 @@
         if (!iteration_running) begin
           iteration_running = 1'b1;
           iteration_start   = cycle;
+          iteration_time    = $realtime;
           samples_taken     = 0;
         end
         if (samples_taken == PIXELS)
@@ -1158,6 +1216,9 @@
   task automatic core_reset_pulse(input real length_ns);
     core_rst_n   <= 1'b0;
     stream_abort = 1'b1;
+    programmed_floor = SCALE_FLOOR_RESET[15:0];
+    expect_floor_hit = 1'b0;
+    expect_singular  = 1'b0;
     #0.2;
     check_ports_in_reset("core reset assertion");
     #(length_ns - 0.2);
@@ -1311,7 +1372,7 @@
         end
       join
       check_results(k);
-      reg_expect(ADDR_STATUS, STATUS_FULL, STATUS_FULL | STATUS_LOADING | STATUS_BUSY,
+      reg_expect(ADDR_STATUS, STATUS_FULL, STATUS_FULL | STATUS_LOADING | STATUS_BUSY | STATUS_FLOOR_HIT,
                  "STATUS between iterations");
     end
     reg_expect(ADDR_ITERATIONS, 32'(case_iterations), 32'hFFFF_FFFF, "ITERATIONS");
@@ -1374,7 +1435,7 @@
     reg_write(ADDR_WEIGHT + 12'd36, 32'h1357, RESP_ERROR);
     reg_read(ADDR_ACC + 12'd40, data, RESP_ERROR);
     reg_read(ADDR_ACC + 12'd220, data, RESP_ERROR);
-    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FULL, STATUS_BUSY | STATUS_FULL,
+    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FULL, STATUS_BUSY | STATUS_FULL | STATUS_FLOOR_HIT,
                {"STATUS in ", phase});
     reg_expect(ADDR_WEIGHT + 12'd36, {16'h0, weight_words[9]}, 32'hFFFF_FFFF, {"weight in ", phase});
     reg_expect(ADDR_CTRL, {31'h0, enable}, 32'hFFFF_FFFF, {"CTRL in ", phase});
@@ -1575,6 +1636,8 @@
     reg_write(ADDR_SCALE_FLOOR, 32'h0009);
     reg_expect(ADDR_SCALE_FLOOR, 32'h0009, 32'hFFFF_FFFF, "SCALE_FLOOR after the iterations");
     reg_expect(ADDR_ITERATIONS, 32'h3, 32'hFFFF_FFFF, "ITERATIONS");
+
+    test_floor_hit();
   endtask
 
   // ==========================================================================
@@ -1626,7 +1689,7 @@
       send_samples(0, 0, 1'b0);
       begin
         write_after_core_reset(ADDR_LAMBDA, 32'h0000_0100);
-        reg_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_SINGULAR,
+        reg_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_SINGULAR | STATUS_FLOOR_HIT,
                    {"STATUS after core reset in ", what});
         reg_write(ADDR_LAMBDA, 32'h0);
         check_reset_values({"reset value after core reset in ", what}, 1'b0);
@@ -1694,6 +1757,17 @@
     run_iteration(0, 0, 1'b1);
     iteration_length = int'(upd_rise_cycle - iteration_start);
 
+    // An iteration at the top floor, so that the next core reset finds
+    // floor_hit set
+    reg_write(ADDR_CTRL, 32'h0);
+    write_scale_floor(16'hFFFF);
+    reg_write(ADDR_CTRL, 32'h1);
+    check_updates = 1'b0;
+    run_iteration(0, 0, 1'b0);
+    check_updates = 1'b1;
+    reg_expect(ADDR_STATUS, STATUS_FULL | STATUS_FLOOR_HIT, STATUS_FULL | STATUS_FLOOR_HIT,
+               "STATUS after an iteration at the top floor");
+
     // Template load
     $display("core reset in template load");
     fork
@@ -1922,6 +1996,443 @@
   endtask
 
   // ==========================================================================
+  // Test: scale floor flag
+  // ==========================================================================
+  function automatic logic [31:0] sticky_status();
+    return (expect_singular ? STATUS_SINGULAR : 32'h0) | (expect_floor_hit ? STATUS_FLOOR_HIT : 32'h0);
+  endfunction
+
+  // Where the floor acts, the vectors do not hold the iteration's sums, so
+  // the scale registers are judged by the scale rule alone.
+  task automatic floor_iteration(input int iteration, input logic [15:0] floor, input string what);
+    logic [8:0]  median;
+    logic [15:0] scale;
+    logic [31:0] held;
+    bit          acted;
+    int          target;
+    median = expected(iteration, 0)[8:0];
+    scale  = floored_scale(median, floor);
+    acted  = floor_acts(median, floor);
+    $display("%s: median %0d, raw scale %0d, floor %0d", what, median, raw_scale(median), floor);
+    reg_write(ADDR_CTRL, 32'h0);
+    write_scale_floor(floor);
+    reg_write(ADDR_CTRL, 32'h1);
+    check_updates    = !acted;
+    target           = updates_taken + 1;
+    expect_iteration = iteration;
+    held             = expect_floor_hit ? STATUS_FLOOR_HIT : 32'h0;
+    fork
+      send_samples(iteration, 0, 1'b0);
+      begin
+        wait_iteration_cycle(1000);
+        reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FULL | held, ~STATUS_SINGULAR,
+                   {"STATUS in pass 1 of ", what});
+        if (acted)
+          held = STATUS_FLOOR_HIT;
+        wait_iteration_cycle(6000);
+        reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FULL | held, ~STATUS_SINGULAR,
+                   {"STATUS in pass 2 of ", what});
+      end
+    join
+    wait_updates(target);
+    check_updates = 1'b1;
+    if (acted) begin
+      expect_floor_hit = 1'b1;
+      if (upd_scale != scale)
+        fail($sformatf("%s: upd_scale = 0x%04h, expected the floor 0x%04h", what, upd_scale, scale));
+      batch_label = what;
+      batch_add(ADDR_MEDIAN, {23'h0, median});
+      batch_add(ADDR_SCALE, {16'h0, scale});
+      batch_add(ADDR_RECIPROCAL, {8'h0, reciprocal_of(scale)});
+      batch_check(what);
+    end else begin
+      check_results(iteration);
+    end
+    if (expected(iteration, 4)[0])
+      expect_singular = 1'b1;
+    reg_expect(ADDR_STATUS, STATUS_FULL | sticky_status(), 32'hFFFF_FFFF, {"STATUS after ", what});
+  endtask
+
+  task automatic status_write(input logic [31:0] value, input string what);
+    reg_write(ADDR_STATUS, value);
+    if (value & STATUS_FLOOR_HIT)
+      expect_floor_hit = 1'b0;
+    if (value & STATUS_SINGULAR)
+      expect_singular = 1'b0;
+    reg_expect(ADDR_STATUS, STATUS_FULL | sticky_status(), 32'hFFFF_FFFF, {"STATUS after ", what});
+  endtask
+
+  // Stream starts and resets stay clear of the core edge, so that no bench
+  // process sees them at the edge itself.
+  task automatic core_reset_in_cycle();
+    @(posedge core_clk);
+    #(random_range(1000, 7000) / 1000.0);
+    core_reset_pulse(5.0 * core_period);
+  endtask
+
+  task automatic test_floor_hit();
+    logic [15:0] raw;
+    check_updates     = 1'b1;
+    upd_ready_percent = 100;
+    load_case("workload");
+    program_case();
+    load_template(0);
+    reg_expect(ADDR_STATUS, STATUS_FULL, 32'hFFFF_FFFF, "STATUS before the floor checks");
+
+    // Floor at the raw scale, then one above
+    raw = raw_scale(expected(0, 0)[8:0]);
+    floor_iteration(0, raw, "floor equal to the raw scale");
+    floor_iteration(0, raw + 16'd1, "floor one above the raw scale");
+
+    // Later scans above the floor
+    floor_iteration(1, config_words[0][15:0], "iteration 1 above the floor");
+    floor_iteration(2, config_words[0][15:0], "iteration 2 above the floor");
+
+    // Writes without bit 4, then bit 4
+    status_write(32'h0, "a STATUS write of 0");
+    status_write(STATUS_SINGULAR, "a STATUS write of singular alone");
+    status_write(~STATUS_FLOOR_HIT, "a STATUS write of every bit but floor_hit");
+    status_write(STATUS_FLOOR_HIT, "a STATUS write of floor_hit");
+
+    // Both flags set, each cleared alone
+    load_case("singular");
+    program_case();
+    load_template(0);
+    raw = raw_scale(expected(0, 0)[8:0]);
+    floor_iteration(0, raw + 16'd1, "singular solve above the floor");
+    status_write(STATUS_FLOOR_HIT, "a STATUS write of floor_hit with singular set");
+    status_write(STATUS_SINGULAR, "a STATUS write of singular");
+    floor_iteration(0, raw + 16'd1, "second singular solve above the floor");
+    status_write(STATUS_SINGULAR, "a STATUS write of singular with floor_hit set");
+
+    // Core reset in pass 1 with the flag set
+    fork
+      send_samples(0, 0, 1'b0);
+      begin
+        wait_iteration_cycle(random_range(1, 2040));
+        core_reset_in_cycle();
+      end
+    join
+    write_after_core_reset(ADDR_LAMBDA, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset in pass 1 with floor_hit set");
+
+    floor_same_cycle();
+  endtask
+
+  // ==========================================================================
+  // Flag set and clear in one core cycle
+  // ==========================================================================
+  // An access whose address phase starts at an AHB edge at time t meets the
+  // core registers in the core cycle that ends at the first core edge after
+  // t plus a fixed delay, and a write has a longer delay than a read because
+  // it waits for its data phase. The bench measures both delays from port
+  // timing that the specification gives. A read returns STATUS.busy set from
+  // the cycle after the edge that takes the first sample. A write that sets
+  // CTRL.enable in IDLE with smp_valid high has the first sample taken two
+  // edges after the edge that ends its cycle. Placed reads of SCALE then give
+  // the edge at which SCALE is written, and floor_hit is cleared in that
+  // cycle and in the cycles on either side. Each trial ends its iteration by
+  // a core reset, which takes far less time than waiting for the update.
+  localparam real PHASE_TOLERANCE   = 0.3;
+  localparam int  ACCEPT_EDGES      = 2;
+  localparam int  SEARCH_LIMIT      = 10;
+  localparam real READ_RESOLUTION   = 3.0;
+  localparam real WRITE_RESOLUTION  = 2.5;
+  localparam int  TRIAL_SCALE_READ  = 0;
+  localparam int  TRIAL_STATUS_READ = 1;
+  localparam int  TRIAL_CLEAR       = 2;
+
+  // Offsets from the edge that takes the first sample: busy is read from
+  // busy_low to busy_high and SCALE's new value from scale_low to scale_high.
+  // A write's delay lies between write_low and write_high.
+  real busy_low   = 0.0;
+  real busy_high  = 0.0;
+  real scale_low  = 0.0;
+  real scale_high = 0.0;
+  real write_low  = -1.0e6;
+  real write_high = 1.0e6;
+
+  function automatic real wrap(input real value, input real period);
+    real residue;
+    residue = value - period * $floor(value / period);
+    return (residue > period / 2.0) ? residue - period : residue;
+  endfunction
+
+  function automatic real largest(input real a, input real b);
+    return (a > b) ? a : b;
+  endfunction
+
+  function automatic real smallest(input real a, input real b);
+    return (a < b) ? a : b;
+  endfunction
+
+  task automatic wait_first_sample(input string what);
+    for (int cycles = 0; !iteration_running; cycles++) begin
+      if (cycles == 200) begin
+        fail($sformatf("no sample taken within 200 cycles of %s", what));
+        return;
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic floor_trial_setup(input bit enable);
+    core_reset_in_cycle();
+    write_after_core_reset(ADDR_LAMBDA, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset");
+    write_scale_floor(16'hFFFF);
+    wait_tpl_ready();
+    #(core_period / 4.0);
+    load_template(0);
+    if (enable)
+      reg_write(ADDR_CTRL, 32'h1);
+  endtask
+
+  task automatic post_trial_access(input int kind, output int tag);
+    case (kind)
+      TRIAL_SCALE_READ:
+        ahb_post(1'b0, ADDR_SCALE, '0, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0, "placed SCALE", tag);
+      TRIAL_STATUS_READ:
+        ahb_post(1'b0, ADDR_STATUS, '0, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0, "placed STATUS", tag);
+      default:
+        ahb_post(1'b1, ADDR_STATUS, STATUS_FLOOR_HIT, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0,
+                 "placed floor_hit clear", tag);
+    endcase
+  endtask
+
+  // Samples raised in the cycle after a core edge chosen so that an AHB edge
+  // lies at offset from the edge that will take the first sample, and one
+  // access with its address phase from that AHB edge
+  task automatic placed_trial(input int kind, input real offset, output real placed,
+                              output logic [31:0] data);
+    realtime raise;
+    realtime reference;
+    realtime launch;
+    real     error;
+    int      tag;
+    int      first;
+    floor_trial_setup(1'b1);
+    @(posedge core_clk);
+    first = 1 + int'($ceil((AHB_PERIOD - offset) / core_edge_period));
+    if (first < 1)
+      first = 1;
+    for (int j = first; j < first + 4000; j++) begin
+      raise     = $realtime + j * core_edge_period;
+      reference = raise + ACCEPT_EDGES * core_edge_period;
+      error     = wrap(reference + offset - ahb_edge_time, AHB_PERIOD);
+      if (error < PHASE_TOLERANCE && error > -PHASE_TOLERANCE)
+        break;
+    end
+    if (error >= PHASE_TOLERANCE || error <= -PHASE_TOLERANCE)
+      fail($sformatf("no AHB edge within %0.1f ns of offset %0.3f ns from a core edge", PHASE_TOLERANCE,
+                     offset));
+    launch = reference + offset - error;
+    placed = launch - reference;
+
+    // The access is queued half an AHB period ahead of its edge
+    fork
+      begin
+        while ($realtime < raise - 0.001)
+          @(posedge core_clk);
+        #(core_period / 4.0);
+        start_samples(0, 0, 1'b0);
+      end
+      begin
+        #(launch - AHB_PERIOD / 2.0 - $realtime);
+        post_trial_access(kind, tag);
+      end
+    join
+    ahb_wait(tag);
+    wait_first_sample("smp_valid rising with enable set");
+    if (iteration_time - reference > 0.001 || reference - iteration_time > 0.001)
+      fail($sformatf("first sample taken %0.3f ns after smp_valid rose in IDLE, expected %0d core edges",
+                     iteration_time - raise, ACCEPT_EDGES));
+    if (ahb_start_time[tag] - launch > 0.001 || launch - ahb_start_time[tag] > 0.001)
+      fail($sformatf("placed transfer started at %0.3f ns, not at the AHB edge at %0.3f ns",
+                     ahb_start_time[tag], launch));
+    data = ahb_rdata[tag];
+  endtask
+
+  // A write that sets CTRL.enable at an AHB edge from which the middle of
+  // the write delay's range ends on a core edge
+  task automatic write_delay_trial();
+    realtime launch;
+    realtime written;
+    real     middle;
+    real     error;
+    int      tag;
+    floor_trial_setup(1'b0);
+    #(core_period / 4.0);
+    start_samples(0, 0, 1'b0);
+    wait_core(8);
+    middle = (write_high - write_low < 2.0 * core_edge_period) ? (write_low + write_high) / 2.0 : 0.0;
+    for (int k = 0; k < 4000; k++) begin
+      @(posedge ahb_clk);
+      launch = $realtime + AHB_PERIOD;
+      error  = wrap(launch + middle - core_edge_time, core_edge_period);
+      if (error < PHASE_TOLERANCE && error > -PHASE_TOLERANCE)
+        break;
+    end
+    if (error >= PHASE_TOLERANCE || error <= -PHASE_TOLERANCE)
+      fail($sformatf("no AHB edge within %0.1f ns of the core clock phase %0.3f ns", PHASE_TOLERANCE,
+                     middle));
+    #1.0;
+    ahb_post(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0, "placed CTRL", tag);
+    ahb_wait(tag);
+    wait_first_sample("a CTRL write that sets enable");
+    if (ahb_start_time[tag] - launch > 0.001 || launch - ahb_start_time[tag] > 0.001)
+      fail($sformatf("placed transfer started at %0.3f ns, not at the AHB edge at %0.3f ns",
+                     ahb_start_time[tag], launch));
+    written    = iteration_time - ACCEPT_EDGES * core_edge_period;
+    write_low  = largest(write_low, written - core_edge_period - launch);
+    write_high = smallest(write_high, written - launch);
+    if (write_low >= write_high)
+      fail($sformatf("write delays disagree: CTRL write at %0.3f ns took effect at the edge at %0.3f ns",
+                     launch, written));
+  endtask
+
+  task automatic floor_trial_status(input bit set, input string what);
+    while (real'(cycle - iteration_start) * core_edge_period < scale_high + 16.0 * core_edge_period)
+      @(posedge core_clk);
+    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FULL | (set ? STATUS_FLOOR_HIT : 32'h0), 32'hFFFF_FFFF,
+               what);
+  endtask
+
+  task automatic floor_same_cycle();
+    real         placed;
+    real         cycles;
+    real         read_same;
+    real         write_same;
+    realtime     idle_start;
+    int          scale_edges;
+    logic [31:0] data;
+    int          tag;
+    bit          found;
+    ahb_other_percent = 0;
+    ahb_idle_percent  = 0;
+    check_updates     = 1'b0;
+    upd_ready_percent = 100;
+    load_case("workload");
+
+    // Ranges from back-to-back reads of STATUS across the first sample and
+    // of SCALE across the scan
+    floor_trial_setup(1'b1);
+    found      = 1'b0;
+    idle_start = $realtime;
+    fork
+      begin
+        wait_core(30);
+        #(core_period / 4.0);
+        start_samples(0, 0, 1'b0);
+      end
+      for (int polls = 0; !found && polls < 100; polls++) begin
+        ahb_post(1'b0, ADDR_STATUS, '0, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0, "STATUS at the first sample", tag);
+        ahb_wait(tag);
+        if (iteration_running && ahb_rdata[tag][0]) begin
+          busy_low  = idle_start - iteration_time;
+          busy_high = ahb_end_time[tag] - iteration_time;
+          found     = 1'b1;
+        end else begin
+          idle_start = ahb_start_time[tag];
+        end
+      end
+    join
+    if (!found) begin
+      fail("STATUS.busy not read within 100 reads of the first sample");
+      return;
+    end
+    wait_iteration_cycle(PIXELS - 16);
+    scale_low = real'(PIXELS - 16) * core_edge_period;
+    found     = 1'b0;
+    while (!found && cycle - iteration_start < PIXELS + 2000) begin
+      ahb_post(1'b0, ADDR_SCALE, '0, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0, "SCALE in the scan", tag);
+      ahb_wait(tag);
+      if (ahb_rdata[tag] == 32'h0) begin
+        scale_low = ahb_start_time[tag] - iteration_time;
+      end else begin
+        found      = 1'b1;
+        scale_high = ahb_end_time[tag] - iteration_time;
+      end
+    end
+    if (!found) begin
+      fail("SCALE not written within 2,000 cycles after the last sample");
+      return;
+    end
+
+    // Halving with placed reads
+    for (int step = 0; busy_high - busy_low > READ_RESOLUTION; step++) begin
+      if (step == SEARCH_LIMIT) begin
+        fail($sformatf("busy edge not placed in %0d trials", SEARCH_LIMIT));
+        return;
+      end
+      placed_trial(TRIAL_STATUS_READ, (busy_low + busy_high) / 2.0, placed, data);
+      if (data[0])
+        busy_high = smallest(busy_high, placed);
+      else
+        busy_low = largest(busy_low, placed);
+    end
+    for (int step = 0; scale_high - scale_low > READ_RESOLUTION; step++) begin
+      if (step == SEARCH_LIMIT) begin
+        fail($sformatf("scale write not placed in %0d trials", SEARCH_LIMIT));
+        return;
+      end
+      placed_trial(TRIAL_SCALE_READ, (scale_low + scale_high) / 2.0, placed, data);
+      if (data != 32'h0 && data != 32'h0000_FFFF)
+        fail($sformatf("SCALE 0x%08h in the scan, expected 0 or the floor 0x0000ffff", data));
+      if (data != 32'h0)
+        scale_high = smallest(scale_high, placed);
+      else
+        scale_low = largest(scale_low, placed);
+    end
+
+    // Both read edges lie a whole number of core cycles apart
+    cycles      = ((scale_low + scale_high) - (busy_low + busy_high)) / 2.0 / core_edge_period;
+    scale_edges = int'(cycles);
+    if (cycles - scale_edges > 0.3 || scale_edges - cycles > 0.3)
+      fail($sformatf("SCALE and busy read edges %0.2f core cycles apart", cycles));
+
+    // Halving with placed CTRL writes
+    for (int step = 0; write_high - write_low > WRITE_RESOLUTION; step++) begin
+      if (step == SEARCH_LIMIT) begin
+        fail($sformatf("write delay not placed in %0d trials", SEARCH_LIMIT));
+        return;
+      end
+      write_delay_trial();
+    end
+
+    read_same  = (scale_low + scale_high) / 2.0 - core_edge_period / 2.0;
+    write_same = (scale_edges - 0.5) * core_edge_period - (write_low + write_high) / 2.0;
+    $display("busy read edge %0.3f to %0.3f ns, SCALE read edge %0.3f to %0.3f ns, %0d core cycles apart",
+             busy_low, busy_high, scale_low, scale_high, scale_edges);
+    $display("write delay %0.3f to %0.3f ns; same-cycle read at %0.3f ns, write at %0.3f ns",
+             write_low, write_high, read_same, write_same);
+
+    // STATUS read in the cycle of the scale write and in the next
+    placed_trial(TRIAL_STATUS_READ, read_same, placed, data);
+    if (data != (STATUS_BUSY | STATUS_FULL))
+      fail($sformatf("STATUS read in the core cycle in which SCALE is written: 0x%08h, expected 0x%08h",
+                     data, STATUS_BUSY | STATUS_FULL));
+    floor_trial_status(1'b1, "STATUS after the scale write");
+    placed_trial(TRIAL_STATUS_READ, read_same + core_edge_period, placed, data);
+    if (data != (STATUS_BUSY | STATUS_FULL | STATUS_FLOOR_HIT))
+      fail($sformatf("STATUS read one core cycle after SCALE is written: 0x%08h, expected 0x%08h",
+                     data, STATUS_BUSY | STATUS_FULL | STATUS_FLOOR_HIT));
+
+    // Clear after, before and in the cycle of the scale write
+    placed_trial(TRIAL_CLEAR, write_same + core_edge_period, placed, data);
+    floor_trial_status(1'b0, "STATUS after a floor_hit clear one core cycle after the scale write");
+    placed_trial(TRIAL_CLEAR, write_same - core_edge_period, placed, data);
+    floor_trial_status(1'b1, "STATUS after a floor_hit clear one core cycle before the scale write");
+    placed_trial(TRIAL_CLEAR, write_same, placed, data);
+    floor_trial_status(1'b1, "STATUS after a floor_hit clear in the core cycle in which SCALE is written");
+
+    // Core reset with the flag set
+    core_reset_in_cycle();
+    write_after_core_reset(ADDR_LAMBDA, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset with floor_hit set");
+  endtask
+
+  // ==========================================================================
   // Watchdog and test selection
   // ==========================================================================
   initial begin
@@ -1947,6 +2458,11 @@
       "core_reset":   test_core_reset();
       "ahb_reset":    test_ahb_reset();
       "both_resets":  test_both_resets();
+      "floor_hit":    begin
+        power_up();
+        wait_tpl_ready();
+        test_floor_hit();
+      end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(10);
