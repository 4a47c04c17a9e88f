// Nested record assembler testbench scoreboard

package nra_tb_scoreboard_pkg;

  import nra_model_pkg::*;

  function automatic longint line_key(input logic [3:0] stream, input logic [31:0] address);
    return longint'({stream, address});
  endfunction

  function automatic string line_text(input logic [3:0] stream, input logic [31:0] address);
    return $sformatf("stream %0d address 0x%08h", stream, address);
  endfunction

  // Mask of an entry of width bits
  function automatic logic [31:0] entry_mask(input int width);
    return (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
  endfunction

  // Name the first 32-bit word where two lines differ. With zero_width above 0, an entry of that many
  // bits may also read 0 where the model has a value, and only a wrong nonzero entry differs.
  function automatic string line_difference(input line_t expected, input line_t got, input int zero_width = 0);
    if (expected.keep !== got.keep) begin
      return $sformatf("keep expected 0x%032h got 0x%032h", expected.keep, got.keep);
    end
    if (expected.last !== got.last) begin
      return $sformatf("tlast expected %0b got %0b", expected.last, got.last);
    end
    for (int w = 0; w < LINE_BITS / 32; w++) begin
      if (expected.data[32 * w +: 32] !== got.data[32 * w +: 32]) begin
        if (zero_width > 0) begin
          for (int e = 0; e < 32 / zero_width; e++) begin
            logic [31:0] want;
            logic [31:0] seen;
            want = (expected.data[32 * w +: 32] >> (zero_width * e)) & entry_mask(zero_width);
            seen = (got.data[32 * w +: 32] >> (zero_width * e)) & entry_mask(zero_width);
            if (seen !== want && seen !== 32'h0) begin
              return $sformatf("entry %0d (bits %0d:%0d) expected 0x%0h or 0, got 0x%0h", w * 32 / zero_width + e,
                               32 * w + zero_width * (e + 1) - 1, 32 * w + zero_width * e, want, seen);
            end
          end
        end else begin
          return $sformatf("data word %0d (bits %0d:%0d) expected 0x%08h got 0x%08h", w, 32 * w + 31, 32 * w,
                           expected.data[32 * w +: 32], got.data[32 * w +: 32]);
        end
      end
    end
    return "";
  endfunction

  // Count the entries of a values line that read 0 where the model has a nonzero value
  function automatic int zeroed_entries(input line_t expected, input line_t got, input int width);
    int count;
    count = 0;
    for (int e = 0; e < LINE_BITS / width; e++) begin
      logic [31:0] want;
      logic [31:0] seen;
      want = 32'(expected.data >> (width * e)) & entry_mask(width);
      seen = 32'(got.data >> (width * e)) & entry_mask(width);
      if (want != 32'h0 && seen === 32'h0) count++;
    end
    return count;
  endfunction

  // A column as the ingress accepted it, and the lines that came back for it. A column with
  // late_values set had some values sent after a later LEVELS beat, or never, against the producer
  // rules. Its value entries may then read 0 where the model has a value, and its summary must show
  // the model's counts and errors, with error bit 2 also set when any entry reads 0 that way.
  class column_record;
    int tag;
    int lane;
    int index;
    descriptor_t descriptor;
    shape_t shape;
    byte unsigned pairs[$];
    int unsigned values[$];
    bit ended;
    bit closed;
    bit late_values;
    int zeroed;
    column_record two_before;
    line_t expected[longint];
    line_t received[longint];

    function new(input int tag, input int lane, input int index, input descriptor_t descriptor);
      this.tag = tag;
      this.lane = lane;
      this.index = index;
      this.descriptor = descriptor;
      this.shape = decode(descriptor);
      ended = 0;
      closed = 0;
      late_values = 0;
      zeroed = 0;
      two_before = null;
    endfunction

    function void add_levels(input logic [1023:0] data, input int bytes);
      for (int i = 0; i < bytes; i++) pairs.push_back(data[8 * i +: 8]);
    endfunction

    // Take whole values only, at the width copied at START
    function void add_values(input logic [1023:0] data, input int bytes);
      int count;
      count = bytes / (shape.width / 8);
      for (int i = 0; i < count; i++) begin
        case (shape.width)
          8: values.push_back(32'(data[8 * i +: 8]));
          16: values.push_back(32'(data[16 * i +: 16]));
          default: values.push_back(data[32 * i +: 32]);
        endcase
      end
    endfunction

    function void finish();
      line_t lines[$];
      summary_t summary;
      build_column(descriptor, pairs, values, lines, summary);
      foreach (lines[i]) expected[line_key(lines[i].stream, lines[i].address)] = lines[i];
      ended = 1;
    endfunction

    // Compare what came back with the model, one message a miss
    function int compare(ref string misses[$]);
      int compared;
      compared = 0;

      // count the value entries that read 0 before the summary is judged
      zeroed = 0;
      if (late_values) begin
        foreach (expected[key]) begin
          if (expected[key].stream == 4'd0 && received.exists(key)) begin
            zeroed += zeroed_entries(expected[key], received[key], shape.width);
          end
        end
      end
      foreach (expected[key]) begin
        if (!received.exists(key)) begin
          misses.push_back($sformatf("tag %0d: missing line %s", tag,
                                     line_text(expected[key].stream, expected[key].address)));
        end else begin
          string difference;
          int zero_width;
          line_t want;
          want = expected[key];
          if (late_values && zeroed > 0 && want.stream == 4'(SUMMARY_STREAM)) want.data[130] = 1'b1;
          zero_width = (late_values && want.stream == 4'd0) ? shape.width : 0;
          difference = line_difference(want, received[key], zero_width);
          if (difference != "") begin
            misses.push_back($sformatf("tag %0d: %s: %s", tag, line_text(want.stream, want.address), difference));
          end
          compared++;
        end
      end
      foreach (received[key]) begin
        if (!expected.exists(key)) begin
          misses.push_back($sformatf("tag %0d: extra line %s", tag,
                                     line_text(received[key].stream, received[key].address)));
        end
      end
      return compared;
    endfunction
  endclass

endpackage
