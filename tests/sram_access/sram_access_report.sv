module sram_access_report #(
  // instances of each name of sram_access_pkg::bank_shape
  parameter int unsigned ROW_BANKS = 4,
  parameter int unsigned GAMMA_BANKS = 4,
  parameter int unsigned ACCUMULATOR_BANKS = 8,
  parameter int unsigned HISTORY_BANKS = 2
) (
  input logic clk,
  input logic core_rst_n
);

  import hier_names_pkg::*;
  import sram_access_pkg::*;

  localparam int MIN_CYCLES = 1000;
  localparam int MAX_LISTED = 6;

  int unsigned bank_shape_count [4] = '{ROW_BANKS, GAMMA_BANKS, ACCUMULATOR_BANKS, HISTORY_BANKS};

  int unsigned judged_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // judging starts once the core registers have been reset and released
  always @(negedge clk) begin
    if (core_rst_n === 1'b1)
      judging <= 1'b1;
    if (judging)
      judged_cycles++;
  end

  function automatic string relative(input string prefix, input string path);
    return path.substr(prefix.len(), path.len() - 1);
  endfunction

  function automatic string shorten(input string prefix, input string text);
    string result;
    int i;
    result = "";
    i = 0;
    while (i < text.len()) begin
      if (i + prefix.len() <= text.len() && text.substr(i, i + prefix.len() - 1) == prefix) begin
        i += prefix.len();
      end else begin
        result = {result, string'(text[i])};
        i++;
      end
    end
    return result;
  endfunction

  // reads of the instances of one shape, in index order
  function automatic string counts(input string prefix, input int s);
    string text;
    string name;
    text = "";
    for (int b = 0; b < bank_shape_count[s]; b++) begin
      for (int i = 0; i < bank_path.size(); i++) begin
        name = relative(prefix, bank_path[i]);
        if (shape(name) == bank_shape[s] && first_index(name) == b)
          text = $sformatf("%s%s%0d", text, (b == 0) ? "" : "/", bank_reads[i]);
      end
    end
    return text;
  endfunction

  final begin
    string prefix;
    string name;
    string line;
    string key;
    int unsigned found [];
    string rules [string];
    string rule_order [$];
    bit known;

    prefix = {parent($sformatf("%m")), "."};
    found = new[bank_shape.size()];

    if (bank_path.size() == 0)
      unjudged.push_back("no memory wrapper was bound");
    if (judged_cycles < MIN_CYCLES)
      unjudged.push_back($sformatf("%0d judged cycles", judged_cycles));

    for (int i = 0; i < bank_path.size(); i++) begin
      name = relative(prefix, bank_path[i]);
      known = 1'b0;
      foreach (bank_shape[s]) begin
        if (shape(name) == bank_shape[s]) begin
          found[s]++;
          known = 1'b1;
        end
      end
      if (!known)
        unjudged.push_back($sformatf("%s is no known memory instance", name));
      else if (bank_owner[i] < 0)
        unjudged.push_back($sformatf("%s is claimed by no unit", name));
      else if (bank_reads[i] == 0)
        unjudged.push_back($sformatf("%s saw no read", name));
      $display("SRAM_ACCESS COUNT %s reads %0d writes %0d read-late flags %0d read-data loads %0d", name,
               bank_reads[i], bank_writes[i], bank_late_flags[i], bank_loads[i]);
    end
    foreach (bank_shape[s])
      if (found[s] != bank_shape_count[s])
        unjudged.push_back($sformatf("%0d of %0d instances %s", found[s], bank_shape_count[s], bank_shape[s]));

    if (unjudged.size() > 0) begin
      line = "SRAM_ACCESS FAIL: cannot judge:";
      foreach (unjudged[i])
        if (i < MAX_LISTED)
          line = {line, (i == 0) ? " " : ", ", shorten(prefix, unjudged[i])};
      if (unjudged.size() > MAX_LISTED)
        line = $sformatf("%s and %0d more", line, unjudged.size() - MAX_LISTED);
    end else if (fault_order.size() > 0) begin
      foreach (fault_order[i]) begin
        key = fault_order[i];
        $display("SRAM_ACCESS FAULT %s: %s, %0d cycles from cycle %0d", relative(prefix, fault_path[key]),
                 fault_rule[key], fault_count[key], fault_first[key]);
        if (!rules.exists(fault_rule[key])) begin
          rules[fault_rule[key]] = "";
          rule_order.push_back(fault_rule[key]);
        end
        rules[fault_rule[key]] = $sformatf("%s%s%s %0d cycles from cycle %0d", rules[fault_rule[key]],
                                           (rules[fault_rule[key]] == "") ? "" : ", ",
                                           relative(prefix, fault_path[key]), fault_count[key], fault_first[key]);
      end
      line = $sformatf("SRAM_ACCESS FAIL: %0d faults", fault_order.size());
      foreach (rule_order[i])
        line = {line, "; ", rule_order[i], ": ", rules[rule_order[i]]};
    end else begin
      line = $sformatf("SRAM_ACCESS PASS: %0d macros on %0d cycles, reads %s %s, %s %s, %s %s, %s %s",
                       bank_path.size(), judged_cycles,
                       bank_shape[0], counts(prefix, 0), bank_shape[1], counts(prefix, 1),
                       bank_shape[2], counts(prefix, 2), bank_shape[3], counts(prefix, 3));
    end
    $display("%s", line);
  end

endmodule
