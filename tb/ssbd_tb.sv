// Top-level testbench of the SSS and PBCH-DMRS detector, run by one command script per test.
`timescale 1ns / 1ps

module ssbd_tb;

  localparam int WINDOW_BEATS = 768;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_COMMANDS = 4096;
  localparam int ERROR_LIMIT = 10;
  localparam longint WATCHDOG_CYCLES = 1_500_000;
  localparam int CREDIT_TIMEOUT = 30_000;
  localparam int RESULT_TIMEOUT = 10_000;
  localparam int RESULT_TIMEOUT_EACH = 3_000;
  localparam int TAIL_CYCLES = 2_500;      // time for a stray result to show after the last one
  localparam int DRAIN_CYCLES = 5_000;
  localparam int FIFO_DEPTH = 4;
  localparam int RESET_CYCLES_FE = 8;

  localparam real FE_HIGH_NS = 2.034;      // 4.069 ns, 245.76 MHz
  localparam real FE_LOW_NS = 2.035;

  typedef enum int {
    CMD_WINDOW,
    CMD_CAND,
    CMD_CAND_FORCE,
    CMD_IDLE,
    CMD_READY,
    CMD_WAIT_RESULTS,
    CMD_RST,
    CMD_FE_RST,
    CMD_MEASURE_START,
    CMD_MEASURE_STOP,
    CMD_END
  } command_t;

  // CLOCKS
  logic clk;
  logic fe_clk;
  real clk_period_ns;
  longint cycle;

  initial begin
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Started off the core clock's edges, as the two clocks are asynchronous
  initial begin
    fe_clk = 1'b0;
    #0.7;
    forever begin
      #(FE_HIGH_NS) fe_clk = 1'b1;
      #(FE_LOW_NS) fe_clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        fe_rst_n;
  logic [63:0] smp_data;
  logic        smp_valid;
  logic        smp_window;
  logic        smp_accept;
  logic        rst_n;
  logic [47:0] cand_data;
  logic        cand_valid;
  logic        cand_forced;        // the packet on the link was sent without waiting for a credit
  logic        cand_credit;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ssbd dut (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_window (smp_window),
    .smp_accept (smp_accept),
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_credit(cand_credit),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKERS
  logic accept_expected;
  logic quiet;
  int   ready_percent;
  int   credits;
  int   credit_errors;
  int   markers_accepted;
  int   marker_errors;
  int   expected_count;
  int   received;
  int   result_errors;
  int   script_errors;

  ssbd_tb_credits u_credits (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_forced(cand_forced),
    .cand_credit(cand_credit),
    .quiet      (quiet),
    .credits    (credits),
    .errors     (credit_errors)
  );

  ssbd_tb_markers u_markers (
    .fe_clk         (fe_clk),
    .fe_rst_n       (fe_rst_n),
    .smp_valid      (smp_valid),
    .smp_window     (smp_window),
    .accept_expected(accept_expected),
    .smp_accept     (smp_accept),
    .quiet          (quiet),
    .accepted       (markers_accepted),
    .errors         (marker_errors)
  );

  ssbd_tb_results u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .ready_percent (ready_percent),
    .quiet         (quiet),
    .expected_count(expected_count),
    .received      (received),
    .errors        (result_errors)
  );

  function automatic int total_errors();
    return credit_errors + marker_errors + result_errors + script_errors;
  endfunction

  // VERDICT
  task automatic finish_run();
    quiet = 1'b1;
    $display("%0d of %0d results compared, %0d markers accepted, %0d packets sent, cycle %0d",
             received, expected_count, markers_accepted, packets_sent, cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  function automatic void fail(string message);
    if (script_line > 0) begin
      $display("ERROR %0t script line %0d: %s", $realtime, script_line, message);
    end else begin
      $display("ERROR %0t script: %s", $realtime, message);
    end
    script_errors = script_errors + 1;
  endfunction

  always @(posedge clk) begin
    if (!quiet && total_errors() >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", ERROR_LIMIT);
      finish_run();
    end
    if (!quiet && cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // SAMPLES
  logic [63:0] samples [0:MAX_WINDOWS*WINDOW_BEATS-1];
  int sample_beats;

  task automatic load_samples(string path);
    string line;
    int fd;
    logic [63:0] value;

    sample_beats = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h", value) == 1) begin
        if (sample_beats == MAX_WINDOWS * WINDOW_BEATS) begin
          fail($sformatf("%s holds more than %0d windows", path, MAX_WINDOWS));
          break;
        end
        samples[sample_beats] = value;
        sample_beats = sample_beats + 1;
      end
    end
    $fclose(fd);
    if (sample_beats % WINDOW_BEATS != 0) begin
      fail($sformatf("%s holds %0d beats, not whole windows", path, sample_beats));
    end
  endtask

  // SCRIPT
  command_t    command [0:MAX_COMMANDS-1];
  int          argument [0:MAX_COMMANDS-1][0:3];
  logic [47:0] packet [0:MAX_COMMANDS-1];
  int          command_line [0:MAX_COMMANDS-1];
  int          commands;
  int          script_line;        // line of the command running, for messages

  function automatic void split(string line, ref string words [$]);
    string word;
    byte character;

    word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == "#") begin
        break;
      end
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic bit decimal(string word, output int value);
    value = 0;
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word.getc(i) < "0" || word.getc(i) > "9") begin
        return 1'b0;
      end
    end
    value = word.atoi();
    return 1'b1;
  endfunction

  task automatic load_script(string path);
    string line;
    string words [$];
    int fd;
    int number;
    int expected_words;
    bit good;

    commands = 0;
    number = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number = number + 1;
      split(line, words);
      if (words.size() == 0) begin
        continue;
      end
      if (commands == MAX_COMMANDS) begin
        fail($sformatf("%s holds more than %0d commands", path, MAX_COMMANDS));
        break;
      end

      good = 1'b1;
      expected_words = 2;
      argument[commands][0] = 0;
      argument[commands][1] = 0;
      argument[commands][2] = 0;
      argument[commands][3] = 0;
      packet[commands] = '0;
      command_line[commands] = number;
      case (words[0])
        "window": begin
          command[commands] = CMD_WINDOW;
          expected_words = 4;
          if (words.size() == 5 && words[4] == "nowait") begin
            argument[commands][3] = 1;
            words.delete(4);
          end
        end
        "cand": command[commands] = CMD_CAND;
        "cand_force": command[commands] = CMD_CAND_FORCE;
        "idle": command[commands] = CMD_IDLE;
        "ready": command[commands] = CMD_READY;
        "wait_results": command[commands] = CMD_WAIT_RESULTS;
        "rst": command[commands] = CMD_RST;
        "fe_rst": begin
          command[commands] = CMD_FE_RST;
          if (words.size() == 3 && words[2] == "marker") begin
            argument[commands][1] = 1;
            words.delete(2);
          end
        end
        "measure": begin
          good = words.size() == 2 && (words[1] == "start" || words[1] == "stop");
          if (good) begin
            command[commands] = words[1] == "start" ? CMD_MEASURE_START : CMD_MEASURE_STOP;
          end
        end
        "end": begin
          command[commands] = CMD_END;
          expected_words = 1;
        end
        default: good = 1'b0;
      endcase

      if (good && (command[commands] == CMD_CAND || command[commands] == CMD_CAND_FORCE)) begin
        good = words.size() == 2 && words[1].len() <= 12 && $sscanf(words[1], "%h", packet[commands]) == 1;
      end else if (good && command[commands] != CMD_MEASURE_START && command[commands] != CMD_MEASURE_STOP) begin
        good = words.size() == expected_words;
        for (int i = 1; i < expected_words && good; i++) begin
          good = decimal(words[i], argument[commands][i-1]);
        end
      end

      if (!good) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, number, line));
      end else begin
        commands = commands + 1;
      end
    end
    $fclose(fd);
  endtask

  // STIMULUS
  bit     measuring;
  longint measured;
  longint first_sent;
  longint last_sent;

  bit window_busy;
  int markers_sent;
  bit packet_on_link;
  int packets_sent;

  task automatic send_window(int index, int gap, bit accept);
    for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
      @(negedge fe_clk);
      if (beat == 0) begin
        markers_sent = markers_sent + 1;
      end
      smp_data <= samples[index*WINDOW_BEATS + beat];
      smp_valid <= 1'b1;
      smp_window <= beat == 0;
      accept_expected <= beat == 0 && accept;
      repeat (gap) begin
        @(negedge fe_clk);
        smp_valid <= 1'b0;
        smp_window <= 1'b0;
        accept_expected <= 1'b0;
      end
    end
    @(negedge fe_clk);
    smp_valid <= 1'b0;
    smp_window <= 1'b0;
    accept_expected <= 1'b0;
  endtask

  // A window sent with nowait goes on while the script runs on, once its
  // marker has been sampled. The next window, fe_rst or end waits for it.
  task automatic start_window(int index, int gap, bit accept, bit background);
    int markers;

    wait (!window_busy);
    if ((index + 1) * WINDOW_BEATS > sample_beats) begin
      fail($sformatf("window %0d is not in the sample file", index));
      return;
    end
    if (!background) begin
      send_window(index, gap, accept);
      return;
    end

    markers = markers_sent;
    window_busy = 1'b1;
    fork
      begin
        send_window(index, gap, accept);
        window_busy = 1'b0;
      end
    join_none
    wait (markers_sent != markers);
    @(posedge fe_clk);
  endtask

  // The packet is left on the link, so that consecutive cand commands give
  // packets on consecutive cycles. end_packet takes it off. A forced packet
  // goes out at the next falling edge whatever the credit count.
  task automatic send_packet(logic [47:0] data, bit forced);
    int waited;

    waited = 0;
    @(negedge clk);
    while (credits == 0 && !forced) begin
      cand_valid <= 1'b0;
      waited = waited + 1;
      if (waited > CREDIT_TIMEOUT) begin
        fail($sformatf("no credit for packet %012h after %0d cycles", data, CREDIT_TIMEOUT));
        finish_run();
      end
      @(negedge clk);
    end
    cand_data <= data;
    cand_valid <= 1'b1;
    cand_forced <= forced;
    packet_on_link = 1'b1;
    packets_sent = packets_sent + 1;

    if (measuring && data[47:46] == 2'd0) begin
      if (measured == 0) begin
        first_sent = cycle;
      end
      last_sent = cycle;
      measured = measured + 1;
    end
  endtask

  task automatic end_packet();
    if (packet_on_link) begin
      @(negedge clk);
      cand_valid <= 1'b0;
      cand_forced <= 1'b0;
      packet_on_link = 1'b0;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_results(int count);
    int limit;
    int waited;

    limit = RESULT_TIMEOUT + RESULT_TIMEOUT_EACH * (count > received ? count - received : 0);
    waited = 0;
    while (received < count) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%0d of %0d results after %0d cycles", received, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic core_reset(int count);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (count) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // The write side takes its first beat at the second rising edge of fe_clk
  // with fe_rst_n high, so the task returns after the first one. A window
  // that follows then puts its marker on exactly that beat.
  // With a marker, a marker beat is sampled at the first edge instead, where
  // the block must ignore it, and the task returns at the next falling edge.
  task automatic front_end_reset(int count, bit marker);
    wait (!window_busy);
    @(negedge fe_clk);
    fe_rst_n <= 1'b0;
    smp_valid <= 1'b0;
    smp_window <= 1'b0;
    repeat (count) @(negedge fe_clk);
    fe_rst_n <= 1'b1;
    if (marker) begin
      smp_data <= '0;
      smp_valid <= 1'b1;
      smp_window <= 1'b1;
      accept_expected <= 1'b0;
      @(negedge fe_clk);
      smp_valid <= 1'b0;
      smp_window <= 1'b0;
    end else begin
      @(posedge fe_clk);
    end
  endtask

  task automatic print_figure();
    longint mean;

    if (measured < 2) begin
      fail($sformatf("%0d candidates sent between the measure marks, two are needed", measured));
      return;
    end
    mean = ((last_sent - first_sent) * 2 + measured - 1) / ((measured - 1) * 2);
    $display("FIGURE cycles_per_candidate %0d", mean);
  endtask

  task automatic finish_script();
    int limit;
    int waited;

    end_packet();
    wait (!window_busy);
    limit = RESULT_TIMEOUT + RESULT_TIMEOUT_EACH * (expected_count > received ? expected_count - received : 0);
    waited = 0;
    while (received < expected_count && waited <= limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(TAIL_CYCLES);
    if (received < expected_count) begin
      fail($sformatf("%0d of %0d expected results arrived", received, expected_count));
    end

    // Every packet has left the FIFO by now, or will within four frames,
    // so the searcher must hold all four credits again.
    waited = 0;
    while (credits != FIFO_DEPTH && waited <= DRAIN_CYCLES) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (credits != FIFO_DEPTH) begin
      fail($sformatf("the searcher holds %0d credits at the end, not %0d", credits, FIFO_DEPTH));
    end
  endtask

  // MAIN
  initial begin
    string test;
    string cases;
    string folder;

    $timeformat(-9, 1, " ns", 0);
    script_line = 0;
    quiet = 1'b0;
    script_errors = 0;
    window_busy = 1'b0;
    markers_sent = 0;
    packet_on_link = 1'b0;
    packets_sent = 0;
    measuring = 1'b0;
    measured = 0;
    first_sent = 0;
    last_sent = 0;
    ready_percent = 100;
    accept_expected = 1'b0;
    fe_rst_n = 1'b0;
    rst_n = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_window = 1'b0;
    cand_data = '0;
    cand_valid = 1'b0;
    cand_forced = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    test = "";
    cases = "tests/cases";
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, "/", test};
    load_samples({folder, "/windows.hex"});
    load_script({folder, "/script.txt"});
    if (script_errors != 0) begin
      finish_run();
    end
    $display("test %s: %0d commands, %0d windows, %0d expected results, clk period %0.3f ns",
             test, commands, sample_beats / WINDOW_BEATS, expected_count, clk_period_ns);

    // RESET BOTH DOMAINS
    repeat (RESET_CYCLES_FE) @(negedge fe_clk);
    fe_rst_n <= 1'b1;
    @(posedge fe_clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // RUN THE SCRIPT
    for (int step = 0; step < commands; step++) begin
      script_line = command_line[step];
      if (command[step] != CMD_CAND && command[step] != CMD_CAND_FORCE) begin
        end_packet();
      end
      case (command[step])
        CMD_WINDOW: start_window(argument[step][0], argument[step][1], argument[step][2] != 0, argument[step][3] != 0);
        CMD_CAND: send_packet(packet[step], 1'b0);
        CMD_CAND_FORCE: send_packet(packet[step], 1'b1);
        CMD_IDLE: wait_cycles(argument[step][0]);
        CMD_READY: ready_percent = argument[step][0];
        CMD_WAIT_RESULTS: wait_for_results(argument[step][0]);
        CMD_RST: core_reset(argument[step][0]);
        CMD_FE_RST: front_end_reset(argument[step][0], argument[step][1] != 0);
        CMD_MEASURE_START: begin
          measuring = 1'b1;
          measured = 0;
        end
        CMD_MEASURE_STOP: begin
          measuring = 1'b0;
          print_figure();
        end
        CMD_END: break;
        default: ;
      endcase
    end

    script_line = 0;
    finish_script();
    finish_run();
  end

endmodule
