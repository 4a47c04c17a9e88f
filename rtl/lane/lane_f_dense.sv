// Dense staging control and value window

module lane_f_dense (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // writer side
  input  logic write_valid,
  input  logic [255:0] write_word,
  input  logic write_end,
  input  logic [31:0] write_received,
  output logic word_ok,
  input  logic levels_drained,
  input  logic values_idle,
  input  logic [223:0] tail_word,
  input  logic [2:0] tail_count,

  // staging memories
  output logic [1:0] mem_ce,
  output logic [1:0] mem_we,
  output logic [1:0][5:0] mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [1:0][255:0] mem_rdata,

  // item at the crossbar stage
  input  logic need_low,
  input  logic need_high,
  input  logic advance_pop,
  input  logic end_wait,
  input  logic retire,
  input  logic consume,
  input  logic settle_allowed,
  input  logic [3:0] reach,
  output logic settled_short,
  output logic values_ready,
  output logic column_end,
  output logic [31:0] received,
  output logic dropped,
  output logic [255:0] window_low,
  output logic [255:0] window_high
);

  // writer tile
  logic writer_bank;
  logic [6:0] writer_count;
  logic writer_end;
  logic [31:0] writer_received;
  logic writer_dropped;
  logic column_dropped;

  // reader tile
  logic [6:0] reader_count;
  logic [6:0] reader_index;
  logic reader_end;
  logic [31:0] reader_received;
  logic reader_dropped;

  // value window, with the last word read left in the memory output
  logic [255:0] low_word;
  logic [255:0] spare_word;
  logic low_valid;
  logic spare_valid;
  logic read_valid;
  logic read_bank;
  logic issue_valid;
  logic issue_bank;

  // words of the window shown before staging held them
  logic low_provisional;
  logic spare_provisional;
  logic [3:0] low_avail;
  logic [3:0] spare_avail;
  logic [28:0] words_owed;

  logic reader_done;
  logic writer_filled;
  logic handover;
  logic fill_bank;
  logic [6:0] fill_count;
  logic fill_end;
  logic [6:0] current_count;
  logic [6:0] current_index;
  logic current_end;
  logic [31:0] current_received;
  logic current_dropped;
  logic room;
  logic write_fire;
  logic discard;
  logic [255:0] read_word;
  logic exhausted;
  logic inject_low;
  logic inject_high;
  logic first_valid;
  logic first_zero;
  logic first_from_spare;
  logic second_valid;
  logic second_zero;
  logic low_load;
  logic [1:0] low_source;
  logic spare_load;
  logic spare_zero;
  logic next_low_valid;
  logic next_spare_valid;
  logic next_read_valid;
  logic [1:0] stored;
  logic skip;
  logic issue;
  logic drained;
  logic settle_ready;
  logic owed;
  logic [255:0] fresh_word;
  logic [3:0] fresh_count;
  logic settle_low;
  logic settle_high;
  logic provisional;
  logic discard_word;
  logic spare_tail;
  logic [3:0] low_reach;
  logic [3:0] high_reach;
  logic wdata_clk;
  logic low_clk;
  logic spare_clk;

  localparam logic [1:0] FROM_SPARE = 2'd0;
  localparam logic [1:0] FROM_READ = 2'd1;
  localparam logic [1:0] FROM_ZERO = 2'd2;
  localparam logic [1:0] FROM_TAIL = 2'd3;

  // hand the writer's tile to the reader once the reader has read all of its own
  always_comb begin
    reader_done = !reader_end && (reader_index == reader_count);
    writer_filled = writer_end || (writer_count != 7'd0);
    handover = reader_done && writer_filled;
    fill_bank = handover ? !writer_bank : writer_bank;
    fill_count = handover ? 7'd0 : writer_count;
    fill_end = handover ? 1'b0 : writer_end;
    current_count = handover ? writer_count : reader_count;
    current_index = handover ? 7'd0 : reader_index;
    current_end = handover ? writer_end : reader_end;
    current_received = handover ? writer_received : reader_received;
    current_dropped = handover ? writer_dropped : reader_dropped;
  end

  // Accept from the repacker. Drop a word that finds the writer's tile full after
  // the received pairs have drained, because it lies beyond every valid leaf that
  // the lane holds. The column then reports error bit 3.
  always_comb begin
    room = fill_count != 7'd64;
    word_ok = !fill_end && (room || levels_drained);
    write_fire = write_valid && !fill_end && room;
    discard = write_valid && !fill_end && !room && levels_drained;
  end

  // report the window to the crossbar stage
  always_comb begin
    read_word = mem_rdata[read_bank];
    window_low = low_word;
    window_high = spare_valid ? spare_word : read_word;
    values_ready = (!need_low || low_valid) && (!need_high || spare_valid || read_valid);
    column_end = reader_end;
    received = reader_received;
    dropped = reader_dropped;
  end

  // Once the column's values have all been read, a missing word is filled with
  // zeros so that valid leaves past the last value take 0.
  always_comb begin
    exhausted = reader_end && (reader_index == reader_count) && !issue_valid;
    inject_low = exhausted && need_low && !low_valid && !read_valid;
    inject_high = exhausted && need_high && low_valid && !spare_valid && !read_valid;
  end

  // A vector may settle once a later LEVELS beat or END waits in the full level
  // queue, because under the producer rules every value that its leaves can take
  // has then reached the lane. With staging and the value queue empty, the words it
  // still lacks are the repacker's carried values and then zeros. Such words are
  // shown for one vector only, since later values may still complete them, and a
  // word that the vector passes is owed, so that staging skips it when it comes.
  // Both words settle in the same cycle, because a value beat or a pop of the
  // level queue can end the condition in the next, and reads from staging wait
  // while a provisional word is held.
  always_comb begin
    drained = !current_end && !fill_end && (current_index == current_count) && (fill_count == 7'd0)
              && !issue_valid && !read_valid && values_idle;
    settle_ready = settle_allowed && drained && !end_wait && !retire;
    owed = words_owed != 29'd0;
    fresh_word = owed ? 256'd0 : {32'd0, tail_word};
    fresh_count = owed ? 4'd0 : {1'b0, tail_count};
    settle_low = settle_ready && need_low && !low_valid;
    settle_high = settle_ready && need_high && (low_valid || settle_low) && !spare_valid;
    spare_tail = !settle_low && !owed;
    provisional = low_provisional || spare_provisional;
    discard_word = owed && (current_index != current_count) && !end_wait && !retire;
  end

  // flag leaves that take a zero from a settled word
  always_comb begin
    low_reach = (reach > 4'd8) ? 4'd8 : reach;
    high_reach = reach - 4'd8;
    settled_short = (low_provisional && (low_reach > low_avail))
                    || (spare_provisional && need_high && (high_reach > spare_avail));
  end

  // Work out the window after this cycle. The first two words not popped go to
  // the flops, and the memory output keeps a word only while no new read lands there.
  always_comb begin
    if (advance_pop) begin
      first_valid = spare_valid;
      first_zero = 1'b0;
      first_from_spare = 1'b1;
      second_valid = 1'b0;
      second_zero = 1'b0;
    end else begin
      first_valid = low_valid || inject_low;
      first_zero = inject_low;
      first_from_spare = 1'b0;
      second_valid = spare_valid || inject_high;
      second_zero = inject_high;
    end
    low_load = 1'b0;
    low_source = FROM_SPARE;
    spare_load = 1'b0;
    spare_zero = 1'b0;
    if (first_valid) begin
      low_load = first_zero || first_from_spare;
      low_source = first_zero ? FROM_ZERO : FROM_SPARE;
      next_low_valid = 1'b1;
      if (second_valid) begin
        spare_load = second_zero;
        spare_zero = second_zero;
        next_spare_valid = 1'b1;
        next_read_valid = read_valid || issue_valid;
      end else if (read_valid && issue_valid) begin
        spare_load = 1'b1;
        next_spare_valid = 1'b1;
        next_read_valid = 1'b1;
      end else begin
        next_spare_valid = 1'b0;
        next_read_valid = read_valid || issue_valid;
      end
    end else if (read_valid) begin
      low_load = 1'b1;
      low_source = FROM_READ;
      next_low_valid = 1'b1;
      next_spare_valid = 1'b0;
      next_read_valid = issue_valid;
    end else begin
      next_low_valid = 1'b0;
      next_spare_valid = 1'b0;
      next_read_valid = issue_valid;
    end
    if (settle_low) begin
      low_load = 1'b1;
      low_source = FROM_TAIL;
      next_low_valid = 1'b1;
    end
    if (settle_high) begin
      spare_load = 1'b1;
      spare_zero = !spare_tail;
      next_spare_valid = 1'b1;
    end
    if (consume && advance_pop && spare_provisional) begin
      next_low_valid = 1'b0;
    end
    if (consume && !advance_pop && low_provisional) begin
      next_low_valid = 1'b0;
    end
    if (consume && !advance_pop && spare_provisional) begin
      next_spare_valid = 1'b0;
    end
    if (retire) begin
      low_load = 1'b0;
      spare_load = 1'b0;
      next_low_valid = 1'b0;
      next_spare_valid = 1'b0;
      next_read_valid = 1'b0;
    end
  end

  // Read ahead while at most two words will be held after this cycle, so that a
  // stall in the next cycle still leaves a flop for the word in the memory output.
  always_comb begin
    stored = 2'(next_low_valid) + 2'(next_spare_valid) + 2'(next_read_valid);
    skip = end_wait && !current_end;
    issue = (current_index != current_count) && (stored <= 2'd2) && !end_wait && !retire
            && !discard_word && !provisional;
  end

  // step the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_bank <= 1'b0;
      writer_count <= 7'd0;
      writer_end <= 1'b0;
      writer_received <= 32'd0;
      writer_dropped <= 1'b0;
      column_dropped <= 1'b0;
      reader_count <= 7'd0;
      reader_index <= 7'd0;
      reader_end <= 1'b0;
      reader_received <= 32'd0;
      reader_dropped <= 1'b0;
    end else begin
      writer_bank <= fill_bank;
      writer_count <= fill_count + 7'(write_fire);
      writer_end <= fill_end || write_end;
      if (write_end) begin
        writer_received <= write_received;
        writer_dropped <= column_dropped || discard;
        column_dropped <= 1'b0;
      end else if (discard) begin
        column_dropped <= 1'b1;
      end
      reader_count <= current_count;
      reader_received <= current_received;
      reader_dropped <= current_dropped;
      if (skip || retire) begin
        reader_index <= current_count;
      end else begin
        reader_index <= current_index + 7'(issue) + 7'(discard_word);
      end
      reader_end <= current_end && !retire;
    end
  end

  // drive the memories from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 2'b00;
      mem_we <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        mem_ce[b] <= (write_fire && (fill_bank == 1'(b))) || (issue && (fill_bank != 1'(b)));
        mem_we[b] <= write_fire && (fill_bank == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_fire && (fill_bank == 1'(b))) begin
        mem_addr[b] <= fill_count[5:0];
      end else begin
        mem_addr[b] <= current_index[5:0];
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_fire),
    .test_enable(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= write_word;
  end

  // track the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      low_valid <= 1'b0;
      spare_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      low_valid <= next_low_valid;
      spare_valid <= next_spare_valid;
      read_valid <= next_read_valid;
    end
  end

  // track the settled words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_provisional <= 1'b0;
      spare_provisional <= 1'b0;
      words_owed <= 29'd0;
    end else begin
      if (settle_low) begin
        low_provisional <= 1'b1;
      end else if (consume || retire) begin
        low_provisional <= 1'b0;
      end
      if (settle_high) begin
        spare_provisional <= 1'b1;
      end else if (consume || retire) begin
        spare_provisional <= 1'b0;
      end
      if (retire) begin
        words_owed <= 29'd0;
      end else begin
        words_owed <= words_owed + 29'(consume && advance_pop && low_provisional) - 29'(discard_word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settle_low) begin
      low_avail <= fresh_count;
    end
    if (settle_high) begin
      spare_avail <= spare_tail ? fresh_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_bank <= !fill_bank;
    end
    if (issue_valid) begin
      read_bank <= issue_bank;
    end
  end

  clock_gate u_low_gate (
    .clk(clk),
    .enable(low_load),
    .test_enable(test_mode),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (low_source == FROM_ZERO) begin
      low_word <= '0;
    end else if (low_source == FROM_TAIL) begin
      low_word <= fresh_word;
    end else if (low_source == FROM_READ) begin
      low_word <= read_word;
    end else begin
      low_word <= spare_word;
    end
  end

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (spare_zero) begin
      spare_word <= '0;
    end else if (settle_high) begin
      spare_word <= fresh_word;
    end else begin
      spare_word <= read_word;
    end
  end

endmodule
