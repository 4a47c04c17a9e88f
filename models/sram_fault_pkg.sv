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
      if (ends_with(path, {".", stuck_copies[i]})) begin
        return 256'd1;
      end
    end
    return '0;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len()) begin
      return 0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

endpackage
