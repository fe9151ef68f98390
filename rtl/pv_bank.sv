// Row state bank
module pv_bank (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,
  input  logic [3:0]               max_write,
  input  logic [31:0]              max_data,
  input  logic [3:0]               sum_write,
  input  logic [31:0]              sum_data,
  input  logic [15:0]              group_write,
  input  logic [5:0][31:0]         group_data,
  output logic [3:0][31:0]         max_value,
  output logic [3:0][31:0]         sum_value,
  output logic [15:0][5:0][31:0]   pv_value
);

  // running max and sum of each head
  for (genvar head = 0; head < 4; head++) begin : g_head
    logic        max_clock;
    logic        sum_clock;
    logic [31:0] max_register;
    logic [31:0] sum_register;

    clock_gate u_max_gate (
      .clk(clk),
      .enable(max_write[head]),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(max_clock)
    );

    clock_gate u_sum_gate (
      .clk(clk),
      .enable(sum_write[head]),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(sum_clock)
    );

    always_ff @(posedge max_clock) begin
      max_register <= max_data;
    end

    always_ff @(posedge sum_clock) begin
      sum_register <= sum_data;
    end

    assign max_value[head] = max_register;
    assign sum_value[head] = sum_register;
  end

  // pv in groups of six, elements 6g to 6g+5
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic             group_clock;
    logic [5:0][31:0] group_register;

    clock_gate u_gate (
      .clk(clk),
      .enable(group_write[group]),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_register <= group_data;
    end

    assign pv_value[group] = group_register;
  end

endmodule
