// F0: the accumulator's one read register takes the read data of its banks,
// which leave each wrapper unregistered and ANDed with its read-late flag and
// are ORed. It may load only in a cycle in which exactly one bank holds the
// flag, and no two banks may hold it in one cycle. Each load is counted as a
// read-data load of the bank whose flag was set.
module sram_access_read_register #(
  parameter int BANKS = 4,
  parameter string SCOPE = "g_bank"
) (
  input logic             clk,
  input logic [BANKS-1:0] read_late,
  input logic             load_clock
);

  import hier_names_pkg::*;
  import sram_access_pkg::*;

  localparam int NONE = -1;

  string path;
  int bank_index [BANKS];
  bit resolved = 1'b0;

  initial begin
    path = parent($sformatf("%m"));
    foreach (bank_index[b])
      bank_index[b] = NONE;
  end

  // the wrappers of this unit, by generate index
  function automatic void resolve();
    string name;
    for (int b = 0; b < BANKS; b++) begin
      name = $sformatf("%s.%s[%0d].u_bank", path, SCOPE, b);
      for (int i = 0; i < bank_path.size(); i++)
        if (bank_path[i] == name)
          bank_index[b] = i;
      if (bank_index[b] == NONE)
        unjudged.push_back($sformatf("no bank %s for the read register", name));
    end
    resolved = 1'b1;
  endfunction

  // flags of the cycle that ends at the next rising edge
  int flagged = 0;
  int flagged_bank = NONE;

  always @(negedge clk) begin
    if (!resolved)
      resolve();
    flagged = 0;
    flagged_bank = NONE;
    if (judging) begin
      if ($isunknown(read_late))
        fault(path, "unknown read-late flag at the read register");
      for (int b = 0; b < BANKS; b++) begin
        if (read_late[b] === 1'b1) begin
          flagged++;
          flagged_bank = b;
        end
      end
      if (flagged > 1)
        fault(path, "read-late flags of two banks in one cycle");
    end
  end

  always @(posedge load_clock) begin
    if (judging) begin
      if (flagged == 0)
        fault(path, "read register loaded without a read-late flag");
      else if (flagged == 1 && bank_index[flagged_bank] != NONE)
        bank_loads[bank_index[flagged_bank]]++;
    end
  end

endmodule
