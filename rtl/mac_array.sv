// ============================================================================
// mac_array.sv : accumulator array and its read port
// ============================================================================
module mac_array #(
  parameter int MAC_CELLS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             pixel_valid,
  input  logic [6:0][15:0] weighted,
  input  logic [6:0][15:0] vector,
  input  logic             rd_en,
  input  logic [4:0]       rd_index,
  output logic [47:0]      rd_data,
  output logic             busy
);

  localparam int TERMS      = 28;
  localparam int CYCLES     = (TERMS + MAC_CELLS - 1) / MAC_CELLS;
  localparam int PHASE_BITS = (CYCLES > 2) ? $clog2(CYCLES) : 1;

  logic                  running;
  logic [PHASE_BITS-1:0] phase;
  logic                  select_valid;
  logic [PHASE_BITS-1:0] select_phase;
  logic                  operand_valid;
  logic [PHASE_BITS-1:0] operand_phase;
  logic                  partial_valid;
  logic [PHASE_BITS-1:0] partial_phase;
  logic                  product_valid;
  logic                  cell_enable;

  logic [MAC_CELLS-1:0]                    cell_clk;
  logic [MAC_CELLS-1:0][CYCLES-1:0][47:0]  cell_acc;
  logic [TERMS-1:0][47:0]                  term_acc;
  logic [47:0]                             rd_select;

  // ---------------------------------------------------------------------------
  // Phase of the current pixel
  // ---------------------------------------------------------------------------
  // A new pixel arrives exactly CYCLES cycles after the previous one, so its
  // first phase follows the last phase of the previous pixel.
  assign select_valid = pixel_valid | running;
  assign select_phase = pixel_valid ? '0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      phase         <= '0;
      operand_valid <= 1'b0;
      operand_phase <= '0;
      partial_valid <= 1'b0;
      partial_phase <= '0;
      product_valid <= 1'b0;
    end else begin
      if (pixel_valid) begin
        running <= 1'b1;
        phase   <= PHASE_BITS'(1);
      end else if (running) begin
        if (phase == PHASE_BITS'(CYCLES - 1)) begin
          running <= 1'b0;
        end
        phase <= phase + 1'b1;
      end
      operand_valid <= select_valid;
      operand_phase <= select_phase;
      partial_valid <= operand_valid;
      partial_phase <= operand_phase;
      product_valid <= partial_valid;
    end
  end

  assign busy        = select_valid | operand_valid | partial_valid | product_valid;
  assign cell_enable = busy | clear;

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------
  for (genvar number = 0; number < MAC_CELLS; number++) begin : g_cell
    clock_gate u_gate (
      .clk         (clk),
      .enable      (cell_enable),
      .test_enable (scan_en),
      .gclk        (cell_clk[number])
    );

    mac_cell #(
      .MAC_CELLS  (MAC_CELLS),
      .CELL       (number),
      .CYCLES     (CYCLES),
      .PHASE_BITS (PHASE_BITS)
    ) u_cell (
      .clk           (cell_clk[number]),
      .rst_n         (rst_n),
      .clear         (clear),
      .select_phase  (select_phase),
      .weighted      (weighted),
      .vector        (vector),
      .partial_valid (partial_valid),
      .partial_phase (partial_phase),
      .acc           (cell_acc[number])
    );
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    assign term_acc[term] = cell_acc[term % MAC_CELLS][term / MAC_CELLS];
  end

  assign rd_select = (rd_index < 5'(TERMS)) ? term_acc[rd_index] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (rd_en) begin
      rd_data <= rd_select;
    end
  end

endmodule
