// ============================================================================
// median_scale.sv : histogram median, robust scale and reciprocal
// ============================================================================
module median_scale (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             hist_bank,
  input  logic [15:0]      scale_floor,

  input  logic [1:0][15:0] hist_rd_a,
  input  logic [1:0][15:0] hist_rd_b,
  output logic [1:0]       hist_read,
  output logic [8:0]       hist_addr_a,
  output logic [8:0]       hist_addr_b,

  output logic             done,
  output logic [8:0]       median,
  output logic [15:0]      scale,
  output logic [23:0]      recip
);

  localparam logic [12:0] SIGMA_GAIN = 13'd6073;
  localparam logic [16:0] HALF_COUNT = 17'd1024;

  logic        scan_active;
  logic [7:0]  scan_pair;
  logic        pair_valid_d1;
  logic [7:0]  pair_d1;
  logic        pair_valid_d2;
  logic [7:0]  pair_d2;
  logic        pair_valid_d3;
  logic [7:0]  pair_d3;
  logic [15:0] even_count;
  logic [16:0] pair_count;

  logic [16:0] running;
  logic        found;
  logic [8:0]  median_bin;

  logic        product_step;
  logic        scale_step;
  logic [24:0] product;
  logic [15:0] scale_work;

  logic        divide_active;
  logic [4:0]  divide_count;
  logic [15:0] remainder;
  logic [24:0] quotient;
  logic        finish;

  logic [15:0] even_select;
  logic [15:0] odd_select;
  logic [16:0] count_low;
  logic [16:0] count_high;
  logic [15:0] scale_raw;
  logic [15:0] scale_limit;
  logic [16:0] trial;
  logic        trial_fits;

  // ---------------------------------------------------------------------------
  // Bin pair reads
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active   <= 1'b0;
      scan_pair     <= '0;
      pair_valid_d1 <= 1'b0;
      pair_d1       <= '0;
      pair_valid_d2 <= 1'b0;
      pair_d2       <= '0;
    end else begin
      if (start) begin
        scan_active <= 1'b1;
        scan_pair   <= '0;
      end else if (scan_active) begin
        scan_pair <= scan_pair + 8'd1;
        if (scan_pair == 8'd255) begin
          scan_active <= 1'b0;
        end
      end
      pair_valid_d1 <= scan_active;
      pair_d1       <= scan_pair;
      pair_valid_d2 <= pair_valid_d1;
      pair_d2       <= pair_d1;
    end
  end

  assign hist_read[0] = scan_active & ~hist_bank;
  assign hist_read[1] = scan_active & hist_bank;
  assign hist_addr_a  = {scan_pair, 1'b0};
  assign hist_addr_b  = {scan_pair, 1'b1};

  // ---------------------------------------------------------------------------
  // Pair sum
  // ---------------------------------------------------------------------------
  // The pair is summed a cycle ahead, so the running count takes two adds side
  // by side instead of two in series.
  assign even_select = hist_rd_a[hist_bank];
  assign odd_select  = hist_rd_b[hist_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_d3 <= 1'b0;
      pair_d3       <= '0;
      even_count    <= '0;
      pair_count    <= '0;
    end else begin
      pair_valid_d3 <= pair_valid_d2;
      pair_d3       <= pair_d2;
      even_count    <= even_select;
      pair_count    <= {1'b0, even_select} + {1'b0, odd_select};
    end
  end

  // ---------------------------------------------------------------------------
  // Running count and median bin
  // ---------------------------------------------------------------------------
  assign count_low  = running + {1'b0, even_count};
  assign count_high = running + pair_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= '0;
      found      <= 1'b0;
      median_bin <= '0;
    end else if (start) begin
      running    <= '0;
      found      <= 1'b0;
      median_bin <= '0;
    end else if (pair_valid_d3) begin
      running <= count_high;
      if (!found && count_low >= HALF_COUNT) begin
        found      <= 1'b1;
        median_bin <= {pair_d3, 1'b0};
      end else if (!found && count_high >= HALF_COUNT) begin
        found      <= 1'b1;
        median_bin <= {pair_d3, 1'b1};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scale at the bin centre
  // ---------------------------------------------------------------------------
  assign scale_raw   = 16'((product + 25'd256) >> 9);
  assign scale_limit = (scale_floor > 16'd1) ? scale_floor : 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= 1'b0;
      scale_step   <= 1'b0;
      product      <= '0;
      scale_work   <= 16'd1;
    end else begin
      product_step <= pair_valid_d3 & (pair_d3 == 8'd255);
      scale_step   <= product_step;
      if (product_step) begin
        product <= {10'd0, median_bin, 3'd4} * {12'd0, SIGMA_GAIN};
      end
      if (scale_step) begin
        scale_work <= (scale_raw > scale_limit) ? scale_raw : scale_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal by restoring division
  // ---------------------------------------------------------------------------
  // The dividend is 2^24, so its only set bit enters on the first step.
  assign trial      = {remainder, divide_count == 5'd24};
  assign trial_fits = trial >= {1'b0, scale_work};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active <= 1'b0;
      divide_count  <= '0;
      remainder     <= '0;
      quotient      <= '0;
      finish        <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (scale_step) begin
        divide_active <= 1'b1;
        divide_count  <= 5'd24;
        remainder     <= '0;
        quotient      <= '0;
      end else if (divide_active) begin
        if (trial_fits) begin
          remainder <= 16'(trial - {1'b0, scale_work});
        end else begin
          remainder <= trial[15:0];
        end
        quotient     <= {quotient[23:0], trial_fits};
        divide_count <= divide_count - 5'd1;
        if (divide_count == '0) begin
          divide_active <= 1'b0;
          finish        <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done   <= 1'b0;
      median <= '0;
      scale  <= '0;
      recip  <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        median <= median_bin;
        scale  <= scale_work;
        recip  <= quotient[24] ? 24'hFFFFFF : quotient[23:0];
      end
    end
  end

endmodule
