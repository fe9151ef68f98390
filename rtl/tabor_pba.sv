// Tabor-PBA top level
module tabor_pba (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [63:0] pair_data,
  input  logic        pair_first,
  input  logic        token_valid,
  output logic        token_ready,
  input  logic [63:0] token_data,
  input  logic [1:0]  token_kind,
  input  logic        token_first,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        scan_clock_select,
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic         partition_clock_select;
  logic [3:0]   scan_clock;
  logic [3:0]   partition_clock;
  logic         apb_clock;
  logic         core_reset_n;
  logic         core_reset_n_next;
  logic         core_reset;
  logic         apb_reset_n;
  logic         apb_reset;

  logic         start_request;
  logic         abort_request;
  logic         commit_request;
  logic         commit_done;
  logic [12:0]  start_count;
  logic [1:0]   start_layer;
  logic [7:0]   weight_address;
  logic [255:0] weight_word;
  logic         core_active;
  logic         core_done;
  logic         core_error_kind;
  logic         core_error_mark;

  logic         run;
  logic         stopped;
  logic [12:0]  job_count;
  logic [1:0]   job_layer;
  logic         kind_error;
  logic         token_mark_error;
  logic         pair_mark_error;
  logic         mark_error;
  logic         control_flush;
  logic         control_grant;
  logic [1:0]   control_grant_partition;
  logic         weight_valid;
  logic [63:0]  weight_data;
  logic [12:0]  weight_tag;

  logic         tile_loaded;
  logic         block_loaded;
  logic         tile_released;
  logic         q_write;
  logic         q_write_parity;
  logic [7:0]   q_write_address;
  logic [127:0] q_write_data;

  // broadcast bus, index 0 from the ingress and index p+1 from the stage that feeds partition p
  logic         pair_lane_valid [5];
  logic [63:0]  pair_lane_data [5];
  logic [15:0]  pair_lane_tag [5];
  logic         token_lane_valid [5];
  logic [63:0]  token_lane_data [5];
  logic [12:0]  token_lane_tag [5];
  logic         gate_valid [5];
  logic         query_lane_valid [5];
  logic [63:0]  query_lane_data [5];
  logic [6:0]   query_lane_tag [5];
  logic         bus_flush [5];
  logic         bus_grant [5];
  logic [1:0]   bus_grant_partition [5];
  logic         bus_run [5];

  // output bus, index p from the partition or from the stage in the channel east of it
  logic         out_bus_valid [4];
  logic         out_bus_last [4];
  logic [127:0] out_bus_data [4];
  logic         stage_valid [3];
  logic         stage_last [3];
  logic [127:0] stage_data [3];

  // return path, index 3 from the egress and index c from the stage in channel c
  logic         return_grant [4];
  logic [1:0]   return_grant_partition [4];
  logic         return_arrived [4];
  logic         return_delivered [4];

  // select the clocks
  assign partition_clock_select = test_mode && scan_clock_select;
  assign scan_clock = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar p = 0; p < 4; p++) begin : g_partition_clock
    clock_mux u_partition_clock_mux (
      .clock_low(clk),
      .clock_high(scan_clock[p]),
      .select(partition_clock_select),
      .clock_out(partition_clock[p])
    );
  end

  clock_mux u_apb_clock_mux (
    .clock_low(pclk),
    .clock_high(clk),
    .select(test_mode),
    .clock_out(apb_clock)
  );

  // synchronize the resets
  reset_synchronizer #(.DISTRIBUTION(1'b1)) u_core_reset_synchronizer (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n),
    .reset_n_next(core_reset_n_next)
  );

  reset_synchronizer u_apb_reset_synchronizer (
    .clk(apb_clock),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n),
    .reset_n_next()
  );

  assign core_reset = !core_reset_n;
  assign apb_reset = !apb_reset_n;

  // connect the APB registers
  apb_registers u_apb_registers (
    .apb_clk(apb_clock),
    .apb_reset(apb_reset),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .reset(core_reset),
    .start_request(start_request),
    .abort_request(abort_request),
    .commit_request(commit_request),
    .commit_done(commit_done),
    .start_count(start_count),
    .start_layer(start_layer),
    .weight_address(weight_address),
    .weight_word(weight_word),
    .core_active(core_active),
    .core_done(core_done),
    .core_error_kind(core_error_kind),
    .core_error_mark(core_error_mark)
  );

  // run the jobs
  assign mark_error = token_mark_error || pair_mark_error;

  job_control u_job_control (
    .clk(clk),
    .reset(core_reset),
    .start_request(start_request),
    .abort_request(abort_request),
    .commit_request(commit_request),
    .commit_done(commit_done),
    .start_count(start_count),
    .start_layer(start_layer),
    .weight_address(weight_address),
    .weight_word(weight_word),
    .kind_error(kind_error),
    .mark_error(mark_error),
    .returned_grant(return_grant[0]),
    .returned_grant_partition(return_grant_partition[0]),
    .query_delivered(return_delivered[0]),
    .run(run),
    .stopped(stopped),
    .job_count(job_count),
    .job_layer(job_layer),
    .active(core_active),
    .done(core_done),
    .error_kind(core_error_kind),
    .error_mark(core_error_mark),
    .control_flush(control_flush),
    .control_grant(control_grant),
    .control_grant_partition(control_grant_partition),
    .weight_valid(weight_valid),
    .weight_data(weight_data),
    .weight_tag(weight_tag)
  );

  // take the west streams
  token_ingress u_token_ingress (
    .clk(clk),
    .reset(core_reset),
    .reset_n_next(core_reset_n_next),
    .run(run),
    .stopped(stopped),
    .scan_enable(scan_enable),
    .job_count(job_count),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_data(token_data),
    .token_kind(token_kind),
    .token_first(token_first),
    .kind_error(kind_error),
    .mark_error(token_mark_error),
    .tile_released(tile_released),
    .query_arrived(return_arrived[0]),
    .tile_loaded(tile_loaded),
    .block_loaded(block_loaded),
    .q_write(q_write),
    .q_write_parity(q_write_parity),
    .q_write_address(q_write_address),
    .q_write_data(q_write_data),
    .weight_valid(weight_valid),
    .weight_data(weight_data),
    .weight_tag(weight_tag),
    .token_lane_valid(token_lane_valid[0]),
    .token_lane_data(token_lane_data[0]),
    .token_lane_tag(token_lane_tag[0]),
    .gate_valid(gate_valid[0])
  );

  tile_sequencer u_tile_sequencer (
    .clk(clk),
    .reset(core_reset),
    .reset_n_next(core_reset_n_next),
    .run(run),
    .stopped(stopped),
    .scan_enable(scan_enable),
    .job_count(job_count),
    .job_layer(job_layer),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_data(pair_data),
    .pair_first(pair_first),
    .pair_error(pair_mark_error),
    .tile_loaded(tile_loaded),
    .block_loaded(block_loaded),
    .query_arrived(return_arrived[0]),
    .tile_released(tile_released),
    .q_write(q_write),
    .q_write_parity(q_write_parity),
    .q_write_address(q_write_address),
    .q_write_data(q_write_data),
    .pair_lane_valid(pair_lane_valid[0]),
    .pair_lane_data(pair_lane_data[0]),
    .pair_lane_tag(pair_lane_tag[0]),
    .query_lane_valid(query_lane_valid[0]),
    .query_lane_data(query_lane_data[0]),
    .query_lane_tag(query_lane_tag[0])
  );

  assign bus_flush[0] = control_flush;
  assign bus_grant[0] = control_grant;
  assign bus_grant_partition[0] = control_grant_partition;
  assign bus_run[0] = run;

  // register the broadcast bus in the west strip and in each channel
  for (genvar p = 0; p < 4; p++) begin : g_bus
    bus_stage u_bus_stage (
      .clk(clk),
      .reset(core_reset),
      .pair_lane_valid_in(pair_lane_valid[p]),
      .pair_lane_data_in(pair_lane_data[p]),
      .pair_lane_tag_in(pair_lane_tag[p]),
      .token_lane_valid_in(token_lane_valid[p]),
      .token_lane_data_in(token_lane_data[p]),
      .token_lane_tag_in(token_lane_tag[p]),
      .gate_valid_in(gate_valid[p]),
      .query_lane_valid_in(query_lane_valid[p]),
      .query_lane_data_in(query_lane_data[p]),
      .query_lane_tag_in(query_lane_tag[p]),
      .control_flush_in(bus_flush[p]),
      .control_grant_in(bus_grant[p]),
      .control_grant_partition_in(bus_grant_partition[p]),
      .run_in(bus_run[p]),
      .pair_lane_valid(pair_lane_valid[p + 1]),
      .pair_lane_data(pair_lane_data[p + 1]),
      .pair_lane_tag(pair_lane_tag[p + 1]),
      .token_lane_valid(token_lane_valid[p + 1]),
      .token_lane_data(token_lane_data[p + 1]),
      .token_lane_tag(token_lane_tag[p + 1]),
      .gate_valid(gate_valid[p + 1]),
      .query_lane_valid(query_lane_valid[p + 1]),
      .query_lane_data(query_lane_data[p + 1]),
      .query_lane_tag(query_lane_tag[p + 1]),
      .control_flush(bus_flush[p + 1]),
      .control_grant(bus_grant[p + 1]),
      .control_grant_partition(bus_grant_partition[p + 1]),
      .run(bus_run[p + 1])
    );
  end

  // place the partitions
  pba_partition u_partition0 (
    .clk(partition_clock[0]),
    .rst_n(core_reset_n),
    .partition_index(2'd0),
    .pair_lane_valid(pair_lane_valid[1]),
    .pair_lane_data(pair_lane_data[1]),
    .pair_lane_tag(pair_lane_tag[1]),
    .token_lane_valid(token_lane_valid[1]),
    .token_lane_data(token_lane_data[1]),
    .token_lane_tag(token_lane_tag[1]),
    .query_lane_valid(query_lane_valid[1]),
    .query_lane_data(query_lane_data[1]),
    .query_lane_tag(query_lane_tag[1]),
    .control_flush(bus_flush[1]),
    .control_grant(bus_grant[1]),
    .control_grant_partition(bus_grant_partition[1]),
    .out_bus_valid(out_bus_valid[0]),
    .out_bus_last(out_bus_last[0]),
    .out_bus_data(out_bus_data[0]),
    .scan_enable(scan_enable),
    .scan_in(4'd0),
    .scan_out()
  );

  pba_partition u_partition1 (
    .clk(partition_clock[1]),
    .rst_n(core_reset_n),
    .partition_index(2'd1),
    .pair_lane_valid(pair_lane_valid[2]),
    .pair_lane_data(pair_lane_data[2]),
    .pair_lane_tag(pair_lane_tag[2]),
    .token_lane_valid(token_lane_valid[2]),
    .token_lane_data(token_lane_data[2]),
    .token_lane_tag(token_lane_tag[2]),
    .query_lane_valid(query_lane_valid[2]),
    .query_lane_data(query_lane_data[2]),
    .query_lane_tag(query_lane_tag[2]),
    .control_flush(bus_flush[2]),
    .control_grant(bus_grant[2]),
    .control_grant_partition(bus_grant_partition[2]),
    .out_bus_valid(out_bus_valid[1]),
    .out_bus_last(out_bus_last[1]),
    .out_bus_data(out_bus_data[1]),
    .scan_enable(scan_enable),
    .scan_in(4'd0),
    .scan_out()
  );

  pba_partition u_partition2 (
    .clk(partition_clock[2]),
    .rst_n(core_reset_n),
    .partition_index(2'd2),
    .pair_lane_valid(pair_lane_valid[3]),
    .pair_lane_data(pair_lane_data[3]),
    .pair_lane_tag(pair_lane_tag[3]),
    .token_lane_valid(token_lane_valid[3]),
    .token_lane_data(token_lane_data[3]),
    .token_lane_tag(token_lane_tag[3]),
    .query_lane_valid(query_lane_valid[3]),
    .query_lane_data(query_lane_data[3]),
    .query_lane_tag(query_lane_tag[3]),
    .control_flush(bus_flush[3]),
    .control_grant(bus_grant[3]),
    .control_grant_partition(bus_grant_partition[3]),
    .out_bus_valid(out_bus_valid[2]),
    .out_bus_last(out_bus_last[2]),
    .out_bus_data(out_bus_data[2]),
    .scan_enable(scan_enable),
    .scan_in(4'd0),
    .scan_out()
  );

  pba_partition u_partition3 (
    .clk(partition_clock[3]),
    .rst_n(core_reset_n),
    .partition_index(2'd3),
    .pair_lane_valid(pair_lane_valid[4]),
    .pair_lane_data(pair_lane_data[4]),
    .pair_lane_tag(pair_lane_tag[4]),
    .token_lane_valid(token_lane_valid[4]),
    .token_lane_data(token_lane_data[4]),
    .token_lane_tag(token_lane_tag[4]),
    .query_lane_valid(query_lane_valid[4]),
    .query_lane_data(query_lane_data[4]),
    .query_lane_tag(query_lane_tag[4]),
    .control_flush(bus_flush[4]),
    .control_grant(bus_grant[4]),
    .control_grant_partition(bus_grant_partition[4]),
    .out_bus_valid(out_bus_valid[3]),
    .out_bus_last(out_bus_last[3]),
    .out_bus_data(out_bus_data[3]),
    .scan_enable(scan_enable),
    .scan_in(4'd0),
    .scan_out()
  );

  // merge the output bus in the channels
  output_stage u_output_stage0 (
    .clk(clk),
    .reset(core_reset),
    .upstream_valid(1'b0),
    .upstream_last(1'b0),
    .upstream_data('0),
    .partition_valid(out_bus_valid[0]),
    .partition_last(out_bus_last[0]),
    .partition_data(out_bus_data[0]),
    .stage_valid(stage_valid[0]),
    .stage_last(stage_last[0]),
    .stage_data(stage_data[0])
  );

  for (genvar p = 1; p < 3; p++) begin : g_output
    output_stage u_output_stage (
      .clk(clk),
      .reset(core_reset),
      .upstream_valid(stage_valid[p - 1]),
      .upstream_last(stage_last[p - 1]),
      .upstream_data(stage_data[p - 1]),
      .partition_valid(out_bus_valid[p]),
      .partition_last(out_bus_last[p]),
      .partition_data(out_bus_data[p]),
      .stage_valid(stage_valid[p]),
      .stage_last(stage_last[p]),
      .stage_data(stage_data[p])
    );
  end

  // gate and send the outputs in the east strip
  egress u_egress (
    .clk(clk),
    .reset(core_reset),
    .reset_n_next(core_reset_n_next),
    .run(bus_run[4]),
    .scan_enable(scan_enable),
    .gate_valid(gate_valid[4]),
    .gate_data(token_lane_data[4]),
    .gate_tag(token_lane_tag[4]),
    .upstream_valid(stage_valid[2]),
    .upstream_last(stage_last[2]),
    .upstream_data(stage_data[2]),
    .partition_valid(out_bus_valid[3]),
    .partition_last(out_bus_last[3]),
    .partition_data(out_bus_data[3]),
    .grant_valid(return_grant[3]),
    .grant_partition(return_grant_partition[3]),
    .query_arrived(return_arrived[3]),
    .query_delivered(return_delivered[3]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first)
  );

  // register the return path in the channels
  for (genvar c = 0; c < 3; c++) begin : g_return
    return_stage u_return_stage (
      .clk(clk),
      .reset(core_reset),
      .grant_valid_in(return_grant[c + 1]),
      .grant_partition_in(return_grant_partition[c + 1]),
      .query_arrived_in(return_arrived[c + 1]),
      .query_delivered_in(return_delivered[c + 1]),
      .grant_valid(return_grant[c]),
      .grant_partition(return_grant_partition[c]),
      .query_arrived(return_arrived[c]),
      .query_delivered(return_delivered[c])
    );
  end

  // leave scan to the layout, which stitches the chains
  assign scan_out = '0;

endmodule
