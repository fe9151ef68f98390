// Bias projection of one head
module projection_head
  import pba_config::*;
(
  input  logic                          clk,
  input  logic [2*PROJECTION_LANES-1:0] pair_bytes,
  input  logic [2*PROJECTION_LANES-1:0] weight_bytes,
  input  logic                          half_second,
  input  logic                          term_first,
  input  logic                          term_second,
  input  logic                          term_odd,
  input  logic                          sum_store,
  input  logic                          sum_odd,
  input  logic                          final_add,
  output logic [15:0]                   bias
);

  localparam int TREE_TERMS = PROJECTION_LANES / 4;

  logic signed [39:0] tree_sum;
  logic               tree_nan;
  logic signed [39:0] tree_sum_registered;
  logic               tree_nan_registered;
  logic signed [39:0] beat_sum;
  logic               beat_nan;
  logic [31:0]        term;
  logic [31:0]        term_registered;
  logic [31:0]        add_a;
  logic [31:0]        add_b;
  logic [31:0]        sum;

  // multiply and sum one beat or half beat
  fp8_product_tree #(
    .TERMS(TREE_TERMS)
  ) u_tree (
    .a(pair_bytes),
    .b(weight_bytes),
    .sum(tree_sum),
    .nan(tree_nan)
  );

  always_ff @(posedge clk) begin
    tree_sum_registered <= tree_sum;
    tree_nan_registered <= tree_nan;
  end

  // join the two halves of a beat exactly
  if (BEAT_CYCLES == 1) begin : whole_beat
    assign beat_sum = tree_sum_registered;
    assign beat_nan = tree_nan_registered;
  end else begin : split_beat
    logic signed [39:0] half_sum;
    logic               half_nan;

    always_ff @(posedge clk) begin
      if (half_second) begin
        half_sum <= half_sum + tree_sum_registered;
        half_nan <= half_nan | tree_nan_registered;
      end else begin
        half_sum <= tree_sum_registered;
        half_nan <= tree_nan_registered;
      end
    end

    assign beat_sum = half_sum;
    assign beat_nan = half_nan;
  end

  // round the beat to FP32
  fixed_to_fp32 u_term_round (
    .value(beat_sum),
    .nan(beat_nan),
    .result(term)
  );

  always_ff @(posedge clk) begin
    term_registered <= term;
  end

  // One adder serves both accumulators, with even and odd beats in its two stages. The first term
  // of each is held rather than added, which leaves a slot for the final add even when the next
  // element follows without a gap.
  if (BEAT_CYCLES == 1) begin : full_rate
    logic [31:0] term_previous;
    logic [31:0] term_two_back;
    logic [31:0] sum_previous;

    always_ff @(posedge clk) begin
      term_previous <= term_registered;
      term_two_back <= term_previous;
      sum_previous <= sum;
    end

    // start each accumulator from beat 0 or 1, then add to the sum in flight
    assign add_a = term_second ? term_two_back : sum;

    // add the even total, which left the adder a cycle before the odd total
    assign add_b = final_add ? sum_previous : term_registered;
  end else begin : half_rate
    logic [31:0] even_total;
    logic [31:0] odd_total;

    // keep both accumulators in registers between their adds
    always_ff @(posedge clk) begin
      if (term_first && !term_odd) begin
        even_total <= term_registered;
      end else if (sum_store && !sum_odd) begin
        even_total <= sum;
      end
      if (term_first && term_odd) begin
        odd_total <= term_registered;
      end else if (sum_store && sum_odd) begin
        odd_total <= sum;
      end
    end

    // add the term to its accumulator, or the even total to the odd total in flight
    always_comb begin
      if (final_add) begin
        add_a = sum;
        add_b = even_total;
      end else begin
        add_a = term_odd ? odd_total : even_total;
        add_b = term_registered;
      end
    end
  end

  fp32_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .sum(sum)
  );

  // Round the bias without a register of its own. The sum leaves a flop in the adder and the bias
  // memory samples the result, which saves a cycle of latency.
  bf16_round u_bias_round (
    .a(sum),
    .y(bias)
  );

endmodule
