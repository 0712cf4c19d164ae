// Self-checking top-level testbench of lander_pucch

module lander_pucch_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case commands
  localparam int COMMAND_SLOT = 1;
  localparam int COMMAND_BEAT = 2;
  localparam int COMMAND_SLOTBEAT = 3;
  localparam int COMMAND_IDLE = 4;
  localparam int COMMAND_RING = 5;
  localparam int COMMAND_RINGFWD = 6;
  localparam int COMMAND_CORE_RESET = 7;
  localparam int COMMAND_RING_RESET = 8;
  localparam int COMMAND_WAIT = 9;
  localparam int COMMAND_END = 10;
  localparam int COMMAND_SCAN_MODE = 11;
  localparam int COMMAND_RING_CORE_RESET = 12;
  localparam int COMMAND_RINGOVER = 13;
  localparam int COMMAND_RINGBACK = 14;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_START_NS = 3.6;
  localparam real RESET_DELAY_NS = 0.2;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESPONSE_TIMEOUT = 64;
  localparam int RING_RESET_LEAD = 50;

  // A core reset that stays low this long always reaches the ring side of
  // the bridge before the core can sample the request again, at any core
  // period. The ring side drops the request within three ring periods of the
  // reset (phase and its synchronizer), and the fourth covers both 1 ns
  // crossing bounds.
  localparam int LONG_PULSE_RING_PERIODS = 4;

  typedef struct packed {
    int          code;
    logic [63:0] word;
    logic [63:0] data;
    logic [12:0] user;
    int          count;
    int          mark;
    int          address;
    int          error;
    int          span;
    logic [47:0] packet;
    int          line;
  } command_t;

  typedef struct packed {
    int          slot;
    int          offset;
    logic [63:0] word;
    logic        last;
    int          line;
  } expectation_t;

  typedef struct packed {
    int slot;
    int start_offset;
    int stop_offset;
  } hold_t;

  typedef struct packed {
    int slot;
    int delta;
    int line;
  } spacing_t;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [63:0] re_tdata = '0;
  logic [12:0] re_tuser = '0;
  logic        re_tvalid = 1'b0;
  logic        re_tlast = 1'b0;
  logic        re_tready;
  logic [63:0] slot_tdata = '0;
  logic        slot_tvalid = 1'b0;
  logic        slot_tready;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic        rpt_tready = 1'b1;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  lander_pucch dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .re_tdata       (re_tdata),
    .re_tuser       (re_tuser),
    .re_tvalid      (re_tvalid),
    .re_tlast       (re_tlast),
    .re_tready      (re_tready),
    .slot_tdata     (slot_tdata),
    .slot_tvalid    (slot_tvalid),
    .slot_tready    (slot_tready),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tlast      (rpt_tlast),
    .rpt_tready     (rpt_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case contents
  command_t     commands[$];
  expectation_t expectations[$];
  hold_t        holds[$];
  spacing_t     spacings[$];
  command_t     ring_commands[$];
  string        case_name = "workload";
  string        case_path;
  int           watchdog_cycles = 100000;
  int           current_line = 0;
  logic         failed = 1'b0;
  logic         trace = 1'b0;

  // Progress seen by the monitors
  int          slot_close_cycles[$];
  int          marker_offsets[$];
  int          re_handshakes = 0;
  int          slot_handshakes = 0;
  int          expectations_matched = 0;
  int          markers_seen = 0;
  int          offer_mark = 0;
  int          ring_started = 0;
  int          ring_completed = 0;
  logic        ring_busy = 1'b0;
  logic [7:0]  ring_received[$];

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // Clocks
  real  period_ns = 1.0;
  int   long_pulse_cycles = 0;
  real  core_rise_ns = -1.0;
  real  ring_rise_ns = -1.0;
  int   core_edge = 0;
  int   ring_edge = 0;
  logic core_reset_at_previous_edge = 1'b0;
  logic ring_reset_at_previous_edge = 1'b0;
  logic core_running = 1'b0;
  logic ring_running = 1'b0;
  logic core_released_once = 1'b0;
  logic ring_released_once = 1'b0;
  int   scan_mode_edge = -1;

  // A domain runs in cycle c when its reset input was high at edge c - 1,
  // which is what the two-flop synchronizer lets through.
  // Edges are timed from zero rather than from the previous edge, because
  // half of a period such as 0.909 ns rounds up to the picosecond and the
  // clock would run at 0.910 ns.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((core_edge + 0.5) * period_ns - $realtime);
      core_edge++;
      core_running = core_reset_at_previous_edge;
      core_reset_at_previous_edge = rst_core_n;
      if (core_running) core_released_once = 1'b1;
      lander_enable_rules::start_cycle(core_edge, !core_running, scan_mode || scan_mode_edge == core_edge);
      core_rise_ns = $realtime;
      clk_core = 1'b1;
      #(core_edge * period_ns - $realtime);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      ring_edge++;
      ring_running = ring_reset_at_previous_edge;
      ring_reset_at_previous_edge = rst_ring_n;
      if (ring_running) ring_released_once = 1'b1;
      ring_rise_ns = $realtime;
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Case file
  function automatic string strip_comment(input string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") return text.substr(0, i - 1);
    end
    return text;
  endfunction

  function automatic bit is_decimal(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int count_words(input string text);
    int   words = 0;
    logic in_word = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        in_word = 1'b0;
      end else if (!in_word) begin
        in_word = 1'b1;
        words++;
      end
    end
    return words;
  endfunction

  task automatic read_case(input string path);
    int          fd;
    int          line_number = 0;
    int          items;
    int          number_a;
    int          number_b;
    int          number_c;
    int          number_d;
    int          number_e;
    int          estimate = 0;
    int          ring_cost;
    logic [63:0] hex_a;
    logic [63:0] hex_b;
    logic [63:0] hex_c;
    logic [63:0] hex_d;
    logic [63:0] hex_e;
    string       text;
    string       keyword;
    string       window_name;
    string       window_value;
    int          words;
    command_t    command;
    command_t    trial = '0;
    logic        ended = 1'b0;

    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open case file %s", path));
    ring_cost = int'(150.0 * RING_PERIOD_NS / period_ns) + 10;

    while ($fgets(text, fd) > 0) begin
      line_number++;
      text = strip_comment(text);
      words = count_words(text);
      if (words == 0) continue;
      void'($sscanf(text, "%s", keyword));
      if (ended) fail($sformatf("%s line %0d: command after END", path, line_number));
      if (trial.code == COMMAND_RING_CORE_RESET && keyword != "RINGBACK")
        fail($sformatf("%s line %0d: RING_CORE_RESET of line %0d is not followed by RINGBACK", path, line_number,
                       trial.line));
      command = '0;
      command.line = line_number;

      // Pipeline windows of the enable rules, ahead of every command
      if (keyword == "WINDOW") begin
        items = $sscanf(text, "%s %s %s", keyword, window_name, window_value);
        if (items != 3 || words != 3 || !is_decimal(window_value))
          fail($sformatf("%s line %0d: WINDOW takes a name and a decimal cycle count", path, line_number));
        if (commands.size() != 0 || expectations.size() != 0 || holds.size() != 0 || spacings.size() != 0)
          fail($sformatf("%s line %0d: WINDOW after the first command", path, line_number));
        if (lander_enable_rules::window_given.exists(window_name))
          fail($sformatf("%s line %0d: window %s given twice", path, line_number, window_name));
        if (!lander_enable_rules::set_window(window_name, window_value.atoi()))
          fail($sformatf("%s line %0d: unknown window %s", path, line_number, window_name));
        continue;
      end

      if (keyword == "SLOT") begin
        items = $sscanf(text, "%s %h", keyword, hex_a);
        if (items != 2 || words != 2) fail($sformatf("%s line %0d: SLOT takes one word", path, line_number));
        command.code = COMMAND_SLOT;
        command.word = hex_a;
        estimate += 1000;
      end else if (keyword == "BEAT") begin
        items = $sscanf(text, "%s %d %h %h %d", keyword, number_a, hex_a, hex_b, number_b);
        if (items != 5 || words != 5 || number_a < 0 || number_b < 0 || number_b > 2)
          fail($sformatf("%s line %0d: BEAT takes gap, tdata, tuser and last (0 to 2)", path, line_number));
        command.code = COMMAND_BEAT;
        command.count = number_a;
        command.data = hex_a;
        command.user = hex_b[12:0];
        command.mark = number_b;
        estimate += number_a + 1 + (number_b == 1 ? 1000 : 0);
      end else if (keyword == "SLOTBEAT") begin
        items = $sscanf(text, "%s %h %h %h", keyword, hex_a, hex_b, hex_c);
        if (items != 4 || words != 4) fail($sformatf("%s line %0d: SLOTBEAT takes word, tdata and tuser", path, line_number));
        command.code = COMMAND_SLOTBEAT;
        command.word = hex_a;
        command.data = hex_b;
        command.user = hex_c[12:0];
        estimate += 1000;
      end else if (keyword == "IDLE") begin
        items = $sscanf(text, "%s %d", keyword, number_a);
        if (items != 2 || words != 2 || number_a < 0) fail($sformatf("%s line %0d: IDLE takes a cycle count", path, line_number));
        command.code = COMMAND_IDLE;
        command.count = number_a;
        estimate += number_a;
      end else if (keyword == "RING") begin
        items = $sscanf(text, "%s %d %h %h %d %h", keyword, number_a, hex_a, hex_b, number_b, hex_c);
        if (items != 6 || words != 6 || number_a < 0 || number_a > 1 || number_b < 0 || number_b > 1)
          fail($sformatf("%s line %0d: RING takes write, address, data, error and read data", path, line_number));
        command.code = COMMAND_RING;
        command.mark = number_a;
        command.address = int'(hex_a[7:0]);
        command.word = hex_b;
        command.error = number_b;
        command.data = hex_c;
        estimate += ring_cost;
      end else if (keyword == "RING_CORE_RESET") begin
        items = $sscanf(text, "%s %d %h %h %d %h %d %d", keyword, number_a, hex_a, hex_b, number_b, hex_c,
                        number_c, number_d);
        if (items != 8 || words != 8 || number_a < 0 || number_a > 1 || number_b < 0 || number_b > 1
            || number_c < -RING_RESET_LEAD || number_d < 1)
          fail($sformatf("%s line %0d: RING_CORE_RESET takes write, address, data, error, read data, delay and width",
                         path, line_number));
        command.code = COMMAND_RING_CORE_RESET;
        command.mark = number_a;
        command.address = int'(hex_a[7:0]);
        command.word = hex_b;
        command.error = number_b;
        command.data = hex_c;
        command.count = number_c;
        command.span = number_d;
        estimate += 2 * ring_cost + number_c + number_d;
        trial = command;
      end else if (keyword == "RINGBACK") begin
        items = $sscanf(text, "%s %h %h", keyword, hex_a, hex_b);
        if (items != 3 || words != 3) fail($sformatf("%s line %0d: RINGBACK takes reset value and written value", path, line_number));
        if (trial.code != COMMAND_RING_CORE_RESET)
          fail($sformatf("%s line %0d: RINGBACK does not follow a RING_CORE_RESET", path, line_number));
        command.code = COMMAND_RINGBACK;
        command.address = trial.address;
        command.word = hex_a;
        command.data = hex_b;
        estimate += ring_cost + int'(RING_RESPONSE_TIMEOUT * RING_PERIOD_NS / period_ns);
        trial = '0;
      end else if (keyword == "RINGOVER") begin
        items = $sscanf(text, "%s %d %h %h %d %h %d %d %h %h", keyword, number_a, hex_a, hex_b, number_b, hex_c,
                        number_c, number_d, hex_d, hex_e);
        if (items != 10 || words != 10 || number_a < 0 || number_a > 1 || number_b < 0 || number_b > 1
            || number_c < 0 || number_c > 7 || number_d < 0 || number_d > 1)
          fail($sformatf("%s line %0d: RINGOVER takes write, address, data, error, read data, and the hop, write, address and data of the packet that meets the response",
                         path, line_number));
        command.code = COMMAND_RINGOVER;
        command.mark = number_a;
        command.address = int'(hex_a[7:0]);
        command.word = hex_b;
        command.error = number_b;
        command.data = hex_c;
        command.packet = {hex_e[31:0], hex_d[7:0], 4'b0000, number_d[0], number_c[2:0]};
        estimate += ring_cost;
      end else if (keyword == "RINGFWD") begin
        items = $sscanf(text, "%s %d %d %h %h", keyword, number_a, number_b, hex_a, hex_b);
        if (items != 5 || words != 5 || number_a < 1 || number_a > 7 || number_b < 0 || number_b > 1)
          fail($sformatf("%s line %0d: RINGFWD takes hop (1 to 7), write, address and data", path, line_number));
        command.code = COMMAND_RINGFWD;
        command.count = number_a;
        command.mark = number_b;
        command.address = int'(hex_a[7:0]);
        command.word = hex_b;
        estimate += ring_cost;
      end else if (keyword == "CORE_RESET" || keyword == "RING_RESET") begin
        items = $sscanf(text, "%s %d", keyword, number_a);
        if (items != 2 || words != 2 || number_a < 0 || number_a > 1)
          fail($sformatf("%s line %0d: %s takes a level", path, line_number, keyword));
        command.code = keyword == "CORE_RESET" ? COMMAND_CORE_RESET : COMMAND_RING_RESET;
        command.count = number_a;
        estimate += 30;
      end else if (keyword == "SCAN_MODE") begin
        items = $sscanf(text, "%s %d", keyword, number_a);
        if (items != 2 || words != 2 || number_a < 0 || number_a > 1)
          fail($sformatf("%s line %0d: SCAN_MODE takes a level", path, line_number));
        command.code = COMMAND_SCAN_MODE;
        command.count = number_a;
        estimate += 30;
      end else if (keyword == "HOLD") begin
        items = $sscanf(text, "%s %d %d %d", keyword, number_a, number_b, number_c);
        if (items != 4 || words != 4 || number_a < 0 || number_c < number_b)
          fail($sformatf("%s line %0d: HOLD takes slot, from and to", path, line_number));
        // The bench learns T_k at the end of cycle T_k, so it can hold from T_k + 1 on
        if (number_b < 1)
          fail($sformatf("%s line %0d: HOLD must start at least one cycle after the slot closes", path, line_number));
        holds.push_back('{slot: number_a, start_offset: number_b, stop_offset: number_c});
        estimate += number_c - number_b;
        continue;
      end else if (keyword == "WAIT") begin
        items = $sscanf(text, "%s", keyword);
        if (items != 1 || words != 1) fail($sformatf("%s line %0d: WAIT takes no words", path, line_number));
        command.code = COMMAND_WAIT;
        command.count = expectations.size();
        estimate += 1000;
      end else if (keyword == "EXPECT") begin
        items = $sscanf(text, "%s %d %d %h %d", keyword, number_a, number_b, hex_a, number_c);
        if (items != 5 || words != 5 || number_a < 0 || number_c < 0 || number_c > 1)
          fail($sformatf("%s line %0d: EXPECT takes slot, offset, word and last", path, line_number));
        expectations.push_back('{slot: number_a, offset: number_b, word: hex_a, last: number_c[0], line: line_number});
        continue;
      end else if (keyword == "SPACING") begin
        items = $sscanf(text, "%s %d %d", keyword, number_a, number_b);
        if (items != 3 || words != 3 || number_a < 1)
          fail($sformatf("%s line %0d: SPACING takes slot (from 1) and delta", path, line_number));
        spacings.push_back('{slot: number_a, delta: number_b, line: line_number});
        continue;
      end else if (keyword == "END") begin
        items = $sscanf(text, "%s %d", keyword, number_a);
        if (items != 2 || words != 2 || number_a < 0) fail($sformatf("%s line %0d: END takes a cycle count", path, line_number));
        command.code = COMMAND_END;
        command.count = number_a;
        estimate += number_a;
        ended = 1'b1;
      end else begin
        fail($sformatf("%s line %0d: unknown command %s", path, line_number, keyword));
      end

      commands.push_back(command);
    end
    $fclose(fd);

    if (!ended) fail($sformatf("%s has no END", path));
    if (lander_enable_rules::window_fault() != "")
      fail($sformatf("%s: %s, so the enable rules cannot be judged", path, lander_enable_rules::window_fault()));
    $display("pipeline windows: %s", lander_enable_rules::window_text());

    // Three times the case's own length, plus the opening resets
    watchdog_cycles = 3 * estimate + int'((RESET_CYCLES + 4) * RING_PERIOD_NS / period_ns) + 1000;
    $display("case %s: %0d commands, %0d expected reports, watchdog %0d cycles",
             case_name, commands.size(), expectations.size(), watchdog_cycles);
  endtask

  // Reset drives, 200 ps after the chosen edge
  int   core_reset_edge = -1;
  logic core_reset_level = 1'b1;
  int   ring_reset_edge = -1;
  logic ring_reset_level = 1'b1;
  logic ring_reset_target = 1'b1;

  always @(posedge clk_core) begin
    if (core_edge == core_reset_edge) begin
      #(RESET_DELAY_NS);
      rst_core_n = core_reset_level;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_edge == ring_reset_edge) begin
      #(RESET_DELAY_NS);
      rst_ring_n = ring_reset_level;
    end
  end

  // Core reset pulse of a RING_CORE_RESET command
  int pulse_fall_edge = -1;
  int pulse_rise_edge = -1;

  always @(posedge clk_core) begin
    logic level;
    if (core_edge == pulse_fall_edge || core_edge == pulse_rise_edge) begin
      level = core_edge == pulse_rise_edge;
      #(RESET_DELAY_NS);
      rst_core_n = level;
    end
  end

  // Scan mode drive, with the same delay
  logic scan_mode_level = 1'b0;
  real  scan_mode_change_ns = -1.0;

  always @(posedge clk_core) begin
    if (core_edge == scan_mode_edge) begin
      #(RESET_DELAY_NS);
      scan_mode = scan_mode_level;
      scan_mode_change_ns = $realtime;
    end
  end

  // Opening resets
  int   driver_start_edge = 0;
  logic driver_armed = 1'b0;
  logic finished = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case_path=%s", case_path)) case_path = {"tests/cases/", case_name, ".case"};
    read_case(case_path);

    // The 1 fs allowance keeps 40 cycles of 1.0 ns from rounding up to 41
    long_pulse_cycles = int'($ceil(LONG_PULSE_RING_PERIODS * RING_PERIOD_NS / period_ns - 1.0e-6));
    $display("clk_core period %.4f ns: a core reset of %0d cycles or more (%0d clk_ring periods) is long",
             period_ns, long_pulse_cycles, LONG_PULSE_RING_PERIODS);

    // The core leaves reset only after the ring side of the bridge has been
    // reset, so that the core never samples an unknown request at power-up.
    wait (rst_ring_n === 1'b1);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(RESET_DELAY_NS);
    rst_core_n = 1'b1;
    driver_start_edge = core_edge + 1 + RESET_CYCLES;
    driver_armed = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    #(RESET_DELAY_NS);
    rst_ring_n = 1'b1;
  end

  // Outcomes of the RING_CORE_RESET trials
  int long_own = 0;
  int long_refused = 0;
  int short_read_before = 0;
  int short_read_after = 0;
  int short_read_refused = 0;
  int short_write_before = 0;
  int short_write_after = 0;
  int short_write_refused = 0;
  int long_after = 0;
  int refused_write_after = 0;

  // End of case
  task automatic finish_case();
    int spacing;
    int largest_spacing = 0;
    int largest_offset = 0;

    finished = 1'b1;
    if (expectations_matched != expectations.size()) begin
      expectation_t missing = expectations[expectations_matched];
      fail($sformatf("line %0d: report %0d (slot %0d, offset %0d, word %h) never came",
                     missing.line, expectations_matched, missing.slot, missing.offset, missing.word));
      return;
    end
    if (ring_busy || ring_completed != ring_commands.size()) begin
      fail("ring access still open at END");
      return;
    end

    foreach (spacings[i]) begin
      if (spacings[i].slot >= slot_close_cycles.size()) begin
        fail($sformatf("line %0d: SPACING names slot %0d, which never closed", spacings[i].line, spacings[i].slot));
        return;
      end
      spacing = slot_close_cycles[spacings[i].slot] - slot_close_cycles[spacings[i].slot - 1];
      if (spacing != spacings[i].delta) begin
        fail($sformatf("line %0d: slot %0d closed %0d cycles after slot %0d, expected %0d",
                       spacings[i].line, spacings[i].slot, spacing, spacings[i].slot - 1, spacings[i].delta));
        return;
      end
    end

    // Figures
    if (case_name == "workload" || case_name == "back_to_back") begin
      if (marker_offsets.size() == 0) begin
        fail("no slot-end marker seen");
        return;
      end
      foreach (marker_offsets[i]) begin
        if (marker_offsets[i] != marker_offsets[0]) begin
          fail($sformatf("marker of slot %0d left at T+%0d, slot 0 at T+%0d", i, marker_offsets[i], marker_offsets[0]));
          return;
        end
        if (marker_offsets[i] > largest_offset) largest_offset = marker_offsets[i];
      end
    end
    if (case_name == "workload") $display("FIGURE latency_cycles %0d", largest_offset);
    if (case_name == "back_to_back") begin
      if (slot_close_cycles.size() < 2) begin
        fail("back_to_back closed fewer than two slots");
        return;
      end
      // The pairs that the case checks are the ones offered back to back
      foreach (spacings[i]) begin
        spacing = slot_close_cycles[spacings[i].slot] - slot_close_cycles[spacings[i].slot - 1];
        if (spacing > largest_spacing) largest_spacing = spacing;
      end
      if (spacings.size() == 0) begin
        for (int k = 1; k < slot_close_cycles.size(); k++) begin
          spacing = slot_close_cycles[k] - slot_close_cycles[k - 1];
          if (spacing > largest_spacing) largest_spacing = spacing;
        end
      end
      $display("FIGURE sweep_cycles %0d", largest_spacing);
    end

    if (!lander_enable_rules::finish()) return;
    if (long_own + long_after + long_refused > 0)
      $display("core reset of %0d cycles or more near a ring access: %0d own responses, %0d made after the reset, %0d error responses",
               long_pulse_cycles, long_own, long_after, long_refused);
    if (short_read_before + short_read_after + short_read_refused > 0)
      $display("shorter core reset near a ring read: %0d read before the reset, %0d after it, %0d error responses",
               short_read_before, short_read_after, short_read_refused);
    if (short_write_before + short_write_after + short_write_refused > 0)
      $display("shorter core reset near a ring write: %0d made before the reset, %0d after it, %0d error responses",
               short_write_before, short_write_after, short_write_refused);
    if (refused_write_after > 0)
      $display("write made after a core reset but answered with an error: %0d", refused_write_after);
    $display("%0d slots closed, %0d reports matched, %0d ring commands, %0d cycles",
             slot_close_cycles.size(), expectations_matched, ring_commands.size(), core_edge);
    $display("BENCH PASS");
    $finish;
  endtask

  // Core-side driver. Both drivers are clocked state machines without timing
  // controls, because Verilator's timing mode lets a flop see a nonblocking
  // drive made at the same edge from a resumed initial block.
  int   program_counter = 0;
  logic command_started = 1'b0;
  logic beat_launched = 1'b0;
  logic beat_offered = 1'b0;
  logic slot_offered = 1'b0;
  int   remaining = 0;
  int   beat_target = 0;
  int   slot_target = 0;
  int   ring_target = 0;

  task automatic next_command();
    program_counter++;
    command_started = 1'b0;
    beat_launched = 1'b0;
  endtask

  task automatic launch_slot(input logic [63:0] word);
    slot_target = slot_handshakes + 1;
    slot_offered = 1'b1;
    slot_tvalid <= 1'b1;
    slot_tdata <= word;
  endtask

  task automatic launch_beat(input logic [63:0] data, input logic [12:0] user, input int mark);
    beat_target = re_handshakes + 1;
    beat_offered = 1'b1;
    re_tvalid <= 1'b1;
    re_tdata <= data;
    re_tuser <= user;
    re_tlast <= mark != 0;
    offer_mark <= mark;
  endtask

  task automatic step_core_driver();
    command_t command;
    logic     stalled = 1'b0;

    // Handshakes of the cycle that just ended
    if (slot_offered && slot_handshakes >= slot_target) begin
      slot_offered = 1'b0;
      slot_tvalid <= 1'b0;
    end
    if (beat_offered && re_handshakes >= beat_target) begin
      beat_offered = 1'b0;
      re_tvalid <= 1'b0;
      re_tlast <= 1'b0;
      offer_mark <= 0;
    end

    while (!stalled && !finished) begin
      command = commands[program_counter];
      current_line = command.line;
      case (command.code)
        COMMAND_SLOT: begin
          if (!command_started) begin
            command_started = 1'b1;
            launch_slot(command.word);
          end
          if (slot_offered) stalled = 1'b1;
          else next_command();
        end
        COMMAND_BEAT: begin
          if (!command_started) begin
            command_started = 1'b1;
            remaining = command.count;
          end
          if (!beat_launched) begin
            if (remaining > 0) begin
              remaining--;
            end else begin
              beat_launched = 1'b1;
              launch_beat(command.data, command.user, command.mark);
            end
            stalled = 1'b1;
          end else if (beat_offered) begin
            stalled = 1'b1;
          end else begin
            next_command();
          end
        end
        COMMAND_SLOTBEAT: begin
          if (!command_started) begin
            command_started = 1'b1;
            launch_slot(command.word);
            launch_beat(command.data, command.user, 0);
          end
          if (slot_offered || beat_offered) stalled = 1'b1;
          else next_command();
        end
        COMMAND_IDLE, COMMAND_END: begin
          if (!command_started) begin
            command_started = 1'b1;
            remaining = command.count;
          end
          if (remaining > 0) begin
            remaining--;
            stalled = 1'b1;
          end else if (command.code == COMMAND_END) begin
            finish_case();
          end else begin
            next_command();
          end
        end
        COMMAND_RING, COMMAND_RINGFWD, COMMAND_RINGOVER, COMMAND_RINGBACK: begin
          if (!command_started) begin
            command_started = 1'b1;
            ring_commands.push_back(command);
            ring_target = ring_commands.size();
          end
          if (ring_completed < ring_target) stalled = 1'b1;
          else next_command();
        end
        // The ring driver times the reset pulse from the request's last byte
        COMMAND_RING_CORE_RESET: begin
          if (!command_started) begin
            command_started = 1'b1;
            pulse_fall_edge = -1;
            ring_commands.push_back(command);
            ring_target = ring_commands.size();
          end
          if (ring_completed < ring_target || pulse_fall_edge < 0 || core_edge <= pulse_rise_edge + RESET_CYCLES) begin
            stalled = 1'b1;
          end else begin
            next_command();
          end
        end
        // Each reset command takes one cycle, as in the reference model
        COMMAND_RING_RESET: begin
          if (!command_started) begin
            command_started = 1'b1;
            ring_reset_target = command.count[0];
            ring_reset_level = command.count[0];
            ring_reset_edge = ring_edge + 1;
            stalled = 1'b1;
          end else begin
            next_command();
          end
        end
        COMMAND_CORE_RESET: begin
          if (!command_started) begin
            command_started = 1'b1;
            core_reset_level = command.count[0];
            core_reset_edge = core_edge + 1;
            stalled = 1'b1;
          end else begin
            next_command();
          end
        end
        COMMAND_SCAN_MODE: begin
          if (!command_started) begin
            command_started = 1'b1;
            scan_mode_level = command.count[0];
            scan_mode_edge = core_edge + 1;
            stalled = 1'b1;
          end else begin
            next_command();
          end
        end
        COMMAND_WAIT: begin
          if (expectations_matched < command.count) stalled = 1'b1;
          else next_command();
        end
        default: begin
          fail($sformatf("line %0d: command code %0d", command.line, command.code));
          stalled = 1'b1;
        end
      endcase
    end
  endtask

  always @(posedge clk_core) begin
    if (driver_armed && core_edge >= driver_start_edge && !finished) step_core_driver();
  end

  // Report hold windows
  always @(posedge clk_core) begin
    logic held;
    int   close;
    held = 1'b0;
    foreach (holds[i]) begin
      if (holds[i].slot < slot_close_cycles.size()) begin
        close = slot_close_cycles[holds[i].slot];
        if (core_edge >= close + holds[i].start_offset && core_edge < close + holds[i].stop_offset) held = 1'b1;
      end
    end
    rpt_tready <= !held;
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (core_edge > watchdog_cycles) begin
      if (expectations_matched < expectations.size())
        fail($sformatf("watchdog: no END after %0d cycles, at case line %0d, waiting for the report of line %0d",
                       watchdog_cycles, current_line, expectations[expectations_matched].line));
      else
        fail($sformatf("watchdog: no END after %0d cycles, at case line %0d", watchdog_cycles, current_line));
    end
  end

  // Core-side monitor, sampled in mid-cycle
  logic        report_waiting = 1'b0;
  logic [63:0] waiting_word = '0;
  logic        waiting_last = 1'b0;

  always @(negedge clk_core) begin
    int           cycle;
    expectation_t expected;
    logic         core_active;
    cycle = core_edge;

    // In scan mode the reset input acts directly, from 200 ps after the edge
    core_active = scan_mode ? rst_core_n === 1'b1 : core_running;

    if (core_released_once) begin
      if ($isunknown(re_tready) || $isunknown(slot_tready) || $isunknown(rpt_tvalid))
        fail($sformatf("cycle %0d: unknown value on re_tready %b, slot_tready %b or rpt_tvalid %b",
                       cycle, re_tready, slot_tready, rpt_tvalid));
      if (!core_active && (re_tready || slot_tready))
        fail($sformatf("cycle %0d: TREADY high while the core is in reset%s", cycle,
                       scan_mode ? " in scan mode" : ""));
    end

    // A report offered and not taken stays offered, outside a reset
    if (report_waiting && core_active && (rpt_tvalid !== 1'b1 || rpt_tdata !== waiting_word
                                          || rpt_tlast !== waiting_last))
      fail($sformatf("cycle %0d: report %h last %b withdrawn or changed before its handshake",
                     cycle, waiting_word, waiting_last));
    report_waiting = core_active && rpt_tvalid === 1'b1 && !rpt_tready;
    waiting_word = rpt_tdata;
    waiting_last = rpt_tlast;

    // Handshakes for the enable rules, the strobe first
    if (core_active && slot_tvalid && slot_tready === 1'b1) lander_enable_rules::note_slot();
    if (core_active && re_tvalid && re_tready === 1'b1) lander_enable_rules::note_beat(cycle, offer_mark == 1);

    if (re_tvalid && re_tready === 1'b1) begin
      re_handshakes++;
      if (offer_mark == 1) begin
        if (trace) $display("cycle %0d: slot %0d closes", cycle, slot_close_cycles.size());
        slot_close_cycles.push_back(cycle);
      end
    end
    if (slot_tvalid && slot_tready === 1'b1) slot_handshakes++;

    // Nothing on the report port counts before the opening reset has acted
    if (core_released_once && rpt_tvalid === 1'b1 && rpt_tready) begin
      if (trace) $display("cycle %0d: report %h last %b", cycle, rpt_tdata, rpt_tlast);
      lander_enable_rules::note_report(cycle, rpt_tlast === 1'b1);
      if (expectations_matched >= expectations.size()) begin
        fail($sformatf("cycle %0d: report %h last %b with no EXPECT left", cycle, rpt_tdata, rpt_tlast));
      end else begin
        expected = expectations[expectations_matched];
        if (expected.slot >= slot_close_cycles.size()) begin
          fail($sformatf("line %0d: report %h last %b at cycle %0d, before slot %0d closed",
                         expected.line, rpt_tdata, rpt_tlast, cycle, expected.slot));
        end else if (rpt_tdata !== expected.word || rpt_tlast !== expected.last
                     || cycle != slot_close_cycles[expected.slot] + expected.offset) begin
          fail($sformatf("line %0d: expected %h last %b at T%0d+%0d, got %h last %b at T%0d+%0d",
                         expected.line, expected.word, expected.last, expected.slot, expected.offset,
                         rpt_tdata, rpt_tlast, expected.slot, cycle - slot_close_cycles[expected.slot]));
        end
        expectations_matched++;
      end
      if (rpt_tlast === 1'b1) begin
        if (markers_seen < slot_close_cycles.size())
          marker_offsets.push_back(cycle - slot_close_cycles[markers_seen]);
        markers_seen++;
      end
    end
  end

  // Outputs change only at rising edges of their clock, outside scan mode,
  // where a reset input reaches the TREADY gates directly
  always @(re_tready or slot_tready or rpt_tvalid or rpt_tdata or rpt_tlast) begin
    if (core_edge > 0 && $realtime != core_rise_ns && !scan_mode && $realtime != scan_mode_change_ns)
      fail($sformatf("core output changed at %.3f ns, between clk_core edges", $realtime));
  end

  always @(ring_out_valid or ring_out_data) begin
    if (ring_edge > 0 && $realtime != ring_rise_ns && !scan_mode && $realtime != scan_mode_change_ns)
      fail($sformatf("ring output changed at %.3f ns, between clk_ring edges", $realtime));
  end

  // Ring-side monitor
  int ring_reset_cycles = 0;

  always @(negedge clk_ring) begin
    ring_reset_cycles = ring_running ? 0 : ring_reset_cycles + 1;
    if (ring_released_once) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring cycle %0d: unknown value on ring_out_valid", ring_edge));
      if (ring_reset_cycles >= 2 && ring_out_valid)
        fail($sformatf("ring cycle %0d: ring_out_valid high during the ring reset", ring_edge));
    end
    if (ring_running && ring_out_valid === 1'b1) begin
      if (!ring_busy)
        fail($sformatf("ring cycle %0d: byte %h on the ring output with no access open", ring_edge, ring_out_data));
      ring_received.push_back(ring_out_data);
    end
  end

  // Ring-side driver
  localparam int RING_IDLE = 0;
  localparam int RING_WAIT_RUNNING = 1;
  localparam int RING_SENDING = 2;
  localparam int RING_RESPONSE = 3;

  int         ring_state = RING_IDLE;
  command_t   ring_command;
  logic [7:0] ring_request[6];
  logic [7:0] ring_response[6];
  logic [7:0] ring_refusal[6];
  command_t   trial;
  logic [7:0] trial_received[6];
  int         trial_response_edge = 0;
  real        request_ns = 0.0;
  real        trial_request_ns = 0.0;
  int         trial_fall_edge = 0;
  int         trial_rise_edge = 0;
  logic       overlap_driving = 1'b0;
  int         overlap_byte = 0;
  int         ring_byte = 0;
  logic       ring_gap_pending = 1'b0;
  int         ring_waited = 0;

  task automatic prepare_ring_access(input command_t command);
    logic hop_zero = command.code != COMMAND_RINGFWD;
    ring_request[0] = {4'b0000, command.mark[0], hop_zero ? 3'd0 : command.count[2:0]};
    ring_request[1] = command.address[7:0];
    for (int i = 0; i < 4; i++) ring_request[2 + i] = command.word[8 * i +: 8];
    if (hop_zero) begin
      ring_response[0] = {2'b00, command.error[0], 1'b1, command.mark[0], 3'b000};
      ring_response[1] = command.address[7:0];
      for (int i = 0; i < 4; i++)
        ring_response[2 + i] = (command.mark[0] || command.error[0]) ? 8'h00 : command.data[8 * i +: 8];
    end else begin
      ring_response = ring_request;
      ring_response[0][2:0] = command.count[2:0] - 3'd1;
    end
    ring_refusal = '{{3'b001, 1'b1, command.mark[0], 3'b000}, command.address[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
    overlap_byte = 0;
  endtask

  task automatic close_ring_access();
    lander_enable_rules::note_ring_end();
    ring_in_valid <= 1'b0;
    ring_busy = 1'b0;
    ring_received.delete();
    ring_completed++;
    ring_state = RING_IDLE;
  endtask

  task automatic abandon_ring_access();
    $display("ring access of line %0d cut by the ring reset", ring_command.line);
    lander_enable_rules::ring_exact = 1'b0;
    close_ring_access();
  endtask

  // A RING_CORE_RESET is judged with its read-back. A reset clears a write
  // made before it, and the access is made at most once. An error response
  // leaves no write in effect, except one made after the reset, because the
  // ring side can see the reset only after the core has left it and served
  // the request.
  //
  // The request synchronizer runs through the core reset, which holds the
  // core in reset at edges fall + 3 to rise + 2. At rise + 3 the core sees
  // the request as sampled at rise + 1 and serves it only if that was low,
  // so only a request first sampled at rise + 2 or later can be made after
  // the reset (delay + width <= -2 at 1.0 ns). One made before it comes two
  // edges after its first sample, ahead of fall + 3 (delay >= 0 at 1.0 ns).
  // The crossings have no delay here, and a core edge level with the ring
  // edge may sample either value.
  //
  // A long pulse that meets the access is also held to the interface's rule
  // of four clk_ring periods. With the edges above that rule already follows,
  // so its check only puts the rule's name on the failure.
  task automatic judge_trial(input command_t back, input logic [31:0] value);
    logic [31:0] reset_value = back.word[31:0];
    logic [31:0] written = back.data[31:0];
    logic [31:0] data;
    logic        write = trial.mark[0];
    logic        error = trial_received[0][5];
    logic        short = trial.span < long_pulse_cycles;
    real         sample = trial_request_ns / period_ns + 0.5;
    int          first_sample = int'($ceil(sample - 1.0e-3));
    int          last_sample = int'($floor(sample + 1.0e-3)) + 1;
    logic        possible_before = first_sample <= trial_fall_edge;
    logic        possible_after = last_sample >= trial_rise_edge + 2;
    // A long pulse meets the access when the pin is still low at the request's first sample
    logic        long_overlap = !short && trial_rise_edge >= first_sample;
    string       long_rule;
    logic        own;
    string       where;

    for (int i = 0; i < 4; i++) data[8 * i +: 8] = trial_received[2 + i];
    own = error == trial.error[0] && data == ((write || trial.error[0]) ? 32'h0 : trial.data[31:0]);
    where = $sformatf("line %0d (delay %0d, width %0d)", trial.line, trial.count, trial.span);
    long_rule = {$sformatf("long core reset (width %0d, threshold %0d cycles), ", trial.span, long_pulse_cycles),
                 "which the ring side must see before the core leaves it so that the access is never made after it"};

    if ({trial_received[0][7:6], trial_received[0][4:0]} !== {2'b00, 1'b1, write, 3'b000}
        || trial_received[1] !== trial.address[7:0])
      fail($sformatf("%s: response header %h %h", where, trial_received[0], trial_received[1]));
    if (error && data !== 0) fail($sformatf("%s: error response with read data %h", where, data));

    if (!write) begin
      if (value !== reset_value)
        fail($sformatf("%s: register %h reads %h after a read, expected its reset value %h", where,
                       trial.address, value, reset_value));
      if (error) begin
        if (short) short_read_refused++;
        else long_refused++;
      end else if (own && possible_before) begin
        if (short) short_read_before++;
        else long_own++;
      end else if (data == reset_value && long_overlap) begin
        fail($sformatf("%s: read made after a %s", where, long_rule));
      end else if (data == reset_value && possible_after) begin
        if (short) short_read_after++;
        else long_after++;
      end else if (own) begin
        fail($sformatf("%s: read answered with %h from before the reset, which reached the core before the request",
                       where, data));
      end else if (data == reset_value) begin
        fail($sformatf("%s: read made after the reset, but its request reached the core before the reset ended",
                       where));
      end else begin
        fail($sformatf("%s: read returned %h, expected %h from before the reset, %h after it, or an error", where,
                       data, trial.data[31:0], reset_value));
      end
    end else begin
      if (!error && !own) fail($sformatf("%s: write answered with status %b and data %h", where, error, data));
      if (value === reset_value) begin
        if (error) begin
          if (short) short_write_refused++;
          else long_refused++;
        end else if (possible_before) begin
          if (short) short_write_before++;
          else long_own++;
        end else begin
          fail($sformatf("%s: write answered without error, but register %h kept its reset value %h", where,
                         trial.address, reset_value));
        end
      end else if (long_overlap) begin
        fail($sformatf("%s: write made after a %s. Response error %b, register %h reads %h, expected its reset value %h",
                       where, long_rule, error, trial.address, value, reset_value));
      end else if (value !== written) begin
        fail($sformatf("%s: register %h reads %h after the write, expected %h or %h", where, trial.address, value,
                       reset_value, written));
      end else if (error && possible_after) begin
        refused_write_after++;
      end else if (error) begin
        fail($sformatf("%s: error response, but the write lasts although its request reached the core before the reset ended, register %h reads %h, expected its reset value %h",
                       where, trial.address, value, reset_value));
      end else if (!possible_after) begin
        fail($sformatf("%s: write made after the reset, but its request reached the core before the reset ended, register %h reads %h, expected its reset value %h",
                       where, trial.address, value, reset_value));
      end else begin
        if (short) short_write_after++;
        else long_after++;
      end
    end
    if (trace)
      $display("%s: error %b, data %h, read-back %h, request first sampled at edge %0d, reset edges %0d to %0d",
               where, error, data, value, first_sample, trial_fall_edge + 3, trial_rise_edge + 2);
  endtask

  task automatic step_ring_driver();
    logic stalled = 1'b0;
    while (!stalled && !finished) begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_started < ring_commands.size()) begin
            ring_command = ring_commands[ring_started];
            ring_started++;
            prepare_ring_access(ring_command);
            ring_state = RING_WAIT_RUNNING;
          end else begin
            stalled = 1'b1;
          end
        end

        // The node counts bytes from its reset, so start in a running cycle
        // A read-back waits out the response timeout, so that a second
        // response to the trial would find no access open
        RING_WAIT_RUNNING: begin
          if (ring_command.code == COMMAND_RINGBACK && ring_running
              && ring_edge < trial_response_edge + RING_RESPONSE_TIMEOUT) begin
            stalled = 1'b1;
          end else if (ring_running) begin
            if (ring_received.size() != 0) fail("ring output bytes left over from an earlier access");
            ring_busy = 1'b1;
            ring_byte = 0;
            if (ring_command.code != COMMAND_RINGFWD && ring_command.mark && ring_command.address >= 'h40
                && ring_command.address < 'h80 && (ring_command.error == 0 || ring_command.code == COMMAND_RING_CORE_RESET))
              lander_enable_rules::note_ring_start(ring_command.address - 'h40, ring_command.code != COMMAND_RING_CORE_RESET);
            else
              lander_enable_rules::note_ring_start(-1, 1'b0);
            ring_gap_pending = ring_started % 2 == 0;
            ring_state = RING_SENDING;
          end else if (!ring_reset_target) begin
            abandon_ring_access();
          end else begin
            stalled = 1'b1;
          end
        end

        // Every second request has one idle cycle after its third byte
        RING_SENDING: begin
          if (!ring_running) begin
            abandon_ring_access();
          end else if (ring_command.code != COMMAND_RINGFWD && ring_received.size() != 0) begin
            fail($sformatf("line %0d: ring byte %h before the request's last byte", ring_command.line,
                           ring_received[0]));
            stalled = 1'b1;
          end else if (ring_byte == 6) begin
            request_ns = $realtime;
            ring_in_valid <= 1'b0;
            ring_waited = 0;
            overlap_driving = ring_command.code == COMMAND_RINGOVER;
            ring_state = RING_RESPONSE;
          end else if (ring_byte == 3 && ring_gap_pending) begin
            ring_gap_pending = 1'b0;
            ring_in_valid <= 1'b0;
            stalled = 1'b1;
          end else begin
            // The delay counts clk_core edges from the clk_ring edge that
            // takes the last byte, so it is set at the first byte to allow a
            // reset that starts while the packet still arrives
            if (ring_byte == 0 && ring_command.code == COMMAND_RING_CORE_RESET) begin
              pulse_fall_edge = core_edge + int'((6 + ring_gap_pending) * RING_PERIOD_NS / period_ns) + 1
                                + ring_command.count;
              pulse_rise_edge = pulse_fall_edge + ring_command.span;
            end
            ring_in_valid <= 1'b1;
            ring_in_data <= ring_request[ring_byte];
            ring_byte++;
            stalled = 1'b1;
          end
        end

        RING_RESPONSE: begin
          if (ring_received.size() >= 6) begin
            if (ring_command.code == COMMAND_RING_CORE_RESET) begin
              trial = ring_command;
              foreach (trial_received[i]) trial_received[i] = ring_received[i];
              trial_response_edge = ring_edge;
              trial_request_ns = request_ns;
              trial_fall_edge = pulse_fall_edge;
              trial_rise_edge = pulse_rise_edge;
            end else if (ring_command.code == COMMAND_RINGBACK) begin
              logic [31:0] value;
              for (int i = 0; i < 4; i++) value[8 * i +: 8] = ring_received[2 + i];
              if (ring_received[0] !== ring_response[0] || ring_received[1] !== ring_response[1])
                fail($sformatf("line %0d: read-back response header %h %h, expected %h %h", ring_command.line,
                               ring_received[0], ring_received[1], ring_response[0], ring_response[1]));
              judge_trial(ring_command, value);
            end else begin
              for (int i = 0; i < 6; i++) begin
                if (ring_received[i] !== ring_response[i]) begin
                  fail($sformatf("line %0d: ring byte %0d is %h, expected %h (response %h %h %h %h %h %h)",
                                 ring_command.line, i, ring_received[i], ring_response[i], ring_received[0],
                                 ring_received[1], ring_received[2], ring_received[3], ring_received[4],
                                 ring_received[5]));
                  break;
                end
              end
            end
            close_ring_access();
          end else if (!ring_running) begin
            abandon_ring_access();
          end else if (ring_waited >= RING_RESPONSE_TIMEOUT) begin
            fail($sformatf("line %0d: no ring response within %0d clk_ring cycles, %0d bytes seen",
                           ring_command.line, RING_RESPONSE_TIMEOUT, ring_received.size()));
            stalled = 1'b1;
          end else begin
            ring_waited++;
            stalled = 1'b1;
          end
        end

        default: fail($sformatf("ring driver state %0d", ring_state));
      endcase
    end
  endtask

  always @(posedge clk_ring) begin
    if (!finished) step_ring_driver();
  end

  // A RINGOVER packet goes in byte for byte beside the node's response
  always @(negedge clk_ring) begin
    if (overlap_driving) begin
      if (ring_running && ring_out_valid === 1'b1 && overlap_byte < 6) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_command.packet[8 * overlap_byte +: 8];
        overlap_byte++;
      end else if (overlap_byte > 0 || !ring_busy) begin
        ring_in_valid <= 1'b0;
        overlap_driving = 1'b0;
      end
    end
  end

endmodule
