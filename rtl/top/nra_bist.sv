// Memory BIST control

module nra_bist
  import nra_pkg::*;
(
  // core side
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  output logic collar_start,
  output logic lane_start,
  input  logic [MACROS_TOP-1:0] collar_done,
  input  logic [MACROS_TOP-1:0] collar_fail,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0][MACROS_LANE-1:0] lane_fail,
  output logic busy_next,

  // test access port side
  input  logic tck,
  input  logic trst_n,
  input  logic start_bit,
  output logic status_done,
  output logic [MACROS-1:0] status_fail
);

  // cycles from a start until every collar's and lane's done, as seen here,
  // belongs to the new run
  localparam int START_WAIT = 8;

  logic start_sync;
  logic start_seen;
  logic [START_WAIT-1:0] start_history;
  logic busy;
  logic done;
  logic [LANES-1:0] lane_done_seen;
  logic [LANES-1:0][MACROS_LANE-1:0] lane_fail_seen;

  // bring the start bit over to the core clock
  bit_sync u_start_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(start_bit),
    .q(start_sync)
  );

  // Start a run on a rise of the start bit. The edge register comes out of
  // reset at 1, so a start bit left set across a core reset starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
      collar_start <= 1'b0;
      lane_start <= 1'b0;
    end else begin
      start_seen <= start_sync;
      collar_start <= start_sync && !start_seen;
      lane_start <= collar_start;
    end
  end

  // capture the lanes' done bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_seen <= '0;
    end else begin
      lane_done_seen <= lane_done;
    end
  end

  // The lanes' fail bits load only while a run goes on, up to the cycle after
  // done, and a core reset leaves them as they are. Done reaches tck two edges
  // after the reset clears it, and a status read in that time must still find
  // the run's fail bits.
  always_ff @(posedge clk) begin
    if (busy) begin
      lane_fail_seen <= lane_fail;
    end
  end

  // Hold done low for START_WAIT cycles after the start. The start and the
  // status pass stage registers on their way to and from the collars and
  // lanes, and the lanes' done bits reach this point up to seven cycles after
  // the start, so the last run's done bits are never read as this run's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history <= '0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      start_history <= {start_history[START_WAIT-2:0], collar_start};
      done <= !collar_start && (start_history == '0) && (&collar_done) && (&lane_done_seen);
      busy <= busy_next;
    end
  end

  // hold the ingress from the start edge until done
  assign busy_next = (start_sync && !start_seen) || collar_start || (busy && !done);

  // return done to the test clock, which qualifies the fail bits there
  bit_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(done),
    .q(status_done)
  );

  assign status_fail = {lane_fail_seen, collar_fail};

endmodule
