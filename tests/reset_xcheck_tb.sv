// Reset X check of the top

module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nra_pkg::*;

  localparam int RESET_CYCLES = 24;
  // The synchronizer asserts at once and the lanes register the reset twice
  // more, so every synchronous reset has acted after six edges.
  localparam int SETTLE_CYCLES = 8;
  localparam logic [31:0] EXPECTED_IDCODE = 32'h1A55_E001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic [BEAT_BITS-1:0] s_axis_tdata = '0;
  logic [KEEP_BITS-1:0] s_axis_tkeep = '0;
  logic [1:0] s_axis_tdest = '0;
  logic [KIND_BITS-1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [BEAT_BITS-1:0] m_axis_tdata;
  logic [KEEP_BITS-1:0] m_axis_tkeep;
  logic [ADDR_BITS-1:0] m_axis_tuser;
  logic [STREAM_BITS-1:0] m_axis_tid;
  logic [TAG_BITS-1:0] m_axis_tdest;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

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

  // Core clock at 889 ps and tck at 20 ns, out of phase
  always #0.4445 clk = !clk;
  initial begin
    #3.7;
    forever #10 tck = !tck;
  end

  // Control outputs, the lanes' ports to the top included
  localparam int CONTROLS = 3 + 5 * LANES;
  string names [CONTROLS];
  logic [CONTROLS-1:0] controls;
  assign controls = {
    s_axis_tready, m_axis_tvalid, m_axis_tlast,
    dut.u_lane0.in_level_credit, dut.u_lane0.in_value_credit, dut.u_lane0.out_valid, dut.u_lane0.out_last,
    dut.u_lane0.mbist_done,
    dut.u_lane1.in_level_credit, dut.u_lane1.in_value_credit, dut.u_lane1.out_valid, dut.u_lane1.out_last,
    dut.u_lane1.mbist_done,
    dut.u_lane2.in_level_credit, dut.u_lane2.in_value_credit, dut.u_lane2.out_valid, dut.u_lane2.out_last,
    dut.u_lane2.mbist_done,
    dut.u_lane3.in_level_credit, dut.u_lane3.in_value_credit, dut.u_lane3.out_valid, dut.u_lane3.out_last,
    dut.u_lane3.mbist_done
  };
  initial begin
    names[CONTROLS-1] = "s_axis_tready";
    names[CONTROLS-2] = "m_axis_tvalid";
    names[CONTROLS-3] = "m_axis_tlast";
    for (int lane = 0; lane < LANES; lane++) begin
      names[CONTROLS-4-5*lane] = $sformatf("u_lane%0d.in_level_credit", lane);
      names[CONTROLS-5-5*lane] = $sformatf("u_lane%0d.in_value_credit", lane);
      names[CONTROLS-6-5*lane] = $sformatf("u_lane%0d.out_valid", lane);
      names[CONTROLS-7-5*lane] = $sformatf("u_lane%0d.out_last", lane);
      names[CONTROLS-8-5*lane] = $sformatf("u_lane%0d.mbist_done", lane);
    end
  end

  int cycle = 0;
  int checks = 0;
  int unknowns = 0;
  int unknown_cycles [string];
  int first_unknown [string];
  bit judging = 0;
  bit tap_done = 0;

  // Count an unknown output, printing only its first cycle
  function automatic void unknown(input string name, input logic value);
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
      $display("MISS cycle %0d: %s is %b", cycle, name, value);
    end
    unknown_cycles[name]++;
  endfunction

  // Judge the control outputs at every falling clock edge once the reset has acted
  always @(negedge clk) begin
    cycle++;
    if (cycle == SETTLE_CYCLES) begin
      judging = 1;
      $display("xcheck: judging the control outputs from cycle %0d, in reset", cycle);
    end
    if (judging) begin
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        checks++;
        if ($isunknown(controls[bit_index])) unknown(names[bit_index], controls[bit_index]);
      end
    end
  end

  // Release the core reset
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at cycle %0d", cycle);
  end

  // One step of the test access port: tms and tdi after the falling edge,
  // tdo sampled at the rising edge
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    checks++;
    if ($isunknown(tdo)) unknown("tdo", tdo);
    data_out = tdo;
  endtask

  // Read IDCODE, the captured instruction and the BIST status, checking tdo at every step
  initial begin
    logic out;
    logic [31:0] idcode;
    logic [3:0] captured;
    logic [29:0] status;
    repeat (3) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    $display("xcheck: trst_n released");
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 31, 1'b0, out);
      idcode[position] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, 1'b1, out);
      captured[position] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    $display("xcheck: IDCODE 0x%08h, instruction capture %04b", idcode, captured);
    if (idcode !== EXPECTED_IDCODE || captured !== 4'b0001) begin
      unknowns++;
      $display("MISS the test access port read IDCODE 0x%08h and capture %04b", idcode, captured);
    end

    // Read MBIST_STATUS before any run, whose fail bits have no reset
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, IR_MBIST_STATUS[position], out);
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int position = 0; position < 30; position++) begin
      tap_step(position == 29, 1'b0, out);
      status[position] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    $display("xcheck: MBIST_STATUS 0x%08h before any run", status);
    if (status !== '0) begin
      unknowns++;
      $display("MISS MBIST_STATUS read 0x%08h before any run", status);
    end
    tap_done = 1;
  end

  // End once the test access port is done and the core has run a while out of reset
  initial begin
    wait (tap_done && rst_n);
    repeat (100) @(posedge clk);
    foreach (unknown_cycles[name]) begin
      $display("xcheck: %s unknown in %0d checks from cycle %0d", name, unknown_cycles[name], first_unknown[name]);
    end
    $display("xcheck: %0d checks, %0d unknown, %0d cycles", checks, unknowns, cycle);
    if (unknowns == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d unknown control outputs", unknowns);
    end
    $finish;
  end

endmodule
