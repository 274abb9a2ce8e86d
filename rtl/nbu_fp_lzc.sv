module nbu_fp_lzc #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count,
  output logic                     zero
);

  localparam int LEVELS = $clog2(WIDTH);

  // pairs of bits
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    logic [NODES-1:0]  found;
    logic [level-1:0]  zeros [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_pair
        assign found[node] = value[2*node+1] | value[2*node];
        assign zeros[node] = ~value[2*node+1];
      end else begin : g_merge
        logic              left_found;
        logic [level-2:0]  left_zeros;
        logic [level-2:0]  right_zeros;
        assign left_found = g_level[level-1].found[2*node+1];
        assign left_zeros = g_level[level-1].zeros[2*node+1];
        assign right_zeros = g_level[level-1].zeros[2*node];
        assign found[node] = left_found | g_level[level-1].found[2*node];
        assign zeros[node] = left_found ? {1'b0, left_zeros} : {1'b1, right_zeros};
      end
    end
  end

  assign count = g_level[LEVELS].zeros[0];
  assign zero = ~g_level[LEVELS].found[0];

endmodule
