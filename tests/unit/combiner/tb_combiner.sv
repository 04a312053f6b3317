// Unit testbench of the combiner against vectors from the bit-accurate model.
`timescale 1ns / 1ps

module tb_combiner;
  import ssbd_pkg::*;

  localparam int CORRELATORS = DMRS_CORRELATORS_DEFAULT;
  localparam int MAX_CANDIDATES = 32;
  localparam int HEADER_WORDS = 32;

  // HEADER FIELDS
  localparam int LOST = 0;
  localparam int HALF = 1;
  localparam int ABORT = 2;
  localparam int PRELOAD = 3;
  localparam int SSS_READY = 4;
  localparam int PBCH_READY = 5;
  localparam int SSS_LATENCY = 6;
  localparam int DMRS_LATENCY = 7;
  localparam int CAND = 8;
  localparam int SSS_NID1 = 9;
  localparam int SSS_METRIC = 10;
  localparam int SSS_PEAK_RE = 11;
  localparam int SSS_PEAK_IM = 12;
  localparam int SWEEPS = 13;
  localparam int SWEEP_HYP = 14;
  localparam int SWEEP_METRIC = 15;
  localparam int SWEEP_NID = 16;
  localparam int SWEEP_BASE = 17;
  localparam int SWEEP_COUNT = 18;
  localparam int SWEEP_FIRST = 19;
  localparam int EXP_NID1 = 20;
  localparam int EXP_SSB = 21;
  localparam int EXP_SSS_METRIC = 22;
  localparam int EXP_DMRS_METRIC = 23;
  localparam int EXP_CFO = 24;
  localparam int EXP_NEW = 25;
  localparam int EXP_RESTART = 26;
  localparam int EXP_OCCASIONS = 27;

  logic [63:0] header_mem [MAX_CANDIDATES * HEADER_WORDS];
  logic [63:0] tones_mem [MAX_CANDIDATES * 256];
  logic [63:0] sss_mem [MAX_CANDIDATES * 384];
  logic [63:0] dmrs_mem [MAX_CANDIDATES * 288];
  logic [63:0] acc_mem [MAX_CANDIDATES * 512];
  logic [63:0] preload_mem [MAX_CANDIDATES * 512];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic               be_start;
  logic               be_half;
  logic               be_lost;
  cand_t              be_cand;
  logic               be_done;
  logic [8:0]         be_nid1;
  logic [2:0]         be_ssb;
  logic [23:0]        be_sss_metric;
  logic [23:0]        be_dmrs_metric;
  logic signed [15:0] be_cfo;
  logic               be_new_combination;
  logic               be_dmrs_restart;
  logic [6:0]         be_occasions;
  logic [1:0]         sss_ready;
  logic [1:0]         pbch_ready;
  logic [1:0]         half_release;
  logic               tb_rd_en;
  logic               tb_rd_half;
  logic               tb_rd_bank;
  logic [6:0]         tb_rd_addr;
  logic [63:0]        tb_rd_data;
  logic               sss_valid;
  logic               sss_first;
  logic               sss_last;
  logic [1:0]         sss_pass;
  logic [1:0]         sss_sector;
  logic signed [20:0] sss_re;
  logic signed [20:0] sss_im;
  logic               sss_done;
  logic [8:0]         sss_nid1;
  logic [23:0]        sss_metric;
  logic signed [15:0] sss_peak_re;
  logic signed [15:0] sss_peak_im;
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

  ssbd_combiner #(
    .DMRS_CORRELATORS (CORRELATORS)
  ) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .be_occasions       (be_occasions),
    .sss_ready          (sss_ready),
    .pbch_ready         (pbch_ready),
    .half_release       (half_release),
    .tb_rd_en           (tb_rd_en),
    .tb_rd_half         (tb_rd_half),
    .tb_rd_bank         (tb_rd_bank),
    .tb_rd_addr         (tb_rd_addr),
    .tb_rd_data         (tb_rd_data),
    .sss_valid          (sss_valid),
    .sss_first          (sss_first),
    .sss_last           (sss_last),
    .sss_pass           (sss_pass),
    .sss_sector         (sss_sector),
    .sss_re             (sss_re),
    .sss_im             (sss_im),
    .sss_done           (sss_done),
    .sss_nid1           (sss_nid1),
    .sss_metric         (sss_metric),
    .sss_peak_re        (sss_peak_re),
    .sss_peak_im        (sss_peak_im),
    .dmrs_start         (dmrs_start),
    .dmrs_nid           (dmrs_nid),
    .dmrs_hyp_base      (dmrs_hyp_base),
    .dmrs_hyp_count     (dmrs_hyp_count),
    .dmrs_first_sweep   (dmrs_first_sweep),
    .dmrs_valid         (dmrs_valid),
    .dmrs_index         (dmrs_index),
    .dmrs_re            (dmrs_re),
    .dmrs_im            (dmrs_im),
    .dmrs_done          (dmrs_done),
    .dmrs_hyp           (dmrs_hyp),
    .dmrs_metric        (dmrs_metric),
    .busy               (busy)
  );

  // BOOKKEEPING
  int errors = 0;
  int candidate = 0;
  int candidates = 0;
  int cycle = 0;
  int start_cycle = 0;
  int sss_beat = 0;
  int dmrs_beat = 0;
  int sweep = 0;
  int reads_checked = 0;
  int max_cycles = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] head(input int field);
    return header_mem[candidate * HEADER_WORDS + field];
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR candidate %0d cycle %0d: %s", candidate, cycle, what);
    end
  endtask

  // TONE BUFFER
  // Data is valid in the second cycle after the read and holds until the next read's data.
  logic [63:0] tone_buffer [2][256];
  logic        read_pending;
  logic [8:0]  read_word;
  logic        read_half;

  always @(posedge clk) begin
    read_pending <= tb_rd_en;
    read_word <= {tb_rd_bank, 8'(tb_rd_addr)};
    read_half <= tb_rd_half;
    if (read_pending) begin
      tb_rd_data <= tone_buffer[read_half][{read_word[8], read_word[6:0]}];
    end
    if (tb_rd_en && rst_n) begin
      reads_checked++;
      if (!(tb_rd_bank ? pbch_ready[tb_rd_half] : sss_ready[tb_rd_half])) begin
        fail("tone-buffer read before its ready flag");
      end
      if (tb_rd_bank && ((tb_rd_addr[5:0] < 6'd8 || tb_rd_addr[5:0] > 6'd55) && !tb_rd_addr[6])) begin
        fail("read of an unwritten symbol-2 word");
      end
    end
  end

  // DETECTOR STREAMS
  logic [63:0] expect_word;
  logic [7:0]  sss_wait;
  logic [7:0]  dmrs_wait;
  logic        sss_answer_due;
  logic        dmrs_answer_due;

  always @(posedge clk) begin
    sss_done <= 1'b0;
    dmrs_done <= 1'b0;
    if (checking && rst_n) begin
      if (sss_valid) begin
        expect_word = sss_mem[candidate * 384 + sss_beat];
        if (sss_beat >= 384) begin
          fail("SSS beat beyond three passes");
        end else if (sss_re !== expect_word[41:21] || sss_im !== expect_word[20:0] ||
                     sss_pass !== expect_word[43:42] || sss_last !== expect_word[44] ||
                     sss_first !== expect_word[45] || sss_sector !== head(CAND)[9:8]) begin
          fail($sformatf("SSS beat %0d: got pass %0d first %0d last %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                         sss_beat, sss_pass, sss_first, sss_last, sss_re, sss_im, expect_word[43:42],
                         expect_word[45], expect_word[44],
                         $signed(expect_word[41:21]), $signed(expect_word[20:0])));
        end
        sss_beat <= sss_beat + 1;
        if (sss_beat == 383) begin
          sss_answer_due <= 1'b1;
          sss_wait <= 8'(head(SSS_LATENCY));
        end
      end
      if (sss_answer_due) begin
        if (sss_wait == 0) begin
          sss_answer_due <= 1'b0;
          sss_done <= 1'b1;
          sss_nid1 <= 9'(head(SSS_NID1));
          sss_metric <= 24'(head(SSS_METRIC));
          sss_peak_re <= 16'(head(SSS_PEAK_RE));
          sss_peak_im <= 16'(head(SSS_PEAK_IM));
        end else begin
          sss_wait <= sss_wait - 8'd1;
        end
      end

      if (dmrs_start) begin
        if (sweep >= int'(head(SWEEPS))) begin
          fail("DMRS sweep beyond the expected count");
        end else if (dmrs_nid !== 10'(head(SWEEP_NID)) ||
                     dmrs_hyp_base !== 3'(head(SWEEP_BASE) >> (8 * sweep)) ||
                     dmrs_hyp_count !== 4'(head(SWEEP_COUNT) >> (8 * sweep)) ||
                     dmrs_first_sweep !== 1'(head(SWEEP_FIRST) >> (8 * sweep))) begin
          fail($sformatf("DMRS sweep %0d: nid %0d base %0d count %0d first %0d", sweep, dmrs_nid,
                         dmrs_hyp_base, dmrs_hyp_count, dmrs_first_sweep));
        end
      end
      if (dmrs_valid) begin
        expect_word = dmrs_mem[candidate * 288 + sweep * 144 + dmrs_beat];
        if (dmrs_re !== expect_word[31:16] || dmrs_im !== expect_word[15:0] ||
            dmrs_index !== expect_word[39:32]) begin
          fail($sformatf("DMRS sweep %0d beat %0d: got %0d %0d %0d, expected %0d %0d %0d", sweep,
                         dmrs_beat, dmrs_index, dmrs_re, dmrs_im, expect_word[39:32],
                         $signed(expect_word[31:16]), $signed(expect_word[15:0])));
        end
        dmrs_beat <= dmrs_beat + 1;
        if (dmrs_index == 8'd143) begin
          dmrs_answer_due <= 1'b1;
          dmrs_wait <= 8'(head(DMRS_LATENCY));
        end
      end
      if (dmrs_answer_due) begin
        if (dmrs_wait == 0) begin
          dmrs_answer_due <= 1'b0;
          dmrs_done <= 1'b1;
          dmrs_hyp <= 3'(head(SWEEP_HYP) >> (8 * sweep));
          dmrs_metric <= 24'(head(SWEEP_METRIC) >> (24 * sweep));
          sweep <= sweep + 1;
          dmrs_beat <= 0;
        end else begin
          dmrs_wait <= dmrs_wait - 8'd1;
        end
      end
    end
  end

  // READY FLAGS
  // The flags of a candidate's half are armed by be_start and cleared by half_release.
  int sss_ready_at;
  int pbch_ready_at;
  logic half_now;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (be_start) begin
      armed <= 1'b1;
    end else if (|half_release) begin
      armed <= 1'b0;
    end
    if (armed && !(|half_release)) begin
      if (cycle >= sss_ready_at) begin
        sss_ready[half_now] <= 1'b1;
      end
      if (cycle >= pbch_ready_at) begin
        pbch_ready[half_now] <= 1'b1;
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (half_release[h]) begin
        sss_ready[h] <= 1'b0;
        pbch_ready[h] <= 1'b0;
      end
    end
  end

  // ACCUMULATOR BANKS
  task automatic check_banks();
    logic [63:0] got;
    logic [63:0] want;
    int words [4] = '{127, 60, 24, 60};
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < words[b]; i++) begin
        want = acc_mem[candidate * 512 + b * 128 + i];
        case (b)
          0: got = u_dut.acc_ram0.u_macro.mem[i];
          1: got = u_dut.acc_ram1.u_macro.mem[i];
          2: got = u_dut.acc_ram2.u_macro.mem[i];
          default: got = u_dut.acc_ram3.u_macro.mem[i];
        endcase
        if (got[47:0] !== want[47:0]) begin
          fail($sformatf("bank %0d word %0d: got %h, expected %h", b, i, got[47:0], want[47:0]));
        end
      end
    end
  endtask

  task automatic preload_banks();
    for (int i = 0; i < 128; i++) begin
      u_dut.acc_ram0.u_macro.mem[i] = preload_mem[candidate * 512 + i];
      u_dut.acc_ram1.u_macro.mem[i] = preload_mem[candidate * 512 + 128 + i];
      u_dut.acc_ram2.u_macro.mem[i] = preload_mem[candidate * 512 + 256 + i];
      u_dut.acc_ram3.u_macro.mem[i] = preload_mem[candidate * 512 + 384 + i];
    end
  endtask

  // SEQUENCE
  string cases;
  int    count_file;
  int    abort_at;
  int    done_at;
  logic  released;
  logic  release_reset = 1'b0;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_combiner/dmrs8";
    end
    $readmemh({cases, "/header.hex"}, header_mem);
    $readmemh({cases, "/tones.hex"}, tones_mem);
    $readmemh({cases, "/sss.hex"}, sss_mem);
    $readmemh({cases, "/dmrs.hex"}, dmrs_mem);
    $readmemh({cases, "/acc.hex"}, acc_mem);
    $readmemh({cases, "/preload.hex"}, preload_mem);
    count_file = $fopen({cases, "/count.txt"}, "r");
    if (count_file == 0 || $fscanf(count_file, "%d", candidates) != 1) begin
      $display("BENCH FAIL: no vectors in %s", cases);
      $fatal(1, "no vectors");
    end

    be_start = 1'b0;
    be_half = 1'b0;
    be_lost = 1'b0;
    be_cand = '0;
    sss_ready = 2'b00;
    pbch_ready = 2'b00;
    sss_answer_due = 1'b0;
    dmrs_answer_due = 1'b0;
    sss_ready_at = 1 << 30;
    pbch_ready_at = 1 << 30;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (candidate = 0; candidate < candidates; candidate++) begin
      half_now = head(HALF)[0];
      for (int i = 0; i < 256; i++) begin
        tone_buffer[half_now][i] = tones_mem[candidate * 256 + i];
      end
      if (head(PRELOAD)[0]) begin
        preload_banks();
      end
      sss_beat = 0;
      dmrs_beat = 0;
      sweep = 0;
      released = 1'b0;
      abort_at = int'(head(ABORT));

      @(posedge clk);
      start_cycle = cycle;
      sss_ready_at = cycle + int'(head(SSS_READY));
      pbch_ready_at = cycle + int'(head(PBCH_READY));
      checking <= 1'b1;
      if (release_reset) begin
        rst_n <= 1'b1;
        release_reset = 1'b0;
      end
      be_start <= 1'b1;
      be_half <= half_now;
      be_lost <= head(LOST)[0];
      be_cand <= cand_t'(head(CAND)[44:0]);
      @(posedge clk);
      be_start <= 1'b0;
      be_cand <= '0;

      if (abort_at != 0) begin
        // reset in mid-combine: the next candidate must start a new combination
        // and is started in the first cycle after rst_n rises.
        repeat (abort_at) @(posedge clk);
        rst_n <= 1'b0;
        checking <= 1'b0;
        repeat (4) @(posedge clk);
        sss_ready <= 2'b00;
        pbch_ready <= 2'b00;
        sss_answer_due <= 1'b0;
        dmrs_answer_due <= 1'b0;
        @(posedge clk);
        if (busy !== 1'b0 || be_done !== 1'b0 || half_release !== 2'b00 || tb_rd_en !== 1'b0 ||
            sss_valid !== 1'b0 || dmrs_valid !== 1'b0 || dmrs_start !== 1'b0) begin
          fail("control output active or unknown in reset");
        end
        release_reset = 1'b1;
        continue;
      end

      while (be_done !== 1'b1) begin
        @(posedge clk);
        if (busy !== 1'b1) begin
          fail("busy low before be_done");
        end
        if (cycle - start_cycle > 4000) begin
          fail("no be_done");
          $display("BENCH FAIL: candidate %0d stuck", candidate);
          $fatal(1, "no be_done");
        end
      end
      done_at = cycle - start_cycle;
      // back-end time, counted on candidates whose tone buffer is ready at be_start
      if (head(SSS_READY) == 0 && head(PBCH_READY) == 0 && done_at > max_cycles) begin
        max_cycles = done_at;
      end

      if (half_release !== (half_now ? 2'b10 : 2'b01)) begin
        fail($sformatf("half_release %b with be_done", half_release));
      end
      if (be_nid1 !== 9'(head(EXP_NID1)) || be_ssb !== 3'(head(EXP_SSB)) ||
          be_sss_metric !== 24'(head(EXP_SSS_METRIC)) ||
          be_dmrs_metric !== 24'(head(EXP_DMRS_METRIC)) || be_cfo !== 16'(head(EXP_CFO)) ||
          be_new_combination !== head(EXP_NEW)[0] || be_dmrs_restart !== head(EXP_RESTART)[0] ||
          be_occasions !== 7'(head(EXP_OCCASIONS))) begin
        fail($sformatf("result nid1 %0d ssb %0d metrics %0d %0d cfo %0d new %0d restart %0d occasions %0d; expected %0d %0d %0d %0d %0d %0d %0d %0d",
                       be_nid1, be_ssb, be_sss_metric, be_dmrs_metric, be_cfo, be_new_combination,
                       be_dmrs_restart, be_occasions, head(EXP_NID1), head(EXP_SSB),
                       head(EXP_SSS_METRIC), head(EXP_DMRS_METRIC),
                       $signed(16'(head(EXP_CFO))), head(EXP_NEW), head(EXP_RESTART),
                       head(EXP_OCCASIONS)));
      end
      if (sss_beat != 384) begin
        fail($sformatf("%0d SSS beats", sss_beat));
      end
      if (sweep != int'(head(SWEEPS))) begin
        fail($sformatf("%0d DMRS sweeps", sweep));
      end
      @(posedge clk);
      checking <= 1'b0;
      @(posedge clk);
      if (busy !== 1'b0 || half_release !== 2'b00 || be_done !== 1'b0) begin
        fail("busy, be_done or half_release still high after be_done");
      end
      check_banks();
      $display("candidate %0d done in %0d cycles", candidate, done_at);
      repeat (3) @(posedge clk);
    end

    $display("FIGURE combiner_back_end_cycles %0d", max_cycles);
    $display("%0d tone-buffer reads checked", reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "combiner bench failed");
    end
  end

endmodule
