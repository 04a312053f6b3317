// Residual-CFO tracker: total offset of the track, its update from the SSS peak, and the track flags.
module ssbd_combiner_tracker (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               begin_candidate,
  input  logic               scratch,         // detect-only or lost: the track is neither read nor written
  input  logic               new_combination,
  input  logic signed [13:0] cfo,
  input  logic [2:0]         track_shift,
  input  logic               half_frame,
  output logic               sss_restart,

  input  logic               dmrs_phase,      // deltas for the DMRS banks rather than the SSS bank
  output logic signed [23:0] delta_old,
  output logic signed [23:0] delta_tone,

  input  logic               measure_start,
  input  logic signed [17:0] measure_angle,
  output logic               measure_done,

  input  logic               decide,
  input  logic [9:0]         nid,
  output logic               dmrs_restart,

  input  logic               commit,
  output logic signed [15:0] cfo_residual,
  output logic [6:0]         occasions_next,
  output logic [6:0]         occasions
);

  localparam logic signed [22:0] TOTAL_MAX = 23'sh3fffff;
  localparam logic signed [22:0] TOTAL_MIN = -23'sh400000;

  // TRACK STATE
  logic               track_valid;
  logic signed [22:0] total_track;
  logic signed [22:0] total_sss;      // total the SSS sums are aligned to
  logic signed [22:0] total_dmrs;     // total the DMRS sums are aligned to
  logic               dmrs_valid;
  logic [9:0]         dmrs_nid;
  logic               dmrs_half;

  // CANDIDATE STATE
  logic signed [13:0] cand_cfo;
  logic [2:0]         cand_shift;
  logic               cand_half;
  logic [9:0]         cand_nid;
  logic signed [22:0] cfo_total;
  logic signed [22:0] total0;
  logic signed [22:0] total1;
  logic               restart_now;

  // MEASUREMENT PIPELINE
  logic [6:0]         measure_valid;
  logic signed [17:0] angle;
  logic signed [31:0] angle_wide;
  logic signed [31:0] product_high;
  logic signed [31:0] product_low;
  logic signed [31:0] product;
  logic signed [31:0] product_rounded;
  logic signed [19:0] per_sample;
  logic signed [19:0] shift_bias;
  logic signed [19:0] per_sample_biased;
  logic signed [19:0] correction;
  logic signed [23:0] total_sum;
  logic signed [23:0] total_rounded;
  logic signed [16:0] total_units;
  logic signed [17:0] residual;

  assign restart_now = scratch || !track_valid || new_combination;
  assign cfo_total = {{2{cand_cfo[13]}}, cand_cfo, 7'd0};

  always_ff @(posedge clk) begin
    if (begin_candidate) begin
      cand_cfo <= cfo;
      cand_shift <= track_shift;
      cand_half <= half_frame;
      sss_restart <= restart_now;
      total0 <= restart_now ? {{2{cfo[13]}}, cfo, 7'd0} : total_track;
    end
  end

  // OFFSET DIFFERENCES FOR THE PHASORS
  assign delta_old = dmrs_phase ? (24'(total1) - 24'(total_dmrs)) : (24'(total0) - 24'(total_sss));
  assign delta_tone = dmrs_phase ? (24'(total1) - 24'(cfo_total)) : (24'(total0) - 24'(cfo_total));

  // HALF THE PEAK PHASE IN PER-SAMPLE UNITS
  // angle * 3827 / 2^12 is angle * 2^7 / 137: half of it per symbol, over 274 samples.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_valid <= '0;
    end else begin
      measure_valid <= {measure_valid[5:0], measure_start};
    end
  end

  assign angle_wide = {{14{angle[17]}}, angle};

  always_ff @(posedge clk) begin
    if (measure_start) begin
      angle <= measure_angle;
    end
    if (measure_valid[0]) begin
      product_high <= (angle_wide <<< 12) - (angle_wide <<< 8);
      product_low <= (angle_wide <<< 3) + (angle_wide <<< 2) + angle_wide;
    end
    if (measure_valid[1]) begin
      product <= product_high - product_low;
    end
  end

  assign product_rounded = product + 32'sd2048;

  always_ff @(posedge clk) begin
    if (measure_valid[2]) begin
      per_sample <= product_rounded[31:12];
    end
  end

  // LOOP GAIN 2^-track_shift, ROUNDED
  always_comb begin
    case (cand_shift)
      3'd0:    shift_bias = 20'sd0;
      3'd1:    shift_bias = 20'sd1;
      3'd2:    shift_bias = 20'sd2;
      3'd3:    shift_bias = 20'sd4;
      3'd4:    shift_bias = 20'sd8;
      3'd5:    shift_bias = 20'sd16;
      3'd6:    shift_bias = 20'sd32;
      default: shift_bias = 20'sd64;
    endcase
  end

  assign per_sample_biased = per_sample + shift_bias;

  always_ff @(posedge clk) begin
    if (measure_valid[3]) begin
      correction <= per_sample_biased >>> cand_shift;
    end
  end

  assign total_sum = 24'(total0) + 24'(correction);

  always_ff @(posedge clk) begin
    if (measure_valid[4]) begin
      if (total_sum > 24'(TOTAL_MAX)) begin
        total1 <= TOTAL_MAX;
      end else if (total_sum < 24'(TOTAL_MIN)) begin
        total1 <= TOTAL_MIN;
      end else begin
        total1 <= total_sum[22:0];
      end
    end
  end

  // RESIDUAL AFTER THIS CANDIDATE
  assign total_rounded = 24'(total1) + 24'sd64;
  assign total_units = total_rounded[23:7];

  always_ff @(posedge clk) begin
    if (measure_valid[5]) begin
      residual <= 18'(total_units) - 18'(cand_cfo);
    end
  end

  always_comb begin
    if (residual > 18'sd32767) begin
      cfo_residual = 16'sh7fff;
    end else if (residual < -18'sd32768) begin
      cfo_residual = 16'sh8000;
    end else begin
      cfo_residual = residual[15:0];
    end
  end

  assign measure_done = measure_valid[6];

  // DMRS RESTART
  always_ff @(posedge clk) begin
    if (decide) begin
      cand_nid <= nid;
      dmrs_restart <= sss_restart || !dmrs_valid || (nid != dmrs_nid) || (cand_half != dmrs_half);
    end
  end

  // TRACK UPDATE
  assign occasions_next = sss_restart ? 7'd1 : ((occasions == 7'd127) ? 7'd127 : occasions + 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      dmrs_valid <= 1'b0;
      occasions <= 7'd0;
      total_track <= '0;
      total_sss <= '0;
      total_dmrs <= '0;
      dmrs_nid <= '0;
      dmrs_half <= 1'b0;
    end else if (commit) begin
      track_valid <= 1'b1;
      dmrs_valid <= 1'b1;
      occasions <= occasions_next;
      total_track <= total1;
      total_sss <= total0;
      total_dmrs <= total1;
      dmrs_nid <= cand_nid;
      dmrs_half <= cand_half;
    end
  end

endmodule
