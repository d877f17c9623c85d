// ============================================================================
// ldl_solver.sv : exponent pass, regularized LDL solve, update register
// ============================================================================

module ldl_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [31:0]  lambda,
  input  logic [31:0]  pivot_floor,
  output logic         acc_rd_en,
  output logic [4:0]   acc_rd_index,
  input  logic [47:0]  acc_rd_data,
  output logic         exponent_valid,
  output logic [4:0]   exponent,
  output logic         done,
  output logic [143:0] param,
  output logic [15:0]  residual,
  output logic         singular
);

  // ==========================================================================
  // Types and index maps
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    EXPONENT,
    EXPONENT_END,
    LOAD_COLUMN,
    FACTOR,
    PIVOT,
    NORMALIZE,
    DIVIDE,
    SCALE_COLUMN,
    LOAD_RHS,
    FORWARD,
    SCALE,
    BACKWARD,
    FINISH,
    WAIT
  } state_t;

  // accumulator read targets
  typedef enum logic [2:0] {
    LOAD_MASK,
    LOAD_RESIDUAL,
    LOAD_PIVOT,
    LOAD_SCALED,
    LOAD_RHS_WORD
  } load_kind_t;

  // multiplier result targets
  typedef enum logic [1:0] {
    TARGET_PIVOT,
    TARGET_SCALED,
    TARGET_FACTOR,
    TARGET_RHS
  } target_kind_t;

  // slot of (row, column), row > column, in the lower triangle
  function automatic logic [3:0] lower_slot(input logic [2:0] row, input logic [2:0] column);
    logic [3:0] row_base;
    case (row)
      3'd2:    row_base = 4'd1;
      3'd3:    row_base = 4'd3;
      3'd4:    row_base = 4'd6;
      3'd5:    row_base = 4'd10;
      default: row_base = 4'd0;
    endcase
    return row_base + {1'b0, column};
  endfunction

  // accumulator term of (first, second), first <= second
  function automatic logic [4:0] term_number(input logic [2:0] first, input logic [2:0] second);
    logic [4:0] term_base;
    case (first)
      3'd1:    term_base = 5'd6;
      3'd2:    term_base = 5'd11;
      3'd3:    term_base = 5'd15;
      3'd4:    term_base = 5'd18;
      3'd5:    term_base = 5'd20;
      3'd6:    term_base = 5'd21;
      default: term_base = 5'd0;
    endcase
    return term_base + {2'b00, second};
  endfunction

  // Q16.24 to Q8.16 with saturation
  function automatic logic [23:0] saturate_param(input logic signed [39:0] value);
    logic signed [31:0] shifted;
    shifted = 32'(value >>> 8);
    if (shifted > 32'sh007F_FFFF) begin
      return 24'h7F_FFFF;
    end else if (shifted < -32'sh0080_0000) begin
      return 24'h80_0000;
    end
    return shifted[23:0];
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  state_t             state;
  state_t             resume;
  logic [2:0]         column;
  logic [2:0]         row;
  logic [2:0]         step;
  logic [5:0]         count;

  logic [4:0]         shift_amount;
  logic [31:0]        lambda_shifted;
  logic [31:0]        floor_shifted;
  logic [16:0]        magnitude_mask;
  logic [15:0]        residual_pending;
  logic               singular_hit;

  logic signed [39:0] pivot_sum;
  logic [5:0]         pivot_length;
  logic signed [39:0] scaled_factor [15];
  logic signed [31:0] lower_factor [15];
  logic signed [39:0] solution [6];
  logic [32:0]        reciprocal [6];
  logic [5:0]         reciprocal_shift [6];

  logic [31:0]        divisor;
  logic [32:0]        remainder;
  logic [31:0]        quotient;

  // ==========================================================================
  // Issue decode
  // ==========================================================================

  logic               issue;
  logic               x_from_solution;
  logic [3:0]         x_slot;
  logic               y_from_reciprocal;
  logic [3:0]         y_slot;
  target_kind_t       issue_target;
  logic [3:0]         issue_slot;
  logic               issue_subtract;

  always_comb begin
    issue             = 1'b0;
    x_from_solution   = 1'b0;
    x_slot            = 4'd0;
    y_from_reciprocal = 1'b0;
    y_slot            = 4'd0;
    issue_target      = TARGET_SCALED;
    issue_slot        = 4'd0;
    issue_subtract    = 1'b1;
    case (state)
      FACTOR: begin
        issue        = 1'b1;
        x_slot       = lower_slot(row, step);
        y_slot       = lower_slot(column, step);
        issue_target = (row == column) ? TARGET_PIVOT : TARGET_SCALED;
        issue_slot   = lower_slot(row, column);
      end
      SCALE_COLUMN: begin
        issue             = 1'b1;
        x_slot            = lower_slot(row, column);
        y_from_reciprocal = 1'b1;
        y_slot            = {1'b0, column};
        issue_target      = TARGET_FACTOR;
        issue_slot        = lower_slot(row, column);
        issue_subtract    = 1'b0;
      end
      FORWARD: begin
        issue           = 1'b1;
        x_from_solution = 1'b1;
        x_slot          = {1'b0, step};
        y_slot          = lower_slot(row, step);
        issue_target    = TARGET_RHS;
        issue_slot      = {1'b0, row};
      end
      SCALE: begin
        issue             = 1'b1;
        x_from_solution   = 1'b1;
        x_slot            = {1'b0, row};
        y_from_reciprocal = 1'b1;
        y_slot            = {1'b0, row};
        issue_target      = TARGET_RHS;
        issue_slot        = {1'b0, row};
        issue_subtract    = 1'b0;
      end
      BACKWARD: begin
        issue           = 1'b1;
        x_from_solution = 1'b1;
        x_slot          = {1'b0, step};
        y_slot          = lower_slot(step, row);
        issue_target    = TARGET_RHS;
        issue_slot      = {1'b0, row};
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Accumulator read pipeline
  // ==========================================================================

  logic               read_request;
  load_kind_t         request_kind;
  logic [3:0]         request_slot;
  logic               read_data;
  load_kind_t         data_kind;
  logic [3:0]         data_slot;
  logic               raw_valid;
  load_kind_t         raw_kind;
  logic [3:0]         raw_slot;
  logic [47:0]        raw_word;

  logic               read_next;
  load_kind_t         read_next_kind;
  logic [3:0]         read_next_slot;
  logic [4:0]         read_next_index;

  always_comb begin
    read_next       = 1'b0;
    read_next_kind  = LOAD_MASK;
    read_next_slot  = 4'd0;
    read_next_index = 5'd0;
    case (state)
      EXPONENT: begin
        read_next       = 1'b1;
        read_next_kind  = (count == 6'd27) ? LOAD_RESIDUAL : LOAD_MASK;
        read_next_index = count[4:0];
      end
      LOAD_COLUMN: begin
        read_next       = 1'b1;
        read_next_kind  = (row == column) ? LOAD_PIVOT : LOAD_SCALED;
        read_next_slot  = lower_slot(row, column);
        read_next_index = term_number(column, row);
      end
      LOAD_RHS: begin
        read_next       = 1'b1;
        read_next_kind  = LOAD_RHS_WORD;
        read_next_slot  = {1'b0, row};
        read_next_index = term_number(row, 3'd6);
      end
      default: begin
        read_next = 1'b0;
      end
    endcase
  end

  // request, data and raw stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_en    <= 1'b0;
      acc_rd_index <= 5'd0;
      read_request <= 1'b0;
      request_kind <= LOAD_MASK;
      request_slot <= 4'd0;
      read_data    <= 1'b0;
      data_kind    <= LOAD_MASK;
      data_slot    <= 4'd0;
      raw_valid    <= 1'b0;
      raw_kind     <= LOAD_MASK;
      raw_slot     <= 4'd0;
      raw_word     <= 48'd0;
    end else begin
      acc_rd_en    <= read_next;
      read_request <= read_next;
      if (read_next) begin
        acc_rd_index <= read_next_index;
        request_kind <= read_next_kind;
        request_slot <= read_next_slot;
      end

      read_data <= read_request;
      data_kind <= request_kind;
      data_slot <= request_slot;

      raw_valid <= read_data;
      raw_kind  <= data_kind;
      raw_slot  <= data_slot;
      if (read_data) begin
        raw_word <= acc_rd_data;
      end
    end
  end

  // solver word
  logic signed [39:0] raw_shifted;
  logic signed [39:0] load_value;
  logic [16:0]        raw_magnitude;
  logic [4:0]         mask_exponent;

  assign raw_shifted   = 40'($signed(raw_word) >>> shift_amount);
  assign load_value    = raw_shifted + ((raw_kind == LOAD_PIVOT) ? $signed({8'd0, lambda_shifted}) : 40'sd0);
  assign raw_magnitude = raw_word[46:30] ^ {17{raw_word[47]}};

  always_comb begin
    mask_exponent = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (magnitude_mask[bit_index]) begin
        mask_exponent = 5'(bit_index + 1);
      end
    end
  end

  // ==========================================================================
  // Multiplier, 40 x 34 bits
  // ==========================================================================

  logic signed [39:0] x_read;
  logic signed [33:0] y_read;
  logic [5:0]         shift_read;

  assign x_read     = x_from_solution ? solution[x_slot[2:0]] : scaled_factor[x_slot];
  assign y_read     = y_from_reciprocal ? $signed({1'b0, reciprocal[y_slot[2:0]]}) : 34'(lower_factor[y_slot]);
  assign shift_read = y_from_reciprocal ? reciprocal_shift[y_slot[2:0]] : 6'd24;

  // operand stage
  logic               operand_valid;
  logic signed [39:0] x_operand;
  logic signed [33:0] y_operand;
  logic [5:0]         operand_shift;
  target_kind_t       operand_target;
  logic [3:0]         operand_slot;
  logic               operand_subtract;

  // slice stage
  logic               slice_valid;
  logic signed [49:0] slice_product [4];
  logic [5:0]         slice_shift;
  target_kind_t       slice_target;
  logic [3:0]         slice_slot;
  logic               slice_subtract;

  // pair stage
  logic               pair_valid;
  logic signed [59:0] pair_low;
  logic signed [56:0] pair_high;
  logic [5:0]         pair_shift;
  target_kind_t       pair_target;
  logic [3:0]         pair_slot;
  logic               pair_subtract;

  // product stage
  logic               product_valid;
  logic signed [73:0] product;
  logic [5:0]         product_shift;
  target_kind_t       product_target;
  logic [3:0]         product_slot;
  logic               product_subtract;

  // shift stage
  logic               term_valid;
  logic signed [41:0] term_value;
  logic signed [39:0] term_base;
  logic               term_bypass;
  target_kind_t       term_target;
  logic [3:0]         term_slot;
  logic               term_subtract;

  logic signed [39:0] last_result;

  // The y operand is cut into three unsigned 9-bit slices and a signed 7-bit
  // top slice, so that each slice product is a 40 x 10 multiply of one stage.
  logic signed [49:0] slice_next [4];

  assign slice_next[0] = x_operand * $signed({1'b0, y_operand[8:0]});
  assign slice_next[1] = x_operand * $signed({1'b0, y_operand[17:9]});
  assign slice_next[2] = x_operand * $signed({1'b0, y_operand[26:18]});
  assign slice_next[3] = x_operand * $signed(y_operand[33:27]);

  // post-shift and clamp to 42 bits, which saturates alike in the sums below
  logic signed [73:0] product_shifted;
  logic               product_overflow;
  logic signed [41:0] product_clamped;

  assign product_shifted  = product >>> product_shift;
  assign product_overflow = (product_shifted[73:41] != {33{product_shifted[73]}});
  assign product_clamped  = product_overflow ? {product_shifted[73], {41{~product_shifted[73]}}} : product_shifted[41:0];

  // target read one stage early; the write of the stage ahead is bypassed
  logic signed [39:0] target_read;
  logic               target_hazard;

  always_comb begin
    case (product_target)
      TARGET_PIVOT: target_read = pivot_sum;
      TARGET_RHS:   target_read = solution[product_slot[2:0]];
      default:      target_read = scaled_factor[product_slot];
    endcase
  end

  assign target_hazard = term_valid && (term_target == product_target) && (term_slot == product_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      x_operand        <= 40'sd0;
      y_operand        <= 34'sd0;
      operand_shift    <= 6'd0;
      operand_target   <= TARGET_SCALED;
      operand_slot     <= 4'd0;
      operand_subtract <= 1'b0;
      slice_valid      <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        slice_product[index] <= 50'sd0;
      end
      slice_shift      <= 6'd0;
      slice_target     <= TARGET_SCALED;
      slice_slot       <= 4'd0;
      slice_subtract   <= 1'b0;
      pair_valid       <= 1'b0;
      pair_low         <= 60'sd0;
      pair_high        <= 57'sd0;
      pair_shift       <= 6'd0;
      pair_target      <= TARGET_SCALED;
      pair_slot        <= 4'd0;
      pair_subtract    <= 1'b0;
      product_valid    <= 1'b0;
      product          <= 74'sd0;
      product_shift    <= 6'd0;
      product_target   <= TARGET_SCALED;
      product_slot     <= 4'd0;
      product_subtract <= 1'b0;
      term_valid       <= 1'b0;
      term_value       <= 42'sd0;
      term_base        <= 40'sd0;
      term_bypass      <= 1'b0;
      term_target      <= TARGET_SCALED;
      term_slot        <= 4'd0;
      term_subtract    <= 1'b0;
    end else begin
      // operands
      operand_valid    <= issue;
      x_operand        <= x_read;
      y_operand        <= y_read;
      operand_shift    <= shift_read;
      operand_target   <= issue_target;
      operand_slot     <= issue_slot;
      operand_subtract <= issue_subtract;

      // slice products
      slice_valid    <= operand_valid;
      for (int index = 0; index < 4; index++) begin
        slice_product[index] <= slice_next[index];
      end
      slice_shift    <= operand_shift;
      slice_target   <= operand_target;
      slice_slot     <= operand_slot;
      slice_subtract <= operand_subtract;

      // pair sums
      pair_valid    <= slice_valid;
      pair_low      <= 60'(slice_product[0]) + (60'(slice_product[1]) <<< 9);
      pair_high     <= 57'(slice_product[2]) + (57'(slice_product[3]) <<< 9);
      pair_shift    <= slice_shift;
      pair_target   <= slice_target;
      pair_slot     <= slice_slot;
      pair_subtract <= slice_subtract;

      // full product
      product_valid    <= pair_valid;
      product          <= 74'(pair_low) + (74'(pair_high) <<< 18);
      product_shift    <= pair_shift;
      product_target   <= pair_target;
      product_slot     <= pair_slot;
      product_subtract <= pair_subtract;

      // shifted term and target value
      term_valid    <= product_valid;
      term_value    <= product_clamped;
      term_base     <= target_read;
      term_bypass   <= target_hazard;
      term_target   <= product_target;
      term_slot     <= product_slot;
      term_subtract <= product_subtract;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic signed [39:0] running_base;
  logic signed [42:0] running_sum;
  logic signed [39:0] result_wide;
  logic signed [31:0] result_narrow;

  assign running_base = term_bypass ? last_result : term_base;
  assign running_sum  = term_subtract ? (43'(running_base) - 43'(term_value)) : 43'(term_value);

  always_comb begin
    if (running_sum > 43'sh7F_FFFF_FFFF) begin
      result_wide = 40'sh7F_FFFF_FFFF;
    end else if (running_sum < -43'sh80_0000_0000) begin
      result_wide = -40'sh80_0000_0000;
    end else begin
      result_wide = running_sum[39:0];
    end
  end

  always_comb begin
    if (running_sum > 43'sh7FFF_FFFF) begin
      result_narrow = 32'sh7FFF_FFFF;
    end else if (running_sum < -43'sh8000_0000) begin
      result_narrow = -32'sh8000_0000;
    end else begin
      result_narrow = running_sum[31:0];
    end
  end

  logic write_pivot;
  logic write_scaled;
  logic write_factor;
  logic write_rhs;
  logic load_write;

  assign write_pivot  = term_valid && (term_target == TARGET_PIVOT);
  assign write_scaled = term_valid && (term_target == TARGET_SCALED);
  assign write_factor = term_valid && (term_target == TARGET_FACTOR);
  assign write_rhs    = term_valid && (term_target == TARGET_RHS);
  assign load_write   = raw_valid;

  // Loads and write-backs never meet on one word, because the sequencer
  // drains the pipeline before it issues products into a loaded word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= 40'sd0;
      pivot_sum   <= 40'sd0;
      for (int index = 0; index < 15; index++) begin
        scaled_factor[index] <= 40'sd0;
        lower_factor[index]  <= 32'sd0;
      end
      for (int index = 0; index < 6; index++) begin
        solution[index] <= 40'sd0;
      end
    end else begin
      if (term_valid) begin
        last_result <= result_wide;
      end

      // pivot sum
      if (load_write && raw_kind == LOAD_PIVOT) begin
        pivot_sum <= load_value;
      end else if (write_pivot) begin
        pivot_sum <= result_wide;
      end

      // scaled factors E
      if (load_write && raw_kind == LOAD_SCALED) begin
        scaled_factor[raw_slot] <= load_value;
      end
      if (write_scaled) begin
        scaled_factor[term_slot] <= result_wide;
      end

      // factors L
      if (write_factor) begin
        lower_factor[term_slot] <= result_narrow;
      end

      // right-hand side, then solution
      if (load_write && raw_kind == LOAD_RHS_WORD) begin
        solution[raw_slot[2:0]] <= load_value;
      end
      if (write_rhs) begin
        solution[term_slot[2:0]] <= result_wide;
      end
    end
  end

  // ==========================================================================
  // Pivot reciprocal
  // ==========================================================================

  logic [5:0]  pivot_length_next;
  logic [31:0] pivot_normalized;
  logic [33:0] trial_difference;
  logic        quotient_bit;
  logic [32:0] remainder_kept;
  logic        pivot_low;

  always_comb begin
    pivot_length_next = 6'd0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (pivot_sum[bit_index]) begin
        pivot_length_next = 6'(bit_index + 1);
      end
    end
  end

  assign pivot_low        = ($signed({pivot_sum[39], pivot_sum}) <= $signed({9'd0, floor_shifted}));
  assign pivot_normalized = 32'((pivot_sum[38:0] << (6'd39 - pivot_length)) >> 7);
  assign trial_difference = {1'b0, remainder} - {2'b00, divisor};
  assign quotient_bit     = ~trial_difference[33];
  assign remainder_kept   = quotient_bit ? trial_difference[32:0] : remainder;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic pipeline_empty;

  assign pipeline_empty = ~(operand_valid | slice_valid | pair_valid | product_valid | term_valid |
                            read_request | read_data | raw_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      resume           <= IDLE;
      column           <= 3'd0;
      row              <= 3'd0;
      step             <= 3'd0;
      count            <= 6'd0;
      shift_amount     <= 5'd0;
      lambda_shifted   <= 32'd0;
      floor_shifted    <= 32'd0;
      magnitude_mask   <= 17'd0;
      residual_pending <= 16'd0;
      singular_hit     <= 1'b0;
      pivot_length     <= 6'd0;
      divisor          <= 32'd0;
      remainder        <= 33'd0;
      quotient         <= 32'd0;
      for (int index = 0; index < 6; index++) begin
        reciprocal[index]       <= 33'd0;
        reciprocal_shift[index] <= 6'd0;
      end
      exponent_valid   <= 1'b0;
      exponent         <= 5'd0;
      done             <= 1'b0;
      param            <= 144'd0;
      residual         <= 16'd0;
      singular         <= 1'b0;
    end else begin
      exponent_valid <= 1'b0;
      done           <= 1'b0;

      // exponent and residual from the raw words
      if (raw_valid && raw_kind == LOAD_MASK) begin
        magnitude_mask <= magnitude_mask | raw_magnitude;
      end
      if (raw_valid && raw_kind == LOAD_RESIDUAL) begin
        residual_pending <= (raw_word[47:27] != 21'd0) ? 16'hFFFF : raw_word[26:11];
      end

      case (state)
        IDLE: begin
          if (start) begin
            state          <= EXPONENT;
            count          <= 6'd0;
            magnitude_mask <= 17'd0;
            singular_hit   <= 1'b0;
            singular       <= 1'b0;
          end
        end

        EXPONENT: begin
          count <= count + 6'd1;
          if (count == 6'd27) begin
            state  <= WAIT;
            resume <= EXPONENT_END;
          end
        end

        EXPONENT_END: begin
          shift_amount   <= mask_exponent;
          exponent       <= mask_exponent;
          exponent_valid <= 1'b1;
          lambda_shifted <= lambda >> mask_exponent;
          floor_shifted  <= pivot_floor >> mask_exponent;
          column         <= 3'd0;
          row            <= 3'd0;
          state          <= LOAD_COLUMN;
        end

        LOAD_COLUMN: begin
          row <= row + 3'd1;
          if (row == 3'd5) begin
            row    <= column;
            step   <= 3'd0;
            state  <= WAIT;
            resume <= (column == 3'd0) ? PIVOT : FACTOR;
          end
        end

        FACTOR: begin
          step <= step + 3'd1;
          if (step == column - 3'd1) begin
            step <= 3'd0;
            row  <= row + 3'd1;
            if (row == 3'd5) begin
              state  <= WAIT;
              resume <= PIVOT;
            end
          end
        end

        PIVOT: begin
          pivot_length <= pivot_length_next;
          if (pivot_low) begin
            singular_hit <= 1'b1;
            state        <= FINISH;
          end else begin
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          divisor                  <= pivot_normalized;
          remainder                <= 33'h0_8000_0000;
          count                    <= 6'd0;
          reciprocal_shift[column] <= pivot_length + 6'd7;
          state                    <= DIVIDE;
        end

        // one quotient bit a cycle, 33 bits of floor(2^63 / M)
        DIVIDE: begin
          count     <= count + 6'd1;
          remainder <= remainder_kept << 1;
          quotient  <= {quotient[30:0], quotient_bit};
          if (count == 6'd32) begin
            reciprocal[column] <= {quotient, quotient_bit};
            row                <= (column == 3'd5) ? 3'd0 : column + 3'd1;
            state              <= (column == 3'd5) ? LOAD_RHS : SCALE_COLUMN;
          end
        end

        SCALE_COLUMN: begin
          row <= row + 3'd1;
          if (row == 3'd5) begin
            column <= column + 3'd1;
            row    <= column + 3'd1;
            state  <= LOAD_COLUMN;
          end
        end

        LOAD_RHS: begin
          row <= row + 3'd1;
          if (row == 3'd5) begin
            row    <= 3'd1;
            step   <= 3'd0;
            state  <= WAIT;
            resume <= FORWARD;
          end
        end

        FORWARD: begin
          step <= step + 3'd1;
          if (step == row - 3'd1) begin
            step   <= 3'd0;
            row    <= row + 3'd1;
            state  <= WAIT;
            resume <= FORWARD;
            if (row == 3'd5) begin
              row    <= 3'd0;
              resume <= SCALE;
            end
          end
        end

        SCALE: begin
          row <= row + 3'd1;
          if (row == 3'd5) begin
            row    <= 3'd4;
            step   <= 3'd5;
            state  <= WAIT;
            resume <= BACKWARD;
          end
        end

        BACKWARD: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            row    <= row - 3'd1;
            step   <= row;
            state  <= WAIT;
            resume <= (row == 3'd0) ? FINISH : BACKWARD;
          end
        end

        FINISH: begin
          done     <= 1'b1;
          residual <= residual_pending;
          singular <= singular_hit;
          for (int index = 0; index < 6; index++) begin
            param[24*index +: 24] <= singular_hit ? 24'd0 : saturate_param(solution[index]);
          end
          state <= IDLE;
        end

        WAIT: begin
          if (pipeline_empty) begin
            state <= resume;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
