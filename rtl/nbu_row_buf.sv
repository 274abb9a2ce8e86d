module nbu_row_buf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // word w in bank w mod 4 at address w / 4
  logic [63:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nbu_sram_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (read & (word[1:0] == 2'(bank))),
      .write      (write & (word[1:0] == 2'(bank))),
      .address    (word[9:2]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // bank of each read in flight
  logic [1:0] read_bank_q [3];

  always_ff @(posedge clk) begin
    read_bank_q[0] <= word[1:0];
    read_bank_q[1] <= read_bank_q[0];
    read_bank_q[2] <= read_bank_q[1];
  end

  assign read_data = bank_data[read_bank_q[2]];

endmodule
