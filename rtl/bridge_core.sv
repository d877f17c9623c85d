// ============================================================================
// bridge_core.sv : core half of the AHB clock-domain bridge
// ============================================================================

module bridge_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req,
  input  logic [7:0]  hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] hold_rdata,
  output logic        hold_error,
  output logic        access,
  output logic [7:0]  address,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        done,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic       req_seen;
  logic [1:0] primed;
  logic       armed;
  logic       pending;
  logic       start;

  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign start = armed && req_seen;

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------

  // armed is set only by a low req seen after primed[1], so a request that
  // was already high when the core reset released is never served.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primed  <= 2'b00;
      armed   <= 1'b0;
      pending <= 1'b0;
      access  <= 1'b0;
      ack     <= 1'b0;
      address <= '0;
      write   <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      access <= start;

      if (start) begin
        armed   <= 1'b0;
        pending <= 1'b1;
        address <= hold_address;
        write   <= hold_write;
      end else if (pending && done) begin
        pending <= 1'b0;
        ack     <= 1'b1;
      end else if (ack && !req_seen) begin
        ack   <= 1'b0;
        armed <= 1'b1;
      end else if (primed[1] && !req_seen && !pending && !ack) begin
        armed <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Holding registers
  // ------------------------------------------------------------------------

  // No reset, so that an acknowledge that the AHB half catches just before a
  // core reset still returns the data that was read.
  always_ff @(posedge core_clk) begin
    if (start && hold_write) begin
      wdata <= hold_wdata;
    end
    if (pending && done) begin
      hold_rdata <= rdata;
      hold_error <= error;
    end
  end

endmodule
