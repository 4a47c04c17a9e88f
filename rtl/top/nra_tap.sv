// Test access port

module nra_tap
  import nra_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // memory BIST
  output logic start_bit,
  input  logic status_done,
  input  logic [MACROS-1:0] status_fail
);

  localparam int IDCODE_BITS = 32;
  localparam int STATUS_BITS = MACROS + 1;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE = 4'hC,
    SELECT_DR = 4'h7,
    CAPTURE_DR = 4'h6,
    SHIFT_DR = 4'h2,
    EXIT1_DR = 4'h1,
    PAUSE_DR = 4'h3,
    EXIT2_DR = 4'h0,
    UPDATE_DR = 4'h5,
    SELECT_IR = 4'h4,
    CAPTURE_IR = 4'hE,
    SHIFT_IR = 4'hA,
    EXIT1_IR = 4'h9,
    PAUSE_IR = 4'hB,
    EXIT2_IR = 4'h8,
    UPDATE_IR = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [IR_BITS-1:0] instruction;
  logic [IR_BITS-1:0] ir_shift;
  logic [IDCODE_BITS-1:0] dr_shift;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The controller, the instruction and the start bit reset on trst_n
  // whether or not tck runs.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // update the instruction and the start bit on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_bit <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_bit <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL)) begin
      start_bit <= dr_shift[0];
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_BITS-1:1]};
    end
  end

  // Data registers share one shift register, and tdi enters at the top bit of
  // the selected register's length. Status is captured only when the done
  // bit has crossed, so the fail bits are stable by then.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE;
        IR_MBIST_CTRL: dr_shift[0] <= start_bit;
        IR_MBIST_STATUS: dr_shift[STATUS_BITS-1:0] <= status_done ? {status_fail, 1'b1} : '0;
        default: dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[IDCODE_BITS-1:1]};
        IR_MBIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {tdi, dr_shift[STATUS_BITS-1:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
