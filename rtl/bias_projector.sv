// Bias projector
module bias_projector
  import pba_config::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  partition_index,
  input  logic        pair_valid,
  input  logic [63:0] pair_data,
  input  logic [15:0] pair_tag,
  input  logic        token_valid,
  input  logic [63:0] token_data,
  input  logic [12:0] token_tag,
  output logic        bias_valid,
  output logic [63:0] bias_data,
  output logic [15:0] bias_tag
);

  localparam int HALF_LANES = 2 * PROJECTION_LANES;
  localparam int TERM_STAGE = (BEAT_CYCLES == 1) ? 4 : 6;

  logic                      weight_beat;
  logic [1:0]                weight_beat_index;
  logic                      weight_write;
  logic [63:0]               weight_held [3];
  logic [5:0]                weight_address;
  logic [255:0]              weight_word;
  logic [63:0]               pair_delayed;
  logic [HALF_LANES-1:0]     tree_pair;
  logic [4*HALF_LANES-1:0]   tree_weight;
  logic [TERM_STAGE:1]       stage_valid;
  logic [3:0]                stage_beat [TERM_STAGE:1];
  logic                      term_valid;
  logic [3:0]                term_beat;
  logic                      half_second;
  logic                      term_first;
  logic                      term_second;
  logic                      term_odd;
  logic [2:1]                add_valid;
  logic [2:1]                add_odd;
  logic                      sum_store;
  logic                      sum_odd;
  logic                      final_add;
  logic [6:1]                finish;
  logic [63:0]               bias_word;
  logic [11:0]               element_tag;
  logic                      element_parity;
  logic [7:0]                bias_address;
  logic [63:0]               even_bias_data;
  logic [63:0]               odd_bias_data;

  // pick out weight beats for this partition
  assign weight_beat = token_valid && token_tag[1:0] == LANE_WEIGHT && token_tag[3:2] == partition_index;
  assign weight_beat_index = token_tag[6:5];
  assign weight_write = weight_beat && weight_beat_index == 2'd3;

  // hold beats 0 to 2, since the macro has no write mask
  always_ff @(posedge clk) begin
    if (weight_beat && weight_beat_index != 2'd3) begin
      weight_held[weight_beat_index] <= token_data;
    end
  end

  // Read the weight word of each pair beat. A weight write takes the port if it meets a pair read,
  // which cannot happen because weights are loaded only while no job runs.
  assign weight_address = weight_write ? token_tag[12:7] : {pair_tag[15:14], pair_tag[3:0]};

  sram_64x256 u_weight_memory (
    .clk(clk),
    .read(pair_valid),
    .write(weight_write),
    .address(weight_address),
    .write_data({token_data, weight_held[2], weight_held[1], weight_held[0]}),
    .read_data(weight_word)
  );

  // track each beat down to the accumulators
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TERM_STAGE-1:1], pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_beat[1] <= pair_tag[3:0];
    for (int stage = 2; stage <= TERM_STAGE; stage++) begin
      stage_beat[stage] <= stage_beat[stage-1];
    end
  end

  // align the pair data with the registered weight word
  always_ff @(posedge clk) begin
    pair_delayed <= pair_data;
  end

  if (BEAT_CYCLES == 1) begin : whole_beat
    always_ff @(posedge clk) begin
      tree_pair <= pair_delayed;
      tree_weight <= weight_word;
    end
  end else begin : split_beat
    logic [HALF_LANES-1:0]   pair_upper;
    logic [4*HALF_LANES-1:0] weight_lower;
    logic [4*HALF_LANES-1:0] weight_upper;
    logic [4*HALF_LANES-1:0] weight_upper_registered;

    // split each head's eight weight bytes into two halves
    for (genvar head = 0; head < 4; head++) begin : head_half
      assign weight_lower[HALF_LANES*head +: HALF_LANES] = weight_word[64*head +: HALF_LANES];
      assign weight_upper[HALF_LANES*head +: HALF_LANES] = weight_word[64*head+HALF_LANES +: HALF_LANES];
    end

    // present the lower half first and the upper half a cycle later
    always_ff @(posedge clk) begin
      pair_upper <= pair_delayed[63:HALF_LANES];
      weight_upper_registered <= weight_upper;
      if (stage_valid[1]) begin
        tree_pair <= pair_delayed[HALF_LANES-1:0];
        tree_weight <= weight_lower;
      end else begin
        tree_pair <= pair_upper;
        tree_weight <= weight_upper_registered;
      end
    end
  end

  // decode the accumulator controls
  assign term_valid = stage_valid[TERM_STAGE];
  assign term_beat = stage_beat[TERM_STAGE];
  assign half_second = (BEAT_CYCLES == 2) && stage_valid[4];
  assign term_first = term_valid && term_beat[3:1] == 3'd0;
  assign term_second = term_valid && term_beat[3:1] == 3'd1;
  assign term_odd = term_beat[0];

  // mark the sums that leave the adder two cycles after each add
  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= '0;
    end else begin
      add_valid <= {add_valid[1], term_valid && !term_first};
    end
  end

  always_ff @(posedge clk) begin
    add_odd <= {add_odd[1], term_odd};
  end

  assign sum_store = add_valid[2];
  assign sum_odd = add_odd[2];

  // time the final add and the bias memory access from beat 15
  always_ff @(posedge clk) begin
    if (reset) begin
      finish <= '0;
    end else begin
      finish <= {finish[5:1], term_valid && term_beat == 4'd15};
    end
  end

  assign final_add = finish[2];

  // project the four heads
  for (genvar head = 0; head < 4; head++) begin : head_projection
    projection_head u_head (
      .clk(clk),
      .pair_bytes(tree_pair),
      .weight_bytes(tree_weight[HALF_LANES*head +: HALF_LANES]),
      .half_second(half_second),
      .term_first(term_first),
      .term_second(term_second),
      .term_odd(term_odd),
      .sum_store(sum_store),
      .sum_odd(sum_odd),
      .final_add(final_add),
      .bias(bias_word[16*head +: 16])
    );
  end

  // keep the element tag from beat 15
  always_ff @(posedge clk) begin
    if (pair_valid && pair_tag[3:0] == 4'd15) begin
      element_tag <= pair_tag[15:4];
    end
  end

  assign element_parity = element_tag[7];
  assign bias_address = {1'b0, element_tag[6:0]};

  // write the bias word and read it back
  sram_256x64 u_even_bias_memory (
    .clk(clk),
    .read(finish[5] && !element_parity),
    .write(finish[4] && !element_parity),
    .address(bias_address),
    .write_data(bias_word),
    .read_data(even_bias_data)
  );

  sram_256x64 u_odd_bias_memory (
    .clk(clk),
    .read(finish[5] && element_parity),
    .write(finish[4] && element_parity),
    .address(bias_address),
    .write_data(bias_word),
    .read_data(odd_bias_data)
  );

  assign bias_valid = finish[6];
  assign bias_data = element_parity ? odd_bias_data : even_bias_data;
  assign bias_tag = {element_tag, 4'd0};

endmodule
