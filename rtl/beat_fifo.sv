// Beat FIFO on gated entries
module beat_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];
  logic [DEPTH-1:0]        entry_clock;

  // load each entry on its own gated clock
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] entry;

    assign load = push && write_pointer == POINTER_BITS'(k);

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .reset(reset),
      .test_enable(scan_enable),
      .gated_clk(entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      entry <= push_data;
    end

    assign entries[k] = entry;
  end

  assign head = entries[read_pointer];

  // advance the pointers and the count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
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

  // check the users' flow control
  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("beat FIFO written while full");
      assert (!(pop && count == '0))
        else $error("beat FIFO read while empty");
    end
  end

endmodule
