// Dense value repacker

module lane_f_value_pack (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // value queue
  input  logic head,
  input  logic head_valid,
  input  logic [10:0] next_side,
  input  logic [1:0][1023:0] entry_data,
  output logic pop,

  // dense staging writer
  input  logic word_ok,
  output logic write_valid,
  output logic [255:0] write_word,
  output logic write_end,
  output logic [31:0] write_received,

  // carried values for a settling crossbar stage
  output logic [223:0] tail_word,
  output logic [2:0] tail_count
);

  logic head_end;
  logic [1:0] head_width;
  logic [7:0] head_count;
  logic [2:0] carry;
  logic [3:0] group;
  logic [223:0] held;
  logic [31:0] received;
  logic held_load;
  logic held_clk;

  logic [1:0] shift;
  logic [7:0] values;
  logic full_group;
  logic [3:0] available;
  logic last_group;
  logic [3:0] sum;
  logic complete;
  logic [3:0] next_group;
  logic [1:0][15:0] next_pick0;
  logic [1:0][7:0] next_pick1;
  logic [1:0][3:0] next_pick23;
  logic [1:0][15:0] pick0;
  logic [1:0][7:0] pick1;
  logic [1:0][3:0] pick23;
  logic [255:0] lanes;
  logic [7:0][31:0] containers;
  logic [7:0][31:0] rotated;
  logic [255:0] merged;
  logic is_values;
  logic is_end;
  logic step;

  // count the values of the head beat
  always_comb begin
    if (head_width == 2'd0) begin
      shift = 2'd0;
    end else if (head_width == 2'd1) begin
      shift = 2'd1;
    end else begin
      shift = 2'd2;
    end
    values = head_count >> shift;
    is_values = head_valid && !head_end;
    is_end = head_valid && head_end;
    full_group = values[7:3] > {1'b0, group};
    if (is_end) begin
      available = 4'd0;
    end else if (full_group) begin
      available = 4'd8;
    end else begin
      available = {1'b0, values[2:0]};
    end
    last_group = !full_group || ((values[7:3] == ({1'b0, group} + 5'd1)) && (values[2:0] == 3'd0));
    sum = {1'b0, carry} + available;
    complete = sum[3];
  end

  // Gather the group's bytes as four 64-bit lanes from the beat word at the
  // group's offset. Lane 1 is needed only for 16- and 32-bit values and lanes 2 and
  // 3 only for 32-bit ones, so each reads from fewer beat words.
  always_comb begin
    lanes = '0;
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 16; w++) begin
        lanes[63:0] = lanes[63:0] | (entry_data[e][64*w +: 64] & {64{pick0[e][w]}});
      end
      for (int w = 0; w < 8; w++) begin
        lanes[127:64] = lanes[127:64] | (entry_data[e][64*(2*w+1) +: 64] & {64{pick1[e][w]}});
      end
      for (int w = 0; w < 4; w++) begin
        lanes[191:128] = lanes[191:128] | (entry_data[e][64*(4*w+2) +: 64] & {64{pick23[e][w]}});
        lanes[255:192] = lanes[255:192] | (entry_data[e][64*(4*w+3) +: 64] & {64{pick23[e][w]}});
      end
    end
  end

  // widen each value into its container, zero past the last value
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (4'(m) >= available) begin
        containers[m] = 32'd0;
      end else if (shift == 2'd0) begin
        containers[m] = {24'd0, lanes[8*m +: 8]};
      end else if (shift == 2'd1) begin
        containers[m] = {16'd0, lanes[16*m +: 16]};
      end else begin
        containers[m] = lanes[32*m +: 32];
      end
    end
  end

  // Rotate the group behind the carried values. At most seven values are
  // carried, so the last container always comes from the group.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rotated[m] = containers[(m - int'(carry)) & 7];
    end
    for (int m = 0; m < 7; m++) begin
      merged[32*m +: 32] = (3'(m) < carry) ? held[32*m +: 32] : rotated[m];
    end
    merged[255:224] = rotated[7];
  end

  // decide the step
  always_comb begin
    step = (is_values && (!complete || word_ok)) || (is_end && word_ok);
    pop = step && (is_end || last_group);
    write_valid = (is_values && complete && word_ok) || (is_end && word_ok && (carry != 3'd0));
    write_word = merged;
    write_end = is_end && word_ok;
    write_received = received;
    held_load = step && is_values;
  end

  // show the carried values, zero above the carry
  always_comb begin
    for (int m = 0; m < 7; m++) begin
      tail_word[32*m +: 32] = (3'(m) < carry) ? held[32*m +: 32] : 32'd0;
    end
    tail_count = carry;
  end

  // track the carry, the group and the column's value count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry <= 3'd0;
      group <= 4'd0;
      received <= 32'd0;
    end else begin
      group <= next_group;
      if (step && is_end) begin
        carry <= 3'd0;
        received <= 32'd0;
      end else if (step) begin
        carry <= sum[2:0];
        if (last_group) begin
          received <= received + {24'd0, values};
        end
      end
    end
  end

  // Keep the lane selects one-hot in flops, because they fan out to 4,096 bits,
  // and keep a copy of the head's side fields beside them. A step moves the lane 0
  // select on by the beat words that one group takes, and a pop moves all selects
  // to the start of the other entry. Lanes 1 to 3 serve wider values only, so their
  // selects step as those widths need.
  always_comb begin
    if (step && (is_end || last_group)) begin
      next_group = 4'd0;
    end else if (step) begin
      next_group = group + 4'd1;
    end else begin
      next_group = group;
    end
    for (int e = 0; e < 2; e++) begin
      if (pop) begin
        next_pick0[e] = {15'd0, head != 1'(e)};
        next_pick1[e] = {7'd0, head != 1'(e)};
        next_pick23[e] = {3'd0, head != 1'(e)};
      end else if (step) begin
        if (shift == 2'd0) begin
          next_pick0[e] = {pick0[e][14:0], 1'b0};
        end else if (shift == 2'd1) begin
          next_pick0[e] = {pick0[e][13:0], 2'b00};
        end else begin
          next_pick0[e] = {pick0[e][11:0], 4'b0000};
        end
        if (shift == 2'd1) begin
          next_pick1[e] = {pick1[e][6:0], 1'b0};
        end else begin
          next_pick1[e] = {pick1[e][5:0], 2'b00};
        end
        next_pick23[e] = {pick23[e][2:0], 1'b0};
      end else begin
        next_pick0[e] = pick0[e];
        next_pick1[e] = pick1[e];
        next_pick23[e] = pick23[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick0 <= 32'd1;
      pick1 <= 16'd1;
      pick23 <= 8'd1;
      head_end <= 1'b0;
      head_width <= 2'd0;
      head_count <= 8'd0;
    end else begin
      head_end <= next_side[10];
      head_width <= next_side[9:8];
      head_count <= next_side[7:0];
      pick0 <= next_pick0;
      pick1 <= next_pick1;
      pick23 <= next_pick23;
    end
  end

  // keep the carried values
  clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (complete) begin
      held <= rotated[6:0];
    end else begin
      held <= merged[223:0];
    end
  end

endmodule
