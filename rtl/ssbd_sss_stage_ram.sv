// Streaming Hadamard stage with its delay-feedback line in a register-file macro.
module ssbd_sss_stage_ram #(
  parameter int DEPTH = 64,         // 64 (64x64 macro) or 32 (32x46 macro)
  parameter int WIDTH = 21          // input width, the output is one bit wider
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic                    out_start,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = 2 * (WIDTH + 1);

  // POSITION IN THE BLOCK OF 2 x DEPTH
  logic [ADDR_BITS:0] count;
  logic [ADDR_BITS:0] position;

  assign position = in_start ? '0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= position + 1'b1;
    end
  end

  // READ PIPELINE
  // A sample's line word is read as the sample enters and written back three
  // cycles later, so the word read in that cycle belongs to another address.
  logic                    a_valid;
  logic                    a_start;
  logic                    a_second_half;
  logic [ADDR_BITS-1:0]    a_address;
  logic signed [WIDTH-1:0] a_re;
  logic signed [WIDTH-1:0] a_im;
  logic                    b_valid;
  logic                    b_start;
  logic                    b_second_half;
  logic [ADDR_BITS-1:0]    b_address;
  logic signed [WIDTH-1:0] b_re;
  logic signed [WIDTH-1:0] b_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_start <= in_start;
    a_second_half <= position[ADDR_BITS];
    a_address <= position[ADDR_BITS-1:0];
    a_re <= in_re;
    a_im <= in_im;
    b_start <= a_start;
    b_second_half <= a_second_half;
    b_address <= a_address;
    b_re <= a_re;
    b_im <= a_im;
  end

  // LINE MACRO
  logic                    write_enable;
  logic [ADDR_BITS-1:0]    write_address;
  logic [WORD_BITS-1:0]    write_word;
  logic [WORD_BITS-1:0]    read_word;
  logic signed [WIDTH:0]   head_re;
  logic signed [WIDTH:0]   head_im;

  generate
    if (DEPTH == 64) begin : g_line64
      logic [63:0] read_data;

      ssbd_rf_64x64 wht_line64 (
        .wclk  (clk),
        .we    (write_enable),
        .waddr (write_address),
        .wdata ({{(64-WORD_BITS){1'b0}}, write_word}),
        .rclk  (clk),
        .re    (in_valid),
        .raddr (position[ADDR_BITS-1:0]),
        .rdata (read_data)
      );

      assign read_word = read_data[WORD_BITS-1:0];
    end else begin : g_line32
      ssbd_rf_32x46 wht_line32 (
        .wclk  (clk),
        .we    (write_enable),
        .waddr (write_address),
        .wdata (write_word),
        .rclk  (clk),
        .re    (in_valid),
        .raddr (position[ADDR_BITS-1:0]),
        .rdata (read_word)
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    head_re <= read_word[WORD_BITS-1:WIDTH+1];
    head_im <= read_word[WIDTH:0];
  end

  // BUTTERFLY
  logic signed [WIDTH+1:0] sum_re;
  logic signed [WIDTH+1:0] sum_im;
  logic signed [WIDTH+1:0] difference_re;
  logic signed [WIDTH+1:0] difference_im;

  ssbd_sss_butterfly #(.WIDTH(WIDTH)) u_butterfly_re (
    .a          (head_re),
    .b          (b_re),
    .sum        (sum_re),
    .difference (difference_re)
  );

  ssbd_sss_butterfly #(.WIDTH(WIDTH)) u_butterfly_im (
    .a          (head_im),
    .b          (b_im),
    .sum        (sum_im),
    .difference (difference_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      write_enable <= b_valid;
      out_valid <= b_valid;
      out_start <= b_valid && b_start;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= b_address;
    if (b_second_half) begin
      write_word <= {difference_re[WIDTH:0], difference_im[WIDTH:0]};
      out_re <= sum_re[WIDTH:0];
      out_im <= sum_im[WIDTH:0];
    end else begin
      write_word <= {b_re[WIDTH-1], b_re, b_im[WIDTH-1], b_im};
      out_re <= head_re;
      out_im <= head_im;
    end
  end

  // NO WRAP
  a_head_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    b_valid && b_second_half && !$isunknown({head_re, head_im})
    |-> head_re[WIDTH] == head_re[WIDTH-1] && head_im[WIDTH] == head_im[WIDTH-1]);

  a_no_wrap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    b_valid && b_second_half && !$isunknown({sum_re, sum_im, difference_re, difference_im})
    |-> sum_re[WIDTH+1] == sum_re[WIDTH] && sum_im[WIDTH+1] == sum_im[WIDTH]
        && difference_re[WIDTH+1] == difference_re[WIDTH] && difference_im[WIDTH+1] == difference_im[WIDTH]);

  // The macro model leaves a read of the address written in the same cycle undefined
  a_read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_valid && write_enable && position[ADDR_BITS-1:0] == write_address));

endmodule
