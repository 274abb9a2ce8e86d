module nbu_gamma_buf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [9:0]  read_word,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [9:0]  write_word,
  input  logic [63:0] write_data,
  output logic        write_grant
);

  // a load write waits while its bank is read
  assign write_grant = write & !(read & (read_word[1:0] == write_word[1:0]));

  // word w in bank w mod 4 at address w / 4
  logic [63:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read & (read_word[1:0] == 2'(bank));
    assign bank_write = write_grant & (write_word[1:0] == 2'(bank));

    nbu_sram_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (bank_read),
      .write      (bank_write),
      .address    (bank_read ? read_word[9:2] : write_word[9:2]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // bank of each read in flight
  logic [1:0] read_bank_q [3];

  always_ff @(posedge clk) begin
    read_bank_q[0] <= read_word[1:0];
    read_bank_q[1] <= read_bank_q[0];
    read_bank_q[2] <= read_bank_q[1];
  end

  assign read_data = bank_data[read_bank_q[2]];

endmodule
