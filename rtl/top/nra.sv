// Nested record assembler

module nra
  import nra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ingress, west edge
  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic [KEEP_BITS-1:0] s_axis_tkeep,
  input  logic [1:0] s_axis_tdest,
  input  logic [KIND_BITS-1:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  // egress, east edge
  output logic [BEAT_BITS-1:0] m_axis_tdata,
  output logic [KEEP_BITS-1:0] m_axis_tkeep,
  output logic [ADDR_BITS-1:0] m_axis_tuser,
  output logic [STREAM_BITS-1:0] m_axis_tid,
  output logic [TAG_BITS-1:0] m_axis_tdest,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  // test, south edge
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  logic core_clk;
  logic core_rst_n;
  logic early_rst_n;

  logic bist_busy_next;
  logic beat_valid;
  logic [KIND_BITS-1:0] beat_kind;
  logic [1:0] beat_lane;
  logic [BEAT_BITS-1:0] beat_data;
  logic [7:0] beat_count;
  logic beat_take;
  logic beat_take_next;
  logic [LANES-1:0] level_ok_next;
  logic [LANES-1:0] value_ok_next;

  logic desc_write;
  logic [6:0] desc_write_addr;
  logic [63:0] desc_write_data;
  logic desc_read;
  logic [6:0] desc_read_addr;
  logic [63:0] desc_read_data;

  logic [LANES-1:0] in_valid;
  logic [KIND_BITS-1:0] in_kind;
  logic [7:0] in_count;
  logic [BEAT_BITS-1:0] in_data;
  logic [LANES-1:0] lane_level_credit;
  logic [LANES-1:0] lane_value_credit;

  logic [LANES-1:0] lane_in_valid;
  logic [LANES-1:0][KIND_BITS-1:0] lane_in_kind;
  logic [LANES-1:0][7:0] lane_in_count;
  logic [LANES-1:0][BEAT_BITS-1:0] lane_in_data;

  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0][WORD_BITS-1:0] lane_out_data;
  logic [LANES-1:0][WORD_BITS/8-1:0] lane_out_keep;
  logic [LANES-1:0][1:0] lane_out_word;
  logic [LANES-1:0][STREAM_BITS-1:0] lane_out_stream;
  logic [LANES-1:0][ADDR_BITS-1:0] lane_out_addr;
  logic [LANES-1:0][TAG_BITS-1:0] lane_out_tag;
  logic [LANES-1:0] lane_out_last;
  logic [LANES-1:0] lane_out_credit;

  logic [LANES-1:0] gather_valid;
  logic [LANES-1:0][WORD_BITS-1:0] gather_data;
  logic [LANES-1:0][WORD_BITS/8-1:0] gather_keep;
  logic [LANES-1:0][1:0] gather_word;
  logic [LANES-1:0][STREAM_BITS-1:0] gather_stream;
  logic [LANES-1:0][ADDR_BITS-1:0] gather_addr;
  logic [LANES-1:0][TAG_BITS-1:0] gather_tag;
  logic [LANES-1:0] gather_last;
  logic [LANES-1:0] lane_release;

  logic [2*LANES-1:0] slot_ready;
  logic [2*LANES-1:0] slot_wait;
  logic [2*LANES-1:0][BEAT_BITS-1:0] slot_data;
  logic [2*LANES-1:0][7:0] slot_count;
  logic [2*LANES-1:0][ADDR_BITS-1:0] slot_addr;
  logic [2*LANES-1:0][STREAM_BITS-1:0] slot_stream;
  logic [2*LANES-1:0][TAG_BITS-1:0] slot_tag;
  logic [2*LANES-1:0] slot_last;
  logic [2*LANES-1:0] slot_free;

  logic queue_ce;
  logic queue_we;
  logic [7:0] queue_addr;
  logic [3:0][127:0] queue_wdata;
  logic [3:0][127:0] queue_rdata;

  logic bist_collar_start;
  logic bist_lane_start;
  logic [MACROS_TOP-1:0] collar_start;
  logic [MACROS_TOP-1:0] collar_done;
  logic [MACROS_TOP-1:0] collar_fail;
  logic [MACROS_TOP-1:0] collar_done_stage;
  logic [MACROS_TOP-1:0] collar_fail_stage;
  logic [LANES-1:0] lane_bist_start;
  logic [LANES-1:0] lane_bist_done;
  logic [LANES-1:0][MACROS_LANE-1:0] lane_bist_fail;
  logic [LANES-1:0] lane_done_stage;
  logic [LANES-1:0][MACROS_LANE-1:0] lane_fail_stage;
  logic bist_start_bit;
  logic bist_status_done;
  logic [MACROS-1:0] bist_status_fail;

  // core clock and reset
  clock_mux u_clock_mux (
    .clk(clk),
    .tck(tck),
    .test_mode(test_mode),
    .core_clk(core_clk)
  );

  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .early_rst_n(early_rst_n)
  );

  // ingress parser
  nra_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .test_mode(test_mode),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .bist_busy_next(bist_busy_next),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_lane(beat_lane),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_take(beat_take),
    .beat_take_next(beat_take_next),
    .level_ok_next(level_ok_next),
    .value_ok_next(value_ok_next),
    .desc_write(desc_write),
    .desc_write_addr(desc_write_addr),
    .desc_write_data(desc_write_data)
  );

  // column descriptor table, written by CONFIG and read by START
  sram_128x64 u_desc (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ce(desc_write || desc_read),
    .we(desc_write),
    .addr(desc_write ? desc_write_addr : desc_read_addr),
    .wdata(desc_write_data),
    .rdata(desc_read_data),
    .bist_start(collar_start[0]),
    .bist_done(collar_done[0]),
    .bist_fail(collar_fail[0])
  );

  // tile dispatcher
  nra_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .beat_valid(beat_valid),
    .beat_kind(beat_kind),
    .beat_lane(beat_lane),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_take(beat_take),
    .beat_take_next(beat_take_next),
    .level_ok_next(level_ok_next),
    .value_ok_next(value_ok_next),
    .desc_read(desc_read),
    .desc_read_addr(desc_read_addr),
    .desc_read_data(desc_read_data),
    .lane_level_credit(lane_level_credit),
    .lane_value_credit(lane_value_credit),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_count(in_count),
    .in_data(in_data)
  );

  // bus stages, one under each lane
  nra_bus_stage u_bus_stage0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bus_valid(in_valid[0]),
    .bus_kind(in_kind),
    .bus_count(in_count),
    .bus_data(in_data),
    .in_valid(lane_in_valid[0]),
    .in_kind(lane_in_kind[0]),
    .in_count(lane_in_count[0]),
    .in_data(lane_in_data[0])
  );

  nra_bus_stage u_bus_stage1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bus_valid(in_valid[1]),
    .bus_kind(in_kind),
    .bus_count(in_count),
    .bus_data(in_data),
    .in_valid(lane_in_valid[1]),
    .in_kind(lane_in_kind[1]),
    .in_count(lane_in_count[1]),
    .in_data(lane_in_data[1])
  );

  nra_bus_stage u_bus_stage2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bus_valid(in_valid[2]),
    .bus_kind(in_kind),
    .bus_count(in_count),
    .bus_data(in_data),
    .in_valid(lane_in_valid[2]),
    .in_kind(lane_in_kind[2]),
    .in_count(lane_in_count[2]),
    .in_data(lane_in_data[2])
  );

  nra_bus_stage u_bus_stage3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bus_valid(in_valid[3]),
    .bus_kind(in_kind),
    .bus_count(in_count),
    .bus_data(in_data),
    .in_valid(lane_in_valid[3]),
    .in_kind(lane_in_kind[3]),
    .in_count(lane_in_count[3]),
    .in_data(lane_in_data[3])
  );

  // lanes, west to east
  nra_lane u_lane0 (
    .clk(core_clk),
    .rst_n(early_rst_n),
    .in_valid(lane_in_valid[0]),
    .in_kind(lane_in_kind[0]),
    .in_count(lane_in_count[0]),
    .in_data(lane_in_data[0]),
    .in_level_credit(lane_level_credit[0]),
    .in_value_credit(lane_value_credit[0]),
    .out_valid(lane_out_valid[0]),
    .out_data(lane_out_data[0]),
    .out_keep(lane_out_keep[0]),
    .out_word(lane_out_word[0]),
    .out_stream(lane_out_stream[0]),
    .out_addr(lane_out_addr[0]),
    .out_tag(lane_out_tag[0]),
    .out_last(lane_out_last[0]),
    .out_credit(lane_out_credit[0]),
    .out_release(lane_release[0]),
    .mbist_start(lane_bist_start[0]),
    .mbist_done(lane_bist_done[0]),
    .mbist_fail(lane_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  nra_lane u_lane1 (
    .clk(core_clk),
    .rst_n(early_rst_n),
    .in_valid(lane_in_valid[1]),
    .in_kind(lane_in_kind[1]),
    .in_count(lane_in_count[1]),
    .in_data(lane_in_data[1]),
    .in_level_credit(lane_level_credit[1]),
    .in_value_credit(lane_value_credit[1]),
    .out_valid(lane_out_valid[1]),
    .out_data(lane_out_data[1]),
    .out_keep(lane_out_keep[1]),
    .out_word(lane_out_word[1]),
    .out_stream(lane_out_stream[1]),
    .out_addr(lane_out_addr[1]),
    .out_tag(lane_out_tag[1]),
    .out_last(lane_out_last[1]),
    .out_credit(lane_out_credit[1]),
    .out_release(lane_release[1]),
    .mbist_start(lane_bist_start[1]),
    .mbist_done(lane_bist_done[1]),
    .mbist_fail(lane_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  nra_lane u_lane2 (
    .clk(core_clk),
    .rst_n(early_rst_n),
    .in_valid(lane_in_valid[2]),
    .in_kind(lane_in_kind[2]),
    .in_count(lane_in_count[2]),
    .in_data(lane_in_data[2]),
    .in_level_credit(lane_level_credit[2]),
    .in_value_credit(lane_value_credit[2]),
    .out_valid(lane_out_valid[2]),
    .out_data(lane_out_data[2]),
    .out_keep(lane_out_keep[2]),
    .out_word(lane_out_word[2]),
    .out_stream(lane_out_stream[2]),
    .out_addr(lane_out_addr[2]),
    .out_tag(lane_out_tag[2]),
    .out_last(lane_out_last[2]),
    .out_credit(lane_out_credit[2]),
    .out_release(lane_release[2]),
    .mbist_start(lane_bist_start[2]),
    .mbist_done(lane_bist_done[2]),
    .mbist_fail(lane_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  nra_lane u_lane3 (
    .clk(core_clk),
    .rst_n(early_rst_n),
    .in_valid(lane_in_valid[3]),
    .in_kind(lane_in_kind[3]),
    .in_count(lane_in_count[3]),
    .in_data(lane_in_data[3]),
    .in_level_credit(lane_level_credit[3]),
    .in_value_credit(lane_value_credit[3]),
    .out_valid(lane_out_valid[3]),
    .out_data(lane_out_data[3]),
    .out_keep(lane_out_keep[3]),
    .out_word(lane_out_word[3]),
    .out_stream(lane_out_stream[3]),
    .out_addr(lane_out_addr[3]),
    .out_tag(lane_out_tag[3]),
    .out_last(lane_out_last[3]),
    .out_credit(lane_out_credit[3]),
    .out_release(lane_release[3]),
    .mbist_start(lane_bist_start[3]),
    .mbist_done(lane_bist_done[3]),
    .mbist_fail(lane_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // line stages, one under each lane
  nra_line_stage u_line_stage0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_valid(lane_out_valid[0]),
    .lane_data(lane_out_data[0]),
    .lane_keep(lane_out_keep[0]),
    .lane_word(lane_out_word[0]),
    .lane_stream(lane_out_stream[0]),
    .lane_addr(lane_out_addr[0]),
    .lane_tag(lane_out_tag[0]),
    .lane_last(lane_out_last[0]),
    .out_valid(gather_valid[0]),
    .out_data(gather_data[0]),
    .out_keep(gather_keep[0]),
    .out_word(gather_word[0]),
    .out_stream(gather_stream[0]),
    .out_addr(gather_addr[0]),
    .out_tag(gather_tag[0]),
    .out_last(gather_last[0])
  );

  nra_line_stage u_line_stage1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_valid(lane_out_valid[1]),
    .lane_data(lane_out_data[1]),
    .lane_keep(lane_out_keep[1]),
    .lane_word(lane_out_word[1]),
    .lane_stream(lane_out_stream[1]),
    .lane_addr(lane_out_addr[1]),
    .lane_tag(lane_out_tag[1]),
    .lane_last(lane_out_last[1]),
    .out_valid(gather_valid[1]),
    .out_data(gather_data[1]),
    .out_keep(gather_keep[1]),
    .out_word(gather_word[1]),
    .out_stream(gather_stream[1]),
    .out_addr(gather_addr[1]),
    .out_tag(gather_tag[1]),
    .out_last(gather_last[1])
  );

  nra_line_stage u_line_stage2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_valid(lane_out_valid[2]),
    .lane_data(lane_out_data[2]),
    .lane_keep(lane_out_keep[2]),
    .lane_word(lane_out_word[2]),
    .lane_stream(lane_out_stream[2]),
    .lane_addr(lane_out_addr[2]),
    .lane_tag(lane_out_tag[2]),
    .lane_last(lane_out_last[2]),
    .out_valid(gather_valid[2]),
    .out_data(gather_data[2]),
    .out_keep(gather_keep[2]),
    .out_word(gather_word[2]),
    .out_stream(gather_stream[2]),
    .out_addr(gather_addr[2]),
    .out_tag(gather_tag[2]),
    .out_last(gather_last[2])
  );

  nra_line_stage u_line_stage3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_valid(lane_out_valid[3]),
    .lane_data(lane_out_data[3]),
    .lane_keep(lane_out_keep[3]),
    .lane_word(lane_out_word[3]),
    .lane_stream(lane_out_stream[3]),
    .lane_addr(lane_out_addr[3]),
    .lane_tag(lane_out_tag[3]),
    .lane_last(lane_out_last[3]),
    .out_valid(gather_valid[3]),
    .out_data(gather_data[3]),
    .out_keep(gather_keep[3]),
    .out_word(gather_word[3]),
    .out_stream(gather_stream[3]),
    .out_addr(gather_addr[3]),
    .out_tag(gather_tag[3]),
    .out_last(gather_last[3])
  );

  // line gathers, one for each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_gather
    nra_gather u_gather (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .out_valid(gather_valid[lane]),
      .out_data(gather_data[lane]),
      .out_keep(gather_keep[lane]),
      .out_word(gather_word[lane]),
      .out_stream(gather_stream[lane]),
      .out_addr(gather_addr[lane]),
      .out_tag(gather_tag[lane]),
      .out_last(gather_last[lane]),
      .out_credit(lane_out_credit[lane]),
      .slot_ready(slot_ready[2 * lane +: 2]),
      .slot_wait(slot_wait[2 * lane +: 2]),
      .slot_data(slot_data[2 * lane +: 2]),
      .slot_count(slot_count[2 * lane +: 2]),
      .slot_addr(slot_addr[2 * lane +: 2]),
      .slot_stream(slot_stream[2 * lane +: 2]),
      .slot_tag(slot_tag[2 * lane +: 2]),
      .slot_last(slot_last[2 * lane +: 2]),
      .slot_free(slot_free[2 * lane +: 2])
    );
  end

  // egress packer
  nra_egress u_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .test_mode(test_mode),
    .slot_ready(slot_ready),
    .slot_wait(slot_wait),
    .slot_data(slot_data),
    .slot_count(slot_count),
    .slot_addr(slot_addr),
    .slot_stream(slot_stream),
    .slot_tag(slot_tag),
    .slot_last(slot_last),
    .slot_free(slot_free),
    .release_lane(lane_release),
    .queue_ce(queue_ce),
    .queue_we(queue_we),
    .queue_addr(queue_addr),
    .queue_wdata(queue_wdata),
    .queue_rdata(queue_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // egress queue banks
  sram_256x128 u_queue0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[0]),
    .rdata(queue_rdata[0]),
    .bist_start(collar_start[1]),
    .bist_done(collar_done[1]),
    .bist_fail(collar_fail[1])
  );

  sram_256x128 u_queue1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[1]),
    .rdata(queue_rdata[1]),
    .bist_start(collar_start[2]),
    .bist_done(collar_done[2]),
    .bist_fail(collar_fail[2])
  );

  sram_256x128 u_queue2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[2]),
    .rdata(queue_rdata[2]),
    .bist_start(collar_start[3]),
    .bist_done(collar_done[3]),
    .bist_fail(collar_fail[3])
  );

  sram_256x128 u_queue3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[3]),
    .rdata(queue_rdata[3]),
    .bist_start(collar_start[4]),
    .bist_done(collar_done[4]),
    .bist_fail(collar_fail[4])
  );

  // memory BIST control
  nra_bist u_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .port_rst_n(rst_n),
    .collar_start(bist_collar_start),
    .lane_start(bist_lane_start),
    .collar_done(collar_done_stage),
    .collar_fail(collar_fail_stage),
    .lane_done(lane_done_stage),
    .lane_fail(lane_fail_stage),
    .busy_next(bist_busy_next),
    .tck(tck),
    .trst_n(trst_n),
    .start_bit(bist_start_bit),
    .status_done(bist_status_done),
    .status_fail(bist_status_fail)
  );

  // The BIST controller stands by the test pins, a band's length from the
  // far collars and lanes. Start and status are registered once more beside
  // each collar and lane, so that each leg of the way has a cycle of its own.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      collar_start <= '0;
      lane_bist_start <= '0;
      collar_done_stage <= '0;
      lane_done_stage <= '0;
      lane_fail_stage <= '0;
    end else begin
      collar_start <= {MACROS_TOP{bist_collar_start}};
      lane_bist_start <= {LANES{bist_lane_start}};
      collar_done_stage <= collar_done;
      lane_done_stage <= lane_bist_done;
      lane_fail_stage <= lane_bist_fail;
    end
  end

  // Each top collar's fail bit is kept from one start to the next, because a
  // core reset clears the collar's own bit before done has fallen at tck. The
  // collar's bit only rises within a run, so the running OR equals it, and the
  // start beside the collar clears both on the same edge.
  always_ff @(posedge core_clk) begin
    collar_fail_stage <= ~collar_start & (collar_fail_stage | collar_fail);
  end

  // test access port
  nra_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .start_bit(bist_start_bit),
    .status_done(bist_status_done),
    .status_fail(bist_status_fail)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[39:32] = '0;

endmodule
