// ============================================================================
// aligner.sv : robust image aligner top level
// ============================================================================
module aligner #(
  parameter int MAC_CELLS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [11:0]  smp_data,

  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [143:0] upd_param,
  output logic [15:0]  upd_scale,
  output logic [15:0]  upd_residual,

  input  logic         tpl_valid,
  output logic         tpl_ready,
  input  logic [127:0] tpl_data,

  input  logic         ahb_clk,
  input  logic         ahb_rst_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CYCLES = (28 + MAC_CELLS - 1) / MAC_CELLS;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                rst_n;

  logic                cfg_enable;
  logic [15:0]         cfg_scale_floor;
  logic [31:0]         cfg_lambda;
  logic [31:0]         cfg_pivot_floor;
  logic                wt_wr_en;
  logic [5:0]          wt_wr_index;
  logic [15:0]         wt_wr_data;
  logic [5:0]          wt_rd_index;
  logic [15:0]         wt_rd_data;

  logic                rec_write;
  logic                rec_read_lo;
  logic                rec_read_hi;
  logic                err_read;
  logic [10:0]         rec_pixel;
  logic [127:0]        rec_wdata;

  logic                sample_accept;
  logic [10:0]         sample_index;
  logic                clear_start;
  logic                clear_busy;
  logic                pass1_busy;
  logic                hist_bank;
  logic                median_start;
  logic                median_done;
  logic                mac_clear;
  logic                weight_busy;
  logic                mac_busy;
  logic                solver_start;
  logic                solver_finishing;
  logic                solver_done;
  logic                solver_singular;
  logic                busy;
  logic                template_full;
  logic                loading;
  logic                singular_set;
  logic                iteration_done;

  logic                err_wr_en;
  logic [10:0]         err_wr_pixel;
  logic [15:0]         err_wr_data;
  logic [1:0]          pass1_a_read;
  logic [8:0]          pass1_a_addr;
  logic [1:0]          pass1_b_write;
  logic [1:0][8:0]     pass1_b_addr;
  logic [1:0][15:0]    pass1_b_data;
  logic [1:0]          scan_read;
  logic [8:0]          scan_addr_a;
  logic [8:0]          scan_addr_b;

  logic [8:0]          stat_median;
  logic [15:0]         stat_scale;
  logic [23:0]         stat_recip;
  logic [4:0]          stat_exponent;

  logic                pixel_valid;
  logic [6:0][15:0]    weighted;
  logic [6:0][15:0]    vector;

  logic                solver_rd_en;
  logic [4:0]          solver_rd_index;
  logic                host_rd_en;
  logic [4:0]          host_rd_index;
  logic                acc_rd_en;
  logic [4:0]          acc_rd_index;
  logic [47:0]         acc_rd_data;
  logic                exponent_valid;

  logic [3:0]          record_clk;
  logic [3:0]          record_access;
  logic [3:0]          record_read;
  logic [3:0]          record_read_d;
  logic [3:0][63:0]    record_lo_dout;
  logic [3:0][63:0]    record_hi_dout;
  logic [3:0][63:0]    record_lo_rd;
  logic [3:0][63:0]    record_hi_rd;
  logic [3:0][11:0]    template_rd;
  logic [3:0][31:0]    gradient_hi_rd;

  logic [3:0]          error_clk;
  logic [3:0]          error_write;
  logic [3:0]          error_read;
  logic [3:0]          error_read_d;
  logic [3:0][15:0]    error_dout;
  logic [3:0][15:0]    error_rd;

  logic [1:0]          hist_clk;
  logic [1:0]          hist_a_read;
  logic [1:0][8:0]     hist_a_addr;
  logic [1:0]          hist_b_write;
  logic [1:0]          hist_b_read;
  logic [1:0][8:0]     hist_b_addr;
  logic [1:0]          hist_read_d;
  logic [1:0][15:0]    hist_a_dout;
  logic [1:0][15:0]    hist_b_dout;
  logic [1:0][15:0]    hist_rd_a;
  logic [1:0][15:0]    hist_rd_b;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  aligner_ctrl #(
    .CYCLES (CYCLES)
  ) u_ctrl (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .tpl_valid       (tpl_valid),
    .tpl_ready       (tpl_ready),
    .tpl_data        (tpl_data),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_scale       (upd_scale),
    .cfg_enable      (cfg_enable),
    .rec_write       (rec_write),
    .rec_read_lo     (rec_read_lo),
    .rec_read_hi     (rec_read_hi),
    .err_read        (err_read),
    .rec_pixel       (rec_pixel),
    .rec_wdata       (rec_wdata),
    .sample_accept   (sample_accept),
    .sample_index    (sample_index),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .pass1_busy      (pass1_busy),
    .hist_bank       (hist_bank),
    .median_start    (median_start),
    .median_done     (median_done),
    .scale           (stat_scale),
    .mac_clear       (mac_clear),
    .pass2_busy      (weight_busy | mac_busy),
    .solver_start    (solver_start),
    .solver_finishing(solver_finishing),
    .solver_done     (solver_done),
    .solver_singular (solver_singular),
    .busy            (busy),
    .template_full   (template_full),
    .loading         (loading),
    .singular_set    (singular_set),
    .iteration_done  (iteration_done)
  );

  // ---------------------------------------------------------------------------
  // Pixel records
  // ---------------------------------------------------------------------------
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_record
    logic        hit;
    logic [63:0] lo_rd;
    logic [63:0] hi_rd;

    assign hit                    = rec_pixel[10:9] == 2'(quarter);
    assign record_access[quarter] = hit & (rec_write | rec_read_lo | rec_read_hi);
    assign record_read[quarter]   = hit & (rec_read_lo | rec_read_hi);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_read_d[quarter] <= 1'b0;
      end else begin
        record_read_d[quarter] <= record_read[quarter];
      end
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (record_access[quarter] | record_read_d[quarter]),
      .test_enable (scan_en),
      .gclk        (record_clk[quarter])
    );

    sram_sp_512x64 u_lo (
      .clk    (record_clk[quarter]),
      .enable (hit & (rec_write | rec_read_lo)),
      .write  (rec_write),
      .read   (rec_read_lo),
      .addr   (rec_pixel[8:0]),
      .wdata  (rec_wdata[63:0]),
      .rdata  (record_lo_dout[quarter])
    );

    sram_sp_512x64 u_hi (
      .clk    (record_clk[quarter]),
      .enable (hit & (rec_write | rec_read_hi)),
      .write  (rec_write),
      .read   (rec_read_hi),
      .addr   (rec_pixel[8:0]),
      .wdata  (rec_wdata[127:64]),
      .rdata  (record_hi_dout[quarter])
    );

    // Read registers take the macro outputs with no logic in between.
    always_ff @(posedge record_clk[quarter]) begin
      lo_rd <= record_lo_dout[quarter];
      hi_rd <= record_hi_dout[quarter];
    end

    assign record_lo_rd[quarter]   = lo_rd;
    assign record_hi_rd[quarter]   = hi_rd;

    assign template_rd[quarter]    = record_hi_rd[quarter][43:32];
    assign gradient_hi_rd[quarter] = record_hi_rd[quarter][31:0];
  end

  // ---------------------------------------------------------------------------
  // Error banks
  // ---------------------------------------------------------------------------
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_error
    logic [15:0] bank_rd;

    assign error_write[quarter] = err_wr_en & (err_wr_pixel[10:9] == 2'(quarter));
    assign error_read[quarter]  = err_read & (rec_pixel[10:9] == 2'(quarter));

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        error_read_d[quarter] <= 1'b0;
      end else begin
        error_read_d[quarter] <= error_read[quarter];
      end
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (error_write[quarter] | error_read[quarter] | error_read_d[quarter]),
      .test_enable (scan_en),
      .gclk        (error_clk[quarter])
    );

    sram_sp_512x16 u_bank (
      .clk    (error_clk[quarter]),
      .enable (error_write[quarter] | error_read[quarter]),
      .write  (error_write[quarter]),
      .read   (error_read[quarter]),
      .addr   (error_write[quarter] ? err_wr_pixel[8:0] : rec_pixel[8:0]),
      .wdata  (err_wr_data),
      .rdata  (error_dout[quarter])
    );

    always_ff @(posedge error_clk[quarter]) begin
      bank_rd <= error_dout[quarter];
    end

    assign error_rd[quarter] = bank_rd;
  end

  // ---------------------------------------------------------------------------
  // Histogram banks
  // ---------------------------------------------------------------------------
  // Pass 1 reads on port A and writes on port B, the median scan reads both.
  for (genvar bank = 0; bank < 2; bank++) begin : g_hist
    logic [15:0] a_rd;
    logic [15:0] b_rd;

    assign hist_a_read[bank]  = pass1_a_read[bank] | scan_read[bank];
    assign hist_a_addr[bank]  = scan_read[bank] ? scan_addr_a : pass1_a_addr;
    assign hist_b_write[bank] = pass1_b_write[bank];
    assign hist_b_read[bank]  = scan_read[bank];
    assign hist_b_addr[bank]  = scan_read[bank] ? scan_addr_b : pass1_b_addr[bank];

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        hist_read_d[bank] <= 1'b0;
      end else begin
        hist_read_d[bank] <= hist_a_read[bank] | hist_b_read[bank];
      end
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (hist_a_read[bank] | hist_b_write[bank] | hist_b_read[bank] | hist_read_d[bank]),
      .test_enable (scan_en),
      .gclk        (hist_clk[bank])
    );

    sram_tp_512x16 u_bank (
      .clk      (hist_clk[bank]),
      .a_enable (hist_a_read[bank]),
      .a_write  (1'b0),
      .a_read   (hist_a_read[bank]),
      .a_addr   (hist_a_addr[bank]),
      .a_wdata  (16'd0),
      .a_rdata  (hist_a_dout[bank]),
      .b_enable (hist_b_write[bank] | hist_b_read[bank]),
      .b_write  (hist_b_write[bank]),
      .b_read   (hist_b_read[bank]),
      .b_addr   (hist_b_addr[bank]),
      .b_wdata  (pass1_b_data[bank]),
      .b_rdata  (hist_b_dout[bank])
    );

    always_ff @(posedge hist_clk[bank]) begin
      a_rd <= hist_a_dout[bank];
      b_rd <= hist_b_dout[bank];
    end

    assign hist_rd_a[bank] = a_rd;
    assign hist_rd_b[bank] = b_rd;
  end

  // ---------------------------------------------------------------------------
  // Error and histogram
  // ---------------------------------------------------------------------------
  err_hist u_err_hist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .hist_bank     (hist_bank),
    .sample_accept (sample_accept),
    .sample_data   (smp_data),
    .sample_index  (sample_index),
    .template_rd   (template_rd),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .busy          (pass1_busy),
    .err_wr_en     (err_wr_en),
    .err_wr_pixel  (err_wr_pixel),
    .err_wr_data   (err_wr_data),
    .hist_rd       (hist_rd_a),
    .hist_a_read   (pass1_a_read),
    .hist_a_addr   (pass1_a_addr),
    .hist_b_write  (pass1_b_write),
    .hist_b_addr   (pass1_b_addr),
    .hist_b_data   (pass1_b_data)
  );

  // ---------------------------------------------------------------------------
  // Median and scale
  // ---------------------------------------------------------------------------
  median_scale u_median_scale (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (median_start),
    .hist_bank   (hist_bank),
    .scale_floor (cfg_scale_floor),
    .hist_rd_a   (hist_rd_a),
    .hist_rd_b   (hist_rd_b),
    .hist_read   (scan_read),
    .hist_addr_a (scan_addr_a),
    .hist_addr_b (scan_addr_b),
    .done        (median_done),
    .median      (stat_median),
    .scale       (stat_scale),
    .recip       (stat_recip)
  );

  // ---------------------------------------------------------------------------
  // Weight
  // ---------------------------------------------------------------------------
  weight u_weight (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wt_wr_en      (wt_wr_en),
    .wt_wr_index   (wt_wr_index),
    .wt_wr_data    (wt_wr_data),
    .wt_rd_index   (wt_rd_index),
    .wt_rd_data    (wt_rd_data),
    .recip         (stat_recip),
    .issue         (err_read),
    .issue_quarter (rec_pixel[10:9]),
    .record_lo     (record_lo_rd),
    .record_hi     (gradient_hi_rd),
    .error_rd      (error_rd),
    .pixel_valid   (pixel_valid),
    .weighted      (weighted),
    .vector        (vector),
    .busy          (weight_busy)
  );

  // ---------------------------------------------------------------------------
  // Accumulator array
  // ---------------------------------------------------------------------------
  // The solver owns the read port while an iteration runs, the registers
  // otherwise.
  assign acc_rd_en    = busy ? solver_rd_en : host_rd_en;
  assign acc_rd_index = busy ? solver_rd_index : host_rd_index;

  mac_array #(
    .MAC_CELLS (MAC_CELLS)
  ) u_mac_array (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (mac_clear),
    .pixel_valid (pixel_valid),
    .weighted    (weighted),
    .vector      (vector),
    .rd_en       (acc_rd_en),
    .rd_index    (acc_rd_index),
    .rd_data     (acc_rd_data),
    .busy        (mac_busy)
  );

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------
  ldl_solver u_solver (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .start          (solver_start),
    .lambda         (cfg_lambda),
    .pivot_floor    (cfg_pivot_floor),
    .acc_rd_en      (solver_rd_en),
    .acc_rd_index   (solver_rd_index),
    .acc_rd_data    (acc_rd_data),
    .exponent_valid (exponent_valid),
    .exponent       (stat_exponent),
    .finishing      (solver_finishing),
    .done           (solver_done),
    .param          (upd_param),
    .residual       (upd_residual),
    .singular       (solver_singular)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite registers
  // ---------------------------------------------------------------------------
  ahb_regs u_ahb_regs (
    .ahb_clk         (ahb_clk),
    .ahb_rst_n       (ahb_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .test_mode       (test_mode),
    .cfg_enable      (cfg_enable),
    .cfg_scale_floor (cfg_scale_floor),
    .cfg_lambda      (cfg_lambda),
    .cfg_pivot_floor (cfg_pivot_floor),
    .wt_wr_en        (wt_wr_en),
    .wt_wr_index     (wt_wr_index),
    .wt_wr_data      (wt_wr_data),
    .wt_rd_index     (wt_rd_index),
    .wt_rd_data      (wt_rd_data),
    .acc_rd_en       (host_rd_en),
    .acc_rd_index    (host_rd_index),
    .acc_rd_data     (acc_rd_data),
    .busy            (busy),
    .template_full   (template_full),
    .loading         (loading),
    .singular_set    (singular_set),
    .iteration_done  (iteration_done),
    .stat_median     (stat_median),
    .stat_scale      (stat_scale),
    .stat_recip      (stat_recip),
    .stat_exponent   (stat_exponent)
  );

endmodule
