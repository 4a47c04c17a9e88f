// Egress packer and line queue

module nra_egress
  import nra_pkg::*;
#(
  parameter int QUEUE_LINES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic early_rst_n,
  input  logic test_mode,

  // finished lines, two slots a lane, slot 2L + s for lane L
  input  logic [2*LANES-1:0] slot_ready,
  input  logic [2*LANES-1:0] slot_wait,
  input  logic [2*LANES-1:0][BEAT_BITS-1:0] slot_data,
  input  logic [2*LANES-1:0][7:0] slot_count,
  input  logic [2*LANES-1:0][ADDR_BITS-1:0] slot_addr,
  input  logic [2*LANES-1:0][STREAM_BITS-1:0] slot_stream,
  input  logic [2*LANES-1:0][TAG_BITS-1:0] slot_tag,
  input  logic [2*LANES-1:0] slot_last,
  output logic [2*LANES-1:0] slot_free,

  // summary accepted, one pulse for the lane
  output logic [LANES-1:0] release_lane,

  // line queue, four banks with one address
  output logic queue_ce,
  output logic queue_we,
  output logic [7:0] queue_addr,
  output logic [3:0][127:0] queue_wdata,
  input  logic [3:0][127:0] queue_rdata,

  // egress port
  output logic [BEAT_BITS-1:0] m_axis_tdata,
  output logic [KEEP_BITS-1:0] m_axis_tkeep,
  output logic [ADDR_BITS-1:0] m_axis_tuser,
  output logic [STREAM_BITS-1:0] m_axis_tid,
  output logic [TAG_BITS-1:0] m_axis_tdest,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  localparam int SLOTS = 2 * LANES;
  localparam int WORDS = BEAT_BITS / WORD_BITS;
  localparam int INDEX_BITS = $clog2(QUEUE_LINES);

  // line metadata: lane, byte count, last, tag, stream, address
  localparam int META_ADDR = 0;
  localparam int META_STREAM = META_ADDR + ADDR_BITS;
  localparam int META_TAG = META_STREAM + STREAM_BITS;
  localparam int META_LAST = META_TAG + TAG_BITS;
  localparam int META_COUNT = META_LAST + 1;
  localparam int META_LANE = META_COUNT + 8;
  localparam int META_BITS = META_LANE + 2;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE,
    PORT_READ
  } port_state_t;

  port_state_t port_state;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS:0] queue_lines;
  logic queue_full;
  logic queue_empty;
  logic queue_room;
  logic read_start;
  logic write_start;
  logic stall;

  logic [SLOTS-1:0][META_BITS-1:0] slot_meta;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] choice_slot;
  logic head_ready;
  logic head_first;
  logic choice_head;
  logic choice_queue_only;
  logic [SLOTS-1:0] pick_slot;
  logic pick_head;
  logic pick_queue_only;
  logic pick_valid;
  logic [2:0] pick_first;
  logic pick_offered;
  logic load;
  logic consumed;
  logic advance;
  logic advance_ready;
  logic advance_stalled;

  logic head_valid;
  logic [3:0][127:0] head_half;
  logic [META_BITS-1:0] head_meta;
  logic [QUEUE_LINES-1:0][META_BITS-1:0] queue_meta;

  logic [BEAT_BITS-1:0] candidate_data;
  logic [META_BITS-1:0] candidate_meta;
  logic [KEEP_BITS-1:0] candidate_keep;
  logic [1:0] output_lane;

  // pick the first request at or after the pointer
  function automatic logic [SLOTS-1:0] round_robin(input logic [SLOTS-1:0] request, input logic [2:0] first);
    logic [SLOTS-1:0] grant;
    logic found;
    logic [2:0] index;
    grant = '0;
    found = 1'b0;
    for (int offset = 0; offset < SLOTS; offset++) begin
      index = first + 3'(offset);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // point just past a granted slot
  function automatic logic [2:0] next_first(input logic [SLOTS-1:0] grant);
    logic [2:0] first;
    first = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (grant[i]) begin
        first = 3'(i + 1);
      end
    end
    return first;
  endfunction

  // gather each slot's metadata
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_meta[i] = {2'(i / 2), slot_count[i], slot_last[i], slot_tag[i], slot_stream[i], slot_addr[i]};
    end
  end

  // queue occupancy, counted rather than taken from the pointers to keep
  // the subtraction out of the pick's path
  assign queue_full = (queue_lines == (INDEX_BITS + 1)'(QUEUE_LINES));
  assign queue_empty = (queue_lines == '0) && !head_valid && (port_state == PORT_IDLE);
  assign queue_room = (queue_lines < (INDEX_BITS + 1)'(QUEUE_LINES - 1)) || ((queue_lines == (INDEX_BITS + 1)'(QUEUE_LINES - 1)) && (port_state != PORT_WRITE));

  // One picked line at a time stands in front of the port. It leaves on the
  // port, or, while the port is stalled, it is written into the queue through
  // the same line mux. Lines from the slots pass the queue. The queue's head
  // goes ahead of the slots unless the port is stalled, so that after a stall
  // the queue drains at one line in three cycles while the slots keep the
  // other two. The head may be picked in the last cycle of its read, since
  // the head registers load on the same edge. While the port is stalled the
  // head goes only when no slot has a line, and a picked head yields to any
  // slot with a line. The head can't go back into the queue, and holding the
  // pick would stop every write.
  //
  // A summary line with lines queued ahead of it may only enter the queue, and
  // is picked only while the queue has room. Nothing but the pick enters the
  // queue, so the room stays. A full queue would otherwise hold the head back
  // behind a pick that can never be written.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eligible[i] = slot_ready[i] && !pick_slot[i] && !(slot_last[i] && (slot_wait[i] || (!queue_empty && !queue_room)));
    end
  end

  assign head_ready = (head_valid || (port_state == PORT_READ)) && !pick_head;
  assign head_first = head_ready && !stall;
  assign choice_slot = head_first ? '0 : round_robin(eligible, pick_first);
  assign choice_head = head_ready && (!stall || (eligible == '0));
  assign choice_queue_only = ((choice_slot & slot_last) != '0) && !queue_empty;

  // tready arrives late, so it only selects between two prepared terms
  assign pick_valid = (pick_slot != '0) || pick_head;
  assign pick_offered = pick_valid && !pick_queue_only;
  assign load = !m_axis_tvalid || m_axis_tready;
  assign consumed = pick_offered && load;
  assign advance_ready = pick_offered || (port_state == PORT_WRITE) || !pick_valid;
  assign advance_stalled = (pick_offered && !m_axis_tvalid) || (port_state == PORT_WRITE) || !pick_valid || (pick_head && (eligible != '0));
  assign advance = m_axis_tready ? advance_ready : advance_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_slot <= '0;
      pick_head <= 1'b0;
      pick_queue_only <= 1'b0;
      pick_first <= '0;
    end else if (advance) begin
      pick_slot <= choice_slot;
      pick_head <= choice_head;
      pick_queue_only <= choice_queue_only;
      if (choice_slot != '0) begin
        pick_first <= next_first(choice_slot);
      end
    end
  end

  // free a slot when its line goes out or is committed to the queue
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_free[i] = pick_slot[i] && (consumed || (port_state == PORT_WRITE));
    end
  end

  // Write the picked line while the port stalls, two halves in two cycles.
  // If the port takes the line meanwhile, the write is dropped uncommitted.
  // The next read may start as the head leaves into an empty output register,
  // which takes it whatever tready does.
  assign read_start = (port_state == PORT_IDLE) && (queue_lines != '0) && (!head_valid || (pick_head && !m_axis_tvalid));
  assign write_start = (port_state == PORT_IDLE) && !read_start && (pick_slot != '0) && (pick_queue_only || stall) && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_lines <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (read_start) begin
            port_state <= PORT_READ;
          end else if (write_start && !consumed) begin
            port_state <= PORT_WRITE;
          end
        end
        PORT_WRITE: begin
          port_state <= PORT_IDLE;
          if (!consumed) begin
            write_pointer <= write_pointer + 1'b1;
            queue_lines <= queue_lines + 1'b1;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
          read_pointer <= read_pointer + 1'b1;
          queue_lines <= queue_lines - 1'b1;
        end
      endcase
    end
  end

  // drive the banks, bank b holding line bits 256b+255:256b as two entries
  assign queue_ce = read_start || write_start || (port_state != PORT_IDLE);
  assign queue_we = write_start || (port_state == PORT_WRITE);

  always_comb begin
    queue_addr = '0;
    if (read_start || (port_state == PORT_READ)) begin
      queue_addr[INDEX_BITS:1] = read_pointer;
    end else begin
      queue_addr[INDEX_BITS:1] = write_pointer;
    end
    queue_addr[0] = (port_state != PORT_IDLE);
  end

  always_comb begin
    for (int b = 0; b < WORDS; b++) begin
      queue_wdata[b] = candidate_data[WORD_BITS * b + 128 * queue_addr[0] +: 128];
    end
  end

  // store the metadata of each queued line in flops
  for (genvar e = 0; e < QUEUE_LINES; e++) begin : g_entry
    logic entry_clk;
    logic [META_BITS-1:0] entry_meta;

    clock_gate u_gate (
      .clk(clk),
      .enable((port_state == PORT_WRITE) && (write_pointer == INDEX_BITS'(e))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_meta <= candidate_meta;
    end

    assign queue_meta[e] = entry_meta;
  end

  // The head line keeps its first half in flops and its second half in the
  // banks' read data, which holds until the next read. No read starts while
  // the head is valid, unless the head is loading into an empty output
  // register.
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(port_state == PORT_READ),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_half <= queue_rdata;
    head_meta <= queue_meta[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (port_state == PORT_READ) begin
      head_valid <= 1'b1;
    end else if (consumed && pick_head) begin
      head_valid <= 1'b0;
    end
  end

  // select the picked line
  always_comb begin
    candidate_data = '0;
    candidate_meta = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick_slot[i]) begin
        candidate_data = candidate_data | slot_data[i];
        candidate_meta = candidate_meta | slot_meta[i];
      end
    end
    if (pick_head) begin
      for (int b = 0; b < WORDS; b++) begin
        candidate_data[WORD_BITS * b +: 128] = candidate_data[WORD_BITS * b +: 128] | head_half[b];
        candidate_data[WORD_BITS * b + 128 +: 128] = candidate_data[WORD_BITS * b + 128 +: 128] | queue_rdata[b];
      end
      candidate_meta = candidate_meta | head_meta;
    end
  end

  // expand the byte count into a prefix of byte enables
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int i = 0; i < WORD_BITS / 8; i++) begin
        candidate_keep[(WORD_BITS / 8) * w + i] = (candidate_meta[META_COUNT + 5 +: 3] > 3'(w)) || ((candidate_meta[META_COUNT + 5 +: 3] == 3'(w)) && (candidate_meta[META_COUNT +: 5] > 5'(i)));
      end
    end
  end

  // The port's output register loads when it is empty or accepted. tready
  // reaches the clock gates' enables through two gates.
  for (genvar w = 0; w < WORDS; w++) begin : g_output
    logic output_clk;
    logic [WORD_BITS-1:0] output_data;
    logic [WORD_BITS/8-1:0] output_keep;

    clock_gate u_gate (
      .clk(clk),
      .enable(consumed),
      .test_enable(test_mode),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data <= candidate_data[WORD_BITS * w +: WORD_BITS];
      output_keep <= candidate_keep[(WORD_BITS / 8) * w +: WORD_BITS / 8];
    end

    assign m_axis_tdata[WORD_BITS * w +: WORD_BITS] = output_data;
    assign m_axis_tkeep[(WORD_BITS / 8) * w +: WORD_BITS / 8] = output_keep;
  end

  logic meta_clk;

  clock_gate u_meta_gate (
    .clk(clk),
    .enable(consumed),
    .test_enable(test_mode),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    m_axis_tuser <= candidate_meta[META_ADDR +: ADDR_BITS];
    m_axis_tid <= candidate_meta[META_STREAM +: STREAM_BITS];
    m_axis_tdest <= candidate_meta[META_TAG +: TAG_BITS];
    output_lane <= candidate_meta[META_LANE +: 2];
  end

  // clear tlast with tvalid, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (consumed) begin
      m_axis_tlast <= candidate_meta[META_LAST];
    end
  end

  // withdraw the line one stage ahead of the core reset, as tready does
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= pick_valid && !pick_queue_only;
    end
  end

  // note a stall and release a lane's column context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      release_lane <= '0;
    end else begin
      stall <= m_axis_tvalid && !m_axis_tready;
      for (int lane = 0; lane < LANES; lane++) begin
        release_lane[lane] <= m_axis_tvalid && m_axis_tready && m_axis_tlast && (output_lane == 2'(lane));
      end
    end
  end

endmodule
