module gating_monitor (
  input logic clk,
  input logic test_en,
  input logic gclk
);

  import hier_names_pkg::*;
  import gating_pkg::*;

  int index;

  initial begin
    index = add_gate(parent($sformatf("%m")));
  end

  // counts restart with every stretch of quiet, so the last one is kept
  function automatic void enter_stretch();
    if (end_stretch[index] != stretch) begin
      end_stretch[index] = stretch;
      end_clock[index] = 0;
      end_gated[index] = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!in_reset && test_en === 1'b0) begin
      clock_edges[index]++;
      if (before_first_row)
        start_clock[index]++;
      if (quiet) begin
        enter_stretch();
        end_clock[index]++;
      end
    end
  end

  always @(posedge gclk) begin
    if (!in_reset && test_en === 1'b0) begin
      gated_edges[index]++;
      if (before_first_row)
        start_gated[index]++;
      if (quiet) begin
        enter_stretch();
        end_gated[index]++;
      end
    end
  end

endmodule
