// ============================================================================
// reg_file.sv : core-domain control and status registers
// ============================================================================

module reg_file (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        access,
  input  logic [7:0]  address,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,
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

  // Word offsets in the register page
  localparam logic [5:0] OFFSET_CTRL        = 6'd1;
  localparam logic [5:0] OFFSET_STATUS      = 6'd2;
  localparam logic [5:0] OFFSET_SCALE_FLOOR = 6'd3;
  localparam logic [5:0] OFFSET_LAMBDA      = 6'd4;
  localparam logic [5:0] OFFSET_PIVOT_FLOOR = 6'd5;
  localparam logic [5:0] OFFSET_ITERATIONS  = 6'd6;
  localparam logic [5:0] OFFSET_MEDIAN      = 6'd8;
  localparam logic [5:0] OFFSET_SCALE       = 6'd9;
  localparam logic [5:0] OFFSET_RECIPROCAL  = 6'd10;
  localparam logic [5:0] OFFSET_EXPONENT    = 6'd11;

  logic        singular;
  logic [15:0] iterations;
  logic        acc_wait;

  // ------------------------------------------------------------------------
  // Decode and guard
  // ------------------------------------------------------------------------

  logic       page_registers;
  logic       page_accumulators;
  logic       page_weights;
  logic [5:0] offset;
  logic       select_ctrl;
  logic       select_status;
  logic       select_scale_floor;
  logic       select_lambda;
  logic       select_pivot_floor;
  logic       config_open;
  logic       config_target;
  logic       write_error;
  logic       read_error;
  logic       write_enable;

  assign page_registers     = (address[7:6] == 2'b00);
  assign page_accumulators  = (address[7:6] == 2'b01);
  assign page_weights       = (address[7:6] == 2'b10);
  assign offset             = address[5:0];
  assign select_ctrl        = page_registers && (offset == OFFSET_CTRL);
  assign select_status      = page_registers && (offset == OFFSET_STATUS);
  assign select_scale_floor = page_registers && (offset == OFFSET_SCALE_FLOOR);
  assign select_lambda      = page_registers && (offset == OFFSET_LAMBDA);
  assign select_pivot_floor = page_registers && (offset == OFFSET_PIVOT_FLOOR);

  assign config_open   = !cfg_enable && !busy;
  assign config_target = select_scale_floor || select_lambda || select_pivot_floor || page_weights;
  assign write_error   = write && config_target && !config_open;
  assign read_error    = !write && page_accumulators && busy;
  assign error         = access && (write_error || read_error);
  assign write_enable  = access && write && !write_error;

  // ------------------------------------------------------------------------
  // Weight table and accumulator ports
  // ------------------------------------------------------------------------

  assign wt_wr_en     = write_enable && page_weights;
  assign wt_wr_index  = offset;
  assign wt_wr_data   = wdata[15:0];
  assign wt_rd_index  = offset;
  assign acc_rd_en    = access && !write && page_accumulators && !busy;
  assign acc_rd_index = address[5:1];

  assign done = (access && !acc_rd_en) || acc_wait;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_scale_floor <= 16'h0008;
      cfg_lambda      <= '0;
      cfg_pivot_floor <= '0;
      singular        <= 1'b0;
      iterations      <= '0;
      acc_wait        <= 1'b0;
    end else begin
      acc_wait <= acc_rd_en;

      if (write_enable && select_ctrl) begin
        cfg_enable <= wdata[0];
      end
      if (write_enable && select_scale_floor) begin
        cfg_scale_floor <= wdata[15:0];
      end
      if (write_enable && select_lambda) begin
        cfg_lambda <= wdata;
      end
      if (write_enable && select_pivot_floor) begin
        cfg_pivot_floor <= wdata;
      end

      // A singular event wins over a clear in the same cycle
      if (singular_set) begin
        singular <= 1'b1;
      end else if (write_enable && select_status && wdata[3]) begin
        singular <= 1'b0;
      end

      if (iteration_done) begin
        iterations <= iterations + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_comb begin
    rdata = '0;
    if (acc_wait) begin
      if (address[0]) begin
        rdata = {{16{acc_rd_data[47]}}, acc_rd_data[47:32]};
      end else begin
        rdata = acc_rd_data[31:0];
      end
    end else if (page_weights) begin
      rdata = {16'd0, wt_rd_data};
    end else if (page_registers) begin
      case (offset)
        OFFSET_CTRL:        rdata = {31'd0, cfg_enable};
        OFFSET_STATUS:      rdata = {28'd0, singular, loading, template_full, busy};
        OFFSET_SCALE_FLOOR: rdata = {16'd0, cfg_scale_floor};
        OFFSET_LAMBDA:      rdata = cfg_lambda;
        OFFSET_PIVOT_FLOOR: rdata = cfg_pivot_floor;
        OFFSET_ITERATIONS:  rdata = {16'd0, iterations};
        OFFSET_MEDIAN:      rdata = {23'd0, stat_median};
        OFFSET_SCALE:       rdata = {16'd0, stat_scale};
        OFFSET_RECIPROCAL:  rdata = {8'd0, stat_recip};
        OFFSET_EXPONENT:    rdata = {27'd0, stat_exponent};
        default:            rdata = '0;
      endcase
    end
  end

endmodule
