// ============================================================================
// err_hist.sv : pass 1 error and histogram update
// ============================================================================
module err_hist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hist_bank,

  input  logic             sample_accept,
  input  logic [11:0]      sample_data,
  input  logic [10:0]      sample_index,
  input  logic [3:0][11:0] template_rd,

  input  logic             clear_start,
  output logic             clear_busy,
  output logic             busy,

  output logic             err_wr_en,
  output logic [10:0]      err_wr_pixel,
  output logic [15:0]      err_wr_data,

  input  logic [1:0][15:0] hist_rd,
  output logic [1:0]       hist_a_read,
  output logic [8:0]       hist_a_addr,
  output logic [1:0]       hist_b_write,
  output logic [1:0][8:0]  hist_b_addr,
  output logic [1:0][15:0] hist_b_data
);

  logic        s0_valid;
  logic [11:0] s0_sample;
  logic [10:0] s0_pixel;
  logic        s1_valid;
  logic [11:0] s1_sample;
  logic [10:0] s1_pixel;
  logic        s2_valid;
  logic [11:0] s2_sample;
  logic [10:0] s2_pixel;
  logic        s3_valid;
  logic [15:0] s3_error;
  logic [8:0]  s3_bin;
  logic [10:0] s3_pixel;
  logic        s4_valid;
  logic [8:0]  s4_bin;
  logic        s5_valid;
  logic [8:0]  s5_bin;

  logic        w1_valid;
  logic [8:0]  w1_bin;
  logic [15:0] w1_count;
  logic        w2_valid;
  logic [8:0]  w2_bin;
  logic [15:0] w2_count;

  logic        clear_bank;
  logic [8:0]  clear_addr;

  logic [11:0] template_sample;
  logic [15:0] error;
  logic [11:0] magnitude;
  logic [15:0] count_base;
  logic [15:0] count_next;

  // ---------------------------------------------------------------------------
  // Sample pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s0_sample <= '0;
      s0_pixel  <= '0;
      s1_valid  <= 1'b0;
      s1_sample <= '0;
      s1_pixel  <= '0;
      s2_valid  <= 1'b0;
      s2_sample <= '0;
      s2_pixel  <= '0;
    end else begin
      s0_valid <= sample_accept;
      if (sample_accept) begin
        s0_sample <= sample_data;
        s0_pixel  <= sample_index;
      end
      s1_valid  <= s0_valid;
      s1_sample <= s0_sample;
      s1_pixel  <= s0_pixel;
      s2_valid  <= s1_valid;
      s2_sample <= s1_sample;
      s2_pixel  <= s1_pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Error and bin
  // ---------------------------------------------------------------------------
  assign template_sample = template_rd[s2_pixel[10:9]];
  assign error           = {4'd0, s2_sample} - {4'd0, template_sample};
  assign magnitude       = error[15] ? 12'(-error) : error[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_error <= '0;
      s3_bin   <= '0;
      s3_pixel <= '0;
      s4_valid <= 1'b0;
      s4_bin   <= '0;
      s5_valid <= 1'b0;
      s5_bin   <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_error <= error;
        s3_bin   <= magnitude[11:3];
        s3_pixel <= s2_pixel;
      end
      s4_valid <= s3_valid;
      s4_bin   <= s3_bin;
      s5_valid <= s4_valid;
      s5_bin   <= s4_bin;
    end
  end

  assign err_wr_en    = s3_valid;
  assign err_wr_pixel = s3_pixel;
  assign err_wr_data  = s3_error;

  // ---------------------------------------------------------------------------
  // Histogram increment
  // ---------------------------------------------------------------------------
  // The read of s5_bin was taken two cycles ago, so it misses the writes of
  // the last two cycles. Those are forwarded, the newer one first, and a read
  // that met a write of its own bin is never used.
  always_comb begin
    if (w1_valid && w1_bin == s5_bin) begin
      count_base = w1_count;
    end else if (w2_valid && w2_bin == s5_bin) begin
      count_base = w2_count;
    end else begin
      count_base = hist_rd[hist_bank];
    end
  end

  assign count_next = count_base + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_bin   <= '0;
      w1_count <= '0;
      w2_valid <= 1'b0;
      w2_bin   <= '0;
      w2_count <= '0;
    end else begin
      w1_valid <= s5_valid;
      w1_bin   <= s5_bin;
      w1_count <= count_next;
      w2_valid <= w1_valid;
      w2_bin   <= w1_bin;
      w2_count <= w1_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle bank clear
  // ---------------------------------------------------------------------------
  // Reset starts the clear of bank 0, which the first iteration builds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_bank <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_bank <= ~hist_bank;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Histogram ports
  // ---------------------------------------------------------------------------
  assign hist_a_addr = s3_bin;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      hist_a_read[bank] = s3_valid & (hist_bank == 1'(bank));
      if (clear_busy && clear_bank == 1'(bank)) begin
        hist_b_write[bank] = 1'b1;
        hist_b_addr[bank]  = clear_addr;
        hist_b_data[bank]  = '0;
      end else begin
        hist_b_write[bank] = s5_valid & (hist_bank == 1'(bank));
        hist_b_addr[bank]  = s5_bin;
        hist_b_data[bank]  = count_next;
      end
    end
  end

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid;

endmodule
