// Scaled query-key scores
module score_unit
  import pba_config::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic [1:0]            partition_index,
  input  logic                  pair_valid,
  input  logic [15:0]           pair_tag,
  input  logic                  token_valid,
  input  logic [63:0]           token_data,
  input  logic [12:0]           token_tag,
  input  logic                  query_valid,
  input  logic [63:0]           query_data,
  input  logic [6:0]            query_tag,
  output logic [7:0][31:0]      scaled_score
);

  localparam logic [31:0] SCALE = 32'h3e5105ec;

  logic                   query_write;
  logic [23:0][63:0]      query_words;
  logic                   start;
  logic                   read_active;
  logic [3:0]             read_step;
  logic [7:0]             key_base;
  logic                   read_parity;
  logic                   read_slot;
  logic                   read_set;
  logic [3:0]             read_word;
  logic [7:0]             read_address;
  logic [1:0]             key_write;
  logic [1:0]             key_read;
  logic [1:0][63:0]       key_read_data;
  logic                   data_active;
  logic                   data_parity;
  logic [23:0]            query_select;
  logic [63:0]            key_operand;
  logic [63:0]            query_selected;
  logic [63:0]            query_operand;
  logic signed [39:0]     tree_sum;
  logic                   tree_nan;
  logic signed [39:0]     tree_sum_held;
  logic                   tree_nan_held;
  logic [31:0]            term_next;
  logic [31:0]            term;
  logic [3:0][31:0]       term_delay;
  logic                   tail_active;
  logic [3:0]             tail_step;
  logic                   tail_set;
  logic [31:0]            add_a;
  logic [31:0]            add_b;
  logic [31:0]            add_sum;
  logic [31:0]            partial;
  logic [31:0]            product;

  // store q words behind per-word clock gates
  assign query_write = query_valid && query_tag[1:0] == partition_index;

  for (genvar word = 0; word < 24; word++) begin : g_word
    logic        word_write;
    logic        word_clock;
    logic [63:0] word_register;

    assign word_write = query_write && query_tag[2] == 1'(word / 12) && query_tag[6:3] == 4'(word % 12);

    clock_gate u_gate (
      .clk(clk),
      .enable(word_write),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_register <= query_data;
    end

    assign query_words[word] = word_register;
  end

  // start on beat 0 of an element
  assign start = pair_valid && pair_tag[3:0] == 4'd0;

  // count the twelve key reads
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_step <= 4'd0;
    end else if (start) begin
      read_active <= 1'b1;
      read_step <= 4'd0;
    end else if (read_active) begin
      read_active <= read_step != 4'd11;
      read_step <= read_step + 4'd1;
    end
  end

  // latch the element
  always_ff @(posedge clk) begin
    if (start) begin
      key_base <= 8'(pair_tag[7:4]) * 8'd12;
      read_parity <= pair_tag[11];
      read_slot <= pair_tag[8];
      read_set <= pair_tag[4];
    end
  end

  // Read word 3h+k at step 4k+h, so that the three terms of a head arrive four cycles apart and one adder serves
  // all four heads.
  assign read_word = 4'(read_step[1:0]) * 4'd3 + 4'(read_step[3:2]);
  assign read_address = key_base + 8'(read_word);

  // key memories by tile parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_key_memory
    assign key_write[parity] = token_valid && token_tag[1:0] == LANE_K && token_tag[3:2] == partition_index
                               && token_tag[4] == parity;
    assign key_read[parity] = read_active && read_parity == parity;

    sram_256x64 u_memory (
      .clk(clk),
      .read(key_read[parity]),
      .write(key_write[parity]),
      .address(key_write[parity] ? token_tag[12:5] : read_address),
      .write_data(token_data),
      .read_data(key_read_data[parity])
    );
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      data_active <= 1'b0;
    end else begin
      data_active <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    data_parity <= read_parity;
    for (int index = 0; index < 24; index++) begin
      query_select[index] <= read_slot == 1'(index / 12) && read_word == 4'(index % 12);
    end
  end

  // register the operands
  always_comb begin
    query_selected = '0;
    for (int index = 0; index < 24; index++) begin
      query_selected = query_selected | ({64{query_select[index]}} & query_words[index]);
    end
  end

  always_ff @(posedge clk) begin
    key_operand <= key_read_data[data_parity];
    query_operand <= query_selected;
  end

  // form one term
  fp8_product_tree #(
    .TERMS(8)
  ) u_tree (
    .a(query_operand),
    .b(key_operand),
    .sum(tree_sum),
    .nan(tree_nan)
  );

  always_ff @(posedge clk) begin
    tree_sum_held <= tree_sum;
    tree_nan_held <= tree_nan;
  end

  fixed_to_fp32 u_round (
    .value(tree_sum_held),
    .nan(tree_nan_held),
    .result(term_next)
  );

  // keep the last four terms
  always_ff @(posedge clk) begin
    term <= term_next;
    term_delay <= {term_delay[2:0], term};
  end

  // count the adds and the scale after the reads
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_active <= 1'b0;
      tail_step <= 4'd0;
    end else if (read_active && read_step == 4'd11) begin
      tail_active <= 1'b1;
      tail_step <= 4'd0;
    end else if (tail_active) begin
      tail_active <= tail_step != 4'd8;
      tail_step <= tail_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active && read_step == 4'd11) begin
      tail_set <= read_set;
    end
  end

  // add U0 and U1 during the last reads, then the partial sum and U2
  always_ff @(posedge clk) begin
    add_a <= (tail_active && tail_step < 4'd4) ? partial : term_delay[3];
    add_b <= term;
    partial <= add_sum;
  end

  fp32_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .sum(add_sum)
  );

  // scale by 1/sqrt(24)
  fp_mul #(
    .B_BITS(24),
    .OUT_BITS(24)
  ) u_scale (
    .clk(clk),
    .a(add_sum),
    .b(SCALE),
    .product(product)
  );

  // hold two elements' scores until their biases arrive
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (tail_active && tail_set == 1'(index / 4) && tail_step == 4'(index % 4 + 5)) begin
        scaled_score[index] <= product;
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

  // check the stream order
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(start && read_active))
        else $error("score start while the previous element's key reads run");
      assert ((key_read & key_write) == 2'b00)
        else $error("key memory written while scores read it");
      assert (!(query_write && data_active && (query_tag[2] ? query_select[23:12] : query_select[11:0]) != 12'd0))
        else $error("q slot written while scores read it");
    end
  end

endmodule
