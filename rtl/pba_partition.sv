// Tabor-PBA partition
module pba_partition
  import pba_config::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   partition_index,
  input  logic         pair_lane_valid,
  input  logic [63:0]  pair_lane_data,
  input  logic [15:0]  pair_lane_tag,
  input  logic         token_lane_valid,
  input  logic [63:0]  token_lane_data,
  input  logic [12:0]  token_lane_tag,
  input  logic         query_lane_valid,
  input  logic [63:0]  query_lane_data,
  input  logic [6:0]   query_lane_tag,
  input  logic         control_flush,
  input  logic         control_grant,
  input  logic [1:0]   control_grant_partition,
  output logic         out_bus_valid,
  output logic         out_bus_last,
  output logic [127:0] out_bus_data,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         reset;
  logic         flush;
  logic [1:0]   index;
  logic         pair_valid;
  logic [63:0]  pair_data;
  logic [15:0]  pair_tag;
  logic         token_valid;
  logic [63:0]  token_data;
  logic [12:0]  token_tag;
  logic         query_valid;
  logic [63:0]  query_data;
  logic [6:0]   query_tag;
  logic         grant_valid;
  logic [1:0]   grant_partition;
  logic         grant;
  logic         bias_valid;
  logic [63:0]  bias_data;
  logic [15:0]  bias_tag;
  logic         row_done;
  logic         row_bank;
  logic [2:0]   row_index;
  logic         row_first_tile;
  logic         row_last_tile;
  logic         bank_release;
  logic         bank_release_index;
  logic         read_bank;
  logic [4:0]   read_word;
  logic [127:0] read_pv;
  logic [127:0] bank_max;
  logic [127:0] bank_sum;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;

  // register the west edge
  always_ff @(posedge clk) begin
    flush <= control_flush;
    index <= partition_index;
    pair_valid <= pair_lane_valid;
    pair_data <= pair_lane_data;
    pair_tag <= pair_lane_tag;
    token_valid <= token_lane_valid;
    token_data <= token_lane_data;
    token_tag <= token_lane_tag;
    query_valid <= query_lane_valid;
    query_data <= query_lane_data;
    query_tag <= query_lane_tag;
    grant_valid <= control_grant;
    grant_partition <= control_grant_partition;
  end

  // reset the units on rst_n or a flush
  always_ff @(posedge clk) begin
    reset <= !rst_n || flush;
  end

  // decode the output grant
  assign grant = grant_valid && grant_partition == index;

  // project the biases
  bias_projector u_bias_projector (
    .clk(clk),
    .reset(reset),
    .partition_index(index),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_tag(pair_tag),
    .token_valid(token_valid),
    .token_data(token_data),
    .token_tag(token_tag),
    .bias_valid(bias_valid),
    .bias_data(bias_data),
    .bias_tag(bias_tag)
  );

  // score and update the rows
  dot_engine u_dot_engine (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .partition_index(index),
    .pair_valid(pair_valid),
    .pair_tag(pair_tag),
    .token_valid(token_valid),
    .token_data(token_data),
    .token_tag(token_tag),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_tag(query_tag),
    .bias_valid(bias_valid),
    .bias_data(bias_data),
    .bias_tag(bias_tag),
    .row_done(row_done),
    .row_bank(row_bank),
    .row_index(row_index),
    .row_first_tile(row_first_tile),
    .row_last_tile(row_last_tile),
    .bank_release(bank_release),
    .bank_release_index(bank_release_index),
    .read_bank(read_bank),
    .read_word(read_word),
    .read_pv(read_pv),
    .bank_max(bank_max),
    .bank_sum(bank_sum)
  );

  // merge the rows and send the outputs
  accumulator_merge u_accumulator_merge (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .row_done(row_done),
    .row_bank(row_bank),
    .row_index(row_index),
    .row_first_tile(row_first_tile),
    .row_last_tile(row_last_tile),
    .bank_release(bank_release),
    .bank_release_index(bank_release_index),
    .read_bank(read_bank),
    .read_word(read_word),
    .read_pv(read_pv),
    .bank_max(bank_max),
    .bank_sum(bank_sum),
    .grant(grant),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data)
  );

  // register the east edge
  always_ff @(posedge clk) begin
    out_bus_valid <= out_valid;
    out_bus_last <= out_last;
    out_bus_data <= out_data;
  end

  // tie off scan, which is stitched after placement
  assign scan_out = '0;

endmodule
