// Frame sequencer: candidate starts, tone-buffer halves, back-end dispatch and result assembly.
module ssbd_ctrl_sequencer
  import ssbd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fe_reset_seen,

  input  logic               ptr_valid,
  input  logic [3:0]         ptr_window,
  input  logic [9:0]         ptr_count,

  input  logic               head_valid,
  input  logic [1:0]         head_kind,
  input  cand_t              head_cand,
  input  logic               head_lost,
  input  logic               head_bad,
  output logic               pop,

  input  logic [15:0]        accepted_count,
  input  logic [15:0]        overflow_count,

  output logic               frame_start,
  output logic               frame_half,
  output cand_t              frame_cand,
  output cand_t              desc0,
  output cand_t              desc1,

  output logic               be_start,
  output logic               be_half,
  output logic               be_lost,
  output cand_t              be_cand,
  input  logic               be_done,
  input  logic [8:0]         be_nid1,
  input  logic [2:0]         be_ssb,
  input  logic [23:0]        be_sss_metric,
  input  logic [23:0]        be_dmrs_metric,
  input  logic signed [15:0] be_cfo,
  input  logic               be_new_combination,
  input  logic               be_dmrs_restart,
  input  logic [6:0]         be_occasions,

  input  logic [2:0]         result_count,
  output logic               result_write,
  output logic [63:0]        result_beat0,
  output logic [63:0]        result_beat1
);

  localparam logic [1:0] KIND_CANDIDATE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;

  localparam int RESULT_SLOTS = 4;
  localparam logic [10:0] LAST_CYCLE = 11'(FRAME_CYCLES - 1);
  localparam logic [10:0] LAST_SAMPLE_OFFSET = 11'(3 * SYMBOL_STRIDE + SYMBOL_SAMPLES - 1);

  // The window is watched for the whole read, whose last word is read in frame cycle 1,152, and
  // a few cycles more, by which time a write that could have reached it shows in the pointer.
  localparam logic [10:0] READ_CYCLES = 11'(FRAME_CYCLES + 6);

  // FRAME COUNTER
  logic [10:0] frame_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (frame_cycle == LAST_CYCLE) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  // HALF STATE
  // A half is owned from its frame start until the back end is done with its candidate.
  logic [1:0]  owned;
  logic [1:0]  reading;
  logic [1:0]  lost;
  logic [1:0]  dispatched;
  logic [10:0] read_left [2];
  cand_t       descriptor [2];
  logic        older;                 // the half started first, when both are owned
  logic        last_released;
  logic [1:0]  in_flight;
  logic [2:0]  queued;
  logic [2:0]  committed;

  assign desc0 = descriptor[0];
  assign desc1 = descriptor[1];
  assign in_flight = 2'(owned[0]) + 2'(owned[1]);
  // A result written in this cycle is not yet in the FIFO count, and its half may already be free.
  assign queued = result_count + 3'(result_write);
  assign committed = queued + 3'(in_flight);

  // START DECISION
  // A candidate starts only when its window holds every word of its four symbols, so the read
  // never waits for the front end.
  logic [9:0] last_word;
  logic       window_ready;
  logic       half_free;
  logic       start_half;
  logic       start;
  logic       head_candidate;
  logic       head_result_only;
  logic       retire;

  assign last_word = 10'((11'(head_cand.timing) + LAST_SAMPLE_OFFSET) >> 1);
  assign window_ready = ptr_valid & (ptr_window == head_cand.window) & (ptr_count > last_word);
  assign half_free = ~owned[0] | ~owned[1];
  assign start_half = owned[last_released] ? ~last_released : last_released;
  assign head_candidate = head_valid & (head_kind == KIND_CANDIDATE);
  assign head_result_only = head_valid & ((head_kind == KIND_STATUS) | (head_kind == KIND_CANDIDATE & (head_lost | head_bad)));

  assign start = (frame_cycle == LAST_CYCLE) & head_candidate & ~head_lost & ~head_bad & window_ready & half_free
                 & (committed < 3'(RESULT_SLOTS));

  // Results that need no back end wait until every earlier result is queued, to keep the order.
  assign retire = head_result_only & (owned == 2'b00) & (queued < 3'(RESULT_SLOTS));

  always_comb begin
    if (!head_valid) begin
      pop = 1'b0;
    end else if (head_kind == KIND_CANDIDATE) begin
      pop = start | retire;
    end else if (head_kind == KIND_STATUS) begin
      pop = retire;
    end else begin
      pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_half <= start_half;
      frame_cand <= head_cand;
    end
  end

  // BACK-END DISPATCH
  logic be_busy;
  logic oldest;
  logic dispatch;

  assign oldest = (owned == 2'b11) ? older : owned[1];
  assign dispatch = ~be_busy & owned[oldest] & ~reading[oldest] & ~dispatched[oldest];

  // HALF AND BACK-END REGISTERS
  logic done_half;

  assign done_half = be_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 2'b00;
      reading <= 2'b00;
      dispatched <= 2'b00;
      older <= 1'b0;
      last_released <= 1'b0;
      be_busy <= 1'b0;
      be_start <= 1'b0;
    end else begin
      be_start <= dispatch;
      if (dispatch) begin
        be_busy <= 1'b1;
      end else if (be_done) begin
        be_busy <= 1'b0;
      end
      if (be_done) begin
        last_released <= done_half;
      end
      if (start) begin
        older <= owned[~start_half] ? ~start_half : start_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (start && start_half == 1'(h)) begin
          owned[h] <= 1'b1;
          reading[h] <= 1'b1;
          dispatched[h] <= 1'b0;
        end else begin
          if (be_done && done_half == 1'(h)) begin
            owned[h] <= 1'b0;
          end
          if (read_left[h] == 11'd1) begin
            reading[h] <= 1'b0;
          end
          if (dispatch && oldest == 1'(h)) begin
            dispatched[h] <= 1'b1;
          end
        end
      end
    end
  end

  // A candidate whose window changes during its read is processed without write-back.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (start && start_half == 1'(h)) begin
        descriptor[h] <= head_cand;
        lost[h] <= 1'b0;
        read_left[h] <= READ_CYCLES;
      end else begin
        if (reading[h]) begin
          read_left[h] <= read_left[h] - 1'b1;
          lost[h] <= lost[h] | fe_reset_seen | ~ptr_valid | (ptr_window != descriptor[h].window);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      be_half <= oldest;
      be_lost <= lost[oldest];
      be_cand <= descriptor[oldest];
    end
  end

  // RESULTS
  logic [6:0]  occasions;        // occasions of the track after the last candidate that wrote it
  logic [15:0] lost_count;
  cand_t       done_cand;
  logic        done_lost;
  logic        done_result;
  logic [2:0]  done_ssb;

  assign done_cand = descriptor[done_half];
  assign done_lost = lost[done_half];
  assign done_result = done_lost | done_cand.want_result | done_cand.detect_only;
  assign done_ssb = be_ssb & {done_cand.lmax8, 2'b11};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasions <= 7'd0;
      lost_count <= 16'd0;
    end else begin
      if (be_done && !done_lost && !done_cand.detect_only) begin
        occasions <= be_occasions;
      end
      if ((be_done && done_lost) || (retire && head_kind == KIND_CANDIDATE && !head_bad)) begin
        lost_count <= lost_count + 1'b1;
      end
    end
  end

  // Only one of the two writes can happen in a cycle, since retiring needs every half free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 1'b0;
    end else begin
      result_write <= (be_done & done_result) | retire;
    end
  end

  always_ff @(posedge clk) begin
    if (be_done) begin
      if (done_lost) begin
        result_beat0 <= {RES_CANDIDATE, done_cand.tag, 9'd0, 3'd0, done_cand.sector, done_cand.window,
                         1'b1, 1'b0, done_cand.detect_only, 1'b0, 1'b0, occasions, 24'd0};
        result_beat1 <= 64'd0;
      end else begin
        result_beat0 <= {RES_CANDIDATE, done_cand.tag, be_nid1, done_ssb, done_cand.sector, done_cand.window,
                         1'b0, 1'b0, done_cand.detect_only, be_new_combination, be_dmrs_restart, be_occasions,
                         24'd0};
        result_beat1 <= {be_sss_metric, be_dmrs_metric, be_cfo};
      end
    end else if (head_kind == KIND_STATUS) begin
      result_beat0 <= {RES_STATUS, head_cand.tag, accepted_count, lost_count, overflow_count, 6'd0};
      result_beat1 <= {head_cand.lmax8, head_cand.track_shift, ptr_window, ptr_valid, 55'd0};
    end else begin
      result_beat0 <= {RES_CANDIDATE, head_cand.tag, 9'd0, 3'd0, head_cand.sector, head_cand.window,
                       ~head_bad, head_bad, head_cand.detect_only, 1'b0, 1'b0, occasions, 24'd0};
      result_beat1 <= 64'd0;
    end
  end

  one_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(be_done && retire));
  done_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) be_done |-> be_busy);

endmodule
