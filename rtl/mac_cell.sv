// ============================================================================
// mac_cell.sv : multiply-accumulate cell for its own terms
// ============================================================================
module mac_cell #(
  parameter int MAC_CELLS  = 5,
  parameter int CELL       = 0,
  parameter int CYCLES     = 6,
  parameter int PHASE_BITS = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic [PHASE_BITS-1:0]        select_phase,
  input  logic [6:0][15:0]             weighted,
  input  logic [6:0][15:0]             vector,
  input  logic                         partial_valid,
  input  logic [PHASE_BITS-1:0]        partial_phase,
  output logic [CYCLES-1:0][47:0]      acc
);

  localparam int TERMS = 28;

  // Row i of the upper triangle holds terms (i,i) to (i,6).
  function automatic int term_row(input int term);
    int remaining;
    remaining = term;
    for (int row = 0; row < 7; row++) begin
      if (remaining < 7 - row) begin
        return row;
      end
      remaining = remaining - (7 - row);
    end
    return 6;
  endfunction

  function automatic int term_column(input int term);
    int remaining;
    remaining = term;
    for (int row = 0; row < 7; row++) begin
      if (remaining < 7 - row) begin
        return row + remaining;
      end
      remaining = remaining - (7 - row);
    end
    return 6;
  endfunction

  logic [CYCLES-1:0][15:0] slot_a;
  logic [CYCLES-1:0][15:0] slot_b;
  logic [15:0]             select_a;
  logic [15:0]             select_b;
  logic [47:0]             acc_select;
  logic [15:0]             operand_a;
  logic [15:0]             operand_b;
  logic [24:0]             partial_low;
  logic [23:0]             partial_high;
  logic [31:0]             product;
  logic [CYCLES-1:0]       product_slot;
  logic [47:0]             acc_sum;

  // ---------------------------------------------------------------------------
  // Operands of each slot
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < CYCLES; slot++) begin : g_slot
    localparam int TERM = slot * MAC_CELLS + CELL;
    if (TERM < TERMS) begin : g_term
      assign slot_a[slot] = weighted[term_row(TERM)];
      assign slot_b[slot] = vector[term_column(TERM)];
    end else begin : g_idle
      assign slot_a[slot] = '0;
      assign slot_b[slot] = '0;
    end
  end

  always_comb begin
    select_a = '0;
    select_b = '0;
    for (int slot = 0; slot < CYCLES; slot++) begin
      if (select_phase == PHASE_BITS'(slot)) begin
        select_a = slot_a[slot];
        select_b = slot_b[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand, partial product and product registers
  // ---------------------------------------------------------------------------
  // The product is formed over two cycles, from the two bytes of operand b,
  // because a whole 16x16 product does not fit one cycle at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a    <= '0;
      operand_b    <= '0;
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      operand_a    <= select_a;
      operand_b    <= select_b;
      partial_low  <= 25'($signed(operand_a) * $signed({1'b0, operand_b[7:0]}));
      partial_high <= 24'($signed(operand_a) * $signed(operand_b[15:8]));
      product      <= {partial_high, 8'd0} + {{7{partial_low[24]}}, partial_low};
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  // The slot of the product is decoded a cycle ahead into a one-hot register,
  // so that the accumulator loop holds only an AND-OR select and the add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slot <= '0;
    end else begin
      for (int slot = 0; slot < CYCLES; slot++) begin
        product_slot[slot] <= partial_valid && (partial_phase == PHASE_BITS'(slot));
      end
    end
  end

  always_comb begin
    acc_select = '0;
    for (int slot = 0; slot < CYCLES; slot++) begin
      acc_select = acc_select | (acc[slot] & {48{product_slot[slot]}});
    end
  end

  assign acc_sum = acc_select + {{16{product[31]}}, product};

  for (genvar slot = 0; slot < CYCLES; slot++) begin : g_acc
    if (slot * MAC_CELLS + CELL < TERMS) begin : g_term
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          acc[slot] <= '0;
        end else if (clear) begin
          acc[slot] <= '0;
        end else if (product_slot[slot]) begin
          acc[slot] <= acc_sum;
        end
      end
    end else begin : g_idle
      assign acc[slot] = '0;
    end
  end

endmodule
