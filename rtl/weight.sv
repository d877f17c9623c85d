// ============================================================================
// weight.sv : weight table, weight index and weighted vector
// ============================================================================
module weight (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wt_wr_en,
  input  logic [5:0]       wt_wr_index,
  input  logic [15:0]      wt_wr_data,
  input  logic [5:0]       wt_rd_index,
  output logic [15:0]      wt_rd_data,

  input  logic [23:0]      recip,
  input  logic             issue,
  input  logic [1:0]       issue_quarter,
  input  logic [3:0][63:0] record_lo,
  input  logic [3:0][31:0] record_hi,
  input  logic [3:0][15:0] error_rd,

  output logic             pixel_valid,
  output logic [6:0][15:0] weighted,
  output logic [6:0][15:0] vector,
  output logic             busy
);

  logic [63:0][15:0] weight_table;

  logic [9:1]        stage;
  logic [1:0]        quarter_d1;
  logic [1:0]        quarter_d2;
  logic [1:0]        quarter_d3;
  logic [1:0]        quarter_d4;
  logic [1:0]        quarter_d5;

  logic [11:0]       magnitude;
  logic [23:0]       index_low;
  logic [23:0]       index_high;
  logic [15:0]       weight_value;
  logic [6:0][15:0]  vector_hold;
  logic [23:0]       partial_low_a;
  logic [23:0]       partial_high_a;
  logic [23:0]       partial_low_b;
  logic [23:0]       partial_high_b;
  logic [5:0][15:0]  weighted_early;

  logic [6:0][15:0]  vector_select;
  logic [15:0]       error_select;
  logic [11:0]       magnitude_select;
  logic [23:0]       index_sum;
  logic [5:0]        index;
  logic [15:0]       factor_a;
  logic [15:0]       factor_b;
  logic [31:0]       product_a;
  logic [31:0]       product_b;
  logic [15:0]       weighted_a;
  logic [15:0]       weighted_b;

  // ---------------------------------------------------------------------------
  // Weight table
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_table <= {64{16'hFFFF}};
    end else if (wt_wr_en) begin
      weight_table[wt_wr_index] <= wt_wr_data;
    end
  end

  assign wt_rd_data = weight_table[wt_rd_index];

  // ---------------------------------------------------------------------------
  // Pixel stages
  // ---------------------------------------------------------------------------
  // Reads of the pixel records are issued no closer than four cycles apart,
  // so the read registers and every stage register below hold one pixel for
  // the four cycles that their consumers need.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '0;
      quarter_d1 <= '0;
      quarter_d2 <= '0;
      quarter_d3 <= '0;
      quarter_d4 <= '0;
      quarter_d5 <= '0;
    end else begin
      stage      <= {stage[8:1], issue};
      quarter_d1 <= issue_quarter;
      quarter_d2 <= quarter_d1;
      quarter_d3 <= quarter_d2;
      quarter_d4 <= quarter_d3;
      quarter_d5 <= quarter_d4;
    end
  end

  // ---------------------------------------------------------------------------
  // Error magnitude
  // ---------------------------------------------------------------------------
  assign error_select     = error_rd[quarter_d2];
  assign magnitude_select = error_select[15] ? 12'(-error_select) : error_select[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (stage[2]) begin
      magnitude <= magnitude_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight index and lookup
  // ---------------------------------------------------------------------------
  // The index product is split at bit 12 of the reciprocal, and the halves
  // are added in the lookup cycle. Only bits 35:18 of the product are kept.
  assign index_sum = index_high + {12'd0, index_low[23:12]};
  assign index     = (|index_sum[23:12]) ? 6'd63 : index_sum[11:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_low    <= '0;
      index_high   <= '0;
      weight_value <= '0;
    end else begin
      if (stage[3]) begin
        index_low  <= magnitude * recip[11:0];
        index_high <= magnitude * recip[23:12];
      end
      if (stage[4]) begin
        weight_value <= weight_table[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vector select
  // ---------------------------------------------------------------------------
  // The vector is taken from the read registers three cycles after the error,
  // while they still hold the same pixel, and feeds the first products
  // directly.
  always_comb begin
    vector_select[0] = record_lo[quarter_d5][15:0];
    vector_select[1] = record_lo[quarter_d5][31:16];
    vector_select[2] = record_lo[quarter_d5][47:32];
    vector_select[3] = record_lo[quarter_d5][63:48];
    vector_select[4] = record_hi[quarter_d5][15:0];
    vector_select[5] = record_hi[quarter_d5][31:16];
    vector_select[6] = error_rd[quarter_d5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_hold <= '0;
    end else if (stage[5]) begin
      vector_hold <= vector_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted values, two a cycle
  // ---------------------------------------------------------------------------
  always_comb begin
    factor_a = vector_select[0];
    factor_b = vector_select[1];
    if (stage[6]) begin
      factor_a = vector_hold[2];
      factor_b = vector_hold[3];
    end else if (stage[7]) begin
      factor_a = vector_hold[4];
      factor_b = vector_hold[5];
    end else if (stage[8]) begin
      factor_a = vector_hold[6];
      factor_b = vector_hold[5];
    end
  end

  // Each product is formed over two cycles from the two bytes of the factor,
  // because a whole 17x16 product does not fit one cycle at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_a  <= '0;
      partial_high_a <= '0;
      partial_low_b  <= '0;
      partial_high_b <= '0;
    end else begin
      partial_low_a  <= weight_value * factor_a[7:0];
      partial_high_a <= 24'($signed({1'b0, weight_value}) * $signed(factor_a[15:8]));
      partial_low_b  <= weight_value * factor_b[7:0];
      partial_high_b <= 24'($signed({1'b0, weight_value}) * $signed(factor_b[15:8]));
    end
  end

  assign product_a  = {partial_high_a, 8'd0} + {8'd0, partial_low_a};
  assign product_b  = {partial_high_b, 8'd0} + {8'd0, partial_low_b};
  assign weighted_a = product_a[31:16];
  assign weighted_b = product_b[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_early <= '0;
    end else begin
      if (stage[6]) begin
        weighted_early[0] <= weighted_a;
        weighted_early[1] <= weighted_b;
      end
      if (stage[7]) begin
        weighted_early[2] <= weighted_a;
        weighted_early[3] <= weighted_b;
      end
      if (stage[8]) begin
        weighted_early[4] <= weighted_a;
        weighted_early[5] <= weighted_b;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-over to the accumulator array
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      weighted    <= '0;
      vector      <= '0;
    end else begin
      pixel_valid <= stage[9];
      if (stage[9]) begin
        weighted[5:0] <= weighted_early;
        weighted[6]   <= weighted_a;
        vector        <= vector_hold;
      end
    end
  end

  assign busy = (|stage) | pixel_valid;

endmodule
