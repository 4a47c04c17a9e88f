// Lane front end

module lane_front
  import nra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // ingress beats
  input  logic in_valid,
  input  logic [KIND_BITS-1:0] in_kind,
  input  logic [7:0] in_count,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic level_credit,
  output logic value_credit,

  // memory BIST
  input  logic mbist_start,
  output logic [3:0] bist_done,
  output logic [3:0] bist_fail,

  // oldest context freed
  input  logic context_release,

  // vector bundle
  output logic vec_valid,
  input  logic vec_ready,
  output logic [1:0] vec_kind,
  output logic vec_ctx,
  output logic [7:0] vec_slot_mask,
  output logic [7:0] vec_leaf_valid,
  output logic [255:0] vec_values,
  output logic [31:0] vec_start_mask,
  output logic [31:0] vec_list_valid,
  output logic [1023:0] vec_offsets,
  output logic [511:0] vec_desc,
  output logic [7:0] vec_tag,
  output logic [127:0] vec_final,
  output logic [255:0] vec_summary
);

  localparam logic [1:0] ENTRY_LEVELS = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END = 2'd2;

  // ingress
  logic [1:0] column_width;
  logic level_push;
  logic level_push_data;
  logic [1:0] level_kind_in;
  logic value_push;
  logic value_push_data;

  // level queue and repacker
  logic level_head;
  logic level_head_valid;
  logic level_full;
  logic [9:0] level_next_side;
  logic [1:0][1023:0] level_entry;
  logic level_pop;
  logic start_take;
  logic start_allowed;
  logic start_ctx;
  logic level_write_valid;
  logic [63:0] level_write_word;
  logic level_write_end;
  logic [3:0] level_write_last;
  logic level_word_ok;
  logic level_start_ok;
  logic [1:0][519:0] start_entry;

  // value queue and repacker
  logic value_head;
  logic value_head_valid;
  logic [10:0] value_next_side;
  logic [1:0][1023:0] value_entry;
  logic value_pop;
  logic value_write_valid;
  logic [255:0] value_write_word;
  logic value_write_end;
  logic [31:0] value_write_received;
  logic value_word_ok;
  logic [223:0] value_tail_word;
  logic [2:0] value_tail_count;

  // contexts
  logic start_sent;
  logic [1:0][2:0] depths;
  logic [1:0][3:0] max_def;
  logic [1:0][3:0][3:0] def_valid;
  logic [1:0][3:0][3:0] def_elem;

  // tile buffers
  logic [1:0] tile_ce;
  logic [1:0] tile_we;
  logic [1:0][7:0] tile_addr;
  logic [63:0] tile_wdata;
  logic [1:0][63:0] tile_rdata;
  logic tile_idle;
  logic levels_drained;

  // dense staging
  logic [1:0] dense_ce;
  logic [1:0] dense_we;
  logic [1:0][5:0] dense_addr;
  logic [255:0] dense_wdata;
  logic [1:0][255:0] dense_rdata;
  logic values_ready;
  logic column_end;
  logic [31:0] received;
  logic values_dropped;
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic advance_pop;
  logic consume;
  logic settled_short;
  logic [3:0] placed_reach;
  logic end_wait;
  logic retire;

  // tile items
  logic item_valid;
  logic [1:0] item_kind;
  logic item_ctx;
  logic [3:0] item_pairs;
  logic [63:0] item_word;
  logic item_take;

  // decoded vector
  logic decoded_valid;
  logic [1:0] decoded_kind;
  logic decoded_ctx;
  logic [3:0] decoded_pairs;
  logic [3:0][7:0] decoded_start;
  logic [3:0][7:0] decoded_list_valid;
  logic [3:0][7:0] decoded_elem;
  logic [7:0] decoded_slot;
  logic [7:0] decoded_leaf;
  logic decoded_above;
  logic decoded_skipped;
  logic decoded_take;

  // scanned vector
  logic scanned_valid;
  logic [1:0] scanned_kind;
  logic scanned_ctx;
  logic [3:0] scanned_pairs;
  logic [3:0][7:0] scanned_start;
  logic [3:0][7:0] scanned_list_valid;
  logic [7:0] scanned_slot;
  logic [7:0] scanned_leaf;
  logic [3:0][16:0] scanned_elem_before;
  logic [3:0][3:0] scanned_elem_count;
  logic [16:0] scanned_leaf_before;
  logic [3:0] scanned_leaf_count;
  logic [3:0] scanned_slot_count;
  logic scanned_above;
  logic scanned_skipped;
  logic scanned_take;

  // placed vector
  logic placed_valid;
  logic [1:0] placed_kind;
  logic placed_ctx;
  logic [3:0] placed_pairs;
  logic [3:0][7:0] placed_start;
  logic [3:0][7:0] placed_list_valid;
  logic [7:0] placed_slot;
  logic [7:0] placed_leaf;
  logic [3:0][16:0] placed_elem_before;
  logic [3:0][3:0] placed_elem_count;
  logic [30:0] placed_position;
  logic [3:0] placed_leaf_count;
  logic [3:0] placed_slot_count;
  logic placed_need_low;
  logic placed_need_high;
  logic placed_pop;
  logic placed_above;
  logic placed_skipped;
  logic placed_take;

  // sort the beats into the two queues
  always_comb begin
    level_push = in_valid && ((in_kind == KIND_LEVELS) || (in_kind == KIND_START) || (in_kind == KIND_END));
    level_push_data = (in_kind == KIND_LEVELS) || (in_kind == KIND_START);
    if (in_kind == KIND_START) begin
      level_kind_in = ENTRY_START;
    end else if (in_kind == KIND_END) begin
      level_kind_in = ENTRY_END;
    end else begin
      level_kind_in = ENTRY_LEVELS;
    end
    value_push = in_valid && ((in_kind == KIND_VALUES) || (in_kind == KIND_END));
    value_push_data = in_kind == KIND_VALUES;
  end

  // Remember the width of the latest START, because a VALUES beat may reach the
  // value queue before its START leaves the level queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_width <= WIDTH_32;
    end else if (in_valid && (in_kind == KIND_START)) begin
      column_width <= in_data[9:8];
    end
  end

  // level queue
  lane_f_queue #(
    .DATA_BITS(1024),
    .SIDE_BITS(10)
  ) u_level_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(level_push),
    .push_data(level_push_data),
    .in_data(in_data),
    .in_side({level_kind_in, in_count}),
    .pop(level_pop),
    .head(level_head),
    .head_valid(level_head_valid),
    .full(level_full),
    .next_head_side(level_next_side),
    .entry_data(level_entry)
  );

  lane_f_level_pack u_level_pack (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .head(level_head),
    .head_valid(level_head_valid),
    .next_side(level_next_side),
    .entry_data(level_entry),
    .pop(level_pop),
    .start_allowed(start_allowed),
    .start_take(start_take),
    .word_ok(level_word_ok),
    .start_ok(level_start_ok),
    .write_valid(level_write_valid),
    .write_word(level_write_word),
    .write_end(level_write_end),
    .write_last(level_write_last)
  );

  assign level_credit = level_pop;

  // contexts
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      start_entry[e] = level_entry[e][519:0];
    end
  end

  lane_f_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start_take(start_take),
    .head(level_head),
    .entry_start(start_entry),
    .start_allowed(start_allowed),
    .start_ctx(start_ctx),
    .context_release(context_release),
    .start_sent(start_sent),
    .desc(vec_desc),
    .tag(vec_tag),
    .depths(depths),
    .max_def(max_def),
    .def_valid(def_valid),
    .def_elem(def_elem)
  );

  // tile buffer
  lane_f_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(level_write_valid),
    .write_word(level_write_word),
    .write_end(level_write_end),
    .write_last(level_write_last),
    .write_start(start_take),
    .start_ctx(start_ctx),
    .word_ok(level_word_ok),
    .start_ok(level_start_ok),
    .mem_ce(tile_ce),
    .mem_we(tile_we),
    .mem_addr(tile_addr),
    .mem_wdata(tile_wdata),
    .mem_rdata(tile_rdata),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_ctx(item_ctx),
    .item_pairs(item_pairs),
    .item_word(item_word),
    .item_take(item_take),
    .idle(tile_idle)
  );

  sram_256x64 u_tile0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(tile_ce[0]),
    .we(tile_we[0]),
    .addr(tile_addr[0]),
    .wdata(tile_wdata),
    .rdata(tile_rdata[0]),
    .bist_start(mbist_start),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0])
  );

  sram_256x64 u_tile1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(tile_ce[1]),
    .we(tile_we[1]),
    .addr(tile_addr[1]),
    .wdata(tile_wdata),
    .rdata(tile_rdata[1]),
    .bist_start(mbist_start),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1])
  );

  // value queue
  lane_f_queue #(
    .DATA_BITS(1024),
    .SIDE_BITS(11)
  ) u_value_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(value_push),
    .push_data(value_push_data),
    .in_data(in_data),
    .in_side({in_kind == KIND_END, column_width, in_count}),
    .pop(value_pop),
    .head(value_head),
    .head_valid(value_head_valid),
    .full(),
    .next_head_side(value_next_side),
    .entry_data(value_entry)
  );

  lane_f_value_pack u_value_pack (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .head(value_head),
    .head_valid(value_head_valid),
    .next_side(value_next_side),
    .entry_data(value_entry),
    .pop(value_pop),
    .word_ok(value_word_ok),
    .write_valid(value_write_valid),
    .write_word(value_write_word),
    .write_end(value_write_end),
    .write_received(value_write_received),
    .tail_word(value_tail_word),
    .tail_count(value_tail_count)
  );

  assign value_credit = value_pop;

  // Note when every received pair but those the level repacker carries has passed
  // the crossbar stage. Full dense staging then holds only values left over, and
  // its writer drops further words rather than stall the ingress until END.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      levels_drained <= 1'b0;
    end else begin
      levels_drained <= !level_head_valid && tile_idle && !decoded_valid && !scanned_valid && !placed_valid;
    end
  end

  // count the window values that the placed vector reaches
  always_comb begin
    placed_reach = {1'b0, placed_position[2:0]} + placed_leaf_count;
  end

  // dense staging
  lane_f_dense u_dense (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(value_write_valid),
    .write_word(value_write_word),
    .write_end(value_write_end),
    .write_received(value_write_received),
    .word_ok(value_word_ok),
    .levels_drained(levels_drained),
    .values_idle(!value_head_valid),
    .tail_word(value_tail_word),
    .tail_count(value_tail_count),
    .mem_ce(dense_ce),
    .mem_we(dense_we),
    .mem_addr(dense_addr),
    .mem_wdata(dense_wdata),
    .mem_rdata(dense_rdata),
    .need_low(placed_valid && placed_need_low),
    .need_high(placed_valid && placed_need_high),
    .advance_pop(advance_pop),
    .end_wait(end_wait),
    .retire(retire),
    .consume(consume),
    .settle_allowed(level_full),
    .reach(placed_reach),
    .settled_short(settled_short),
    .values_ready(values_ready),
    .column_end(column_end),
    .received(received),
    .dropped(values_dropped),
    .window_low(window_low),
    .window_high(window_high)
  );

  sram_64x256 u_dense0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(dense_ce[0]),
    .we(dense_we[0]),
    .addr(dense_addr[0]),
    .wdata(dense_wdata),
    .rdata(dense_rdata[0]),
    .bist_start(mbist_start),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2])
  );

  sram_64x256 u_dense1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(dense_ce[1]),
    .we(dense_we[1]),
    .addr(dense_addr[1]),
    .wdata(dense_wdata),
    .rdata(dense_rdata[1]),
    .bist_start(mbist_start),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3])
  );

  // L1: level decode
  lane_f_decode u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_ctx(item_ctx),
    .item_pairs(item_pairs),
    .item_word(item_word),
    .item_take(item_take),
    .depths(depths),
    .max_def(max_def),
    .def_valid(def_valid),
    .def_elem(def_elem),
    .out_valid(decoded_valid),
    .out_kind(decoded_kind),
    .out_ctx(decoded_ctx),
    .out_pairs(decoded_pairs),
    .out_start(decoded_start),
    .out_list_valid(decoded_list_valid),
    .out_elem(decoded_elem),
    .out_slot(decoded_slot),
    .out_leaf(decoded_leaf),
    .out_above(decoded_above),
    .out_skipped(decoded_skipped),
    .out_take(decoded_take)
  );

  // L2: prefix scans
  lane_f_scan u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(decoded_valid),
    .in_kind(decoded_kind),
    .in_ctx(decoded_ctx),
    .in_pairs(decoded_pairs),
    .in_start(decoded_start),
    .in_list_valid(decoded_list_valid),
    .in_elem(decoded_elem),
    .in_slot(decoded_slot),
    .in_leaf(decoded_leaf),
    .in_above(decoded_above),
    .in_skipped(decoded_skipped),
    .in_take(decoded_take),
    .out_valid(scanned_valid),
    .out_kind(scanned_kind),
    .out_ctx(scanned_ctx),
    .out_pairs(scanned_pairs),
    .out_start(scanned_start),
    .out_list_valid(scanned_list_valid),
    .out_slot(scanned_slot),
    .out_leaf(scanned_leaf),
    .out_elem_before(scanned_elem_before),
    .out_elem_count(scanned_elem_count),
    .out_leaf_before(scanned_leaf_before),
    .out_leaf_count(scanned_leaf_count),
    .out_slot_count(scanned_slot_count),
    .out_above(scanned_above),
    .out_skipped(scanned_skipped),
    .out_take(scanned_take)
  );

  // L3: window positions
  lane_f_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(scanned_valid),
    .in_kind(scanned_kind),
    .in_ctx(scanned_ctx),
    .in_pairs(scanned_pairs),
    .in_start(scanned_start),
    .in_list_valid(scanned_list_valid),
    .in_slot(scanned_slot),
    .in_leaf(scanned_leaf),
    .in_elem_before(scanned_elem_before),
    .in_elem_count(scanned_elem_count),
    .in_leaf_before(scanned_leaf_before),
    .in_leaf_count(scanned_leaf_count),
    .in_slot_count(scanned_slot_count),
    .in_above(scanned_above),
    .in_skipped(scanned_skipped),
    .in_take(scanned_take),
    .out_valid(placed_valid),
    .out_kind(placed_kind),
    .out_ctx(placed_ctx),
    .out_pairs(placed_pairs),
    .out_start(placed_start),
    .out_list_valid(placed_list_valid),
    .out_slot(placed_slot),
    .out_leaf(placed_leaf),
    .out_elem_before(placed_elem_before),
    .out_elem_count(placed_elem_count),
    .out_position(placed_position),
    .out_leaf_count(placed_leaf_count),
    .out_slot_count(placed_slot_count),
    .out_need_low(placed_need_low),
    .out_need_high(placed_need_high),
    .out_pop(placed_pop),
    .out_above(placed_above),
    .out_skipped(placed_skipped),
    .out_take(placed_take)
  );

  // L4: offsets, crossbar and the bundle
  lane_f_vector u_vector (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(placed_valid),
    .in_kind(placed_kind),
    .in_ctx(placed_ctx),
    .in_pairs(placed_pairs),
    .in_start(placed_start),
    .in_list_valid(placed_list_valid),
    .in_slot(placed_slot),
    .in_leaf(placed_leaf),
    .in_elem_before(placed_elem_before),
    .in_elem_count(placed_elem_count),
    .in_position(placed_position),
    .in_leaf_count(placed_leaf_count),
    .in_slot_count(placed_slot_count),
    .in_pop(placed_pop),
    .in_above(placed_above),
    .in_skipped(placed_skipped),
    .in_take(placed_take),
    .values_ready(values_ready),
    .column_end(column_end),
    .received(received),
    .dropped(values_dropped),
    .settled_short(settled_short),
    .window_low(window_low),
    .window_high(window_high),
    .advance_pop(advance_pop),
    .consume(consume),
    .end_wait(end_wait),
    .retire(retire),
    .start_sent(start_sent),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_kind(vec_kind),
    .vec_ctx(vec_ctx),
    .vec_slot_mask(vec_slot_mask),
    .vec_leaf_valid(vec_leaf_valid),
    .vec_values(vec_values),
    .vec_start_mask(vec_start_mask),
    .vec_list_valid(vec_list_valid),
    .vec_offsets(vec_offsets),
    .vec_final(vec_final),
    .vec_summary(vec_summary)
  );

endmodule
