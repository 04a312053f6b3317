// SSS detector: x0 despreading, streaming 128-point Hadamard transform and peak search.
module ssbd_sss (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sss_valid,
  input  logic               sss_first,
  input  logic               sss_last,
  input  logic [1:0]         sss_pass,
  input  logic [1:0]         sss_sector,
  input  logic signed [20:0] sss_re,
  input  logic signed [20:0] sss_im,

  output logic               sss_done,
  output logic [8:0]         sss_nid1,
  output logic [23:0]        sss_metric,
  output logic signed [15:0] sss_peak_re,
  output logic signed [15:0] sss_peak_im,

  output logic               busy
);

  // x0(i) for i = 0..126 in bit i, bit 127 unused
  localparam logic [127:0] X0_SEQUENCE = 128'h098bad833539ed0abe946e3f87796481;

  // Zero samples appended after the third pass, so that its last transform
  // output leaves the 127-sample delay of the lines.
  localparam logic [6:0] FLUSH_SAMPLES = 7'd127;
  localparam logic [8:0] LAST_OUTPUT = 9'd510;

  // INPUT REGISTER
  logic               input_valid;
  logic               input_start;
  logic               input_end;
  logic [1:0]         input_pass;
  logic [1:0]         input_sector;
  logic signed [20:0] input_re;
  logic signed [20:0] input_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sss_valid;
    end
  end

  // The input and despreading registers load only with a valid sample, so their clocks stop in the
  // gaps between passes and during the flush.
  always_ff @(posedge clk) begin
    if (sss_valid) begin
      input_start <= sss_first && (sss_pass == 2'd0);
      input_end <= sss_last && (sss_pass == 2'd2);
      input_pass <= sss_pass;
      input_sector <= sss_sector;
      input_re <= sss_re;
      input_im <= sss_im;
    end
  end

  // STEP AND TONE
  logic [6:0] step_count;
  logic       step_first;
  logic [6:0] step;
  logic [6:0] tone;
  logic       pad;

  always_ff @(posedge clk) begin
    if (sss_valid) begin
      step_first <= sss_first;
    end
  end

  assign step = step_first ? 7'd0 : step_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= 7'd0;
    end else if (input_valid) begin
      step_count <= step + 7'd1;
    end
  end

  ssbd_sss_order u_order (
    .step (step),
    .tone (tone),
    .pad  (pad)
  );

  // DESPREADING SIGN
  // m0 = 15 p + 5 N_ID2 is at most 40, so one subtraction reduces n + m0.
  logic               tone_valid;
  logic               tone_start;
  logic               tone_end;
  logic               tone_pad;
  logic [6:0]         tone_index;
  logic [5:0]         tone_m0;
  logic signed [20:0] tone_re;
  logic signed [20:0] tone_im;
  logic               shift_valid;
  logic               shift_start;
  logic               shift_end;
  logic               shift_pad;
  logic [6:0]         shift_index;
  logic signed [20:0] shift_re;
  logic signed [20:0] shift_im;
  logic [7:0]         shift_sum;
  logic               sign_valid;
  logic               sign_start;
  logic               sign_end;
  logic               sign_pad;
  logic               sign_negate;
  logic signed [20:0] sign_re;
  logic signed [20:0] sign_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      shift_valid <= 1'b0;
      sign_valid <= 1'b0;
    end else begin
      tone_valid <= input_valid;
      shift_valid <= tone_valid;
      sign_valid <= shift_valid;
    end
  end

  assign shift_sum = {1'b0, tone_index} + {2'b00, tone_m0};

  always_ff @(posedge clk) begin
    if (input_valid) begin
      tone_start <= input_start;
      tone_end <= input_end;
      tone_pad <= pad;
      tone_index <= tone;
      tone_m0 <= 6'(15 * input_pass) + 6'(5 * input_sector);
      tone_re <= input_re;
      tone_im <= input_im;
    end

    if (tone_valid) begin
      shift_start <= tone_start;
      shift_end <= tone_end;
      shift_pad <= tone_pad;
      shift_index <= (shift_sum >= 8'd127) ? 7'(shift_sum - 8'd127) : shift_sum[6:0];
      shift_re <= tone_re;
      shift_im <= tone_im;
    end

    if (shift_valid) begin
      sign_start <= shift_start;
      sign_end <= shift_end;
      sign_pad <= shift_pad;
      sign_negate <= X0_SEQUENCE[shift_index];
      sign_re <= shift_re;
      sign_im <= shift_im;
    end
  end

  // DESPREAD
  // Negation saturates, so that -2^20 becomes 2^20 - 1 and the transform
  // input stays inside 21 bits. The pad step is forced to zero.
  logic               despread_valid;
  logic               despread_start;
  logic               despread_end;
  logic signed [20:0] despread_re;
  logic signed [20:0] despread_im;
  logic signed [20:0] negated_re;
  logic signed [20:0] negated_im;

  localparam logic signed [20:0] MOST_NEGATIVE = 21'sh100000;
  localparam logic signed [20:0] MOST_POSITIVE = 21'sh0fffff;

  assign negated_re = (sign_re == MOST_NEGATIVE) ? MOST_POSITIVE : -sign_re;
  assign negated_im = (sign_im == MOST_NEGATIVE) ? MOST_POSITIVE : -sign_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      despread_valid <= 1'b0;
    end else begin
      despread_valid <= sign_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sign_valid) begin
      despread_start <= sign_start;
      despread_end <= sign_end;
      if (sign_pad) begin
        despread_re <= 21'sd0;
        despread_im <= 21'sd0;
      end else if (sign_negate) begin
        despread_re <= negated_re;
        despread_im <= negated_im;
      end else begin
        despread_re <= sign_re;
        despread_im <= sign_im;
      end
    end
  end

  // FLUSH
  logic [6:0]         flush_count;
  logic               flushing;
  logic               transform_valid;
  logic               transform_start;
  logic signed [20:0] transform_re;
  logic signed [20:0] transform_im;

  assign flushing = (flush_count != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 7'd0;
    end else if (despread_valid && despread_end) begin
      flush_count <= FLUSH_SAMPLES;
    end else if (flushing) begin
      flush_count <= flush_count - 7'd1;
    end
  end

  assign transform_valid = despread_valid || flushing;
  assign transform_start = despread_valid && despread_start;
  assign transform_re = despread_valid ? despread_re : 21'sd0;
  assign transform_im = despread_valid ? despread_im : 21'sd0;

  // TRANSFORM
  logic               stage1_valid;
  logic               stage1_start;
  logic signed [21:0] stage1_re;
  logic signed [21:0] stage1_im;
  logic               stage2_valid;
  logic               stage2_start;
  logic signed [22:0] stage2_re;
  logic signed [22:0] stage2_im;
  logic               stage3_valid;
  logic               stage3_start;
  logic signed [23:0] stage3_re;
  logic signed [23:0] stage3_im;
  logic               stage4_valid;
  logic               stage4_start;
  logic signed [24:0] stage4_re;
  logic signed [24:0] stage4_im;
  logic               stage5_valid;
  logic               stage5_start;
  logic signed [25:0] stage5_re;
  logic signed [25:0] stage5_im;
  logic               stage6_valid;
  logic               stage6_start;
  logic signed [26:0] stage6_re;
  logic signed [26:0] stage6_im;
  logic               stage7_valid;
  logic               stage7_start;
  logic signed [27:0] stage7_re;
  logic signed [27:0] stage7_im;

  ssbd_sss_stage_ram #(.DEPTH(64), .WIDTH(21)) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (transform_valid),
    .in_start  (transform_start),
    .in_re     (transform_re),
    .in_im     (transform_im),
    .out_valid (stage1_valid),
    .out_start (stage1_start),
    .out_re    (stage1_re),
    .out_im    (stage1_im)
  );

  ssbd_sss_stage_ram #(.DEPTH(32), .WIDTH(22)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage1_valid),
    .in_start  (stage1_start),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .out_valid (stage2_valid),
    .out_start (stage2_start),
    .out_re    (stage2_re),
    .out_im    (stage2_im)
  );

  ssbd_sss_stage_flop #(.DEPTH(16), .WIDTH(23)) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_valid),
    .in_start  (stage2_start),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .out_valid (stage3_valid),
    .out_start (stage3_start),
    .out_re    (stage3_re),
    .out_im    (stage3_im)
  );

  ssbd_sss_stage_flop #(.DEPTH(8), .WIDTH(24)) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage3_valid),
    .in_start  (stage3_start),
    .in_re     (stage3_re),
    .in_im     (stage3_im),
    .out_valid (stage4_valid),
    .out_start (stage4_start),
    .out_re    (stage4_re),
    .out_im    (stage4_im)
  );

  ssbd_sss_stage_flop #(.DEPTH(4), .WIDTH(25)) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage4_valid),
    .in_start  (stage4_start),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .out_valid (stage5_valid),
    .out_start (stage5_start),
    .out_re    (stage5_re),
    .out_im    (stage5_im)
  );

  ssbd_sss_stage_flop #(.DEPTH(2), .WIDTH(26)) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage5_valid),
    .in_start  (stage5_start),
    .in_re     (stage5_re),
    .in_im     (stage5_im),
    .out_valid (stage6_valid),
    .out_start (stage6_start),
    .out_re    (stage6_re),
    .out_im    (stage6_im)
  );

  ssbd_sss_stage_flop #(.DEPTH(1), .WIDTH(27)) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage6_valid),
    .in_start  (stage6_start),
    .in_re     (stage6_re),
    .in_im     (stage6_im),
    .out_valid (stage7_valid),
    .out_start (stage7_start),
    .out_re    (stage7_re),
    .out_im    (stage7_im)
  );

  // OUTPUT INDEX
  // Output k of pass p leaves at sample 128 p + 127 + k counted from the
  // start, so t = sample + 1 gives k = t mod 128 and p = t / 128 - 1.
  logic [8:0] output_count;
  logic [8:0] output_slot;
  logic [8:0] output_t;

  assign output_slot = stage7_start ? 9'd0 : output_count;
  assign output_t = output_slot + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 9'd0;
    end else if (stage7_valid) begin
      output_count <= output_t;
    end
  end

  // GROUP AND MAGNITUDE PIPELINE
  logic [6:0]         group_m1;
  logic               group_valid;
  logic               candidate_valid[6];
  logic               candidate_start[6];
  logic               candidate_last[6];
  logic [6:0]         candidate_m1;
  logic [1:0]         candidate_pass;
  logic [8:0]         candidate_nid1[1:5];
  logic signed [27:0] candidate_re[6];
  logic signed [27:0] candidate_im[6];
  logic [3:0]         square_valid;
  logic [55:0]        square_re;
  logic [55:0]        square_im;
  logic [56:0]        power;

  ssbd_sss_group u_group (
    .index (output_t[6:0]),
    .m1    (group_m1),
    .valid (group_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        candidate_valid[i] <= 1'b0;
        candidate_start[i] <= 1'b0;
        candidate_last[i] <= 1'b0;
      end
    end else begin
      candidate_valid[0] <= stage7_valid && group_valid && (output_t[8:7] != 2'd0);
      candidate_start[0] <= stage7_valid && stage7_start;
      candidate_last[0] <= stage7_valid && (output_slot == LAST_OUTPUT);
      for (int i = 1; i < 6; i++) begin
        candidate_valid[i] <= candidate_valid[i-1];
        candidate_start[i] <= candidate_start[i-1];
        candidate_last[i] <= candidate_last[i-1];
      end
    end
  end

  // Each step of the candidate pipeline loads with the valid bit of the output that it takes, so
  // the outputs that are no group (and those of the flush) never reach the squarers.
  always_ff @(posedge clk) begin
    if (stage7_valid) begin
      candidate_m1 <= group_m1;
      candidate_pass <= output_t[8:7] - 2'd1;
      candidate_re[0] <= stage7_re;
      candidate_im[0] <= stage7_im;
    end
    if (candidate_valid[0]) begin
      case (candidate_pass)
        2'd0:    candidate_nid1[1] <= {2'b00, candidate_m1};
        2'd1:    candidate_nid1[1] <= 9'(candidate_m1) + 9'd112;
        default: candidate_nid1[1] <= 9'(candidate_m1) + 9'd224;
      endcase
    end
    for (int i = 2; i < 6; i++) begin
      if (candidate_valid[i-1]) begin
        candidate_nid1[i] <= candidate_nid1[i-1];
      end
    end
    for (int i = 1; i < 6; i++) begin
      if (candidate_valid[i-1]) begin
        candidate_re[i] <= candidate_re[i-1];
        candidate_im[i] <= candidate_im[i-1];
      end
    end
  end

  assign square_valid = {candidate_valid[3], candidate_valid[2], candidate_valid[1], candidate_valid[0]};

  ssbd_sss_square u_square_re (
    .clk    (clk),
    .valid  (square_valid),
    .value  (candidate_re[0]),
    .square (square_re)
  );

  ssbd_sss_square u_square_im (
    .clk    (clk),
    .valid  (square_valid),
    .value  (candidate_im[0]),
    .square (square_im)
  );

  // The power register stays free, because with an enable synthesis took the clock as out of reach
  // and relaxed the whole netlist.
  always_ff @(posedge clk) begin
    power <= {1'b0, square_re} + {1'b0, square_im};
  end

  // PEAK SEARCH
  // Outputs leave in transform order, not in N_ID1 order, so a tie is decided
  // by comparing N_ID1. The start clears the best value before pass 0.
  logic [56:0]        best_power;
  logic [8:0]         best_nid1;
  logic signed [27:0] best_re;
  logic signed [27:0] best_im;
  logic               better;
  logic               search_end;

  assign better = (power > best_power) || ((power == best_power) && (candidate_nid1[5] < best_nid1));

  always_ff @(posedge clk) begin
    if (candidate_start[5]) begin
      best_power <= 57'd0;
      best_nid1 <= 9'h1ff;
    end else if (candidate_valid[5] && better) begin
      best_power <= power;
      best_nid1 <= candidate_nid1[5];
      best_re <= candidate_re[5];
      best_im <= candidate_im[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_end <= 1'b0;
    end else begin
      search_end <= candidate_last[5];
    end
  end

  // PEAK SCALING
  // The peak is shifted right by the fewest bits that fit both parts into
  // 16 bits, which keeps its phase within 2^-14 rad.
  logic [12:0] fits;
  logic [3:0]  peak_shift;
  logic        scale_valid;

  for (genvar k = 0; k < 13; k++) begin : g_fits
    assign fits[k] = (best_re[27:15+k] == {(13-k){best_re[27]}}) && (best_im[27:15+k] == {(13-k){best_im[27]}});
  end

  always_ff @(posedge clk) begin
    peak_shift <= 4'd12;
    for (int k = 11; k >= 0; k--) begin
      if (fits[k]) begin
        peak_shift <= 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= search_end;
    end
  end

  // RESULT
  logic signed [27:0] shifted_re;
  logic signed [27:0] shifted_im;

  assign shifted_re = best_re >>> peak_shift;
  assign shifted_im = best_im >>> peak_shift;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      sss_nid1 <= best_nid1;
      sss_metric <= (best_power[56:48] != 9'd0) ? 24'hffffff : best_power[47:24];
      sss_peak_re <= shifted_re[15:0];
      sss_peak_im <= shifted_im[15:0];
    end
  end

  // DONE AND BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sss_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      sss_done <= scale_valid;
      if (sss_valid && sss_first && (sss_pass == 2'd0)) begin
        busy <= 1'b1;
      end else if (sss_done) begin
        busy <= 1'b0;
      end
    end
  end

  // PROTOCOL
  a_pass_inside_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sss_valid && !busy |-> sss_first && sss_pass == 2'd0);

  a_no_restart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sss_valid && sss_first && sss_pass == 2'd0 |-> !busy);

  a_no_input_while_flushing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(despread_valid && flushing));

endmodule
