`timescale 1ns/1ps

module jtag_master (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo,
  output logic tdo_probe
);

  localparam realtime HALF = 50.0;

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  int         errors = 0;
  tap_state_t state = RESET;
  bit         known = 0;
  bit         check_tdo = 1;
  realtime    update_time = 0.0;


  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    tdo_probe = 1'b0;
    #13.3;
    forever #(HALF) tck = ~tck;
  end

  function automatic tap_state_t next_state(input tap_state_t now, input logic mode);
    case (now)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  task automatic look(output logic driven, output logic value);
    logic low;
    logic high;
    tdo_probe = 1'b0;
    #0.01;
    low = tdo;
    tdo_probe = 1'b1;
    #0.01;
    high = tdo;
    tdo_probe = 1'b0;
    driven = (low === high) && (low === 1'b0 || low === 1'b1);
    value = low;
  endtask

  // TMS and TDI change on the falling edge; TDO is sampled just before
  // the rising edge, after the chip launched it on the falling edge.
  task automatic step(input logic mode, input logic data, output logic out);
    logic driven;
    bit shifting;
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(HALF - 1.0);
    look(driven, out);
    shifting = (state == SHIFT_DR || state == SHIFT_IR);
    if (known && check_tdo && trst_n && driven != shifting) begin
      $display("ERROR jtag: tdo %s in state %s at %0.3f ns", driven ? "driven" : "not driven", state.name(), $realtime);
      errors++;
    end
    @(posedge tck);
    if (!trst_n)
      state = RESET;
    else
      state = next_state(state, mode);
    if (state == UPDATE_IR || state == UPDATE_DR)
      update_time = $realtime + HALF;
  endtask

  task automatic steps(input logic mode, input int number);
    logic out;
    for (int i = 0; i < number; i++)
      step(mode, 1'b0, out);
  endtask

  task automatic reset_by_mode();
    steps(1'b1, 5);
    state = RESET;
    known = 1'b1;
    steps(1'b0, 1);
  endtask

  task automatic pulse_trst(input realtime length);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
    state = RESET;
    known = 1'b1;
  endtask

  task automatic to_idle();
    while (state != IDLE) begin
      case (state)
        RESET, UPDATE_DR, UPDATE_IR, CAPTURE_DR, CAPTURE_IR, SELECT_DR, SELECT_IR, PAUSE_DR, PAUSE_IR:
          steps(1'b0, 1);
        default:
          steps(1'b1, 1);
      endcase
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle; bit i of the register
  // comes out before bit i of data goes in
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    to_idle();
    steps(1'b1, 2);
    steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  task automatic shift_dr(input logic [127:0] data, input int length, output logic [127:0] captured);
    logic out;
    captured = '0;
    to_idle();
    steps(1'b1, 1);
    steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  // as shift_ir and shift_dr, with a stay in Pause after bit pause_at and
  // after the last bit
  task automatic shift_paused(input bit ir, input logic [127:0] data, input int length, input int pause_at,
                              output logic [127:0] captured);
    logic out;
    captured = '0;
    to_idle();
    steps(1'b1, ir ? 2 : 1);
    steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      step(i == pause_at || i == length - 1, data[i], out);
      captured[i] = out;
      if (i == pause_at && i != length - 1) begin
        steps(1'b0, 3);
        steps(1'b1, 1);
        steps(1'b0, 1);
      end
    end
    steps(1'b0, 2);
    steps(1'b1, 2);
    steps(1'b0, 1);
  endtask

  // Capture, Exit1 and Update with no shift in between
  task automatic update_unshifted(input bit ir);
    to_idle();
    steps(1'b1, ir ? 2 : 1);
    steps(1'b0, 1);
    steps(1'b1, 2);
    steps(1'b0, 1);
  endtask

  // Capture-DR and one shift, for polling bit 0 of a data register
  // without passing through Run-Test/Idle
  task automatic poll_dr(output logic first);
    if (state != SELECT_DR) begin
      to_idle();
      steps(1'b1, 1);
    end
    steps(1'b0, 2);
    step(1'b1, 1'b0, first);
    steps(1'b1, 2);
  endtask

endmodule
