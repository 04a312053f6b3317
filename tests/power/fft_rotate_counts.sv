// Counts the FFT rotators' samples with the twiddle W = 1 and the register activity that holding on them saves.
module ssbd_fft_rotate_tally #(
  parameter string NAME = "u_rotate1",
  parameter int WIDTH = 18,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT = 13,
  parameter int INDEX_BITS = 8,
  parameter int SPAN = 256
) (
  input logic                        clk,
  input logic                        unit_enable,
  input logic                        in_valid,
  input logic                        in_first,
  input logic signed [WIDTH-1:0]     in_re,
  input logic signed [WIDTH-1:0]     in_im,
  input logic [INDEX_BITS-1:0]       index,
  input logic [41:0]                 twiddle,
  input logic [3:0]                  valid_pipe,
  input logic [3*WIDTH:0]            operands,
  input logic [9*(WIDTH+6)-1:0]      partials,
  input logic [3*(WIDTH+15)-1:0]     products
);

  localparam int OPERAND_BITS = 3 * WIDTH + 1;
  localparam int PARTIAL_BITS = 9 * (WIDTH + 6);
  localparam int PRODUCT_BITS = 3 * (WIDTH + 15);
  localparam int BYPASS_BITS = 2 * OUT_WIDTH;
  localparam int TOTAL_WIDTH = WIDTH + 16;
  localparam int QUARTER = SPAN / 4;
  localparam logic signed [TOTAL_WIDTH-1:0] HALF = TOTAL_WIDTH'(1) <<< (SHIFT - 1);

  // SAMPLE FLAGS
  // The index of a sample is formed one cycle before the sample reaches
  // in_re. Its exponent also follows from its position t in the block: it is
  // zero when t mod SPAN/4 is zero or t lies in the first quarter of its span.
  // Both must agree on every valid sample.
  logic [7:0] count = '0;
  logic [7:0] position;
  logic       position_trivial;
  logic       index_zero;
  logic [2:0] trivial_pipe;

  assign position = in_first ? 8'd0 : count;
  assign position_trivial = (position % QUARTER) == 0 || ((position / QUARTER) % 4) == 0;

  // HELD COPIES
  // What each register holds when it loads only for valid samples whose
  // twiddle is not W = 1, and what a ring of three bypass words holds.
  logic signed [TOTAL_WIDTH-1:0] direct_re;
  logic signed [TOTAL_WIDTH-1:0] direct_im;
  logic [BYPASS_BITS-1:0]        direct;
  logic [OPERAND_BITS-1:0]       operands_held;
  logic [PARTIAL_BITS-1:0]       partials_held;
  logic [PRODUCT_BITS-1:0]       products_held;
  logic [41:0]                   twiddle_held;
  logic [BYPASS_BITS-1:0]        ring [3];
  logic [1:0]                    pointer = '0;
  logic [OPERAND_BITS-1:0]       operands_last;
  logic [PARTIAL_BITS-1:0]       partials_last;
  logic [PRODUCT_BITS-1:0]       products_last;
  logic [41:0]                   twiddle_last;

  assign direct_re = (TOTAL_WIDTH'(in_re) <<< 12) + HALF;
  assign direct_im = (TOTAL_WIDTH'(in_im) <<< 12) + HALF;
  assign direct = {direct_im[SHIFT +: OUT_WIDTH], direct_re[SHIFT +: OUT_WIDTH]};

  // COUNTS
  // Index 0 counts the registers as they are, index 1 the held copies.
  longint valid = 0;
  longint trivial = 0;
  longint disagree = 0;
  longint operand_loads [2] = '{default: 0};
  longint partial_loads [2] = '{default: 0};
  longint product_loads [2] = '{default: 0};
  longint operand_toggles [2] = '{default: 0};
  longint partial_toggles [2] = '{default: 0};
  longint product_toggles [2] = '{default: 0};
  longint twiddle_toggles [2] = '{default: 0};
  longint ring_loads = 0;
  longint ring_toggles = 0;

  // Sampled on the falling edge, as the unit's flip-flops see the values at
  // the next rising edge. Each pass below is one edge of the unit's clock.
  always @(negedge clk) begin
    if (unit_enable) begin
      count = position + 8'd1;
      if (in_valid) begin
        valid++;
        if (index_zero) begin
          trivial++;
        end
        if (index_zero != position_trivial) begin
          disagree++;
        end
      end

      operand_loads[0] += OPERAND_BITS;
      partial_loads[0] += PARTIAL_BITS;
      product_loads[0] += PRODUCT_BITS;
      operand_toggles[0] += $countones(operands ^ operands_last);
      partial_toggles[0] += $countones(partials ^ partials_last);
      product_toggles[0] += $countones(products ^ products_last);
      twiddle_toggles[0] += $countones(twiddle ^ twiddle_last);

      if (valid_pipe[0] && !trivial_pipe[0]) begin
        operand_loads[1] += OPERAND_BITS;
        operand_toggles[1] += $countones(operands ^ operands_held);
        operands_held = operands;
      end
      if (!(valid_pipe[0] && trivial_pipe[0])) begin
        twiddle_toggles[1] += $countones(twiddle ^ twiddle_held);
        twiddle_held = twiddle;
      end
      if (valid_pipe[1] && !trivial_pipe[1]) begin
        partial_loads[1] += PARTIAL_BITS;
        partial_toggles[1] += $countones(partials ^ partials_held);
        partials_held = partials;
      end
      if (valid_pipe[2] && !trivial_pipe[2]) begin
        product_loads[1] += PRODUCT_BITS;
        product_toggles[1] += $countones(products ^ products_held);
        products_held = products;
      end
      if (in_valid && index_zero) begin
        ring_loads += BYPASS_BITS;
        ring_toggles += $countones(direct ^ ring[pointer]);
        ring[pointer] = direct;
      end

      operands_last = operands;
      partials_last = partials;
      products_last = products;
      twiddle_last = twiddle;
      pointer = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
      trivial_pipe = {trivial_pipe[1:0], index_zero};
      index_zero = index == '0;
    end
  end

  // REPORT
  final begin
    $display("FFT_ROTATE %s valid %0d trivial %0d (%0.1f%%) disagree %0d", NAME, valid, trivial,
             100.0 * trivial / valid, disagree);
    $display("FFT_ROTATE %s operands loads %0d held %0d toggles %0d held %0d", NAME,
             operand_loads[0], operand_loads[1], operand_toggles[0], operand_toggles[1]);
    $display("FFT_ROTATE %s partials loads %0d held %0d toggles %0d held %0d", NAME,
             partial_loads[0], partial_loads[1], partial_toggles[0], partial_toggles[1]);
    $display("FFT_ROTATE %s products loads %0d held %0d toggles %0d held %0d", NAME,
             product_loads[0], product_loads[1], product_toggles[0], product_toggles[1]);
    $display("FFT_ROTATE %s twiddle toggles %0d held %0d", NAME, twiddle_toggles[0], twiddle_toggles[1]);
    $display("FFT_ROTATE %s ring loads %0d toggles %0d", NAME, ring_loads, ring_toggles);
  end

endmodule

module ssbd_fft_rotate_counts (
  input logic clk,
  input logic unit_enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(negedge clk) begin
    cycles++;
    if (unit_enable) begin
      enabled++;
    end
  end

  final begin
    $display("FFT_ROTATE cycles %0d, unit gate enabled %0d (%0.1f%%)", cycles, enabled, 100.0 * enabled / cycles);
  end

  // ROTATORS
  `define TALLY(ROTATE, TWIDDLE, W, O, S, I, N) \
    ssbd_fft_rotate_tally #(.NAME(`"ROTATE`"), .WIDTH(W), .OUT_WIDTH(O), .SHIFT(S), .INDEX_BITS(I), .SPAN(N)) u_``ROTATE ( \
      .clk         (clk), \
      .unit_enable (unit_enable), \
      .in_valid    (u_fft.ROTATE.in_valid), \
      .in_first    (u_fft.ROTATE.in_first), \
      .in_re       (u_fft.ROTATE.in_re), \
      .in_im       (u_fft.ROTATE.in_im), \
      .index       (u_fft.TWIDDLE.index), \
      .twiddle     ({u_fft.ROTATE.twiddle_re, u_fft.ROTATE.twiddle_sum, u_fft.ROTATE.twiddle_difference}), \
      .valid_pipe  (u_fft.ROTATE.valid_pipe), \
      .operands    ({u_fft.ROTATE.a, u_fft.ROTATE.b, u_fft.ROTATE.a_plus_b}), \
      .partials    ({u_fft.ROTATE.k1_low, u_fft.ROTATE.k1_mid, u_fft.ROTATE.k1_high, \
                     u_fft.ROTATE.k2_low, u_fft.ROTATE.k2_mid, u_fft.ROTATE.k2_high, \
                     u_fft.ROTATE.k3_low, u_fft.ROTATE.k3_mid, u_fft.ROTATE.k3_high}), \
      .products    ({u_fft.ROTATE.k1, u_fft.ROTATE.k2, u_fft.ROTATE.k3}) \
    );

  `TALLY(u_rotate1, u_twiddle1, 18, 18, 13, 8, 256)
  `TALLY(u_rotate2, u_twiddle2, 20, 19, 13, 6, 64)
  `TALLY(u_rotate3, u_twiddle3, 21, 19, 14, 4, 16)

  `undef TALLY

endmodule

bind ssbd ssbd_fft_rotate_counts u_fft_rotate_counts (
  .clk         (clk),
  .unit_enable (fft_enable)
);
