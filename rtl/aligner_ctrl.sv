// ============================================================================
// aligner_ctrl.sv : iteration sequencer and stream handshakes
// ============================================================================
module aligner_ctrl #(
  parameter int CYCLES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         tpl_valid,
  output logic         tpl_ready,
  input  logic [127:0] tpl_data,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [15:0]  upd_scale,

  input  logic         cfg_enable,

  output logic         rec_write,
  output logic         rec_read_lo,
  output logic         rec_read_hi,
  output logic         err_read,
  output logic [10:0]  rec_pixel,
  output logic [127:0] rec_wdata,

  output logic         sample_accept,
  output logic [10:0]  sample_index,
  output logic         clear_start,
  input  logic         clear_busy,
  input  logic         pass1_busy,
  output logic         hist_bank,

  output logic         median_start,
  input  logic         median_done,
  input  logic [15:0]  scale,

  output logic         mac_clear,
  input  logic         pass2_busy,

  output logic         solver_start,
  input  logic         solver_finishing,
  input  logic         solver_done,
  input  logic         solver_singular,

  output logic         busy,
  output logic         template_full,
  output logic         loading,
  output logic         singular_set,
  output logic         iteration_done
);

  localparam int PHASE_BITS = (CYCLES > 2) ? $clog2(CYCLES) : 1;
  localparam int PIXELS     = 2048;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    LOAD,
    PASS1,
    MEDIAN,
    PASS2,
    SOLVE,
    UPDATE
  } state_t;

  state_t                state;
  state_t                state_next;
  logic [10:0]           beat_count;
  logic [11:0]           sample_count;
  logic [11:0]           pass2_count;
  logic [PHASE_BITS-1:0] pass2_phase;

  logic tpl_accept;
  logic update_accept;
  logic start_iteration;
  logic pass2_issue;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  assign tpl_accept      = tpl_valid & tpl_ready;
  assign sample_accept   = smp_valid & smp_ready;
  assign update_accept   = upd_valid & upd_ready;
  assign sample_index    = sample_count[10:0];

  // A template beat always wins an idle cycle, so a sample only starts an
  // iteration when no beat is offered.
  assign start_iteration = (state == IDLE) & ~tpl_valid & smp_valid & cfg_enable & template_full;

  assign pass2_issue     = (state == PASS2) & (pass2_phase == '0) & ~pass2_count[11];

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (!clear_busy) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (tpl_accept) begin
          state_next = LOAD;
        end else if (start_iteration) begin
          state_next = PASS1;
        end
      end
      LOAD: begin
        if (tpl_accept && beat_count == 11'(PIXELS - 1)) begin
          state_next = IDLE;
        end
      end
      PASS1: begin
        if (sample_count[11] && !pass1_busy && !clear_busy) begin
          state_next = MEDIAN;
        end
      end
      MEDIAN: begin
        if (median_done) begin
          state_next = PASS2;
        end
      end
      PASS2: begin
        if (pass2_count[11] && !err_read && !pass2_busy) begin
          state_next = SOLVE;
        end
      end
      SOLVE: begin
        if (solver_finishing) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        if (update_accept) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // State, ready and valid
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= CLEAR;
      tpl_ready <= 1'b0;
      smp_ready <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      state     <= state_next;
      tpl_ready <= (state_next == IDLE) | (state_next == LOAD);
      if (start_iteration) begin
        smp_ready <= 1'b1;
      end else if (sample_accept && sample_count == 12'(PIXELS - 1)) begin
        smp_ready <= 1'b0;
      end
      if (state == SOLVE && solver_finishing) begin
        upd_valid <= 1'b1;
      end else if (update_accept) begin
        upd_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count   <= '0;
      sample_count <= '0;
      pass2_count  <= '0;
      pass2_phase  <= '0;
    end else begin
      if (state == IDLE && tpl_accept) begin
        beat_count <= 11'd1;
      end else if (tpl_accept) begin
        beat_count <= beat_count + 11'd1;
      end

      if (start_iteration) begin
        sample_count <= '0;
      end else if (sample_accept) begin
        sample_count <= sample_count + 12'd1;
      end

      if (state != PASS2) begin
        pass2_count <= '0;
        pass2_phase <= '0;
      end else begin
        if (pass2_issue) begin
          pass2_count <= pass2_count + 12'd1;
        end
        if (pass2_phase == PHASE_BITS'(CYCLES - 1)) begin
          pass2_phase <= '0;
        end else begin
          pass2_phase <= pass2_phase + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record and error bank commands
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_write   <= 1'b0;
      rec_read_lo <= 1'b0;
      rec_read_hi <= 1'b0;
      err_read    <= 1'b0;
      rec_pixel   <= '0;
      rec_wdata   <= '0;
    end else begin
      rec_write   <= tpl_accept;
      rec_read_lo <= pass2_issue;
      rec_read_hi <= sample_accept | pass2_issue;
      err_read    <= pass2_issue;
      if (tpl_accept) begin
        rec_pixel <= (state == IDLE) ? 11'd0 : beat_count;
      end else if (sample_accept) begin
        rec_pixel <= sample_count[10:0];
      end else if (pass2_issue) begin
        rec_pixel <= pass2_count[10:0];
      end
      rec_wdata   <= tpl_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase starts
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start  <= 1'b0;
      median_start <= 1'b0;
      mac_clear    <= 1'b0;
      solver_start <= 1'b0;
    end else begin
      clear_start  <= start_iteration;
      median_start <= (state == PASS1) & (state_next == MEDIAN);
      mac_clear    <= (state == MEDIAN) & (state_next == PASS2);
      solver_start <= (state == PASS2) & (state_next == SOLVE);
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      template_full  <= 1'b0;
      loading        <= 1'b0;
      hist_bank      <= 1'b0;
      singular_set   <= 1'b0;
      iteration_done <= 1'b0;
      upd_scale      <= '0;
    end else begin
      if (sample_accept && sample_count == '0) begin
        busy <= 1'b1;
      end else if (update_accept) begin
        busy <= 1'b0;
      end

      if (state == IDLE && tpl_accept) begin
        template_full <= 1'b0;
        loading       <= 1'b1;
      end else if (state == LOAD && state_next == IDLE) begin
        template_full <= 1'b1;
        loading       <= 1'b0;
      end

      if (update_accept) begin
        hist_bank <= ~hist_bank;
      end

      singular_set   <= solver_done & solver_singular;
      iteration_done <= update_accept;

      if (state == SOLVE && solver_finishing) begin
        upd_scale <= scale;
      end
    end
  end

endmodule
