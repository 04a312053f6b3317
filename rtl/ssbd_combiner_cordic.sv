// Iterative CORDIC for phasors (rotation) and the SSS peak angle (vectoring).
module ssbd_combiner_cordic (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               vector,        // 1: angle of (x_in, y_in), 0: cos and sin of angle_in
  input  logic signed [17:0] angle_in,      // one turn is 2^18
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,

  output logic               done,
  output logic signed [13:0] cos_out,       // 1.0 is 4096
  output logic signed [13:0] sin_out,
  output logic signed [17:0] angle_out
);

  localparam int STEPS = 13;
  localparam logic signed [17:0] START_X = 18'sd9949;   // 2^14 over the gain of 13 steps
  localparam logic signed [17:0] HALF_TURN = 18'sh20000;

  logic               running;
  logic               second_half;   // each step takes two cycles: shift, then add
  logic [3:0]         step;
  logic               mode_vector;
  logic               zero_input;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] arctan;
  logic               turn_down;
  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic               far_half;
  logic signed [17:0] x_round;
  logic signed [17:0] y_round;

  // ARCTANGENT TABLE
  always_comb begin
    case (step)
      4'd0:    arctan = 18'sd32768;
      4'd1:    arctan = 18'sd19344;
      4'd2:    arctan = 18'sd10221;
      4'd3:    arctan = 18'sd5188;
      4'd4:    arctan = 18'sd2604;
      4'd5:    arctan = 18'sd1303;
      4'd6:    arctan = 18'sd652;
      4'd7:    arctan = 18'sd326;
      4'd8:    arctan = 18'sd163;
      4'd9:    arctan = 18'sd81;
      4'd10:   arctan = 18'sd41;
      4'd11:   arctan = 18'sd20;
      4'd12:   arctan = 18'sd10;
      default: arctan = 18'sd0;
    endcase
  end

  // START VALUES
  // A rotation beyond a quarter turn starts from -x and a half turn less.
  assign far_half = angle_in[17] ^ angle_in[16];
  assign x_start = {{2{x_in[15]}}, x_in};
  assign y_start = {{2{y_in[15]}}, y_in};

  // ONE STEP
  // The shifted operands are registered first to keep the barrel shifter and the adders in separate cycles.
  assign turn_down = mode_vector ? !y[17] : z[17];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      second_half <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && second_half && (step == 4'(STEPS - 1));
      if (start) begin
        running <= 1'b1;
        second_half <= 1'b0;
      end else if (running) begin
        second_half <= !second_half;
        if (second_half && (step == 4'(STEPS - 1))) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && !second_half) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 4'd0;
      mode_vector <= vector;
      if (vector) begin
        zero_input <= (x_in == 16'sd0) && (y_in == 16'sd0);
        x <= x_in[15] ? -x_start : x_start;
        y <= x_in[15] ? -y_start : y_start;
        z <= x_in[15] ? HALF_TURN : 18'sd0;
      end else begin
        zero_input <= 1'b0;
        x <= far_half ? -START_X : START_X;
        y <= 18'sd0;
        z <= far_half ? {~angle_in[17], angle_in[16:0]} : angle_in;
      end
    end else if (running && second_half) begin
      step <= step + 4'd1;
      if (turn_down) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctan;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctan;
      end
    end
  end

  // OUTPUTS
  // The registers hold after the last step, so the outputs are read from them directly.
  assign x_round = x + 18'sd2;
  assign y_round = y + 18'sd2;
  assign cos_out = x_round[15:2];
  assign sin_out = y_round[15:2];
  assign angle_out = zero_input ? 18'sd0 : z;

endmodule
