module sram_access_unit #(
  parameter int BANKS = 4,
  parameter string SCOPE = "g_bank",
  parameter bit FIXED_MAP = 1'b0
) (
  input logic        clk,
  input logic        read_request,
  input logic [11:0] read_word,
  input logic [1:0]  read_words,
  input logic        write_request,
  input logic [11:0] write_word,
  input logic [1:0]  write_words
);

  import hier_names_pkg::*;
  import sram_access_pkg::*;

  localparam int NONE = -1;

  string path;
  int bank_index [BANKS];
  bit resolved = 1'b0;
  bit complete = 1'b0;

  // bank of each word: word mod BANKS, or the bank of its first access
  int holder [4096];

  initial begin
    path = parent($sformatf("%m"));
    foreach (bank_index[b])
      bank_index[b] = NONE;
    foreach (holder[w])
      holder[w] = NONE;
  end

  // claim the wrappers below this unit by the shape of their names
  function automatic void resolve();
    string prefix;
    string rest;
    int b;
    prefix = {path, "."};
    for (int i = 0; i < bank_path.size(); i++) begin
      if (bank_path[i].len() <= prefix.len() || bank_path[i].substr(0, prefix.len() - 1) != prefix)
        continue;
      rest = bank_path[i].substr(prefix.len(), bank_path[i].len() - 1);
      if (shape(rest) != {SCOPE, "[*].u_bank"})
        continue;
      b = first_index(rest);
      if (b < 0 || b >= BANKS || bank_index[b] != NONE) begin
        unjudged.push_back($sformatf("%s is not one of %0d banks", bank_path[i], BANKS));
        continue;
      end
      bank_index[b] = i;
      bank_owner[i] = 1;
    end
    complete = 1'b1;
    foreach (bank_index[b]) begin
      if (bank_index[b] == NONE) begin
        unjudged.push_back($sformatf("no bank %s.%s[%0d].u_bank", path, SCOPE, b));
        complete = 1'b0;
      end
    end
    resolved = 1'b1;
  endfunction

  function automatic int bank_of(input int word);
    return FIXED_MAP ? word % BANKS : holder[word];
  endfunction

  // Match each strobing bank to a requested word that lies in it, then, with
  // learned placement, to a word not yet placed. A single access places its
  // word in the bank that served it.
  function automatic void judge(input string kind, input bit request, input int first, input int count,
                                input bit strobe [BANKS]);
    int words [2];
    bit taken [2];
    bit matched [BANKS];
    int strobes;
    int only_bank;

    strobes = 0;
    for (int b = 0; b < BANKS; b++) begin
      matched[b] = 1'b0;
      if (strobe[b]) begin
        strobes++;
        only_bank = b;
      end
    end
    if (strobes == 0)
      return;

    if (!request) begin
      for (int b = 0; b < BANKS; b++)
        if (strobe[b])
          fault(bank_path[bank_index[b]], $sformatf("%s strobe with no %s request of the unit", kind, kind));
      return;
    end

    for (int i = 0; i < 2; i++) begin
      words[i] = (first + i) % 4096;
      taken[i] = i >= count;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 2; i++) begin
        if (strobe[b] && !matched[b] && !taken[i] && bank_of(words[i]) == b) begin
          matched[b] = 1'b1;
          taken[i] = 1'b1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 2; i++) begin
        if (strobe[b] && !matched[b] && !taken[i] && bank_of(words[i]) == NONE) begin
          matched[b] = 1'b1;
          taken[i] = 1'b1;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (strobe[b] && !matched[b]) begin
        if (strobes > count)
          fault(bank_path[bank_index[b]], $sformatf("one of %0d banks strobed for %0d %s word%s", strobes, count,
                                                    kind, (count == 1) ? "" : "s"));
        else
          fault(bank_path[bank_index[b]], $sformatf("%s strobe for a word of another bank", kind));
      end
    end

    if (!FIXED_MAP && count == 1 && strobes == 1 && holder[words[0]] == NONE)
      holder[words[0]] = only_bank;
  endfunction

  // requests of the last two falling edges
  bit read_before = 1'b0;
  int read_first_before = 0;
  int read_count_before = 0;
  bit write_before = 1'b0;
  int write_first_before = 0;
  int write_count_before = 0;
  bit read_now = 1'b0;
  int read_first_now = 0;
  int read_count_now = 0;
  bit write_now = 1'b0;
  int write_first_now = 0;
  int write_count_now = 0;

  always @(negedge clk) begin
    read_before = read_now;
    read_first_before = read_first_now;
    read_count_before = read_count_now;
    write_before = write_now;
    write_first_before = write_first_now;
    write_count_before = write_count_now;

    if (judging) begin
      if ($isunknown({read_request, write_request}))
        fault(path, "unknown read or write request");
      if (read_request === 1'b1 && $isunknown({read_word, read_words}))
        fault(path, "unknown read word");
      if (write_request === 1'b1 && $isunknown({write_word, write_words}))
        fault(path, "unknown write word");
    end

    read_now = read_request === 1'b1;
    read_first_now = read_now ? int'(read_word) : 0;
    read_count_now = read_now ? int'(read_words) : 0;
    write_now = write_request === 1'b1;
    write_first_now = write_now ? int'(write_word) : 0;
    write_count_now = write_now ? int'(write_words) : 0;
  end

  // Strobes sampled at the last falling edge act at this rising edge and
  // belong to the requests of the falling edge before.
  always @(posedge clk) begin
    bit read_strobe [BANKS];
    bit write_strobe [BANKS];

    if (!resolved)
      resolve();
    if (judging && complete) begin
      for (int b = 0; b < BANKS; b++) begin
        read_strobe[b] = bank_read_strobe[bank_index[b]];
        write_strobe[b] = bank_write_strobe[bank_index[b]];
      end
      judge("read", read_before, read_first_before, read_count_before, read_strobe);
      judge("write", write_before, write_first_before, write_count_before, write_strobe);
    end
  end

endmodule
