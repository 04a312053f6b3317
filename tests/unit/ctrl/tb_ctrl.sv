// Unit testbench of the control unit, with a searcher, a write pointer and a back end around it.
`timescale 1ps / 1ps

module tb;
  import ssbd_pkg::*;

  localparam int CLK_PERIOD = 1000;
  localparam int BACK_END_CYCLES = 760;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_pin = 1'b0;
  logic rst_n;

  always #(CLK_PERIOD / 2) clk = ~clk;

  ssbd_sync u_core_reset (.clk(clk), .d(rst_pin), .q(rst_n));

  // DEVICE
  logic               fe_reset_seen = 1'b0;
  logic [47:0]        cand_data = '0;
  logic               cand_valid = 1'b0;
  logic               cand_credit;
  logic [63:0]        res_data;
  logic               res_valid;
  logic               res_ready = 1'b1;
  logic               ptr_valid = 1'b0;
  logic [3:0]         ptr_window = '0;
  logic [9:0]         ptr_count = '0;
  logic               frame_start;
  logic               frame_half;
  cand_t              frame_cand;
  cand_t              desc0;
  cand_t              desc1;
  logic               be_start;
  logic               be_half;
  logic               be_lost;
  cand_t              be_cand;
  logic               be_done = 1'b0;
  logic [8:0]         be_nid1 = '0;
  logic [2:0]         be_ssb = '0;
  logic [23:0]        be_sss_metric = '0;
  logic [23:0]        be_dmrs_metric = '0;
  logic signed [15:0] be_cfo = '0;
  logic               be_new_combination = 1'b0;
  logic               be_dmrs_restart = 1'b0;
  logic [6:0]         be_occasions = '0;

  ssbd_ctrl u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fe_reset_seen      (fe_reset_seen),
    .cand_data          (cand_data),
    .cand_valid         (cand_valid),
    .cand_credit        (cand_credit),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .ptr_valid          (ptr_valid),
    .ptr_window         (ptr_window),
    .ptr_count          (ptr_count),
    .frame_start        (frame_start),
    .frame_half         (frame_half),
    .frame_cand         (frame_cand),
    .desc0              (desc0),
    .desc1              (desc1),
    .be_start           (be_start),
    .be_half            (be_half),
    .be_lost            (be_lost),
    .be_cand            (be_cand),
    .be_done            (be_done),
    .be_nid1            (be_nid1),
    .be_ssb             (be_ssb),
    .be_sss_metric      (be_sss_metric),
    .be_dmrs_metric     (be_dmrs_metric),
    .be_cfo             (be_cfo),
    .be_new_combination (be_new_combination),
    .be_dmrs_restart    (be_dmrs_restart),
    .be_occasions       (be_occasions)
  );

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // EXPECTED RESULTS
  // Results leave in packet order, so the expected list is built as packets are sent. The
  // scenario marks the candidates that it makes lost.
  typedef struct {
    logic        status;
    logic [7:0]  tag;
    logic [3:0]  window;
    logic [1:0]  sector;
    logic        lost;
    logic        bad;
    logic        detect_only;
    logic        new_combination;
    logic        half_frame;
    logic        lmax8;
    logic [2:0]  track_shift;
    logic [6:0]  occasions;
    logic [15:0] accepted;
    logic [15:0] lost_count;
    logic [15:0] overflows;
  } expect_t;

  expect_t expected [$];
  int      results_seen = 0;

  // scoreboard state, in packet order
  logic [6:0]  track = 7'd0;
  logic [15:0] accepted_model = 16'd0;
  logic [15:0] lost_model = 16'd0;
  logic [15:0] overflow_model = 16'd0;
  logic        lmax8_model = 1'b0;
  logic [2:0]  shift_model = 3'd2;
  logic [7:0]  next_tag = 8'd1;

  // SEARCHER
  int credits = 0;

  always @(posedge clk) begin
    if (!rst_pin) begin
      credits <= 0;
    end else begin
      credits <= credits + int'(cand_credit) - int'(cand_valid);
    end
  end

  // Packets change at falling edges, and follow each other on consecutive cycles when credits allow.
  task automatic send_raw(input logic [47:0] packet);
    if (clk !== 1'b0) begin
      @(negedge clk);
    end
    cand_data = packet;
    cand_valid = 1'b1;
    @(negedge clk);
    cand_valid = 1'b0;
    cand_data = 'x;
  endtask

  task automatic send(input logic [47:0] packet);
    if (clk !== 1'b0) begin
      @(negedge clk);
    end
    while (credits == 0) begin
      @(negedge clk);
    end
    cand_data = packet;
    cand_valid = 1'b1;
    @(negedge clk);
    cand_valid = 1'b0;
    cand_data = 'x;
  endtask

  // lost: the scenario makes this candidate lost; returns the tag.
  task automatic candidate(input int window, input int timing, input int sector, input logic new_combination,
                           input logic want_result, input logic detect_only, input logic lost,
                           output logic [7:0] tag);
    expect_t e;
    logic    bad;
    tag = next_tag;
    next_tag++;
    bad = timing > TIMING_MAX || sector == 3;
    e.status = 1'b0;
    e.tag = tag;
    e.window = 4'(window);
    e.sector = 2'(sector);
    e.bad = bad;
    e.lost = lost && !bad;
    e.detect_only = detect_only;
    e.new_combination = new_combination;
    e.half_frame = tag[0];
    e.lmax8 = lmax8_model;
    e.track_shift = shift_model;
    e.occasions = track;
    if (!e.lost && !e.bad) begin
      if (detect_only) begin
        e.occasions = 7'd1;
      end else begin
        track = new_combination ? 7'd1 : (track == 7'd127 ? 7'd127 : track + 7'd1);
        e.occasions = track;
      end
    end
    if (e.lost) begin
      lost_model++;
    end
    accepted_model++;
    if (e.lost || e.bad || want_result || detect_only) begin
      expected.push_back(e);
    end
    send({2'b00, 4'(window), 9'(timing), 14'(tag * 37 - 2000), 2'(sector), new_combination, want_result,
          detect_only, tag[0], 5'd0, tag});
  endtask

  task automatic configure(input logic lmax8, input logic [2:0] track_shift);
    lmax8_model = lmax8;
    shift_model = track_shift;
    send({2'b01, 2'd0, lmax8, track_shift, 32'd0, next_tag});
    next_tag++;
  endtask

  task automatic status_read();
    expect_t e;
    e = '{default: '0};
    e.status = 1'b1;
    e.tag = next_tag;
    e.lmax8 = lmax8_model;
    e.track_shift = shift_model;
    e.accepted = accepted_model;
    e.lost_count = lost_model;
    e.overflows = overflow_model;
    expected.push_back(e);
    send({2'b01, 2'd1, 36'd0, next_tag});
    next_tag++;
  endtask

  task automatic reset_scoreboard();
    expected.delete();
    track = 7'd0;
    accepted_model = 16'd0;
    lost_model = 16'd0;
    overflow_model = 16'd0;
    lmax8_model = 1'b0;
    shift_model = 3'd2;
  endtask

  // BACK END
  // Fixed delay, fields derived from the tag, and the track kept as the combiner keeps it.
  logic [6:0] back_track = 7'd0;
  logic       back_busy = 1'b0;
  cand_t      back_cand;
  logic       back_lost;
  int         back_left = 0;

  always @(posedge clk) begin
    be_done <= 1'b0;
    if (!rst_n) begin
      back_busy <= 1'b0;
      back_track <= 7'd0;
    end else begin
      if (be_start) begin
        if (back_busy) begin
          fail("be_start while the back end is busy");
        end
        back_busy <= 1'b1;
        back_cand <= be_cand;
        back_lost <= be_lost;
        back_left <= BACK_END_CYCLES;
      end else if (back_busy) begin
        back_left <= back_left - 1;
        if (back_left == 1) begin
          be_done <= 1'b1;
          back_busy <= 1'b0;
          be_nid1 <= 9'((back_cand.tag * 7) % 336);
          be_ssb <= back_cand.tag[2:0];
          be_sss_metric <= {back_cand.tag, 16'h5a5a};
          be_dmrs_metric <= {8'h3c, back_cand.tag, 8'h0f};
          be_cfo <= 16'(back_cand.tag * 3 - 100);
          be_new_combination <= back_cand.new_combination & ~back_lost;
          be_dmrs_restart <= back_cand.half_frame & ~back_lost;
          if (back_lost) begin
            be_occasions <= back_track;
          end else if (back_cand.detect_only) begin
            be_occasions <= 7'd1;
          end else begin
            be_occasions <= back_cand.new_combination ? 7'd1 : (back_track == 7'd127 ? 7'd127 : back_track + 7'd1);
            back_track <= back_cand.new_combination ? 7'd1 : (back_track == 7'd127 ? 7'd127 : back_track + 7'd1);
          end
        end
      end
    end
  end

  // FRAME AND HALF CHECKS
  logic [1:0] half_busy = 2'b00;
  logic [7:0] half_tag [2];
  logic [7:0] started [$];
  longint     last_start = -1;
  longint     start_cycles [$];
  logic [9:0] count_seen;
  logic [3:0] window_seen;
  logic       valid_seen;

  always @(posedge clk) begin
    count_seen <= ptr_count;
    window_seen <= ptr_window;
    valid_seen <= ptr_valid;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      started.delete();
      last_start <= -1;
    end else begin
      if (frame_start) begin
        if (half_busy[frame_half]) begin
          fail($sformatf("frame started on busy half %0d", frame_half));
        end
        if (!valid_seen || window_seen != frame_cand.window
            || count_seen <= 10'((11'(frame_cand.timing) + 11'd1077) >> 1)) begin
          fail($sformatf("tag %0d started before its window was complete", frame_cand.tag));
        end
        if (last_start >= 0 && (cycle - last_start) % FRAME_CYCLES != 0) begin
          fail("frame start off the frame grid");
        end
        if (last_start >= 0) begin
          start_cycles.push_back(cycle - last_start);
        end
        last_start <= cycle;
        half_busy[frame_half] <= 1'b1;
        half_tag[frame_half] <= frame_cand.tag;
        started.push_back(frame_cand.tag);
      end
      if (be_start) begin
        if (started.size() == 0 || be_cand.tag != started[0]) begin
          fail($sformatf("back end started tag %0d out of order", be_cand.tag));
        end else begin
          void'(started.pop_front());
        end
        if (!half_busy[be_half] || half_tag[be_half] != be_cand.tag) begin
          fail($sformatf("back end half %0d does not hold tag %0d", be_half, be_cand.tag));
        end
        if ((be_half ? desc1.tag : desc0.tag) != be_cand.tag) begin
          fail("descriptor of the half differs from be_cand");
        end
      end
      if (be_done) begin
        half_busy[back_half] <= 1'b0;
      end
    end
  end

  logic back_half;

  always @(posedge clk) begin
    if (be_start) begin
      back_half <= be_half;
    end
  end

  // RESULT PORT
  logic [63:0] held_data;
  logic        held_valid = 1'b0;
  logic        beat_one = 1'b0;
  logic [63:0] first_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (res_valid) begin
        fail("res_valid high in reset");
      end
      beat_one <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(res_valid && res_data == held_data)) begin
        fail("result beat changed before it was taken");
      end
      held_valid <= res_valid & ~res_ready;
      held_data <= res_data;
      if (res_valid && res_ready) begin
        if (!beat_one) begin
          first_beat <= res_data;
        end else begin
          check_result(first_beat, res_data);
        end
        beat_one <= ~beat_one;
      end
    end
  end

  task automatic check_result(input logic [63:0] beat0, input logic [63:0] beat1);
    expect_t     e;
    logic [63:0] want0;
    logic [63:0] want1;
    results_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result %h %h", beat0, beat1));
      return;
    end
    e = expected.pop_front();
    if (e.status) begin
      want0 = {2'b01, e.tag, e.accepted, e.lost_count, e.overflows, 6'd0};
      want1 = {e.lmax8, e.track_shift, ptr_window, ptr_valid, 55'd0};
    end else if (e.lost || e.bad) begin
      want0 = {2'b00, e.tag, 9'd0, 3'd0, e.sector, e.window, e.lost, e.bad, e.detect_only, 2'b00, e.occasions,
               24'd0};
      want1 = 64'd0;
    end else begin
      want0 = {2'b00, e.tag, 9'((e.tag * 7) % 336), e.tag[2:0] & {e.lmax8, 2'b11}, e.sector, e.window, 2'b00,
               e.detect_only, e.new_combination, e.half_frame, e.occasions, 24'd0};
      want1 = {e.tag, 16'h5a5a, 8'h3c, e.tag, 8'h0f, 16'(e.tag * 3 - 100)};
    end
    if (beat0 != want0 || beat1 != want1) begin
      fail($sformatf("result for tag %0d: got %h %h, expected %h %h", e.tag, beat0, beat1, want0, want1));
    end
  endtask

  // WRITE POINTER
  // The pointer fills a window at one word every four cycles, as the front end does.
  int  fill_left = 0;

  always @(negedge clk) begin
    if (fill_left > 0) begin
      fill_left--;
      if (fill_left % 4 == 0 && ptr_count != 10'd1023) begin
        ptr_count = ptr_count + 10'd1;
      end
    end
  end

  task automatic new_window(input int window, input logic complete);
    @(negedge clk);
    ptr_valid = 1'b1;
    ptr_window = 4'(window);
    ptr_count = complete ? 10'd1023 : 10'd0;
    fill_left = complete ? 0 : 4 * 1023 + 4;
  endtask

  task automatic wait_results(input int timeout);
    int guard;
    guard = 0;
    while ((expected.size() != 0 || res_valid) && guard < timeout) begin
      @(posedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // SEQUENCE
  logic [7:0] tag;
  logic [7:0] tag_read;
  int         credit_pulses;
  int         first_credit;

  initial begin
    wait_cycles(10);
    if (cand_credit !== 1'b0 || res_valid !== 1'b0 || frame_start !== 1'b0 || be_start !== 1'b0) begin
      fail("outputs not low in reset");
    end
    rst_pin = 1'b1;

    // steady state: a window filling, then back-to-back candidates
    new_window(3, 1'b0);
    candidate(3, 0, 1, 1'b1, 1'b1, 1'b0, 1'b0, tag);
    for (int i = 0; i < 7; i++) begin
      candidate(3, 40 * i, i % 3, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    end
    wait_results(20000);
    if (start_cycles.size() < 7) begin
      fail("too few frame starts");
    end
    for (int i = start_cycles.size() - 7; i < start_cycles.size(); i++) begin
      if (start_cycles[i] != FRAME_CYCLES) begin
        fail($sformatf("candidates %0d cycles apart", start_cycles[i]));
      end
    end
    $display("FIGURE cycles_per_candidate %0d", start_cycles[start_cycles.size() - 1]);

    // configuration, bad candidates, detect-only, no result, and a status read in the stream
    candidate(3, 100, 0, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    configure(1'b1, 3'd5);
    candidate(3, 101, 1, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    candidate(3, 459, 1, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    candidate(3, 200, 3, 1'b0, 1'b0, 1'b0, 1'b0, tag);
    candidate(3, 300, 2, 1'b0, 1'b0, 1'b1, 1'b0, tag);
    candidate(3, 301, 2, 1'b0, 1'b0, 1'b0, 1'b0, tag);
    candidate(3, 458, 2, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    status_read();
    wait_results(20000);

    // result port stalled: the FIFO fills, frames stop, then credits stop
    res_ready = 1'b0;
    for (int i = 0; i < 9; i++) begin
      candidate(3, 10 * i, 0, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    end
    wait_cycles(12 * FRAME_CYCLES);
    if (credits != 0) begin
      fail($sformatf("credits still returned with the result port stalled (%0d)", credits));
    end
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      res_ready = ($urandom_range(0, 3) != 0);
    end
    res_ready = 1'b1;
    wait_results(30000);

    // candidate for a window that is not current
    candidate(7, 10, 0, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    wait_results(5000);

    // lost candidates back to back into a stalled result port
    res_ready = 1'b0;
    for (int i = 0; i < 7; i++) begin
      candidate(8, i, 0, 1'b0, 1'b0, 1'b0, 1'b1, tag);
    end
    wait_cycles(200);
    res_ready = 1'b1;
    wait_results(5000);

    // window overwritten while the candidates wait for it
    new_window(4, 1'b0);
    wait_cycles(400);
    candidate(4, 458, 0, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    candidate(4, 10, 0, 1'b0, 1'b0, 1'b0, 1'b1, tag);
    wait_cycles(200);
    new_window(5, 1'b1);
    wait_results(10000);

    // window overwritten during the read of the first; the second is still queued
    candidate(5, 20, 1, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    candidate(5, 21, 1, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    @(posedge clk iff frame_start);
    wait_cycles(500);
    new_window(6, 1'b1);
    wait_results(10000);

    // front-end reset with one candidate reading and two queued
    candidate(6, 30, 2, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    candidate(6, 31, 2, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    candidate(6, 32, 2, 1'b0, 1'b0, 1'b0, 1'b1, tag);
    @(posedge clk iff frame_start);
    wait_cycles(200);
    fe_reset_seen = 1'b1;
    ptr_valid = 1'b0;
    wait_cycles(17);
    fe_reset_seen = 1'b0;
    wait_cycles(20);
    new_window(0, 1'b1);
    candidate(0, 33, 0, 1'b1, 1'b1, 1'b0, 1'b0, tag);
    wait_results(10000);

    // a packet beyond the four credits is dropped and counted
    new_window(2, 1'b0);
    for (int i = 0; i < 4; i++) begin
      candidate(2, 458, 0, 1'b0, 1'b1, 1'b0, 1'b1, tag);
    end
    if (credits != 0) begin
      fail($sformatf("searcher holds %0d credits with the FIFO full", credits));
    end
    send_raw({2'b00, 4'd2, 9'd5, 14'd0, 2'd0, 4'b0100, 1'b0, 5'd0, 8'hee});
    credits = credits + 1;
    overflow_model++;
    wait_cycles(100);
    new_window(3, 1'b1);
    wait_results(10000);
    status_read();
    wait_results(5000);

    // core reset in mid-traffic, four front-end cycles wide
    candidate(3, 40, 0, 1'b1, 1'b1, 1'b0, 1'b0, tag);
    candidate(3, 41, 0, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    candidate(3, 42, 0, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    @(posedge clk iff be_start);
    wait_cycles(300);
    rst_pin = 1'b0;
    wait_cycles(17);
    reset_scoreboard();
    ptr_valid = 1'b0;

    // a packet without a credit in the first cycle after the reset, and the four credits
    fork
      begin
        @(posedge rst_n);
        @(negedge clk);
        cand_data = {2'b00, 4'd3, 9'd6, 14'd0, 2'd0, 4'b0100, 1'b0, 5'd0, 8'hef};
        cand_valid = 1'b1;
        @(negedge clk);
        cand_valid = 1'b0;
        cand_data = 'x;
      end
    join_none
    overflow_model++;
    rst_pin = 1'b1;
    credit_pulses = 0;
    first_credit = -1;
    for (int i = 0; i < 12; i++) begin
      @(posedge clk);
      if (cand_credit) begin
        credit_pulses++;
        if (first_credit < 0) begin
          first_credit = i;
        end
      end
    end
    @(negedge clk);
    if (credit_pulses != 4 || first_credit > 3) begin
      fail($sformatf("%0d credits after reset, the first at edge %0d", credit_pulses, first_credit + 1));
    end
    credits = credits + 1;
    status_read();
    wait_results(5000);
    new_window(4, 1'b1);
    candidate(4, 43, 0, 1'b0, 1'b1, 1'b0, 1'b0, tag);
    wait_results(10000);
    wait_cycles(10);
    if (credits != 4) begin
      fail($sformatf("searcher holds %0d credits at the end, not 4", credits));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: control unit test, %0d errors", errors);
    end
    $display("PASS: control unit test, %0d results checked", results_seen);
    $finish;
  end

  initial begin
    #(400_000_000);
    $fatal(1, "FAIL: control unit test timed out");
  end

endmodule
