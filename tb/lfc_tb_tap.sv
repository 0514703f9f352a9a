// JTAG master for the block testbench
`timescale 1ns / 1ps

module lfc_tb_tap (
  input  logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6001;

  int errors = 0;
  int printed = 0;

  initial begin
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  // Report one failed check
  function automatic void fail(input string message);
    errors++;
    if (printed < 30) begin
      $display("ERROR jtag at %0.1f ns: %s", $realtime, message);
      printed++;
    end
  endfunction

  // Drive TMS and TDI after a falling edge and sample TDO at the next rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge jtag_tck);
    jtag_tms <= tms_value;
    jtag_tdi <= tdi_value;
    @(posedge jtag_tck);
    tdo_value = jtag_tdo;
  endtask

  task automatic move(input bit tms_value);
    bit unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Hold TMS high for the TCK cycles after a TAP reset in which the TAP ignores it
  task automatic leave_reset(input int cycles);
    jtag_tms <= 1'b1;
    repeat (cycles) @(posedge jtag_tck);
  endtask

  // Drive TMS low on the TCK edges after a TAP reset that the TAP must ignore, then check that
  // it still left Test-Logic-Reset only from the edge after them
  // From Test-Logic-Reset, TMS 1, 0, 0 ends in Run-Test/Idle, where TDO stays low. A TAP that
  // had followed the low TMS would be in Shift-DR instead and shift out IDCODE, whose bit 0 is 1.
  task automatic tms_ignored_check(input int cycles, input string what);
    logic [63:0] captured;
    jtag_tms <= 1'b0;
    repeat (cycles) @(posedge jtag_tck);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(8, 64'h0, captured);
    if (captured[7:0] != 8'h00) begin
      fail($sformatf("%s: TDO shifted %b, so the TAP followed TMS on one of the first %0d TCK edges", what,
                     captured[7:0], cycles));
    end
    reset_by_tms();
  endtask

  // Go to Test-Logic-Reset with TMS alone
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
  endtask

  // Stop in Shift-DR after some bits, as a scan that a reset will cut short
  task automatic shift_and_stay(input int length);
    bit unused;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    repeat (length) step(1'b0, 1'b1, unused);
  endtask

  // Drive random TMS and TDI
  task automatic random_moves(input int count, input logic [31:0] seed);
    logic [31:0] state;
    bit unused;
    state = seed | 32'h1;
    repeat (count) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      step(state[3], state[9], unused);
    end
  endtask

  // Shift bits from Shift-IR or Shift-DR, leaving in the Exit1 state
  task automatic shift(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo_value;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], tdo_value);
      captured[i] = tdo_value;
    end
  endtask

  // Load an instruction from Run-Test/Idle and check the captured pattern
  task automatic scan_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {60'h0, instruction}, captured);
    move(1'b1);
    move(1'b0);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    end
  endtask

  // Scan a data register from Run-Test/Idle
  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, value, captured);
    move(1'b1);
    move(1'b0);
  endtask

  // Check the IDCODE register, from Test-Logic-Reset when from_reset is set
  task automatic idcode_check(input bit from_reset, input string what);
    logic [63:0] captured;
    if (from_reset) begin
      move(1'b0);
    end else begin
      scan_ir(IDCODE);
    end
    scan_dr(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read %h, expected %h", what, captured[31:0], IDCODE_VALUE));
    end
  endtask

  // Check that the selected data register is the one-bit bypass register
  task automatic bypass_check(input string what);
    logic [63:0] captured;
    logic [15:0] pattern;
    pattern = 16'hB38F;
    scan_dr(16, {48'h0, pattern}, captured);
    if (captured[15:0] != {pattern[14:0], 1'b0}) begin
      fail($sformatf("%s: bypass shifted out %h for %h, expected %h", what, captured[15:0], pattern,
                     {pattern[14:0], 1'b0}));
    end
  endtask

  // Leave Exit1 through Pause and Exit2, either back to Shift or on to Update
  task automatic pause(input int cycles, input bit resume);
    move(1'b0);
    repeat (cycles) move(1'b0);
    move(1'b1);
    move(!resume);
  endtask

  // Load an instruction with a pause in the middle of Shift-IR
  task automatic paused_scan_ir(input logic [3:0] instruction, input string what);
    logic [63:0] first_part;
    logic [63:0] second_part;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(2, {62'h0, instruction[1:0]}, first_part);
    pause(2, 1'b1);
    shift(2, {62'h0, instruction[3:2]}, second_part);
    pause(1, 1'b0);
    move(1'b0);
    if ({second_part[1:0], first_part[1:0]} != 4'b0001) begin
      fail($sformatf("%s: Capture-IR shifted out %b across a pause, expected 0001", what,
                     {second_part[1:0], first_part[1:0]}));
    end
  endtask

  // Go from Capture-IR straight to Update-IR, which selects the captured 0001, IDCODE
  task automatic captured_ir_update();
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  // Read IDCODE from Run-Test/Idle, pausing before the first shift and twice during the scan
  task automatic paused_idcode_check(input string what);
    logic [63:0] parts [3];
    logic [31:0] value;
    move(1'b1);
    move(1'b0);
    move(1'b1);
    pause(3, 1'b1);
    shift(12, 64'h0, parts[0]);
    pause(1, 1'b1);
    shift(9, 64'h0, parts[1]);
    pause(4, 1'b1);
    shift(11, 64'h0, parts[2]);
    pause(2, 1'b0);
    move(1'b0);
    value = {parts[2][10:0], parts[1][8:0], parts[0][11:0]};
    if (value != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE read %h across pauses, expected %h", what, value, IDCODE_VALUE));
    end
  endtask

  // Request a BIST run, in two steps where the caller needs the moment of Update-DR
  task automatic bist_request();
    bist_request_select();
    bist_request_update();
  endtask

  task automatic bist_request_select();
    scan_ir(MBIST_START);
  endtask

  task automatic bist_request_update();
    logic [63:0] captured;
    scan_dr(1, 64'h1, captured);
  endtask

  // Read the BIST status and the time of its capture; MBIST_STATUS must be the current instruction
  task automatic bist_status(output bit running, output bit done, output logic [18:0] fail_bits,
                             output real captured_at);
    logic [63:0] captured;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    captured_at = $realtime;
    shift(21, 64'h0, captured);
    move(1'b1);
    move(1'b0);
    running = captured[20];
    done = captured[19];
    fail_bits = captured[18:0];
  endtask

endmodule
