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

  logic [10:1]       stage;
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
  logic [15:0]       factor_a;
  logic [15:0]       factor_b;
  logic [23:0]       partial_low_a;
  logic [23:0]       partial_high_a;
  logic [23:0]       partial_low_b;
  logic [23:0]       partial_high_b;
  logic [15:0]       weighted_a;
  logic [15:0]       weighted_b;
  logic [3:0][15:0]  weighted_early;

  logic [6:0][15:0]  vector_select;
  logic [3:0][15:0]  early_select;
  logic [15:0]       error_select;
  logic [11:0]       magnitude_select;
  logic [23:0]       index_sum;
  logic [5:0]        index;
  logic [15:0]       factor_a_next;
  logic [15:0]       factor_b_next;
  logic [31:0]       product_a;
  logic [31:0]       product_b;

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
      stage      <= {stage[9:1], issue};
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
  // The vector is held from the read registers three cycles after the error,
  // while they still hold the same pixel. The first two factor pairs are
  // taken from the read registers one and two cycles earlier still.
  always_comb begin
    vector_select[0] = record_lo[quarter_d5][15:0];
    vector_select[1] = record_lo[quarter_d5][31:16];
    vector_select[2] = record_lo[quarter_d5][47:32];
    vector_select[3] = record_lo[quarter_d5][63:48];
    vector_select[4] = record_hi[quarter_d5][15:0];
    vector_select[5] = record_hi[quarter_d5][31:16];
    vector_select[6] = error_rd[quarter_d5];
  end

  assign early_select[0] = record_lo[quarter_d4][15:0];
  assign early_select[1] = record_lo[quarter_d4][31:16];
  assign early_select[2] = record_lo[quarter_d5][47:32];
  assign early_select[3] = record_lo[quarter_d5][63:48];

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
  // Factor pairs are registered, so that the read bus and its selects stay
  // out of the products.
  always_comb begin
    factor_a_next = vector_hold[6];
    factor_b_next = vector_hold[5];
    if (stage[4]) begin
      factor_a_next = early_select[0];
      factor_b_next = early_select[1];
    end else if (stage[5]) begin
      factor_a_next = early_select[2];
      factor_b_next = early_select[3];
    end else if (stage[6]) begin
      factor_a_next = vector_hold[4];
      factor_b_next = vector_hold[5];
    end
  end

  // Each product is formed over two cycles from the two bytes of the factor,
  // because a whole 17x16 product does not fit one cycle at the slow corner.
  // The sum of the two partial products has a register of its own.
  assign product_a = {partial_high_a, 8'd0} + {8'd0, partial_low_a};
  assign product_b = {partial_high_b, 8'd0} + {8'd0, partial_low_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a       <= '0;
      factor_b       <= '0;
      partial_low_a  <= '0;
      partial_high_a <= '0;
      partial_low_b  <= '0;
      partial_high_b <= '0;
      weighted_a     <= '0;
      weighted_b     <= '0;
    end else begin
      factor_a       <= factor_a_next;
      factor_b       <= factor_b_next;
      partial_low_a  <= weight_value * factor_a[7:0];
      partial_high_a <= 24'($signed({1'b0, weight_value}) * $signed(factor_a[15:8]));
      partial_low_b  <= weight_value * factor_b[7:0];
      partial_high_b <= 24'($signed({1'b0, weight_value}) * $signed(factor_b[15:8]));
      weighted_a     <= product_a[31:16];
      weighted_b     <= product_b[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_early <= '0;
    end else begin
      if (stage[7]) begin
        weighted_early[0] <= weighted_a;
        weighted_early[1] <= weighted_b;
      end
      if (stage[8]) begin
        weighted_early[2] <= weighted_a;
        weighted_early[3] <= weighted_b;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-over to the accumulator array
  // ---------------------------------------------------------------------------
  // The last weighted value follows one cycle after the others. The array
  // reads it only for term 27, in the last cycle of its pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      weighted    <= '0;
      vector      <= '0;
    end else begin
      pixel_valid <= stage[9];
      if (stage[9]) begin
        weighted[3:0] <= weighted_early;
        weighted[4]   <= weighted_a;
        weighted[5]   <= weighted_b;
        vector        <= vector_hold;
      end
      if (stage[10]) begin
        weighted[6] <= weighted_a;
      end
    end
  end

  assign busy = (|stage) | pixel_valid;

endmodule
