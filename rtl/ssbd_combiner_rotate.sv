// Rotate-and-add loop: A_new = P_old A_old + P_tone Y, saturated, with write-back and the detector streams.
module ssbd_combiner_rotate (
  input  logic               clk,
  input  logic               rst_n,

  // step from the sequencer, issued with its tone-buffer read
  input  logic               step_valid,
  input  logic               step_dmrs,
  input  logic [1:0]         step_bank,
  input  logic [6:0]         step_addr,
  input  logic [1:0]         step_lane,
  input  logic               step_pad,
  input  logic               step_fresh,      // A_old is zero
  input  logic               step_write,
  input  logic               step_first,
  input  logic               step_last,
  input  logic [1:0]         step_pass,
  input  logic [7:0]         step_index,
  input  logic [63:0]        tb_rd_data,

  input  logic               phasor_we,
  input  logic [1:0]         phasor_bank,
  input  logic signed [13:0] old_cos,
  input  logic signed [13:0] old_sin,
  input  logic signed [13:0] tone_cos,
  input  logic signed [13:0] tone_sin,

  output logic [3:0]         acc_re,
  output logic [6:0]         acc_raddr,
  input  logic [63:0]        acc_rdata [4],
  output logic [3:0]         acc_we,
  output logic [6:0]         acc_waddr,
  output logic [63:0]        acc_wdata,

  output logic               sss_valid,
  output logic               sss_first,
  output logic               sss_last,
  output logic [1:0]         sss_pass,
  output logic signed [20:0] sss_re,
  output logic signed [20:0] sss_im,
  output logic               dmrs_valid,
  output logic [7:0]         dmrs_index,
  output logic signed [15:0] dmrs_re,
  output logic signed [15:0] dmrs_im
);

  localparam int DEPTH = 9;

  // STEP TAGS
  typedef struct packed {
    logic       dmrs;
    logic [1:0] bank;
    logic [6:0] addr;
    logic [1:0] lane;
    logic       pad;
    logic       fresh;
    logic       write;
    logic       first;
    logic       last;
    logic [1:0] pass;
    logic [7:0] index;
  } tag_t;

  tag_t              tag [DEPTH];
  logic [DEPTH-1:0]  live;
  tag_t              step_tag;

  assign step_tag = '{dmrs: step_dmrs, bank: step_bank, addr: step_addr, lane: step_lane,
                      pad: step_pad, fresh: step_fresh, write: step_write, first: step_first,
                      last: step_last, pass: step_pass, index: step_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[DEPTH-2:0], step_valid};
    end
  end

  // Every pipeline register below loads only with the valid bit of the step that it takes, so the
  // rotate stage keeps its clocks stopped between streams.
  always_ff @(posedge clk) begin
    if (step_valid) begin
      tag[0] <= step_tag;
    end
    for (int i = 1; i < DEPTH; i++) begin
      if (live[i-1]) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  // ACCUMULATOR READ
  // The tone buffer answers two cycles after its read and the bank one cycle after, so the bank read
  // goes one cycle after the tone-buffer read.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acc_re[b] = live[0] && !tag[0].pad && !tag[0].fresh && (tag[0].bank == 2'(b));
    end
  end

  assign acc_raddr = tag[0].addr;

  // OPERANDS
  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [63:0]        old_word;
  logic [15:0]        pbch_slot;
  logic               a_zero;

  assign old_word = acc_rdata[tag[1].bank];
  assign a_zero = tag[1].pad || tag[1].fresh;

  always_comb begin
    case (tag[1].lane)
      2'd0:    pbch_slot = tb_rd_data[15:0];
      2'd1:    pbch_slot = tb_rd_data[31:16];
      2'd2:    pbch_slot = tb_rd_data[47:32];
      default: pbch_slot = tb_rd_data[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (live[1]) begin
      a_re <= a_zero ? 24'sd0 : old_word[23:0];
      a_im <= a_zero ? 24'sd0 : old_word[47:24];
      if (tag[1].pad) begin
        y_re <= 16'sd0;
        y_im <= 16'sd0;
      end else if (tag[1].dmrs) begin
        y_re <= {pbch_slot[7:0], 8'd0};
        y_im <= {pbch_slot[15:8], 8'd0};
      end else begin
        y_re <= tag[1].lane[0] ? tb_rd_data[47:32] : tb_rd_data[15:0];
        y_im <= tag[1].lane[0] ? tb_rd_data[63:48] : tb_rd_data[31:16];
      end
    end
  end

  // PHASOR BANKS
  logic signed [13:0] bank_old_cos [4];
  logic signed [13:0] bank_old_sin [4];
  logic signed [13:0] bank_tone_cos [4];
  logic signed [13:0] bank_tone_sin [4];

  always_ff @(posedge clk) begin
    if (phasor_we) begin
      bank_old_cos[phasor_bank] <= old_cos;
      bank_old_sin[phasor_bank] <= old_sin;
      bank_tone_cos[phasor_bank] <= tone_cos;
      bank_tone_sin[phasor_bank] <= tone_sin;
    end
  end

  // PRE-ADDS
  // Three products per rotation: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d); re = k1 - k3, im = k1 + k2.
  logic signed [24:0] a_sum;
  logic signed [23:0] a_re2;
  logic signed [23:0] a_im2;
  logic signed [16:0] y_sum;
  logic signed [15:0] y_re2;
  logic signed [15:0] y_im2;
  logic signed [13:0] old_c;
  logic signed [14:0] old_e;
  logic signed [14:0] old_f;
  logic signed [13:0] tone_c;
  logic signed [14:0] tone_e;
  logic signed [14:0] tone_f;
  logic signed [13:0] sel_old_cos;
  logic signed [13:0] sel_old_sin;
  logic signed [13:0] sel_tone_cos;
  logic signed [13:0] sel_tone_sin;

  assign sel_old_cos = bank_old_cos[tag[2].bank];
  assign sel_old_sin = bank_old_sin[tag[2].bank];
  assign sel_tone_cos = bank_tone_cos[tag[2].bank];
  assign sel_tone_sin = bank_tone_sin[tag[2].bank];

  always_ff @(posedge clk) begin
    if (live[2]) begin
      a_sum <= 25'(a_re) + 25'(a_im);
      a_re2 <= a_re;
      a_im2 <= a_im;
      y_sum <= 17'(y_re) + 17'(y_im);
      y_re2 <= y_re;
      y_im2 <= y_im;
      old_c <= sel_old_cos;
      old_e <= 15'(sel_old_sin) - 15'(sel_old_cos);
      old_f <= 15'(sel_old_cos) + 15'(sel_old_sin);
      tone_c <= sel_tone_cos;
      tone_e <= 15'(sel_tone_sin) - 15'(sel_tone_cos);
      tone_f <= 15'(sel_tone_cos) + 15'(sel_tone_sin);
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split on the phasor operand into two unsigned 5-bit parts and a signed high part,
  // which keeps every multiplier to three rows of partial products.
  logic signed [5:0]  old_c_low;
  logic signed [5:0]  old_c_mid;
  logic signed [3:0]  old_c_high;
  logic signed [5:0]  old_e_low;
  logic signed [5:0]  old_e_mid;
  logic signed [4:0]  old_e_high;
  logic signed [5:0]  old_f_low;
  logic signed [5:0]  old_f_mid;
  logic signed [4:0]  old_f_high;
  logic signed [5:0]  tone_c_low;
  logic signed [5:0]  tone_c_mid;
  logic signed [3:0]  tone_c_high;
  logic signed [5:0]  tone_e_low;
  logic signed [5:0]  tone_e_mid;
  logic signed [4:0]  tone_e_high;
  logic signed [5:0]  tone_f_low;
  logic signed [5:0]  tone_f_mid;
  logic signed [4:0]  tone_f_high;

  assign old_c_low = {1'b0, old_c[4:0]};
  assign old_c_mid = {1'b0, old_c[9:5]};
  assign old_c_high = old_c[13:10];
  assign old_e_low = {1'b0, old_e[4:0]};
  assign old_e_mid = {1'b0, old_e[9:5]};
  assign old_e_high = old_e[14:10];
  assign old_f_low = {1'b0, old_f[4:0]};
  assign old_f_mid = {1'b0, old_f[9:5]};
  assign old_f_high = old_f[14:10];
  assign tone_c_low = {1'b0, tone_c[4:0]};
  assign tone_c_mid = {1'b0, tone_c[9:5]};
  assign tone_c_high = tone_c[13:10];
  assign tone_e_low = {1'b0, tone_e[4:0]};
  assign tone_e_mid = {1'b0, tone_e[9:5]};
  assign tone_e_high = tone_e[14:10];
  assign tone_f_low = {1'b0, tone_f[4:0]};
  assign tone_f_mid = {1'b0, tone_f[9:5]};
  assign tone_f_high = tone_f[14:10];

  logic signed [30:0] a_k1_low;
  logic signed [30:0] a_k1_mid;
  logic signed [28:0] a_k1_high;
  logic signed [29:0] a_k2_low;
  logic signed [29:0] a_k2_mid;
  logic signed [28:0] a_k2_high;
  logic signed [29:0] a_k3_low;
  logic signed [29:0] a_k3_mid;
  logic signed [28:0] a_k3_high;
  logic signed [22:0] y_k1_low;
  logic signed [22:0] y_k1_mid;
  logic signed [20:0] y_k1_high;
  logic signed [21:0] y_k2_low;
  logic signed [21:0] y_k2_mid;
  logic signed [20:0] y_k2_high;
  logic signed [21:0] y_k3_low;
  logic signed [21:0] y_k3_mid;
  logic signed [20:0] y_k3_high;

  always_ff @(posedge clk) begin
    if (live[3]) begin
      a_k1_low <= 31'(a_sum) * 31'(old_c_low);
      a_k1_mid <= 31'(a_sum) * 31'(old_c_mid);
      a_k1_high <= 29'(a_sum) * 29'(old_c_high);
      a_k2_low <= 30'(a_re2) * 30'(old_e_low);
      a_k2_mid <= 30'(a_re2) * 30'(old_e_mid);
      a_k2_high <= 29'(a_re2) * 29'(old_e_high);
      a_k3_low <= 30'(a_im2) * 30'(old_f_low);
      a_k3_mid <= 30'(a_im2) * 30'(old_f_mid);
      a_k3_high <= 29'(a_im2) * 29'(old_f_high);
      y_k1_low <= 23'(y_sum) * 23'(tone_c_low);
      y_k1_mid <= 23'(y_sum) * 23'(tone_c_mid);
      y_k1_high <= 21'(y_sum) * 21'(tone_c_high);
      y_k2_low <= 22'(y_re2) * 22'(tone_e_low);
      y_k2_mid <= 22'(y_re2) * 22'(tone_e_mid);
      y_k2_high <= 21'(y_re2) * 21'(tone_e_high);
      y_k3_low <= 22'(y_im2) * 22'(tone_f_low);
      y_k3_mid <= 22'(y_im2) * 22'(tone_f_mid);
      y_k3_high <= 21'(y_im2) * 21'(tone_f_high);
    end
  end

  // PRODUCTS
  logic signed [39:0] a_k1;
  logic signed [39:0] a_k2;
  logic signed [39:0] a_k3;
  logic signed [31:0] y_k1;
  logic signed [31:0] y_k2;
  logic signed [31:0] y_k3;

  always_ff @(posedge clk) begin
    if (live[4]) begin
      a_k1 <= (40'(a_k1_high) <<< 10) + (40'(a_k1_mid) <<< 5) + 40'(a_k1_low);
      a_k2 <= (40'(a_k2_high) <<< 10) + (40'(a_k2_mid) <<< 5) + 40'(a_k2_low);
      a_k3 <= (40'(a_k3_high) <<< 10) + (40'(a_k3_mid) <<< 5) + 40'(a_k3_low);
      y_k1 <= (32'(y_k1_high) <<< 10) + (32'(y_k1_mid) <<< 5) + 32'(y_k1_low);
      y_k2 <= (32'(y_k2_high) <<< 10) + (32'(y_k2_mid) <<< 5) + 32'(y_k2_low);
      y_k3 <= (32'(y_k3_high) <<< 10) + (32'(y_k3_mid) <<< 5) + 32'(y_k3_low);
    end
  end

  // ROTATED VALUES, ROUNDED TO THE ACCUMULATOR SCALE
  logic signed [39:0] a_rot_re_full;
  logic signed [39:0] a_rot_im_full;
  logic signed [31:0] y_rot_re_full;
  logic signed [31:0] y_rot_im_full;
  logic signed [27:0] a_rot_re;
  logic signed [27:0] a_rot_im;
  logic signed [19:0] y_rot_re;
  logic signed [19:0] y_rot_im;

  assign a_rot_re_full = a_k1 - a_k3 + 40'sd2048;
  assign a_rot_im_full = a_k1 + a_k2 + 40'sd2048;
  assign y_rot_re_full = y_k1 - y_k3 + 32'sd2048;
  assign y_rot_im_full = y_k1 + y_k2 + 32'sd2048;

  always_ff @(posedge clk) begin
    if (live[5]) begin
      a_rot_re <= a_rot_re_full[39:12];
      a_rot_im <= a_rot_im_full[39:12];
      y_rot_re <= y_rot_re_full[31:12];
      y_rot_im <= y_rot_im_full[31:12];
    end
  end

  // SUM
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  always_ff @(posedge clk) begin
    if (live[6]) begin
      sum_re <= 29'(a_rot_re) + 29'(y_rot_re);
      sum_im <= 29'(a_rot_im) + 29'(y_rot_im);
    end
  end

  // SATURATION
  logic signed [23:0] new_re;
  logic signed [23:0] new_im;

  function automatic logic signed [23:0] saturate24(input logic signed [28:0] value);
    if (value > 29'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -29'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  always_ff @(posedge clk) begin
    if (live[7]) begin
      new_re <= saturate24(sum_re);
      new_im <= saturate24(sum_im);
    end
  end

  // WRITE-BACK
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acc_we[b] = live[8] && tag[8].write && !tag[8].pad && (tag[8].bank == 2'(b));
    end
  end

  assign acc_waddr = tag[8].addr;
  assign acc_wdata = {16'd0, new_im, new_re};

  // DETECTOR STREAMS
  logic signed [24:0] sss_round_re;
  logic signed [24:0] sss_round_im;
  logic signed [24:0] dmrs_round_re;
  logic signed [24:0] dmrs_round_im;

  assign sss_round_re = 25'(new_re) + 25'sd4;
  assign sss_round_im = 25'(new_im) + 25'sd4;
  assign dmrs_round_re = 25'(new_re) + 25'sd128;
  assign dmrs_round_im = 25'(new_im) + 25'sd128;

  function automatic logic signed [20:0] saturate21(input logic signed [21:0] value);
    if (value > 22'sd1048575) begin
      return 21'sh0fffff;
    end else if (value < -22'sd1048576) begin
      return 21'sh100000;
    end
    return value[20:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sss_valid <= 1'b0;
      dmrs_valid <= 1'b0;
    end else begin
      sss_valid <= live[8] && !tag[8].dmrs;
      dmrs_valid <= live[8] && tag[8].dmrs;
    end
  end

  // Each stream holds its data while the other one runs.
  always_ff @(posedge clk) begin
    if (live[8] && !tag[8].dmrs) begin
      sss_first <= tag[8].first;
      sss_last <= tag[8].last;
      sss_pass <= tag[8].pass;
      sss_re <= saturate21(sss_round_re[24:3]);
      sss_im <= saturate21(sss_round_im[24:3]);
    end
    if (live[8] && tag[8].dmrs) begin
      dmrs_index <= tag[8].index;
      dmrs_re <= saturate16(dmrs_round_re[24:8]);
      dmrs_im <= saturate16(dmrs_round_im[24:8]);
    end
  end

  // LOOP BOUND
  // Each write-back read is tagged and must meet its write within eight cycles.
  logic [7:0]  pending;
  logic [8:0]  pending_slot [8];
  logic [7:0]  pending_met;
  logic        read_for_write;

  assign read_for_write = (|acc_re) && tag[0].write;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pending_met[i] = pending[i] && (|acc_we) && (pending_slot[i] == {tag[8].bank, acc_waddr});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[6:0] & ~pending_met[6:0], read_for_write};
    end
    pending_slot[0] <= {tag[0].bank, acc_raddr};
    for (int i = 1; i < 8; i++) begin
      pending_slot[i] <= pending_slot[i-1];
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pending[7] && !pending_met[7]))
    else $error("accumulator read not written back within 8 cycles");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|(acc_re & acc_we) && (acc_raddr == acc_waddr)))
    else $error("accumulator bank read and written at one address in one cycle");

endmodule
