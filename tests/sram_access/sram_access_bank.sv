module sram_access_bank (
  input logic clk,
  input logic read,
  input logic write,
  input logic chip_enable,
  input logic write_enable,
  input logic read_late,
  input logic read_clock
);

  import hier_names_pkg::*;
  import sram_access_pkg::*;

  int index;
  string path;

  initial begin
    path = parent($sformatf("%m"));
    index = add_bank(path);
  end

  // samples of the falling edge before the rising edge that acts on them
  bit read_request_q = 1'b0;
  bit write_request_q = 1'b0;
  bit read_strobe_q = 1'b0;
  bit write_strobe_q = 1'b0;
  bit late_q = 1'b0;

  always @(negedge clk) begin
    bit known;
    bit read_strobe;
    bit write_strobe;

    known = !$isunknown({read, write, chip_enable, write_enable, read_late});
    read_strobe = chip_enable === 1'b1 && write_enable === 1'b0;
    write_strobe = chip_enable === 1'b1 && write_enable === 1'b1;
    bank_read_strobe[index] = read_strobe;
    bank_write_strobe[index] = write_strobe;

    if (judging) begin
      if (!known)
        fault(path, "unknown request, chip enable, write enable or read-late flag");
      if (read === 1'b1 && write === 1'b1)
        fault(path, "read and write requested in one cycle");

      // the macro pins are the requests of the cycle before
      if (read_strobe) begin
        bank_reads[index]++;
        if (!read_request_q || write_request_q)
          fault(path, "read strobe without a read request to the wrapper");
      end
      if (write_strobe) begin
        bank_writes[index]++;
        if (!write_request_q)
          fault(path, "write strobe without a write request to the wrapper");
      end

      // the read-late flag follows a read strobe, never a write
      if (read_late === 1'b1) begin
        bank_late_flags[index]++;
        if (write_strobe_q)
          fault(path, "read-late flag after a write strobe");
        else if (!read_strobe_q)
          fault(path, "read-late flag without a read strobe");
      end
    end

    read_request_q = read === 1'b1;
    write_request_q = write === 1'b1;
    read_strobe_q = read_strobe;
    write_strobe_q = write_strobe;
    late_q = read_late === 1'b1;
  end

  // the read-data register loads only under the read-late flag
  always @(posedge read_clock) begin
    if (judging) begin
      bank_loads[index]++;
      if (!late_q)
        fault(path, "read data loaded without a read-late flag");
    end
  end

endmodule
