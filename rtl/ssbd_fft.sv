// 256-point radix-2^2 single-delay-feedback FFT, one sample a cycle.
module ssbd_fft (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2:0]         in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_valid,
  output logic [7:0]         out_bin,
  output logic [2:0]         out_tag,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,

  output logic               busy
);

  localparam logic [8:0] LATENCY = 9'd277;   // in_first to the first out_valid

  // INPUT REGISTER
  logic               in_valid_q;
  logic               in_first_q;
  logic [2:0]         in_tag_q;
  logic signed [15:0] in_re_q;
  logic signed [15:0] in_im_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_first_q <= in_first && in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag_q <= in_tag;
    in_re_q <= in_re;
    in_im_q <= in_im;
  end

  // STAGE 1, DELAY 128
  logic               stage1_valid;
  logic               stage1_first;
  logic [2:0]         stage1_tag;
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;
  logic signed [16:0] line1_in_re;
  logic signed [16:0] line1_in_im;
  logic signed [16:0] line1_out_re;
  logic signed [16:0] line1_out_im;

  ssbd_fft_butterfly #(.WIDTH(16), .DELAY(128), .ROTATE(1'b0)) u_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid_q),
    .in_first    (in_first_q),
    .in_tag      (in_tag_q),
    .in_re       (in_re_q),
    .in_im       (in_im_q),
    .line_in_re  (line1_in_re),
    .line_in_im  (line1_in_im),
    .line_out_re (line1_out_re),
    .line_out_im (line1_out_im),
    .line_read   (),
    .position    (),
    .next_valid  (),
    .out_valid   (stage1_valid),
    .out_first   (stage1_first),
    .out_tag     (stage1_tag),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  // Each line macro is written from a register and read three addresses ahead
  // of the write. With the read register after the macro this makes exactly one
  // line length, and the read never meets the write address.
  logic [6:0]  line128_waddr;
  logic [6:0]  line128_raddr;
  logic [33:0] line128_payload;
  logic [63:0] line128_rdata;
  logic [33:0] line128_q;

  assign line128_raddr = line128_waddr + 7'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line128_waddr <= 7'd0;
    end else begin
      line128_waddr <= line128_waddr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    line128_payload <= {line1_in_im, line1_in_re};
    line128_q <= line128_rdata[33:0];
  end

  ssbd_rf_128x64 fft_line128 (
    .wclk  (clk),
    .we    (1'b1),
    .waddr (line128_waddr),
    .wdata ({30'd0, line128_payload}),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (line128_raddr),
    .rdata (line128_rdata)
  );

  assign line1_out_re = line128_q[16:0];
  assign line1_out_im = line128_q[33:17];

  // STAGE 2, DELAY 64
  logic               stage2_valid;
  logic               stage2_first;
  logic [2:0]         stage2_tag;
  logic signed [17:0] stage2_re;
  logic signed [17:0] stage2_im;
  logic signed [17:0] line2_in_re;
  logic signed [17:0] line2_in_im;
  logic signed [17:0] line2_out_re;
  logic signed [17:0] line2_out_im;
  logic               stage2_next_valid;
  logic [7:0]         stage2_position;

  ssbd_fft_butterfly #(.WIDTH(17), .DELAY(64), .ROTATE(1'b1)) u_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stage1_valid),
    .in_first    (stage1_first),
    .in_tag      (stage1_tag),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .line_in_re  (line2_in_re),
    .line_in_im  (line2_in_im),
    .line_out_re (line2_out_re),
    .line_out_im (line2_out_im),
    .line_read   (),
    .position    (stage2_position),
    .next_valid  (stage2_next_valid),
    .out_valid   (stage2_valid),
    .out_first   (stage2_first),
    .out_tag     (stage2_tag),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  logic [5:0]  line64_waddr;
  logic [5:0]  line64_raddr;
  logic [35:0] line64_payload;
  logic [63:0] line64_rdata;
  logic [35:0] line64_q;

  assign line64_raddr = line64_waddr + 6'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line64_waddr <= 6'd0;
    end else begin
      line64_waddr <= line64_waddr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    line64_payload <= {line2_in_im, line2_in_re};
    line64_q <= line64_rdata[35:0];
  end

  ssbd_rf_64x64 fft_line64 (
    .wclk  (clk),
    .we    (1'b1),
    .waddr (line64_waddr),
    .wdata ({28'd0, line64_payload}),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (line64_raddr),
    .rdata (line64_rdata)
  );

  assign line2_out_re = line64_q[17:0];
  assign line2_out_im = line64_q[35:18];

  // ROTATION 1, W256, SCALED BY 1/2
  logic signed [13:0] twiddle1_re;
  logic signed [13:0] twiddle1_sum;
  logic signed [13:0] twiddle1_difference;
  logic               twiddle1_trivial;
  logic               rotate1_valid;
  logic               rotate1_first;
  logic [2:0]         rotate1_tag;
  logic signed [17:0] rotate1_re;
  logic signed [17:0] rotate1_im;

  ssbd_fft_twiddle #(.SPAN(256), .DELAY(64)) u_twiddle1 (
    .clk                (clk),
    .position           (stage2_position),
    .next_valid         (stage2_next_valid),
    .twiddle_re         (twiddle1_re),
    .twiddle_sum        (twiddle1_sum),
    .twiddle_difference (twiddle1_difference),
    .trivial            (twiddle1_trivial)
  );

  ssbd_fft_rotate #(.WIDTH(18), .OUT_WIDTH(18), .SHIFT(13)) u_rotate1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (stage2_valid),
    .in_first           (stage2_first),
    .in_tag             (stage2_tag),
    .in_re              (stage2_re),
    .in_im              (stage2_im),
    .in_trivial         (twiddle1_trivial),
    .twiddle_re         (twiddle1_re),
    .twiddle_sum        (twiddle1_sum),
    .twiddle_difference (twiddle1_difference),
    .out_valid          (rotate1_valid),
    .out_first          (rotate1_first),
    .out_tag            (rotate1_tag),
    .out_re             (rotate1_re),
    .out_im             (rotate1_im)
  );

  // STAGE 3, DELAY 32
  logic               stage3_valid;
  logic               stage3_first;
  logic [2:0]         stage3_tag;
  logic signed [18:0] stage3_re;
  logic signed [18:0] stage3_im;
  logic signed [18:0] line3_in_re;
  logic signed [18:0] line3_in_im;
  logic signed [18:0] line3_out_re;
  logic signed [18:0] line3_out_im;

  ssbd_fft_butterfly #(.WIDTH(18), .DELAY(32), .ROTATE(1'b0)) u_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (rotate1_valid),
    .in_first    (rotate1_first),
    .in_tag      (rotate1_tag),
    .in_re       (rotate1_re),
    .in_im       (rotate1_im),
    .line_in_re  (line3_in_re),
    .line_in_im  (line3_in_im),
    .line_out_re (line3_out_re),
    .line_out_im (line3_out_im),
    .line_read   (),
    .position    (),
    .next_valid  (),
    .out_valid   (stage3_valid),
    .out_first   (stage3_first),
    .out_tag     (stage3_tag),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  logic [4:0]  line32_waddr;
  logic [4:0]  line32_raddr;
  logic [37:0] line32_payload;
  logic [45:0] line32_rdata;
  logic [37:0] line32_q;

  assign line32_raddr = line32_waddr + 5'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line32_waddr <= 5'd0;
    end else begin
      line32_waddr <= line32_waddr + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    line32_payload <= {line3_in_im, line3_in_re};
    line32_q <= line32_rdata[37:0];
  end

  ssbd_rf_32x46 fft_line32 (
    .wclk  (clk),
    .we    (1'b1),
    .waddr (line32_waddr),
    .wdata ({8'd0, line32_payload}),
    .rclk  (clk),
    .re    (1'b1),
    .raddr (line32_raddr),
    .rdata (line32_rdata)
  );

  assign line3_out_re = line32_q[18:0];
  assign line3_out_im = line32_q[37:19];

  // STAGE 4, DELAY 16
  logic               stage4_valid;
  logic               stage4_first;
  logic [2:0]         stage4_tag;
  logic signed [19:0] stage4_re;
  logic signed [19:0] stage4_im;
  logic signed [19:0] line4_in_re;
  logic signed [19:0] line4_in_im;
  logic signed [19:0] line4_out_re;
  logic signed [19:0] line4_out_im;
  logic               line4_read;
  logic               stage4_next_valid;
  logic [7:0]         stage4_position;

  ssbd_fft_butterfly #(.WIDTH(19), .DELAY(16), .ROTATE(1'b1)) u_stage4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stage3_valid),
    .in_first    (stage3_first),
    .in_tag      (stage3_tag),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .line_in_re  (line4_in_re),
    .line_in_im  (line4_in_im),
    .line_out_re (line4_out_re),
    .line_out_im (line4_out_im),
    .line_read   (line4_read),
    .position    (stage4_position),
    .next_valid  (stage4_next_valid),
    .out_valid   (stage4_valid),
    .out_first   (stage4_first),
    .out_tag     (stage4_tag),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  ssbd_fft_delay #(.DEPTH(16), .WIDTH(40)) u_line16 (
    .clk   (clk),
    .rst_n (rst_n),
    .write (stage3_valid),
    .read  (line4_read),
    .d     ({line4_in_im, line4_in_re}),
    .q     ({line4_out_im, line4_out_re})
  );

  // ROTATION 2, W64, SCALED BY 1/2
  logic signed [13:0] twiddle2_re;
  logic signed [13:0] twiddle2_sum;
  logic signed [13:0] twiddle2_difference;
  logic               twiddle2_trivial;
  logic               rotate2_valid;
  logic               rotate2_first;
  logic [2:0]         rotate2_tag;
  logic signed [18:0] rotate2_re;
  logic signed [18:0] rotate2_im;

  ssbd_fft_twiddle #(.SPAN(64), .DELAY(16)) u_twiddle2 (
    .clk                (clk),
    .position           (stage4_position),
    .next_valid         (stage4_next_valid),
    .twiddle_re         (twiddle2_re),
    .twiddle_sum        (twiddle2_sum),
    .twiddle_difference (twiddle2_difference),
    .trivial            (twiddle2_trivial)
  );

  ssbd_fft_rotate #(.WIDTH(20), .OUT_WIDTH(19), .SHIFT(13)) u_rotate2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (stage4_valid),
    .in_first           (stage4_first),
    .in_tag             (stage4_tag),
    .in_re              (stage4_re),
    .in_im              (stage4_im),
    .in_trivial         (twiddle2_trivial),
    .twiddle_re         (twiddle2_re),
    .twiddle_sum        (twiddle2_sum),
    .twiddle_difference (twiddle2_difference),
    .out_valid          (rotate2_valid),
    .out_first          (rotate2_first),
    .out_tag            (rotate2_tag),
    .out_re             (rotate2_re),
    .out_im             (rotate2_im)
  );

  // STAGE 5, DELAY 8
  logic               stage5_valid;
  logic               stage5_first;
  logic [2:0]         stage5_tag;
  logic signed [19:0] stage5_re;
  logic signed [19:0] stage5_im;
  logic signed [19:0] line5_in_re;
  logic signed [19:0] line5_in_im;
  logic signed [19:0] line5_out_re;
  logic signed [19:0] line5_out_im;
  logic               line5_read;

  ssbd_fft_butterfly #(.WIDTH(19), .DELAY(8), .ROTATE(1'b0)) u_stage5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (rotate2_valid),
    .in_first    (rotate2_first),
    .in_tag      (rotate2_tag),
    .in_re       (rotate2_re),
    .in_im       (rotate2_im),
    .line_in_re  (line5_in_re),
    .line_in_im  (line5_in_im),
    .line_out_re (line5_out_re),
    .line_out_im (line5_out_im),
    .line_read   (line5_read),
    .position    (),
    .next_valid  (),
    .out_valid   (stage5_valid),
    .out_first   (stage5_first),
    .out_tag     (stage5_tag),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  ssbd_fft_delay #(.DEPTH(8), .WIDTH(40)) u_line8 (
    .clk   (clk),
    .rst_n (rst_n),
    .write (rotate2_valid),
    .read  (line5_read),
    .d     ({line5_in_im, line5_in_re}),
    .q     ({line5_out_im, line5_out_re})
  );

  // STAGE 6, DELAY 4
  logic               stage6_valid;
  logic               stage6_first;
  logic [2:0]         stage6_tag;
  logic signed [20:0] stage6_re;
  logic signed [20:0] stage6_im;
  logic signed [20:0] line6_in_re;
  logic signed [20:0] line6_in_im;
  logic signed [20:0] line6_out_re;
  logic signed [20:0] line6_out_im;
  logic               line6_read;
  logic               stage6_next_valid;
  logic [7:0]         stage6_position;

  ssbd_fft_butterfly #(.WIDTH(20), .DELAY(4), .ROTATE(1'b1)) u_stage6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stage5_valid),
    .in_first    (stage5_first),
    .in_tag      (stage5_tag),
    .in_re       (stage5_re),
    .in_im       (stage5_im),
    .line_in_re  (line6_in_re),
    .line_in_im  (line6_in_im),
    .line_out_re (line6_out_re),
    .line_out_im (line6_out_im),
    .line_read   (line6_read),
    .position    (stage6_position),
    .next_valid  (stage6_next_valid),
    .out_valid   (stage6_valid),
    .out_first   (stage6_first),
    .out_tag     (stage6_tag),
    .out_re      (stage6_re),
    .out_im      (stage6_im)
  );

  ssbd_fft_delay #(.DEPTH(4), .WIDTH(42)) u_line4 (
    .clk   (clk),
    .rst_n (rst_n),
    .write (stage5_valid),
    .read  (line6_read),
    .d     ({line6_in_im, line6_in_re}),
    .q     ({line6_out_im, line6_out_re})
  );

  // ROTATION 3, W16, SCALED BY 1/4
  logic signed [13:0] twiddle3_re;
  logic signed [13:0] twiddle3_sum;
  logic signed [13:0] twiddle3_difference;
  logic               twiddle3_trivial;
  logic               rotate3_valid;
  logic               rotate3_first;
  logic [2:0]         rotate3_tag;
  logic signed [18:0] rotate3_re;
  logic signed [18:0] rotate3_im;

  ssbd_fft_twiddle #(.SPAN(16), .DELAY(4)) u_twiddle3 (
    .clk                (clk),
    .position           (stage6_position),
    .next_valid         (stage6_next_valid),
    .twiddle_re         (twiddle3_re),
    .twiddle_sum        (twiddle3_sum),
    .twiddle_difference (twiddle3_difference),
    .trivial            (twiddle3_trivial)
  );

  ssbd_fft_rotate #(.WIDTH(21), .OUT_WIDTH(19), .SHIFT(14)) u_rotate3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (stage6_valid),
    .in_first           (stage6_first),
    .in_tag             (stage6_tag),
    .in_re              (stage6_re),
    .in_im              (stage6_im),
    .in_trivial         (twiddle3_trivial),
    .twiddle_re         (twiddle3_re),
    .twiddle_sum        (twiddle3_sum),
    .twiddle_difference (twiddle3_difference),
    .out_valid          (rotate3_valid),
    .out_first          (rotate3_first),
    .out_tag            (rotate3_tag),
    .out_re             (rotate3_re),
    .out_im             (rotate3_im)
  );

  // STAGE 7, DELAY 2
  logic               stage7_valid;
  logic               stage7_first;
  logic [2:0]         stage7_tag;
  logic signed [19:0] stage7_re;
  logic signed [19:0] stage7_im;
  logic signed [19:0] line7_in_re;
  logic signed [19:0] line7_in_im;
  logic signed [19:0] line7_out_re;
  logic signed [19:0] line7_out_im;
  logic               line7_read;

  ssbd_fft_butterfly #(.WIDTH(19), .DELAY(2), .ROTATE(1'b0)) u_stage7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (rotate3_valid),
    .in_first    (rotate3_first),
    .in_tag      (rotate3_tag),
    .in_re       (rotate3_re),
    .in_im       (rotate3_im),
    .line_in_re  (line7_in_re),
    .line_in_im  (line7_in_im),
    .line_out_re (line7_out_re),
    .line_out_im (line7_out_im),
    .line_read   (line7_read),
    .position    (),
    .next_valid  (),
    .out_valid   (stage7_valid),
    .out_first   (stage7_first),
    .out_tag     (stage7_tag),
    .out_re      (stage7_re),
    .out_im      (stage7_im)
  );

  ssbd_fft_delay #(.DEPTH(2), .WIDTH(40)) u_line2 (
    .clk   (clk),
    .rst_n (rst_n),
    .write (rotate3_valid),
    .read  (line7_read),
    .d     ({line7_in_im, line7_in_re}),
    .q     ({line7_out_im, line7_out_re})
  );

  // STAGE 8, DELAY 1
  logic               stage8_valid;
  logic               stage8_first;
  logic [2:0]         stage8_tag;
  logic signed [20:0] stage8_re;
  logic signed [20:0] stage8_im;
  logic signed [20:0] line8_in_re;
  logic signed [20:0] line8_in_im;
  logic signed [20:0] line8_out_re;
  logic signed [20:0] line8_out_im;

  ssbd_fft_butterfly #(.WIDTH(20), .DELAY(1), .ROTATE(1'b1)) u_stage8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stage7_valid),
    .in_first    (stage7_first),
    .in_tag      (stage7_tag),
    .in_re       (stage7_re),
    .in_im       (stage7_im),
    .line_in_re  (line8_in_re),
    .line_in_im  (line8_in_im),
    .line_out_re (line8_out_re),
    .line_out_im (line8_out_im),
    .line_read   (),
    .position    (),
    .next_valid  (),
    .out_valid   (stage8_valid),
    .out_first   (stage8_first),
    .out_tag     (stage8_tag),
    .out_re      (stage8_re),
    .out_im      (stage8_im)
  );

  ssbd_fft_delay #(.DEPTH(1), .WIDTH(42)) u_line1 (
    .clk   (clk),
    .rst_n (rst_n),
    .write (stage7_valid),
    .read  (1'b1),
    .d     ({line8_in_im, line8_in_re}),
    .q     ({line8_out_im, line8_out_re})
  );

  // OUTPUT ROUNDING, SCALED BY 1/8
  logic signed [21:0] rounding_re;
  logic signed [21:0] rounding_im;
  logic [7:0]         out_index;

  assign rounding_re = 22'(stage8_re) + 22'sd4;
  assign rounding_im = 22'(stage8_im) + 22'sd4;

  always_ff @(posedge clk) begin
    out_re <= rounding_re[20:3];
    out_im <= rounding_im[20:3];
    out_tag <= stage8_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 8'd0;
    end else begin
      out_valid <= stage8_valid;
      out_index <= stage8_first ? 8'd0 : out_index + 8'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bin
    assign out_bin[i] = out_index[7-i];
  end

  // BUSY
  // Held from the first valid input until the cycle that drops out_valid
  // after the last output, so the clock gate lets every block leave.
  logic [8:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 9'd0;
      busy <= 1'b0;
    end else begin
      drain <= in_valid ? LATENCY : (drain != 9'd0) ? drain - 9'd1 : 9'd0;
      busy <= in_valid || (drain > 9'd1);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage8_valid |-> (rounding_re[21:20] == {2{rounding_re[20]}} && rounding_im[21:20] == {2{rounding_im[20]}}))
    else $error("ssbd_fft: output rounding overflows 18 bits");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage8_first |-> (!out_valid || out_index == 8'd255))
    else $error("ssbd_fft: output block started inside another");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (line128_raddr != line128_waddr) && (line64_raddr != line64_waddr) && (line32_raddr != line32_waddr))
    else $error("ssbd_fft: line macro read and write on one address");

endmodule
