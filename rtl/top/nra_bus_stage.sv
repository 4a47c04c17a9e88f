// Bus stage for one lane

module nra_bus_stage
  import nra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // dispatcher's bus
  input  logic bus_valid,
  input  logic [KIND_BITS-1:0] bus_kind,
  input  logic [7:0] bus_count,
  input  logic [BEAT_BITS-1:0] bus_data,

  // lane input
  output logic in_valid,
  output logic [KIND_BITS-1:0] in_kind,
  output logic [7:0] in_count,
  output logic [BEAT_BITS-1:0] in_data
);

  localparam int PARTS = 4;
  localparam int PART_BITS = BEAT_BITS / PARTS;

  // Each lane gets its own copy of the bus, placed under the lane, so that the
  // dispatcher's registers drive one short net per lane rather than one net
  // across all four lanes. A copy loads only for its own lane's beats.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic part_clk;
    logic [PART_BITS-1:0] part_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(bus_valid),
      .test_enable(test_mode),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= bus_data[PART_BITS * part +: PART_BITS];
    end

    assign in_data[PART_BITS * part +: PART_BITS] = part_data;

    if (part == 0) begin : g_meta
      always_ff @(posedge part_clk) begin
        in_kind <= bus_kind;
        in_count <= bus_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bus_valid;
    end
  end

endmodule
