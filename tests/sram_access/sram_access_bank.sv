module sram_access_bank #(
  // F0's nbu_sram_256x256 loads the low half of a word before the write
  // (write_low) and has no read data register: its read data leave ANDed
  // with the read-late flag, for the accumulator's read register
  parameter bit LOW_HALF = 1'b0
) (
  input logic clk,
  input logic read,
  input logic write,
  input logic chip_enable,
  input logic write_enable,
  input logic read_late,
  input logic read_clock,
  // F0 only: the low-half load request, and read data that are all zero
  input logic write_low,
  input logic read_data_clear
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
  int unsigned low_loads = 0;

  always @(negedge clk) begin
    bit known;
    bit read_strobe;
    bit write_strobe;

    known = !$isunknown({read, write, chip_enable, write_enable, read_late})
         && !(LOW_HALF && $isunknown(write_low));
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

      // F0: a word is written with exactly one low-half load since the last
      // write of the bank, never in the same cycle, and the unregistered
      // read data are zero except under the read-late flag
      if (LOW_HALF) begin
        if (write === 1'b1) begin
          if (write_low === 1'b1)
            fault(path, "low half loaded in the cycle of a write");
          else if (low_loads != 1)
            fault(path, "write without one low-half load before it");
          low_loads = 0;
        end else if (write_low === 1'b1) begin
          low_loads++;
        end
        if (read_late !== 1'b1 && read_data_clear !== 1'b1)
          fault(path, "read data driven without a read-late flag");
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
