package hier_names_pkg;

  function automatic string parent(input string path);
    int cut;
    cut = path.len() - 1;
    while (cut > 0 && path[cut] != ".")
      cut--;
    return path.substr(0, cut - 1);
  endfunction

  // the name with every generate index replaced by *
  function automatic string shape(input string name);
    string result;
    bit in_index;
    result = "";
    in_index = 1'b0;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "[") begin
        in_index = 1'b1;
        result = {result, "[*"};
      end else if (name[i] == "]") begin
        in_index = 1'b0;
        result = {result, "]"};
      end else if (!in_index) begin
        result = {result, string'(name[i])};
      end
    end
    return result;
  endfunction

endpackage
