// ============================================================================
// ahb_regs.sv : AHB-Lite registers and clock-domain bridge
// ============================================================================

module ahb_regs (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        cfg_enable,
  output logic [15:0] cfg_scale_floor,
  output logic [31:0] cfg_lambda,
  output logic [31:0] cfg_pivot_floor,
  output logic        wt_wr_en,
  output logic [5:0]  wt_wr_index,
  output logic [15:0] wt_wr_data,
  output logic [5:0]  wt_rd_index,
  input  logic [15:0] wt_rd_data,
  output logic        acc_rd_en,
  output logic [4:0]  acc_rd_index,
  input  logic [47:0] acc_rd_data,
  input  logic        busy,
  input  logic        template_full,
  input  logic        loading,
  input  logic        singular_set,
  input  logic        iteration_done,
  input  logic [8:0]  stat_median,
  input  logic [15:0] stat_scale,
  input  logic [23:0] stat_recip,
  input  logic [4:0]  stat_exponent
);

  // Bridge crossing
  logic        req;
  logic [7:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] hold_rdata;
  logic        hold_error;

  // Core-side access
  logic        access;
  logic [7:0]  address;
  logic        write;
  logic [31:0] wdata;
  logic        done;
  logic [31:0] rdata;
  logic        error;

  ahb_slave u_slave (
    .ahb_clk      (ahb_clk),
    .ahb_rst_n    (ahb_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .req          (req),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .ack          (ack),
    .hold_rdata   (hold_rdata),
    .hold_error   (hold_error)
  );

  bridge_core u_bridge (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .req          (req),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .ack          (ack),
    .hold_rdata   (hold_rdata),
    .hold_error   (hold_error),
    .access       (access),
    .address      (address),
    .write        (write),
    .wdata        (wdata),
    .done         (done),
    .rdata        (rdata),
    .error        (error)
  );

  reg_file u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .access          (access),
    .address         (address),
    .write           (write),
    .wdata           (wdata),
    .done            (done),
    .rdata           (rdata),
    .error           (error),
    .cfg_enable      (cfg_enable),
    .cfg_scale_floor (cfg_scale_floor),
    .cfg_lambda      (cfg_lambda),
    .cfg_pivot_floor (cfg_pivot_floor),
    .wt_wr_en        (wt_wr_en),
    .wt_wr_index     (wt_wr_index),
    .wt_wr_data      (wt_wr_data),
    .wt_rd_index     (wt_rd_index),
    .wt_rd_data      (wt_rd_data),
    .acc_rd_en       (acc_rd_en),
    .acc_rd_index    (acc_rd_index),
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
