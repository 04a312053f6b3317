// Serial CORDIC that turns the phase-slope sum into a unit phasor of the same angle.
module ssbd_chest_cordic (
  input  logic               clk,

  input  logic               load,
  input  logic signed [16:0] start_re,
  input  logic signed [16:0] start_im,
  input  logic               step,
  input  logic [3:0]         iteration,

  output logic signed [12:0] phasor_re,
  output logic signed [12:0] phasor_im
);

  localparam logic signed [12:0] START = 13'sd622;   // 2^10 over the gain of 12 iterations

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [12:0] u_re_shifted;
  logic signed [12:0] u_im_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign u_re_shifted = phasor_re >>> iteration;
  assign u_im_shifted = phasor_im >>> iteration;

  // Vector the sum onto the positive real axis and turn the phasor the other way.
  always_ff @(posedge clk) begin
    if (load) begin
      if (start_re < 0) begin
        if (start_im >= 0) begin
          x <= 20'(start_im);
          y <= -20'(start_re);
          phasor_re <= '0;
          phasor_im <= START;
        end else begin
          x <= -20'(start_im);
          y <= 20'(start_re);
          phasor_re <= '0;
          phasor_im <= -START;
        end
      end else begin
        x <= 20'(start_re);
        y <= 20'(start_im);
        phasor_re <= START;
        phasor_im <= '0;
      end
    end else if (step) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        phasor_re <= phasor_re - u_im_shifted;
        phasor_im <= phasor_im + u_re_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        phasor_re <= phasor_re + u_im_shifted;
        phasor_im <= phasor_im - u_re_shifted;
      end
    end
  end

endmodule
