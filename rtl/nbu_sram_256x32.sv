module nbu_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // single port: a bank is either read or written in a cycle
  always_ff @(posedge clk) begin
    assert (!(read === 1'b1 && write === 1'b1))
      else $error("nbu_sram_256x32: read and write requested in one cycle");
  end

  // macro input registers
  logic        select_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        request_clk;

  always_ff @(posedge clk) begin
    select_q <= read | write;
    write_q <= write;
  end

  nbu_clock_gate u_request_gate (
    .clk     (clk),
    .en      (read | write),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address_q <= address;
  end

  // write data only moves on a write
  logic        write_clk;

  nbu_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  logic [31:0] macro_read_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (select_q)
  );

  // read data register, loaded only after a read so that the unknown
  // output of a deselected macro never reaches the logic
  logic        read_late_q;
  logic        read_data_clk;

  always_ff @(posedge clk) begin
    read_late_q <= select_q & ~write_q;
  end

  nbu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_late_q),
    .test_en (scan_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_read_data;
  end

endmodule
