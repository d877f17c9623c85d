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
  input  logic                         product_valid,
  input  logic [PHASE_BITS-1:0]        product_phase,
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
  logic [15:0]             operand_a;
  logic [15:0]             operand_b;
  logic [31:0]             product;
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

  // ---------------------------------------------------------------------------
  // Operand and product registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      product   <= '0;
    end else begin
      operand_a <= slot_a[select_phase];
      operand_b <= slot_b[select_phase];
      product   <= $signed(operand_a) * $signed(operand_b);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  assign acc_sum = acc[product_phase] + {{16{product[31]}}, product};

  for (genvar slot = 0; slot < CYCLES; slot++) begin : g_acc
    if (slot * MAC_CELLS + CELL < TERMS) begin : g_term
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          acc[slot] <= '0;
        end else if (clear) begin
          acc[slot] <= '0;
        end else if (product_valid && product_phase == PHASE_BITS'(slot)) begin
          acc[slot] <= acc_sum;
        end
      end
    end else begin : g_idle
      assign acc[slot] = '0;
    end
  end

endmodule
