// ============================================================================
// RM_IHPSG13_2P_512x16_c2_bm_bist.sv : two-port 512x16 RAM, unknown on collision
// ============================================================================
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] memory [0:511];

  // ==========================================================================
  // BIST selection
  // ==========================================================================
  wire        a_clk   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_din   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [15:0] a_mask  = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men   = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren   = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr  = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_din   = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [15:0] b_mask  = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // Port access record
  // ==========================================================================
  // Each port notes the time, address and kind of its last access, so that
  // the port whose edge is handled second in a time step can see a
  // collision with the other port in the same cycle.
  realtime    a_time  = -1.0;
  realtime    b_time  = -1.0;
  logic [8:0] a_last_addr;
  logic [8:0] b_last_addr;
  logic       a_last_read;
  logic       a_last_write;
  logic       b_last_read;
  logic       b_last_write;

  // ==========================================================================
  // Port A
  // ==========================================================================
  always @(posedge a_clk) begin
    a_time       = $realtime;
    a_last_addr  = a_addr;
    a_last_read  = a_men && a_ren && !a_wen;
    a_last_write = a_men && a_wen;

    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_mask) | (a_din & a_mask);
      if (a_ren)
        A_DOUT <= (memory[a_addr] & ~a_mask) | (a_din & a_mask);
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_addr];
    end

    if (b_time == a_time && b_last_addr == a_addr) begin
      if (a_last_read && b_last_write)
        A_DOUT <= 16'($urandom);
      if (a_last_write && b_last_read)
        B_DOUT <= 16'($urandom);
      if (a_last_write && b_last_write)
        memory[a_addr] <= 16'($urandom);
    end
  end

  // ==========================================================================
  // Port B
  // ==========================================================================
  always @(posedge b_clk) begin
    b_time       = $realtime;
    b_last_addr  = b_addr;
    b_last_read  = b_men && b_ren && !b_wen;
    b_last_write = b_men && b_wen;

    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_mask) | (b_din & b_mask);
      if (b_ren)
        B_DOUT <= (memory[b_addr] & ~b_mask) | (b_din & b_mask);
    end else if (b_men && b_ren) begin
      B_DOUT <= memory[b_addr];
    end

    if (a_time == b_time && a_last_addr == b_addr) begin
      if (b_last_read && a_last_write)
        B_DOUT <= 16'($urandom);
      if (b_last_write && a_last_read)
        A_DOUT <= 16'($urandom);
      if (b_last_write && a_last_write)
        memory[b_addr] <= 16'($urandom);
    end
  end

endmodule
