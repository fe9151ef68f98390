// Leading zero counter
module leading_zero_count #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0]           value,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  localparam int DEPTH = $clog2(WIDTH + 1);
  localparam int PADDED = 1 << DEPTH;

  // pad with a one below the value so that zero counts WIDTH
  logic [PADDED-1:0] padded;

  assign padded = PADDED'({value, 1'b1}) << (PADDED - WIDTH - 1);

  // merge pairs of nodes, upper half first
  for (genvar level = 1; level <= DEPTH; level++) begin : tree
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0] found;
    logic [level-1:0] zeros [NODES];

    for (genvar node = 0; node < NODES; node++) begin : merge
      if (level == 1) begin : leaf
        assign zeros[node] = ~padded[2*node+1];
        if (level < DEPTH) begin : mark
          assign found[node] = padded[2*node+1] | padded[2*node];
        end
      end else begin : inner
        logic upper_found;

        assign upper_found = tree[level-1].found[2*node+1];
        assign zeros[node] = upper_found ? {1'b0, tree[level-1].zeros[2*node+1]}
                                         : {1'b1, tree[level-1].zeros[2*node]};
        if (level < DEPTH) begin : mark
          assign found[node] = upper_found | tree[level-1].found[2*node];
        end
      end
    end
  end

  assign count = tree[DEPTH].zeros[0];

endmodule
