// Level tile buffer control

module lane_f_tile (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // writer side
  input  logic write_valid,
  input  logic [63:0] write_word,
  input  logic write_end,
  input  logic [3:0] write_last,
  input  logic write_start,
  input  logic start_ctx,
  output logic word_ok,
  output logic start_ok,

  // tile memories
  output logic [1:0] mem_ce,
  output logic [1:0] mem_we,
  output logic [1:0][7:0] mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [1:0][63:0] mem_rdata,

  // items to the decoder
  output logic item_valid,
  output logic [1:0] item_kind,
  output logic item_ctx,
  output logic [3:0] item_pairs,
  output logic [63:0] item_word,
  input  logic item_take,
  output logic idle
);

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_START = 2'd1;
  localparam logic [1:0] ITEM_END = 2'd2;

  // writer tile
  logic writer_bank;
  logic [8:0] writer_count;
  logic writer_start;
  logic writer_end;
  logic [3:0] writer_last;
  logic column_ctx;

  // reader tile
  logic [8:0] reader_count;
  logic [8:0] reader_index;
  logic reader_start;
  logic reader_end;
  logic reader_ctx;
  logic [3:0] reader_last;

  // read in flight, then the arrival and skid slots
  logic issue_valid;
  logic [1:0] issue_kind;
  logic issue_ctx;
  logic [3:0] issue_pairs;
  logic issue_bank;
  logic arrive_valid;
  logic [1:0] arrive_kind;
  logic arrive_ctx;
  logic [3:0] arrive_pairs;
  logic arrive_bank;
  logic skid_valid;
  logic [1:0] skid_kind;
  logic skid_ctx;
  logic [3:0] skid_pairs;
  logic [63:0] skid_word;

  logic reader_done;
  logic writer_filled;
  logic handover;
  logic fill_bank;
  logic [8:0] fill_count;
  logic fill_start;
  logic fill_end;
  logic [3:0] fill_last;
  logic [8:0] current_count;
  logic [8:0] current_index;
  logic current_start;
  logic current_end;
  logic current_ctx;
  logic [3:0] current_last;
  logic current_has_word;
  logic has_item;
  logic [1:0] next_kind;
  logic [3:0] next_pairs;
  logic [1:0] kept;
  logic room;
  logic issue;
  logic read_now;
  logic write_fire;
  logic take_skid;
  logic take_arrive;
  logic arrive_left;
  logic skid_left;
  logic [63:0] arrive_word;
  logic wdata_clk;
  logic skid_load;
  logic skid_clk;

  // hand the writer's tile to the reader once the reader has issued all of its own
  always_comb begin
    reader_done = !reader_start && !reader_end && (reader_index == reader_count);
    writer_filled = writer_start || writer_end || (writer_count != 9'd0);
    handover = reader_done && writer_filled;
    fill_bank = handover ? !writer_bank : writer_bank;
    fill_count = handover ? 9'd0 : writer_count;
    fill_start = handover ? 1'b0 : writer_start;
    fill_end = handover ? 1'b0 : writer_end;
    fill_last = handover ? 4'd8 : writer_last;
    current_count = handover ? writer_count : reader_count;
    current_index = handover ? 9'd0 : reader_index;
    current_start = handover ? writer_start : reader_start;
    current_end = handover ? writer_end : reader_end;
    current_ctx = handover ? column_ctx : reader_ctx;
    current_last = handover ? writer_last : reader_last;
  end

  // accept from the repacker
  always_comb begin
    word_ok = !fill_end && (fill_count != 9'd256);
    start_ok = !fill_start && !fill_end && (fill_count == 9'd0);
    write_fire = write_valid && word_ok;
  end

  // choose the reader's next item
  always_comb begin
    current_has_word = current_index != current_count;
    has_item = current_start || current_has_word || current_end;
    if (current_start) begin
      next_kind = ITEM_START;
    end else if (current_has_word) begin
      next_kind = ITEM_WORD;
    end else begin
      next_kind = ITEM_END;
    end
    if (current_end && ((current_index + 9'd1) == current_count)) begin
      next_pairs = current_last;
    end else begin
      next_pairs = 4'd8;
    end
  end

  // Issue only if the two slots can hold every item still unread after the next
  // cycle, because a stall there is not known before then.
  always_comb begin
    kept = 2'(arrive_valid) + 2'(skid_valid) - 2'(item_take);
    room = (kept + 2'(issue_valid)) <= 2'd1;
    issue = has_item && room;
    read_now = issue && (next_kind == ITEM_WORD);
  end

  // step the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_bank <= 1'b0;
      writer_count <= 9'd0;
      writer_start <= 1'b0;
      writer_end <= 1'b0;
      writer_last <= 4'd8;
      column_ctx <= 1'b0;
      reader_count <= 9'd0;
      reader_index <= 9'd0;
      reader_start <= 1'b0;
      reader_end <= 1'b0;
      reader_ctx <= 1'b0;
      reader_last <= 4'd8;
    end else begin
      writer_bank <= fill_bank;
      writer_count <= fill_count + 9'(write_fire);
      writer_start <= fill_start || write_start;
      writer_end <= fill_end || write_end;
      if (write_end) begin
        writer_last <= write_valid ? write_last : 4'd8;
      end else begin
        writer_last <= fill_last;
      end
      if (write_start) begin
        column_ctx <= start_ctx;
      end
      reader_count <= current_count;
      reader_ctx <= current_ctx;
      reader_last <= current_last;
      reader_index <= current_index + 9'(read_now);
      reader_start <= current_start && !(issue && (next_kind == ITEM_START));
      reader_end <= current_end && !(issue && (next_kind == ITEM_END));
    end
  end

  // drive the memories from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 2'b00;
      mem_we <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        mem_ce[b] <= (write_fire && (fill_bank == 1'(b))) || (read_now && (fill_bank != 1'(b)));
        mem_we[b] <= write_fire && (fill_bank == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_fire && (fill_bank == 1'(b))) begin
        mem_addr[b] <= fill_count[7:0];
      end else begin
        mem_addr[b] <= current_index[7:0];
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

  // track the item in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_kind <= next_kind;
      issue_ctx <= current_ctx;
      issue_pairs <= next_pairs;
      issue_bank <= !fill_bank;
    end
  end

  // move the slots, oldest item first
  always_comb begin
    take_skid = item_take && skid_valid;
    take_arrive = item_take && !skid_valid;
    arrive_left = arrive_valid && !take_arrive;
    skid_left = skid_valid && !take_skid;
    arrive_word = mem_rdata[arrive_bank];
    skid_load = issue_valid && arrive_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      arrive_valid <= issue_valid || arrive_left;
      skid_valid <= skid_left || skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      arrive_kind <= issue_kind;
      arrive_ctx <= issue_ctx;
      arrive_pairs <= issue_pairs;
      arrive_bank <= issue_bank;
    end
    if (skid_load) begin
      skid_kind <= arrive_kind;
      skid_ctx <= arrive_ctx;
      skid_pairs <= arrive_pairs;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= arrive_word;
  end

  // report an empty buffer with no item in flight
  always_comb begin
    idle = reader_done && !writer_filled && !issue_valid && !arrive_valid && !skid_valid;
  end

  // present the oldest item
  always_comb begin
    item_valid = skid_valid || arrive_valid;
    if (skid_valid) begin
      item_kind = skid_kind;
      item_ctx = skid_ctx;
      item_pairs = skid_pairs;
      item_word = skid_word;
    end else begin
      item_kind = arrive_kind;
      item_ctx = arrive_ctx;
      item_pairs = arrive_pairs;
      item_word = arrive_word;
    end
  end

endmodule
