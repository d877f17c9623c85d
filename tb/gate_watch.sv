// ============================================================================
// gate_watch.sv : edge probe bound to every clock gate cell
// ============================================================================
module gate_watch (
  input wire gclk
);

  int gate = -1;

  // The enable is forced at the cell's own pin, through an upward reference,
  // so that only this gate opens. Its test enable pin shares the net of
  // scan_en and would open every gate.
  initial begin
    gate = aligner_tb.gate_index($sformatf("%m"));
    if (gate < 0)
      aligner_tb.fail($sformatf("clock gate cell %m is not known to the gate check"));
    if (aligner_tb.gate_held_open(gate)) begin
      $display("clock gate %m held open");
      force sg13g2_slgcp_1.GATE = 1'b1;
    end
  end

  always @(posedge gclk) begin
    if (gate >= 0)
      aligner_tb.gate_rose[gate] = 1'b1;
  end

endmodule
