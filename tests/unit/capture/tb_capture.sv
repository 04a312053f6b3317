// Unit testbench of the capture unit: window writes, pointer rules, resets and the derotated read.
`timescale 1ps / 1ps

module tb;

  localparam int FE_PERIOD = 4069;
  localparam int CLK_PERIOD = 1000;
  localparam int CASES = 6;
  localparam int SAMPLES = 1024;
  localparam int LATENCY = 10;

  // CLOCKS AND RESETS
  logic fe_clk = 1'b0;
  logic clk = 1'b0;
  logic fe_rst_pin = 1'b0;
  logic rst_pin = 1'b0;

  always #(FE_PERIOD / 2) fe_clk = ~fe_clk;
  always #(CLK_PERIOD / 2) clk = ~clk;

  logic fe_rst_n;
  logic rst_n;
  logic fe_rst_core;

  ssbd_sync u_fe_reset (.clk(fe_clk), .d(fe_rst_pin), .q(fe_rst_n));
  ssbd_sync u_core_reset (.clk(clk), .d(rst_pin), .q(rst_n));
  ssbd_sync u_fe_reset_core (.clk(clk), .d(fe_rst_pin), .q(fe_rst_core));

  // DEVICE
  logic [63:0]        smp_data = '0;
  logic               smp_valid = 1'b0;
  logic               smp_window = 1'b0;
  logic               smp_accept;
  logic               clk_read;
  logic               ptr_valid;
  logic [3:0]         ptr_window;
  logic [9:0]         ptr_count;
  logic               frame_start = 1'b0;
  logic               frame_half = 1'b0;
  logic [8:0]         frame_timing = '0;
  logic signed [13:0] frame_cfo = '0;
  logic               fft_valid;
  logic               fft_first;
  logic [2:0]         fft_tag;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;
  logic               busy;

  ssbd_icg u_gate (
    .clk         (clk),
    .enable      (busy | frame_start | ~rst_n),
    .test_enable (1'b0),
    .gclk        (clk_read)
  );

  ssbd_capture u_dut (
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_window    (smp_window),
    .smp_accept    (smp_accept),
    .clk           (clk),
    .clk_read      (clk_read),
    .rst_n         (rst_n),
    .fe_reset_seen (~fe_rst_core),
    .ptr_valid     (ptr_valid),
    .ptr_window    (ptr_window),
    .ptr_count     (ptr_count),
    .frame_start   (frame_start),
    .frame_half    (frame_half),
    .frame_timing  (frame_timing),
    .frame_cfo     (frame_cfo),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_tag       (fft_tag),
    .fft_re        (fft_re),
    .fft_im        (fft_im),
    .busy          (busy)
  );

  // VECTORS
  logic [63:0] windows [3 * 768];
  logic [31:0] expected [CASES * SAMPLES];
  logic [31:0] cases [CASES * 4];
  string       vector_dir;

  int errors = 0;
  int accepts_expected = 0;
  int accepts_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // POINTER MONITORS
  // The Gray register may change one bit per front-end cycle, except when the front end resets it.
  logic [13:0] gray_last;
  logic        fe_rst_last = 1'b0;

  always @(posedge fe_clk) begin
    if (fe_rst_n && fe_rst_last) begin
      if ($countones(u_dut.pointer_gray ^ gray_last) > 1) begin
        fail($sformatf("Gray pointer moved by %0d bits", $countones(u_dut.pointer_gray ^ gray_last)));
      end
    end
    gray_last <= u_dut.pointer_gray;
    fe_rst_last <= fe_rst_n;
  end

  // While the window is valid, the core pointer holds or steps by one.
  logic [13:0] core_last;
  logic        valid_last = 1'b0;

  always @(posedge clk) begin
    if (ptr_valid && valid_last) begin
      if ({ptr_window, ptr_count} != core_last && {ptr_window, ptr_count} != core_last + 14'd1) begin
        fail($sformatf("core pointer jumped from %h to %h", core_last, {ptr_window, ptr_count}));
      end
    end
    core_last <= {ptr_window, ptr_count};
    valid_last <= ptr_valid;
  end

  // smp_accept is one cycle wide, and low in reset.
  logic accept_last = 1'b0;

  // Before the first reset edge the registers hold their power-up values, so counting starts after it.
  // An accepted marker raises smp_accept at the edge after the one that sampled it.
  logic fe_reset_done = 1'b0;
  int   fe_edges = 0;
  int   marker_edge = -10;

  always @(posedge fe_clk) fe_edges <= fe_edges + 1;

  always @(posedge fe_clk) begin
    if (fe_rst_n === 1'b0) begin
      fe_reset_done <= 1'b1;
    end
    if (smp_accept && fe_reset_done) begin
      accepts_seen++;
      if (accept_last) begin
        fail("smp_accept high for two cycles");
      end
      if (fe_rst_n !== 1'b1) begin
        fail("smp_accept high in reset");
      end
      if (fe_edges != marker_edge + 1) begin
        fail($sformatf("smp_accept %0d edges after its marker", fe_edges - marker_edge));
      end
    end
    accept_last <= smp_accept;
  end

  // SAMPLE BUS
  // Stimulus changes at falling edges only. Every task starts and ends at a falling edge.
  task automatic beat(input logic [63:0] data, input logic marker);
    smp_data = data;
    smp_valid = 1'b1;
    smp_window = marker;
    @(negedge fe_clk);
    smp_valid = 1'b0;
    smp_window = 1'b0;
    smp_data = 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge fe_clk);
  endtask

  // One window from data set `set`: a stray marker and gaps inside, and optionally cut short.
  task automatic send_window(input int set, input int words);
    beat(windows[set * 768], 1'b1);
    marker_edge = fe_edges;
    accepts_expected++;
    for (int w = 1; w < words; w++) begin
      if (w == 100) begin
        beat(64'hdead_beef_dead_beef, 1'b1);
      end
      if (w % 97 == 0) begin
        idle(w % 5);
      end
      beat(windows[set * 768 + w], 1'b0);
    end
  endtask

  // A marker one cycle before the last idle step. The last word is written two cycles after its
  // beat, and 255 idle steps follow, so the first marker accepted is sampled 257 cycles after the
  // last beat. Call right after the last beat of a window.
  task automatic early_marker();
    idle(255);
    beat(64'h0, 1'b1);
  endtask

  // READ CHECK
  int     frame_case [2];
  int     frame_cycle [2];
  int     frame_count = 0;
  int     read_count [2];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic start_frame(input int number, input int slot);
    int set;
    set = cases[number * 4];
    @(negedge clk);
    frame_timing = cases[number * 4 + 1][8:0];
    frame_cfo = cases[number * 4 + 2][13:0];
    frame_half = cases[number * 4 + 3][0];
    frame_start = 1'b1;
    frame_case[slot] = number;
    frame_cycle[slot] = int'(cycle);
    read_count[slot] = 0;
    @(negedge clk);
    frame_start = 1'b0;
    frame_timing = 'x;
    frame_cfo = 'x;
  endtask

  // Outputs are matched to the frame that owns the cycle: slot c of a frame appears LATENCY
  // cycles after its frame_start cycle plus c.
  int active_slot = 0;

  always @(posedge clk) begin
    if (fft_valid && rst_n === 1'b1) begin
      int slot;
      int offset;
      int symbol;
      int index;
      int number;
      slot = -1;
      for (int f = 0; f < 2; f++) begin
        if (read_count[f] < SAMPLES && frame_cycle[f] >= 0) begin
          offset = int'(cycle) - frame_cycle[f] - LATENCY;
          if (offset >= 0 && offset < 1152 && (slot < 0 || frame_cycle[f] > frame_cycle[slot])) begin
            slot = f;
          end
        end
      end
      if (slot < 0) begin
        fail("fft_valid with no frame in progress");
      end else begin
        offset = int'(cycle) - frame_cycle[slot] - LATENCY;
        number = frame_case[slot];
        symbol = offset < 256 ? 0 : (offset - 384) / 256 + 1;
        if (offset >= 256 && offset < 384) begin
          fail($sformatf("fft_valid in the gap, frame cycle %0d", offset));
        end
        index = symbol * 256 + (offset < 256 ? offset : (offset - 384) % 256);
        if (index != read_count[slot]) begin
          fail($sformatf("case %0d: sample %0d came at frame cycle %0d", number, read_count[slot], offset));
        end
        if ({fft_re, fft_im} != expected[number * SAMPLES + index]) begin
          fail($sformatf("case %0d sample %0d: got %h expected %h", number, index, {fft_re, fft_im},
                         expected[number * SAMPLES + index]));
        end
        if (fft_first != (index % 256 == 0)) begin
          fail($sformatf("case %0d sample %0d: fft_first %b", number, index, fft_first));
        end
        if (fft_tag != {cases[number * 4 + 3][0], 2'(symbol)}) begin
          fail($sformatf("case %0d sample %0d: fft_tag %b", number, index, fft_tag));
        end
        read_count[slot]++;
        if (read_count[slot] == SAMPLES) begin
          frame_count++;
        end
      end
    end
  end

  task automatic wait_window(input int window, input int timing);
    int need;
    need = (timing + 1077) / 2 + 1;
    while (!(ptr_valid && ptr_window == 4'(window) && ptr_count >= 10'(need))) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_frames(input int count);
    int guard;
    guard = 0;
    while (frame_count < count && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (frame_count < count) begin
      fail($sformatf("only %0d of %0d frames read", frame_count, count));
    end
    repeat (20) @(posedge clk);
    if (busy || fft_valid) begin
      fail("busy or fft_valid still high after the last frame");
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases/unit_capture";
    end
    $readmemh({vector_dir, "/windows.hex"}, windows);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    $readmemh({vector_dir, "/cases.hex"}, cases);
    frame_cycle[0] = -1;
    frame_cycle[1] = -1;
    read_count[0] = SAMPLES;
    read_count[1] = SAMPLES;

    // both resets, then a marker in the first beat that the write side takes
    repeat (6) @(posedge fe_clk);
    if (ptr_valid !== 1'b0 || smp_accept !== 1'b0) begin
      fail("ptr_valid or smp_accept not low in reset");
    end
    @(negedge fe_clk);
    rst_pin = 1'b1;
    fe_rst_pin = 1'b1;
    @(negedge fe_clk);
    send_window(0, 768);

    // two back-to-back reads of window 0, then one long after it completed
    wait_window(0, 458);
    if (ptr_window !== 4'd0) begin
      fail("first window after reset is not window 0");
    end
    start_frame(0, 0);
    repeat (1150) @(negedge clk);
    start_frame(1, 1);
    wait_frames(2);
    repeat (3000) @(posedge clk);
    if (!ptr_valid || ptr_window != 4'd0 || ptr_count != 10'd1023) begin
      fail("window 0 not held at the last idle step");
    end
    start_frame(2, 0);
    wait_frames(3);
    @(negedge fe_clk);

    // window 1, an early marker that is ignored, and window 2 from the next cycle on
    send_window(0, 768);
    early_marker();
    send_window(1, 768);
    wait_window(2, 250);
    if (accepts_seen != accepts_expected) begin
      fail($sformatf("%0d markers accepted, %0d expected", accepts_seen, accepts_expected));
    end
    start_frame(3, 1);
    wait_frames(4);
    @(negedge fe_clk);

    // front-end reset alone, four cycles wide, in the middle of window 3
    send_window(2, 400);
    fe_rst_pin = 1'b0;
    idle(4);
    fe_rst_pin = 1'b1;
    if (ptr_valid !== 1'b0) begin
      fail("ptr_valid still high after a front-end reset");
    end
    idle(1);
    send_window(2, 768);
    wait_window(0, 1);
    start_frame(4, 0);
    wait_frames(5);
    @(negedge fe_clk);

    // core reset alone, four front-end cycles wide, and a read in its first cycle after
    idle(100);
    rst_pin = 1'b0;
    idle(4);
    rst_pin = 1'b1;
    @(posedge rst_n);
    start_frame(5, 1);
    if (ptr_valid !== 1'b0) begin
      fail("ptr_valid high after a core reset");
    end
    wait_frames(6);
    if (ptr_valid !== 1'b0) begin
      fail("ptr_valid rose without a new window");
    end

    // the write side ran on, so the next window is window 1
    @(negedge fe_clk);
    send_window(0, 768);
    wait_window(1, 0);
    if (accepts_seen != accepts_expected) begin
      fail($sformatf("%0d markers accepted, %0d expected", accepts_seen, accepts_expected));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: capture unit test, %0d errors", errors);
    end
    $display("PASS: capture unit test, %0d frames read, %0d markers accepted", frame_count, accepts_seen);
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "FAIL: capture unit test timed out");
  end

endmodule
