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

  // TAP reset that a pattern drives; a bench that replays patterns ANDs it into jtag_trst_n
  logic trst_n = 1'b1;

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

  // TCK cycles driven so far
  int steps = 0;

  // Drive TMS and TDI after a falling edge and sample TDO at the next rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge jtag_tck);
    jtag_tms <= tms_value;
    jtag_tdi <= tdi_value;
    @(posedge jtag_tck);
    tdo_value = jtag_tdo;
    steps++;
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

  // Scan a data register from Run-Test/Idle and stop just after the falling edge of TCK in
  // Update-DR, with TMS already low for the rising edge that leaves it
  task automatic scan_dr_to_update(input int length, input logic [63:0] value, output real falling_at);
    logic [63:0] captured;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, value, captured);
    move(1'b1);
    @(negedge jtag_tck);
    falling_at = $realtime;
    jtag_tms <= 1'b0;
  endtask

  // Take the rising edge from Update-DR to Run-Test/Idle after scan_dr_to_update
  task automatic leave_update();
    @(posedge jtag_tck);
    steps++;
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

  // Pattern replay
  // A pattern file holds TAP operations in Serial Vector Format. The player takes FREQUENCY,
  // TRST ON and OFF, ENDIR and ENDDR IDLE, HIR, TIR, HDR and TDR of 0, STATE RESET and IDLE,
  // RUNTEST in IDLE or RESET counted in TCK, and SIR and SDR of up to 64 bits, and refuses
  // anything else. A scan whose TDO differs from the expected value under its mask is kept as a
  // miss rather than counted as an error, so that a bench with a planted fault can check where
  // the pattern catches it.
  typedef struct {
    int          scan;
    int          line;
    string       command;
    int          length;
    logic [63:0] expected;
    logic [63:0] seen;
    logic [63:0] mask;
  } pattern_miss_t;

  pattern_miss_t pattern_misses [$];
  int            pattern_tck_cycles = 0;
  int            pattern_scans = 0;
  int            pattern_compares = 0;
  int            pattern_last_compare = -1;
  int            pattern_problems = 0;
  string         pattern_position = "unknown";

  // Scan lengths and values that later scans of the same kind may leave out
  int            ir_length = 0;
  logic [63:0]   ir_tdi = '0;
  logic [63:0]   ir_mask = '0;
  int            dr_length = 0;
  logic [63:0]   dr_tdi = '0;
  logic [63:0]   dr_mask = '0;

  // TCK period, for the FREQUENCY check
  real tck_rise = -1.0;
  real tck_period = 0.0;

  always @(posedge jtag_tck) begin
    if (tck_rise >= 0.0) begin
      tck_period = $realtime - tck_rise;
    end
    tck_rise = $realtime;
  end

  function automatic void pattern_problem(input int line, input string message);
    pattern_problems++;
    fail($sformatf("pattern line %0d: %s", line, message));
  endfunction

  function automatic bit is_space(input byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string one_character(input byte character);
    string text;
    text = " ";
    text.putc(0, character);
    return text;
  endfunction

  // Read a hexadecimal value of at most length bits
  function automatic bit hex_value(input string text, input int length, output logic [63:0] value);
    logic [3:0] digit;
    byte        character;
    value = '0;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (character >= "0" && character <= "9") begin
        digit = 4'(character - "0");
      end else if (character >= "A" && character <= "F") begin
        digit = 4'(character - "A" + 10);
      end else if (character >= "a" && character <= "f") begin
        digit = 4'(character - "a" + 10);
      end else begin
        return 1'b0;
      end
      if (value[63:60] != 4'h0) begin
        return 1'b0;
      end
      value = {value[59:0], digit};
    end
    if (length < 64 && (value >> length) != 64'h0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Split a command into words; a value in parentheses becomes one word that starts with "("
  function automatic bit command_words(input string statement, output string words[$]);
    string word;
    bit    in_value;
    byte   character;
    word = "";
    in_value = 1'b0;
    words.delete();
    for (int i = 0; i < statement.len(); i++) begin
      character = statement.getc(i);
      if (in_value) begin
        if (character == ")") begin
          words.push_back({"(", word});
          word = "";
          in_value = 1'b0;
        end else if (!is_space(character)) begin
          word = {word, one_character(character)};
        end
      end else if (character == "(") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
        in_value = 1'b1;
      end else if (is_space(character)) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, one_character(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
    return !in_value;
  endfunction

  // Move to a stable state the way a pattern player does
  task automatic pattern_goto(input string target, input int line);
    if (target == "RESET") begin
      if (pattern_position != "RESET") begin
        repeat (5) move(1'b1);
      end
      pattern_position = "RESET";
    end else if (target == "IDLE") begin
      if (pattern_position == "RESET") begin
        move(1'b0);
      end else if (pattern_position != "IDLE") begin
        repeat (5) move(1'b1);
        move(1'b0);
      end
      pattern_position = "IDLE";
    end else begin
      pattern_problem(line, $sformatf("state %s is not taken", target));
    end
  endtask

  // One SIR or SDR
  task automatic pattern_scan(input string words[$], input int line);
    bit          instruction;
    int          length;
    int          index;
    string       field;
    logic [63:0] value;
    logic [63:0] tdi;
    logic [63:0] tdo;
    logic [63:0] mask;
    logic [63:0] seen;
    logic [63:0] width_mask;
    logic [63:0] difference;
    bit          has_tdi;
    bit          has_tdo;
    bit          has_mask;
    pattern_miss_t miss;
    instruction = words[0] == "SIR";
    length = words.size() > 1 ? words[1].atoi() : 0;
    if (length < 1 || length > 64) begin
      pattern_problem(line, $sformatf("%s of %s bits; the player takes 1 to 64", words[0],
                                      words.size() > 1 ? words[1] : "no"));
      return;
    end
    width_mask = length == 64 ? '1 : (64'h1 << length) - 64'h1;
    has_tdi = 1'b0;
    has_tdo = 1'b0;
    has_mask = 1'b0;
    tdi = '0;
    tdo = '0;
    mask = '0;
    index = 2;
    while (index < words.size()) begin
      field = words[index].toupper();
      if (index + 1 >= words.size() || words[index + 1].getc(0) != "(") begin
        pattern_problem(line, $sformatf("%s has no value in parentheses", field));
        return;
      end
      if (!hex_value(words[index + 1].substr(1, words[index + 1].len() - 1), length, value)) begin
        pattern_problem(line, $sformatf("%s %s is no hexadecimal value of %0d bits", field, words[index + 1], length));
        return;
      end
      case (field)
        "TDI": begin
          tdi = value;
          has_tdi = 1'b1;
        end
        "TDO": begin
          tdo = value;
          has_tdo = 1'b1;
        end
        "MASK": begin
          mask = value;
          has_mask = 1'b1;
        end
        "SMASK": begin
          if (value != width_mask) begin
            pattern_problem(line, "SMASK must select every TDI bit");
            return;
          end
        end
        default: begin
          pattern_problem(line, $sformatf("%s is not taken in %s", field, words[0]));
          return;
        end
      endcase
      index += 2;
    end

    // TDI and MASK carry over from the last scan of the same kind and length
    if (!has_tdi) begin
      if (length != (instruction ? ir_length : dr_length)) begin
        pattern_problem(line, $sformatf("%s without TDI after a scan of another length", words[0]));
        return;
      end
      tdi = instruction ? ir_tdi : dr_tdi;
    end
    if (!has_mask) begin
      mask = length == (instruction ? ir_length : dr_length) ? (instruction ? ir_mask : dr_mask) : width_mask;
    end
    if (instruction) begin
      ir_length = length;
      ir_tdi = tdi;
      ir_mask = mask;
    end else begin
      dr_length = length;
      dr_tdi = tdi;
      dr_mask = mask;
    end

    // Shift from Run-Test/Idle and return to it
    pattern_goto("IDLE", line);
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    shift(length, tdi, seen);
    move(1'b1);
    move(1'b0);

    // Compare under the mask
    if (has_tdo) begin
      pattern_compares++;
      pattern_last_compare = pattern_scans;
      difference = (seen ^ tdo) & mask & width_mask;
      if (difference != 64'h0) begin
        miss.scan = pattern_scans;
        miss.line = line;
        miss.command = words[0];
        miss.length = length;
        miss.expected = tdo & width_mask;
        miss.seen = seen & width_mask;
        miss.mask = mask & width_mask;
        pattern_misses.push_back(miss);
        $display("pattern: line %0d, %s %0d read %h, expected %h under mask %h", line, words[0], length,
                 miss.seen, miss.expected, miss.mask);
      end
    end
    pattern_scans++;
  endtask

  // RUNTEST [IDLE | RESET] count TCK [ENDSTATE IDLE | RESET]
  task automatic pattern_runtest(input string words[$], input int line);
    string run_state;
    int    index;
    int    count;
    run_state = "IDLE";
    index = 1;
    if (words.size() > 1 && (words[1] == "IDLE" || words[1] == "RESET" || words[1] == "DRPAUSE" || words[1] == "IRPAUSE")) begin
      run_state = words[1];
      index = 2;
    end
    if (run_state != "IDLE" && run_state != "RESET") begin
      pattern_problem(line, $sformatf("RUNTEST in %s is not taken", run_state));
      return;
    end
    if (words.size() < index + 2 || words[index + 1] != "TCK") begin
      pattern_problem(line, "RUNTEST is taken only as a count of TCK cycles");
      return;
    end
    count = words[index].atoi();
    if (count < 0 || words[index] != $sformatf("%0d", count)) begin
      pattern_problem(line, $sformatf("RUNTEST count %s is no whole number", words[index]));
      return;
    end
    if (words.size() == index + 4 && words[index + 2] == "ENDSTATE" && words[index + 3] != run_state) begin
      pattern_problem(line, "RUNTEST must end in its own state");
      return;
    end
    if (words.size() != index + 2 && !(words.size() == index + 4 && words[index + 2] == "ENDSTATE")) begin
      pattern_problem(line, "RUNTEST takes no time limits");
      return;
    end
    pattern_goto(run_state, line);
    repeat (count) move(run_state == "RESET");
  endtask

  // One command of the file
  task automatic pattern_command(input string statement, input int line);
    string words[$];
    real   frequency;
    if (!command_words(statement, words)) begin
      pattern_problem(line, "a value in parentheses is not closed");
      return;
    end
    if (words.size() == 0) begin
      return;
    end
    foreach (words[i]) begin
      if (words[i].getc(0) != "(") begin
        words[i] = words[i].toupper();
      end
    end
    case (words[0])
      "FREQUENCY": begin
        frequency = words.size() == 3 && words[2] == "HZ" ? words[1].atoreal() : 0.0;
        if (frequency <= 0.0) begin
          pattern_problem(line, "FREQUENCY needs a value in HZ");
        end else if (tck_period <= 0.0 || 1.0e9 / frequency < 0.99 * tck_period || 1.0e9 / frequency > 1.01 * tck_period) begin
          pattern_problem(line, $sformatf("the pattern is written for a TCK period of %0.3f ns, and TCK runs at %0.3f ns",
                                          1.0e9 / frequency, tck_period));
        end
      end
      "TRST": begin
        if (words.size() == 2 && words[1] == "ON") begin
          @(negedge jtag_tck);
          trst_n = 1'b0;
          pattern_position = "RESET";
        end else if (words.size() == 2 && words[1] == "OFF") begin
          @(negedge jtag_tck);
          trst_n = 1'b1;
        end else begin
          pattern_problem(line, "TRST is taken as ON or OFF");
        end
      end
      "ENDIR", "ENDDR": begin
        if (words.size() != 2 || words[1] != "IDLE") begin
          pattern_problem(line, $sformatf("%s is taken as IDLE alone", words[0]));
        end
      end
      "HIR", "TIR", "HDR", "TDR": begin
        if (words.size() != 2 || words[1] != "0") begin
          pattern_problem(line, $sformatf("%s must be 0, since the TAP is alone on its chain", words[0]));
        end
      end
      "STATE": begin
        if (words.size() < 2) begin
          pattern_problem(line, "STATE names no state");
        end
        for (int i = 1; i < words.size(); i++) begin
          pattern_goto(words[i], line);
        end
      end
      "RUNTEST": pattern_runtest(words, line);
      "SIR", "SDR": pattern_scan(words, line);
      default: pattern_problem(line, $sformatf("%s is not taken", words[0]));
    endcase
  endtask

  // Replay a pattern file from its first command to its last
  task automatic play_pattern(input string path);
    int    file;
    int    line;
    int    statement_line;
    int    first_step;
    string text;
    string statement;
    byte   character;
    pattern_misses.delete();
    pattern_scans = 0;
    pattern_compares = 0;
    pattern_last_compare = -1;
    pattern_problems = 0;
    pattern_position = "unknown";
    ir_length = 0;
    dr_length = 0;
    first_step = steps;
    file = $fopen(path, "r");
    if (file == 0) begin
      pattern_problem(0, $sformatf("cannot read %s", path));
      return;
    end
    $display("pattern: replaying %s from %0.1f ns", path, $realtime);
    statement = "";
    statement_line = 0;
    line = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      line++;

      // Drop comments, and run each command at its semicolon
      for (int i = 0; i < text.len(); i++) begin
        character = text.getc(i);
        if (character == "!" || (character == "/" && i + 1 < text.len() && text.getc(i + 1) == "/")) begin
          break;
        end
        if (character == ";") begin
          pattern_command(statement, statement_line);
          statement = "";
        end else if (statement.len() > 0 || !is_space(character)) begin
          if (statement.len() == 0) begin
            statement_line = line;
          end
          statement = {statement, is_space(character) ? " " : one_character(character)};
        end
      end
      if (statement.len() > 0) begin
        statement = {statement, " "};
      end
    end
    $fclose(file);
    if (statement.len() > 0) begin
      pattern_problem(statement_line, "the file ends inside a command");
    end
    if (pattern_compares == 0) begin
      pattern_problem(line, "the pattern compares no TDO value");
    end
    pattern_tck_cycles = steps - first_step;
    $display("pattern: %0d scans, %0d with TDO compared, %0d missed, %0d TCK cycles, done at %0.1f ns", pattern_scans,
             pattern_compares, pattern_misses.size(), pattern_tck_cycles, $realtime);
  endtask

  // Judge a replay of the BIST pattern against the fail bits of the SRAMs that a bench made
  // stuck: with none, no scan may miss; otherwise exactly the last compared scan, the status
  // read at the end, must miss, on exactly those fail bits, which must read 1
  function automatic bit pattern_verdict(input logic [18:0] fail_bits, output string message);
    logic [63:0] difference;
    if (pattern_problems != 0 || pattern_compares == 0) begin
      message = $sformatf("the pattern was not replayed in full (%0d problems)", pattern_problems);
      return 1'b0;
    end
    if (fail_bits == 19'h0) begin
      message = $sformatf("%0d of %0d compared scans missed", pattern_misses.size(), pattern_compares);
      return pattern_misses.size() == 0;
    end
    if (pattern_misses.size() != 1) begin
      message = $sformatf("%0d scans missed, expected exactly the last status read", pattern_misses.size());
      return 1'b0;
    end
    difference = pattern_misses[0].seen ^ pattern_misses[0].expected;
    if (pattern_misses[0].scan != pattern_last_compare || pattern_misses[0].length != 21) begin
      message = $sformatf("the scan on line %0d missed, not the last status read", pattern_misses[0].line);
      return 1'b0;
    end
    message = $sformatf("the last status read %h, fail bits %h, expected %h", pattern_misses[0].seen[20:0],
                        pattern_misses[0].seen[18:0], fail_bits);
    return difference == {45'h0, fail_bits} && (pattern_misses[0].seen[18:0] & fail_bits) == fail_bits;
  endfunction

endmodule
