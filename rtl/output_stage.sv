// Output bus stage
module output_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         upstream_valid,
  input  logic         upstream_last,
  input  logic [127:0] upstream_data,
  input  logic         partition_valid,
  input  logic         partition_last,
  input  logic [127:0] partition_data,
  output logic         stage_valid,
  output logic         stage_last,
  output logic [127:0] stage_data
);

  // merge the partition's word into the bus
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= upstream_valid || partition_valid;
      stage_last <= upstream_last || partition_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= upstream_data | partition_data;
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

  // check that the grants keep one sender at a time
  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(upstream_valid && partition_valid))
        else $error("two partitions drive the output bus");
    end
  end

endmodule
