// Token ingress
module token_ingress
  import pba_config::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n_next,
  input  logic         run,
  input  logic         stopped,
  input  logic         scan_enable,
  input  logic [12:0]  job_count,
  input  logic         token_valid,
  output logic         token_ready,
  input  logic [63:0]  token_data,
  input  logic [1:0]   token_kind,
  input  logic         token_first,
  output logic         kind_error,
  output logic         mark_error,
  input  logic         tile_released,
  input  logic         query_arrived,
  output logic         tile_loaded,
  output logic         block_loaded,
  output logic         q_write,
  output logic         q_write_parity,
  output logic [7:0]   q_write_address,
  output logic [127:0] q_write_data,
  input  logic         weight_valid,
  input  logic [63:0]  weight_data,
  input  logic [12:0]  weight_tag,
  output logic         token_lane_valid,
  output logic [63:0]  token_lane_data,
  output logic [12:0]  token_lane_tag,
  output logic         gate_valid
);

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  kind;
    logic [7:0]  address;
    logic [1:0]  part;
    logic        half;
    logic        parity;
    logic        opens_block;
    logic        opens_tile;
    logic        closes_tile;
    logic        closes_block;
  } token_entry_t;

  localparam int BUFFER_DEPTH = 3;

  logic         clear;
  logic [7:0]   last_tile;
  logic [8:0]   last_block;
  logic         accept;
  logic         in_job;
  logic         store;
  logic         synced;
  logic         segment_hold;
  logic         finished;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [1:0]   phase;
  logic [3:0]   vector;
  logic [1:0]   part;
  logic [3:0]   word;
  logic [7:0]   tile;
  logic [8:0]   block;
  logic         tile_is_last;
  logic         block_is_last;
  logic         next_tile_is_last;
  logic         next_block_is_last;
  logic         tile_parity;
  logic         block_parity;
  logic [7:0]   staging_address;
  // the key vector's base address; vectors lie 12 words apart, so its two
  // low bits are always 0 and are not stored
  logic [7:2]   key_base;
  logic         vector_end;
  logic         segment_end;
  logic         segment_end_next;
  logic         job_end;
  logic         job_end_next;
  token_entry_t incoming;
  token_entry_t head;
  logic [1:0]   count;
  logic         issue;
  logic         ready_register;
  logic [1:0]   tile_credit;
  logic [1:0]   block_credit;
  logic [2:0]   queries_in_block;
  logic         block_released;
  logic [63:0]  q_hold;

  assign clear = reset || !run;
  assign last_tile = 8'(job_count[12:4] - 9'd1);
  assign last_block = 9'(job_count[12:3] - 10'd1);

  // check each beat at the port
  // The port register holds at most one beat that the position below has not
  // counted. Ready drops for a cycle after each segment's last beat, so the
  // expected kind is always the current phase.
  assign accept = token_valid && token_ready;
  assign in_job = synced || token_first;
  assign kind_error = accept && in_job && token_kind != phase;
  assign mark_error = accept && synced && token_first;
  assign store = accept && in_job && !kind_error && !mark_error;

  always_ff @(posedge clk) begin
    if (clear) begin
      synced <= 1'b0;
      segment_hold <= 1'b0;
      finished <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      synced <= synced || store;
      segment_hold <= store && (beat_valid ? segment_end_next : segment_end);
      finished <= finished || (store && (beat_valid ? job_end_next : job_end));
      beat_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= token_data;
  end

  // find the ends of segments and of the job at the position and one beat on
  assign vector_end = part == 2'd3 && word == 4'd11;
  assign segment_end = vector_end && vector == (phase == KIND_Q || phase == KIND_G ? 4'd7 : 4'd15);
  assign segment_end_next = part == 2'd3 && word == 4'd10 && vector == (phase == KIND_Q || phase == KIND_G ? 4'd7 : 4'd15);
  assign job_end = phase == KIND_V && segment_end && tile_is_last && block_is_last;
  assign job_end_next = phase == KIND_V && segment_end_next && tile_is_last && block_is_last;

  // tag the registered beat from its position in the job
  always_comb begin
    incoming.data = beat_data;
    incoming.kind = phase;
    incoming.address = phase == KIND_K || phase == KIND_V ? {key_base, 2'b00} + 8'(word) : staging_address;
    incoming.part = part;
    incoming.half = word[0];
    incoming.parity = phase == KIND_K || phase == KIND_V ? tile_parity : block_parity;
    incoming.opens_block = phase == KIND_Q && vector == 4'd0 && part == 2'd0 && word == 4'd0;
    incoming.opens_tile = phase == KIND_K && vector == 4'd0 && part == 2'd0 && word == 4'd0;
    incoming.closes_tile = phase == KIND_V && segment_end;
    incoming.closes_block = phase == KIND_Q && segment_end;
  end

  // compare the tile and block ahead of time
  always_ff @(posedge clk) begin
    next_tile_is_last <= tile + 1'b1 == last_tile;
    next_block_is_last <= block + 1'b1 == last_block;
  end

  // advance the position on every beat of the job
  always_ff @(posedge clk) begin
    if (clear) begin
      tile_is_last <= last_tile == '0;
      block_is_last <= 1'b0;
      phase <= KIND_Q;
      vector <= '0;
      part <= '0;
      word <= '0;
      tile <= '0;
      block <= '0;
      tile_parity <= 1'b0;
      block_parity <= 1'b0;
      staging_address <= '0;
      key_base <= '0;
    end else if (beat_valid) begin
      word <= word == 4'd11 ? 4'd0 : word + 1'b1;
      if (word == 4'd11) begin
        part <= part + 1'b1;
      end
      if (word[0]) begin
        staging_address <= staging_address + 1'b1;
      end
      if (vector_end) begin
        vector <= vector + 1'b1;
        key_base <= key_base + 6'd3;
      end
      if (segment_end) begin
        vector <= '0;
        key_base <= '0;
        staging_address <= '0;
        case (phase)
          KIND_Q: phase <= KIND_G;
          KIND_G: phase <= KIND_K;
          KIND_K: phase <= KIND_V;
          default: begin
            tile_parity <= !tile_parity;
            if (tile_is_last) begin
              phase <= KIND_Q;
              tile <= '0;
              tile_is_last <= last_tile == '0;
              block <= block + 1'b1;
              block_is_last <= next_block_is_last;
              block_parity <= !block_parity;
            end else begin
              phase <= KIND_K;
              tile <= tile + 1'b1;
              tile_is_last <= next_tile_is_last;
            end
          end
        endcase
      end
    end
  end

  // hold the beats until their buffer is free
  beat_fifo #(
    .WIDTH($bits(token_entry_t)),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .reset(clear),
    .scan_enable(scan_enable),
    .push(beat_valid),
    .push_data(incoming),
    .pop(issue),
    .head(head),
    .count(count)
  );

  // leave room for the beat in the port register and one more
  always_ff @(posedge clk) begin
    if (clear) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= 3'(count) + 3'(beat_valid) - 3'(issue) <= 3'(BUFFER_DEPTH - 2);
    end
  end

  // port gate: a local copy of the core reset, so token_ready leaves registers
  // near its port (keep stops synthesis from merging the copies)
  logic port_enable;
  (* keep *) always_ff @(posedge clk) begin
    port_enable <= reset_n_next;
  end

  assign token_ready = ready_register && !segment_hold && !finished && !stopped && port_enable;

  // open a block or tile only into a free buffer
  assign issue = count != 2'd0 &&
                 (!head.opens_block || block_credit != 2'd0) &&
                 (!head.opens_tile || tile_credit != 2'd0);

  // count free staging and key buffers
  assign block_released = query_arrived && queries_in_block == 3'd7;

  always_ff @(posedge clk) begin
    if (clear) begin
      tile_credit <= 2'd2;
      block_credit <= 2'd2;
      queries_in_block <= '0;
    end else begin
      tile_credit <= tile_credit + 2'(tile_released) - 2'(issue && head.opens_tile);
      block_credit <= block_credit + 2'(block_released) - 2'(issue && head.opens_block);
      if (query_arrived) begin
        queries_in_block <= queries_in_block + 1'b1;
      end
    end
  end

  // write Q two beats to a staging word
  always_ff @(posedge clk) begin
    if (issue && head.kind == KIND_Q && !head.half) begin
      q_hold <= head.data;
    end
  end

  assign q_write = issue && head.kind == KIND_Q && head.half;
  assign q_write_parity = head.parity;
  assign q_write_address = head.address;
  assign q_write_data = {head.data, q_hold};

  // forward K, V and gate beats east, and weight beats while idle
  assign gate_valid = issue && head.kind == KIND_G;
  assign token_lane_valid = weight_valid || (issue && (head.kind == KIND_K || head.kind == KIND_V));
  assign token_lane_data = weight_valid ? weight_data : head.data;

  // Gate beats ride the token lane to the east strip under their own valid bit,
  // with the staging word, block parity and half in the tag.
  always_comb begin
    if (weight_valid) begin
      token_lane_tag = weight_tag;
    end else if (head.kind == KIND_G) begin
      token_lane_tag = {head.address, head.parity, 3'b000, head.half};
    end else begin
      token_lane_tag = {head.address, head.parity, head.part, head.kind == KIND_V ? LANE_V : LANE_K};
    end
  end

  // report finished tiles and blocks to the sequencer
  always_ff @(posedge clk) begin
    if (clear) begin
      tile_loaded <= 1'b0;
      block_loaded <= 1'b0;
    end else begin
      tile_loaded <= issue && head.closes_tile;
      block_loaded <= issue && head.closes_block;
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

  // check the buffer rules
  always @(posedge clk) begin
    if (!clear && checks_armed) begin
      assert (!weight_valid)
        else $error("weight beat during a job");
      assert (!(tile_released && tile_credit == 2'd2))
        else $error("key buffer released twice");
    end
  end

endmodule
