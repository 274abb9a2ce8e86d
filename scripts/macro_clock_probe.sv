module macro_clock_probe #(
  parameter int INDEX = 0
) (
  input logic clock,
  input logic macro_clock,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned edges = 0;

  // enable is the macro's ce_in, sampled at the edge it acts on
  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  always @(posedge macro_clock) begin
    edges <= edges + 1;
  end

  final begin
    $display("macro clock probe %0d: cycles %0d edges %0d enabled %0d", INDEX, cycles, edges, enabled);
  end

endmodule
