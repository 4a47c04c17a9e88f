// Memory fault injection for the behavioural models

package sram_fault_pkg;

  // instance paths below the design's top (u_lane2.u_front.u_dense1.u_macro)
  // of the copies that get a stuck-at-1 bit
  string stuck_copies[$];

  // bit 0 of word 3 reads as 1 in the chosen copies
  function automatic logic [255:0] stuck_mask(input string path, input int address);
    if (address != 3) begin
      return '0;
    end
    foreach (stuck_copies[i]) begin
      if (path_matches(path, stuck_copies[i])) begin
        return 256'd1;
      end
    end
    return '0;
  endfunction

  // A flattened netlist names each instance by its module path with a prefix
  // (u_u_lane2 for u_lane2, u_u_desc.u_macro for u_desc.u_macro), so each
  // level of the copy's path must end the matching level of the model's.
  function automatic bit path_matches(input string path, input string copy);
    string actual[$];
    string wanted[$];
    split_path(path, actual);
    split_path(copy, wanted);
    if (wanted.size() > actual.size()) begin
      return 0;
    end
    foreach (wanted[i]) begin
      if (!ends_level(actual[actual.size() - wanted.size() + i], wanted[i])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Split at the dots, dropping escapes and the spaces that end them
  function automatic void split_path(input string path, ref string levels[$]);
    string level;
    level = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        levels.push_back(level);
        level = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        level = {level, string'(path[i])};
      end
    end
    levels.push_back(level);
  endfunction

  function automatic bit ends_level(input string level, input string wanted);
    if (level == wanted) begin
      return 1;
    end
    if (wanted.len() + 1 > level.len()) begin
      return 0;
    end
    return level.substr(level.len() - wanted.len() - 1, level.len() - 1) == {"_", wanted};
  endfunction

endpackage
