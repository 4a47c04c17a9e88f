// Two-beat input queue

module lane_f_queue #(
  parameter int DATA_BITS = 1024,
  parameter int SIDE_BITS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // write side
  input  logic push,
  input  logic push_data,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [SIDE_BITS-1:0] in_side,

  // read side
  input  logic pop,
  output logic head,
  output logic head_valid,
  output logic full,
  output logic [SIDE_BITS-1:0] next_head_side,
  output logic [1:0][DATA_BITS-1:0] entry_data
);

  logic tail;
  logic next_head;
  logic [1:0][SIDE_BITS-1:0] entry_side;
  logic [1:0] entry_valid;
  logic [1:0] data_load;
  logic [1:0] entry_clk;

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
      for (int e = 0; e < 2; e++) begin
        if (push && (tail == 1'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && (head == 1'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // store the side fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_side <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && (tail == 1'(e))) begin
          entry_side[e] <= in_side;
        end
      end
    end
  end

  // store the beat, one clock gate per entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [DATA_BITS-1:0] stored;

    assign data_load[e] = push && push_data && (tail == 1'(e));

    clock_gate u_gate (
      .clk(clk),
      .enable(data_load[e]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= in_data;
    end

    assign entry_data[e] = stored;
  end

  assign head_valid = entry_valid[head];
  assign full = &entry_valid;

  // give the side fields of the next cycle's head, for copies kept in flops
  assign next_head = head ^ pop;
  assign next_head_side = (push && (tail == next_head)) ? in_side : entry_side[next_head];

endmodule
