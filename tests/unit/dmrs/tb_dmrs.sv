// Unit testbench of the DMRS tester: sweeps with gaps, decisions and metrics against the model.
module tb_dmrs;

  parameter int CORRELATORS = 8;

  localparam int MAX_SWEEPS = 64;
  localparam int CUT_TONE = 70;
  localparam int TONES = 144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // VECTORS
  logic [31:0] sweeps [MAX_SWEEPS];
  logic [35:0] tones [MAX_SWEEPS * TONES];
  logic [27:0] expected [MAX_SWEEPS];
  logic [7:0]  count [1];
  string       folder;

  // DUT
  logic               dmrs_start;
  logic [9:0]         dmrs_nid;
  logic [2:0]         dmrs_hyp_base;
  logic [3:0]         dmrs_hyp_count;
  logic               dmrs_first_sweep;
  logic               dmrs_valid;
  logic [7:0]         dmrs_index;
  logic signed [15:0] dmrs_re;
  logic signed [15:0] dmrs_im;
  logic               dmrs_done;
  logic [2:0]         dmrs_hyp;
  logic [23:0]        dmrs_metric;
  logic               busy;

  ssbd_dmrs #(
    .CORRELATORS (CORRELATORS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dmrs_start       (dmrs_start),
    .dmrs_nid         (dmrs_nid),
    .dmrs_hyp_base    (dmrs_hyp_base),
    .dmrs_hyp_count   (dmrs_hyp_count),
    .dmrs_first_sweep (dmrs_first_sweep),
    .dmrs_valid       (dmrs_valid),
    .dmrs_index       (dmrs_index),
    .dmrs_re          (dmrs_re),
    .dmrs_im          (dmrs_im),
    .dmrs_done        (dmrs_done),
    .dmrs_hyp         (dmrs_hyp),
    .dmrs_metric      (dmrs_metric),
    .busy             (busy)
  );

  // CHECKS
  int errors = 0;
  int cut = 0;
  int done_count = 0;
  int sweep_cycles = 0;
  int longest = 0;
  int last_tone_to_done = 0;
  logic in_sweep = 1'b0;

  // Cycle count from the last tone to dmrs_done, sampled at the clock
  int cycle = 0;
  int last_tone_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dmrs_valid && dmrs_index == 8'd143) begin
      last_tone_cycle <= cycle;
    end
    if (dmrs_done) begin
      last_tone_to_done <= cycle - last_tone_cycle;
    end
    if (in_sweep) begin
      sweep_cycles <= sweep_cycles + 1;
      if (!busy) begin
        errors <= errors + 1;
        $display("busy low inside sweep %0d", done_count);
      end
    end
  end

  initial begin
    int sweeps_total;
    int t;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "BENCH FAIL: no +case=FOLDER");
    end
    $readmemh({folder, "/sweeps.hex"}, sweeps);
    $readmemh({folder, "/tones.hex"}, tones);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/count.hex"}, count);
    sweeps_total = int'(count[0]);

    dmrs_start = 1'b0;
    dmrs_valid = 1'b0;
    dmrs_index = '0;
    dmrs_nid = '0;
    dmrs_hyp_base = '0;
    dmrs_hyp_count = '0;
    dmrs_first_sweep = 1'b0;
    dmrs_re = '0;
    dmrs_im = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int s = 0; s < sweeps_total; s++) begin
      // start, then tones after the gap with idle cycles between them
      dmrs_start <= 1'b1;
      dmrs_nid <= sweeps[s][29:20];
      dmrs_hyp_base <= sweeps[s][19:17];
      dmrs_hyp_count <= sweeps[s][16:13];
      dmrs_first_sweep <= sweeps[s][12];
      in_sweep <= 1'b1;
      sweep_cycles <= 0;
      @(posedge clk);
      dmrs_start <= 1'b0;
      repeat (int'(sweeps[s][7:0]) - 1) @(posedge clk);
      for (int m = 0; m < TONES; m++) begin
        // a sweep with bit 31 set is cut by rst_n after tone CUT_TONE
        if (sweeps[s][31] && m > CUT_TONE) begin
          break;
        end
        dmrs_valid <= 1'b0;
        repeat (int'(tones[s * TONES + m][35:32])) @(posedge clk);
        dmrs_valid <= 1'b1;
        dmrs_index <= 8'(m);
        dmrs_re <= tones[s * TONES + m][31:16];
        dmrs_im <= tones[s * TONES + m][15:0];
        @(posedge clk);
      end
      dmrs_valid <= 1'b0;
      if (sweeps[s][31]) begin
        in_sweep <= 1'b0;
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        if (busy || dmrs_done) begin
          errors++;
          $display("sweep %0d: busy or dmrs_done during reset", s);
        end
        rst_n <= 1'b1;
        cut++;
        continue;
      end
      t = 0;
      while (!dmrs_done && t < 400) begin
        @(posedge clk);
        t++;
      end
      in_sweep <= 1'b0;
      if (!dmrs_done) begin
        errors++;
        $display("sweep %0d: no dmrs_done", s);
      end else begin
        done_count++;
        if (sweep_cycles > longest) begin
          longest = sweep_cycles;
        end
        if ({1'b0, dmrs_hyp, dmrs_metric} !== expected[s]) begin
          errors++;
          $display("sweep %0d: got hypothesis %0d metric %0d, expected %0d metric %0d",
                   s, dmrs_hyp, dmrs_metric, expected[s][26:24], expected[s][23:0]);
        end
      end
      @(posedge clk);
      if (dmrs_done) begin
        errors++;
        $display("sweep %0d: dmrs_done longer than one cycle", s);
      end
    end

    $display("dmrs correlators %0d: %0d sweeps, %0d done, %0d cut by reset, %0d errors, last tone to done %0d cycles",
             CORRELATORS, sweeps_total, done_count, cut, errors, last_tone_to_done);
    if (errors != 0 || done_count + cut != sweeps_total) begin
      $display("BENCH FAIL");
      $fatal(1, "dmrs unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
