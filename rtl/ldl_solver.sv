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
  output logic         finishing,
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
    LOAD_ROW,
    ROW_SUM,
    ROW_FACTOR,
    PIVOT_SUM,
    PIVOT,
    NORMALIZE,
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
    LOAD_ROW_WORD,
    LOAD_RHS_WORD
  } load_kind_t;

  // multiplier result targets
  typedef enum logic [1:0] {
    TARGET_PIVOT,
    TARGET_ROW,
    TARGET_FACTOR,
    TARGET_SOLUTION
  } target_kind_t;

  // slot of L(row, column), row > column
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

  // Q16.24 to Q8.16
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
  logic [2:0]         row;
  logic [2:0]         column;
  logic [2:0]         step;
  logic [4:0]         count;

  // Update register loads at the next edge, with the sequencer's valid
  assign finishing = (state == FINISH);

  logic [4:0]         shift_amount;
  logic [31:0]        lambda_shifted;
  logic [31:0]        floor_shifted;
  logic [16:0]        magnitude_mask;
  logic [15:0]        residual_pending;
  logic               singular_hit;

  // The factorization runs row by row, so only the current row of E = L*D
  // is kept. Every running sum still takes its products in the order of the
  // column-by-column algorithm, which the saturation makes binding.
  logic signed [39:0] pivot_sum;
  logic signed [39:0] row_scaled [5];
  logic signed [31:0] lower_factor [15];
  logic signed [39:0] solution [6];
  logic [32:0]        reciprocal [6];
  logic [5:0]         reciprocal_shift [6];

  logic               divider_busy;
  logic [2:0]         divider_column;
  logic [5:0]         divider_count;
  logic [31:0]        divisor;
  logic [32:0]        remainder;
  logic [31:0]        quotient;

  // ==========================================================================
  // Issue decode
  // ==========================================================================

  logic               issue_due;
  logic               issue_stall;
  logic               issue;
  logic               x_from_solution;
  logic [2:0]         x_slot;
  logic               y_from_reciprocal;
  logic [3:0]         y_slot;
  target_kind_t       issue_target;
  logic [3:0]         issue_slot;
  logic               issue_subtract;

  always_comb begin
    issue_due         = 1'b0;
    issue_stall       = 1'b0;
    x_from_solution   = 1'b0;
    x_slot            = 3'd0;
    y_from_reciprocal = 1'b0;
    y_slot            = 4'd0;
    issue_target      = TARGET_ROW;
    issue_slot        = 4'd0;
    issue_subtract    = 1'b1;
    case (state)
      ROW_SUM: begin
        issue_due  = 1'b1;
        x_slot     = step;
        y_slot     = lower_slot(column, step);
        issue_slot = {1'b0, column};
      end
      ROW_FACTOR: begin
        issue_due         = 1'b1;
        issue_stall       = divider_busy && (divider_column == column);
        x_slot            = column;
        y_from_reciprocal = 1'b1;
        y_slot            = {1'b0, column};
        issue_target      = TARGET_FACTOR;
        issue_slot        = lower_slot(row, column);
        issue_subtract    = 1'b0;
      end
      PIVOT_SUM: begin
        issue_due    = 1'b1;
        x_slot       = step;
        y_slot       = lower_slot(row, step);
        issue_target = TARGET_PIVOT;
      end
      FORWARD: begin
        issue_due       = 1'b1;
        x_from_solution = 1'b1;
        x_slot          = step;
        y_slot          = lower_slot(row, step);
        issue_target    = TARGET_SOLUTION;
        issue_slot      = {1'b0, row};
      end
      SCALE: begin
        issue_due         = 1'b1;
        issue_stall       = divider_busy;
        x_from_solution   = 1'b1;
        x_slot            = row;
        y_from_reciprocal = 1'b1;
        y_slot            = {1'b0, row};
        issue_target      = TARGET_SOLUTION;
        issue_slot        = {1'b0, row};
        issue_subtract    = 1'b0;
      end
      BACKWARD: begin
        issue_due       = 1'b1;
        x_from_solution = 1'b1;
        x_slot          = step;
        y_slot          = lower_slot(step, row);
        issue_target    = TARGET_SOLUTION;
        issue_slot      = {1'b0, row};
      end
      default: begin
        issue_due = 1'b0;
      end
    endcase
  end

  assign issue = issue_due && !issue_stall;

  // ==========================================================================
  // Accumulator reads
  // ==========================================================================

  logic               read_next;
  load_kind_t         read_next_kind;
  logic [2:0]         read_next_slot;
  logic [4:0]         read_next_index;

  always_comb begin
    read_next       = 1'b0;
    read_next_kind  = LOAD_MASK;
    read_next_slot  = 3'd0;
    read_next_index = 5'd0;
    case (state)
      EXPONENT: begin
        read_next       = 1'b1;
        read_next_kind  = (count == 5'd27) ? LOAD_RESIDUAL : LOAD_MASK;
        read_next_index = count;
      end
      LOAD_ROW: begin
        read_next       = 1'b1;
        read_next_kind  = (column == row) ? LOAD_PIVOT : LOAD_ROW_WORD;
        read_next_slot  = column;
        read_next_index = term_number(column, row);
      end
      LOAD_RHS: begin
        read_next       = 1'b1;
        read_next_kind  = LOAD_RHS_WORD;
        read_next_slot  = row;
        read_next_index = term_number(row, 3'd6);
      end
      default: begin
        read_next = 1'b0;
      end
    endcase
  end

  // request and data stages
  load_kind_t         request_kind;
  logic [2:0]         request_slot;
  logic               read_data;
  load_kind_t         data_kind;
  logic [2:0]         data_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_en    <= 1'b0;
      acc_rd_index <= 5'd0;
      request_kind <= LOAD_MASK;
      request_slot <= 3'd0;
      read_data    <= 1'b0;
      data_kind    <= LOAD_MASK;
      data_slot    <= 3'd0;
    end else begin
      acc_rd_en    <= read_next;
      acc_rd_index <= read_next_index;
      request_kind <= read_next_kind;
      request_slot <= read_next_slot;

      read_data <= acc_rd_en;
      data_kind <= request_kind;
      data_slot <= request_slot;
    end
  end

  // solver word
  logic signed [39:0] data_shifted;
  logic signed [39:0] load_value;
  logic [16:0]        data_magnitude;
  logic [4:0]         mask_exponent;

  assign data_shifted   = 40'($signed(acc_rd_data) >>> shift_amount);
  assign load_value     = data_shifted + ((data_kind == LOAD_PIVOT) ? $signed({8'd0, lambda_shifted}) : 40'sd0);
  assign data_magnitude = acc_rd_data[46:30] ^ {17{acc_rd_data[47]}};

  // The solver word is registered before it is written, because the shift
  // and the lambda add behind the array's read port missed the clock.
  logic               word_valid;
  load_kind_t         word_kind;
  logic [2:0]         word_slot;
  logic signed [39:0] word_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_kind  <= LOAD_MASK;
      word_slot  <= 3'd0;
      word_value <= 40'sd0;
    end else begin
      word_valid <= read_data;
      word_kind  <= data_kind;
      word_slot  <= data_slot;
      word_value <= load_value;
    end
  end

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

  // Slots past the end of an array read as zero, so that the netlist and
  // the simulation agree in the idle cycles that read them.
  always_comb begin
    x_read     = 40'sd0;
    y_read     = 34'sd0;
    shift_read = 6'd24;
    if (x_from_solution) begin
      if (x_slot < 3'd6) begin
        x_read = solution[x_slot];
      end
    end else if (x_slot < 3'd5) begin
      x_read = row_scaled[x_slot];
    end
    if (y_from_reciprocal) begin
      shift_read = 6'd0;
      if (y_slot[2:0] < 3'd6) begin
        y_read     = $signed({1'b0, reciprocal[y_slot[2:0]]});
        shift_read = reciprocal_shift[y_slot[2:0]];
      end
    end else if (y_slot < 4'd15) begin
      y_read = 34'(lower_factor[y_slot]);
    end
  end

  // operand stage
  logic               operand_valid;
  logic signed [39:0] x_operand [4];
  logic signed [33:0] y_operand;
  logic [5:0]         operand_shift;
  target_kind_t       operand_target;
  logic [3:0]         operand_slot;
  logic               operand_subtract;

  // slice stage
  logic               slice_valid;
  logic signed [48:0] slice_0;
  logic signed [48:0] slice_1;
  logic signed [47:0] slice_2;
  logic signed [47:0] slice_3;
  logic [5:0]         slice_shift;
  target_kind_t       slice_target;
  logic [3:0]         slice_slot;
  logic               slice_subtract;

  // half stage
  logic               half_valid;
  logic signed [57:0] half_low;
  logic signed [55:0] half_high;
  logic [5:0]         half_shift;
  target_kind_t       half_target;
  logic [3:0]         half_slot;
  logic               half_subtract;

  // product stage
  logic               product_valid;
  logic signed [73:0] product;
  logic [5:0]         product_shift;
  target_kind_t       product_target;
  logic [3:0]         product_slot;
  logic               product_subtract;

  // term stage
  logic               term_valid;
  logic signed [41:0] term_value;
  target_kind_t       term_target;
  logic [3:0]         term_slot;
  logic               term_subtract;

  // The y operand is cut into three unsigned slices and a signed top slice,
  // so that each stage holds one 40 x 10 multiply or one add, because a
  // 40 x 18 half product missed the clock at the slow corner. Each slice
  // has its own copy of the x operand, whose buffer trees were as long as
  // the multiply once all four slices shared one.
  logic signed [48:0] slice_0_next;
  logic signed [48:0] slice_1_next;
  logic signed [47:0] slice_2_next;
  logic signed [47:0] slice_3_next;
  logic signed [57:0] half_low_next;
  logic signed [55:0] half_high_next;

  assign slice_0_next   = x_operand[0] * $signed({1'b0, y_operand[8:0]});
  assign slice_1_next   = x_operand[1] * $signed({1'b0, y_operand[17:9]});
  assign slice_2_next   = x_operand[2] * $signed({1'b0, y_operand[25:18]});
  assign slice_3_next   = x_operand[3] * $signed(y_operand[33:26]);
  assign half_low_next  = 58'(slice_0) + (58'(slice_1) <<< 9);
  assign half_high_next = 56'(slice_2) + (56'(slice_3) <<< 8);

  // post-shift and clamp to 42 bits, which saturates alike in the sums below
  logic signed [73:0] product_shifted;
  logic               product_overflow;
  logic signed [41:0] product_clamped;

  assign product_shifted  = product >>> product_shift;
  assign product_overflow = (product_shifted[73:41] != {33{product_shifted[73]}});
  assign product_clamped  = product_overflow ? {product_shifted[73], {41{~product_shifted[73]}}} : product_shifted[41:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        x_operand[index] <= 40'sd0;
      end
      y_operand        <= 34'sd0;
      operand_shift    <= 6'd0;
      operand_target   <= TARGET_ROW;
      operand_slot     <= 4'd0;
      operand_subtract <= 1'b0;
      slice_valid      <= 1'b0;
      slice_0          <= 49'sd0;
      slice_1          <= 49'sd0;
      slice_2          <= 48'sd0;
      slice_3          <= 48'sd0;
      slice_shift      <= 6'd0;
      slice_target     <= TARGET_ROW;
      slice_slot       <= 4'd0;
      slice_subtract   <= 1'b0;
      half_valid       <= 1'b0;
      half_low         <= 58'sd0;
      half_high        <= 56'sd0;
      half_shift       <= 6'd0;
      half_target      <= TARGET_ROW;
      half_slot        <= 4'd0;
      half_subtract    <= 1'b0;
      product_valid    <= 1'b0;
      product          <= 74'sd0;
      product_shift    <= 6'd0;
      product_target   <= TARGET_ROW;
      product_slot     <= 4'd0;
      product_subtract <= 1'b0;
      term_valid       <= 1'b0;
      term_value       <= 42'sd0;
      term_target      <= TARGET_ROW;
      term_slot        <= 4'd0;
      term_subtract    <= 1'b0;
    end else begin
      // operands
      operand_valid    <= issue;
      for (int index = 0; index < 4; index++) begin
        x_operand[index] <= x_read;
      end
      y_operand        <= y_read;
      operand_shift    <= shift_read;
      operand_target   <= issue_target;
      operand_slot     <= issue_slot;
      operand_subtract <= issue_subtract;

      // slice products
      slice_valid    <= operand_valid;
      slice_0        <= slice_0_next;
      slice_1        <= slice_1_next;
      slice_2        <= slice_2_next;
      slice_3        <= slice_3_next;
      slice_shift    <= operand_shift;
      slice_target   <= operand_target;
      slice_slot     <= operand_slot;
      slice_subtract <= operand_subtract;

      // half products
      half_valid    <= slice_valid;
      half_low      <= half_low_next;
      half_high     <= half_high_next;
      half_shift    <= slice_shift;
      half_target   <= slice_target;
      half_slot     <= slice_slot;
      half_subtract <= slice_subtract;

      // full product
      product_valid    <= half_valid;
      product          <= 74'(half_low) + (74'(half_high) <<< 18);
      product_shift    <= half_shift;
      product_target   <= half_target;
      product_slot     <= half_slot;
      product_subtract <= half_subtract;

      // shifted and clamped term
      term_valid    <= product_valid;
      term_value    <= product_clamped;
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

  always_comb begin
    running_base = 40'sd0;
    case (term_target)
      TARGET_PIVOT: begin
        running_base = pivot_sum;
      end
      TARGET_SOLUTION: begin
        if (term_slot[2:0] < 3'd6) begin
          running_base = solution[term_slot[2:0]];
        end
      end
      TARGET_ROW: begin
        if (term_slot[2:0] < 3'd5) begin
          running_base = row_scaled[term_slot[2:0]];
        end
      end
      default: begin
        running_base = 40'sd0;
      end
    endcase
  end

  assign running_sum = term_subtract ? (43'(running_base) - 43'(term_value)) : 43'(term_value);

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
  logic write_row;
  logic write_factor;
  logic write_solution;
  logic load_pivot;
  logic load_row;
  logic load_solution;

  assign write_pivot    = term_valid && (term_target == TARGET_PIVOT);
  assign write_row      = term_valid && (term_target == TARGET_ROW);
  assign write_factor   = term_valid && (term_target == TARGET_FACTOR);
  assign write_solution = term_valid && (term_target == TARGET_SOLUTION);
  assign load_pivot     = word_valid && (word_kind == LOAD_PIVOT);
  assign load_row       = word_valid && (word_kind == LOAD_ROW_WORD);
  assign load_solution  = word_valid && (word_kind == LOAD_RHS_WORD);

  // Loads and write-backs never meet on one word, because the sequencer
  // drains the pipeline before it issues products into a loaded word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_sum <= 40'sd0;
      for (int index = 0; index < 5; index++) begin
        row_scaled[index] <= 40'sd0;
      end
      for (int index = 0; index < 15; index++) begin
        lower_factor[index] <= 32'sd0;
      end
      for (int index = 0; index < 6; index++) begin
        solution[index] <= 40'sd0;
      end
    end else begin
      // pivot sum D
      if (load_pivot) begin
        pivot_sum <= word_value;
      end else if (write_pivot) begin
        pivot_sum <= result_wide;
      end

      // current row of E
      if (load_row) begin
        row_scaled[word_slot] <= word_value;
      end
      if (write_row) begin
        row_scaled[term_slot[2:0]] <= result_wide;
      end

      // factors L
      if (write_factor) begin
        lower_factor[term_slot] <= result_narrow;
      end

      // right-hand side, then solution
      if (load_solution) begin
        solution[word_slot] <= word_value;
      end
      if (write_solution) begin
        solution[term_slot[2:0]] <= result_wide;
      end
    end
  end

  // ==========================================================================
  // Pivot reciprocal
  // ==========================================================================

  logic [5:0]  pivot_length_next;
  logic [5:0]  pivot_length;
  logic [31:0] pivot_normalized;
  logic        pivot_low;
  logic [33:0] trial_difference;
  logic        quotient_bit;
  logic [32:0] remainder_kept;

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

  // one quotient bit a cycle, 33 bits of floor(2^63 / M), beside the sequencer
  logic divider_start;
  logic divider_abort;

  assign divider_start = (state == NORMALIZE);
  assign divider_abort = (state == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy   <= 1'b0;
      divider_column <= 3'd0;
      divider_count  <= 6'd0;
      divisor        <= 32'd0;
      remainder      <= 33'd0;
      quotient       <= 32'd0;
      for (int index = 0; index < 6; index++) begin
        reciprocal[index] <= 33'd0;
      end
    end else if (divider_start) begin
      divider_busy   <= 1'b1;
      divider_column <= row;
      divider_count  <= 6'd0;
      divisor        <= pivot_normalized;
      remainder      <= 33'h0_8000_0000;
    end else if (divider_abort) begin
      divider_busy <= 1'b0;
    end else if (divider_busy) begin
      divider_count <= divider_count + 6'd1;
      remainder     <= remainder_kept << 1;
      quotient      <= {quotient[30:0], quotient_bit};
      if (divider_count == 6'd32) begin
        divider_busy               <= 1'b0;
        reciprocal[divider_column] <= {quotient, quotient_bit};
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic pipeline_empty;

  assign pipeline_empty = ~(operand_valid | slice_valid | half_valid | product_valid | term_valid |
                            acc_rd_en | read_data | word_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      resume           <= IDLE;
      row              <= 3'd0;
      column           <= 3'd0;
      step             <= 3'd0;
      count            <= 5'd0;
      shift_amount     <= 5'd0;
      lambda_shifted   <= 32'd0;
      floor_shifted    <= 32'd0;
      magnitude_mask   <= 17'd0;
      residual_pending <= 16'd0;
      singular_hit     <= 1'b0;
      pivot_length     <= 6'd0;
      for (int index = 0; index < 6; index++) begin
        reciprocal_shift[index] <= 6'd0;
      end
      exponent_valid <= 1'b0;
      exponent       <= 5'd0;
      done           <= 1'b0;
      param          <= 144'd0;
      residual       <= 16'd0;
      singular       <= 1'b0;
    end else begin
      exponent_valid <= 1'b0;
      done           <= 1'b0;

      // exponent and residual from the read data
      if (read_data && data_kind == LOAD_MASK) begin
        magnitude_mask <= magnitude_mask | data_magnitude;
      end
      if (read_data && data_kind == LOAD_RESIDUAL) begin
        residual_pending <= (acc_rd_data[47:27] != 21'd0) ? 16'hFFFF : acc_rd_data[26:11];
      end

      case (state)
        IDLE: begin
          if (start) begin
            state          <= EXPONENT;
            count          <= 5'd0;
            magnitude_mask <= 17'd0;
            singular_hit   <= 1'b0;
            singular       <= 1'b0;
          end
        end

        EXPONENT: begin
          count <= count + 5'd1;
          if (count == 5'd27) begin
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
          row            <= 3'd0;
          column         <= 3'd0;
          state          <= LOAD_ROW;
        end

        // A(row, 0..row-1) into E, A(row, row) + lambda' into D
        LOAD_ROW: begin
          column <= column + 3'd1;
          if (column == row) begin
            column <= 3'd0;
            state  <= WAIT;
            resume <= (row == 3'd0) ? PIVOT : ROW_FACTOR;
          end
        end

        // E(row, column) -= E(row, step) * L(column, step)
        ROW_SUM: begin
          step <= step + 3'd1;
          if (step == column - 3'd1) begin
            state  <= WAIT;
            resume <= ROW_FACTOR;
          end
        end

        // L(row, column) = E(row, column) * r(column), then the next E sum
        ROW_FACTOR: begin
          if (!issue_stall) begin
            step <= 3'd0;
            if (column == row - 3'd1) begin
              state  <= WAIT;
              resume <= PIVOT_SUM;
            end else begin
              column <= column + 3'd1;
              state  <= ROW_SUM;
            end
          end
        end

        // D -= E(row, step) * L(row, step)
        PIVOT_SUM: begin
          step <= step + 3'd1;
          if (step == row - 3'd1) begin
            state  <= WAIT;
            resume <= PIVOT;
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
          reciprocal_shift[row] <= pivot_length + 6'd7;
          column                <= 3'd0;
          if (row == 3'd5) begin
            row   <= 3'd0;
            state <= LOAD_RHS;
          end else begin
            row   <= row + 3'd1;
            state <= LOAD_ROW;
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

        // y(row) -= y(step) * L(row, step)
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

        // x(row) = y(row) * r(row)
        SCALE: begin
          if (!issue_stall) begin
            row <= row + 3'd1;
            if (row == 3'd5) begin
              row    <= 3'd4;
              step   <= 3'd5;
              state  <= WAIT;
              resume <= BACKWARD;
            end
          end
        end

        // x(row) -= x(step) * L(step, row)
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
