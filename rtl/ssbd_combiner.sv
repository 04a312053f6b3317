// Cross-occasion combiner, residual-CFO tracker and back-end sequencer.
module ssbd_combiner
  import ssbd_pkg::*;
#(
  parameter int DMRS_CORRELATORS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               be_start,
  input  logic               be_half,
  input  logic               be_lost,
  input  cand_t              be_cand,
  output logic               be_done,
  output logic [8:0]         be_nid1,
  output logic [2:0]         be_ssb,
  output logic [23:0]        be_sss_metric,
  output logic [23:0]        be_dmrs_metric,
  output logic signed [15:0] be_cfo,
  output logic               be_new_combination,
  output logic               be_dmrs_restart,
  output logic [6:0]         be_occasions,

  input  logic [1:0]         sss_ready,
  input  logic [1:0]         pbch_ready,
  output logic [1:0]         half_release,

  output logic               tb_rd_en,
  output logic               tb_rd_half,
  output logic               tb_rd_bank,
  output logic [6:0]         tb_rd_addr,
  input  logic [63:0]        tb_rd_data,

  output logic               sss_valid,
  output logic               sss_first,
  output logic               sss_last,
  output logic [1:0]         sss_pass,
  output logic [1:0]         sss_sector,
  output logic signed [20:0] sss_re,
  output logic signed [20:0] sss_im,
  input  logic               sss_done,
  input  logic [8:0]         sss_nid1,
  input  logic [23:0]        sss_metric,
  input  logic signed [15:0] sss_peak_re,
  input  logic signed [15:0] sss_peak_im,

  output logic               dmrs_start,
  output logic [9:0]         dmrs_nid,
  output logic [2:0]         dmrs_hyp_base,
  output logic [3:0]         dmrs_hyp_count,
  output logic               dmrs_first_sweep,
  output logic               dmrs_valid,
  output logic [7:0]         dmrs_index,
  output logic signed [15:0] dmrs_re,
  output logic signed [15:0] dmrs_im,
  input  logic               dmrs_done,
  input  logic [2:0]         dmrs_hyp,
  input  logic [23:0]        dmrs_metric,

  output logic               busy
);

  localparam logic TWO_SWEEPS = DMRS_CORRELATORS < 8;

  typedef enum logic [3:0] {
    IDLE,
    SSS_PHASOR,
    SSS_PHASOR_WAIT,
    SSS_WAIT_READY,
    SSS_STREAM,
    SSS_DECISION,
    MEASURE_ANGLE,
    MEASURE_UPDATE,
    DMRS_PHASOR,
    DMRS_PHASOR_WAIT,
    DMRS_WAIT_READY,
    DMRS_STREAM,
    DMRS_DECISION,
    FINISH
  } state_t;

  state_t state;

  // CANDIDATE
  logic        half;
  logic        lost;
  logic        scratch;
  logic [1:0]  sector;
  logic        lmax8;
  logic        half_frame;
  logic        sss_restart;
  logic        dmrs_restart;

  always_ff @(posedge clk) begin
    if (state == IDLE && be_start) begin
      half <= be_half;
      lost <= be_lost;
      scratch <= be_lost || be_cand.detect_only;
      sector <= be_cand.sector;
      lmax8 <= be_cand.lmax8;
      half_frame <= be_cand.half_frame;
    end
  end

  assign sss_sector = sector;

  // STEP COUNTERS
  logic [6:0] step;
  logic [1:0] pass;
  logic [7:0] tone_m;          // DMRS tone m
  logic [7:0] subcarrier;
  logic [5:0] word;
  logic [1:0] symbol;
  logic       sweep;
  logic       last_sweep;
  logic [6:0] order_tone;
  logic       order_pad;
  logic [7:0] group_offset;
  logic       sss_final_step;
  logic       dmrs_final_step;

  ssbd_sss_order u_order (
    .step (step),
    .tone (order_tone),
    .pad  (order_pad)
  );

  assign sss_final_step = (pass == 2'd2) && (step == 7'd127);
  assign dmrs_final_step = (tone_m == 8'd143);
  assign last_sweep = !(TWO_SWEEPS && lmax8) || sweep;
  assign group_offset = subcarrier + 8'd8;

  // SEQUENCER
  logic        sss_done_seen;
  logic        dmrs_done_seen;
  logic [8:0]  nid1;
  logic [9:0]  nid;
  logic [23:0] sss_metric_held;
  logic signed [15:0] peak_re;
  logic signed [15:0] peak_im;
  logic [2:0]  hyp;
  logic [23:0] dmrs_metric_held;
  logic        pair_start;
  logic        pair_done;
  logic        vector_start;
  logic        vector_done;
  logic signed [17:0] vector_angle;
  logic        measure_start;
  logic        measure_done;
  logic        decide;
  logic        commit;
  logic        begin_candidate;
  logic [1:0]  phasor_bank;
  logic        phasor_we;
  logic        chain_start;
  logic [3:0]  phasor_ready;
  logic        finish;

  assign begin_candidate = (state == IDLE) && be_start;
  assign pair_start = (state == SSS_PHASOR) || (state == DMRS_PHASOR) || chain_start;
  assign phasor_we = pair_done;
  assign vector_start = (state == SSS_DECISION) && sss_done_seen;
  assign measure_start = (state == MEASURE_ANGLE) && vector_done;
  assign decide = measure_start;
  assign finish = (state == FINISH);
  assign commit = finish && !scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sss_done_seen <= 1'b0;
      dmrs_done_seen <= 1'b0;
    end else begin
      if (sss_done) begin
        sss_done_seen <= 1'b1;
      end else if (vector_start) begin
        sss_done_seen <= 1'b0;
      end
      if (dmrs_done) begin
        dmrs_done_seen <= 1'b1;
      end else if (state == DMRS_DECISION) begin
        dmrs_done_seen <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (be_start) begin
            state <= SSS_PHASOR;
          end
        end
        SSS_PHASOR: begin
          state <= SSS_PHASOR_WAIT;
        end
        SSS_PHASOR_WAIT: begin
          if (pair_done) begin
            state <= SSS_WAIT_READY;
          end
        end
        SSS_WAIT_READY: begin
          if (sss_ready[half]) begin
            state <= SSS_STREAM;
          end
        end
        SSS_STREAM: begin
          if (sss_final_step) begin
            state <= SSS_DECISION;
          end
        end
        SSS_DECISION: begin
          if (sss_done_seen) begin
            state <= MEASURE_ANGLE;
          end
        end
        MEASURE_ANGLE: begin
          if (vector_done) begin
            state <= MEASURE_UPDATE;
          end
        end
        MEASURE_UPDATE: begin
          if (measure_done) begin
            state <= DMRS_PHASOR;
          end
        end
        DMRS_PHASOR: begin
          state <= DMRS_PHASOR_WAIT;
        end
        DMRS_PHASOR_WAIT: begin
          if (pair_done) begin
            state <= DMRS_WAIT_READY;
          end
        end
        DMRS_WAIT_READY: begin
          if (pbch_ready[half]) begin
            state <= DMRS_STREAM;
          end
        end
        DMRS_STREAM: begin
          if (dmrs_final_step) begin
            state <= DMRS_DECISION;
          end
        end
        DMRS_DECISION: begin
          if (dmrs_done_seen) begin
            state <= last_sweep ? FINISH : DMRS_STREAM;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Phasor bank 0 is the SSS bank; banks 1 to 3 follow the DMRS symbols.
  // The DMRS stream starts once bank 1 is written. Banks 2 and 3 follow during the stream, 32 cycles
  // each, and are written before tones 60 and 84 reach the rotate stage.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      phasor_bank <= 2'd0;
    end else if (state == MEASURE_UPDATE) begin
      phasor_bank <= 2'd1;
    end else if (pair_done && phasor_bank != 2'd0) begin
      phasor_bank <= phasor_bank + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_start <= 1'b0;
    end else begin
      chain_start <= pair_done && (phasor_bank == 2'd1 || phasor_bank == 2'd2);
    end
  end

  // Step counters
  always_ff @(posedge clk) begin
    if (state == SSS_WAIT_READY) begin
      step <= 7'd0;
      pass <= 2'd0;
    end else if (state == SSS_STREAM) begin
      step <= step + 7'd1;
      if (step == 7'd127) begin
        pass <= pass + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DMRS_WAIT_READY || state == DMRS_DECISION) begin
      tone_m <= 8'd0;
      word <= 6'd0;
      symbol <= 2'd1;
      subcarrier <= {6'd0, nid[1:0]};
    end else if (state == DMRS_STREAM) begin
      tone_m <= tone_m + 8'd1;
      if (tone_m == 8'd59 || tone_m == 8'd83) begin
        symbol <= symbol + 2'd1;
        word <= 6'd0;
        subcarrier <= {6'd0, nid[1:0]};
      end else if (tone_m == 8'd71) begin
        word <= word + 6'd1;
        subcarrier <= {6'd48, nid[1:0]};
      end else begin
        word <= word + 6'd1;
        subcarrier <= subcarrier + 8'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b0;
    end else if (state == SSS_DECISION) begin
      sweep <= 1'b0;
    end else if (state == DMRS_DECISION && dmrs_done_seen) begin
      sweep <= 1'b1;
    end
  end

  // STEP ISSUE
  // Each step reads the tone buffer here and the accumulator bank one cycle later.
  logic       step_valid;
  logic       step_dmrs;
  logic [1:0] step_bank;
  logic [6:0] step_addr;
  logic [1:0] step_lane;
  logic       step_pad;
  logic       step_fresh;
  logic       step_write;
  logic       step_first;
  logic       step_last;
  logic [1:0] step_pass;
  logic [7:0] step_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      tb_rd_en <= 1'b0;
    end else begin
      step_valid <= (state == SSS_STREAM) || (state == DMRS_STREAM);
      tb_rd_en <= (state == DMRS_STREAM) || ((state == SSS_STREAM) && !order_pad);
    end
  end

  always_ff @(posedge clk) begin
    tb_rd_half <= half;
    if (state == DMRS_STREAM) begin
      step_dmrs <= 1'b1;
      step_bank <= symbol;
      step_addr <= {1'b0, word};
      step_lane <= group_offset[7:6];
      step_pad <= 1'b0;
      step_fresh <= dmrs_restart;
      step_write <= last_sweep && !scratch;
      tb_rd_bank <= (symbol != 2'd1);
      tb_rd_addr <= {symbol != 2'd2, group_offset[5:0]};
    end else begin
      step_dmrs <= 1'b0;
      step_bank <= 2'd0;
      step_addr <= order_tone;
      step_lane <= {1'b0, order_tone[6]};
      step_pad <= order_pad;
      step_fresh <= sss_restart;
      step_write <= (pass == 2'd2) && !scratch;
      tb_rd_bank <= 1'b0;
      tb_rd_addr <= {1'b0, order_tone[5:0]};
    end
    step_first <= (step == 7'd0);
    step_last <= (step == 7'd127);
    step_pass <= pass;
    step_index <= tone_m;
  end

  // DECISIONS
  always_ff @(posedge clk) begin
    if (sss_done && state == SSS_DECISION) begin
      nid1 <= sss_nid1;
      nid <= 10'(sss_nid1) * 10'd3 + 10'(sector);
      sss_metric_held <= sss_metric;
      peak_re <= sss_peak_re;
      peak_im <= sss_peak_im;
    end
    if (dmrs_done) begin
      hyp <= dmrs_hyp;
      dmrs_metric_held <= dmrs_metric;
    end
  end

  // DMRS SWEEP REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_start <= 1'b0;
    end else begin
      dmrs_start <= (state == DMRS_WAIT_READY && pbch_ready[half]) ||
                    (state == DMRS_DECISION && dmrs_done_seen && !last_sweep);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DMRS_WAIT_READY) begin
      dmrs_nid <= nid;
      dmrs_first_sweep <= 1'b1;
      if (!lmax8) begin
        dmrs_hyp_base <= {half_frame, 2'b00};
        dmrs_hyp_count <= 4'd4;
      end else begin
        dmrs_hyp_base <= 3'd0;
        dmrs_hyp_count <= TWO_SWEEPS ? 4'd4 : 4'd8;
      end
    end else if (state == DMRS_DECISION && dmrs_done_seen) begin
      dmrs_first_sweep <= 1'b0;
      dmrs_hyp_base <= 3'd4;
    end
  end

  // RESULT
  logic signed [15:0] cfo_residual;
  logic [6:0]         occasions_next;
  logic [6:0]         occasions;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_done <= 1'b0;
      half_release <= 2'b00;
    end else begin
      be_done <= finish;
      half_release <= finish ? (half ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      be_nid1 <= lost ? 9'd0 : nid1;
      be_ssb <= lost ? 3'd0 : (lmax8 ? hyp : {1'b0, hyp[1:0]});
      be_sss_metric <= lost ? 24'd0 : sss_metric_held;
      be_dmrs_metric <= lost ? 24'd0 : dmrs_metric_held;
      be_cfo <= lost ? 16'sd0 : cfo_residual;
      be_new_combination <= !lost && sss_restart;
      be_dmrs_restart <= !lost && dmrs_restart;
      be_occasions <= lost ? occasions : (scratch ? 7'd1 : occasions_next);
    end
  end

  assign busy = (state != IDLE) || be_done || (|half_release);

  // PHASOR ORDER
  always_ff @(posedge clk) begin
    if (!rst_n || begin_candidate) begin
      phasor_ready <= 4'd0;
    end else if (phasor_we) begin
      phasor_ready[phasor_bank] <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !((state == DMRS_STREAM) && !phasor_ready[symbol]))
    else $error("DMRS step issued before its phasor bank was written");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !((state == SSS_STREAM) && !phasor_ready[0]))
    else $error("SSS step issued before its phasor bank was written");

  // TRACKER AND PHASORS
  logic signed [23:0] delta_old;
  logic signed [23:0] delta_tone;
  logic signed [13:0] old_cos;
  logic signed [13:0] old_sin;
  logic signed [13:0] tone_cos;
  logic signed [13:0] tone_sin;

  ssbd_combiner_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .begin_candidate (begin_candidate),
    .scratch         (be_lost || be_cand.detect_only),
    .new_combination (be_cand.new_combination),
    .cfo             (be_cand.cfo),
    .track_shift     (be_cand.track_shift),
    .half_frame      (be_cand.half_frame),
    .sss_restart     (sss_restart),
    .dmrs_phase      (phasor_bank != 2'd0),
    .delta_old       (delta_old),
    .delta_tone      (delta_tone),
    .measure_start   (measure_start),
    .measure_angle   (vector_angle),
    .measure_done    (measure_done),
    .decide          (decide),
    .nid             (nid),
    .dmrs_restart    (dmrs_restart),
    .commit          (commit),
    .cfo_residual    (cfo_residual),
    .occasions_next  (occasions_next),
    .occasions       (occasions)
  );

  ssbd_combiner_phasor u_phasor (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_start   (pair_start),
    .symbol       ((phasor_bank == 2'd0) ? 2'd2 : phasor_bank),
    .delta_old    (delta_old),
    .delta_tone   (delta_tone),
    .pair_done    (pair_done),
    .old_cos      (old_cos),
    .old_sin      (old_sin),
    .tone_cos     (tone_cos),
    .tone_sin     (tone_sin),
    .vector_start (vector_start),
    .vector_re    (peak_re),
    .vector_im    (peak_im),
    .vector_done  (vector_done),
    .vector_angle (vector_angle)
  );

  // ROTATE AND ADD
  logic [3:0]  acc_re;
  logic [6:0]  acc_raddr;
  logic [63:0] acc_rdata [4];
  logic [3:0]  acc_we;
  logic [6:0]  acc_waddr;
  logic [63:0] acc_wdata;

  ssbd_combiner_rotate u_rotate (
    .clk         (clk),
    .rst_n       (rst_n),
    .step_valid  (step_valid),
    .step_dmrs   (step_dmrs),
    .step_bank   (step_bank),
    .step_addr   (step_addr),
    .step_lane   (step_lane),
    .step_pad    (step_pad),
    .step_fresh  (step_fresh),
    .step_write  (step_write),
    .step_first  (step_first),
    .step_last   (step_last),
    .step_pass   (step_pass),
    .step_index  (step_index),
    .tb_rd_data  (tb_rd_data),
    .phasor_we   (phasor_we),
    .phasor_bank (phasor_bank),
    .old_cos     (old_cos),
    .old_sin     (old_sin),
    .tone_cos    (tone_cos),
    .tone_sin    (tone_sin),
    .acc_re      (acc_re),
    .acc_raddr   (acc_raddr),
    .acc_rdata   (acc_rdata),
    .acc_we      (acc_we),
    .acc_waddr   (acc_waddr),
    .acc_wdata   (acc_wdata),
    .sss_valid   (sss_valid),
    .sss_first   (sss_first),
    .sss_last    (sss_last),
    .sss_pass    (sss_pass),
    .sss_re      (sss_re),
    .sss_im      (sss_im),
    .dmrs_valid  (dmrs_valid),
    .dmrs_index  (dmrs_index),
    .dmrs_re     (dmrs_re),
    .dmrs_im     (dmrs_im)
  );

  // ACCUMULATOR BANKS
  ssbd_rf_128x64 acc_ram0 (
    .wclk  (clk),
    .we    (acc_we[0]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk),
    .re    (acc_re[0]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[0])
  );

  ssbd_rf_128x64 acc_ram1 (
    .wclk  (clk),
    .we    (acc_we[1]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk),
    .re    (acc_re[1]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[1])
  );

  ssbd_rf_128x64 acc_ram2 (
    .wclk  (clk),
    .we    (acc_we[2]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk),
    .re    (acc_re[2]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[2])
  );

  ssbd_rf_128x64 acc_ram3 (
    .wclk  (clk),
    .we    (acc_we[3]),
    .waddr (acc_waddr),
    .wdata (acc_wdata),
    .rclk  (clk),
    .re    (acc_re[3]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[3])
  );

endmodule
