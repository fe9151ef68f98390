// Job control
module job_control
  import pba_config::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         start_request,
  input  logic         abort_request,
  input  logic         commit_request,
  output logic         commit_done,
  input  logic [12:0]  start_count,
  input  logic [1:0]   start_layer,
  input  logic [7:0]   weight_address,
  input  logic [255:0] weight_word,
  input  logic         kind_error,
  input  logic         mark_error,
  input  logic         returned_grant,
  input  logic [1:0]   returned_grant_partition,
  input  logic         query_delivered,
  output logic         run,
  output logic         stopped,
  output logic [12:0]  job_count,
  output logic [1:0]   job_layer,
  output logic         active,
  output logic         done,
  output logic         error_kind,
  output logic         error_mark,
  output logic         control_flush,
  output logic         control_grant,
  output logic [1:0]   control_grant_partition,
  output logic         weight_valid,
  output logic [63:0]  weight_data,
  output logic [12:0]  weight_tag
);

  // cycles from the flush to idle, and from a commit to its acknowledge
  localparam int ABORT_CYCLES = 24;
  localparam int COMMIT_CYCLES = 16;

  logic        idle;
  logic        busy;
  logic        start;
  logic        starting;
  logic        abort;
  logic        finish;
  logic [4:0]  abort_count;
  logic [4:0]  commit_count;
  logic        commit_waiting;
  logic [12:0] queries_left;
  logic [12:0] grants_left;
  logic [1:0]  weight_beat;
  logic [7:0]  commit_address;
  logic [255:0] commit_word;

  assign idle = !run && !starting && abort_count == '0 && commit_count == '0;
  assign start = start_request && idle;
  assign abort = abort_request && run;
  assign finish = run && done;

  // copy the job parameters at start
  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= '0;
      job_layer <= '0;
    end else if (start) begin
      job_count <= start_count;
      job_layer <= start_layer;
    end
  end

  // run, stop and abort
  // Run rises a cycle after the parameters load, so that the units' lookahead
  // flags are computed from the new N.
  always_ff @(posedge clk) begin
    if (reset) begin
      starting <= 1'b0;
      run <= 1'b0;
      stopped <= 1'b0;
      busy <= 1'b0;
      abort_count <= '0;
      control_flush <= 1'b0;
    end else begin
      control_flush <= abort;
      starting <= start;
      if (start) begin
        busy <= 1'b1;
      end
      if (starting) begin
        run <= 1'b1;
      end
      if (run && !stopped && (kind_error || mark_error)) begin
        stopped <= 1'b1;
      end
      if (finish) begin
        run <= 1'b0;
        busy <= 1'b0;
      end
      if (abort) begin
        run <= 1'b0;
        stopped <= 1'b0;
        abort_count <= 5'(ABORT_CYCLES);
      end else if (abort_count != '0) begin
        abort_count <= abort_count - 1'b1;
        if (abort_count == 5'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Active is 1 while a job runs or has ended with done, and lags both by a
  // cycle. At a job's end only done changes, so the APB side's synchronizer
  // never sees busy and done change on one edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= busy || done;
    end
  end

  // status flags, cleared by start and abort
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      error_kind <= 1'b0;
      error_mark <= 1'b0;
      queries_left <= '0;
    end else if (start || abort_request) begin
      done <= 1'b0;
      error_kind <= 1'b0;
      error_mark <= 1'b0;
      queries_left <= start_count;
    end else begin
      if (run && query_delivered) begin
        queries_left <= queries_left - 1'b1;
        if (queries_left == 13'd1) begin
          done <= 1'b1;
        end
      end
      if (run && !stopped) begin
        error_kind <= error_kind || kind_error;
        error_mark <= error_mark || mark_error;
      end
    end
  end

  // pass grants for the job's own queries only
  assign control_grant = returned_grant && run && (returned_grant_partition != 2'd0 || grants_left != '0);
  assign control_grant_partition = returned_grant_partition;

  always_ff @(posedge clk) begin
    if (reset) begin
      grants_left <= '0;
    end else if (start) begin
      grants_left <= start_count;
    end else if (control_grant && control_grant_partition == 2'd0) begin
      grants_left <= grants_left - 1'b1;
    end
  end

  // hold a commit until the core is idle, then send four beats and wait for the write
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_waiting <= 1'b0;
      commit_count <= '0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= commit_count == 5'(COMMIT_CYCLES);
      if (commit_request) begin
        commit_waiting <= 1'b1;
      end
      if (commit_waiting && idle) begin
        commit_waiting <= 1'b0;
        commit_count <= 5'd1;
      end else if (commit_count == 5'(COMMIT_CYCLES)) begin
        commit_count <= '0;
      end else if (commit_count != '0) begin
        commit_count <= commit_count + 1'b1;
      end
    end
  end

  // Copy the word and address when the request arrives. An APB reset may
  // clear the APB side's registers one pclk period after the commit leaves,
  // before the four beats below have gone out.
  always_ff @(posedge clk) begin
    if (commit_request) begin
      commit_address <= weight_address;
      commit_word <= weight_word;
    end
  end

  // drive weight beats on the token lane
  assign weight_valid = commit_count != '0 && commit_count <= 5'd4;
  assign weight_beat = commit_count[1:0] - 2'd1;
  assign weight_data = commit_word[64 * weight_beat +: 64];
  assign weight_tag = {commit_address[5:4], commit_address[3:0], weight_beat, 1'b0, commit_address[7:6], LANE_WEIGHT};

  // Checks begin once the reset has acted: from power-up the registers hold
  // any value until the synchronized reset reaches them. Simulation only:
  // synthesis ignores assertions, and this register then has no load.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // check that requests come only when the registers allow them
  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(start_request && !idle))
        else $error("start request while the core is not idle");
      assert (!(commit_request && (run || commit_waiting || commit_count != '0)))
        else $error("weight commit while a job or commit is under way");
    end
  end

endmodule
