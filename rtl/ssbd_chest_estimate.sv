// PSS channel estimate: sub-band sums, phase-slope fit, extension and the tone exponent.
module ssbd_chest_estimate (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pss_valid,
  input  logic               pss_first,
  input  logic               pss_last,
  input  logic [3:0]         pss_band,
  input  logic signed [18:0] pss_re,
  input  logic signed [18:0] pss_im,
  input  logic               new_combination,
  input  logic               detect_only,

  output logic               mul_request,
  output logic signed [17:0] mul_a_re,
  output logic signed [17:0] mul_a_im,
  output logic signed [11:0] mul_b_re,
  output logic signed [11:0] mul_b_im,
  input  logic signed [30:0] mul_p_re,
  input  logic signed [30:0] mul_p_im,

  input  logic [4:0]         band_index,
  output logic signed [11:0] band_re,
  output logic signed [11:0] band_im,
  output logic [4:0]         tone_shift,
  output logic [4:0]         sss_shift,

  output logic               running
);

  // SCHEDULE
  localparam int OR_LAST = 15;
  localparam int SHIFT_STEP = 16;
  localparam int NORM_FIRST = 17;
  localparam int NORM_LAST = 48;
  localparam int LEAD_STEP = 52;
  localparam int OWN_STEP = 53;
  localparam int EXPONENT_STEP = 54;
  localparam int SSS_STEP = 55;
  localparam int CORDIC_FIRST = 55;
  localparam int CORDIC_LAST = 66;
  localparam int EXTEND_FIRST = 67;
  localparam int EXTEND_LAST = 86;
  localparam int LAST_STEP = 89;

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_POWER = 2'd1;
  localparam logic [1:0] TAG_SLOPE = 2'd2;
  localparam logic [1:0] TAG_BAND = 2'd3;

  logic [6:0] step;
  logic [3:0] norm_band;
  logic       norm_phase;
  logic       norm_even;
  logic signed [11:0] norm_re;
  logic signed [11:0] norm_im;
  logic       flag_new;
  logic       flag_detect;

  // SUB-BAND SUMS
  // The sums turn into the mantissas of bands 7 to 22 in place, and the
  // equalizer reads them through the same index until the next PSS.
  logic signed [21:0] sum_re [16];
  logic signed [21:0] sum_im [16];
  logic [3:0]         read_index;
  logic signed [21:0] read_re;
  logic signed [21:0] read_im;
  logic signed [21:0] base_re;
  logic signed [21:0] base_im;

  assign read_index = running ? (step <= 7'(OR_LAST) ? step[3:0] : norm_band) : (pss_valid ? pss_band : 4'(band_index - 5'd7));
  assign read_re = sum_re[read_index];
  assign read_im = sum_im[read_index];
  assign base_re = pss_first ? '0 : read_re;
  assign base_im = pss_first ? '0 : read_im;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (pss_valid && pss_band == 4'(j)) begin
        sum_re[j] <= base_re + 22'(pss_re);
        sum_im[j] <= base_im + 22'(pss_im);
      end else if (pss_valid && pss_first) begin
        sum_re[j] <= '0;
        sum_im[j] <= '0;
      end else if (norm_phase && norm_even && norm_band == 4'(j)) begin
        sum_re[j] <= 22'(norm_re);
        sum_im[j] <= 22'(norm_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pss_valid && pss_first) begin
      flag_new <= new_combination;
      flag_detect <= detect_only;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (pss_valid && pss_last) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 7'(LAST_STEP);
      step <= step + 7'd1;
    end
  end

  // MANTISSA SHIFT
  logic [21:0]        spread;
  logic [4:0]         spread_lead;
  logic [3:0]         shift;

  always_ff @(posedge clk) begin
    if (running && step <= 7'(OR_LAST)) begin
      spread <= (step == 7'd0 ? 22'd0 : spread) | (read_re ^ {22{read_re[21]}}) | (read_im ^ {22{read_im[21]}});
    end
  end

  always_comb begin
    spread_lead = '0;
    for (int i = 0; i < 22; i++) begin
      if (spread[i]) begin
        spread_lead = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 7'(SHIFT_STEP)) begin
      shift <= spread_lead > 5'd10 ? 4'(spread_lead - 5'd10) : 4'd0;
    end
  end

  // MANTISSAS, POWER AND SLOPE PRODUCTS
  logic [4:0]         norm_count;
  logic signed [21:0] norm_re_full;
  logic signed [21:0] norm_im_full;
  logic signed [11:0] last_re;
  logic signed [11:0] last_im;
  logic signed [11:0] prev_re;
  logic signed [11:0] prev_im;

  assign norm_count = 5'(step - 7'(NORM_FIRST));
  assign norm_phase = running && step >= 7'(NORM_FIRST) && step <= 7'(NORM_LAST);
  assign norm_even = !norm_count[0];
  assign norm_band = norm_count[4:1];
  assign norm_re_full = read_re >>> shift;
  assign norm_im_full = read_im >>> shift;
  assign norm_re = norm_re_full[11:0];
  assign norm_im = norm_im_full[11:0];

  always_ff @(posedge clk) begin
    if (norm_phase && norm_even) begin
      last_re <= norm_re;
      last_im <= norm_im;
      prev_re <= last_re;
      prev_im <= last_im;
    end
  end

  // EXTENSION
  logic [4:0]         extend_count;
  logic               extend_phase;
  logic [2:0]         extend_slot;
  logic [2:0]         extend_turn;
  logic signed [20:0] round_re;
  logic signed [20:0] round_im;
  logic signed [11:0] rounded_re;
  logic signed [11:0] rounded_im;
  logic signed [12:0] phasor_re;
  logic signed [12:0] phasor_im;
  logic signed [11:0] outer_re [14];                  // bands 0 to 6, then 23 to 29
  logic signed [11:0] outer_im [14];

  assign extend_count = 5'(step - 7'(EXTEND_FIRST));
  assign extend_phase = running && step >= 7'(EXTEND_FIRST) && step <= 7'(EXTEND_LAST);
  assign extend_slot = 3'(extend_count % 5'd3);
  assign extend_turn = 3'(extend_count / 5'd3);

  assign round_re = 21'((mul_p_re + 31'sd512) >>> 10);
  assign round_im = 21'((mul_p_im + 31'sd512) >>> 10);
  assign rounded_re = round_re > 21'sd2047 ? 12'sd2047 : (round_re < -21'sd2048 ? -12'sd2048 : round_re[11:0]);
  assign rounded_im = round_im > 21'sd2047 ? 12'sd2047 : (round_im < -21'sd2048 ? -12'sd2048 : round_im[11:0]);

  // Left bands turn by conj(phasor), right bands by the phasor, from the band
  // next to them, three steps apart so that each uses the product before.
  always_comb begin
    mul_request = 1'b0;
    mul_a_re = 18'(norm_re);
    mul_a_im = 18'(norm_im);
    mul_b_re = norm_re;
    mul_b_im = norm_im;
    if (norm_phase) begin
      if (norm_even) begin
        mul_request = 1'b1;
      end else begin
        mul_request = norm_band != 4'd0;
        mul_a_re = 18'(last_re);
        mul_a_im = 18'(last_im);
        mul_b_re = prev_re;
        mul_b_im = prev_im;
      end
    end else if (extend_phase && extend_slot != 3'd2) begin
      mul_request = 1'b1;
      if (extend_slot == 3'd0) begin
        mul_a_re = extend_turn == 3'd0 ? 18'($signed(sum_re[0][11:0])) : 18'(rounded_re);
        mul_a_im = extend_turn == 3'd0 ? 18'($signed(sum_im[0][11:0])) : 18'(rounded_im);
        mul_b_re = phasor_re[11:0];
        mul_b_im = phasor_im[11:0];
      end else begin
        mul_a_re = extend_turn == 3'd0 ? 18'($signed(sum_re[15][11:0])) : 18'(rounded_re);
        mul_a_im = extend_turn == 3'd0 ? 18'($signed(sum_im[15][11:0])) : 18'(rounded_im);
        mul_b_re = phasor_re[11:0];
        mul_b_im = -phasor_im[11:0];
      end
    end
  end

  // PRODUCT TAGS
  logic [1:0] tag [3];
  logic [4:0] destination [3];
  logic [1:0] request_tag;
  logic [4:0] request_destination;

  always_comb begin
    request_tag = TAG_NONE;
    request_destination = '0;
    if (mul_request) begin
      if (norm_phase) begin
        request_tag = norm_even ? TAG_POWER : TAG_SLOPE;
      end else begin
        request_tag = TAG_BAND;
        request_destination = extend_slot == 3'd0 ? 5'(5'd6 - 5'(extend_turn)) : 5'(5'd23 + 5'(extend_turn));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag[0] <= TAG_NONE;
      tag[1] <= TAG_NONE;
      tag[2] <= TAG_NONE;
    end else begin
      tag[0] <= request_tag;
      tag[1] <= tag[0];
      tag[2] <= tag[1];
    end
  end

  always_ff @(posedge clk) begin
    destination[0] <= request_destination;
    destination[1] <= destination[0];
    destination[2] <= destination[1];
  end

  // POWER AND SLOPE SUMS
  logic [27:0]        power;
  logic signed [27:0] delta_re;
  logic signed [27:0] delta_im;

  always_ff @(posedge clk) begin
    if (running && step == 7'(SHIFT_STEP)) begin
      power <= '0;
      delta_re <= '0;
      delta_im <= '0;
    end else if (tag[2] == TAG_POWER) begin
      power <= power + 28'(mul_p_re);
    end else if (tag[2] == TAG_SLOPE) begin
      delta_re <= delta_re + 28'(mul_p_re);
      delta_im <= delta_im + 28'(mul_p_im);
    end
  end

  // OUTER BANDS
  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      if (tag[2] == TAG_BAND && destination[2] == 5'(j)) begin
        outer_re[j] <= rounded_re;
        outer_im[j] <= rounded_im;
      end
      if (tag[2] == TAG_BAND && destination[2] == 5'(23 + j)) begin
        outer_re[7 + j] <= rounded_re;
        outer_im[7 + j] <= rounded_im;
      end
    end
  end

  logic       band_inner;
  logic [3:0] outer_index;

  assign band_inner = band_index >= 5'd7 && band_index <= 5'd22;
  assign outer_index = band_index < 5'd7 ? 4'(band_index) : 4'(band_index - 5'd16);
  assign band_re = band_inner ? read_re[11:0] : outer_re[outer_index];
  assign band_im = band_inner ? read_im[11:0] : outer_im[outer_index];

  // The estimate owns the sums and the multiplier only between symbols 0 and 1.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(running && pss_valid))
        else $error("PSS tone during the channel estimate");
    end
  end

  // EXPONENT
  logic [4:0]         power_lead;
  logic [4:0]         delta_lead;
  logic [27:0]        delta_spread;
  logic [4:0]         power_lead_q;
  logic [4:0]         delta_lead_q;
  logic signed [7:0]  own_exponent;
  logic signed [7:0]  own_exponent_q;
  logic signed [7:0]  used_exponent;
  logic signed [7:0]  tone_exponent;
  logic [4:0]         tone_clamped;
  logic signed [7:0]  held_exponent;
  logic               held_valid;

  assign delta_spread = (delta_re ^ {28{delta_re[27]}}) | (delta_im ^ {28{delta_im[27]}});

  always_comb begin
    power_lead = '0;
    delta_lead = '0;
    for (int i = 0; i < 28; i++) begin
      if (power[i]) begin
        power_lead = 5'(i);
      end
      if (delta_spread[i]) begin
        delta_lead = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 7'(LEAD_STEP)) begin
      power_lead_q <= power_lead;
      delta_lead_q <= delta_lead;
    end
  end

  assign own_exponent = 8'(power_lead_q) + 8'({shift, 1'b0}) - 8'sd11;
  assign used_exponent = (flag_detect || flag_new || !held_valid) ? own_exponent_q : held_exponent;

  always_ff @(posedge clk) begin
    if (running && step == 7'(OWN_STEP)) begin
      own_exponent_q <= own_exponent;
    end
  end
  assign tone_exponent = used_exponent - 8'(shift);
  assign tone_clamped = tone_exponent < 0 ? 5'd0 : (tone_exponent > 8'sd31 ? 5'd31 : 5'(tone_exponent));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (running && step == 7'(EXPONENT_STEP) && !flag_detect && (flag_new || !held_valid)) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 7'(EXPONENT_STEP)) begin
      if (!flag_detect && (flag_new || !held_valid)) begin
        held_exponent <= own_exponent_q;
      end
      tone_shift <= tone_clamped;
    end
    if (running && step == 7'(SSS_STEP)) begin
      sss_shift <= tone_shift < 5'd8 ? 5'd0 : tone_shift - 5'd8;
    end
  end

  // PHASE SLOPE
  logic [3:0]         delta_down;
  logic signed [27:0] delta_re_down;
  logic signed [27:0] delta_im_down;
  logic signed [16:0] start_re;
  logic signed [16:0] start_im;

  assign delta_down = delta_lead_q > 5'd15 ? 4'(delta_lead_q - 5'd15) : 4'd0;
  assign delta_re_down = delta_re >>> delta_down;
  assign delta_im_down = delta_im >>> delta_down;

  always_ff @(posedge clk) begin
    if (running && step == 7'(OWN_STEP)) begin
      start_re <= delta_re_down[16:0];
      start_im <= delta_im_down[16:0];
    end
  end

  ssbd_chest_cordic u_cordic (
    .clk       (clk),
    .load      (running && step == 7'(EXPONENT_STEP)),
    .start_re  (start_re),
    .start_im  (start_im),
    .step      (running && step >= 7'(CORDIC_FIRST) && step <= 7'(CORDIC_LAST)),
    .iteration (4'(step - 7'(CORDIC_FIRST))),
    .phasor_re (phasor_re),
    .phasor_im (phasor_im)
  );

endmodule
