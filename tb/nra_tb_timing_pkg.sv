// Ingress and memory BIST timing

package nra_tb_timing_pkg;

  // cycles of s_axis_tready at 0 after a START, one for each descriptor word read
  localparam int START_READ_CYCLES = 8;

  // cycles of s_axis_tready at 0 for one memory BIST run: March C- over 256 words, and nine
  // cycles of stages that carry the start to the lanes' collars and their done back
  localparam int BIST_CLOSED_CYCLES = 2569;

  // clk cycles from the update of the BIST start bit until s_axis_tready falls: up to three edges
  // through the two-flop synchronizer, one for the rise detector, and the rest for the run's first
  // stage and the registered s_axis_tready
  localparam int BIST_START_CYCLES = 10;

  // egress queue: lines held, and cycles to move one line through its single-port banks
  localparam int QUEUE_LINES = 32;
  localparam int QUEUE_LINE_CYCLES = 2;

  // Follow s_axis_tready through the descriptor read of each accepted START
  class start_watch;
    bit pending = 0;
    longint taken_at;
    int lane;
    bit lane_idle;
    int closed_seen = 0;
    int reopen_seen = 0;

    // Call at every clk edge with the values sampled there, before the START is recorded
    function int sample(input longint cycle, input bit in_reset, input logic ready, input bit start_taken,
                        input int start_lane, input bit start_lane_idle, ref string found[$]);
      int checks;
      longint after;
      checks = 0;
      if (pending) begin
        after = cycle - taken_at;
        if (in_reset) begin
          pending = 0;
        end else if (after <= START_READ_CYCLES) begin
          checks++;
          if (ready !== 1'b0) begin
            found.push_back($sformatf("s_axis_tready %b %0d cycles after the START on lane %0d", ready, after, lane));
          end
          if (after == START_READ_CYCLES) closed_seen++;
        end else begin
          if (lane_idle) begin
            checks++;
            reopen_seen++;
            if (ready !== 1'b1) begin
              found.push_back($sformatf("s_axis_tready %b %0d cycles after the START on idle lane %0d", ready,
                                        after, lane));
            end
          end
          pending = 0;
        end
      end
      if (start_taken) begin
        pending = 1;
        taken_at = cycle;
        lane = start_lane;
        lane_idle = start_lane_idle;
      end
      return checks;
    endfunction
  endclass

endpackage
