// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 8.695;
  localparam real AHB_PERIOD   = 12.5;
  localparam int  CHECK_CYCLES = 700;

  // ==========================================================================
  // Ports
  // ==========================================================================
  // Every input other than the clocks, the resets and the two mode pins
  // starts unknown. The mode pins are held at their mission values, because
  // the functional mode fixes them by case analysis.
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         smp_valid  = 1'bx;
  wire          smp_ready;
  logic [11:0]  smp_data   = 'x;
  wire          upd_valid;
  logic         upd_ready  = 1'bx;
  wire  [143:0] upd_param;
  wire  [15:0]  upd_scale;
  wire  [15:0]  upd_residual;
  logic         tpl_valid  = 1'bx;
  wire          tpl_ready;
  logic [127:0] tpl_data   = 'x;
  logic         ahb_clk    = 1'b0;
  logic         ahb_rst_n  = 1'b1;
  logic         hsel       = 1'bx;
  logic [11:0]  haddr      = 'x;
  logic [1:0]   htrans     = 'x;
  logic         hwrite     = 1'bx;
  logic [2:0]   hsize      = 'x;
  logic [2:0]   hburst     = 'x;
  logic [3:0]   hprot      = 'x;
  logic         hmastlock  = 1'bx;
  logic         hready     = 1'bx;
  logic [31:0]  hwdata     = 'x;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = 'x;
  wire  [7:0]   scan_out;

  aligner dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_param    (upd_param),
    .upd_scale    (upd_scale),
    .upd_residual (upd_residual),
    .tpl_valid    (tpl_valid),
    .tpl_ready    (tpl_ready),
    .tpl_data     (tpl_data),
    .ahb_clk      (ahb_clk),
    .ahb_rst_n    (ahb_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;
  end

  // ==========================================================================
  // Reset, then idle handshakes with unknown data
  // ==========================================================================
  wire [4:0] control = {smp_ready, tpl_ready, upd_valid, hreadyout, hresp};
  bit        checking = 1'b0;
  int        errors   = 0;

  initial begin
    #1.0;
    core_rst_n = 1'b0;
    ahb_rst_n  = 1'b0;
    repeat (8) @(posedge core_clk);
    @(posedge ahb_clk);
    ahb_rst_n <= 1'b1;
    #2.0;
    core_rst_n = 1'b1;

    // Valids and selects go inactive at release, data stays unknown
    smp_valid = 1'b0;
    tpl_valid = 1'b0;
    upd_ready = 1'b0;
    hsel      = 1'b0;
    htrans    = 2'b00;
    hready    = 1'b1;
    checking  = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d unknown control outputs after reset", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Control outputs known in every cycle after reset
  // ==========================================================================
  always @(negedge core_clk or negedge ahb_clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 10)
        $display("[%0.3f ns] ERROR control outputs unknown: smp_ready %b tpl_ready %b upd_valid %b hreadyout %b hresp %b",
                 $realtime, smp_ready, tpl_ready, upd_valid, hreadyout, hresp);
    end
  end

endmodule
