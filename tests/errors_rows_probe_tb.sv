// Probe of two error rows

module errors_rows_probe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nra_model_pkg::*;
  import nra_tb_stimulus_pkg::*;
  import nra_tb_scoreboard_pkg::*;

  localparam int PROBE_INDEX = 4;
  localparam int CLEAN_INDEX = 5;
  localparam int CLEAN_PAIRS = 100;
  localparam int LIST_LIMIT = 16;

  // A case that has not sent both summaries this many cycles after its
  // beats were queued counts as a hang
  localparam longint HANG_BOUND = 40000;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;

  // ingress
  logic [1023:0] s_axis_tdata = '0;
  logic [127:0] s_axis_tkeep = '0;
  logic [1:0] s_axis_tdest = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // egress
  logic [1023:0] m_axis_tdata;
  logic [127:0] m_axis_tkeep;
  logic [31:0] m_axis_tuser;
  logic [3:0] m_axis_tid;
  logic [7:0] m_axis_tdest;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  // test port
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  nra dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One column sent by the probe, with the lines that came back for it
  class probe_column;
    string label;
    int tag;
    int lane;
    bit clean;
    bit verbose;
    descriptor_t descriptor;
    shape_t shape;
    byte unsigned pairs[$];
    int unsigned values[$];

    // index of the value sent for each valid leaf, -1 for none; empty when in order
    int intended[$];
    int beat_count;
    longint start_cycle = -1;
    longint end_cycle = -1;
    longint summary_cycle = -1;
    longint last_levels_cycle = -1;
    line_t lines[$];
    longint line_cycles[$];
    bit done = 0;

    function new(input string label, input int tag, input int lane, input bit clean,
                 input descriptor_t descriptor);
      this.label = label;
      this.tag = tag;
      this.lane = lane;
      this.clean = clean;
      this.descriptor = descriptor;
      shape = decode(descriptor);
    endfunction
  endclass

  typedef struct {
    beat_t beat;
    int tag;
    string name;
  } probe_beat_t;

  // Outcome of one probe column
  typedef struct {
    int valid_leaves;
    int own;
    int zero;
    int zero_own;
    int unsent_zero;
    int other;
    int in_place;
    int missing;
    logic [3:0] errors;
    logic [3:0] model_errors;
    bit completed;
  } outcome_t;

  // Bench state
  longint cycle = 0;
  int checks = 0;
  int failures = 0;
  int hangs = 0;
  traffic stimulus;
  probe_beat_t ingress[$];
  bit holding = 0;
  probe_beat_t current;
  int idle_before = 0;
  int stall_cycles = 0;
  int group_count = 0;
  string group_name = "";
  longint group_first = -1;
  longint group_last = -1;
  probe_column by_tag[int];
  bit dead[int];
  longint grace_until = -1;
  int next_tag = 1;
  string only = "";
  bit withhold_end = 0;

  // Generate clk at 889 ps and tck at 20 ns
  initial forever begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #3.7;
    forever #10 tck = !tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > 0 && cycle % 5000 == 0) begin
      $display("progress: cycle %0d, %0d beats queued, %0d checks, %0d failures", cycle, ingress.size(),
               checks, failures);
    end
  end

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Ingress driver

  function automatic void flush_group();
    if (group_count > 0) begin
      $display("  cycles %0d to %0d: %0d %s beats accepted", group_first, group_last, group_count, group_name);
    end
    group_count = 0;
  endfunction

  // Print an accepted beat, or fold it into a run of beats of the same kind
  function automatic void report_beat(input probe_beat_t entry, input probe_column column, input int idle);
    string kind;
    case (entry.beat.kind)
      BEAT_CONFIG: kind = "CONFIG";
      BEAT_START: kind = "START";
      BEAT_LEVELS: kind = "LEVELS";
      BEAT_VALUES: kind = "VALUES";
      BEAT_END: kind = "END";
      default: kind = "reserved";
    endcase
    if (column == null) return;
    if (column.verbose) begin
      $display("  cycle %0d (START + %0d): lane %0d %s accepted, %0d idle cycles before it, %0d cycles waiting on tready",
               cycle, cycle - column.start_cycle, column.lane, entry.name, idle, stall_cycles);
      return;
    end
    if (column.clean) return;
    if (entry.beat.kind == BEAT_START || entry.beat.kind == BEAT_END) begin
      flush_group();
      $display("  cycle %0d: lane %0d %s accepted", cycle, column.lane, kind);
    end else if (group_count > 0 && group_name == kind) begin
      group_count++;
      group_last = cycle;
    end else begin
      flush_group();
      group_name = kind;
      group_count = 1;
      group_first = cycle;
      group_last = cycle;
    end
  endfunction

  function automatic void accept_beat(input probe_beat_t entry, input int idle);
    probe_column column;
    column = by_tag.exists(entry.tag) ? by_tag[entry.tag] : null;
    if (column != null) begin
      case (entry.beat.kind)
        BEAT_START: column.start_cycle = cycle;
        BEAT_LEVELS: column.last_levels_cycle = cycle;
        BEAT_END: column.end_cycle = cycle;
        default: ;
      endcase
    end
    report_beat(entry, column, idle);
    stall_cycles = 0;
  endfunction

  // Drive s_axis from the queue; a beat with a pause waits that many idle
  // cycles after the beat before it was accepted
  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) stall_cycles++;
    if (holding && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accept_beat(current, idle_before);
      holding = 0;
      idle_before = 0;
    end
    if (rst_n !== 1'b1) begin
      ingress.delete();
      holding = 0;
      idle_before = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!holding && ingress.size() > 0 && idle_before >= ingress[0].beat.pause) begin
      current = ingress.pop_front();
      s_axis_tdata <= current.beat.data;
      s_axis_tkeep <= current.beat.keep;
      s_axis_tdest <= current.beat.dest;
      s_axis_tuser <= current.beat.kind;
      s_axis_tlast <= current.beat.last;
      s_axis_tvalid <= 1'b1;
      holding = 1;
    end else if (!holding) begin
      idle_before++;
      s_axis_tvalid <= 1'b0;
    end
  end

  // Egress monitor
  always @(posedge clk) begin
    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      int tag;
      line_t line;
      tag = int'(m_axis_tdest);
      line.stream = m_axis_tid;
      line.address = m_axis_tuser;
      line.data = m_axis_tdata;
      line.keep = m_axis_tkeep;
      line.last = m_axis_tlast;
      if (by_tag.exists(tag)) begin
        probe_column column;
        column = by_tag[tag];
        check(!column.done, $sformatf("tag %0d: %s after the summary", tag, line_text(line.stream, line.address)));
        column.lines.push_back(line);
        column.line_cycles.push_back(cycle);
        if (line.last) begin
          column.done = 1;
          column.summary_cycle = cycle;
          $display("  cycle %0d: tag %0d (%s) sent its summary, %0d lines", cycle, tag, column.label,
                   column.lines.size());
        end
      end else if (!(dead.exists(tag) && cycle <= grace_until)) begin
        check(0, $sformatf("tag %0d: %s, and no column has this tag", tag, line_text(line.stream, line.address)));
      end
    end
  end

  // Beat builders

  function automatic void push(input beat_t beat, input int tag, input string name, input int pause = 0);
    probe_beat_t entry;
    entry.beat = beat;
    entry.beat.pause = pause;
    entry.tag = tag;
    entry.name = name;
    ingress.push_back(entry);
  endfunction

  function automatic void push_config(input int index, input descriptor_t descriptor);
    push(beat_maker::config_beat(stimulus.rng, 0, index, descriptor), -1, $sformatf("CONFIG %0d", index));
  endfunction

  // Send values in full VALUES beats, the first after a pause
  function automatic int push_values(input probe_column column, input int first, input int count,
                                     input int pause, input string name);
    int most;
    int beats;
    most = 128 / (column.shape.width / 8);
    beats = 0;
    while (count > 0) begin
      int size;
      size = (count > most) ? most : count;
      push(beat_maker::values_beat(stimulus.rng, 0, column.lane, column.shape.width, column.values, first, size, 0),
           column.tag, $sformatf("VALUES %s, values %0d to %0d", name, first, first + size - 1),
           (beats == 0) ? pause : 0);
      first += size;
      count -= size;
      beats++;
    end
    return beats;
  endfunction

  function automatic int valid_in(input probe_column column, input int first, input int count);
    int leaves;
    leaves = 0;
    for (int i = first; i < first + count; i++) if (takes_value(column.shape, column.pairs[i])) leaves++;
    return leaves;
  endfunction

  // Valid leaves spread evenly over a beat of 128 pairs, at its front or at its back
  function automatic void add_leaves(ref byte unsigned pairs[$], input int leaves, input string layout);
    for (int i = 0; i < 128; i++) begin
      bit valid;
      if (layout == "front") valid = i < leaves;
      else if (layout == "back") valid = i >= 128 - leaves;
      else valid = ((i + 1) * leaves / 128) != (i * leaves / 128);
      pairs.push_back(valid ? 8'h01 : 8'h00);
    end
  endfunction

  // Nonzero values, distinct at every width for the first 128
  function automatic void add_values(ref int unsigned values[$], input int count, input bit zero);
    for (int i = 0; i < count; i++) values.push_back(zero ? 32'h0 : (32'hC000_0001 | (32'(i) << 1)));
  endfunction

  function automatic probe_column new_column(input string label, input int lane, input bit clean,
                                             input descriptor_t descriptor);
    probe_column column;
    column = new(label, next_tag, lane, clean, descriptor);
    next_tag = (next_tag % 250) + 1;
    by_tag[column.tag] = column;
    dead.delete(column.tag);
    return column;
  endfunction

  // Queue a column within the producer rules on another lane
  function automatic probe_column queue_clean(input int lane, input int width_code, input logic [31:0] region);
    probe_column column;
    record_source source;
    beat_t beats[$];
    descriptor_t descriptor;
    descriptor = stimulus.nested(2, width_code, region);
    push_config(CLEAN_INDEX, descriptor);
    column = new_column("clean column", lane, 1, descriptor);
    source = stimulus.random_source();
    source.shape = column.shape;
    source.emit_pairs(CLEAN_PAIRS, column.pairs, column.values);
    beat_maker::column_beats(stimulus.rng, stimulus.full_pages(), lane, CLEAN_INDEX, column.tag, column.shape,
                             column.pairs, column.values, beats);
    foreach (beats[i]) push(beats[i], column.tag, "clean");
    column.beat_count = beats.size();
    return column;
  endfunction

  // Analysis

  // Compare a column with the model: every line but the values exactly, the
  // values leaf by leaf, and the summary's counts
  function automatic outcome_t judge(input probe_column column);
    outcome_t outcome;
    line_t expected[$];
    summary_t summary;
    line_t by_key[longint];
    longint cycle_of[longint];
    int unsigned seen_value[int];
    bit seen[int];
    int taken[$];
    int index_of[int unsigned];
    bit unique_values;
    int per_line;
    int slot;
    int leaf;
    int leaf_of_slot[int];
    logic [31:0] mask;

    build_column(column.descriptor, column.pairs, column.values, expected, summary);
    outcome = '{default: 0};
    outcome.model_errors = summary.errors;
    outcome.completed = column.done;
    mask = entry_mask(column.shape.width);
    per_line = LINE_BITS / column.shape.width;

    // number the slots and valid leaves
    slot = 0;
    leaf = 0;
    foreach (column.pairs[p]) begin
      int d;
      d = clamped_def(column.shape, column.pairs[p]);
      if (column.shape.depths == 0 || d >= column.shape.def_elem[column.shape.depths]) begin
        if (takes_value(column.shape, column.pairs[p])) begin
          leaf_of_slot[slot] = leaf;
          leaf++;
        end
        slot++;
      end
    end
    outcome.valid_leaves = leaf;
    if (column.intended.size() == 0) begin
      for (int l = 0; l < leaf; l++) column.intended.push_back((l < column.values.size()) ? l : -1);
    end

    // map values to their index where the masked values are distinct
    unique_values = 1;
    foreach (column.values[i]) begin
      int unsigned value;
      value = column.values[i] & mask;
      if (value == 0 || index_of.exists(value)) unique_values = 0;
      index_of[value] = i;
    end

    // file the lines
    foreach (column.lines[i]) begin
      longint key;
      key = line_key(column.lines[i].stream, column.lines[i].address);
      check(!by_key.exists(key), $sformatf("%s: %s sent twice", column.label,
                                           line_text(column.lines[i].stream, column.lines[i].address)));
      by_key[key] = column.lines[i];
      cycle_of[key] = column.line_cycles[i];
    end
    check(column.lines.size() == expected.size(),
          $sformatf("%s: %0d lines, the model gives %0d", column.label, column.lines.size(), expected.size()));

    // print every line, values stream with its leaves
    foreach (expected[i]) begin
      longint key;
      line_t got;
      string text;
      key = line_key(expected[i].stream, expected[i].address);
      if (!by_key.exists(key)) begin
        check(0, $sformatf("%s: %s missing", column.label, line_text(expected[i].stream, expected[i].address)));
        continue;
      end
      got = by_key[key];
      text = $sformatf("    cycle %0d: stream %0d address 0x%08h keep %0d bytes", cycle_of[key], got.stream,
                       got.address, $countones(got.keep));
      if (got.stream == 4'd0) begin
        int first;
        int valid;
        int own;
        int zero;
        int zero_own;
        int unsent_zero;
        int other;
        string zero_list;
        string other_list;
        check(got.keep === expected[i].keep && got.last === expected[i].last,
              $sformatf("%s: values line 0x%08h keep or tlast differs", column.label, got.address));
        first = int'(got.address - column.shape.base[0]) * per_line;
        valid = 0;
        own = 0;
        zero = 0;
        zero_own = 0;
        unsent_zero = 0;
        other = 0;
        zero_list = "";
        other_list = "";
        for (int e = 0; e < per_line; e++) begin
          logic [31:0] want;
          logic [31:0] read;
          bit sent;
          read = 32'(got.data >> (column.shape.width * e)) & mask;
          if (!leaf_of_slot.exists(first + e)) begin
            check(read === 32'h0, $sformatf("%s: null or absent slot %0d reads 0x%0h", column.label, first + e, read));
            continue;
          end
          valid++;
          leaf = leaf_of_slot[first + e];
          seen[leaf] = 1;
          seen_value[leaf] = read;
          sent = column.intended[leaf] >= 0;
          want = sent ? (column.values[column.intended[leaf]] & mask) : 32'h0;
          if (!sent && read === 32'h0) begin
            unsent_zero++;
          end else if (read === 32'h0 && want == 32'h0) begin
            zero_own++;
          end else if (read === want) begin
            own++;
          end else if (read === 32'h0) begin
            zero++;
            if (zero <= LIST_LIMIT) zero_list = {zero_list, $sformatf(" %0d", leaf)};
          end else begin
            other++;
            if (other <= LIST_LIMIT) other_list = {other_list, $sformatf(" %0d", leaf)};
          end
        end
        text = {text, $sformatf(", leaves %0d valid: %0d own value, %0d read 0, %0d other value", valid, own, zero,
                                other)};
        if (zero_own > 0) text = {text, $sformatf(", %0d read 0 where their own value is 0", zero_own)};
        if (unsent_zero > 0) text = {text, $sformatf(", %0d read 0 and had no value sent", unsent_zero)};
        if (zero > 0 && zero <= LIST_LIMIT) text = {text, ", 0 at leaves", zero_list};
        if (other > 0 && other <= LIST_LIMIT) text = {text, ", other at leaves", other_list};
        outcome.own += own;
        outcome.zero += zero;
        outcome.zero_own += zero_own;
        outcome.unsent_zero += unsent_zero;
        outcome.other += other;
      end else if (got.stream == 4'(SUMMARY_STREAM)) begin
        logic [3:0] errors;
        errors = got.data[131:128];
        outcome.errors = errors;
        text = {text, $sformatf(", summary: pairs %0d, slots %0d, valid leaves %0d, values received %0d, errors %04b",
                                got.data[31:0], got.data[63:32], got.data[95:64], got.data[127:96], errors)};
        text = {text, $sformatf(" (model %0d, %0d, %0d, %0d, %04b)", summary.pairs, summary.slots,
                                summary.valid_leaves, summary.values_received, summary.errors)};
        check(got.data[127:0] === expected[i].data[127:0] && got.data[1023:132] === '0 &&
              got.keep === expected[i].keep && got.last === 1'b1,
              $sformatf("%s: summary counts differ from the model", column.label));
        if (column.clean) check(errors === summary.errors, $sformatf("%s: summary errors %04b, model %04b",
                                                                     column.label, errors, summary.errors));
      end else begin
        string difference;
        difference = line_difference(expected[i], got);
        text = {text, pick(difference == "", ", as the model", {", differs: ", difference})};
        check(difference == "", $sformatf("%s: %s %s", column.label, line_text(got.stream, got.address),
                                          difference));
      end
      if (!column.clean) $display("%s", text);
    end
    outcome.missing = outcome.valid_leaves - seen.num();
    check(outcome.missing == 0, $sformatf("%s: %0d valid leaves on no line", column.label, outcome.missing));
    if (column.clean) begin
      check(outcome.zero == 0 && outcome.other == 0,
            $sformatf("%s: %0d leaves read 0 and %0d another value", column.label, outcome.zero, outcome.other));
      return outcome;
    end

    // print runs of leaves by the value they took
    if (unique_values && seen.num() > 0) begin
      int run_first;
      int run_shift;
      bit run_zero;
      $display("    leaves by the value taken (value n is the n-th sent, from 0):");
      foreach (seen_value[l]) begin
        if (seen_value[l] != 0 && index_of.exists(seen_value[l]) && index_of[seen_value[l]] == l) outcome.in_place++;
      end
      run_first = 0;
      for (int l = 0; l <= outcome.valid_leaves; l++) begin
        bit is_zero;
        int shift;
        bit ends;
        if (l < outcome.valid_leaves) begin
          is_zero = seen.exists(l) && seen_value[l] == 0;
          shift = (seen.exists(l) && index_of.exists(seen_value[l])) ? index_of[seen_value[l]] - l : 1 << 30;
        end
        ends = (l == outcome.valid_leaves) || (l > run_first && (is_zero != run_zero || (!is_zero && shift != run_shift)));
        if (ends) begin
          if (run_zero) begin
            $display("      leaves %0d to %0d: 0", run_first, l - 1);
          end else if (run_shift == (1 << 30)) begin
            $display("      leaves %0d to %0d: a value not sent", run_first, l - 1);
          end else begin
            $display("      leaves %0d to %0d: values %0d to %0d", run_first, l - 1, run_first + run_shift,
                     l - 1 + run_shift);
          end
          run_first = l;
        end
        if (l == run_first) begin
          run_zero = is_zero;
          run_shift = shift;
        end
      end
    end
    return outcome;
  endfunction

  // Core reset, to free the block after a hang
  task automatic core_reset();
    foreach (by_tag[tag]) dead[tag] = 1;
    by_tag.delete();
    flush_group();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    grace_until = cycle + 10;
    repeat (10) @(posedge clk);
  endtask

  // Run one case: a probe column on its lane, a clean column behind its END
  task automatic run_case(input probe_column column, input probe_column clean, output outcome_t outcome,
                          output bit finished);
    longint from;
    outcome_t clean_outcome;
    from = cycle;
    finished = 0;
    forever begin
      @(posedge clk);
      if (column.done && clean.done && ingress.size() == 0 && !holding) begin
        finished = 1;
        break;
      end
      if (cycle - from > HANG_BOUND) break;
    end
    flush_group();
    if (!finished) begin
      hangs++;
      check(0, $sformatf("%s: no completion within %0d cycles: probe column %s (END %s), clean column %s, %0d beats not accepted, s_axis_tvalid %b tready %b",
                         column.label, HANG_BOUND, pick(column.done, "done", "without summary"),
                         pick(column.end_cycle >= 0, "accepted", "not accepted"), pick(clean.done, "done", "without summary"),
                         ingress.size() + holding, s_axis_tvalid, s_axis_tready));
      outcome = '{default: 0};
      $display("  core reset to free the block at cycle %0d", cycle);
      core_reset();
      return;
    end

    // wait for stray lines, then judge both columns
    repeat (50) @(posedge clk);
    $display("  %s: START at cycle %0d, END at %0d, summary at %0d (%0d cycles after END); clean column on lane %0d, summary at %0d",
             column.label, column.start_cycle, column.end_cycle, column.summary_cycle,
             column.summary_cycle - column.end_cycle, clean.lane, clean.summary_cycle);
    outcome = judge(column);
    clean_outcome = judge(clean);
    $display("  clean column on lane %0d: %0d lines, %s", clean.lane, clean.lines.size(),
             pick(clean_outcome.errors == 4'b0, "errors 0000", "errors set"));
    by_tag.delete(column.tag);
    by_tag.delete(clean.tag);
  endtask

  function automatic void report_outcome(input string label, input outcome_t outcome);
    $display("RESULT %s: %0d valid leaves, %0d own value, %0d read 0, %0d read 0 with own value 0, %0d read 0 with no value sent, %0d other value, %0d the value sent at their position; errors %04b (model from the values sent %04b)",
             label, outcome.valid_leaves, outcome.own, outcome.zero, outcome.zero_own, outcome.unsent_zero,
             outcome.other, outcome.in_place, outcome.errors, outcome.model_errors);
  endfunction

  // Case 1: the values of LEVELS beat 0 follow LEVELS beats 1 to later, or never come
  task automatic late_case(input string label, input int lane, input int clean_lane, input int width_code,
                           input int first_leaves, input string layout, input int later, input int later_leaves,
                           input int pause, input bit unsent, output outcome_t outcome);
    probe_column column;
    probe_column clean;
    descriptor_t descriptor;
    logic [31:0] region;
    int first_values;
    int total;
    int sent_from;
    bit finished;
    region = 32'h2000_0000 + 32'h0010_0000 * next_tag;
    descriptor = stimulus.flat(1, width_code, region);
    push_config(PROBE_INDEX, descriptor);
    column = new_column(label, lane, 0, descriptor);
    column.verbose = 1;
    add_leaves(column.pairs, first_leaves, layout);
    for (int b = 1; b <= later; b++) add_leaves(column.pairs, later_leaves, "spread");
    first_values = valid_in(column, 0, 128);
    total = valid_in(column, 0, column.pairs.size());
    add_values(column.values, total, 0);

    // values of beat 0 never sent: the column holds only the later beats' values
    sent_from = 0;
    if (unsent) begin
      repeat (first_values) void'(column.values.pop_front());
      sent_from = first_values;
      for (int l = 0; l < total; l++) column.intended.push_back((l < first_values) ? -1 : l - first_values);
    end
    $display("case %s: lane %0d, flat column (D = 1), %0d-bit values, tag %0d", label, lane,
             column.shape.width, column.tag);
    $display("  beats: START, LEVELS 0 of 128 pairs with %0d valid leaves (%s), %0d later LEVELS beats of 128 pairs with %0d valid leaves each, then %s after %0d idle cycles, then END",
             first_values, layout, later, later_leaves,
             pick(unsent, "only the later beats' values", "the values of beat 0 and then of the later beats"), pause);
    push(beat_maker::start_beat(stimulus.rng, 0, lane, PROBE_INDEX, column.tag), column.tag, "START");
    for (int b = 0; b <= later; b++) begin
      push(beat_maker::levels_beat(stimulus.rng, 0, lane, column.pairs, 128 * b, 128), column.tag,
           $sformatf("LEVELS %0d (%0d valid leaves)", b, valid_in(column, 128 * b, 128)));
    end
    if (!unsent) void'(push_values(column, 0, first_values, pause, "of beat 0"));
    if (total > first_values) begin
      void'(push_values(column, first_values - sent_from, total - first_values, unsent ? pause : 0,
                        "of the later beats"));
    end
    if (!withhold_end) begin
      push(beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, lane), column.tag, "END");
    end else begin
      $display("  END withheld");
      withhold_end = 0;
    end
    clean = queue_clean(clean_lane, width_code, region + 32'h0008_0000);
    run_case(column, clean, outcome, finished);
    if (finished) report_outcome(label, outcome);
  endtask

  // Case 2: one LEVELS beat, more values than dense staging holds, then more LEVELS beats
  task automatic ahead_case(input string label, input int lane, input int clean_lane, input int width_code,
                            input int ahead, input int later, input bit zero, output outcome_t outcome);
    probe_column column;
    probe_column clean;
    descriptor_t descriptor;
    logic [31:0] region;
    bit finished;
    int beats;
    region = 32'h3000_0000 + 32'h0010_0000 * next_tag;
    descriptor = stimulus.flat(1, width_code, region);
    push_config(PROBE_INDEX, descriptor);
    column = new_column(label, lane, 0, descriptor);
    repeat ((1 + later) * 128) column.pairs.push_back(8'h01);
    if (zero) begin
      repeat (ahead) column.values.push_back(32'h0);
    end else begin
      for (int i = 0; i < ahead; i++) column.values.push_back(32'(i + 1));
    end
    $display("case %s: lane %0d, flat column (D = 1), %0d-bit values, tag %0d", label, lane, column.shape.width,
             column.tag);
    $display("  beats: START, LEVELS of 128 valid leaves, %0d values (%s), %0d LEVELS beats of 128 valid leaves, END",
             ahead, pick(zero, "all 0", "value n is n + 1"), later);
    push(beat_maker::start_beat(stimulus.rng, 0, lane, PROBE_INDEX, column.tag), column.tag, "START");
    push(beat_maker::levels_beat(stimulus.rng, 0, lane, column.pairs, 0, 128), column.tag, "LEVELS");
    beats = push_values(column, 0, ahead, 0, "ahead");
    for (int b = 1; b <= later; b++) begin
      push(beat_maker::levels_beat(stimulus.rng, 0, lane, column.pairs, 128 * b, 128), column.tag, "LEVELS");
    end
    push(beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, lane), column.tag, "END");
    $display("  %0d VALUES beats, %0d beats in all", beats, 3 + later + beats);
    clean = queue_clean(clean_lane, width_code, region + 32'h0008_0000);
    run_case(column, clean, outcome, finished);
    if (finished) report_outcome(label, outcome);
  endtask

  // Choose between two texts; a ternary of literals pads the shorter one
  function automatic string pick(input bit first, input string when_set, input string when_clear);
    if (first) return when_set;
    return when_clear;
  endfunction

  function automatic string yes_no(input bit answer);
    return pick(answer, "yes", "no");
  endfunction

  function automatic bit wanted(input string name);
    return only == "" || only == name;
  endfunction

  // Tell how an outcome of case 1 stands against its row of the Errors table
  function automatic void late_row(input string label, input outcome_t outcome);
    if (!outcome.completed) return;
    $display("ROW late %s: each valid leaf own value or 0: %s; leaves at 0: %0d; error bit 2: %0d; a leaf at 0 without bit 2: %s",
             label, yes_no(outcome.other == 0), outcome.zero + outcome.zero_own + outcome.unsent_zero,
             outcome.errors[2], yes_no((outcome.zero + outcome.unsent_zero) > 0 && !outcome.errors[2]));
  endfunction

  initial begin
    outcome_t outcome;
    static int widths[3] = '{2, 1, 0};
    static int pauses[8] = '{0, 1, 2, 3, 5, 8, 16, 40};
    static int counts[6] = '{1, 8, 9, 64, 81, 128};
    // read +only=case1, case2 or vary, and +withhold_end
    void'($value$plusargs("only=%s", only));
    withhold_end = $test$plusargs("withhold_end");
    stimulus = new(29);
    $display("probe of the Errors rows, only '%s', END of the first column withheld: %s", only, yes_no(withhold_end));

    // reset the core and the test access port
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (5) @(posedge clk);
    #7 trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) break;
    end
    check(s_axis_tready === 1'b1, "s_axis_tready rises after reset");
    $display("reset released by cycle %0d", cycle);

    // case 1 as written
    if (wanted("case1")) begin
      late_case("case1 81 late at 32 bits", 1, 3, 2, 81, "spread", 1, 81, 0, 0, outcome);
      late_row("case1", outcome);
    end

    // case 2 as written, then with values that tell the leaves apart
    if (wanted("case2")) begin
      ahead_case("case2 7304 zeros ahead at 16 bits", 0, 2, 1, 7304, 56, 1, outcome);
      if (outcome.completed) begin
        $display("ROW ahead case2: error bit 3 %0d, error bit 2 %0d, leaves at 0 %0d (no value seen apart from 0)",
                 outcome.errors[3], outcome.errors[2], outcome.zero + outcome.zero_own);
      end
      ahead_case("case2 7304 numbered ahead at 16 bits", 0, 2, 1, 7304, 56, 0, outcome);
      if (outcome.completed) begin
        $display("ROW ahead numbered: error bit 3 %0d, error bit 2 %0d, leaves at 0 %0d, with a value %0d",
                 outcome.errors[3], outcome.errors[2], outcome.zero + outcome.zero_own, outcome.own + outcome.other);
      end
    end

    // case 1 varied: widths, counts, layouts, pauses, two later beats, values never sent
    if (wanted("vary")) begin
      foreach (widths[w]) begin
        foreach (pauses[p]) begin
          late_case($sformatf("vary %0d-bit 81 spread pause %0d", 8 << widths[w], pauses[p]), p % 4, (p + 2) % 4,
                    widths[w], 81, "spread", 1, 81, pauses[p], 0, outcome);
          late_row("vary", outcome);
        end
        foreach (counts[c]) begin
          late_case($sformatf("vary %0d-bit %0d front", 8 << widths[w], counts[c]), c % 4, (c + 1) % 4, widths[w],
                    counts[c], "front", 1, 128, 0, 0, outcome);
          late_row("vary", outcome);
          late_case($sformatf("vary %0d-bit %0d back", 8 << widths[w], counts[c]), c % 4, (c + 1) % 4, widths[w],
                    counts[c], "back", 1, 0, 0, 0, outcome);
          late_row("vary", outcome);
        end
        late_case($sformatf("vary %0d-bit 81 after two later beats", 8 << widths[w]), 2, 0, widths[w], 81,
                  "spread", 2, 81, 0, 0, outcome);
        late_row("vary", outcome);
        late_case($sformatf("vary %0d-bit 81 never sent", 8 << widths[w]), 3, 1, widths[w], 81, "spread", 1, 81,
                  0, 1, outcome);
        late_row("vary", outcome);
      end
    end

    // wait for stray lines, which the egress monitor fails
    repeat (50) @(posedge clk);
    $display("probe: %0d checks, %0d failures, %0d hangs, %0d cycles", checks, failures, hangs, cycle);
    if (checks == 0 || failures > 0) $fatal(1, "PROBE FAIL");
    $display("PROBE PASS");
    $finish;
  end

endmodule
