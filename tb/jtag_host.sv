// JTAG host for the testbench, with the tdo edge and enable checks.
`timescale 1ns / 1ps
module jtag_host (
  input  logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t prior_state;
  realtime    rise_time;
  logic       sampled_tdo;
  int         errors;
  realtime    fall_time;
  bit         four_state;              // z is visible only in a four-state simulator
  bit         known;                   // the host knows the TAP state

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    state = RESET;
    prior_state = RESET;
    rise_time = -100.0;
    sampled_tdo = 1'b0;
    errors = 0;
    fall_time = -1.0;
    known = 0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  end

  // A two-state simulator resolves z on its own, so the value is read through its printed form.
  function automatic bit is_high_impedance(input logic value);
    return $sformatf("%b", value) == "z";
  endfunction

  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns jtag: %s", $realtime, message);
  endtask

  function automatic tap_state_t next_state(input tap_state_t current, input bit mode);
    case (current)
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

  // TAP STATE MIRROR
  always @(posedge tck) begin
    rise_time = $realtime;
    prior_state = state;
    sampled_tdo = tdo;
    if (trst_n)
      state = next_state(state, tms);
  end

  always @(negedge trst_n)
    state = RESET;

  // ONE TCK CYCLE
  // Inputs change 30 ns after the rising edge, inside the 40 ns input delay,
  // and tdo is taken at the next rising edge.
  task automatic clock(input bit mode, input bit data, output bit out);
    if ($realtime - rise_time >= 30.0) begin
      @(posedge tck);
      #30ns;
    end else
      #(rise_time + 30.0 - $realtime);
    tms = mode;
    tdi = data;
    @(posedge tck);
    #1ps;
    out = sampled_tdo;
    if (known && (prior_state == SHIFT_DR || prior_state == SHIFT_IR) && sampled_tdo !== 1'b0 && sampled_tdo !== 1'b1)
      report($sformatf("tdo is %b in a shift state", sampled_tdo));
    if (known && four_state && prior_state != SHIFT_DR && prior_state != SHIFT_IR && !is_high_impedance(sampled_tdo))
      report($sformatf("tdo is %b, enabled outside Shift-IR and Shift-DR", sampled_tdo));
  endtask

  // OPERATION ENGINE
  // One process clocks every operation, so that a scan is not expanded at each call.
  typedef enum int {OP_SCAN, OP_TMS_RESET, OP_IDLE} operation_t;

  operation_t  operation;
  bit          operation_ir;
  int          operation_length;
  logic [63:0] operation_in;
  logic [63:0] operation_out;
  bit          request;

  initial begin
    operation = OP_IDLE;
    operation_ir = 0;
    operation_length = 0;
    operation_in = '0;
    operation_out = '0;
    request = 0;
  end

  task automatic perform(input operation_t kind, input bit instruction, input int length, input logic [63:0] data_in);
    operation = kind;
    operation_ir = instruction;
    operation_length = length;
    operation_in = data_in;
    request = 1;
    while (request)
      @(request);
  endtask

  always begin
    bit out;
    // an event control, because the simulator polls wait() at every evaluation
    while (!request)
      @(request);
    case (operation)
      OP_SCAN: begin
        operation_out = '0;
        if (state != IDLE)
          report("scan not started from Run-Test/Idle");
        clock(1'b1, 1'b0, out);
        if (operation_ir)
          clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
        clock(1'b0, 1'b0, out);
        for (int n = 0; n < operation_length; n++) begin
          clock(n == operation_length - 1, operation_in[n], out);
          operation_out[n] = out;
        end
        clock(1'b1, 1'b0, out);
        clock(1'b0, 1'b0, out);
      end
      OP_TMS_RESET: begin
        for (int n = 0; n < 5; n++)
          clock(1'b1, 1'b0, out);
        if (state != RESET)
          report("state model not in Test-Logic-Reset");
        known = 1;
        clock(1'b0, 1'b0, out);
      end
      default: begin
        for (int n = 0; n < operation_length; n++)
          clock(1'b0, 1'b0, out);
      end
    endcase
    request = 0;
  end

  task automatic idle(input int cycles);
    perform(OP_IDLE, 1'b0, cycles, '0);
  endtask

  task automatic reset_by_tms();
    perform(OP_TMS_RESET, 1'b0, 0, '0);
  endtask

  task automatic pulse_trst(input realtime width_ns);
    trst_n = 1'b0;
    #(width_ns);
    trst_n = 1'b1;
    known = 1;
  endtask

  // SCANS FROM RUN-TEST/IDLE BACK TO RUN-TEST/IDLE
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    perform(OP_SCAN, 1'b1, 4, {60'd0, code});
    captured = operation_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    perform(OP_SCAN, 1'b0, length, data_in);
    data_out = operation_out;
  endtask

  // TDO EDGE CHECK
  always @(negedge tck)
    fall_time = $realtime;

  always @(tdo) begin
    if (trst_n && known && $realtime != fall_time && $realtime > 0)
      report($sformatf("tdo changed to %b away from a falling edge of tck", tdo));
  end

  always @(negedge trst_n) begin
    #1ps;
    if (four_state && !is_high_impedance(tdo))
      report($sformatf("tdo is %b while trst_n is low", tdo));
  end

endmodule
