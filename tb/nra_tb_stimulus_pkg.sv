// Nested record assembler testbench stimulus

package nra_tb_stimulus_pkg;

  import nra_model_pkg::*;

  localparam logic [2:0] BEAT_CONFIG = 3'd0;
  localparam logic [2:0] BEAT_START = 3'd1;
  localparam logic [2:0] BEAT_LEVELS = 3'd2;
  localparam logic [2:0] BEAT_VALUES = 3'd3;
  localparam logic [2:0] BEAT_END = 3'd4;

  localparam int VALUE_RANDOM = 0;
  localparam int VALUE_ALTERNATE = 1;

  typedef struct {
    logic [1023:0] data;
    logic [127:0] keep;
    logic [1:0] dest;
    logic [2:0] kind;
    logic last;

    // idle cycles on s_axis ahead of the beat, counted from the acceptance of the beat before it, or -1
    // when the driver may offer it at once
    int pause;
  } beat_t;

  // Deterministic generator, so that every simulator sees the same stimulus
  class prng;
    logic [63:0] state;

    function new(input longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
      if (state == 0) state = 64'd1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(input int low, input int high);
      int unsigned span;
      if (high <= low) return low;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(input int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [1023:0] bits1024();
      logic [1023:0] word;
      for (int i = 0; i < 32; i++) word[32 * i +: 32] = next();
      return word;
    endfunction
  endclass

  // Records of a column, as level pairs and dense values
  class record_source;
    prng rng;
    shape_t shape;
    int null_percent;
    int empty_percent;
    int min_length[MAX_DEPTHS + 1];
    int max_length[MAX_DEPTHS + 1];
    int leaf_null_percent;
    bit alternate;
    int value_mode;
    int value_run;
    int value_beat;
    int value_phase;
    int value_page;
    bit toggle[MAX_DEPTHS + 2];
    int unsigned value_count;
    int page_index;
    int unsigned page_count;

    function new(input prng rng);
      this.rng = rng;
      null_percent = 0;
      empty_percent = 0;
      leaf_null_percent = 0;
      alternate = 0;
      value_mode = VALUE_RANDOM;
      value_run = 1;
      value_beat = 0;
      value_phase = 0;
      value_page = 0;
      value_count = 0;
      page_index = -1;
      page_count = 0;
      for (int k = 0; k <= MAX_DEPTHS; k++) begin
        min_length[k] = 1;
        max_length[k] = 4;
      end
      for (int k = 0; k <= MAX_DEPTHS + 1; k++) toggle[k] = 0;
    endfunction

    function void set_lengths(input int low, input int high);
      for (int k = 0; k <= MAX_DEPTHS; k++) begin
        min_length[k] = low;
        max_length[k] = high;
      end
    endfunction

    function bit nullable_list(input int k);
      return shape.def_valid[k] > shape.def_elem[k - 1];
    endfunction

    function bit emptiable_list(input int k);
      return shape.def_elem[k] > shape.def_valid[k];
    endfunction

    function bit nullable_leaf();
      return shape.max_def > shape.def_elem[shape.depths];
    endfunction

    // Start every depth with a null entry (0) or a present one (1)
    function void set_null_phase(input bit phase);
      for (int k = 0; k <= MAX_DEPTHS + 1; k++) toggle[k] = phase;
    endfunction

    // Alternate between null (1) and present (0) at one depth
    function bit next_toggle(input int k);
      toggle[k] = !toggle[k];
      return toggle[k];
    endfunction

    // Alternating values flip every value_run values. With value_beat set, the beats of values also
    // take the phases 0, 1, 1, 0 in turn. With value_page set instead, the runs restart on every page
    // of that many pairs, and the pages take the phases 0, 1, 1, 0 in turn.
    function int unsigned next_value(input int pair_index);
      int unsigned value;
      int unsigned step;
      if (value_page > 0) begin
        if (pair_index / value_page != page_index) begin
          page_index = pair_index / value_page;
          page_count = 0;
        end
        step = page_count / value_run + page_index + page_index / 2 + value_phase;
        page_count++;
      end else begin
        step = value_count / value_run + value_phase;
        if (value_beat > 0) step += value_count / value_beat + value_count / (2 * value_beat);
      end
      case (value_mode)
        VALUE_ALTERNATE: value = step[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
        default: value = rng.next();
      endcase
      value_count++;
      return value;
    endfunction

    function void emit_record(ref byte unsigned pairs[$], ref int unsigned values[$]);
      int remaining[MAX_DEPTHS + 2];
      int n;
      int k;
      int r;
      n = shape.depths;
      k = 1;
      r = 0;
      forever begin
        bit descend;
        descend = 0;
        if (k > n) begin
          bit null_leaf;
          if (!nullable_leaf()) null_leaf = 0;
          else if (alternate) null_leaf = next_toggle(k);
          else null_leaf = rng.chance(leaf_null_percent);
          if (null_leaf) begin
            pairs.push_back({4'(r), 4'(rng.range(shape.def_elem[n], shape.max_def - 1))});
          end else begin
            values.push_back(next_value(pairs.size()));
            pairs.push_back({4'(r), 4'(shape.max_def)});
          end
        end else begin
          int kind;
          if (alternate) kind = (nullable_list(k) && next_toggle(k)) ? 0 : 2;
          else if (nullable_list(k) && rng.chance(null_percent)) kind = 0;
          else if (emptiable_list(k) && rng.chance(empty_percent)) kind = 1;
          else kind = 2;
          if (kind == 0) begin
            pairs.push_back({4'(r), 4'(rng.range(shape.def_elem[k - 1], shape.def_valid[k] - 1))});
          end else if (kind == 1) begin
            pairs.push_back({4'(r), 4'(rng.range(shape.def_valid[k], shape.def_elem[k] - 1))});
          end else begin
            remaining[k] = rng.range(min_length[k], max_length[k]);
            k = k + 1;
            descend = 1;
          end
        end

        // climb to the next element of an open list
        if (!descend) begin
          forever begin
            k = k - 1;
            if (k == 0) return;
            remaining[k]--;
            if (remaining[k] > 0) begin
              r = k;
              k = k + 1;
              break;
            end
          end
        end
      end
    endfunction

    function void emit_pairs(input int target, ref byte unsigned pairs[$], ref int unsigned values[$]);
      while (pairs.size() < target) emit_record(pairs, values);
    endfunction
  endclass

  // Page sizes of LEVELS and VALUES beats
  class page_policy;
    int level_sizes[$];
    int value_sizes[$];
    bit random_levels;
    bit random_values;
    int zero_percent;
    int trailing_percent;
    bit garbage;
    bit values_last;
    int ahead_page;
    int ahead_values;
    int late_from;
    int unsent_page;
    int pause_page;
    int pause_cycles;
    int level_next;
    int value_next;

    function new();
      random_levels = 0;
      random_values = 0;
      zero_percent = 0;
      trailing_percent = 0;
      garbage = 0;
      values_last = 0;
      ahead_page = 0;
      ahead_values = 0;
      late_from = 0;
      unsent_page = -1;
      pause_page = -1;
      pause_cycles = 0;
      level_next = 0;
      value_next = 0;
    endfunction

    function int level_size(input prng rng);
      int size;
      if (level_sizes.size() > 0) begin
        size = level_sizes[level_next % level_sizes.size()];
        level_next++;
      end else if (random_levels) begin
        if (rng.chance(30)) size = rng.range(1, 12);
        else size = rng.range(1, 128);
      end else begin
        size = 128;
      end
      return size;
    endfunction

    function int value_size(input prng rng, input int most);
      int size;
      if (value_sizes.size() > 0) begin
        size = value_sizes[value_next % value_sizes.size()];
        value_next++;
      end else if (random_values) begin
        size = rng.range(1, most);
      end else begin
        size = most;
      end
      return (size > most) ? most : size;
    endfunction
  endclass

  // Beat and descriptor makers, kept in a class so that each is compiled once
  class beat_maker;

    static function logic [127:0] prefix_keep(input int bytes);
      return (bytes >= 128) ? '1 : ((128'd1 << bytes) - 1);
    endfunction

    static function beat_t empty_beat(input prng rng, input bit garbage, input logic [2:0] kind, input int lane);
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      beat.dest = 2'(lane);
      beat.kind = kind;
      beat.last = 1'b0;
      beat.pause = -1;
      if (garbage) begin
        beat.data = rng.bits1024();
        for (int i = 0; i < 4; i++) beat.keep[32 * i +: 32] = rng.next();
        beat.last = rng.chance(50);
      end
      return beat;
    endfunction

    static function beat_t config_beat(input prng rng, input bit garbage, input int index,
                                       input descriptor_t descriptor);
      beat_t beat;
      int lane;
      lane = 0;
      if (garbage) lane = rng.range(0, 3);
      beat = empty_beat(rng, garbage, BEAT_CONFIG, lane);
      beat.data[3:0] = 4'(index);
      beat.data[575:64] = descriptor;
      if (!garbage) beat.keep = '1;
      return beat;
    endfunction

    static function beat_t start_beat(input prng rng, input bit garbage, input int lane, input int index,
                                      input int tag);
      beat_t beat;
      beat = empty_beat(rng, garbage, BEAT_START, lane);
      beat.data[3:0] = 4'(index);
      beat.data[15:8] = 8'(tag);
      return beat;
    endfunction

    static function beat_t levels_beat(input prng rng, input bit garbage, input int lane,
                                       ref byte unsigned pairs[$], input int first, input int count);
      beat_t beat;
      beat = empty_beat(rng, garbage, BEAT_LEVELS, lane);
      for (int i = 0; i < count; i++) beat.data[8 * i +: 8] = pairs[first + i];
      beat.keep = prefix_keep(count);
      return beat;
    endfunction

    // VALUES beat, with up to bytes-1 ignored bytes after the last value
    static function beat_t values_beat(input prng rng, input bit garbage, input int lane, input int width,
                                       ref int unsigned values[$], input int first, input int count,
                                       input int trailing);
      beat_t beat;
      int bytes;
      bytes = width / 8;
      beat = empty_beat(rng, garbage, BEAT_VALUES, lane);
      for (int i = 0; i < count; i++) begin
        case (width)
          8: beat.data[8 * i +: 8] = values[first + i][7:0];
          16: beat.data[16 * i +: 16] = values[first + i][15:0];
          default: beat.data[32 * i +: 32] = values[first + i];
        endcase
      end
      for (int i = 0; i < trailing; i++) beat.data[8 * (count * bytes + i) +: 8] = 8'(rng.next());
      beat.keep = prefix_keep(count * bytes + trailing);
      return beat;
    endfunction

    // Cut a column into beats: each LEVELS page is followed by the values its leaves take, or, with
    // values_last set, the values of page late_from (counted from 0) and after follow the last LEVELS
    // beat, against the producer rules. With ahead_values set, that many more values follow page
    // ahead_page, also against the rules, and later pages send only what their leaves still lack. Page
    // unsent_page sends no values, and the values given are those of the other pages. The first VALUES
    // beat after page pause_page waits pause_cycles idle cycles after that page is accepted.
    static function void column_beats(input prng rng, input page_policy pages, input int lane,
                                      input int index, input int tag, input shape_t shape,
                                      ref byte unsigned pairs[$], ref int unsigned values[$],
                                      ref beat_t beats[$]);
      int next_pair;
      int next_value;
      int page;
      int bytes;
      int most;
      int leaves;
      bit garbage;
      int levels_page;
      bit paced;
      garbage = pages.garbage;
      bytes = shape.width / 8;
      most = 128 / bytes;
      next_pair = 0;
      next_value = 0;
      page = 0;
      leaves = 0;
      levels_page = -1;
      paced = pages.pause_page < 0;
      beats.push_back(start_beat(rng, garbage, lane, index, tag));

      while (next_pair < pairs.size() ||
             (next_pair == 0 && pages.zero_percent > 0 && rng.chance(pages.zero_percent))) begin
        int count;
        int needed;

        // send one page of pairs
        count = pages.level_size(rng);
        if (pages.zero_percent > 0 && rng.chance(pages.zero_percent)) count = 0;
        if (count > pairs.size() - next_pair) count = pairs.size() - next_pair;
        beats.push_back(levels_beat(rng, garbage, lane, pairs, next_pair, count));
        levels_page = page;
        needed = 0;
        for (int i = next_pair; i < next_pair + count; i++) begin
          if (takes_value(shape, pairs[i])) needed++;
        end
        next_pair += count;
        leaves += needed;

        // send the values of that page
        if (pages.ahead_values > 0) begin
          needed = leaves - next_value;
          if (page == pages.ahead_page) needed += pages.ahead_values;
          if (needed < 0) needed = 0;
        end
        if (pages.values_last && page >= pages.late_from) needed = 0;
        if (page == pages.unsent_page) needed = 0;
        page++;
        if (needed > values.size() - next_value) needed = values.size() - next_value;
        while (needed > 0 || (pages.zero_percent > 0 && rng.chance(pages.zero_percent / 2 + 1))) begin
          int trailing;
          int size;
          trailing = 0;
          if (bytes > 1 && pages.trailing_percent > 0 && rng.chance(pages.trailing_percent)) begin
            trailing = rng.range(1, bytes - 1);
          end
          size = pages.value_size(rng, (128 - trailing) / bytes);
          if (pages.zero_percent > 0 && rng.chance(pages.zero_percent)) size = 0;
          if (size > needed) size = needed;
          beats.push_back(values_beat(rng, garbage, lane, shape.width, values, next_value, size, trailing));
          if (levels_page == pages.pause_page && !paced) beats[beats.size() - 1].pause = pages.pause_cycles;
          paced = paced || levels_page == pages.pause_page;
          next_value += size;
          needed -= size;
        end
      end

      // values left over go ahead of END
      while (next_value < values.size()) begin
        int size;
        size = values.size() - next_value;
        if (size > most) size = most;
        beats.push_back(values_beat(rng, garbage, lane, shape.width, values, next_value, size, 0));
        if (levels_page == pages.pause_page && !paced) beats[beats.size() - 1].pause = pages.pause_cycles;
        paced = paced || levels_page == pages.pause_page;
        next_value += size;
      end
      beats.push_back(empty_beat(rng, garbage, BEAT_END, lane));
      beats[beats.size() - 1].last = 1'b1;
    endfunction

    // Thresholds that a real nesting gives: each depth optional or not, with room for empty lists
    static function descriptor_t random_descriptor(input prng rng, input int depths, input int width_code,
                                                   input bit odd_codes);
      descriptor_t descriptor;
      int def_valid[MAX_DEPTHS + 1];
      int def_elem[MAX_DEPTHS + 1];
      int max_def;
      int depth_code;
      int width_field;
      def_valid[0] = 0;
      def_elem[0] = 0;
      for (int k = 1; k <= MAX_DEPTHS; k++) begin
        if (k <= depths) begin
          def_valid[k] = def_elem[k - 1] + (rng.chance(60) ? 1 : 0);
          def_elem[k] = def_valid[k] + 1 + (rng.chance(20) ? 1 : 0);
        end else begin
          def_valid[k] = 0;
          def_elem[k] = 0;
          if (odd_codes) begin
            def_valid[k] = rng.range(0, 15);
            def_elem[k] = rng.range(0, 15);
          end
        end
      end
      max_def = def_elem[depths] + rng.range(0, 2);
      depth_code = depths;
      if (odd_codes && depths == 4 && rng.chance(40)) depth_code = rng.range(5, 7);
      width_field = (odd_codes && width_code == 2 && rng.chance(40)) ? 3 : width_code;
      descriptor = '0;
      descriptor[63:0] = shape_word(depth_code, max_def, width_field, def_valid, def_elem);
      for (int s = 0; s < 11; s++) begin
        logic [31:0] base;
        if (rng.chance(10)) base = 32'hFFFF_FFFF - 32'(rng.range(0, 8));
        else base = rng.next() & 32'hFFFF_F000;
        if (s < 10) descriptor[64 * (1 + s / 2) + 32 * (s % 2) +: 32] = base;
        else descriptor[64 * 6 +: 32] = base;
      end
      if (odd_codes) descriptor[64 * 6 + 32 +: 32] = 32'h0;
      return descriptor;
    endfunction

    // Descriptor with given thresholds and bases spread 4096 lines apart
    static function descriptor_t fixed_descriptor(input int depths, input int max_def, input int width_code,
                                                  input int def_valid[MAX_DEPTHS + 1],
                                                  input int def_elem[MAX_DEPTHS + 1],
                                                  input logic [31:0] region);
      descriptor_t descriptor;
      descriptor = '0;
      descriptor[63:0] = shape_word(depths, max_def, width_code, def_valid, def_elem);
      for (int s = 0; s < 10; s++) begin
        descriptor[64 * (1 + s / 2) + 32 * (s % 2) +: 32] = region + 32'(s * 4096);
      end
      descriptor[64 * 6 +: 32] = region + 32'(10 * 4096);
      return descriptor;
    endfunction

    // Nesting in which every depth and the leaf are optional
    static function descriptor_t nested_descriptor(input int depths, input int width_code,
                                                   input logic [31:0] region);
      int def_valid[MAX_DEPTHS + 1];
      int def_elem[MAX_DEPTHS + 1];
      def_valid[0] = 0;
      def_elem[0] = 0;
      for (int k = 1; k <= MAX_DEPTHS; k++) begin
        def_valid[k] = (k <= depths) ? 2 * k - 1 : 0;
        def_elem[k] = (k <= depths) ? 2 * k : 0;
      end
      return fixed_descriptor(depths, 2 * depths + 1, width_code, def_valid, def_elem, region);
    endfunction
  endclass

  // One column to send on a lane, generated when its START is scheduled
  class column_job;
    int lane;
    int index;
    int pairs_target;
    record_source source;
    page_policy pages;
    int drop_values;
    int extra_values;
    int reserved_beats;
    int expect_errors;
    bit late_values;
    bit custom;
    byte unsigned custom_pairs[$];
    int unsigned custom_values[$];

    function new(input int lane, input int index, input int pairs_target, input record_source source,
                 input page_policy pages);
      this.lane = lane;
      this.index = index;
      this.pairs_target = pairs_target;
      this.source = source;
      this.pages = pages;
      drop_values = 0;
      extra_values = 0;
      reserved_beats = 0;
      expect_errors = -1;
      late_values = 0;
      custom = 0;
    endfunction
  endclass

  // Columns waiting on one lane, and the beats of the one being sent
  class lane_plan;
    column_job jobs[$];
    beat_t beats[$];
  endclass

  // Stimulus of a run: the descriptor table as the stimulus sees it, the lanes' columns and the ingress queue
  class traffic;
    prng rng;
    descriptor_t table_view[16];
    lane_plan lanes[4];
    int next_tag;
    beat_t queue[$];
    string problems[$];

    // tags of columns sent with late values, until the ingress monitor takes their START
    bit late_tags[int];

    function new(input int seed);
      rng = new(longint'(seed));
      for (int l = 0; l < 4; l++) lanes[l] = new();
      for (int i = 0; i < 16; i++) table_view[i] = '0;
      next_tag = 1;
    endfunction

    function void push_config(input int index, input descriptor_t descriptor, input bit garbage);
      queue.push_back(beat_maker::config_beat(rng, garbage, index, descriptor));
      table_view[index] = descriptor;
    endfunction

    function int allocate_tag();
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      return tag;
    endfunction

    // Generate a column against the descriptor that its START will copy
    function void generate_job(input column_job job, ref beat_t beats[$]);
      shape_t shape;
      byte unsigned pairs[$];
      int unsigned values[$];
      int tag;
      shape = decode(table_view[job.index]);
      if (job.custom) begin
        pairs = job.custom_pairs;
        values = job.custom_values;
      end else begin
        job.source.shape = shape;
        job.source.emit_pairs(job.pairs_target, pairs, values);
      end
      repeat (job.drop_values) begin
        if (values.size() > 0) void'(values.pop_back());
      end
      repeat (job.extra_values) values.push_back(rng.next());
      if (job.expect_errors >= 0) begin
        line_t lines[$];
        summary_t summary;
        build_column(table_view[job.index], pairs, values, lines, summary);
        if (summary.errors != 4'(job.expect_errors)) begin
          problems.push_back($sformatf("bench: model gives errors %04b for a case built for %04b",
                                       summary.errors, 4'(job.expect_errors)));
        end
      end
      tag = allocate_tag();

      // send the values after the last LEVELS beat, and let the scoreboard judge the column by the
      // rule for late values, which also covers a page whose values are never sent
      if (job.late_values) job.pages.values_last = 1;
      if (job.late_values || job.pages.unsent_page >= 0) late_tags[tag] = 1;
      beats.delete();
      beat_maker::column_beats(rng, job.pages, job.lane, job.index, tag, shape, pairs, values, beats);

      // put reserved beats inside the column
      repeat (job.reserved_beats) begin
        beat_t beat;
        int position;
        beat = beat_maker::empty_beat(rng, 1, 3'(rng.range(5, 7)), job.lane);
        position = rng.range(1, beats.size() - 1);
        beats.insert(position, beat);
      end
    endfunction

    // Interleave the lanes' columns beat by beat, in turn or at random
    function void schedule_jobs(input bit random_order, input int config_percent);
      int pointer;
      pointer = 0;
      forever begin
        int choices[$];
        int lane;
        for (int l = 0; l < 4; l++) begin
          if (lanes[l].beats.size() > 0 || lanes[l].jobs.size() > 0) choices.push_back(l);
        end
        if (choices.size() == 0) break;
        if (random_order) begin
          lane = choices[rng.range(0, choices.size() - 1)];
        end else begin
          lane = choices[0];
          foreach (choices[i]) begin
            if (choices[i] >= pointer) begin
              lane = choices[i];
              break;
            end
          end
          pointer = (lane + 1) % 4;
        end
        if (lanes[lane].beats.size() == 0) begin
          beat_t fresh[$];
          column_job job;
          job = lanes[lane].jobs.pop_front();
          generate_job(job, fresh);
          lanes[lane].beats = fresh;
        end
        queue.push_back(lanes[lane].beats.pop_front());
        if (config_percent > 0 && rng.chance(config_percent)) begin
          int index;
          int depths;
          int width_code;
          index = rng.range(0, 15);
          depths = rng.range(0, 4);
          width_code = rng.range(0, 2);
          push_config(index, beat_maker::random_descriptor(rng, depths, width_code, 1), 1);
        end
      end
    endfunction

    function void add_job(input int lane, input int index, input int pairs, input record_source source,
                          input page_policy pages);
      column_job job;
      job = new(lane, index, pairs, source, pages);
      lanes[lane].jobs.push_back(job);
    endfunction

    function record_source plain_source(input int leaf_null_percent);
      record_source source;
      source = new(rng);
      source.leaf_null_percent = leaf_null_percent;
      return source;
    endfunction

    function record_source random_source();
      record_source source;
      source = new(rng);
      source.null_percent = rng.range(0, 30);
      source.empty_percent = rng.range(0, 30);
      source.set_lengths(1, rng.range(1, 6));
      source.leaf_null_percent = rng.range(0, 50);
      return source;
    endfunction

    function page_policy full_pages();
      page_policy pages;
      pages = new();
      return pages;
    endfunction

    function page_policy random_pages();
      page_policy pages;
      pages = new();
      pages.random_levels = 1;
      pages.random_values = 1;
      pages.zero_percent = 4;
      pages.trailing_percent = 5;
      pages.garbage = 1;
      return pages;
    endfunction

    // A column that begins with given pairs and goes on with good records; every valid leaf gets a value
    function column_job custom_job(input int lane, input int index, input byte unsigned pairs[$],
                                   input int tail_pairs, input int expect_errors);
      column_job job;
      record_source source;
      int needed;
      source = plain_source(30);
      source.shape = decode(table_view[index]);
      source.null_percent = 10;
      source.empty_percent = 10;
      source.set_lengths(1, 3);
      job = new(lane, index, 0, source, full_pages());
      job.custom = 1;
      job.custom_pairs = pairs;
      source.emit_pairs(pairs.size() + tail_pairs, job.custom_pairs, job.custom_values);
      needed = 0;
      foreach (job.custom_pairs[i]) if (takes_value(source.shape, job.custom_pairs[i])) needed++;
      job.custom_values.delete();
      repeat (needed) job.custom_values.push_back(rng.next());
      job.expect_errors = expect_errors;
      return job;
    endfunction

    function descriptor_t random_shape(input int depths, input int width_code, input bit odd_codes);
      return beat_maker::random_descriptor(rng, depths, width_code, odd_codes);
    endfunction

    function descriptor_t nested(input int depths, input int width_code, input logic [31:0] region);
      return beat_maker::nested_descriptor(depths, width_code, region);
    endfunction

    // One list depth, lists never null, leaves optional
    function descriptor_t one_depth(input int width_code, input logic [31:0] region);
      int def_valid[MAX_DEPTHS + 1];
      int def_elem[MAX_DEPTHS + 1];
      def_valid = '{0, 1, 0, 0, 0};
      def_elem = '{0, 2, 0, 0, 0};
      return beat_maker::fixed_descriptor(1, 3, width_code, def_valid, def_elem, region);
    endfunction

    // No lists, and D as given
    function descriptor_t flat(input int max_def, input int width_code, input logic [31:0] region);
      int def_valid[MAX_DEPTHS + 1];
      int def_elem[MAX_DEPTHS + 1];
      def_valid = '{0, 0, 0, 0, 0};
      def_elem = '{0, 0, 0, 0, 0};
      return beat_maker::fixed_descriptor(0, max_def, width_code, def_valid, def_elem, region);
    endfunction
  endclass

  typedef struct {
    bit mode;
    bit data_in;
    bit sample;
  } tap_step_t;

  // Steps of test access port operations, each from Run-Test/Idle back to it
  class tap_plan;
    tap_step_t steps[$];

    function void step(input bit mode, input bit data_in, input bit sample);
      tap_step_t next;
      next.mode = mode;
      next.data_in = data_in;
      next.sample = sample;
      steps.push_back(next);
    endfunction

    // With split above 0, pause after bit split-1 and after the last bit, then go on
    function void scan(input bit instruction, input int length, input logic [63:0] data_in, input int split = 0);
      step(1'b1, 1'b0, 1'b0);
      if (instruction) step(1'b1, 1'b0, 1'b0);
      step(1'b0, 1'b0, 1'b0);
      step(1'b0, 1'b0, 1'b0);
      for (int i = 0; i < length; i++) begin
        bit leave;
        leave = (i == length - 1) || (i == split - 1);
        step(leave, data_in[i], 1'b1);
        if (leave && split > 0) begin
          repeat (3) step(1'b0, 1'b0, 1'b0);
          step(1'b1, 1'b0, 1'b0);
          if (i != length - 1) step(1'b0, 1'b0, 1'b0);
        end
      end
      step(1'b1, 1'b0, 1'b0);
      step(1'b0, 1'b0, 1'b0);
    endfunction

    // Shift a data register and end in Update-DR, for a caller that holds tck there
    function void scan_to_update(input int length, input logic [63:0] data_in);
      scan(1'b0, length, data_in);
      void'(steps.pop_back());
    endfunction

    // Capture and update a register without shifting it
    function void capture_only(input bit instruction);
      step(1'b1, 1'b0, 1'b0);
      if (instruction) step(1'b1, 1'b0, 1'b0);
      step(1'b0, 1'b0, 1'b0);
      step(1'b1, 1'b0, 1'b0);
      step(1'b1, 1'b0, 1'b0);
      step(1'b0, 1'b0, 1'b0);
    endfunction

    function void reset_by_tms();
      repeat (5) step(1'b1, 1'b0, 1'b0);
      step(1'b0, 1'b0, 1'b0);
    endfunction
  endclass

endpackage
