// ============================================================================
// ahb_slave.sv : AHB-Lite slave and AHB half of the bridge
// ============================================================================

module ahb_slave (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        req,
  output logic [7:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] hold_rdata,
  input  logic        hold_error
);

  localparam logic [31:0] ID_VALUE = 32'h414C_4701;

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    LAUNCH,
    WAIT_ACK
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------------

  logic       taken;
  logic       word_access;
  logic       id_hit;
  logic       core_hit;
  logic       legal;
  logic [5:0] low_word;

  assign taken       = hsel && htrans[1] && hready && hreadyout;
  assign word_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign id_hit      = (haddr[11:2] == 10'd0);
  assign low_word    = haddr[7:2];

  always_comb begin
    case (haddr[11:8])
      4'h0:    core_hit = ((low_word >= 6'd1) && (low_word <= 6'd6)) || ((low_word >= 6'd8) && (low_word <= 6'd11));
      4'h1:    core_hit = (haddr[7:3] <= 5'd27);
      4'h2:    core_hit = 1'b1;
      default: core_hit = 1'b0;
    endcase
  end

  assign legal = word_access && (id_hit || core_hit);

  // ------------------------------------------------------------------------
  // Bridge status
  // ------------------------------------------------------------------------

  logic       core_rst_ahb_n;
  logic       core_up;
  logic       ack_seen;
  logic [1:0] primed;
  logic       ack_idle;
  logic       core_down;
  logic       launch_ok;
  logic       launch;

  reset_sync u_core_reset_sync (
    .clk       (ahb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_ahb_n)
  );

  // The reset synchronizer output asserts asynchronously to ahb_clk. It is
  // synchronized once more before it steers the transfer state.
  sync_2ff u_core_up_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (core_rst_ahb_n),
    .q     (core_up)
  );

  sync_2ff u_ack_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Both synchronizers show their reset value for two edges after ahb_rst_n
  // releases. Nothing is decided on them before primed[1], so a reset value
  // is never taken for a level seen on the other side.
  assign core_down = primed[1] && !core_up;
  assign launch_ok = primed[1] && core_up && ack_idle && !ack_seen;

  always_comb begin
    launch = 1'b0;
    if (taken) begin
      launch = legal && core_hit && !hwrite && launch_ok;
    end else if (state == LAUNCH) begin
      launch = launch_ok;
    end
  end

  // ------------------------------------------------------------------------
  // Transfer state
  // ------------------------------------------------------------------------

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      primed    <= 2'b00;
      ack_idle  <= 1'b0;
      req       <= 1'b0;
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      primed <= {primed[0], 1'b1};

      if (launch) begin
        ack_idle <= 1'b0;
      end else if (primed[1] && !ack_seen && !req) begin
        ack_idle <= 1'b1;
      end

      case (state)
        LAUNCH: begin
          if (core_down) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT_ACK;
            req   <= 1'b1;
          end
        end

        // An acknowledge seen in the same cycle as the core reset wins,
        // because the holding registers still carry the answer.
        WAIT_ACK: begin
          if (ack_seen) begin
            req <= 1'b0;
            if (hold_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= READY;
              hreadyout <= 1'b1;
              if (!hold_write) begin
                hrdata <= hold_rdata;
              end
            end
          end else if (core_down) begin
            req   <= 1'b0;
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state     <= READY;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (taken) begin
            if (!legal || (core_hit && core_down)) begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (id_hit) begin
              if (!hwrite) begin
                hrdata <= ID_VALUE;
              end
            end else if (launch) begin
              state     <= WAIT_ACK;
              hreadyout <= 1'b0;
              req       <= 1'b1;
            end else begin
              state     <= LAUNCH;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Holding registers
  // ------------------------------------------------------------------------

  // No reset, so that an access cut by a reset of either domain still
  // carries a consistent address and write data into the core half.
  always_ff @(posedge ahb_clk) begin
    if (taken && legal && core_hit) begin
      hold_address <= haddr[9:2];
      hold_write   <= hwrite;
    end
    if ((state == LAUNCH) && launch && hold_write) begin
      hold_wdata <= hwdata;
    end
  end

endmodule
