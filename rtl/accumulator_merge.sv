// Accumulator merge and normalizer
module accumulator_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         row_done,
  input  logic         row_bank,
  input  logic [2:0]   row_index,
  input  logic         row_first_tile,
  input  logic         row_last_tile,
  output logic         bank_release,
  output logic         bank_release_index,
  output logic         read_bank,
  output logic [4:0]   read_word,
  input  logic [127:0] read_pv,
  input  logic [127:0] bank_max,
  input  logic [127:0] bank_sum,
  input  logic         grant,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam logic [4:0] WORDS = 5'd24;
  // Begin the walk at step 7, the first at which word 0 meets its head's scale factor and l_o.
  localparam logic [3:0] WALK_STEP = 4'd7;
  localparam logic [3:0] LAST_STEP = 4'd15;

  typedef enum logic [2:0] {
    FETCH_LOW,
    FETCH_HIGH,
    READY,
    RUN,
    STORE_LOW,
    STORE_HIGH
  } merge_state_t;

  function automatic logic is_nan(input logic [30:0] magnitude);
    return (&magnitude[30:23]) && (|magnitude[22:0]);
  endfunction

  function automatic logic [1:0] head_of(input logic [4:0] word);
    if (word >= 5'd18) begin
      return 2'd3;
    end else if (word >= 5'd12) begin
      return 2'd2;
    end else if (word >= 5'd6) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  merge_state_t state;
  logic         start;
  logic         running;
  logic         finish;
  logic         sent_last;
  logic         written_last;
  logic [3:0]   step;

  // queue rows in order
  logic [1:0]   queue_count;
  logic [1:0]   queue_first;
  logic [1:0]   queue_last;
  logic [1:0]   queue_remaining;
  logic [2:0]   row;
  logic         current_first;
  logic         current_last;

  assign current_first = (queue_count == 2'd0) ? row_first_tile : queue_first[0];
  assign current_last = (queue_count == 2'd0) ? row_last_tile : queue_last[0];
  assign queue_remaining = queue_count - {1'b0, finish};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_first <= '0;
      queue_last <= '0;
      row <= '0;
    end else begin
      if (finish) begin
        queue_first[0] <= queue_first[1];
        queue_last[0] <= queue_last[1];
        row <= row + 3'd1;
      end
      if (row_done) begin
        queue_first[queue_remaining[0]] <= row_first_tile;
        queue_last[queue_remaining[0]] <= row_last_tile;
      end
      queue_count <= queue_remaining + {1'b0, row_done};
    end
  end

  // Point read_bank at the next row's bank before its row_done, so that m and l can be
  // compared in the cycle of the pulse. Rows alternate between the two banks.
  assign read_bank = row[0];

  // sequence the rows
  assign start = (state == READY) && (row_done || queue_count != 2'd0);
  assign running = start || (state == RUN);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FETCH_LOW;
    end else begin
      case (state)
        FETCH_LOW: state <= FETCH_HIGH;
        FETCH_HIGH: state <= READY;
        READY: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (finish) begin
            state <= FETCH_LOW;
          end else if (written_last) begin
            state <= STORE_LOW;
          end
        end
        STORE_LOW: state <= STORE_HIGH;
        default: state <= FETCH_LOW;
      endcase
    end
  end

  // count the steps of a row
  always_ff @(posedge clk) begin
    if (reset || finish) begin
      step <= '0;
    end else if (running && step != LAST_STEP) begin
      step <= step + 4'd1;
    end
  end

  // address the accumulator SRAMs
  logic         fetch_read;
  logic         store_write;
  logic         state_high;
  logic         issue;
  logic         lane_write;
  logic         sram_read;
  logic         sram_write;
  logic [7:0]   row_base;
  logic [4:0]   issue_count;
  logic [4:0]   write_count;
  logic [7:0]   sram_address;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic [127:0] stored_word;
  logic [127:0] merged_word;
  logic [3:0][31:0] stored_max;
  logic [3:0][31:0] stored_sum;
  logic [3:0][15:0] scale_factor;

  assign fetch_read = (state == FETCH_LOW) || (state == FETCH_HIGH);
  assign store_write = (state == STORE_LOW) || (state == STORE_HIGH);
  assign state_high = (state == FETCH_HIGH) || (state == STORE_HIGH);
  assign sram_read = fetch_read || (issue && !current_first);
  assign sram_write = store_write || lane_write;
  assign row_base = {1'b0, row, 4'b0} + {2'b0, row, 3'b0};
  assign stored_word = {read_high, read_low};

  always_comb begin
    if (fetch_read || store_write) begin
      sram_address = {4'b1100, row, state_high};
    end else if (lane_write) begin
      sram_address = row_base + {3'b0, write_count};
    end else begin
      sram_address = row_base + {3'b0, issue_count};
    end
  end

  // select the write data
  always_comb begin
    if (store_write) begin
      write_low = {stored_max[{state_high, 1'b1}], stored_max[{state_high, 1'b0}]};
      write_high = {stored_sum[{state_high, 1'b1}], stored_sum[{state_high, 1'b0}]};
    end else begin
      write_low = merged_word[63:0];
      write_high = merged_word[127:64];
    end
  end

  sram_256x64 u_accumulator_a (
    .clk(clk),
    .read(sram_read),
    .write(sram_write),
    .address(sram_address),
    .write_data(write_low),
    .read_data(read_low)
  );

  sram_256x64 u_accumulator_b (
    .clk(clk),
    .read(sram_read),
    .write(sram_write),
    .address(sram_address),
    .write_data(write_high),
    .read_data(read_high)
  );

  // mark fetched data
  logic fetch_loaded;
  logic fetch_loaded_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_loaded <= 1'b0;
      fetch_loaded_high <= 1'b0;
    end else begin
      fetch_loaded <= fetch_read;
      fetch_loaded_high <= state_high;
    end
  end

  // compare m with m_o
  logic         compare_enable;
  logic [1:0]   step_head;
  logic [31:0]  row_max;
  logic [31:0]  old_max;
  logic         row_max_greater;
  logic         any_nan;
  logic         scale_stored_now;
  logic [31:0]  new_max;
  logic [3:0]   scale_stored;

  assign compare_enable = running && (step < 4'd4);
  assign step_head = step[1:0];
  assign row_max = bank_max[32*step_head +: 32];
  assign old_max = stored_max[step_head];

  fp32_greater u_compare (
    .a(row_max),
    .b(old_max),
    .greater(row_max_greater)
  );

  // Merge a block's first tile as if m_o equalled m and l_o and o were zero. The exponential
  // is then exactly 1, which gives o = pv, l_o = l and m_o = m without a path of their own.
  assign any_nan = !current_first && (is_nan(row_max[30:0]) || is_nan(old_max[30:0]));
  assign scale_stored_now = !current_first && !any_nan && row_max_greater;

  always_comb begin
    if (any_nan) begin
      new_max = CANONICAL_NAN;
    end else if (current_first || row_max_greater) begin
      new_max = row_max;
    end else begin
      new_max = old_max;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_enable) begin
      scale_stored[step_head] <= scale_stored_now;
    end
  end

  // form the factors and l_o
  logic         sum_turn;
  logic [1:0]   sum_scale_head;
  logic [1:0]   sum_head;
  logic [1:0]   late_head;
  logic         exponential_enable;
  logic         sum_enable;
  logic [31:0]  adder_left;
  logic [31:0]  adder_right;
  logic [31:0]  adder_sum;
  logic [15:0]  exponential;
  logic [31:0]  sum_scaled_operand;
  logic [31:0]  sum_product;

  assign sum_turn = step >= 4'd8;
  assign sum_scale_head = step[1:0] - 2'd1;
  assign sum_head = step[1:0] + 2'd1;
  assign late_head = step[1:0] + 2'd2;
  assign exponential_enable = (state == RUN) && (step >= 4'd6) && (step <= 4'd9);
  assign sum_enable = (state == RUN) && (step >= 4'd11) && (step <= 4'd14);

  // Share one adder between m_o - m in steps 1 to 4 and l_o in steps 9 to 12. The exponential
  // takes minus the magnitude of m_o - m, which equals the smaller minus the larger because
  // rounding and the flush are symmetric in sign, and this keeps the compare off the adder.
  always_ff @(posedge clk) begin
    if (sum_turn) begin
      adder_left <= sum_product;
      if (scale_stored[step_head]) begin
        adder_right <= bank_sum[32*step_head +: 32];
      end else if (current_first) begin
        adder_right <= '0;
      end else begin
        adder_right <= stored_sum[step_head];
      end
    end else if (current_first) begin
      adder_left <= '0;
      adder_right <= '0;
    end else begin
      adder_left <= old_max;
      adder_right <= {~row_max[31], row_max[30:0]};
    end
  end

  fp32_add u_scalar_add (
    .clk(clk),
    .a(adder_left),
    .b(adder_right),
    .sum(adder_sum)
  );

  exp_unit u_exponential (
    .clk(clk),
    .x({1'b1, adder_sum[30:0]}),
    .y(exponential)
  );

  // pick the scaled l
  always_ff @(posedge clk) begin
    if (scale_stored[sum_scale_head]) begin
      sum_scaled_operand <= stored_sum[sum_scale_head];
    end else begin
      sum_scaled_operand <= bank_sum[32*sum_scale_head +: 32];
    end
  end

  fp_mul #(.B_BITS(8), .OUT_BITS(24)) u_sum_scale (
    .clk(clk),
    .a(sum_scaled_operand),
    .b({exponential, 16'h0}),
    .product(sum_product)
  );

  // hold the state of each head
  for (genvar head = 0; head < 4; head++) begin : g_head
    logic        fetch_load;
    logic        max_enable;
    logic        sum_load;
    logic        factor_enable;
    logic        max_clock;
    logic        sum_clock;
    logic        factor_clock;
    logic [31:0] max_register;
    logic [31:0] sum_register;
    logic [15:0] factor_register;

    assign fetch_load = fetch_loaded && (fetch_loaded_high == head[1]);
    assign max_enable = fetch_load || (compare_enable && step_head == head);
    assign sum_load = fetch_load || (sum_enable && sum_head == head);
    assign factor_enable = exponential_enable && late_head == head;

    clock_gate u_max_gate (
      .clk(clk),
      .enable(max_enable),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(max_clock)
    );

    clock_gate u_sum_gate (
      .clk(clk),
      .enable(sum_load),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(sum_clock)
    );

    clock_gate u_factor_gate (
      .clk(clk),
      .enable(factor_enable),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(factor_clock)
    );

    always_ff @(posedge max_clock) begin
      if (fetch_load) begin
        max_register <= read_low[32*(head % 2) +: 32];
      end else begin
        max_register <= new_max;
      end
    end

    always_ff @(posedge sum_clock) begin
      if (fetch_load) begin
        sum_register <= read_high[32*(head % 2) +: 32];
      end else begin
        sum_register <= adder_sum;
      end
    end

    always_ff @(posedge factor_clock) begin
      factor_register <= exponential;
    end

    assign stored_max[head] = max_register;
    assign stored_sum[head] = sum_register;
    assign scale_factor[head] = factor_register;
  end

  // walk the 24 words
  logic         walk_active;
  logic         walk_begin;
  logic         walking;
  logic         granted;
  logic         grant_pending;
  logic [1:0]   issue_phase;
  logic [1:0]   read_head;
  logic [6:0]   word_stage;
  logic [6:0]   last_stage;

  assign granted = grant || grant_pending;
  assign walk_begin = (state == RUN) && !walk_active && (step >= WALK_STEP) && (granted || !current_last);
  assign walking = walk_begin || walk_active;

  // Issue reads in pairs with two-cycle gaps when merged words go back, because each write
  // comes six cycles after its read and must land in a gap.
  assign issue = walking && (issue_count != WORDS) && (current_last || !issue_phase[1]);
  assign lane_write = word_stage[5] && !current_last;
  assign written_last = lane_write && last_stage[5];

  // count issued and written words
  always_ff @(posedge clk) begin
    if (reset || finish) begin
      walk_active <= 1'b0;
      issue_phase <= '0;
      issue_count <= '0;
      write_count <= '0;
    end else begin
      if (walk_begin) begin
        walk_active <= 1'b1;
      end
      if (walking) begin
        issue_phase <= issue_phase + 2'd1;
      end
      if (issue) begin
        issue_count <= issue_count + 5'd1;
      end
      if (lane_write) begin
        write_count <= write_count + 5'd1;
      end
    end
  end

  // stage each issued word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_word <= '0;
      read_head <= '0;
      word_stage <= '0;
      last_stage <= '0;
    end else begin
      if (issue) begin
        read_word <= issue_count;
        read_head <= head_of(issue_count);
      end
      word_stage <= {word_stage[5:0], issue};
      last_stage <= {last_stage[5:0], issue && (issue_count == WORDS - 5'd1)};
    end
  end

  // remember an early grant
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pending <= 1'b0;
    end else if (walk_begin && current_last) begin
      grant_pending <= 1'b0;
    end else if (grant) begin
      grant_pending <= 1'b1;
    end
  end

  // follow each word's head
  logic         word_scale_stored;
  logic [15:0]  word_factor;
  logic [1:0]   head_delayed;
  logic [1:0]   head_aligned;
  logic [1:0]   head_normalized;
  logic         reciprocal_bypass;
  logic [31:0]  reciprocal_input;
  logic [31:0]  reciprocal;

  assign word_scale_stored = scale_stored[read_head];

  always_ff @(posedge clk) begin
    word_factor <= scale_factor[read_head];
    head_delayed <= read_head;
    head_aligned <= head_delayed;
    head_normalized <= head_aligned;
  end

  // Take l_o straight from the adder in the cycle it is written, because the first word can
  // need it then. The reciprocal has the slack for this select at its input.
  assign reciprocal_bypass = sum_enable && (sum_head == head_normalized);
  assign reciprocal_input = reciprocal_bypass ? adder_sum : stored_sum[head_normalized];

  recip_unit u_reciprocal (
    .clk(clk),
    .l(reciprocal_input),
    .r(reciprocal)
  );

  // merge and normalize
  logic [127:0] normalized_word;

  for (genvar element = 0; element < 4; element++) begin : g_lane
    logic [31:0] stored_value;
    logic [31:0] row_value;
    logic [31:0] scaled_operand;
    logic [31:0] other_operand;
    logic [31:0] other_delayed;
    logic [31:0] other_aligned;
    logic [31:0] scaled_product;

    assign stored_value = stored_word[32*element +: 32];
    assign row_value = read_pv[32*element +: 32];

    // pick the scaled and unscaled operands
    always_ff @(posedge clk) begin
      if (word_scale_stored) begin
        scaled_operand <= stored_value;
        other_operand <= row_value;
      end else begin
        scaled_operand <= row_value;
        other_operand <= current_first ? '0 : stored_value;
      end
      other_delayed <= other_operand;
      other_aligned <= other_delayed;
    end

    fp_mul #(.B_BITS(8), .OUT_BITS(24)) u_scale (
      .clk(clk),
      .a(scaled_operand),
      .b({word_factor, 16'h0}),
      .product(scaled_product)
    );

    fp32_add u_merge (
      .clk(clk),
      .a(scaled_product),
      .b(other_aligned),
      .sum(merged_word[32*element +: 32])
    );

    fp_mul #(.B_BITS(17), .OUT_BITS(24)) u_normalize (
      .clk(clk),
      .a(merged_word[32*element +: 32]),
      .b(reciprocal),
      .product(normalized_word[32*element +: 32])
    );
  end

  // send and release
  assign sent_last = current_last && word_stage[6] && last_stage[6];
  assign finish = ((state == RUN) && sent_last) || (state == STORE_HIGH);
  assign out_data = out_valid ? normalized_word : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      bank_release <= 1'b0;
      bank_release_index <= 1'b0;
    end else begin
      out_valid <= word_stage[6] && current_last;
      out_last <= sent_last;
      bank_release <= finish;
      bank_release_index <= row[0];
    end
  end

  // Checks begin once the reset has acted: from power-up the registers hold
  // any value until the synchronized reset reaches them. Simulation only:
  // synthesis ignores assertions, and this register then has no load.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // check row and grant order
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(row_done && queue_count == 2'd2))
        else $error("row_done with two rows already waiting");
      assert (!row_done || row_index == row + 3'(queue_count))
        else $error("row %0d out of order", row_index);
      assert (!row_done || row_bank == row_index[0])
        else $error("row %0d in bank %0d", row_index, row_bank);
      assert (!(grant && grant_pending))
        else $error("second grant before the first was used");
    end
  end

endmodule
