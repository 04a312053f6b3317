// CFO rotator: sine and cosine from a quarter-wave table and a three-multiplier complex product.
module ssbd_capture_rotator (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2:0]         in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [9:0]         in_phase,

  output logic               out_valid,
  output logic               out_first,
  output logic [2:0]         out_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,

  output logic               busy
);

  // VALID AND FIRST PIPELINE
  localparam int STAGES = 7;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[STAGES-2:0], in_first};
  end

  // The input tag holds for a whole symbol, so it is taken once, as the symbol's first sample
  // reaches the output, instead of travelling with every sample.
  always_ff @(posedge clk) begin
    if (valid[STAGES-2] && first[STAGES-2]) begin
      out_tag <= in_tag;
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_first = first[STAGES-1];
  assign busy = |valid;

  // COEFFICIENT LOADS
  // At a small CFO the angle moves only once in several samples, so the table and quadrant stages
  // load only when it has changed, and in reset. Both then hold what they would have loaded.
  // Stage 5 stays free, because a gated launch clock costs setup slack on the partial products.
  logic [9:0] phase3;
  logic       phase_change;
  logic       coef_change4;

  assign phase_change = !rst_n || in_phase != phase3;

  always_ff @(posedge clk) begin
    coef_change4 <= phase_change;
  end

  // TABLE LOOKUP
  logic [12:0]        sine_value;
  logic [12:0]        cosine_value;
  logic [12:0]        sine3;
  logic [12:0]        cosine3;
  logic [1:0]         quadrant3;
  logic signed [15:0] re3;
  logic signed [15:0] im3;

  ssbd_capture_sine u_sine (
    .index (9'(in_phase[7:0])),
    .value (sine_value)
  );

  ssbd_capture_sine u_cosine (
    .index (9'd256 - 9'(in_phase[7:0])),
    .value (cosine_value)
  );

  always_ff @(posedge clk) begin
    if (phase_change) begin
      phase3 <= in_phase;
      sine3 <= sine_value;
      cosine3 <= cosine_value;
    end
    re3 <= in_re;
    im3 <= in_im;
  end

  assign quadrant3 = phase3[9:8];

  // QUADRANT
  // The coefficient is exp(-j theta): real part cos(theta), imaginary part -sin(theta).
  logic signed [13:0] sine_signed;
  logic signed [13:0] cosine_signed;
  logic signed [13:0] coef_re4;
  logic signed [13:0] coef_im4;
  logic signed [15:0] re4;
  logic signed [15:0] im4;

  assign sine_signed = $signed({1'b0, sine3});
  assign cosine_signed = $signed({1'b0, cosine3});

  always_ff @(posedge clk) begin
    if (coef_change4 || !rst_n) begin
      case (quadrant3)
        2'd0: begin
          coef_re4 <= cosine_signed;
          coef_im4 <= -sine_signed;
        end
        2'd1: begin
          coef_re4 <= -sine_signed;
          coef_im4 <= -cosine_signed;
        end
        2'd2: begin
          coef_re4 <= -cosine_signed;
          coef_im4 <= sine_signed;
        end
        default: begin
          coef_re4 <= sine_signed;
          coef_im4 <= cosine_signed;
        end
      endcase
    end
    re4 <= re3;
    im4 <= im3;
  end

  // PRE-ADDERS
  // k1 = c_re (x_re + x_im), k2 = x_re (c_im - c_re), k3 = x_im (c_re + c_im)
  logic signed [16:0] sample_sum5;
  logic signed [14:0] coef_difference5;
  logic signed [14:0] coef_sum5;
  logic signed [13:0] coef_re5;
  logic signed [15:0] re5;
  logic signed [15:0] im5;

  always_ff @(posedge clk) begin
    sample_sum5 <= 17'(re4) + 17'(im4);
    coef_difference5 <= 15'(coef_im4) - 15'(coef_re4);
    coef_sum5 <= 15'(coef_re4) + 15'(coef_im4);
    coef_re5 <= coef_re4;
    re5 <= re4;
    im5 <= im4;
  end

  // PARTIAL PRODUCTS
  // Each product is split on its coefficient operand into two unsigned 5-bit parts and a signed
  // high part, so that every multiplier has three rows of partial products.
  logic signed [21:0] k1_low6;
  logic signed [21:0] k1_mid6;
  logic signed [20:0] k1_high6;
  logic signed [20:0] k2_low6;
  logic signed [20:0] k2_mid6;
  logic signed [20:0] k2_high6;
  logic signed [20:0] k3_low6;
  logic signed [20:0] k3_mid6;
  logic signed [20:0] k3_high6;

  always_ff @(posedge clk) begin
    k1_low6 <= sample_sum5 * $signed({1'b0, coef_re5[4:0]});
    k1_mid6 <= sample_sum5 * $signed({1'b0, coef_re5[9:5]});
    k1_high6 <= sample_sum5 * $signed(coef_re5[13:10]);
    k2_low6 <= re5 * $signed({1'b0, coef_difference5[4:0]});
    k2_mid6 <= re5 * $signed({1'b0, coef_difference5[9:5]});
    k2_high6 <= re5 * $signed(coef_difference5[14:10]);
    k3_low6 <= im5 * $signed({1'b0, coef_sum5[4:0]});
    k3_mid6 <= im5 * $signed({1'b0, coef_sum5[9:5]});
    k3_high6 <= im5 * $signed(coef_sum5[14:10]);
  end

  // PRODUCTS
  logic signed [31:0] k1_7;
  logic signed [31:0] k2_7;
  logic signed [31:0] k3_7;

  always_ff @(posedge clk) begin
    k1_7 <= (32'(k1_high6) <<< 10) + (32'(k1_mid6) <<< 5) + 32'(k1_low6);
    k2_7 <= (32'(k2_high6) <<< 10) + (32'(k2_mid6) <<< 5) + 32'(k2_low6);
    k3_7 <= (32'(k3_high6) <<< 10) + (32'(k3_mid6) <<< 5) + 32'(k3_low6);
  end

  // SUMS WITH ROUNDING
  logic signed [31:0] sum_re8;
  logic signed [31:0] sum_im8;

  always_ff @(posedge clk) begin
    sum_re8 <= k1_7 - k3_7 + 32'sd2048;
    sum_im8 <= k1_7 + k2_7 + 32'sd2048;
  end

  // SCALE AND SATURATE
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;

  assign scaled_re = sum_re8[31:12];
  assign scaled_im = sum_im8[31:12];

  always_ff @(posedge clk) begin
    if (scaled_re > 20'sd32767) begin
      out_re <= 16'sh7fff;
    end else if (scaled_re < -20'sd32768) begin
      out_re <= 16'sh8000;
    end else begin
      out_re <= scaled_re[15:0];
    end
    if (scaled_im > 20'sd32767) begin
      out_im <= 16'sh7fff;
    end else if (scaled_im < -20'sd32768) begin
      out_im <= 16'sh8000;
    end else begin
      out_im <= scaled_im[15:0];
    end
  end

endmodule
