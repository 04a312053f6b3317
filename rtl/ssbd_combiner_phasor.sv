// Phasor pair generator: symbol phases from offset differences, cos and sin by CORDIC.
module ssbd_combiner_phasor (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pair_start,
  input  logic [1:0]         symbol,
  input  logic signed [23:0] delta_old,     // 2^-27 turn per sample
  input  logic signed [23:0] delta_tone,
  output logic               pair_done,
  output logic signed [13:0] old_cos,
  output logic signed [13:0] old_sin,
  output logic signed [13:0] tone_cos,
  output logic signed [13:0] tone_sin,

  input  logic               vector_start,
  input  logic signed [15:0] vector_re,
  input  logic signed [15:0] vector_im,
  output logic               vector_done,
  output logic signed [17:0] vector_angle
);

  logic        stage0_valid;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [1:0]  stage0_symbol;
  logic [1:0]  stage1_symbol;
  logic signed [23:0] old_delta;
  logic signed [23:0] tone_delta;
  logic [26:0] old_stride;
  logic [26:0] tone_stride;
  logic [26:0] old_phase;
  logic [26:0] tone_phase;
  logic [26:0] old_extended;
  logic [26:0] tone_extended;
  logic [26:0] old_rounded;
  logic [26:0] tone_rounded;
  logic signed [17:0] old_angle;
  logic signed [17:0] tone_angle;
  logic        old_done;
  logic        tone_done;
  logic        vector_mode;
  logic signed [17:0] unused_angle;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= pair_start;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      stage0_symbol <= symbol;
      old_delta <= delta_old;
      tone_delta <= delta_tone;
    end
  end

  // PHASE PER SAMPLE TIMES 274
  assign old_extended = {{3{old_delta[23]}}, old_delta};
  assign tone_extended = {{3{tone_delta[23]}}, tone_delta};

  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage1_symbol <= stage0_symbol;
      old_stride <= (old_extended << 8) + (old_extended << 4) + (old_extended << 1);
      tone_stride <= (tone_extended << 8) + (tone_extended << 4) + (tone_extended << 1);
    end
  end

  // SYMBOL PHASE, MODULO ONE TURN
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      case (stage1_symbol)
        2'd1:    old_phase <= old_stride;
        2'd2:    old_phase <= old_stride << 1;
        default: old_phase <= old_stride + (old_stride << 1);
      endcase
      case (stage1_symbol)
        2'd1:    tone_phase <= tone_stride;
        2'd2:    tone_phase <= tone_stride << 1;
        default: tone_phase <= tone_stride + (tone_stride << 1);
      endcase
    end
  end

  // DEROTATION ANGLE, ROUNDED TO 2^-18 TURN
  assign old_rounded = old_phase + 27'd256;
  assign tone_rounded = tone_phase + 27'd256;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      old_angle <= -old_rounded[26:9];
      tone_angle <= -tone_rounded[26:9];
    end
  end

  // The vectoring request shares the old-phasor engine, and never overlaps a pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_mode <= 1'b0;
    end else if (vector_start) begin
      vector_mode <= 1'b1;
    end else if (stage3_valid) begin
      vector_mode <= 1'b0;
    end
  end

  ssbd_combiner_cordic u_old (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (stage3_valid || vector_start),
    .vector    (vector_start),
    .angle_in  (old_angle),
    .x_in      (vector_re),
    .y_in      (vector_im),
    .done      (old_done),
    .cos_out   (old_cos),
    .sin_out   (old_sin),
    .angle_out (vector_angle)
  );

  ssbd_combiner_cordic u_tone (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (stage3_valid),
    .vector    (1'b0),
    .angle_in  (tone_angle),
    .x_in      (16'sd0),
    .y_in      (16'sd0),
    .done      (tone_done),
    .cos_out   (tone_cos),
    .sin_out   (tone_sin),
    .angle_out (unused_angle)
  );

  assign pair_done = tone_done;
  assign vector_done = old_done && vector_mode;

endmodule
