// Unit testbench of the FFT against the model's vectors.
module tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic gated_clk;
  logic rst_n = 1'b0;

  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic [2:0]         in_tag = 3'd0;
  logic signed [15:0] in_re = 16'sd0;
  logic signed [15:0] in_im = 16'sd0;

  logic               out_valid;
  logic [7:0]         out_bin;
  logic [2:0]         out_tag;
  logic signed [17:0] out_re;
  logic signed [17:0] out_im;
  logic               busy;

  always #1 clk = ~clk;

  // The top gates the FFT clock with busy or the capture valid, and holds it open in reset.
  ssbd_icg u_gate (
    .clk         (clk),
    .enable      (busy || in_valid || !rst_n),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  ssbd_fft u_dut (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_tag    (in_tag),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_tag   (out_tag),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (busy)
  );

  // VECTORS
  logic [39:0] stimulus [STIMULUS_DEPTH];
  logic [71:0] expected [EXPECTED_DEPTH];
  string       cases;
  int          stimulus_count;
  int          expected_count;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_fft";
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][38]) begin
      stimulus_count++;
    end
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][71]) begin
      expected_count++;
    end
  end

  // DRIVE AND CHECK
  int cycle = 0;
  int next = 0;
  int passed = 0;
  int failed = 0;
  int reports = 0;

  task automatic report(input string message);
    failed++;
    if (reports < MAX_REPORTS) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
    reports++;
  endtask

  always @(negedge clk) begin
    logic [23:0]        want_cycle;
    logic [7:0]         want_bin;
    logic [2:0]         want_tag;
    logic signed [17:0] want_re;
    logic signed [17:0] want_im;

    want_cycle = next < expected_count ? expected[next][70:47] : 24'hFFFFFF;
    want_bin = expected[next][46:39];
    want_tag = expected[next][38:36];
    want_re = expected[next][35:18];
    want_im = expected[next][17:0];

    if (out_valid === 1'b1) begin
      if (next >= expected_count) begin
        report("output beyond the expected list");
      end else if (int'(want_cycle) != cycle) begin
        report($sformatf("output %0d expected in cycle %0d", next, want_cycle));
        next++;
      end else if (out_bin !== want_bin || out_tag !== want_tag || out_re !== want_re || out_im !== want_im) begin
        report($sformatf("output %0d bin %0d tag %0d (%0d, %0d), expected bin %0d tag %0d (%0d, %0d)",
                         next, out_bin, out_tag, out_re, out_im, want_bin, want_tag, want_re, want_im));
        next++;
      end else begin
        passed++;
        next++;
      end
    end else if (out_valid !== 1'b0 && rst_n) begin
      report("out_valid unknown");
    end else if (next < expected_count && int'(want_cycle) == cycle) begin
      report($sformatf("output %0d missing", next));
      next++;
    end

    if (cycle < stimulus_count) begin
      rst_n <= stimulus[cycle][37];
      in_valid <= stimulus[cycle][36];
      in_first <= stimulus[cycle][35];
      in_tag <= stimulus[cycle][34:32];
      in_re <= stimulus[cycle][31:16];
      in_im <= stimulus[cycle][15:0];
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end

    cycle++;

    if (cycle > stimulus_count + 8) begin
      if (next != expected_count) begin
        report($sformatf("%0d of %0d outputs seen", next, expected_count));
      end
      if (busy !== 1'b0) begin
        report("busy still high after the last output");
      end
      $display("fft unit: %0d passed, %0d failed", passed, failed);
      if (failed == 0 && expected_count > 0) begin
        $display("PASS");
        $finish;
      end else begin
        $display("FAIL");
        $fatal(1, "fft unit bench failed");
      end
    end
  end

endmodule
