// ============================================================================
// ahb_other_slave.sv : second bus slave with random wait states
// ============================================================================
module ahb_other_slave (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sel,
  input  logic [1:0] trans,
  input  logic       ready,
  output logic       readyout
);

  logic [1:0] waits;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      waits <= 2'd0;
    else if (ready && sel && trans[1])
      waits <= 2'($urandom_range(0, 3));
    else if (waits != 2'd0)
      waits <= waits - 2'd1;
  end

  assign readyout = (waits == 2'd0);

endmodule
