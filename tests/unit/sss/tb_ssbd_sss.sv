// Unit testbench of the SSS detector against the model's expected results.
`timescale 1ns / 1ps

module tb_ssbd_sss;

  localparam int MAX_CASES = 256;
  localparam int STEPS = 128;
  localparam int DONE_TIMEOUT = 400;

  // CLOCK, RESET AND GATE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gated_clk;

  always #0.5 clk = ~clk;

  // DUT
  logic               sss_valid = 1'b0;
  logic               sss_first = 1'b0;
  logic               sss_last = 1'b0;
  logic [1:0]         sss_pass = 2'd0;
  logic [1:0]         sss_sector = 2'd0;
  logic signed [20:0] sss_re = '0;
  logic signed [20:0] sss_im = '0;
  logic               sss_done;
  logic [8:0]         sss_nid1;
  logic [23:0]        sss_metric;
  logic signed [15:0] sss_peak_re;
  logic signed [15:0] sss_peak_im;
  logic               busy;

  // The unit runs behind its clock gate, as at the top level.
  ssbd_icg u_gate (
    .clk         (clk),
    .enable      (busy || sss_valid || !rst_n),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  ssbd_sss u_sss (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .sss_valid   (sss_valid),
    .sss_first   (sss_first),
    .sss_last    (sss_last),
    .sss_pass    (sss_pass),
    .sss_sector  (sss_sector),
    .sss_re      (sss_re),
    .sss_im      (sss_im),
    .sss_done    (sss_done),
    .sss_nid1    (sss_nid1),
    .sss_metric  (sss_metric),
    .sss_peak_re (sss_peak_re),
    .sss_peak_im (sss_peak_im),
    .busy        (busy)
  );

  // ORDER TABLE
  logic [6:0] order_step;
  logic [6:0] order_tone;
  logic       order_pad;

  ssbd_sss_order u_order (
    .step (order_step),
    .tone (order_tone),
    .pad  (order_pad)
  );

  // VECTORS
  logic [15:0] count_word [1];
  logic [7:0]  order_words [STEPS];
  logic [66:0] case_words [MAX_CASES];
  logic [41:0] tone_words [MAX_CASES * 3 * STEPS];
  string       folder;
  int          cases;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_sss";
    end
    $readmemh({folder, "/count.hex"}, count_word);
    $readmemh({folder, "/order.hex"}, order_words);
    $readmemh({folder, "/cases.hex"}, case_words);
    $readmemh({folder, "/tones.hex"}, tone_words);
    cases = int'(count_word[0]);
  end

  // MONITOR
  int   cycle = 0;
  int   done_pulses = 0;
  int   last_input_cycle = 0;
  int   done_cycle = 0;
  logic done_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sss_valid && sss_last && sss_pass == 2'd2) begin
      last_input_cycle <= cycle;
    end
    if (sss_done) begin
      done_pulses <= done_pulses + 1;
      done_cycle <= cycle;
    end
  end

  // busy must cover every cycle from the first input after a start to done
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (sss_valid && sss_first && sss_pass == 2'd0) begin
      started <= 1'b1;
    end else if (sss_done) begin
      started <= 1'b0;
    end
  end

  int busy_errors = 0;

  always @(posedge clk) begin
    if (rst_n && started && !busy) begin
      busy_errors <= busy_errors + 1;
    end
  end

  // DRIVER
  int passed = 0;
  int failed = 0;
  int seed = 1;

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Inputs change on the falling edge, away from the gated clock's rising edge.
  task automatic drive_pass(input int case_index, input int pass_index, input logic [1:0] sector,
                            input int stop_after);
    for (int s = 0; s < STEPS; s++) begin
      logic [41:0] word;
      word = tone_words[(case_index * 3 + pass_index) * STEPS + s];
      @(negedge clk);
      sss_valid = 1'b1;
      sss_first = (s == 0);
      sss_last = (s == STEPS - 1);
      sss_pass = 2'(pass_index);
      sss_sector = sector;
      sss_re = word[41:21];
      sss_im = word[20:0];
      if (s == stop_after) begin
        break;
      end
    end
    @(negedge clk);
    sss_valid = 1'b0;
    sss_first = 1'b0;
    sss_last = 1'b0;
  endtask

  task automatic run_case(input int case_index, input int gap_mode);
    logic [66:0]  expected;
    logic [1:0]   sector;
    logic [8:0]   nid1;
    logic [23:0]  metric;
    logic [15:0]  peak_re;
    logic [15:0]  peak_im;
    logic [64:0]  held;
    int           pulses_before;
    int           waited;

    expected = case_words[case_index];
    sector = expected[66:65];
    nid1 = expected[64:56];
    metric = expected[55:32];
    peak_re = expected[31:16];
    peak_im = expected[15:0];
    pulses_before = done_pulses;

    for (int p = 0; p < 3; p++) begin
      drive_pass(case_index, p, sector, STEPS);
      if (gap_mode != 0 && p < 2) begin
        idle($urandom_range(0, 6));
      end
    end

    waited = 0;
    while (!sss_done && waited < DONE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);

    if (done_pulses != pulses_before + 1) begin
      $display("FAIL case %0d: %0d done pulses", case_index, done_pulses - pulses_before);
      failed++;
    end else if (sss_nid1 !== nid1 || sss_metric !== metric || sss_peak_re !== peak_re || sss_peak_im !== peak_im) begin
      $display("FAIL case %0d: nid1 %0d metric %0d peak %0d %0d, expected nid1 %0d metric %0d peak %0d %0d",
               case_index, sss_nid1, sss_metric, $signed(sss_peak_re), $signed(sss_peak_im),
               nid1, metric, $signed(peak_re), $signed(peak_im));
      failed++;
    end else begin
      passed++;
    end

    // The result holds until the next start.
    held = {sss_nid1, sss_metric, sss_peak_re, sss_peak_im};
    idle($urandom_range(1, 20));
    if ({sss_nid1, sss_metric, sss_peak_re, sss_peak_im} !== held) begin
      $display("FAIL case %0d: result changed after done", case_index);
      failed++;
    end
  endtask

  initial begin
    int latency;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // ORDER MODULE, EVERY STEP
    for (int s = 0; s < STEPS; s++) begin
      order_step = 7'(s);
      #0.1;
      if ({order_pad, order_tone} !== order_words[s]) begin
        $display("FAIL order step %0d: pad %0d tone %0d, expected %0d %0d", s, order_pad, order_tone,
                 order_words[s][7], order_words[s][6:0]);
        failed++;
      end
    end

    idle(5);
    @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // CASES, BACK TO BACK PASSES THEN WITH GAPS
    for (int c = 0; c < cases; c++) begin
      run_case(c, 0);
    end
    latency = done_cycle - last_input_cycle;
    for (int c = 0; c < cases; c++) begin
      run_case(c, 1);
    end

    // RESET DURING A PASS, THEN A FULL CASE
    drive_pass(0, 0, case_words[0][66:65], 70);
    rst_n = 1'b0;
    idle(4);
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    if (busy !== 1'b0 || sss_done !== 1'b0) begin
      $display("FAIL busy or done not cleared by reset");
      failed++;
    end
    run_case(cases - 1, 1);

    if (busy_errors != 0) begin
      $display("FAIL busy low during a detection in %0d cycles", busy_errors);
      failed++;
    end

    $display("ssbd_sss: %0d cases, latency from the last input to done %0d cycles", cases, latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ssbd_sss unit bench FAILED");
    end
    $display("ssbd_sss unit bench PASSED");
    $finish;
  end

endmodule
