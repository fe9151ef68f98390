// Gating and egress
module egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n_next,
  input  logic         run,
  input  logic         scan_enable,
  input  logic         gate_valid,
  input  logic [63:0]  gate_data,
  input  logic [12:0]  gate_tag,
  input  logic         upstream_valid,
  input  logic         upstream_last,
  input  logic [127:0] upstream_data,
  input  logic         partition_valid,
  input  logic         partition_last,
  input  logic [127:0] partition_data,
  output logic         grant_valid,
  output logic [1:0]   grant_partition,
  output logic         query_arrived,
  output logic         query_delivered,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_first
);

  localparam int FIFO_DEPTH = 32;
  localparam int QUERY_WORDS = 24;
  localparam int SIGMOID_DEPTH = 3;

  logic         clear;
  logic         word_valid;
  logic [127:0] word_data;
  logic         landed_valid;
  logic         landed_last;
  logic         gate_in_valid;
  logic [63:0]  gate_in_data;
  logic         gate_in_high;
  logic         gate_in_parity;
  logic [7:0]   gate_in_address;
  logic [63:0]  gate_hold;
  logic         gate_write;
  logic         gate_write_parity;
  logic [7:0]   gate_write_address;
  logic         gate_read;
  logic         gate_read_parity;
  logic [7:0]   gate_read_address;
  logic [1:0]   gate_read_select;
  logic         gate_read_done;
  logic         gate_word_parity;
  logic [1:0]   gate_word_select;
  logic [127:0] gate_staging_data [2];
  logic [127:0] gate_word;
  logic [31:0]  gate_bytes;
  logic [63:0]  sigmoid;
  logic [63:0]  sigmoid_head;
  logic [1:0]   sigmoid_count;
  logic [1:0]   gate_blocks;
  logic         gate_block_written;
  logic         gate_block_read;
  logic         product_valid;
  logic [1:0]   product_first;
  logic [127:0] product;
  logic [63:0]  beat;
  logic         first_pending;
  logic [1:0]   landing_partition;
  logic [1:0]   grant_next;
  logic         grant_armed;
  logic         grant_issue;
  logic [5:0]   credits;
  logic         out_load;
  logic         bypass;
  logic         fifo_push;
  logic         fifo_pop;
  logic         out_take;
  logic [64:0]  fifo_head;
  logic [5:0]   fifo_count;
  logic         out_register_valid;
  logic [6:0]   delivered_beats;

  // hold the egress idle between jobs and through an abort
  always_ff @(posedge clk) begin
    clear <= reset || !run;
  end

  // merge partition 3 into the output bus
  // The multipliers' input stage serves as the east strip's data register, to
  // save a cycle on the latency path.
  assign word_valid = upstream_valid || partition_valid;
  assign word_data = upstream_data | partition_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      landed_valid <= 1'b0;
      landed_last <= 1'b0;
    end else begin
      landed_valid <= word_valid;
      landed_last <= upstream_last || partition_last;
    end
  end

  // pair the gate beats into staging words
  always_ff @(posedge clk) begin
    if (clear) begin
      gate_in_valid <= 1'b0;
    end else begin
      gate_in_valid <= gate_valid;
    end
  end

  always_ff @(posedge clk) begin
    gate_in_data <= gate_data;
    gate_in_high <= gate_tag[0];
    gate_in_parity <= gate_tag[4];
    gate_in_address <= gate_tag[12:5];
    if (gate_in_valid && !gate_in_high) begin
      gate_hold <= gate_in_data;
    end
  end

  assign gate_write = gate_in_valid && gate_in_high;
  assign gate_write_parity = gate_in_parity;
  assign gate_write_address = gate_in_address;

  // count gate blocks that are fully written
  assign gate_block_written = gate_write && gate_write_address == 8'd191;
  assign gate_block_read = gate_read && gate_read_address == 8'd191 && gate_read_select == 2'd3;

  always_ff @(posedge clk) begin
    if (clear) begin
      gate_blocks <= '0;
    end else begin
      gate_blocks <= gate_blocks + 2'(gate_block_written) - 2'(gate_block_read);
    end
  end

  // look up sigmoids ahead of the words, which land in a fixed order
  assign gate_read = gate_blocks != 2'd0 &&
                     3'(sigmoid_count) + 3'(gate_read_done) - 3'(word_valid) < 3'(SIGMOID_DEPTH);

  always_ff @(posedge clk) begin
    if (clear) begin
      gate_read_parity <= 1'b0;
      gate_read_address <= '0;
      gate_read_select <= '0;
      gate_read_done <= 1'b0;
    end else begin
      gate_read_done <= gate_read;
      if (gate_read) begin
        gate_read_select <= gate_read_select + 1'b1;
        if (gate_read_select == 2'd3) begin
          if (gate_read_address == 8'd191) begin
            gate_read_address <= '0;
            gate_read_parity <= !gate_read_parity;
          end else begin
            gate_read_address <= gate_read_address + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gate_read) begin
      gate_word_parity <= gate_read_parity;
      gate_word_select <= gate_read_select;
    end
  end

  sram_256x128 u_gate_staging0 (
    .clk(clk),
    .read(gate_read && !gate_read_parity),
    .write(gate_write && !gate_write_parity),
    .address(gate_write && !gate_write_parity ? gate_write_address : gate_read_address),
    .write_data({gate_in_data, gate_hold}),
    .read_data(gate_staging_data[0])
  );

  sram_256x128 u_gate_staging1 (
    .clk(clk),
    .read(gate_read && gate_read_parity),
    .write(gate_write && gate_write_parity),
    .address(gate_write && gate_write_parity ? gate_write_address : gate_read_address),
    .write_data({gate_in_data, gate_hold}),
    .read_data(gate_staging_data[1])
  );

  // look up the four sigmoids of the gate bytes and queue them
  assign gate_word = gate_word_parity ? gate_staging_data[1] : gate_staging_data[0];
  assign gate_bytes = gate_word[32 * gate_word_select +: 32];

  beat_fifo #(
    .WIDTH(64),
    .DEPTH(SIGMOID_DEPTH)
  ) u_sigmoid_queue (
    .clk(clk),
    .reset(clear),
    .scan_enable(scan_enable),
    .push(gate_read_done),
    .push_data(sigmoid),
    .pop(word_valid),
    .head(sigmoid_head),
    .count(sigmoid_count)
  );

  // multiply each landed word by its queued sigmoids
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sigmoid_rom u_sigmoid (
      .g(gate_bytes[8 * lane +: 8]),
      .y(sigmoid[16 * lane +: 16])
    );

    fp_mul #(
      .B_BITS(8),
      .OUT_BITS(8)
    ) u_gate_multiply (
      .clk(clk),
      .a(word_data[32 * lane +: 32]),
      .b({sigmoid_head[16 * lane +: 16], 16'h0000}),
      .product(product[32 * lane +: 32])
    );

    assign beat[16 * lane +: 16] = product[32 * lane + 16 +: 16];
  end

  // carry valid and the job's first-beat mark beside the multipliers. The
  // landed word's valid (landed_valid) is the first stage of valid, so only
  // the second is kept here: a register of its own would equal landed_valid.
  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid <= 1'b0;
      product_first <= '0;
      first_pending <= 1'b1;
    end else begin
      product_valid <= landed_valid;
      product_first <= {product_first[0], word_valid && first_pending};
      if (word_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  // grant the bus in head order while the FIFO has room for a partition's words
  assign grant_issue = grant_armed && credits >= 6'(QUERY_WORDS);

  always_ff @(posedge clk) begin
    if (clear) begin
      grant_valid <= 1'b0;
      grant_partition <= '0;
      grant_next <= '0;
      grant_armed <= 1'b1;
      landing_partition <= '0;
      query_arrived <= 1'b0;
    end else begin
      grant_valid <= grant_issue;
      grant_partition <= grant_next;
      query_arrived <= landed_valid && landed_last && landing_partition == 2'd3;
      if (landed_valid && landed_last) begin
        landing_partition <= landing_partition + 1'b1;
      end
      if (grant_issue) begin
        grant_next <= grant_next + 1'b1;
        grant_armed <= 1'b0;
      end else if (landed_valid && landed_last) begin
        grant_armed <= 1'b1;
      end
    end
  end

  // queue the beats for the east port
  // A beat passes straight to the port register when the queue is empty.
  assign out_load = !out_register_valid || out_ready;
  assign fifo_pop = out_load && fifo_count != '0;
  assign bypass = out_load && fifo_count == '0 && product_valid;
  assign fifo_push = product_valid && !bypass;
  assign out_take = fifo_pop || bypass;

  beat_fifo #(
    .WIDTH(65),
    .DEPTH(FIFO_DEPTH)
  ) u_output_fifo (
    .clk(clk),
    .reset(clear),
    .scan_enable(scan_enable),
    .push(fifo_push),
    .push_data({product_first[1], beat}),
    .pop(fifo_pop),
    .head(fifo_head),
    .count(fifo_count)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      out_register_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (out_load) begin
      out_register_valid <= out_take;
      out_first <= fifo_pop ? fifo_head[64] : product_first[1];
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data <= fifo_pop ? fifo_head[63:0] : beat;
    end
  end

  // port gate: a local copy of the core reset, one register per stream port,
  // so out_valid leaves a register near its port (keep stops synthesis from
  // merging the copies into one register that drives the die)
  logic port_enable;
  (* keep *) always_ff @(posedge clk) begin
    port_enable <= reset_n_next;
  end

  assign out_valid = out_register_valid && port_enable;

  // count free places from the grant until the beat reaches the port register
  always_ff @(posedge clk) begin
    if (clear) begin
      credits <= 6'(FIFO_DEPTH);
    end else begin
      credits <= credits - (grant_issue ? 6'(QUERY_WORDS) : 6'd0) + 6'(out_take);
    end
  end

  // report each query's last delivered beat
  always_ff @(posedge clk) begin
    if (clear) begin
      delivered_beats <= '0;
      query_delivered <= 1'b0;
    end else begin
      query_delivered <= 1'b0;
      if (out_valid && out_ready) begin
        delivered_beats <= delivered_beats == 7'd95 ? 7'd0 : delivered_beats + 1'b1;
        query_delivered <= delivered_beats == 7'd95;
      end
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

  // check the bus and staging rules
  always @(posedge clk) begin
    if (!clear && checks_armed) begin
      assert (!(word_valid && sigmoid_count == '0))
        else $error("output word landed before its sigmoids");
      assert (!(gate_write && gate_read && gate_write_parity == gate_read_parity))
        else $error("gate staging written while it is read");
      assert (!(landed_valid && landed_last && grant_armed))
        else $error("output word arrived without a grant");
      assert (!(upstream_valid && partition_valid))
        else $error("two partitions drive the output bus");
    end
  end

endmodule
