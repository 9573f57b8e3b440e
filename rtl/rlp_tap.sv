module rlp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  output logic        boundary_capture,
  output logic        boundary_shift,
  output logic        boundary_update,
  output logic        extest,
  input  logic        boundary_out,
  output logic        mbist_start,
  input  logic [11:0] mbist_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_EXTEST = 4'b0000;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SAMPLE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE = 32'h2C1AB001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic        bypass;
  logic [31:0] identification;
  logic [11:0] mbist_register;
  logic        select_idcode;
  logic        select_boundary;
  logic        select_mbist;
  logic        data_out;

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

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // mbist_start and extest get flops of their own, because a decode of the
  // instruction can glitch where it leaves the tck domain or reaches the pads
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
      mbist_start <= 1'b0;
      extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
      mbist_start <= 1'b0;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      mbist_start <= instruction_shift == INSTRUCTION_MBIST;
      extest <= instruction_shift == INSTRUCTION_EXTEST;
    end
  end

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_boundary = (instruction == INSTRUCTION_EXTEST) | (instruction == INSTRUCTION_SAMPLE);
  assign select_mbist = instruction == INSTRUCTION_MBIST;

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
      identification <= '0;
      mbist_register <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        bypass <= 1'b0;
      end else if (state == SHIFT_DR) begin
        bypass <= tdi;
      end

      if (select_idcode & (state == CAPTURE_DR)) begin
        identification <= IDCODE;
      end else if (select_idcode & (state == SHIFT_DR)) begin
        identification <= {tdi, identification[31:1]};
      end

      // mbist_result is quasi-static: fail bits settle a clk cycle before done rises
      if (select_mbist & (state == CAPTURE_DR)) begin
        mbist_register <= mbist_result;
      end else if (select_mbist & (state == SHIFT_DR)) begin
        mbist_register <= {tdi, mbist_register[11:1]};
      end
    end
  end

  assign boundary_capture = select_boundary & (state == CAPTURE_DR);
  assign boundary_shift = select_boundary & (state == SHIFT_DR);
  assign boundary_update = select_boundary & (state == UPDATE_DR);

  always_comb begin
    if (select_idcode) begin
      data_out = identification[0];
    end else if (select_boundary) begin
      data_out = boundary_out;
    end else if (select_mbist) begin
      data_out = mbist_register[0];
    end else begin
      data_out = bypass;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_out;
      tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
