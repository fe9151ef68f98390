// Return path register stage
module return_stage (
  input  logic       clk,
  input  logic       reset,
  input  logic       grant_valid_in,
  input  logic [1:0] grant_partition_in,
  input  logic       query_arrived_in,
  input  logic       query_delivered_in,
  output logic       grant_valid,
  output logic [1:0] grant_partition,
  output logic       query_arrived,
  output logic       query_delivered
);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_partition <= 2'd0;
      query_arrived <= 1'b0;
      query_delivered <= 1'b0;
    end else begin
      grant_valid <= grant_valid_in;
      grant_partition <= grant_partition_in;
      query_arrived <= query_arrived_in;
      query_delivered <= query_delivered_in;
    end
  end

endmodule
