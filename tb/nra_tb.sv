// Nested record assembler testbench

module nra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nra_model_pkg::*;
  import nra_tb_stimulus_pkg::*;
  import nra_tb_scoreboard_pkg::*;
  import nra_tb_cases_pkg::*;
  import nra_tb_timing_pkg::*;

  localparam logic [31:0] EXPECTED_IDCODE = 32'h1A55_E001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNLISTED = 4'b0110;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPARSE = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  bit tck_running = 1'b1;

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
  logic m_axis_tready = 1'b0;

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

  // Run settings
  string test_name = "sustained";
  int seed = 1;
  real period_ns = 0.889;

  // Bench state
  longint cycle = 0;
  int misses = 0;
  int checks = 0;
  longint watchdog_cycles = 50000;
  bit abort_run = 0;
  bit run_done = 0;
  traffic stimulus;
  prng drive_rng;
  prng ready_rng;

  // Ingress driver and monitor
  bit ingress_flush = 0;
  bit ingress_holding = 0;
  int ingress_gap_percent = 0;
  int ingress_pause = 0;
  bit pause_taken = 0;
  int asked_pause = -1;
  longint offered_pause = -1;
  longint levels_at[4] = '{default: -1};
  int paced_beats = 0;
  longint beats_accepted = 0;
  descriptor_t shadow[16];
  bit [15:0] descriptor_lost = '0;
  column_record open_column[4];
  column_record last_started[4];
  column_record before_last[4];

  // Egress scoreboard
  column_record in_flight[int];
  longint closed_at[int];
  bit dead[int];
  longint reset_grace_until = -1;
  longint lines_accepted = 0;
  int columns_checked = 0;
  int ready_mode = READY_ALWAYS;
  bit ready_hold = 0;
  int ready_run = 0;
  bit ready_state = 1;
  bit stability_on = 0;
  int stalls_checked = 0;
  int ingress_waits = 0;
  bit bist_watch_done = 0;
  bit outputs_judged = 0;

  // Throughput figures
  longint phase_first = -1;
  longint phase_last = -1;
  realtime phase_first_time = 0;
  realtime phase_last_time = 0;
  longint phase_pairs = 0;
  int phase_columns = 0;
  longint window_begin = -1;
  longint window_end = -1;
  longint window_entries = 0;
  bit count_levels = 0;
  longint levels_counted = 0;

  // Egress order and START cycles, for runs that judge the order of lines
  typedef struct {
    int tag;
    logic [3:0] stream;
    bit last;
    longint at;
  } egress_entry_t;
  bit log_egress = 0;
  egress_entry_t egress_log[$];
  longint started_at[int];

  // Generate the core clock from +period_ns
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Generate tck at 20 ns, out of phase with clk; it can be stopped low
  initial begin
    #3.7;
    forever begin
      #10;
      tck = tck_running ? !tck : 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40) $display("MISS cycle %0d: %s", cycle, text);
    else if (misses == 41) $display("MISS further misses are counted, not printed");
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) miss(text);
  endfunction

  function automatic void report_state();
    $display("state: cycle %0d, ingress queue %0d, s_axis_tvalid %b tready %b, m_axis_tvalid %b tready %b",
             cycle, stimulus.queue.size(), s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready);
    foreach (in_flight[tag]) begin
      $display("state: tag %0d lane %0d descriptor %0d, %0d pairs, %0d values, END %s, %0d of %0d lines back",
               tag, in_flight[tag].lane, in_flight[tag].index, in_flight[tag].pairs.size(),
               in_flight[tag].values.size(), in_flight[tag].ended ? "accepted" : "not accepted",
               in_flight[tag].received.num(), in_flight[tag].expected.num());
    end
  endfunction

  task automatic end_bench();
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d checks, %0d misses, %0d beats in, %0d lines out, %0d columns checked",
             checks, misses, beats_accepted, lines_accepted, columns_checked);
    $display("summary: %0d cycles of a beat waiting, %0d cycles of a line stalled", ingress_waits, stalls_checked);
    $display("summary: %0d STARTs followed through their descriptor read, %0d of them on an idle lane",
             start_timing.closed_seen, start_timing.reopen_seen);
    if (misses == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (checks == 0) $display("no check ran");
      $display("BENCH FAIL");
      $error("%0d misses", misses);
    end
    $finish(0);
  endtask

  // Stop a run that hangs, or that a step gave up on
  always @(posedge clk) begin
    if (cycle == watchdog_cycles || abort_run || run_done) begin
      if (cycle == watchdog_cycles) miss($sformatf("watchdog: %0d cycles", watchdog_cycles));
      if (!run_done) report_state();
      end_bench();
    end
  end

  always @(posedge clk) begin
    if (cycle > 0 && cycle % 5000 == 0) begin
      $display("progress: cycle %0d, %0d beats in, %0d lines out, %0d columns checked, %0d in flight",
               cycle, beats_accepted, lines_accepted, columns_checked, in_flight.num());
    end
  end

  // Measure a paced VALUES beat at the port: the cycles with s_axis_tvalid low after the lane's last
  // LEVELS beat was accepted, and the cycles until the beat itself was accepted
  function automatic void check_pause(input int lane);
    longint taken;
    taken = cycle - levels_at[lane] - 1;
    paced_beats++;
    $display("lane %0d: VALUES beat offered %0d and accepted %0d idle cycles after the last LEVELS beat (%0d asked)",
             lane, offered_pause, taken, asked_pause);
    check(offered_pause == longint'(asked_pause),
          $sformatf("lane %0d: VALUES beat offered %0d cycles after the last LEVELS beat, not %0d", lane,
                    offered_pause, asked_pause));
  endfunction

  // Record an accepted beat as the block sees it
  function automatic void accept_beat();
    int bytes;
    int lane;
    int tag;
    int index;
    column_record record;
    beats_accepted++;
    bytes = $countones(s_axis_tkeep);
    lane = int'(s_axis_tdest);
    if (cycle <= reset_grace_until) return;
    case (s_axis_tuser)
      BEAT_CONFIG: begin
        shadow[s_axis_tdata[3:0]] = s_axis_tdata[575:64];
        descriptor_lost[s_axis_tdata[3:0]] = 1'b0;
      end
      BEAT_START: begin
        tag = int'(s_axis_tdata[15:8]);
        index = int'(s_axis_tdata[3:0]);
        if (open_column[lane] != null) miss($sformatf("bench: START on lane %0d inside a column", lane));
        if (in_flight.exists(tag)) miss($sformatf("bench: tag %0d reused while in flight", tag));
        if (descriptor_lost[index]) miss($sformatf("bench: descriptor %0d used after BIST without a CONFIG", index));
        record = new(tag, lane, index, shadow[index]);
        if (stimulus.late_tags.exists(tag)) begin
          record.late_values = 1;
          stimulus.late_tags.delete(tag);
        end
        record.two_before = before_last[lane];
        before_last[lane] = last_started[lane];
        last_started[lane] = record;
        open_column[lane] = record;
        in_flight[tag] = record;
        closed_at.delete(tag);
        dead.delete(tag);
        started_at[tag] = cycle;
        if (phase_first < 0) begin
          phase_first = cycle;
          phase_first_time = $realtime;
        end
      end
      BEAT_LEVELS: begin
        levels_at[lane] = cycle;
        if (count_levels) levels_counted += bytes;
        if (open_column[lane] != null) open_column[lane].add_levels(s_axis_tdata, bytes);
        else miss($sformatf("bench: LEVELS on lane %0d outside a column", lane));
      end
      BEAT_VALUES: begin
        if (asked_pause >= 0) check_pause(lane);
        if (open_column[lane] != null) open_column[lane].add_values(s_axis_tdata, bytes);
        else miss($sformatf("bench: VALUES on lane %0d outside a column", lane));
      end
      BEAT_END: begin
        if (open_column[lane] != null) begin
          open_column[lane].finish();
          open_column[lane] = null;
        end else begin
          miss($sformatf("bench: END on lane %0d outside a column", lane));
        end
      end
      default: ;
    endcase
  endfunction

  // A lane is idle when every column started on it has sent its summary
  function automatic bit lane_idle(input int lane);
    return open_column[lane] == null && (last_started[lane] == null || last_started[lane].closed) &&
           (before_last[lane] == null || before_last[lane].closed);
  endfunction

  start_watch start_timing = new();

  // Drive s_axis from the queue; a beat stays on the bus until it is taken
  always @(posedge clk) begin
    bit accepted;
    string found[$];
    accepted = outputs_judged && (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) ingress_waits++;

    // Judge the lane before the beat is recorded, because recording a START makes its lane busy.
    found.delete();
    checks += start_timing.sample(cycle, rst_n !== 1'b1, s_axis_tready,
                                  accepted && s_axis_tuser == BEAT_START && cycle > reset_grace_until,
                                  int'(s_axis_tdest), lane_idle(int'(s_axis_tdest)), found);
    foreach (found[i]) miss(found[i]);
    if (accepted) accept_beat();
    if (ingress_flush) begin
      stimulus.queue.delete();
      ingress_holding = 0;
      ingress_pause = 0;
      pause_taken = 0;
      s_axis_tvalid <= 1'b0;
    end else begin
      if (accepted) ingress_holding = 0;
      if (ingress_pause > 0) ingress_pause--;

      // hold a paced beat back for its idle cycles, which start at the edge that took the beat before
      if (!ingress_holding && ingress_pause == 0 && stimulus.queue.size() > 0 && stimulus.queue[0].pause > 0 &&
          !pause_taken) begin
        ingress_pause = stimulus.queue[0].pause;
        pause_taken = 1;
        s_axis_tvalid <= 1'b0;
      end else if (!ingress_holding && ingress_pause == 0 && stimulus.queue.size() > 0 &&
                   !(ingress_gap_percent > 0 && drive_rng.chance(ingress_gap_percent))) begin
        beat_t beat;
        beat = stimulus.queue.pop_front();
        s_axis_tdata <= beat.data;
        s_axis_tkeep <= beat.keep;
        s_axis_tdest <= beat.dest;
        s_axis_tuser <= beat.kind;
        s_axis_tlast <= beat.last;
        asked_pause <= beat.pause;
        offered_pause <= (levels_at[beat.dest] >= 0) ? cycle - levels_at[beat.dest] : -1;
        s_axis_tvalid <= 1'b1;
        ingress_holding = 1;
        pause_taken = 0;
      end else if (!ingress_holding) begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Close a column at its summary line and compare it with the model
  function automatic void close_column(input column_record record, input line_t line);
    string found[$];
    checks++;
    if (line.stream != 4'(SUMMARY_STREAM)) miss($sformatf("tag %0d: tlast on stream %0d", record.tag, line.stream));
    if (!record.ended) begin
      miss($sformatf("tag %0d: summary line before the column's END was accepted", record.tag));
    end else begin
      checks += record.compare(found);
      foreach (found[i]) miss(found[i]);
      if (record.late_values) begin
        $display("tag %0d: values sent late, %0d value entries read 0 in place of their values", record.tag,
                 record.zeroed);
      end
    end
    record.closed = 1;
    in_flight.delete(record.tag);
    closed_at[record.tag] = cycle;
    columns_checked++;
    phase_columns++;
    phase_pairs += record.pairs.size();
    phase_last = cycle;
    phase_last_time = $realtime;
  endfunction

  function automatic void egress_line();
    line_t line;
    int tag;
    longint key;
    column_record record;
    lines_accepted++;
    tag = int'(m_axis_tdest);
    line.stream = m_axis_tid;
    line.address = m_axis_tuser;
    line.data = m_axis_tdata;
    line.keep = m_axis_tkeep;
    line.last = m_axis_tlast;
    if (log_egress) egress_log.push_back('{tag, line.stream, line.last, cycle});
    if (!in_flight.exists(tag)) begin
      if (dead.exists(tag) && cycle <= reset_grace_until) return;
      if (closed_at.exists(tag)) begin
        miss($sformatf("tag %0d: %s arrived after the column's summary (cycle %0d)", tag,
                       line_text(line.stream, line.address), closed_at[tag]));
      end else if (dead.exists(tag)) begin
        miss($sformatf("tag %0d: %s of a column dropped by the core reset", tag,
                       line_text(line.stream, line.address)));
      end else begin
        miss($sformatf("tag %0d: %s, and no column has this tag", tag, line_text(line.stream, line.address)));
      end
      return;
    end
    record = in_flight[tag];
    key = line_key(line.stream, line.address);

    // check that no line leaves before the summary of the column two STARTs back on its lane
    if (record.two_before != null) begin
      checks++;
      if (!record.two_before.closed) begin
        miss($sformatf("tag %0d: %s left before the summary of tag %0d, two columns earlier on lane %0d", tag,
                       line_text(line.stream, line.address), record.two_before.tag, record.lane));
      end
    end
    if (record.received.exists(key)) begin
      miss($sformatf("tag %0d: %s sent twice", tag, line_text(line.stream, line.address)));
    end
    record.received[key] = line;
    if (line.stream == 4'd0 && cycle >= window_begin && cycle < window_end) begin
      window_entries += $countones(line.keep) * 8 / record.shape.width;
    end
    if (line.last) close_column(record, line);
    else if (line.stream == 4'(SUMMARY_STREAM)) miss($sformatf("tag %0d: summary stream without tlast", tag));
  endfunction

  // Judge no line before the first reset has acted
  always @(posedge clk) begin
    if (outputs_judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) egress_line();
  end

  // Drive m_axis_tready: always, one cycle in twelve, or bursts with now and then a stall long enough to
  // fill the egress queue
  always @(posedge clk) begin
    if (ready_hold) begin
      m_axis_tready <= 1'b0;
    end else if (ready_mode == READY_ALWAYS) begin
      m_axis_tready <= 1'b1;
    end else if (ready_mode == READY_SPARSE) begin
      m_axis_tready <= (cycle % 12) == 11;
    end else begin
      if (ready_run == 0) begin
        ready_state = ready_rng.chance(65);
        if (ready_state) ready_run = ready_rng.range(1, 40);
        else if (ready_rng.chance(5)) ready_run = ready_rng.range(200, 500);
        else ready_run = ready_rng.range(1, 12);
      end
      ready_run--;
      m_axis_tready <= ready_state;
    end
  end

  // Check that a stalled egress line holds still
  line_t held_line;
  logic [7:0] held_tag;
  bit held = 0;
  always @(posedge clk) begin
    if (held && stability_on) begin
      stalls_checked++;
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_line.data || m_axis_tkeep !== held_line.keep ||
          m_axis_tuser !== held_line.address || m_axis_tid !== held_line.stream ||
          m_axis_tlast !== held_line.last || m_axis_tdest !== held_tag) begin
        miss($sformatf("m_axis changed while stalled: tag %0d %s", held_tag,
                       line_text(held_line.stream, held_line.address)));
      end
    end
    held = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    held_line.data = m_axis_tdata;
    held_line.keep = m_axis_tkeep;
    held_line.address = m_axis_tuser;
    held_line.stream = m_axis_tid;
    held_line.last = m_axis_tlast;
    held_tag = m_axis_tdest;
  end

  // Report each stretch of unknown handshake or payload once
  bit unknown_handshake = 0;
  bit unknown_payload = 0;
  always @(posedge clk) begin
    if (outputs_judged) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        if (!unknown_handshake) begin
          miss($sformatf("unknown handshake: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        end
        unknown_handshake = 1;
      end else begin
        unknown_handshake = 0;
      end
      if (m_axis_tvalid === 1'b1 &&
          $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tid, m_axis_tdest, m_axis_tlast})) begin
        if (!unknown_payload) miss("unknown bits on a valid egress line");
        unknown_payload = 1;
      end else begin
        unknown_payload = 0;
      end
    end
  end

  // Stimulus

  function automatic void begin_phase();
    phase_first = -1;
    phase_last = -1;
    phase_pairs = 0;
    phase_columns = 0;
  endfunction

  function automatic bit lanes_open();
    for (int l = 0; l < 4; l++) if (open_column[l] != null) return 1;
    return 0;
  endfunction

  // Wait until every queued beat is taken and every column has its summary
  task automatic wait_idle(input longint limit, input string label);
    longint start;
    foreach (stimulus.problems[i]) miss(stimulus.problems[i]);
    stimulus.problems.delete();
    start = cycle;
    while (stimulus.queue.size() > 0 || s_axis_tvalid === 1'b1 || in_flight.num() > 0 || lanes_open()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("%s: not finished after %0d cycles", label, limit));
        abort_run = 1;
        forever @(posedge clk);
      end
    end
  endtask

  // Wait like wait_idle, but report a hang without ending the run
  task automatic wait_settled(input longint limit, input string label, output bit settled);
    longint start;
    foreach (stimulus.problems[i]) miss(stimulus.problems[i]);
    stimulus.problems.delete();
    start = cycle;
    settled = 1;
    while (stimulus.queue.size() > 0 || s_axis_tvalid === 1'b1 || in_flight.num() > 0 || lanes_open()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        miss($sformatf("%s: not finished after %0d cycles", label, limit));
        report_state();
        settled = 0;
        return;
      end
    end
  endtask

  function automatic void report_rate(input string label);
    $display("%s: %0d pairs in %0d columns, cycles %0d to %0d", label, phase_pairs, phase_columns,
             phase_first, phase_last);
  endfunction

  function automatic real phase_rate();
    if (phase_first < 0 || phase_last < phase_first) return 0.0;
    return real'(phase_pairs) / real'(phase_last - phase_first + 1);
  endfunction

  // Test access port: one process drives every scan, so that its code exists once
  tap_plan tap_pending = new();
  int tap_issued = 0;
  int tap_completed = 0;
  int tap_edges = 0;
  logic [63:0] tap_result;

  // Drive tms and tdi after the falling edge of tck, sample tdo at the rising edge
  initial begin
    forever begin
      tap_step_t plan[$];
      logic [63:0] result;
      int position;
      wait (tap_issued > tap_completed);
      plan = tap_pending.steps;
      tap_pending.steps.delete();
      result = '0;
      position = 0;
      foreach (plan[i]) begin
        @(negedge tck);
        tms = plan[i].mode;
        tdi = plan[i].data_in;
        @(posedge tck);
        tap_edges++;
        if (plan[i].sample) begin
          if ($isunknown(tdo)) miss($sformatf("tdo unknown in bit %0d of a scan", position));
          result[position] = tdo;
          position++;
        end
      end
      tap_result = result;
      tap_completed++;
    end
  end

  // Hand the planned steps to the TAP process and wait for the result
  task automatic tap_run(input int kind, input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out, input int split = 0);
    int id;
    wait (tap_completed == tap_issued);
    case (kind)
      2: tap_pending.reset_by_tms();
      3: tap_pending.capture_only(1'b0);
      4: tap_pending.capture_only(1'b1);
      5: tap_pending.scan_to_update(length, data_in);
      default: tap_pending.scan(kind == 1, length, data_in, split);
    endcase
    tap_issued++;
    id = tap_issued;
    wait (tap_completed >= id);
    data_out = tap_result;
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    tap_run(instruction ? 1 : 0, length, data_in, data_out);
  endtask

  // Shift with a pause in Pause-DR or Pause-IR after bit split-1 and after the last bit
  task automatic tap_paused_shift(input bit instruction, input int length, input logic [63:0] data_in,
                                  input int split, output logic [63:0] data_out);
    tap_run(instruction ? 1 : 0, length, data_in, data_out, split);
  endtask

  task automatic tap_capture_only(input bit instruction);
    logic [63:0] unused;
    tap_run(instruction ? 4 : 3, 0, '0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic [63:0] unused;
    tap_run(2, 0, '0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    check(captured[3:0] == 4'b0001, $sformatf("IR captured %04b, not 0001", captured[3:0]));
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] value;
    tap_shift(1'b0, 32, 64'h0, value);
    check(value[31:0] == EXPECTED_IDCODE, $sformatf("IDCODE %s: read 0x%08h", when, value[31:0]));
    $display("tap: IDCODE %s reads 0x%08h", when, value[31:0]);
  endtask

  // Bypass register: one stage, captures 0
  task automatic check_bypass(input string when);
    logic [63:0] value;
    tap_shift(1'b0, 9, 64'h0B5, value);
    check(value[8:0] == 9'h16A, $sformatf("bypass %s: shifted out 0x%03h, not 0x16a", when, value[8:0]));
  endtask

  task automatic read_status(output logic [29:0] status);
    logic [63:0] value;
    tap_shift(1'b0, 30, 64'h0, value);
    status = value[29:0];
  endtask

  // Scan a 1 into the BIST start bit and stop tck at 0 right after its falling edge in Update-DR
  task automatic stop_in_update(output longint edge_cycle);
    logic [63:0] unused;
    tap_run(5, 1, 64'h1, unused);
    @(negedge tck);
    tck_running = 0;
    tms = 1'b0;
    tdi = 1'b0;
    edge_cycle = cycle;
  endtask

  // Start tck again; its first rising edge takes Update-DR to Run-Test/Idle
  task automatic restart_tck();
    tck_running = 1;
    @(posedge tck);
  endtask

  // Macro behind each fail bit of MBIST_STATUS, counted from bit 1
  function automatic string fail_bit_macro(input int position);
    string roles[6] = '{"u_front.u_tile0", "u_front.u_tile1", "u_front.u_dense0", "u_front.u_dense1",
                        "u_back.u_stage0", "u_back.u_stage1"};
    if (position == 1) return "u_desc.u_macro";
    if (position <= 5) return $sformatf("u_queue%0d.u_macro", position - 2);
    return $sformatf("u_lane%0d.%s.u_macro", (position - 6) / 6, roles[(position - 6) % 6]);
  endfunction

  // Cycles in which the ingress stayed closed for the last run
  longint bist_closed_from = -1;
  longint bist_closed_to = -1;

  task automatic time_closed_ingress();
    bist_closed_from = -1;
    bist_closed_to = -1;
    do @(posedge clk); while (s_axis_tready !== 1'b0);
    bist_closed_from = cycle;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    bist_closed_to = cycle;
  endtask

  // Raise the BIST start bit from 0 to 1, optionally with reserved beats offered meanwhile
  task automatic start_bist(input int reserved = 0);
    logic [63:0] value;
    descriptor_lost = '1;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'h0, value);
    fork
      time_closed_ingress();
    join_none
    repeat (reserved) begin
      stimulus.queue.push_back(beat_maker::empty_beat(stimulus.rng, 1, 3'(stimulus.rng.range(5, 7)),
                                                      stimulus.rng.range(0, 3)));
    end
    tap_shift(1'b0, 1, 64'h1, value);
  endtask

  // While a run goes on, ingress must stay closed
  task automatic watch_ready_closed(input longint from_cycle, input longint to_cycle);
    bit open_seen;
    open_seen = 0;
    while (cycle < from_cycle) @(posedge clk);
    while (cycle < to_cycle) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0 && !open_seen) begin
        open_seen = 1;
        miss($sformatf("s_axis_tready is %b during memory BIST", s_axis_tready));
      end
    end
    check(!open_seen, "s_axis_tready low during memory BIST");
  endtask

  // Poll MBIST_STATUS until done, then compare the fail bits
  task automatic finish_bist(input string label, input logic [29:0] expected_fails, input longint started);
    logic [29:0] status;
    int polls;
    longint closed;
    longint read_from;
    polls = 0;
    tap_instruction(IR_MBIST_STATUS);
    do begin
      read_from = cycle;
      read_status(status);
      polls++;
      if (!status[0]) check(status[29:1] == '0, $sformatf("%s: fail bits 0x%08h while not done", label,
                                                           status[29:1]));

      // done shows in every read begun after the ingress opened again, and in none before
      if (bist_closed_to >= 0 && bist_closed_to <= read_from) begin
        check(status[0] == 1'b1, $sformatf("%s: no done in a status read begun %0d cycles after s_axis_tready rose",
                                           label, read_from - bist_closed_to));
      end
      if (status[0]) check(bist_closed_to >= 0, $sformatf("%s: done read while s_axis_tready is 0", label));
    end while (!status[0] && polls < 30);
    check(status[0] == 1'b1, $sformatf("%s: not done after %0d status reads", label, polls));
    check({status[29:1], 1'b0} == expected_fails,
          $sformatf("%s: fail bits 0x%08h, expected 0x%08h", label, status[29:1], expected_fails[29:1]));
    $display("bist %s: done seen at cycle %0d (started at %0d), status 0x%08h", label, cycle, started, status);

    // March C- passes ten times over a 256-word macro at one operation a cycle
    closed = bist_closed_to - bist_closed_from;
    check(bist_closed_to >= 0, $sformatf("%s: ingress not open again after the run", label));
    check(closed == BIST_CLOSED_CYCLES,
          $sformatf("%s: ingress closed for %0d cycles, not %0d", label, closed, BIST_CLOSED_CYCLES));
    $display("bist %s: ingress closed for %0d cycles, %0d to %0d", label, closed, bist_closed_from, bist_closed_to);
  endtask

  task automatic run_bist(input string label, input logic [29:0] expected_fails, input int reserved = 0);
    longint started;
    start_bist(reserved);
    started = cycle;
    bist_watch_done = 0;
    fork
      begin
        watch_ready_closed(started + 40, started + 2000);
        bist_watch_done = 1;
      end
    join_none
    finish_bist(label, expected_fails, started);
    wait (bist_watch_done);
  endtask

  // Resets

  // Assert both resets with a falling edge, so that registers reset asynchronously see it
  task automatic bench_start();
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (5) @(posedge clk);
    check(s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0, "ports closed during the first reset");
    #7 trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    tap_pending.step(1'b0, 1'b0, 1'b0);
    tap_issued++;
    repeat (200) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) break;
    end
    check(s_axis_tready === 1'b1, "s_axis_tready rises after the first reset");
    outputs_judged = 1;
    stability_on = 1;
    $display("reset: released at cycle %0d", cycle);
  endtask

  // Assert rst_n alone for a number of cycles, dropping every column in flight
  task automatic core_reset(input int length, input bit offer_start, input beat_t start);
    bit closed;
    @(posedge clk);
    rst_n <= 1'b0;
    stability_on = 0;
    ingress_flush = 1;
    reset_grace_until = cycle + 4;
    foreach (in_flight[tag]) dead[tag] = 1;
    in_flight.delete();
    stimulus.late_tags.delete();
    for (int l = 0; l < 4; l++) begin
      open_column[l] = null;
      last_started[l] = null;
      before_last[l] = null;
    end
    repeat (4) @(posedge clk);
    ingress_flush = 0;
    if (offer_start) stimulus.queue.push_back(start);
    closed = 1;
    repeat (length - 4) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        if (closed) miss($sformatf("core reset: s_axis_tready %b m_axis_tvalid %b while in reset",
                                   s_axis_tready, m_axis_tvalid));
        closed = 0;
      end
    end
    check(closed, "no transfer while the core is in reset");
    rst_n <= 1'b1;
    @(posedge clk);
    stability_on = 1;
  endtask

  // Tests

  task automatic test_sustained();
    real first_rate;
    real backlog_rate;
    real after_rate;
    longint released;
    int pairs_per_lane;
    pairs_per_lane = 12000;
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(lane, stimulus.one_depth(1, 32'h0100_0000 * (lane + 1)), 0);
    end
    wait_idle(1000, "configuration");

    // measure from the first START to the last summary line
    for (int lane = 0; lane < 4; lane++) begin
      record_source source;
      source = stimulus.plain_source(25);
      source.set_lengths(1, 15);
      stimulus.add_job(lane, lane, pairs_per_lane, source, stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    $display("sustained: %0d beats queued", stimulus.queue.size());
    wait_idle(20 * pairs_per_lane, "sustained workload");
    report_rate("sustained");
    first_rate = phase_rate();
    $display("FIGURE sustained_start_ns %0d", longint'(phase_first_time));
    $display("FIGURE sustained_end_ns %0d", longint'(phase_last_time));
    $display("FIGURE pairs_per_cycle %0.2f", first_rate);
    check(first_rate >= 30.0, $sformatf("sustained rate %0.2f pairs a cycle, below 30", first_rate));

    // stall egress in mid-stream, then measure a window after the queue has drained
    for (int lane = 0; lane < 4; lane++) begin
      record_source source;
      source = stimulus.plain_source(25);
      source.set_lengths(1, 15);
      stimulus.add_job(lane, lane, 9000, source, stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    while (phase_first < 0 || cycle < phase_first + 200) @(posedge clk);
    ready_hold = 1;
    repeat (40) @(posedge clk);
    ready_hold = 0;
    released = cycle;
    levels_counted = 0;
    count_levels = 1;
    window_entries = 0;
    window_begin = released + 100;
    window_end = window_begin + 512;
    $display("sustained: egress stalled for 40 cycles, released at cycle %0d", released);
    wait_idle(200000, "sustained workload after the stall");
    count_levels = 0;
    report_rate("sustained after stall");
    check(phase_last >= window_end, $sformatf("traffic ended at cycle %0d, inside the window", phase_last));

    // Values sent in the window include the backlog of the stall, so they can exceed the rate
    // at which the block retires pairs. Only pairs accepted after the release give a rate.
    backlog_rate = real'(window_entries) / real'(window_end - window_begin);
    $display("FIGURE egress_values_per_cycle_after_stall %0.2f", backlog_rate);
    check(backlog_rate >= first_rate / 2.0,
          $sformatf("values sent after the stall %0.2f a cycle, below half of %0.2f", backlog_rate, first_rate));
    after_rate = real'(levels_counted) / real'(phase_last - released);
    $display("sustained: %0d pairs accepted after the release at cycle %0d, last summary at %0d", levels_counted,
             released, phase_last);
    $display("FIGURE pairs_per_cycle_after_release %0.2f", after_rate);
    check(after_rate >= first_rate / 2.0,
          $sformatf("rate after the release %0.2f is below half of %0.2f", after_rate, first_rate));
  endtask

  task automatic test_virus();
    int pairs_per_lane;
    int lengths[MAX_DEPTHS + 1];
    int def_valid[MAX_DEPTHS + 1];
    int def_elem[MAX_DEPTHS + 1];
    pairs_per_lane = 40960;
    lengths = '{0, 3, 5, 7, 11};

    // Every list and leaf may be null. Lists at depth 4 are never empty, so that a null leaf
    // (d = 7) and a present one (d = 8) differ in every bit of d. Neighbouring lanes take stream
    // bases of opposite bit patterns, for the egress addresses.
    def_valid = '{0, 1, 3, 5, 7};
    def_elem = '{0, 2, 4, 6, 7};
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] region;
      region = lane[0] ? 32'hAAAA_0000 : 32'h5555_0000;
      stimulus.push_config(lane, beat_maker::fixed_descriptor(4, 8, 1, def_valid, def_elem, region), 0);
    end
    wait_idle(1000, "configuration");

    // Entries alternate between null and present at every depth and at the leaf, and present
    // lists hold the lengths above. A lane stalls when several of its streams complete a word in
    // one cycle. Equal outer lengths make the offsets of the four depths do so together, and
    // these lengths keep the lane at its full rate.
    // Pages of 64 pairs, each followed by one VALUES beat, give a lane four beats in 16 cycles,
    // so the ingress carries a beat in nearly every cycle. Values alternate every eight values,
    // one value word, from the start of each page, and the pages take the phases 0, 1, 1, 0 in
    // turn, so that each entry of a lane's value queue is inverted every time it is written.
    // Neighbouring lanes run in opposite phase, for values and for nulls.
    // Activity rises along a column as its offsets widen, so the columns are long.
    for (int lane = 0; lane < 4; lane++) begin
      record_source source;
      page_policy pages;
      source = new(stimulus.rng);
      source.alternate = 1;
      source.set_null_phase(lane[0]);
      for (int k = 1; k <= MAX_DEPTHS; k++) begin
        source.min_length[k] = lengths[k];
        source.max_length[k] = lengths[k];
      end
      source.value_mode = VALUE_ALTERNATE;
      source.value_run = 8;
      source.value_page = 64;
      source.value_phase = lane;
      pages = stimulus.full_pages();
      pages.level_sizes.push_back(64);
      stimulus.add_job(lane, lane, pairs_per_lane, source, pages);
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    $display("virus: %0d beats queued", stimulus.queue.size());
    wait_idle(40 * pairs_per_lane, "power virus");
    report_rate("virus");
    $display("FIGURE virus_start_ns %0d", longint'(phase_first_time));
    $display("FIGURE virus_end_ns %0d", longint'(phase_last_time));
    $display("FIGURE virus_pairs_per_cycle %0.2f", phase_rate());
  endtask

  task automatic test_flat_virus();
    int pairs_per_lane;
    pairs_per_lane = 20000;
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(lane, stimulus.one_depth(1, 32'h0200_0000 * (lane + 1)), 0);
    end
    wait_idle(1000, "configuration");

    // Send 16-bit values, the widest at which a lane's output keeps up with eight pairs a cycle.
    // They alternate every eight values, one value word. The two VALUES beats of a page are in
    // opposite phase and swap order from page to page, so that back-to-back VALUES beats of a
    // lane, and the beats that each entry of its value queue holds in turn, are inverted.
    // Neighbouring lanes run in opposite phase for the shared bus.
    for (int lane = 0; lane < 4; lane++) begin
      record_source source;
      source = stimulus.plain_source(0);
      source.set_lengths(12, 12);
      source.value_mode = VALUE_ALTERNATE;
      source.value_run = 8;
      source.value_beat = 64;
      source.value_phase = lane;
      stimulus.add_job(lane, lane, pairs_per_lane, source, stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(40 * pairs_per_lane, "flat virus");
    report_rate("flat virus");
    $display("FIGURE flat_virus_start_ns %0d", longint'(phase_first_time));
    $display("FIGURE flat_virus_end_ns %0d", longint'(phase_last_time));
    $display("FIGURE flat_virus_pairs_per_cycle %0.2f", phase_rate());
  endtask

  task automatic test_random();
    ready_mode = READY_RANDOM;
    ingress_gap_percent = 8;
    for (int index = 0; index < 16; index++) begin
      int depths;
      int width_code;
      depths = stimulus.rng.range(0, 4);
      width_code = stimulus.rng.range(0, 2);
      stimulus.push_config(index, stimulus.random_shape(depths, width_code, 1), 1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int column = 0; column < 10; column++) begin
        int pairs;
        int index;
        record_source source;
        case (stimulus.rng.range(0, 19))
          0, 1: pairs = 0;
          2, 3, 4: pairs = stimulus.rng.range(1, 20);
          5: pairs = stimulus.rng.range(1500, 4000);
          default: pairs = stimulus.rng.range(20, 500);
        endcase
        index = stimulus.rng.range(0, 15);
        source = stimulus.random_source();
        stimulus.add_job(lane, index, pairs, source, stimulus.random_pages());
      end
    end
    begin_phase();
    stimulus.schedule_jobs(1, 3);
    $display("random: seed %0d, %0d beats queued", seed, stimulus.queue.size());
    wait_idle(100000, "random columns");
    report_rate("random");
  endtask

  task automatic test_short_lists();
    int widths[4] = '{0, 1, 2, 2};
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(lane, stimulus.nested(4, widths[lane], 32'h0300_0000 * (lane + 1)), 0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      record_source source;
      source = new(stimulus.rng);
      source.null_percent = 20;
      source.empty_percent = 25;
      source.set_lengths(1, 2);
      source.leaf_null_percent = 30;
      stimulus.add_job(lane, lane, 1500, source, stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(100000, "short lists");
    report_rate("short lists");
    $display("FIGURE short_lists_pairs_per_cycle %0.2f", phase_rate());
  endtask

  task automatic test_odd_pages();
    for (int width = 0; width < 3; width++) begin
      stimulus.push_config(width, stimulus.nested(2, width, 32'h0400_0000 * (width + 1)), 0);
      stimulus.push_config(4 + width, stimulus.nested(0, width, 32'h0480_0000 * (width + 1)), 0);
    end
    for (int width = 0; width < 3; width++) begin
      for (int flat = 0; flat < 2; flat++) begin
        record_source source;
        page_policy pages;
        source = new(stimulus.rng);
        source.null_percent = 15;
        source.empty_percent = 15;
        source.set_lengths(1, 5);
        source.leaf_null_percent = 30;
        pages = new();
        pages.level_sizes = '{1, 37, 127};
        pages.value_sizes = '{1, 3, 37};
        pages.zero_percent = 8;
        pages.trailing_percent = 20;
        stimulus.add_job(width, flat ? 4 + width : width, 600, source, pages);
      end
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(50000, "odd pages");
    report_rate("odd pages");

    // a long 32-bit column without nulls, each page of 128 pairs followed by four VALUES beats
    stimulus.push_config(8, stimulus.flat(0, 2, 32'h0500_0000), 0);
    stimulus.add_job(3, 8, 1536, stimulus.plain_source(0), stimulus.full_pages());
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(20000, "long 32-bit column");
    report_rate("long column");
  endtask

  task automatic test_column_change();
    beat_t first[$];
    beat_t second[$];
    column_job job;
    int split;

    // back-to-back columns of different shapes on lane 0, alone on the link
    for (int depths = 0; depths <= 4; depths++) begin
      stimulus.push_config(depths, stimulus.nested(depths, depths % 3, 32'h0600_0000 + 32'h0010_0000 * depths), 0);
    end
    stimulus.push_config(5, stimulus.random_shape(3, 1, 0), 0);
    for (int column = 0; column < 8; column++) begin
      record_source source;
      int pairs;
      pairs = 0;
      if (column != 3) pairs = stimulus.rng.range(40, 400);
      source = new(stimulus.rng);
      source.null_percent = 20;
      source.empty_percent = 20;
      source.set_lengths(1, 4);
      source.leaf_null_percent = 25;
      stimulus.add_job(0, column % 6, pairs, source, stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(50000, "back-to-back columns");
    report_rate("back-to-back columns");

    // rewrite descriptor 6 while lane 1 uses it; lane 2 starts on the new contents
    stimulus.push_config(6, stimulus.nested(2, 1, 32'h0700_0000), 0);
    job = new(1, 6, 1200, stimulus.random_source(), stimulus.full_pages());
    stimulus.generate_job(job, first);
    split = first.size() / 3;
    repeat (split) stimulus.queue.push_back(first.pop_front());
    stimulus.push_config(6, stimulus.nested(3, 2, 32'h0780_0000), 0);
    job = new(2, 6, 800, stimulus.random_source(), stimulus.full_pages());
    stimulus.generate_job(job, second);
    while (first.size() > 0 || second.size() > 0) begin
      if (second.size() > 0) stimulus.queue.push_back(second.pop_front());
      if (first.size() > 0) stimulus.queue.push_back(first.pop_front());
    end
    begin_phase();
    wait_idle(50000, "descriptor rewritten in use");
    report_rate("descriptor rewritten in use");

    // stall egress behind four short columns on lane 3, so that the third START waits for the first summary
    stimulus.push_config(7, stimulus.nested(2, 0, 32'h0800_0000), 0);
    for (int column = 0; column < 4; column++) begin
      record_source source;
      source = new(stimulus.rng);
      source.null_percent = 20;
      source.empty_percent = 20;
      source.set_lengths(1, 4);
      source.leaf_null_percent = 25;
      stimulus.add_job(3, 7, stimulus.rng.range(20, 60), source, stimulus.full_pages());
    end
    ready_hold = 1;
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    while (phase_first < 0 || cycle < phase_first + 400) @(posedge clk);
    check(in_flight.num() >= 3, $sformatf("%0d columns in flight behind the stalled egress", in_flight.num()));
    $display("column change: egress released at cycle %0d with %0d columns in flight", cycle, in_flight.num());
    ready_hold = 0;
    wait_idle(10000, "third column on a lane");
    report_rate("third column on a lane");

    // Send flat 8-bit columns of 1 to 128 pairs with egress open one cycle in twelve. Most lines
    // are then picked while the port stalls, so last lines of every byte count pass the egress queue.
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(8 + lane, stimulus.flat(0, 0, 32'h0900_0000 + 32'h0010_0000 * lane), 0);
    end
    for (int pairs = 1; pairs <= 128; pairs++) begin
      stimulus.add_job(pairs % 4, 8 + pairs % 4, pairs, stimulus.plain_source(0), stimulus.full_pages());
    end
    ready_mode = READY_SPARSE;
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(30000, "partial lines through the egress queue");
    report_rate("partial lines through the egress queue");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_errors();
    column_job job;
    byte unsigned none[$];
    stimulus.push_config(0, stimulus.one_depth(1, 32'h0800_0000), 0);
    stimulus.push_config(1, stimulus.nested(2, 2, 32'h0880_0000), 0);
    stimulus.push_config(2, stimulus.flat(1, 0, 32'h0900_0000), 0);

    // levels above the maximum: d = 9 and 15 against D = 3, r = 7 against n = 1
    job = stimulus.custom_job(0, 0, '{8'h03, 8'h13, 8'h09, 8'h12, 8'h73, 8'h01, 8'h00, 8'h0F, 8'h13}, 120, 4'b0001);
    stimulus.lanes[0].jobs.push_back(job);

    // skipped depths: r = 1 on the first pair, r = 2 after a pair with d = 2
    job = stimulus.custom_job(1, 1, '{8'h15, 8'h25, 8'h02, 8'h25, 8'h05, 8'h25, 8'h13, 8'h00}, 120, 4'b0010);
    stimulus.lanes[1].jobs.push_back(job);

    // values missing
    job = stimulus.custom_job(2, 0, none, 200, 4'b0100);
    job.drop_values = 5;
    stimulus.lanes[2].jobs.push_back(job);

    // values left over
    job = stimulus.custom_job(3, 1, none, 200, 4'b1000);
    job.extra_values = 7;
    stimulus.lanes[3].jobs.push_back(job);

    // flat column: r above n is clamped to 0, d above D, and values missing
    job = stimulus.custom_job(0, 2, '{8'h31, 8'h01, 8'h00, 8'h27, 8'h01}, 60, 4'b0101);
    job.drop_values = 2;
    stimulus.lanes[0].jobs.push_back(job);

    // above the maximum, a skipped depth and values left over together
    job = stimulus.custom_job(1, 1, '{8'h15, 8'h29, 8'h05, 8'h03, 8'h25}, 80, 4'b1011);
    job.extra_values = 3;
    stimulus.lanes[1].jobs.push_back(job);

    // reserved beat kinds inside a good column
    job = stimulus.custom_job(2, 1, none, 150, 4'b0000);
    job.reserved_beats = 3;
    stimulus.lanes[2].jobs.push_back(job);

    // no pairs and values left over
    job = stimulus.custom_job(3, 0, none, 0, 4'b1000);
    job.extra_values = 3;
    stimulus.lanes[3].jobs.push_back(job);

    // drop every value of a flat column, and the last 20 values of a column with two depths
    job = stimulus.custom_job(0, 2, none, 100, 4'b0100);
    job.drop_values = 1000;
    stimulus.lanes[0].jobs.push_back(job);
    job = stimulus.custom_job(3, 1, none, 300, 4'b0100);
    job.drop_values = 20;
    stimulus.lanes[3].jobs.push_back(job);

    // each lane goes on with a good column
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.lanes[lane].jobs.push_back(stimulus.custom_job(lane, lane % 3, none, 150, 4'b0000));
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(50000, "error cases");
    report_rate("error cases");
  endtask

  task automatic test_core_reset();
    beat_t start;
    beat_t rest[$];
    column_job job;
    ready_mode = READY_RANDOM;
    for (int index = 0; index < 4; index++) begin
      stimulus.push_config(index, stimulus.random_shape(index + 1, index % 3, 0), 0);
    end

    // leave BYPASS in the instruction register across the core reset
    tap_reset_by_tms();
    tap_instruction(IR_BYPASS);

    for (int lane = 0; lane < 4; lane++) begin
      for (int column = 0; column < 3; column++) begin
        stimulus.add_job(lane, lane, 400, stimulus.random_source(), stimulus.full_pages());
      end
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    while (phase_columns < 2) @(posedge clk);
    $display("core reset: asserted at cycle %0d, %0d columns in flight", cycle, in_flight.num());
    check(in_flight.num() > 0, "columns in flight when the core reset is asserted");

    // offer a new column, on a descriptor written before the reset, from inside the reset
    job = new(2, 1, 600, stimulus.random_source(), stimulus.full_pages());
    stimulus.generate_job(job, rest);
    start = rest.pop_front();
    begin_phase();
    core_reset(20, 1, start);
    while (rest.size() > 0) stimulus.queue.push_back(rest.pop_front());
    $display("core reset: released at cycle %0d", cycle);
    wait_idle(20000, "column after the core reset");
    report_rate("after the core reset");
    check(phase_columns == 1, $sformatf("%0d columns completed after the core reset", phase_columns));

    check_bypass("after the core reset");
    tap_instruction(IR_IDCODE);
    read_idcode("after the core reset");
  endtask

  task automatic test_bist();
    logic [29:0] status;
    logic [63:0] value;
    beat_t nothing;
    nothing = beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, 0);

    // identification and bypass
    read_idcode("after trst_n");
    tap_instruction(IR_IDCODE);
    read_idcode("by instruction");
    tap_instruction(IR_BYPASS);
    check_bypass("on BYPASS");
    tap_instruction(IR_UNLISTED);
    check_bypass("on an unlisted instruction");

    // pause scans in Pause-DR and Pause-IR
    tap_instruction(IR_BYPASS);
    tap_paused_shift(1'b0, 9, 64'h0B5, 4, value);
    check(value[8:0] == 9'h16A, $sformatf("bypass with pauses: shifted out 0x%03h, not 0x16a", value[8:0]));
    tap_paused_shift(1'b1, 4, 64'(IR_IDCODE), 2, value);
    check(value[3:0] == 4'b0001, $sformatf("IR captured %04b across a pause, not 0001", value[3:0]));
    tap_paused_shift(1'b0, 32, 64'h0, 13, value);
    check(value[31:0] == EXPECTED_IDCODE, $sformatf("IDCODE with pauses: read 0x%08h", value[31:0]));

    // pass Capture-DR and Capture-IR without shifting, which loads the captured 0001 into the IR
    tap_capture_only(1'b0);
    read_idcode("after a DR pass without shifting");
    tap_instruction(IR_BYPASS);
    tap_capture_only(1'b1);
    read_idcode("after an IR pass without shifting");

    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    check(status == '0, $sformatf("status 0x%08h before any run", status));

    // offer reserved beats while the start bit rises, so that one is held as the port closes
    run_bist("clean", '0, 400);
    wait_idle(5000, "reserved beats after the run");
    read_status(status);
    check(status == 30'h1, $sformatf("status 0x%08h on a second read", status));

    // a core reset clears done
    core_reset(12, 0, nothing);
    read_status(status);
    check(status == '0, $sformatf("status 0x%08h after a core reset", status));

    // the memories were overwritten, so the descriptors are written again
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(lane, stimulus.random_shape(lane, lane % 3, 0), 0);
      stimulus.add_job(lane, lane, 300, stimulus.random_source(), stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(20000, "columns after BIST");
    report_rate("after BIST");
  endtask

  task automatic test_bist_fault();
    logic [29:0] expected;
    read_idcode("after trst_n");

    // one macro alone, lane 2's second dense staging bank
    sram_fault_pkg::stuck_copies = '{fail_bit_macro(21)};
    $display("bist fault: planted in %s alone, fail bit 21", fail_bit_macro(21));
    run_bist("one macro", 30'(1) << 21);

    // Plant faults in the macros whose fail bit number has bit k set. Over the
    // five runs every fail bit must then read back its own number.
    for (int k = 0; k < 5; k++) begin
      sram_fault_pkg::stuck_copies.delete();
      expected = '0;
      for (int position = 1; position <= 29; position++) begin
        if (position[k]) begin
          sram_fault_pkg::stuck_copies.push_back(fail_bit_macro(position));
          expected[position] = 1'b1;
        end
      end
      $display("bist fault: planted in %0d macros, each whose fail bit number has bit %0d set",
               sram_fault_pkg::stuck_copies.size(), k);
      run_bist($sformatf("number bit %0d", k), expected);
    end
    sram_fault_pkg::stuck_copies.delete();
  endtask

  task automatic test_tap_reset();
    logic [29:0] status;
    logic out;
    longint started;

    // a column before the run
    stimulus.push_config(0, stimulus.random_shape(2, 1, 0), 0);
    stimulus.add_job(0, 0, 300, stimulus.random_source(), stimulus.full_pages());
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(20000, "column before BIST");

    start_bist();
    started = cycle;
    while (cycle < started + 600) @(posedge clk);

    // trst_n alone, with tck stopped for the first part
    @(negedge tck);
    tck_running = 0;
    #35 trst_n = 1'b0;
    $display("tap reset: trst_n asserted at cycle %0d with tck stopped", cycle);
    #60 tck_running = 1;
    repeat (3) @(posedge tck);
    tms = 1'b1;

    // release, then leave Test-Logic-Reset in the first tck cycle after it
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    $display("tap reset: released, first access at cycle %0d", cycle);
    read_idcode("in the first access after trst_n");

    // the run goes on to its end
    finish_bist("after trst_n", '0, started);

    // the core keeps working; BIST overwrote the descriptors
    stimulus.push_config(0, stimulus.random_shape(2, 1, 0), 0);
    stimulus.push_config(1, stimulus.random_shape(3, 2, 0), 0);
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.add_job(lane, lane % 2, 300, stimulus.random_source(), stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(20000, "columns after the TAP reset");
    report_rate("after the TAP reset");
  endtask

  task automatic test_surplus();
    byte unsigned leaves[$];
    int surplus_lanes[3] = '{3, 0, 1};
    int clean_lanes[3] = '{0, 2, 3};
    beat_t nothing;
    nothing = beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, 0);
    repeat (10) leaves.push_back(8'h01);

    for (int width_code = 0; width_code < 3; width_code++) begin
      column_job job;
      string label;
      bit settled;
      label = $sformatf("surplus at %0d bits", 8 << width_code);

      // send ten valid leaves, their values, then 1,000 values more before END
      stimulus.push_config(2, stimulus.flat(1, width_code, 32'h0A00_0000 + 32'h0010_0000 * width_code), 0);
      job = stimulus.custom_job(surplus_lanes[width_code], 2, leaves, 0, 4'b1000);
      job.extra_values = 1000;
      stimulus.lanes[surplus_lanes[width_code]].jobs.push_back(job);
      begin_phase();
      stimulus.schedule_jobs(0, 0);

      // queue a clean column on another lane behind the END
      stimulus.push_config(3, stimulus.nested(2, width_code, 32'h0A80_0000 + 32'h0010_0000 * width_code), 0);
      stimulus.add_job(clean_lanes[width_code], 3, 100, stimulus.random_source(), stimulus.full_pages());
      stimulus.schedule_jobs(0, 0);
      $display("%s: lane %0d, 10 valid leaves and 1010 values, then a column on lane %0d", label,
               surplus_lanes[width_code], clean_lanes[width_code]);

      // report a hang and clear it with a core reset, so that every width is tried
      wait_settled(3000, label, settled);
      if (!settled) begin
        $display("%s: core reset to free the block at cycle %0d", label, cycle);
        core_reset(20, 0, nothing);
        continue;
      end
      report_rate(label);
      check(phase_columns == 2, $sformatf("%s: %0d columns completed, not 2", label, phase_columns));
    end

    // Values sent ahead while the lane's last vector waits at the crossbar stage. With the link
    // held, 267 vectors of this column pass the crossbar before the lane stops, so the 268th, the
    // last of page 16, waits there with its values in the window. The 800 values sent ahead then
    // fill dense staging, and the writer must hold its next word until that vector has gone, not
    // drop it. Every leaf has its value, so the lines must match the model exactly. Cut the page
    // of 96 anew if the lane's buffering changes, because with no vector left waiting the word is
    // rightly dropped, and with two the case no longer tests the hold.
    begin
      column_job job;
      string label;
      bit settled;
      label = "values ahead of a waiting vector";
      leaves.delete();
      repeat (2944) leaves.push_back(8'h01);
      stimulus.push_config(2, stimulus.flat(1, 2, 32'h0A40_0000), 0);
      wait_idle(1000, "configuration");

      // hold the link, then send 16 pages of 128 leaves and one of 96, the last followed by 896 values
      ready_hold = 1;
      job = stimulus.custom_job(2, 2, leaves, 0, 4'b0000);
      job.pages.level_sizes.delete();
      repeat (16) job.pages.level_sizes.push_back(128);
      job.pages.level_sizes.push_back(96);
      repeat (7) job.pages.level_sizes.push_back(128);
      job.pages.ahead_page = 16;
      job.pages.ahead_values = 800;
      stimulus.lanes[2].jobs.push_back(job);
      begin_phase();
      stimulus.schedule_jobs(0, 0);
      $display("%s: lane 2, 2144 valid leaves and 2944 values with the link held, then 800 valid leaves", label);

      // release the link well after staging has filled
      while (phase_first < 0 || cycle < phase_first + 1500) @(posedge clk);
      ready_hold = 0;
      $display("%s: link released at cycle %0d", label, cycle);
      wait_settled(5000, label, settled);
      if (!settled) begin
        $display("%s: core reset to free the block at cycle %0d", label, cycle);
        core_reset(20, 0, nothing);
      end else begin
        report_rate(label);
        check(phase_columns == 1, $sformatf("%s: %0d columns completed, not 1", label, phase_columns));
      end
    end
  endtask

  // Check the comparison for late values on lines made from the model: a 0 in place of a value passes
  // with error bit 2, and every value in place passes without it, while a wrong nonzero value, a changed
  // validity bit, error bit 2 that does not match the entries at 0, and a 0 in a column without late values
  // each fail
  function automatic void check_late_compare();
    column_record record;
    column_record plain;
    descriptor_t descriptor;
    line_t line;
    longint values_key;
    longint validity_key;
    longint summary_key;
    string found[$];
    descriptor = stimulus.flat(1, 2, 32'h0E00_0000);
    record = new(0, 0, 0, descriptor);
    record.late_values = 1;
    plain = new(0, 0, 0, descriptor);
    for (int i = 0; i < 64; i++) begin
      record.pairs.push_back(8'h01);
      record.values.push_back(32'h1000_0001 + 32'(i));
    end
    plain.pairs = record.pairs;
    plain.values = record.values;
    record.finish();
    plain.finish();
    values_key = line_key(4'd0, 32'h0E00_0000);
    validity_key = line_key(4'd1, 32'h0E00_0000 + 32'd4096);
    summary_key = line_key(4'(SUMMARY_STREAM), 32'h0E00_0000 + 32'd40960);
    check(record.expected.exists(values_key) && record.expected.exists(validity_key) &&
          record.expected.exists(summary_key), "bench: lines of the made-up column with late values");

    // every value in place, summary errors 0000
    record.received = record.expected;
    line = record.received[summary_key];
    check(line.data[131:128] == 4'b0000, $sformatf("bench: the made-up column has errors %04b, not 0000",
                                                   line.data[131:128]));
    void'(record.compare(found));
    check(found.size() == 0 && record.zeroed == 0,
          $sformatf("bench: late values all in place give %0d misses and %0d zeroed entries, not 0 and 0",
                    found.size(), record.zeroed));

    // error bit 2 with every value in place
    found.delete();
    line.data[130] = 1'b1;
    record.received[summary_key] = line;
    void'(record.compare(found));
    check(found.size() == 1, $sformatf("bench: late values all in place with error bit 2 give %0d misses, not 1",
                                       found.size()));

    // two values read 0, with error bit 2
    found.delete();
    line = record.received[values_key];
    line.data[32 * 3 +: 32] = 32'h0;
    line.data[32 * 17 +: 32] = 32'h0;
    record.received[values_key] = line;
    void'(record.compare(found));
    check(found.size() == 0 && record.zeroed == 2,
          $sformatf("bench: late values with two entries at 0 give %0d misses and %0d zeroed entries, not 0 and 2",
                    found.size(), record.zeroed));

    // a wrong nonzero value
    found.delete();
    line.data[32 * 5 +: 32] = 32'hDEAD_BEEF;
    record.received[values_key] = line;
    void'(record.compare(found));
    check(found.size() == 1, $sformatf("bench: late values with a wrong nonzero entry give %0d misses, not 1",
                                       found.size()));

    // two values read 0, summary errors 0000
    found.delete();
    line.data[32 * 5 +: 32] = record.expected[values_key].data[32 * 5 +: 32];
    record.received[values_key] = line;
    record.received[summary_key] = record.expected[summary_key];
    void'(record.compare(found));
    check(found.size() == 1, $sformatf("bench: late values with entries at 0 and errors 0000 give %0d misses, not 1",
                                       found.size()));

    // a leaf validity bit at 0
    found.delete();
    record.received = record.expected;
    line = record.received[validity_key];
    line.data[7] = 1'b0;
    record.received[validity_key] = line;
    void'(record.compare(found));
    check(found.size() == 1, $sformatf("bench: late values with a validity bit at 0 give %0d misses, not 1",
                                       found.size()));

    // a value at 0 in a column without late values
    found.delete();
    plain.received = plain.expected;
    line = plain.received[values_key];
    line.data[32 * 3 +: 32] = 32'h0;
    plain.received[values_key] = line;
    void'(plain.compare(found));
    check(found.size() == 1, $sformatf("bench: a value at 0 in a column without late values gives %0d misses, not 1",
                                       found.size()));
  endfunction

  // Find a vector of 8 leaves whose valid leaves start in the window word of 8 values that holds
  // the last of the sent values and end in the next word
  function automatic bit few_values_straddle(ref byte unsigned leaves[$], input int sent_values);
    int position;
    int word;
    word = sent_values / 8;
    if (sent_values % 8 == 0) return 0;
    position = 0;
    for (int vector = 0; vector < leaves.size() / 8; vector++) begin
      int count;
      count = 0;
      for (int leaf = 0; leaf < 8; leaf++) if (leaves[8 * vector + leaf] == 8'h01) count++;
      if (count > 0 && position / 8 == word && (position + count - 1) / 8 == word + 1) return 1;
      position += count;
    end
    return 0;
  endfunction

  // Columns whose valid leaves wait for values: values missing, values late, few values spread over many
  // LEVELS beats, fewer values than valid leaves, a vector whose second window word comes late, a beat's
  // values sent after a beat of null leaves with a set pause, and a first beat whose values are never
  // sent. Each is followed by a column on another lane.
  task automatic test_missing_values();
    byte unsigned all_valid[$];
    byte unsigned late_leaves[$];
    byte unsigned sparse[$];
    byte unsigned mixed[$];
    int sparse_first[3] = '{0, 50, 100};
    int sparse_last[5] = '{3, 31, 64, 90, 127};
    int mixed_counts[8] = '{5, 8, 3, 6, 1, 7, 4, 2};
    int mixed_sent[3] = '{19, 45, 55};
    int mixed_total;
    int mixed_first;
    byte unsigned split[$];
    byte unsigned paced[$];
    int clean_lanes[3] = '{0, 1, 3};
    longint unsent_seeds[3] = '{83, 80, 84};
    int paced_before;
    check_late_compare();

    // 40 LEVELS beats of 128 valid leaves, and 21 of them for the late values
    repeat (40 * 128) all_valid.push_back(8'h01);
    repeat (21 * 128) late_leaves.push_back(8'h01);

    // one LEVELS beat with 3 valid leaves, 39 of null leaves, then one with 5 valid leaves
    repeat (41 * 128) sparse.push_back(8'h00);
    foreach (sparse_first[i]) sparse[sparse_first[i]] = 8'h01;
    foreach (sparse_last[i]) sparse[40 * 128 + sparse_last[i]] = 8'h01;

    // 40 LEVELS beats whose vectors of 8 leaves hold 5, 8, 3, 6, 1, 7, 4 and 2 valid leaves in turn
    mixed_total = 0;
    mixed_first = 0;
    for (int vector = 0; vector < 40 * 16; vector++) begin
      for (int leaf = 0; leaf < 8; leaf++) mixed.push_back((leaf < mixed_counts[vector % 8]) ? 8'h01 : 8'h00);
      mixed_total += mixed_counts[vector % 8];
      if (vector < 16) mixed_first += mixed_counts[vector % 8];
    end

    // 5 valid leaves, 3 null and 6 valid, then null leaves up to 12 pairs and 20 beats of 128
    repeat (5) split.push_back(8'h01);
    repeat (3) split.push_back(8'h00);
    repeat (6) split.push_back(8'h01);
    repeat (12 + 20 * 128 - 14) split.push_back(8'h00);

    for (int step = 0; step < 13; step++) begin
      column_job job;
      string label;
      string sent;
      bit settled;
      int width_code;
      int lane;
      int clean_lane;
      logic [31:0] region;
      lane = step % 4;
      clean_lane = (step + 2) % 4;
      region = 32'h0D00_0000 + 32'h0010_0000 * step;
      if (step < 3) begin
        // no VALUES beat at all: every leaf takes 0 and the summary flags values missing
        width_code = step;
        label = $sformatf("missing values at %0d bits", 8 << width_code);
        stimulus.push_config(4, stimulus.flat(1, width_code, region), 0);
        job = stimulus.custom_job(lane, 4, all_valid, 0, 4'b0100);
        job.drop_values = all_valid.size();
        sent = "40 LEVELS beats of 128 valid leaves and no VALUES";
      end else if (step == 3) begin
        // every value after the last LEVELS beat, against the producer rules
        width_code = 2;
        label = "late values at 32 bits";
        stimulus.push_config(4, stimulus.flat(1, width_code, region), 0);
        job = stimulus.custom_job(lane, 4, late_leaves, 0, 4'b0000);
        job.late_values = 1;
        sent = "21 LEVELS beats of 128 valid leaves, then their 2688 values in 84 VALUES beats";
      end else if (step >= 10) begin
        // The second vector takes values 5 to 7 from its first window word and value 8 from the carried
        // values of its second, while values 9 and 10 come after the last LEVELS beat. Its last two
        // leaves take 0, and the summary must flag values missing although every value arrives.
        width_code = step - 10;
        label = $sformatf("late second word at %0d bits", 8 << width_code);
        stimulus.push_config(4, stimulus.flat(1, width_code, region), 0);
        job = stimulus.custom_job(lane, 4, split, 0, 4'b0000);
        job.late_values = 1;
        job.pages.late_from = 1;
        job.pages.level_sizes.push_back(12);
        repeat (20) job.pages.level_sizes.push_back(128);
        sent = {"a LEVELS beat of 12 pairs with 9 valid leaves and their values, 20 of 128 pairs with 2 valid, ",
                "then their 2 values"};
      end else if (step >= 7) begin
        int sent_values;
        sent_values = mixed_sent[step - 7];
        width_code = step - 7;
        label = $sformatf("few values at %0d bits", 8 << width_code);
        check(sent_values < mixed_first,
              $sformatf("%s: %0d values, not fewer than the %0d valid leaves of the first beat",
                        label, sent_values, mixed_first));
        check(few_values_straddle(mixed, sent_values),
              $sformatf("%s: no vector runs from the word of the last values into the next", label));

        // fewer values than valid leaves, all after the first LEVELS beat: leaf n takes value n below
        // the count sent and 0 from there on
        stimulus.push_config(4, stimulus.flat(1, width_code, region), 0);
        job = stimulus.custom_job(lane, 4, mixed, 0, 4'b0100);
        job.drop_values = mixed_total - sent_values;

        // keep every value nonzero, so that a leaf showing a value in place of 0 is seen at 8 bits too
        foreach (job.custom_values[i]) job.custom_values[i] = job.custom_values[i] | 32'd1;
        sent = $sformatf("40 LEVELS beats with %0d valid leaves, %0d in the first, then %0d values after it",
                         mixed_total, mixed_first, sent_values);
      end else begin
        // within the producer rules: each LEVELS beat followed by its few values
        width_code = step - 4;
        label = $sformatf("sparse values at %0d bits", 8 << width_code);
        stimulus.push_config(4, stimulus.flat(1, width_code, region), 0);
        job = stimulus.custom_job(lane, 4, sparse, 0, 4'b0000);
        sent = "a LEVELS beat with 3 valid leaves and their values, 39 of null leaves, one with 5 and their values";
      end
      run_late_case(job, width_code, region, clean_lane, label, sent, settled);
    end

    // A LEVELS beat of 1 to 7 valid leaves and their values, one of 128 valid leaves and one of 128 null
    // leaves, then the 128 values of the second beat after a pause of 0 to 23 idle cycles
    for (int valid = 1; valid <= 7; valid++) begin
      for (int pause = 0; pause < 24; pause++) begin
        column_job job;
        string label;
        string sent;
        bit settled;
        logic [31:0] region;
        paced.delete();
        for (int pair = 0; pair < 128; pair++) paced.push_back((pair < valid) ? 8'h01 : 8'h00);
        repeat (128) paced.push_back(8'h01);
        repeat (128) paced.push_back(8'h00);
        label = $sformatf("late values after %0d valid leaves, pause %0d", valid, pause);
        region = 32'h0E10_0000 + 32'h0002_0000 * (24 * (valid - 1) + pause);
        stimulus.push_config(4, stimulus.flat(1, 2, region), 0);
        job = stimulus.custom_job(2, 4, paced, 0, 4'b0000);
        job.late_values = 1;
        job.pages.late_from = 1;
        job.pages.pause_page = 2;
        job.pages.pause_cycles = pause;
        paced_before = paced_beats;
        sent = $sformatf("LEVELS beats of %0d, 128 and 0 valid leaves, then the second beat's values", valid);
        run_late_case(job, 2, region, clean_lanes[pause % 3], label, sent, settled);
        if (settled) check(paced_beats == paced_before + 1, $sformatf("%s: the pause was not measured", label));
      end
    end

    // Two depths: two LEVELS beats of 128 pairs, only the second followed by its values, then a beat of 3
    // valid leaves whose values come after a pause of 0 to 23 idle cycles. Each width draws its pairs from
    // a seed of its own, so that they do not depend on the cases before.
    for (int width_code = 0; width_code < 3; width_code++) begin
      for (int pause = 0; pause < 24; pause++) begin
        column_job job;
        record_source source;
        prng own;
        string label;
        string sent;
        bit settled;
        int first_leaves;
        int second_leaves;
        logic [31:0] region;
        byte unsigned pairs[$];
        int unsigned values[$];
        label = $sformatf("first values never sent at %0d bits, pause %0d", 8 << width_code, pause);
        region = 32'h0F80_0000 + 32'h0002_0000 * (24 * width_code + pause);
        stimulus.push_config(4, stimulus.nested(2, width_code, region), 0);
        own = new(unsent_seeds[width_code]);
        source = new(own);
        source.shape = decode(stimulus.table_view[4]);
        source.leaf_null_percent = 30;
        source.null_percent = 10;
        source.empty_percent = 10;
        source.set_lengths(1, 3);
        source.emit_pairs(256, pairs, values);
        while (pairs.size() > 256) void'(pairs.pop_back());
        pairs.push_back(8'h05);
        pairs.push_back(8'h25);
        pairs.push_back(8'h25);
        first_leaves = 0;
        second_leaves = 0;
        for (int pair = 0; pair < 256; pair++) begin
          if (takes_value(source.shape, pairs[pair])) begin
            if (pair < 128) first_leaves++;
            else second_leaves++;
          end
        end
        check(first_leaves > 0 && second_leaves > 0, $sformatf("%s: %0d and %0d valid leaves, not both above 0",
                                                               label, first_leaves, second_leaves));

        // send the values of the second and third beats only, each value with bit 0 set
        job = stimulus.custom_job(2, 4, pairs, 0, 4'b0100);
        job.drop_values = first_leaves;
        foreach (job.custom_values[i]) job.custom_values[i] = job.custom_values[i] | 32'd1;
        job.pages.level_sizes = '{128, 128, 3};
        job.pages.unsent_page = 0;
        job.pages.pause_page = 2;
        job.pages.pause_cycles = pause;
        sent = $sformatf("LEVELS beats of 128, 128 and 3 pairs with %0d, %0d and 3 valid leaves, the first %s",
                         first_leaves, second_leaves, "without values");
        paced_before = paced_beats;
        run_late_case(job, width_code, region, clean_lanes[width_code], label, sent, settled);
        if (settled) check(paced_beats == paced_before + 1, $sformatf("%s: the pause was not measured", label));
      end
    end
  endtask

  // Send a column whose values come late or never, then a clean column on another lane behind its END.
  // A case that does not finish is reported and the block is freed by a core reset, so that the next
  // case can run.
  task automatic run_late_case(input column_job job, input int width_code, input logic [31:0] region,
                               input int clean_lane, input string label, input string sent, output bit settled);
    beat_t nothing;
    nothing = beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, 0);
    stimulus.lanes[job.lane].jobs.push_back(job);
    begin_phase();
    stimulus.schedule_jobs(0, 0);

    // queue a clean column on another lane behind the END
    stimulus.push_config(5, stimulus.nested(2, width_code, region + 32'h0008_0000), 0);
    stimulus.add_job(clean_lane, 5, 100, stimulus.random_source(), stimulus.full_pages());
    stimulus.schedule_jobs(0, 0);
    $display("%s: lane %0d, %s, then a column on lane %0d", label, job.lane, sent, clean_lane);

    // report a hang and clear it with a core reset
    wait_settled(3000, label, settled);
    if (!settled) begin
      $display("%s: core reset to free the block at cycle %0d", label, cycle);
      core_reset(20, 0, nothing);
      return;
    end
    report_rate(label);
    check(phase_columns == 2, $sformatf("%s: %0d columns completed, not 2", label, phase_columns));
  endtask

  task automatic test_tap_update();
    longint edge_cycle;
    longint fell;
    longint low_from;
    int low_cycles;
    logic [63:0] value;
    logic [29:0] status;
    bit open;
    beat_t nothing;
    nothing = beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, 0);
    read_idcode("at the start");

    // select MBIST_CTRL and clear the start bit
    descriptor_lost = '1;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'h0, value);
    fork
      time_closed_ingress();
    join_none

    // expect the run from the falling edge in Update-DR, with tck held at 0
    stop_in_update(edge_cycle);
    $display("tap update: tck stopped after its falling edge in Update-DR at cycle %0d", edge_cycle);
    fell = -1;
    while (cycle < edge_cycle + 300) begin
      @(posedge clk);
      if (fell < 0 && s_axis_tready === 1'b0) fell = cycle;
    end
    if (fell >= 0) $display("tap update: s_axis_tready fell %0d cycles after the falling edge", fell - edge_cycle);
    if (fell < 0) begin
      check(0, "tap update: no BIST run in 300 cycles with tck stopped after Update-DR");
    end else begin
      check(fell <= edge_cycle + BIST_START_CYCLES,
            $sformatf("tap update: s_axis_tready fell %0d cycles after the falling edge in Update-DR, not within %0d",
                      fell - edge_cycle, BIST_START_CYCLES));
    end
    restart_tck();
    $display("tap update: tck running again at cycle %0d", cycle);
    finish_bist("tck stopped in Update-DR", '0, edge_cycle);

    // repeat with a core reset before the next rising edge of tck
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'h0, value);
    descriptor_lost = '1;
    stop_in_update(edge_cycle);
    repeat (2) @(posedge clk);
    $display("tap update: rst_n asserted at cycle %0d, tck stopped since cycle %0d", cycle + 1, edge_cycle);
    core_reset(20, 0, nothing);
    open = 0;
    repeat (200) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        open = 1;
        break;
      end
    end
    check(open, "tap update: s_axis_tready rises after the core reset");
    repeat (50) @(posedge clk);
    restart_tck();
    $display("tap update: tck running again at cycle %0d", cycle);

    // expect no run from a bit written before the reset
    low_cycles = 0;
    low_from = -1;
    repeat (3000) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b1) begin
        if (low_from < 0) low_from = cycle;
        low_cycles++;
      end
    end
    check(low_cycles == 0,
          $sformatf("tap update: s_axis_tready low for %0d cycles from cycle %0d after the core reset, %s", low_cycles,
                    low_from, "a run from a start bit written before it"));
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    check(status == '0, $sformatf("tap update: status 0x%08h after the core reset, not 0", status));
    $display("tap update: status 0x%08h after the core reset", status);

    // check that the block works on
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(lane, stimulus.random_shape(lane, lane % 3, 0), 0);
      stimulus.add_job(lane, lane, 200, stimulus.random_source(), stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(10000, "columns after the start bit runs");
    report_rate("after the start bit runs");
  endtask

  task automatic test_stall_queue();
    byte unsigned y_pairs[$];
    byte unsigned x_pairs[$];
    column_job job;
    longint released;
    int x_summary;
    int late;
    int first_late;
    longint drain;
    longint drain_limit;
    longint origin;
    string order_text;

    // Build column Y with three depths and column X with two, both of 8-bit values, with null
    // and empty lists, null leaves and no error.
    y_pairs = '{8'h07, 8'h37, 8'h27, 8'h16, 8'h37, 8'h00, 8'h01, 8'h02, 8'h13, 8'h14,
                8'h25, 8'h07, 8'h37, 8'h37, 8'h36, 8'h27, 8'h17, 8'h07, 8'h37};
    x_pairs = '{8'h05, 8'h25, 8'h24, 8'h15, 8'h00, 8'h01, 8'h02, 8'h13, 8'h05, 8'h25,
                8'h25, 8'h15, 8'h24, 8'h05, 8'h14, 8'h25, 8'h05, 8'h15, 8'h25};
    origin = cycle;
    stimulus.push_config(0, stimulus.nested(3, 0, 32'h0B00_0000), 0);
    stimulus.push_config(1, stimulus.nested(2, 0, 32'h0B80_0000), 0);
    wait_idle(1000, "configuration");

    // stall the link, then column Y on lane 1 as tag 0, with its values in two beats
    log_egress = 1;
    egress_log.delete();
    while (cycle < origin + 134) @(posedge clk);
    ready_hold = 1;
    stimulus.next_tag = 0;
    job = stimulus.custom_job(1, 0, y_pairs, 0, 4'b0000);
    job.pages.value_sizes = '{6};
    stimulus.lanes[1].jobs.push_back(job);
    begin_phase();
    stimulus.schedule_jobs(0, 0);

    // send column X on lane 2 as tag 1, long after Y's lines are finished
    while (cycle < origin + 734) @(posedge clk);
    job = stimulus.custom_job(2, 1, x_pairs, 0, 4'b0000);
    stimulus.lanes[2].jobs.push_back(job);
    stimulus.schedule_jobs(0, 0);
    while (cycle < origin + 1334) @(posedge clk);
    ready_hold = 0;
    released = cycle;
    $display("stall queue: Y started at cycle %0d, X at %0d, egress released at %0d",
             started_at.exists(0) ? started_at[0] : -1, started_at.exists(1) ? started_at[1] : -1, released);
    wait_idle(3000, "columns behind the stall");
    report_rate("columns behind the stall");

    // check that Y's lines, queued before X's summary existed, all leave ahead of it
    x_summary = -1;
    foreach (egress_log[i]) if (egress_log[i].tag == 1 && egress_log[i].last) x_summary = i;
    late = 0;
    first_late = -1;
    foreach (egress_log[i]) begin
      if (egress_log[i].tag == 0 && x_summary >= 0 && i > x_summary) begin
        if (first_late < 0) first_late = i;
        late++;
      end
    end
    check(x_summary >= 0, "stall queue: summary of X (tag 1) not seen");
    order_text = "";
    if (late > 0) begin
      order_text = $sformatf("stall queue: %0d lines of Y (tag 0) left after the summary of X (tag 1) at cycle %0d",
                             late, egress_log[x_summary].at);
      order_text = $sformatf("%s, the first of stream %0d at cycle %0d", order_text, egress_log[first_late].stream,
                             egress_log[first_late].at);
    end
    check(late == 0, order_text);
    foreach (egress_log[i]) begin
      $display("stall queue: line %0d at cycle %0d, tag %0d stream %0d%s", i, egress_log[i].at, egress_log[i].tag,
               egress_log[i].stream, egress_log[i].last ? ", summary" : "");
    end

    // Stall a long 32-bit column on lane 0 until the queue and the lane are full. The
    // queue's lines must then leave at its rate of one line in two cycles. The bound adds
    // half of that, which makes it the time in which a full queue empties at the sustained rate.
    stimulus.push_config(2, stimulus.flat(0, 2, 32'h0C00_0000), 0);
    wait_idle(1000, "configuration");
    ready_hold = 1;
    stimulus.add_job(0, 2, 4096, stimulus.plain_source(0), stimulus.full_pages());
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    while (phase_first < 0 || cycle < phase_first + 2000) @(posedge clk);
    egress_log.delete();
    ready_hold = 0;
    released = cycle;
    $display("stall queue: lane 0 stalled for 2000 cycles, %0d beats still queued, released at cycle %0d",
             stimulus.queue.size(), released);
    wait_idle(5000, "column after a long stall");
    report_rate("column after a long stall");
    drain = (egress_log.size() >= QUEUE_LINES) ? egress_log[QUEUE_LINES - 1].at - released : -1;
    $display("FIGURE stall_drain_cycles %0d", drain);
    drain_limit = QUEUE_LINE_CYCLES * QUEUE_LINES * 3 / 2;
    check(drain >= 0 && drain <= drain_limit,
          $sformatf("stall queue: %0d lines took %0d cycles after the release, more than %0d", QUEUE_LINES, drain,
                    drain_limit));
    for (int i = 0; i < egress_log.size() && i < QUEUE_LINES + 8; i += 4) begin
      $display("stall queue: line %0d after the release at cycle %0d", i + 1, egress_log[i].at);
    end
    log_egress = 0;
  endtask

  task automatic test_status_reset();
    logic [29:0] status;
    logic [29:0] planted;
    int offsets[3] = '{1, 8, 16};
    beat_t nothing;
    nothing = beat_maker::empty_beat(stimulus.rng, 0, BEAT_END, 0);
    read_idcode("at the start");
    planted = (30'(1) << 2) | 30'h1;
    sram_fault_pkg::stuck_copies = '{fail_bit_macro(2)};
    $display("status reset: fault planted in %s, fail bit 2", fail_bit_macro(2));

    // drop rst_n early, midway and late in the tck cycle of Select-DR-Scan
    foreach (offsets[pass]) begin
      int edges;
      longint fell;
      longint capture;
      string label;
      label = $sformatf("status reset %0d", pass + 1);
      run_bist(label, 30'(1) << 2);
      edges = tap_edges;
      fell = -1;
      capture = -1;
      fork
        read_status(status);
        begin
          wait (tap_edges == edges + 1);
          repeat (offsets[pass]) @(posedge clk);
          fell = cycle + 1;
          core_reset(20, 0, nothing);
        end
        begin
          wait (tap_edges == edges + 2);
          capture = cycle;
        end
      join
      $display("%s: rst_n fell at cycle %0d, tck rose into Capture-DR at %0d, read 0x%08h", label, fell, capture,
               status);
      check(capture - fell >= 5, $sformatf("bench: %s: the core was not in reset before Capture-DR", label));
      check(status == '0 || status == planted,
            $sformatf("%s: read 0x%08h with the core reset in Select-DR-Scan, not 0 or 0x%08h%s", label, status,
                      planted, (status == 30'h1) ? ": done with the fail bit gone" : ""));
      read_status(status);
      check(status == '0, $sformatf("%s: later read 0x%08h, not 0", label, status));
    end
    sram_fault_pkg::stuck_copies.delete();

    // check that the block works on
    for (int lane = 0; lane < 4; lane++) begin
      stimulus.push_config(lane, stimulus.random_shape(lane, lane % 3, 0), 0);
      stimulus.add_job(lane, lane, 200, stimulus.random_source(), stimulus.full_pages());
    end
    begin_phase();
    stimulus.schedule_jobs(0, 0);
    wait_idle(10000, "columns after the status reads");
    report_rate("after the status reads");
  endtask

  // Check the reference model on hand-worked cases
  task automatic check_model();
    string found[$];
    int cases;
    cases = model_cases::run_cases(found);
    foreach (found[i]) miss($sformatf("model: %s", found[i]));
    $display("model: %0d hand-worked cases, %0d differences", cases, found.size());
  endtask

  // Run one test. Each watchdog is about four times the test's length on a block that meets its rates.
  task automatic run_test(input string name);
    case (name)
      "sustained": begin
        watchdog_cycles = cycle + 15000;
        test_sustained();
      end
      "virus": begin
        watchdog_cycles = cycle + 22000;
        test_virus();
      end
      "flat_virus": begin
        watchdog_cycles = cycle + 10000;
        test_flat_virus();
      end
      "random": begin
        watchdog_cycles = cycle + 15000;
        test_random();
      end
      "short_lists": begin
        watchdog_cycles = cycle + 5000;
        test_short_lists();
      end
      "odd_pages": begin
        watchdog_cycles = cycle + 6000;
        test_odd_pages();
      end
      "column_change": begin
        watchdog_cycles = cycle + 30000;
        test_column_change();
      end
      "errors": begin
        watchdog_cycles = cycle + 4000;
        test_errors();
      end
      "core_reset": begin
        watchdog_cycles = cycle + 10000;
        test_core_reset();
      end
      "bist": begin
        watchdog_cycles = cycle + 30000;
        test_bist();
      end
      "bist_fault": begin
        watchdog_cycles = cycle + 50000;
        test_bist_fault();
      end
      "tap_reset": begin
        watchdog_cycles = cycle + 15000;
        test_tap_reset();
      end
      "surplus": begin
        watchdog_cycles = cycle + 15000;
        test_surplus();
      end
      "missing_values": begin
        watchdog_cycles = cycle + 300000;
        test_missing_values();
      end
      "tap_update": begin
        watchdog_cycles = cycle + 40000;
        test_tap_update();
      end
      "stall_queue": begin
        watchdog_cycles = cycle + 20000;
        test_stall_queue();
      end
      "status_reset": begin
        watchdog_cycles = cycle + 60000;
        test_status_reset();
      end
      default: miss($sformatf("unknown test %s", name));
    endcase
  endtask

  // Split a chain of tests such as errors+surplus
  function automatic void split_tests(input string chain, ref string names[$]);
    string name;
    name = "";
    for (int i = 0; i < chain.len(); i++) begin
      if (chain[i] == "+") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(chain[i])};
      end
    end
    names.push_back(name);
  endfunction

  initial begin
    longint idle_from;
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    drive_rng = new(longint'(seed) + 1000);
    ready_rng = new(longint'(seed) + 2000);
    for (int i = 0; i < 16; i++) shadow[i] = '0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    check_model();
    bench_start();

    // run each test of the chain in turn, from an open link and a reset test access port
    split_tests(test_name, names);
    foreach (names[i]) begin
      if (i > 0) begin
        ready_mode = READY_ALWAYS;
        ingress_gap_percent = 0;
        tap_reset_by_tms();
      end
      $display("run %s from cycle %0d", names[i], cycle);
      run_test(names[i]);
    end

    // nothing may follow the last summary
    idle_from = lines_accepted;
    repeat (50) @(posedge clk);
    check(lines_accepted == idle_from && in_flight.num() == 0, "egress quiet after the last summary");
    run_done = 1;
  end

endmodule
