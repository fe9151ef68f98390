// APB registers and core crossings
module apb_registers (
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         clk,
  input  logic         reset,
  output logic         start_request,
  output logic         abort_request,
  output logic         commit_request,
  input  logic         commit_done,
  output logic [12:0]  start_count,
  output logic [1:0]   start_layer,
  output logic [7:0]   weight_address,
  output logic [255:0] weight_word,
  input  logic         core_active,
  input  logic         core_done,
  input  logic         core_error_kind,
  input  logic         core_error_mark
);

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] TOKEN_COUNT = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] WEIGHT_ADDR = 4'd3;
  localparam logic [3:0] WEIGHT_COMMIT = 4'd12;

  logic [1:0]  control_layer;
  logic [12:0] token_count;
  logic        start_pending;
  logic        start_token;
  logic        abort_pending;
  logic        abort_token;
  logic        commit_token;
  logic        start_seen;
  logic        abort_seen;
  logic        commit_seen;
  logic        start_acknowledge;
  logic        abort_acknowledge;
  logic        commit_taken;
  logic        commit_acknowledge;
  logic        core_reset_seen;
  logic        active_seen;
  logic        ended_seen;
  logic        done_seen;
  logic        error_kind_seen;
  logic        error_mark_seen;
  logic        start_returned;
  logic        abort_returned;
  logic        commit_returned;
  logic        start_busy;
  logic        abort_busy;
  logic        start_in_flight;
  logic        abort_in_flight;
  logic        status_hidden;
  logic        status_busy;
  logic        weight_pending;
  logic [9:0]  status;
  logic [3:0]  index;
  logic        in_range;
  logic        count_valid;
  logic        start_bit;
  logic        abort_bit;
  logic        layer_change;
  logic        refused;
  logic [31:0] read_value;
  logic        complete;
  logic        write_done;

  // core side: see requests and acknowledge them
  synchronizer #(.WIDTH(3)) u_request_synchronizer (
    .clk(clk),
    .reset(reset),
    .data_in({commit_token, abort_token, start_token}),
    .data_out({commit_seen, abort_seen, start_seen})
  );

  assign start_request = start_seen && !start_acknowledge;
  assign abort_request = abort_seen && !abort_acknowledge;
  assign commit_request = commit_seen && !commit_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_acknowledge <= 1'b0;
      abort_acknowledge <= 1'b0;
      commit_taken <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      start_acknowledge <= start_seen;
      abort_acknowledge <= abort_seen;
      commit_taken <= commit_seen;
      if (commit_done) begin
        commit_acknowledge <= 1'b1;
      end else if (!commit_seen) begin
        commit_acknowledge <= 1'b0;
      end
    end
  end

  // APB side: see the core status and acknowledges
  // The synchronizer has no reset and keeps sampling through an APB reset, so
  // a running job's status reads correctly from the first access after it.
  synchronizer #(.WIDTH(8)) u_status_synchronizer (
    .clk(apb_clk),
    .reset(1'b0),
    .data_in({reset, core_active, core_done, core_error_kind, core_error_mark,
              commit_acknowledge, abort_acknowledge, start_acknowledge}),
    .data_out({core_reset_seen, active_seen, done_seen, error_kind_seen, error_mark_seen,
               commit_returned, abort_returned, start_returned})
  );

  assign start_busy = start_token || start_returned;
  assign abort_busy = abort_token || abort_returned;
  assign start_in_flight = start_pending || start_busy;
  assign abort_in_flight = abort_pending || abort_busy;

  // The core's active and done levels change one at a time around a job's
  // end, so BUSY and DONE come from one view of them and never read 1 or 0
  // together there.
  assign ended_seen = active_seen && done_seen;

  // hide stale status while a start or abort is on its way
  assign status_hidden = core_reset_seen || start_in_flight || abort_in_flight;
  assign status_busy = !core_reset_seen && (start_in_flight || (active_seen && !done_seen));
  assign weight_pending = !core_reset_seen && (commit_token || commit_returned);

  assign status = {error_mark_seen && !status_hidden,
                   error_kind_seen && !status_hidden,
                   3'b000,
                   weight_pending,
                   core_reset_seen,
                   (error_kind_seen || error_mark_seen) && !status_hidden,
                   ended_seen && !status_hidden,
                   status_busy};

  // decode the access
  assign index = paddr[5:2];
  assign in_range = paddr <= 12'h030;
  assign count_valid = token_count[3:0] == 4'd0 && token_count != '0 && token_count <= 13'd4096;
  assign start_bit = pwdata[0];
  assign abort_bit = pwdata[1];
  assign layer_change = pwdata[5:4] != control_layer;

  always_comb begin
    refused = 1'b0;
    if (!in_range) begin
      refused = 1'b1;
    end else if (pwrite) begin
      case (index)
        CONTROL: refused = !abort_bit &&
                           ((start_bit && (status_busy || core_reset_seen || !count_valid || weight_pending)) ||
                            (layer_change && (status_busy || core_reset_seen)));
        TOKEN_COUNT: refused = 1'b0;
        STATUS: refused = 1'b1;
        WEIGHT_COMMIT: refused = weight_pending || status_busy || core_reset_seen;
        default: refused = weight_pending;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    case (index)
      CONTROL: read_value = {26'd0, control_layer, 4'd0};
      TOKEN_COUNT: read_value = {19'd0, token_count};
      STATUS: read_value = {22'd0, status};
      WEIGHT_ADDR: read_value = {24'd0, weight_address};
      WEIGHT_COMMIT: read_value = '0;
      default: read_value = weight_word[32 * 3'(index - 4'd4) +: 32];
    endcase
  end

  // register the response before the access phase
  assign pready = !apb_reset;
  assign complete = psel && penable && pready;
  assign write_done = complete && pwrite && !pslverr;

  always_ff @(posedge apb_clk) begin
    if (!complete) begin
      pslverr <= psel && refused;
      prdata <= psel && !pwrite && in_range ? read_value : '0;
    end
  end

  // write the registers
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      control_layer <= '0;
      token_count <= '0;
      weight_address <= '0;
      weight_word <= '0;
    end else if (write_done) begin
      case (index)
        CONTROL: begin
          if (!abort_bit) begin
            control_layer <= pwdata[5:4];
          end
        end
        TOKEN_COUNT: token_count <= pwdata[12:0];
        WEIGHT_ADDR: weight_address <= pwdata[7:0];
        STATUS, WEIGHT_COMMIT: ;
        default: begin
          for (int word = 0; word < 8; word++) begin
            if (index == 4'(word + 4)) begin
              weight_word[32 * word +: 32] <= pwdata;
            end
          end
        end
      endcase
    end
  end

  // hold N and the layer for the core until the next start
  always_ff @(posedge apb_clk) begin
    if (write_done && index == CONTROL && !abort_bit && start_bit) begin
      start_count <= token_count;
      start_layer <= pwdata[5:4];
    end
  end

  // run the request handshakes
  // An abort cancels a start that has not left yet and waits for one that has,
  // so the two reach the core in the order they were written.
  always_ff @(posedge apb_clk) begin
    if (apb_reset || core_reset_seen) begin
      start_pending <= 1'b0;
      start_token <= 1'b0;
      abort_pending <= 1'b0;
      abort_token <= 1'b0;
      commit_token <= 1'b0;
    end else begin
      if (write_done && index == CONTROL && abort_bit) begin
        abort_pending <= 1'b1;
        start_pending <= 1'b0;
      end else if (write_done && index == CONTROL && start_bit) begin
        start_pending <= 1'b1;
      end
      if (start_pending && !start_busy && !abort_in_flight) begin
        start_pending <= 1'b0;
        start_token <= 1'b1;
      end else if (start_returned) begin
        start_token <= 1'b0;
      end
      if (abort_pending && !abort_busy && !start_busy) begin
        abort_pending <= 1'b0;
        abort_token <= 1'b1;
      end else if (abort_returned) begin
        abort_token <= 1'b0;
      end
      if (write_done && index == WEIGHT_COMMIT) begin
        commit_token <= 1'b1;
      end else if (commit_returned) begin
        commit_token <= 1'b0;
      end
    end
  end

endmodule
