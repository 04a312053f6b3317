// PSS channel estimate, equalization and the ping-pong tone buffer.
module ssbd_chest
  import ssbd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  cand_t              desc0,
  input  cand_t              desc1,

  input  logic               fft_valid,
  input  logic [7:0]         fft_bin,
  input  logic [2:0]         fft_tag,
  input  logic signed [17:0] fft_re,
  input  logic signed [17:0] fft_im,

  input  logic               tb_rd_en,
  input  logic               tb_rd_half,
  input  logic               tb_rd_bank,
  input  logic [6:0]         tb_rd_addr,
  output logic [63:0]        tb_rd_data,

  output logic [1:0]         sss_ready,
  output logic [1:0]         pbch_ready,
  input  logic [1:0]         half_release,

  output logic               busy
);

  // INPUT REGISTERS
  logic               in_valid;
  logic [7:0]         in_bin;
  logic [2:0]         in_tag;
  logic signed [17:0] in_re;
  logic signed [17:0] in_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_bin <= fft_bin;
    in_tag <= fft_tag;
    in_re <= fft_re;
    in_im <= fft_im;
  end

  // TONE DECODE
  logic [7:0] k;
  logic [1:0] symbol;
  logic       half;
  logic       in_sync;
  logic       is_pss;
  logic       is_sss;
  logic       is_pbch;
  logic [6:0] pss_n;
  logic       pss_negative;
  cand_t      desc;

  assign k = in_bin + 8'd120;
  assign symbol = in_tag[1:0];
  assign half = in_tag[2];
  assign in_sync = k >= 8'd56 && k <= 8'd182;
  assign is_pss = symbol == 2'd0 && in_sync;
  assign is_sss = symbol == 2'd2 && in_sync;
  assign is_pbch = k < 8'd240 && (symbol == 2'd1 || symbol == 2'd3 || (symbol == 2'd2 && (k < 8'd48 || k >= 8'd192)));
  assign pss_n = 7'(k - 8'd56);
  assign desc = half ? desc1 : desc0;

  ssbd_chest_pss u_pss (
    .sector   (desc.sector),
    .n        (pss_n),
    .negative (pss_negative)
  );

  // PSS TONES
  logic               pss_valid;
  logic               pss_first;
  logic               pss_last;
  logic [3:0]         pss_band;
  logic signed [18:0] pss_re;
  logic signed [18:0] pss_im;
  logic               pss_new;
  logic               pss_detect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pss_valid <= 1'b0;
    end else begin
      pss_valid <= in_valid && is_pss;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && is_pss) begin
      pss_first <= in_bin == 8'd0;
      pss_last <= in_bin == 8'd255;
      pss_band <= pss_n[6:3];
      pss_re <= pss_negative ? -19'(in_re) : 19'(in_re);
      pss_im <= pss_negative ? -19'(in_im) : 19'(in_im);
      pss_new <= desc.new_combination;
      pss_detect <= desc.detect_only;
    end
  end

  // EQUALIZER TONES
  typedef struct packed {
    logic       use_tone;
    logic       sss;
    logic [1:0] position;
    logic [5:0] group;
    logic [1:0] symbol;
    logic       half;
  } tone_t;

  tone_t              eq_tone;
  logic               eq_valid;
  logic [4:0]         eq_band;
  logic signed [17:0] eq_re;
  logic signed [17:0] eq_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= in_valid && symbol != 2'd0;
    end
  end

  // The tone fields load for every bin of symbols 1 to 3, because unused bins write zero, and the
  // operands only for used tones.
  always_ff @(posedge clk) begin
    if (in_valid && symbol != 2'd0) begin
      eq_tone.use_tone <= is_sss || is_pbch;
      eq_tone.sss <= is_sss;
      eq_tone.position <= in_bin[7:6];
      eq_tone.group <= in_bin[5:0];
      eq_tone.symbol <= symbol;
      eq_tone.half <= half;
    end
    if (in_valid && (is_sss || is_pbch)) begin
      eq_band <= k[7:3];
      eq_re <= in_re;
      eq_im <= in_im;
    end
  end

  // ESTIMATE
  logic               est_request;
  logic signed [17:0] est_a_re;
  logic signed [17:0] est_a_im;
  logic signed [11:0] est_b_re;
  logic signed [11:0] est_b_im;
  logic signed [11:0] band_re;
  logic signed [11:0] band_im;
  logic [4:0]         tone_shift;
  logic [4:0]         sss_shift;
  logic               est_running;
  logic signed [30:0] product_re;
  logic signed [30:0] product_im;

  ssbd_chest_estimate u_estimate (
    .clk             (clk),
    .rst_n           (rst_n),
    .pss_valid       (pss_valid),
    .pss_first       (pss_first),
    .pss_last        (pss_last),
    .pss_band        (pss_band),
    .pss_re          (pss_re),
    .pss_im          (pss_im),
    .new_combination (pss_new),
    .detect_only     (pss_detect),
    .mul_request     (est_request),
    .mul_a_re        (est_a_re),
    .mul_a_im        (est_a_im),
    .mul_b_re        (est_b_re),
    .mul_b_im        (est_b_im),
    .mul_p_re        (product_re),
    .mul_p_im        (product_im),
    .band_index      (eq_band),
    .band_re         (band_re),
    .band_im         (band_im),
    .tone_shift      (tone_shift),
    .sss_shift       (sss_shift),
    .running         (est_running)
  );

  // MULTIPLIER
  // The estimate runs only between symbols 0 and 1, so it never meets an equalizer tone.
  ssbd_chest_cmul u_cmul (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (est_request || (eq_valid && eq_tone.use_tone)),
    .a_re  (est_request ? est_a_re : eq_re),
    .a_im  (est_request ? est_a_im : eq_im),
    .b_re  (est_request ? est_b_re : band_re),
    .b_im  (est_request ? est_b_im : band_im),
    .p_re  (product_re),
    .p_im  (product_im)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(est_running && eq_valid))
        else $error("equalizer tone during the channel estimate");
    end
  end

  tone_t      product_tone [3];
  logic [2:0] product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[1:0], eq_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (eq_valid) begin
      product_tone[0] <= eq_tone;
    end
    if (product_valid[0]) begin
      product_tone[1] <= product_tone[0];
    end
    if (product_valid[1]) begin
      product_tone[2] <= product_tone[1];
    end
  end

  // SCALING
  // A tone is shifted with one spare fraction bit, then rounded half up and saturated.
  tone_t              shift_tone;
  logic               shift_valid;
  logic signed [31:0] halves_re;
  logic signed [31:0] halves_im;
  logic [4:0]         product_shift;

  assign product_shift = product_tone[2].sss ? sss_shift : tone_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= product_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid[2]) begin
      shift_tone <= product_tone[2];
    end
    if (product_valid[2] && product_tone[2].use_tone) begin
      halves_re <= $signed({product_re, 1'b0}) >>> product_shift;
      halves_im <= $signed({product_im, 1'b0}) >>> product_shift;
    end
  end

  logic signed [30:0] rounded_re;
  logic signed [30:0] rounded_im;
  logic signed [15:0] wide_re;
  logic signed [15:0] wide_im;
  logic signed [7:0]  narrow_re;
  logic signed [7:0]  narrow_im;

  assign rounded_re = 31'((halves_re + 32'sd1) >>> 1);
  assign rounded_im = 31'((halves_im + 32'sd1) >>> 1);
  assign wide_re = rounded_re > 31'sd32767 ? 16'sd32767 : (rounded_re < -31'sd32768 ? -16'sd32768 : rounded_re[15:0]);
  assign wide_im = rounded_im > 31'sd32767 ? 16'sd32767 : (rounded_im < -31'sd32768 ? -16'sd32768 : rounded_im[15:0]);
  assign narrow_re = rounded_re > 31'sd127 ? 8'sd127 : (rounded_re < -31'sd128 ? -8'sd128 : rounded_re[7:0]);
  assign narrow_im = rounded_im > 31'sd127 ? 8'sd127 : (rounded_im < -31'sd128 ? -8'sd128 : rounded_im[7:0]);

  tone_t       out_tone;
  logic        out_valid;
  logic [31:0] out_sss;
  logic [15:0] out_pbch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      out_tone <= shift_tone;
      out_sss <= shift_tone.use_tone && shift_tone.sss ? {wide_im, wide_re} : 32'd0;
      out_pbch <= shift_tone.use_tone && !shift_tone.sss ? {narrow_im, narrow_re} : 16'd0;
    end
  end

  // WORD ASSEMBLY
  // Bins of a group arrive as slots 2, 0, 3, 1, and the group's last bin loads the staging words.
  logic [15:0] slot0;
  logic [15:0] slot2;
  logic [15:0] slot3;
  logic [31:0] sss_high;
  logic        write_a;
  logic        write_b;
  logic        write_half;
  logic [6:0]  address_a;
  logic [6:0]  address_b;
  logic [63:0] staging_a;
  logic [63:0] staging_b;
  logic        last_sss;
  logic        last_pbch;
  logic        group_end;
  logic        pbch_middle;

  assign group_end = out_valid && out_tone.position == 2'b11;
  assign pbch_middle = out_tone.group >= 6'd8 && out_tone.group <= 6'd55;

  always_ff @(posedge clk) begin
    if (out_valid && out_tone.position == 2'b00) begin
      slot2 <= out_pbch;
      sss_high <= out_sss;
    end
    if (out_valid && out_tone.position == 2'b10) begin
      slot0 <= out_pbch;
    end
    if (out_valid && out_tone.position == 2'b01) begin
      slot3 <= out_pbch;
    end
    if (group_end) begin
      staging_a <= out_tone.symbol == 2'd2 ? {sss_high, out_sss} : {slot3, slot2, out_pbch, slot0};
      staging_b <= {slot3, slot2, out_pbch, slot0};
      address_a <= {out_tone.symbol == 2'd1, out_tone.group};
      address_b <= {out_tone.symbol == 2'd3, out_tone.group};
      write_half <= out_tone.half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      last_sss <= 1'b0;
      last_pbch <= 1'b0;
    end else begin
      write_a <= group_end && (out_tone.symbol == 2'd1 || out_tone.symbol == 2'd2);
      write_b <= group_end && (out_tone.symbol == 2'd3 || (out_tone.symbol == 2'd2 && pbch_middle));
      last_sss <= group_end && out_tone.symbol == 2'd2 && out_tone.group == 6'd63;
      last_pbch <= group_end && out_tone.symbol == 2'd3 && out_tone.group == 6'd63;
    end
  end

  // TONE BUFFER
  logic [3:0]  ram_write;
  logic [3:0]  ram_read;
  logic [63:0] ram_data [4];
  logic [1:0]  read_select;
  logic        read_pending;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ram_write[i] = (i % 2 == 0 ? write_a : write_b) && write_half == 1'(i / 2);
      ram_read[i] = tb_rd_en && {tb_rd_half, tb_rd_bank} == 2'(i);
    end
  end

  ssbd_sp_128x64 tone_ram0 (
    .clk   (clk),
    .ce    (ram_write[0] || ram_read[0]),
    .we    (ram_write[0]),
    .addr  (ram_write[0] ? address_a : tb_rd_addr),
    .wdata (staging_a),
    .rdata (ram_data[0])
  );

  ssbd_sp_128x64 tone_ram1 (
    .clk   (clk),
    .ce    (ram_write[1] || ram_read[1]),
    .we    (ram_write[1]),
    .addr  (ram_write[1] ? address_b : tb_rd_addr),
    .wdata (staging_b),
    .rdata (ram_data[1])
  );

  ssbd_sp_128x64 tone_ram2 (
    .clk   (clk),
    .ce    (ram_write[2] || ram_read[2]),
    .we    (ram_write[2]),
    .addr  (ram_write[2] ? address_a : tb_rd_addr),
    .wdata (staging_a),
    .rdata (ram_data[2])
  );

  ssbd_sp_128x64 tone_ram3 (
    .clk   (clk),
    .ce    (ram_write[3] || ram_read[3]),
    .we    (ram_write[3]),
    .addr  (ram_write[3] ? address_b : tb_rd_addr),
    .wdata (staging_b),
    .rdata (ram_data[3])
  );

  // A single-port macro cannot read and write in one cycle, and the schedule keeps them apart.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((ram_write & ram_read) == 4'd0)
        else $error("tone buffer read and write on one macro in the same cycle");
    end
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= tb_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_rd_en) begin
      read_select <= {tb_rd_half, tb_rd_bank};
    end
    if (read_pending) begin
      tb_rd_data <= ram_data[read_select];
    end
  end

  // READY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sss_ready <= '0;
      pbch_ready <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (last_sss && write_half == 1'(h)) begin
          sss_ready[h] <= 1'b1;
        end else if (half_release[h]) begin
          sss_ready[h] <= 1'b0;
        end
        if (last_pbch && write_half == 1'(h)) begin
          pbch_ready[h] <= 1'b1;
        end else if (half_release[h]) begin
          pbch_ready[h] <= 1'b0;
        end
      end
    end
  end

  // BUSY
  // Candidates overlap by one symbol at most, so two can be open at once.
  logic [1:0] open_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + 2'(pss_valid && pss_first) - 2'(last_pbch);
    end
  end

  assign busy = in_valid || pss_valid || eq_valid || open_count != 2'd0;

endmodule
