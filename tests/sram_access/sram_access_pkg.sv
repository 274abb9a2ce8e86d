package sram_access_pkg;

  // Set by sram_access_report at the first falling clk edge after the core
  // reset ends, with a nonblocking write, so that every sampler of that edge
  // sees the same value.
  bit judging = 1'b0;
  int unsigned cycle = 0;

  // every memory wrapper of nbu, matched with generate indices as [*]; the
  // number of instances of each is a parameter of sram_access_report, since
  // F0 has four accumulator banks where the others have eight
  string bank_shape [] = '{
    "u_row_buf.g_bank[*].u_bank",
    "u_gamma_buf.g_bank[*].u_bank",
    "u_grad_acc.g_bank[*].u_bank",
    "u_scale.g_history[*].u_bank"
  };

  // one entry a wrapper, written by its sram_access_bank at the falling edge
  // and read by the unit's sram_access_unit at the next rising edge
  string bank_path [$];
  bit bank_read_strobe [$];
  bit bank_write_strobe [$];
  int bank_owner [$];
  int unsigned bank_reads [$];
  int unsigned bank_writes [$];
  int unsigned bank_late_flags [$];
  int unsigned bank_loads [$];

  // faults by instance and rule, with the cycle of the first
  int unsigned fault_count [string];
  int unsigned fault_first [string];
  string fault_path [string];
  string fault_rule [string];
  string fault_order [$];

  // reasons why the run cannot be judged
  string unjudged [$];

  function automatic int add_bank(input string path);
    bank_path.push_back(path);
    bank_read_strobe.push_back(1'b0);
    bank_write_strobe.push_back(1'b0);
    bank_owner.push_back(-1);
    bank_reads.push_back(0);
    bank_writes.push_back(0);
    bank_late_flags.push_back(0);
    bank_loads.push_back(0);
    return bank_path.size() - 1;
  endfunction

  function automatic void fault(input string path, input string rule);
    string key;
    key = {path, ": ", rule};
    if (!fault_count.exists(key)) begin
      fault_count[key] = 0;
      fault_first[key] = cycle;
      fault_path[key] = path;
      fault_rule[key] = rule;
      fault_order.push_back(key);
    end
    fault_count[key]++;
  endfunction

  // the first generate index of a name, or -1
  function automatic int first_index(input string name);
    int value;
    int i;
    i = 0;
    while (i < name.len() && name[i] != "[")
      i++;
    if (i >= name.len() - 1)
      return -1;
    i++;
    value = 0;
    while (i < name.len() && name[i] >= "0" && name[i] <= "9") begin
      value = value * 10 + (name[i] - "0");
      i++;
    end
    return (i < name.len() && name[i] == "]") ? value : -1;
  endfunction

endpackage
