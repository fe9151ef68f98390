// Online softmax update
module softmax_update
  import pba_config::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [1:0]                  partition_index,
  input  logic                        token_valid,
  input  logic [63:0]                 token_data,
  input  logic [12:0]                 token_tag,
  input  logic                        bias_valid,
  input  logic [63:0]                 bias_data,
  input  logic [15:0]                 bias_tag,
  input  logic [7:0][31:0]            scaled_score,
  input  logic [1:0][3:0][31:0]       max_value,
  input  logic [1:0][3:0][31:0]       sum_value,
  input  logic [1:0][15:0][5:0][31:0] pv_value,
  output logic [7:0]                  max_write,
  output logic [31:0]                 max_data,
  output logic [7:0]                  sum_write,
  output logic [31:0]                 sum_data,
  output logic [31:0]                 group_write,
  output logic [5:0][31:0]            group_data,
  output logic                        row_done,
  output logic                        row_bank,
  output logic [2:0]                  row_index,
  output logic                        row_first_tile,
  output logic                        row_last_tile
);

  localparam logic [15:0] ONE = 16'h3f80;
  localparam logic [15:0] NOT_A_NUMBER = 16'h7fc0;
  localparam logic [4:0] LAST_STEP = 5'd27;

  logic [1:0]       context_active;
  logic [1:0][4:0]  context_step;
  logic [1:0][7:0]  context_key_base;
  logic [1:0]       context_parity;
  logic [1:0][2:0]  context_row;
  logic [1:0]       context_first_key;
  logic [1:0]       context_last_key;
  logic [1:0]       context_first_tile;
  logic [1:0]       context_last_tile;
  logic             scalar_valid;
  logic             scalar_context;
  logic             read_valid;
  logic             read_context;
  logic             select_next_valid;
  logic             select_next_context;
  logic             write_valid;
  logic             write_context;
  logic [4:0]       scalar_step;
  logic [2:0]       scalar_row;
  logic             scalar_bank;
  logic [3:0][31:0] scalar_max;
  logic [3:0][31:0] scalar_sum;
  logic             scalar_first_key;
  logic             score_set;
  logic [1:0]       score_head;
  logic [3:0][15:0] bias_hold;
  logic [31:0]      score_operand;
  logic [15:0]      bias_operand;
  logic [31:0]      score;
  logic [31:0]      max_operand;
  logic             score_greater;
  logic             score_nan;
  logic             max_nan;
  logic [31:0]      difference;
  logic [31:0]      score_held;
  logic [31:0]      max_held;
  logic [31:0]      score_taken;
  logic             score_nan_held;
  logic             max_nan_held;
  logic             take_score;
  logic [2:0]       greater_delay;
  logic [2:0]       nan_delay;
  logic [15:0]      exponential;
  logic             alpha_from_exponential;
  logic             weight_from_exponential;
  logic [15:0]      alpha_fixed;
  logic [15:0]      alpha;
  logic [15:0]      weight;
  logic [3:0][15:0] alpha_store;
  logic [3:0][15:0] weight_store;
  logic [15:0]      sum_alpha;
  logic [31:0]      sum_operand;
  logic [2:0][15:0] sum_weight;
  logic [31:0]      scaled_sum;
  logic [4:0]       value_step;
  logic             value_read;
  logic             value_parity;
  logic [7:0]       value_address;
  logic [1:0]       value_write;
  logic [1:0]       value_memory_read;
  logic [1:0][63:0] value_read_data;
  logic             value_data_parity;
  logic [63:0]      value_new;
  logic [63:0]      value_old;
  logic [3:0]       select_group;
  logic [3:0]       lane_group;
  logic             lane_fresh;
  logic [2:0]       select_row;
  logic [31:0]      lane_select;
  logic [6143:0]    pv_flat;
  logic [15:0]      lane_alpha;
  logic [15:0]      lane_weight;
  logic [3:0]       pv_read;
  logic [4:0]       write_step;
  logic [3:0]       write_group;
  logic [2:0]       write_row;
  logic             write_bank;
  logic [3:0]       scalar_busy;
  logic [3:0]       pv_busy;

  function automatic logic in_window(logic active, logic [4:0] step, int first, int last);
    return active && step >= 5'(first) && step <= 5'(last);
  endfunction

  // Keep one context per key parity. Keys alternate in parity, and a key's update lasts 28 cycles, fewer than two
  // elements.
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (reset) begin
        context_active[ctx] <= 1'b0;
        context_step[ctx] <= 5'd0;
      end else if (bias_valid && bias_tag[4] == 1'(ctx)) begin
        context_active[ctx] <= 1'b1;
        context_step[ctx] <= 5'd1;
      end else if (context_active[ctx]) begin
        context_active[ctx] <= context_step[ctx] != LAST_STEP;
        context_step[ctx] <= context_step[ctx] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (bias_valid && bias_tag[4] == 1'(ctx)) begin
        context_key_base[ctx] <= 8'(bias_tag[7:4]) * 8'd12;
        context_parity[ctx] <= bias_tag[11];
        context_row[ctx] <= bias_tag[10:8];
        context_first_key[ctx] <= bias_tag[7:4] == 4'd0;
        context_last_key[ctx] <= bias_tag[7:4] == 4'd15;
        context_first_tile[ctx] <= bias_tag[12];
        context_last_tile[ctx] <= bias_tag[13];
      end
    end
  end

  // find the context in each stage window
  always_comb begin
    scalar_valid = 1'b0;
    scalar_context = 1'b0;
    read_valid = 1'b0;
    read_context = 1'b0;
    select_next_valid = 1'b0;
    select_next_context = 1'b0;
    write_valid = 1'b0;
    write_context = 1'b0;
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (in_window(context_active[ctx], context_step[ctx], 1, 16)) begin
        scalar_valid = 1'b1;
        scalar_context = 1'(ctx);
      end
      if (in_window(context_active[ctx], context_step[ctx], 5, 19)) begin
        read_valid = 1'b1;
        read_context = 1'(ctx);
      end
      if (in_window(context_active[ctx], context_step[ctx], 6, 21)) begin
        select_next_valid = 1'b1;
        select_next_context = 1'(ctx);
      end
      if (in_window(context_active[ctx], context_step[ctx], 12, 27)) begin
        write_valid = 1'b1;
        write_context = 1'(ctx);
      end
    end
  end

  assign scalar_step = context_step[scalar_context];
  assign scalar_row = context_row[scalar_context];
  assign scalar_bank = scalar_row[0];
  assign scalar_first_key = context_first_key[scalar_context];
  assign scalar_max = max_value[scalar_bank];
  assign scalar_sum = sum_value[scalar_bank];

  // steps 0 to 3: s operands of head step, head 0 straight from the bias memory
  assign score_set = bias_valid ? bias_tag[4] : scalar_context;
  assign score_head = bias_valid ? 2'd0 : scalar_step[1:0];

  always_ff @(posedge clk) begin
    if (bias_valid) begin
      bias_hold <= bias_data;
    end
  end

  always_ff @(posedge clk) begin
    score_operand <= scaled_score[{score_set, score_head}];
    bias_operand <= bias_valid ? bias_data[15:0] : bias_hold[score_head];
  end

  fp32_add u_score_add (
    .clk(clk),
    .a(score_operand),
    .b({bias_operand, 16'h0000}),
    .sum(score)
  );

  // A head reads m at step 2+h and l at step 8+h and writes them at steps 5+h and 13+h. Pv group g is read at
  // step 7+g and written at step 12+g. The next key starts ELEMENT_CYCLES later, so every read finds the previous
  // key's write in place and no bypass is needed.

  // steps 2 to 5: m of head step-2
  always_ff @(posedge clk) begin
    max_operand <= scalar_max[scalar_step[1:0] - 2'd2];
  end

  // steps 3 to 6: form s-m
  fp32_add u_difference (
    .clk(clk),
    .a(score),
    .b({~max_operand[31], max_operand[30:0]}),
    .sum(difference)
  );

  always_ff @(posedge clk) begin
    score_held <= score;
    max_held <= max_operand;
  end

  // steps 4 to 7: compare s with m, on copies so that the adder outputs carry no extra load
  fp32_greater u_compare (
    .a(score_held),
    .b(max_held),
    .greater(score_greater)
  );

  assign score_nan = &score_held[30:23];
  assign max_nan = &max_held[30:23];

  always_ff @(posedge clk) begin
    score_taken <= score_held;
    score_nan_held <= score_nan;
    max_nan_held <= max_nan;
    greater_delay <= {greater_delay[1:0], score_greater};
    nan_delay <= {nan_delay[1:0], score_nan || max_nan};
  end

  // steps 5 to 8: m of head step-5 takes s
  assign take_score = scalar_first_key || score_nan_held || (!max_nan_held && greater_delay[0]);

  always_comb begin
    max_write = '0;
    if (scalar_valid && scalar_step >= 5'd5 && scalar_step <= 5'd8 && take_score) begin
      max_write[{scalar_bank, scalar_step[1:0] - 2'd1}] = 1'b1;
    end
  end

  assign max_data = score_taken;

  // Force the sign negative. add(s, -m) and add(m, -s) differ only in sign, so one difference serves both
  // cases.
  exp_unit u_exp (
    .clk(clk),
    .x({1'b1, difference[30:0]}),
    .y(exponential)
  );

  // steps 7 to 10: choose alpha and p of head step-7 ahead of its exponential
  always_ff @(posedge clk) begin
    alpha_from_exponential <= !scalar_first_key && !nan_delay[2] && greater_delay[2];
    weight_from_exponential <= !scalar_first_key && !greater_delay[2];
    if (scalar_first_key) begin
      alpha_fixed <= 16'h0000;
    end else if (nan_delay[2]) begin
      alpha_fixed <= NOT_A_NUMBER;
    end else begin
      alpha_fixed <= ONE;
    end
  end

  // steps 8 to 11: alpha and p of head step-8
  assign alpha = alpha_from_exponential ? exponential : alpha_fixed;
  assign weight = weight_from_exponential ? exponential : ONE;

  always_ff @(posedge clk) begin
    for (int head = 0; head < 4; head++) begin
      if (scalar_valid && scalar_step == 5'(head + 8)) begin
        alpha_store[head] <= alpha;
        weight_store[head] <= weight;
      end
    end
  end

  // steps 8 to 13: l of head step-8
  always_ff @(posedge clk) begin
    sum_alpha <= alpha;
    sum_operand <= scalar_first_key ? 32'd0 : scalar_sum[scalar_step[1:0]];
    sum_weight <= {sum_weight[1:0], weight};
  end

  fp_mul #(
    .B_BITS(8),
    .OUT_BITS(24)
  ) u_sum_scale (
    .clk(clk),
    .a(sum_operand),
    .b({sum_alpha, 16'h0000}),
    .product(scaled_sum)
  );

  fp32_add u_sum_add (
    .clk(clk),
    .a(scaled_sum),
    .b({sum_weight[2], 16'h0000}),
    .sum(sum_data)
  );

  // steps 13 to 16: write l of head step-13
  always_comb begin
    sum_write = '0;
    if (scalar_valid && scalar_step >= 5'd13) begin
      sum_write[{scalar_bank, scalar_step[1:0] - 2'd1}] = 1'b1;
    end
  end

  // steps 5 to 19: read V word 3h+k of the key at step 5+4h+k
  assign value_step = context_step[read_context] - 5'd5;
  assign value_read = read_valid && value_step[1:0] != 2'd3;
  assign value_parity = context_parity[read_context];
  assign value_address = context_key_base[read_context] + 8'(value_step[3:2]) * 8'd3 + 8'(value_step[1:0]);

  for (genvar parity = 0; parity < 2; parity++) begin : g_value_memory
    assign value_write[parity] = token_valid && token_tag[1:0] == LANE_V && token_tag[3:2] == partition_index
                                 && token_tag[4] == parity;
    assign value_memory_read[parity] = value_read && value_parity == parity;

    sram_256x64 u_memory (
      .clk(clk),
      .read(value_memory_read[parity]),
      .write(value_write[parity]),
      .address(value_write[parity] ? token_tag[12:5] : value_address),
      .write_data(token_data),
      .read_data(value_read_data[parity])
    );
  end

  // keep the two newest V words
  always_ff @(posedge clk) begin
    value_data_parity <= value_parity;
    value_new <= value_read_data[value_data_parity];
    value_old <= value_new;
  end

  // steps 7 to 22: load pv and v of group step-7, selected a cycle ahead, and no pv at all on key 0
  assign select_row = context_row[select_next_context];

  always_ff @(posedge clk) begin
    select_group <= 4'(context_step[select_next_context] - 5'd6);
    for (int index = 0; index < 32; index++) begin
      lane_select[index] <= select_next_valid
                            && !context_first_key[select_next_context]
                            && select_row[0] == 1'(index / 16)
                            && 4'(context_step[select_next_context] - 5'd6) == 4'(index % 16);
    end
  end

  // steps 8 to 23: lanes multiply group step-8
  always_ff @(posedge clk) begin
    lane_group <= select_group;
    lane_fresh <= select_group == 4'd0;
  end

  // Feed alpha and p to the multipliers from a shallow select without a register, to save a cycle of row
  // latency. Head 0 takes them as they leave the exponential.
  assign lane_alpha = lane_fresh ? alpha : alpha_store[lane_group[3:2]];
  assign lane_weight = lane_fresh ? weight : weight_store[lane_group[3:2]];

  // pv = alpha*pv + p*v on six lanes
  assign pv_flat = pv_value;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [7:0]  value_byte;
    logic [31:0] value_widened;
    logic [31:0] pv_selected;
    logic [31:0] pv_operand;
    logic [31:0] value_operand;
    logic [31:0] scaled_pv;
    logic [31:0] weighted_value;

    // pick element 6c+k for lane k, from the newest word when it is word c
    always_comb begin
      value_byte = 8'h00;
      for (int cycle = 0; cycle < 4; cycle++) begin
        if (select_group[1:0] == 2'(cycle)) begin
          if ((6 * cycle + lane) / 8 == cycle) begin
            value_byte = value_new[8 * ((6 * cycle + lane) % 8) +: 8];
          end else begin
            value_byte = value_old[8 * ((6 * cycle + lane) % 8) +: 8];
          end
        end
      end
    end

    fp8_to_fp32 u_widen (
      .a(value_byte),
      .y(value_widened)
    );

    always_comb begin
      pv_selected = 32'd0;
      for (int index = 0; index < 32; index++) begin
        pv_selected = pv_selected | ({32{lane_select[index]}} & pv_flat[32 * (6 * index + lane) +: 32]);
      end
    end

    always_ff @(posedge clk) begin
      pv_operand <= pv_selected;
      value_operand <= value_widened;
    end

    fp_mul #(
      .B_BITS(8),
      .OUT_BITS(24)
    ) u_scale_pv (
      .clk(clk),
      .a(pv_operand),
      .b({lane_alpha, 16'h0000}),
      .product(scaled_pv)
    );

    fp_mul #(
      .B_BITS(4),
      .OUT_BITS(24)
    ) u_weigh_value (
      .clk(clk),
      .a({lane_weight, 16'h0000}),
      .b(value_operand),
      .product(weighted_value)
    );

    fp32_add u_accumulate (
      .clk(clk),
      .a(scaled_pv),
      .b(weighted_value),
      .sum(group_data[lane])
    );
  end

  // steps 12 to 27: write group step-12
  assign write_step = context_step[write_context];
  assign write_group = 4'(write_step - 5'd12);
  assign write_row = context_row[write_context];
  assign write_bank = write_row[0];

  always_comb begin
    group_write = '0;
    if (write_valid) begin
      group_write[{write_bank, write_group}] = 1'b1;
    end
  end

  // step 28: report the row after the last group of key 15
  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
      row_bank <= 1'b0;
      row_index <= 3'd0;
      row_first_tile <= 1'b0;
      row_last_tile <= 1'b0;
    end else begin
      row_done <= write_valid && write_step == LAST_STEP && context_last_key[write_context];
      if (write_valid && write_step == LAST_STEP) begin
        row_bank <= write_bank;
        row_index <= write_row;
        row_first_tile <= context_first_tile[write_context];
        row_last_tile <= context_last_tile[write_context];
      end
    end
  end

  // track each head's update in flight
  always_comb begin
    for (int head = 0; head < 4; head++) begin
      pv_read[head] = lane_select[4 * head] || lane_select[16 + 4 * head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scalar_busy <= 4'd0;
      pv_busy <= 4'd0;
    end else begin
      for (int head = 0; head < 4; head++) begin
        if (scalar_valid && scalar_step == 5'(head + 2)) begin
          scalar_busy[head] <= 1'b1;
        end else if (scalar_valid && scalar_step == 5'(head + 13)) begin
          scalar_busy[head] <= 1'b0;
        end
        if (pv_read[head]) begin
          pv_busy[head] <= 1'b1;
        end else if (write_valid && write_group == 4'(4 * head + 3)) begin
          pv_busy[head] <= 1'b0;
        end
      end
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

  // check the bias spacing and the state hazards
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(bias_valid && context_active[bias_tag[4]]))
        else $error("bias for key %0d while the key two before is still updating", bias_tag[7:4]);
      assert (!(bias_valid && context_active[!bias_tag[4]]
                && int'(context_step[!bias_tag[4]]) < ELEMENT_CYCLES))
        else $error("bias for key %0d less than ELEMENT_CYCLES after the previous one", bias_tag[7:4]);
      assert ((value_memory_read & value_write) == 2'b00)
        else $error("V memory written while the update reads it");
      for (int head = 0; head < 4; head++) begin
        assert (!(scalar_valid && scalar_step == 5'(head + 2) && scalar_busy[head]))
          else $error("m and l of head %0d read while its previous update is in flight", head);
        assert (!(pv_read[head] && pv_busy[head]))
          else $error("pv of head %0d read while its previous update is in flight", head);
      end
    end
  end

endmodule
