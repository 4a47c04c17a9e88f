// Line stage for one lane

module nra_line_stage
  import nra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // lane output
  input  logic lane_valid,
  input  logic [WORD_BITS-1:0] lane_data,
  input  logic [WORD_BITS/8-1:0] lane_keep,
  input  logic [1:0] lane_word,
  input  logic [STREAM_BITS-1:0] lane_stream,
  input  logic [ADDR_BITS-1:0] lane_addr,
  input  logic [TAG_BITS-1:0] lane_tag,
  input  logic lane_last,

  // gather input
  output logic out_valid,
  output logic [WORD_BITS-1:0] out_data,
  output logic [WORD_BITS/8-1:0] out_keep,
  output logic [1:0] out_word,
  output logic [STREAM_BITS-1:0] out_stream,
  output logic [ADDR_BITS-1:0] out_addr,
  output logic [TAG_BITS-1:0] out_tag,
  output logic out_last
);

  logic word_clk;

  // Register the lane's words under the lane. The gather's slots lie toward
  // the egress, most of the die away from the west lanes.
  clock_gate u_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_data <= lane_data;
    out_keep <= lane_keep;
    out_word <= lane_word;
    out_stream <= lane_stream;
    out_addr <= lane_addr;
    out_tag <= lane_tag;
    out_last <= lane_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid;
    end
  end

endmodule
