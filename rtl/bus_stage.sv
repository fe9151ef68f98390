// Broadcast bus register stage
module bus_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        pair_lane_valid_in,
  input  logic [63:0] pair_lane_data_in,
  input  logic [15:0] pair_lane_tag_in,
  input  logic        token_lane_valid_in,
  input  logic [63:0] token_lane_data_in,
  input  logic [12:0] token_lane_tag_in,
  input  logic        gate_valid_in,
  input  logic        query_lane_valid_in,
  input  logic [63:0] query_lane_data_in,
  input  logic [6:0]  query_lane_tag_in,
  input  logic        control_flush_in,
  input  logic        control_grant_in,
  input  logic [1:0]  control_grant_partition_in,
  input  logic        run_in,
  output logic        pair_lane_valid,
  output logic [63:0] pair_lane_data,
  output logic [15:0] pair_lane_tag,
  output logic        token_lane_valid,
  output logic [63:0] token_lane_data,
  output logic [12:0] token_lane_tag,
  output logic        gate_valid,
  output logic        query_lane_valid,
  output logic [63:0] query_lane_data,
  output logic [6:0]  query_lane_tag,
  output logic        control_flush,
  output logic        control_grant,
  output logic [1:0]  control_grant_partition,
  output logic        run
);

  // register the valid and control lines
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_lane_valid <= 1'b0;
      token_lane_valid <= 1'b0;
      gate_valid <= 1'b0;
      query_lane_valid <= 1'b0;
      control_flush <= 1'b0;
      control_grant <= 1'b0;
      run <= 1'b0;
    end else begin
      pair_lane_valid <= pair_lane_valid_in;
      token_lane_valid <= token_lane_valid_in;
      gate_valid <= gate_valid_in;
      query_lane_valid <= query_lane_valid_in;
      control_flush <= control_flush_in;
      control_grant <= control_grant_in;
      run <= run_in;
    end
  end

  // register data and tags
  always_ff @(posedge clk) begin
    pair_lane_data <= pair_lane_data_in;
    pair_lane_tag <= pair_lane_tag_in;
    token_lane_data <= token_lane_data_in;
    token_lane_tag <= token_lane_tag_in;
    query_lane_data <= query_lane_data_in;
    query_lane_tag <= query_lane_tag_in;
    control_grant_partition <= control_grant_partition_in;
  end

endmodule
