// Attention dot engine
module dot_engine
  import pba_config::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [1:0]   partition_index,
  input  logic         pair_valid,
  input  logic [15:0]  pair_tag,
  input  logic         token_valid,
  input  logic [63:0]  token_data,
  input  logic [12:0]  token_tag,
  input  logic         query_valid,
  input  logic [63:0]  query_data,
  input  logic [6:0]   query_tag,
  input  logic         bias_valid,
  input  logic [63:0]  bias_data,
  input  logic [15:0]  bias_tag,
  output logic         row_done,
  output logic         row_bank,
  output logic [2:0]   row_index,
  output logic         row_first_tile,
  output logic         row_last_tile,
  input  logic         bank_release,
  input  logic         bank_release_index,
  input  logic         read_bank,
  input  logic [4:0]   read_word,
  output logic [127:0] read_pv,
  output logic [127:0] bank_max,
  output logic [127:0] bank_sum
);

  logic [7:0][31:0]       scaled_score;
  logic [1:0][3:0][31:0]  max_value;
  logic [1:0][3:0][31:0]  sum_value;
  logic [1:0][15:0][5:0][31:0] pv_value;
  logic [6143:0]          pv_flat;
  logic [7:0]             max_write;
  logic [31:0]            max_data;
  logic [7:0]             sum_write;
  logic [31:0]            sum_data;
  logic [31:0]            group_write;
  logic [5:0][31:0]       group_data;
  logic [1:0]             bank_frozen;
  logic [1:0][4:0]        score_age;

  // score each element on its beat 0
  score_unit u_score_unit (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .partition_index(partition_index),
    .pair_valid(pair_valid),
    .pair_tag(pair_tag),
    .token_valid(token_valid),
    .token_data(token_data),
    .token_tag(token_tag),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_tag(query_tag),
    .scaled_score(scaled_score)
  );

  // update m, l and pv on each bias
  softmax_update u_softmax_update (
    .clk(clk),
    .reset(reset),
    .partition_index(partition_index),
    .token_valid(token_valid),
    .token_data(token_data),
    .token_tag(token_tag),
    .bias_valid(bias_valid),
    .bias_data(bias_data),
    .bias_tag(bias_tag),
    .scaled_score(scaled_score),
    .max_value(max_value),
    .sum_value(sum_value),
    .pv_value(pv_value),
    .max_write(max_write),
    .max_data(max_data),
    .sum_write(sum_write),
    .sum_data(sum_data),
    .group_write(group_write),
    .group_data(group_data),
    .row_done(row_done),
    .row_bank(row_bank),
    .row_index(row_index),
    .row_first_tile(row_first_tile),
    .row_last_tile(row_last_tile)
  );

  // two banks by row parity
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    pv_bank u_bank (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .max_write(max_write[4*bank +: 4]),
      .max_data(max_data),
      .sum_write(sum_write[4*bank +: 4]),
      .sum_data(sum_data),
      .group_write(group_write[16*bank +: 16]),
      .group_data(group_data),
      .max_value(max_value[bank]),
      .sum_value(sum_value[bank]),
      .pv_value(pv_value[bank])
    );
  end

  // read port of the merge, four elements a word
  assign pv_flat = pv_value;

  always_comb begin
    read_pv = '0;
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 24; w++) begin
        read_pv = read_pv | ({128{read_bank == 1'(b) && read_word == 5'(w)}} & pv_flat[128 * (24 * b + w) +: 128]);
      end
    end
  end

  assign bank_max = max_value[read_bank];
  assign bank_sum = sum_value[read_bank];

  // track the banks that the merge holds
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        bank_frozen[b] <= 1'b0;
      end else if (row_done && row_bank == 1'(b)) begin
        bank_frozen[b] <= 1'b1;
      end else if (bank_release && bank_release_index == 1'(b)) begin
        bank_frozen[b] <= 1'b0;
      end
    end
  end

  // count cycles since beat 0 of each key parity
  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (reset) begin
        score_age[set] <= 5'd31;
      end else if (pair_valid && pair_tag[3:0] == 4'd0 && pair_tag[4] == 1'(set)) begin
        score_age[set] <= 5'd1;
      end else if (score_age[set] != 5'd31) begin
        score_age[set] <= score_age[set] + 5'd1;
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

  // The score unit stores head 0 of a key 18 cycles after beat 0, so the key's bias must come at least 19 cycles
  // after that beat.
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(bias_valid && score_age[bias_tag[4]] < 5'd19))
        else $error("bias of key %0d before its scores are ready", bias_tag[7:4]);
    end
  end

  // check the bank handshake
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_frozen[b] && (max_write[4*b +: 4] != 4'd0 || sum_write[4*b +: 4] != 4'd0
                                      || group_write[16*b +: 16] != 16'd0)))
          else $error("write into frozen bank %0d", b);
      end
      assert (!(bank_release && !bank_frozen[bank_release_index]))
        else $error("release of bank %0d, which is not frozen", bank_release_index);
      assert (!(row_done && bank_frozen[row_bank]))
        else $error("row done into bank %0d, which is still frozen", row_bank);
    end
  end

endmodule
