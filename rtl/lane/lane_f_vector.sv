// Offsets, values and the vector bundle

module lane_f_vector (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // vector with its window positions
  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic in_ctx,
  input  logic [3:0] in_pairs,
  input  logic [3:0][7:0] in_start,
  input  logic [3:0][7:0] in_list_valid,
  input  logic [7:0] in_slot,
  input  logic [7:0] in_leaf,
  input  logic [3:0][16:0] in_elem_before,
  input  logic [3:0][3:0] in_elem_count,
  input  logic [30:0] in_position,
  input  logic [3:0] in_leaf_count,
  input  logic [3:0] in_slot_count,
  input  logic in_pop,
  input  logic in_above,
  input  logic in_skipped,
  output logic in_take,

  // dense staging
  input  logic values_ready,
  input  logic column_end,
  input  logic [31:0] received,
  input  logic dropped,
  input  logic settled_short,
  input  logic [255:0] window_low,
  input  logic [255:0] window_high,
  output logic advance_pop,
  output logic consume,
  output logic end_wait,
  output logic retire,

  // descriptor hand-back
  output logic start_sent,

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
  output logic [127:0] vec_final,
  output logic [255:0] vec_summary
);

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_START = 2'd1;
  localparam logic [1:0] ITEM_END = 2'd2;

  // running counts of the column
  logic [3:0][31:0] elem_total;
  logic [31:0] leaf_total;
  logic [31:0] pair_total;
  logic [31:0] slot_total;
  logic above_seen;
  logic skipped_seen;
  logic [31:0] received_total;
  logic values_missing;
  logic values_settled;
  logic values_left;
  logic values_dropped;

  logic is_vector;
  logic is_start;
  logic is_end;
  logic blocked;
  logic [3:0][7:0][2:0] elem_before;
  logic [7:0][3:0] position;
  logic [3:0][28:0] elem_high_next;
  logic [3:0][7:0][31:0] offsets;
  logic [7:0][31:0] leaf_values;
  logic out_clk;

  // add a vector's count of at most eight to a running total
  function automatic logic [31:0] add_count(input logic [31:0] total, input logic [3:0] amount);
    logic [3:0] low;
    low = {1'b0, total[2:0]} + amount;
    return {total[31:3] + 29'(low[3]), low[2:0]};
  endfunction

  // widen the packed counts of pairs before each pair
  function automatic logic [7:0][2:0] unpack_counts(input logic [16:0] packed_counts);
    logic [7:0][2:0] counts;
    counts[0] = 3'd0;
    counts[1] = {2'd0, packed_counts[0]};
    counts[2] = {1'b0, packed_counts[2:1]};
    counts[3] = {1'b0, packed_counts[4:3]};
    counts[4] = packed_counts[7:5];
    counts[5] = packed_counts[10:8];
    counts[6] = packed_counts[13:11];
    counts[7] = packed_counts[16:14];
    return counts;
  endfunction

  // hold the item until its values, or its column's end, have arrived
  always_comb begin
    is_vector = in_kind == ITEM_WORD;
    is_start = in_kind == ITEM_START;
    is_end = in_kind == ITEM_END;
    blocked = (is_vector && !values_ready) || (is_end && !column_end);
    in_take = in_valid && (!vec_valid || vec_ready) && !blocked;
    consume = in_take && is_vector;
    advance_pop = consume && in_pop;
    end_wait = in_valid && is_end;
    retire = in_take && is_end;
    start_sent = vec_valid && vec_ready && (vec_kind == ITEM_START);
  end

  // Offsets add a prefix of at most seven to the running count, so the upper 29
  // bits take either the count or the count plus one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      elem_before[k] = unpack_counts(in_elem_before[k]);
      elem_high_next[k] = elem_total[k][31:3] + 29'd1;
      for (int j = 0; j < 8; j++) begin
        logic [3:0] low;
        low = {1'b0, elem_total[k][2:0]} + {1'b0, elem_before[k][j]};
        if (low[3]) begin
          offsets[k][j] = {elem_high_next[k], low[2:0]};
        end else begin
          offsets[k][j] = {elem_total[k][31:3], low[2:0]};
        end
      end
    end
  end

  // place the leaf values
  always_comb begin
    position[0] = {1'b0, in_position[2:0]};
    for (int j = 1; j < 8; j++) begin
      position[j] = in_position[4*j-1 +: 4];
    end
  end

  lane_f_crossbar u_crossbar (
    .window_low(window_low),
    .window_high(window_high),
    .position(position),
    .leaf(in_leaf),
    .values(leaf_values)
  );

  // update the running counts, cleared at the column start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_total <= '0;
      leaf_total <= 32'd0;
      pair_total <= 32'd0;
      slot_total <= 32'd0;
      above_seen <= 1'b0;
      skipped_seen <= 1'b0;
      received_total <= 32'd0;
      values_missing <= 1'b0;
      values_settled <= 1'b0;
      values_left <= 1'b0;
      values_dropped <= 1'b0;
    end else if (in_take) begin
      if (is_start) begin
        elem_total <= '0;
        leaf_total <= 32'd0;
        pair_total <= 32'd0;
        slot_total <= 32'd0;
        above_seen <= 1'b0;
        skipped_seen <= 1'b0;
        values_settled <= 1'b0;
      end else if (is_vector) begin
        for (int k = 0; k < 4; k++) begin
          elem_total[k] <= add_count(elem_total[k], in_elem_count[k]);
        end
        leaf_total <= add_count(leaf_total, in_leaf_count);
        pair_total <= add_count(pair_total, in_pairs);
        slot_total <= add_count(slot_total, in_slot_count);
        above_seen <= above_seen || in_above;
        skipped_seen <= skipped_seen || in_skipped;
        values_settled <= values_settled || settled_short;
      end else begin
        received_total <= received;
        values_missing <= leaf_total > received;
        values_left <= received > leaf_total;
        values_dropped <= dropped;
      end
    end
  end

  // register the bundle, its kind and context from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_kind <= ITEM_WORD;
      vec_ctx <= 1'b0;
    end else if (in_take) begin
      vec_valid <= 1'b1;
      vec_kind <= in_kind;
      vec_ctx <= in_ctx;
    end else if (vec_ready) begin
      vec_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(in_take),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    vec_slot_mask <= in_slot;
    vec_leaf_valid <= in_leaf;
    vec_values <= leaf_values;
    vec_start_mask <= in_start;
    vec_list_valid <= in_list_valid;
    vec_offsets <= offsets;
  end

  // Drive the END fields from the running counts. They hold still while the END
  // waits, because the next START cannot clear them before the END is accepted.
  always_comb begin
    vec_final = elem_total;
    vec_summary = {124'd0, values_left || values_dropped, values_missing || values_settled, skipped_seen, above_seen, received_total, leaf_total, slot_total, pair_total};
  end

endmodule
