// Tile sequencer
module tile_sequencer
  import pba_config::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n_next,
  input  logic         run,
  input  logic         stopped,
  input  logic         scan_enable,
  input  logic [12:0]  job_count,
  input  logic [1:0]   job_layer,
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [63:0]  pair_data,
  input  logic         pair_first,
  output logic         pair_error,
  input  logic         tile_loaded,
  input  logic         block_loaded,
  input  logic         query_arrived,
  output logic         tile_released,
  input  logic         q_write,
  input  logic         q_write_parity,
  input  logic [7:0]   q_write_address,
  input  logic [127:0] q_write_data,
  output logic         pair_lane_valid,
  output logic [63:0]  pair_lane_data,
  output logic [15:0]  pair_lane_tag,
  output logic         query_lane_valid,
  output logic [63:0]  query_lane_data,
  output logic [6:0]   query_lane_tag
);

  // Issue an element only once all its beats are buffered, so that an upstream
  // pause never splits it on the pair lane.
  localparam int BUFFER_DEPTH = 17;
  localparam int RELEASE_CYCLES = 64;

  logic         clear;
  logic [7:0]   last_tile;
  logic [8:0]   last_block;

  logic         accept;
  logic         store;
  logic         synced;
  logic         finished;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [3:0]   beat;
  logic [3:0]   key;
  logic [2:0]   row;
  logic [7:0]   tile;
  logic [8:0]   block;
  logic         tile_is_first;
  logic         tile_is_last;
  logic         block_is_last;
  logic         next_tile_is_last;
  logic         next_block_is_last;
  logic         tile_parity;
  logic         last_element;
  logic         job_end;
  logic         job_end_next;
  logic [15:0]  incoming_tag;
  logic [79:0]  head;
  logic [4:0]   count;
  logic         ready_register;

  logic [3:0]   head_beat;
  logic [3:0]   head_key;
  logic [2:0]   head_row;
  logic         head_last_tile;
  logic         row_start;
  logic         row_end;
  logic         tile_end;
  logic         key_one;
  logic         admit;
  logic         issue;
  logic [1:0]   pace;
  logic         first_row;
  logic [1:0]   tile_credit;
  logic [1:0]   row_credit;
  logic [1:0]   query_credit;
  logic [12:0]  output_rows;
  logic [12:0]  queries_arrived;
  logic [1:0]   bank_waits;
  logic [12:0]  bank_query [2];
  logic [1:0]   bank_free;
  logic [6:0]   release_timer;

  logic         query_sending;
  logic         query_finished;
  logic         query_start;
  logic         query_read;
  logic         query_row_end;
  logic [1:0]   query_block_credit;
  logic         query_parity;
  logic [2:0]   query_row;
  logic [7:0]   query_tile;
  logic [8:0]   query_block;
  logic [1:0]   query_part;
  logic [3:0]   query_word;
  logic [7:0]   query_address;
  logic         query_beat_valid;
  logic         query_beat_half;
  logic         query_beat_parity;
  logic [6:0]   query_beat_tag;
  logic         query_row_sent;
  logic [127:0] staging_data [2];
  logic [127:0] staging_word;

  assign clear = reset || !run;
  assign last_tile = 8'(job_count[12:4] - 9'd1);
  assign last_block = 9'(job_count[12:3] - 10'd1);

  // realign on the marker and flag a second one
  // The port register holds at most one beat that the position below has not counted.
  assign accept = pair_valid && pair_ready;
  assign pair_error = accept && synced && pair_first;
  assign store = accept && (synced || pair_first) && !pair_error;

  always_ff @(posedge clk) begin
    if (clear) begin
      synced <= 1'b0;
      finished <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      synced <= synced || store;
      finished <= finished || (store && (beat_valid ? job_end_next : job_end));
      beat_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pair_data;
  end

  // tag the registered beat from its position in the job
  assign last_element = key == 4'd15 && row == 3'd7 && tile_is_last && block_is_last;
  assign job_end = beat == 4'd15 && last_element;
  assign job_end_next = beat == 4'd14 && last_element;
  assign incoming_tag = {job_layer, tile_is_last, tile_is_first, tile_parity, row, key, beat};

  // compare the tile and block ahead of time
  always_ff @(posedge clk) begin
    next_tile_is_last <= tile + 1'b1 == last_tile;
    next_block_is_last <= block + 1'b1 == last_block;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tile_is_first <= 1'b1;
      tile_is_last <= last_tile == '0;
      block_is_last <= 1'b0;
      beat <= '0;
      key <= '0;
      row <= '0;
      tile <= '0;
      block <= '0;
      tile_parity <= 1'b0;
    end else if (beat_valid) begin
      beat <= beat + 1'b1;
      if (beat == 4'd15) begin
        key <= key + 1'b1;
        if (key == 4'd15) begin
          row <= row + 1'b1;
          if (row == 3'd7) begin
            tile_parity <= !tile_parity;
            if (tile_is_last) begin
              tile <= '0;
              tile_is_first <= 1'b1;
              tile_is_last <= last_tile == '0;
              block <= block + 1'b1;
              block_is_last <= next_block_is_last;
            end else begin
              tile <= tile + 1'b1;
              tile_is_first <= 1'b0;
              tile_is_last <= next_tile_is_last;
            end
          end
        end
      end
    end
  end

  // buffer the beats with their tags
  beat_fifo #(
    .WIDTH(80),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .reset(clear),
    .scan_enable(scan_enable),
    .push(beat_valid),
    .push_data({incoming_tag, beat_data}),
    .pop(issue),
    .head(head),
    .count(count)
  );

  // leave room for the beat in the port register and one more
  always_ff @(posedge clk) begin
    if (clear) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= count + 5'(beat_valid) - 5'(issue) <= 5'(BUFFER_DEPTH - 2);
    end
  end

  // port gate: a local copy of the core reset, so pair_ready leaves registers
  // near its port (keep stops synthesis from merging the copies)
  logic port_enable;
  (* keep *) always_ff @(posedge clk) begin
    port_enable <= reset_n_next;
  end

  assign pair_ready = ready_register && !finished && !stopped && port_enable;

  // admit an element when its q, K and V are in place and its bank is free
  assign head_beat = head[67:64];
  assign head_key = head[71:68];
  assign head_row = head[74:72];
  assign head_last_tile = head[77];
  assign row_start = head_beat == 4'd0 && head_key == 4'd0;
  assign row_end = head_beat == 4'd15 && head_key == 4'd15;
  assign tile_end = row_end && head_row == 3'd7;
  assign key_one = head_beat == 4'd0 && head_key == 4'd1;

  assign admit = count + 5'(beat_valid) >= 5'd16 && tile_credit != 2'd0 && row_credit != 2'd0 &&
                 (head_key != 4'd0 || bank_free[head_row[0]]);
  assign issue = count != '0 && pace == 2'd0 && (head_beat != 4'd0 || admit);

  assign pair_lane_valid = issue;
  assign pair_lane_data = head[63:0];
  assign pair_lane_tag = head[79:64];

  // space the beats at the projector rate
  always_ff @(posedge clk) begin
    if (clear) begin
      pace <= '0;
    end else if (issue) begin
      pace <= 2'(BEAT_CYCLES - 1);
    end else if (pace != 2'd0) begin
      pace <= pace - 1'b1;
    end
  end

  // track which q rows and tiles are loaded
  always_ff @(posedge clk) begin
    if (clear) begin
      tile_credit <= '0;
      row_credit <= '0;
      query_credit <= 2'd2;
      first_row <= 1'b1;
    end else begin
      tile_credit <= tile_credit + 2'(tile_loaded) - 2'(issue && tile_end);
      row_credit <= row_credit + 2'(query_row_sent) - 2'(issue && row_end);
      query_credit <= query_credit + 2'(issue && key_one && !first_row) - 2'(query_start);
      if (issue && row_end) begin
        first_row <= 1'b0;
      end
    end
  end

  // hold each bank until the query that last used it has left
  always_ff @(posedge clk) begin
    if (clear) begin
      output_rows <= '0;
      queries_arrived <= '0;
      bank_waits <= '0;
      bank_free <= 2'b11;
    end else begin
      if (query_arrived) begin
        queries_arrived <= queries_arrived + 1'b1;
      end
      if (issue && row_start) begin
        bank_waits[head_row[0]] <= head_last_tile;
        if (head_last_tile) begin
          output_rows <= output_rows + 1'b1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        bank_free[k] <= !bank_waits[k] || queries_arrived > bank_query[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && row_start) begin
      bank_query[head_row[0]] <= output_rows;
    end
  end

  // free the tile's key buffers once its last V read is over
  always_ff @(posedge clk) begin
    if (clear) begin
      release_timer <= '0;
      tile_released <= 1'b0;
    end else begin
      tile_released <= release_timer == 7'd1;
      if (issue && tile_end) begin
        release_timer <= 7'(RELEASE_CYCLES);
      end else if (release_timer != '0) begin
        release_timer <= release_timer - 1'b1;
      end
    end
  end

  // start a q row once the row before it has had key 1 admitted
  assign query_start = !query_sending && !query_finished && query_credit != 2'd0 && query_block_credit != 2'd0;
  assign query_read = query_sending;
  assign query_row_end = query_sending && query_part == 2'd3 && query_word == 4'd11;

  always_ff @(posedge clk) begin
    if (clear) begin
      query_sending <= 1'b0;
      query_finished <= 1'b0;
      query_block_credit <= '0;
      query_parity <= 1'b0;
      query_row <= '0;
      query_tile <= '0;
      query_block <= '0;
      query_part <= '0;
      query_word <= '0;
      query_address <= '0;
    end else begin
      query_block_credit <= query_block_credit + 2'(block_loaded) - 2'(query_row_end && query_row == 3'd7 && query_tile == last_tile);
      if (query_start) begin
        query_sending <= 1'b1;
      end
      if (query_sending) begin
        query_word <= query_word == 4'd11 ? 4'd0 : query_word + 1'b1;
        if (query_word == 4'd11) begin
          query_part <= query_part + 1'b1;
        end
        if (query_word[0]) begin
          query_address <= query_address + 1'b1;
        end
      end
      if (query_row_end) begin
        query_sending <= 1'b0;
        query_row <= query_row + 1'b1;
        if (query_row == 3'd7) begin
          query_address <= '0;
          if (query_tile == last_tile) begin
            query_tile <= '0;
            query_parity <= !query_parity;
            query_block <= query_block + 1'b1;
            query_finished <= query_block == last_block;
          end else begin
            query_tile <= query_tile + 1'b1;
          end
        end
      end
    end
  end

  // read q from staging, two beats a word
  sram_256x128 u_query_staging0 (
    .clk(clk),
    .read(query_read && !query_parity),
    .write(q_write && !q_write_parity),
    .address(q_write && !q_write_parity ? q_write_address : query_address),
    .write_data(q_write_data),
    .read_data(staging_data[0])
  );

  sram_256x128 u_query_staging1 (
    .clk(clk),
    .read(query_read && query_parity),
    .write(q_write && q_write_parity),
    .address(q_write && q_write_parity ? q_write_address : query_address),
    .write_data(q_write_data),
    .read_data(staging_data[1])
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      query_beat_valid <= 1'b0;
      query_row_sent <= 1'b0;
    end else begin
      query_beat_valid <= query_read;
      query_row_sent <= query_row_end;
    end
  end

  always_ff @(posedge clk) begin
    query_beat_half <= query_word[0];
    query_beat_parity <= query_parity;
    query_beat_tag <= {query_word, query_row[0], query_part};
  end

  assign staging_word = query_beat_parity ? staging_data[1] : staging_data[0];
  assign query_lane_valid = query_beat_valid;
  assign query_lane_data = query_beat_half ? staging_word[127:64] : staging_word[63:0];
  assign query_lane_tag = query_beat_tag;

  // Checks begin once the reset has acted: from power-up the registers hold
  // any value until the synchronized reset reaches them. Simulation only:
  // synthesis ignores assertions, and this register then has no load.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // check the staging and admission rules
  always @(posedge clk) begin
    if (!clear && checks_armed) begin
      assert (!(q_write && query_read && q_write_parity == query_parity))
        else $error("Q staging written while the query lane reads it");
      assert (!(issue && head_beat == 4'd0 && count + 5'(beat_valid) < 5'd16))
        else $error("pair element issued before all of its beats are buffered");
      assert (!(issue && tile_end && release_timer != '0))
        else $error("two tiles end within the release time");
    end
  end

endmodule
