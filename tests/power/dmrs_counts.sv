// Dead loads of the DMRS tester's free registers on a run of the top-level testbench.
`define DMRS_DUT ssbd_tb.dut
`define DMRS_GROUP(LABEL, REGISTER, QUALIFIER) \
  dmrs_counts_group #(.NAME(`"REGISTER`")) LABEL ( \
    .clk       (ssbd_tb.clk), \
    .enable    (`DMRS_DUT.dmrs_enable), \
    .qualifier (QUALIFIER), \
    .value     ({`DMRS_DUT.REGISTER}) \
  );

module dmrs_counts;

  // UNIT ACTIVITY
  longint cycles;
  longint enabled;
  longint sweeps;
  longint tones;
  longint busy;

  initial begin
    cycles = 0;
    enabled = 0;
    sweeps = 0;
    tones = 0;
    busy = 0;
  end

  always @(negedge ssbd_tb.clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(`DMRS_DUT.dmrs_enable);
    sweeps <= sweeps + longint'(`DMRS_DUT.u_dmrs.dmrs_start);
    tones <= tones + longint'(`DMRS_DUT.u_dmrs.dmrs_valid);
    busy <= busy + longint'(`DMRS_DUT.u_dmrs.running);
  end

  final begin
    $display("POWER dmrs: %0d cycles, gate enabled in %0d (%0.1f%%), %0d sweeps", cycles, enabled,
             100.0 * enabled / cycles, sweeps);
    if (sweeps > 0) begin
      $display("POWER dmrs: per sweep %0.1f tones and %0.1f running cycles", real'(tones) / sweeps,
               real'(busy) / sweeps);
    end
  end

  // CONTROL
  `DMRS_GROUP(u_load_valid, u_dmrs.load_valid, 1'b1)
  `DMRS_GROUP(u_in_valid, u_dmrs.in_valid, 1'b1)
  `DMRS_GROUP(u_line_valid, u_dmrs.line_valid, 1'b1)
  `DMRS_GROUP(u_read_valid, u_dmrs.read_valid, 1'b1)
  `DMRS_GROUP(u_square_valid, u_dmrs.square_valid, 1'b1)
  `DMRS_GROUP(u_power_valid, u_dmrs.power_valid, 1'b1)
  `DMRS_GROUP(u_dmrs_done, u_dmrs.dmrs_done, 1'b1)

  // SEQUENCE LOAD
  `DMRS_GROUP(u_group_product_q, u_dmrs.group_product_q, `DMRS_DUT.u_dmrs.loading)
  `DMRS_GROUP(u_hypothesis_plus_q, u_dmrs.hypothesis_plus_q, `DMRS_DUT.u_dmrs.loading)
  `DMRS_GROUP(u_load_target, u_dmrs.load_target, `DMRS_DUT.u_dmrs.loading)

  // TONE LINE
  `DMRS_GROUP(u_in_last, u_dmrs.in_last, `DMRS_DUT.u_dmrs.dmrs_valid)
  `DMRS_GROUP(u_in_x1_bits, u_dmrs.in_x1_bits, `DMRS_DUT.u_dmrs.dmrs_valid)
  `DMRS_GROUP(u_in_re, u_dmrs.in_re, `DMRS_DUT.u_dmrs.dmrs_valid)
  `DMRS_GROUP(u_in_im, u_dmrs.in_im, `DMRS_DUT.u_dmrs.dmrs_valid)
  `DMRS_GROUP(u_line0, u_dmrs.line[0], `DMRS_DUT.u_dmrs.in_valid)
  if (`SSBD_DMRS_CORRELATORS > 1) begin : g_line1
    `DMRS_GROUP(u_line1, u_dmrs.line[1], `DMRS_DUT.u_dmrs.line_valid[0])
  end
  if (`SSBD_DMRS_CORRELATORS > 2) begin : g_line2
    `DMRS_GROUP(u_line2, u_dmrs.line[2], `DMRS_DUT.u_dmrs.line_valid[1])
  end
  if (`SSBD_DMRS_CORRELATORS > 3) begin : g_line3
    `DMRS_GROUP(u_line3, u_dmrs.line[3], `DMRS_DUT.u_dmrs.line_valid[2])
  end
  if (`SSBD_DMRS_CORRELATORS > 4) begin : g_line4
    `DMRS_GROUP(u_line4, u_dmrs.line[4], `DMRS_DUT.u_dmrs.line_valid[3])
  end
  if (`SSBD_DMRS_CORRELATORS > 5) begin : g_line5
    `DMRS_GROUP(u_line5, u_dmrs.line[5], `DMRS_DUT.u_dmrs.line_valid[4])
  end
  if (`SSBD_DMRS_CORRELATORS > 6) begin : g_line6
    `DMRS_GROUP(u_line6, u_dmrs.line[6], `DMRS_DUT.u_dmrs.line_valid[5])
  end
  if (`SSBD_DMRS_CORRELATORS > 7) begin : g_line7
    `DMRS_GROUP(u_line7, u_dmrs.line[7], `DMRS_DUT.u_dmrs.line_valid[6])
  end

  // METRIC
  `DMRS_GROUP(u_read_re, u_dmrs.read_re, `DMRS_DUT.u_dmrs.reading)
  `DMRS_GROUP(u_read_im, u_dmrs.read_im, `DMRS_DUT.u_dmrs.reading)
  `DMRS_GROUP(u_read_hypothesis, u_dmrs.read_hypothesis, `DMRS_DUT.u_dmrs.reading)
  `DMRS_GROUP(u_square_hypothesis, u_dmrs.square_hypothesis, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_power_hypothesis, u_dmrs.power_hypothesis, `DMRS_DUT.u_dmrs.square_valid)
  `DMRS_GROUP(u_re_high_high, u_dmrs.u_power.re_high_high, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_im_high_high, u_dmrs.u_power.im_high_high, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_re_high_low, u_dmrs.u_power.re_high_low, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_im_high_low, u_dmrs.u_power.im_high_low, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_re_low_low, u_dmrs.u_power.re_low_low, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_im_low_low, u_dmrs.u_power.im_low_low, `DMRS_DUT.u_dmrs.read_valid)
  `DMRS_GROUP(u_power, u_dmrs.u_power.power, `DMRS_DUT.u_dmrs.square_valid)

endmodule

// Counts the edges that load a register while its qualifier is low, and the bits they change.
module dmrs_counts_group #(
  parameter string NAME = ""
) (
  input logic        clk,
  input logic        enable,
  input logic        qualifier,
  input logic [63:0] value
);

  longint      enabled;
  longint      dead;
  longint      dead_changed;
  longint      dead_bits;
  longint      live_bits;
  logic        pending;
  logic        pending_dead;
  logic [63:0] previous;

  initial begin
    enabled = 0;
    dead = 0;
    dead_changed = 0;
    dead_bits = 0;
    live_bits = 0;
    pending = 1'b0;
    pending_dead = 1'b0;
  end

  // Values read at the falling edge hold for the next rising edge, so each
  // sample closes the edge before it.
  always @(negedge clk) begin
    if (pending) begin
      if (pending_dead) begin
        dead_changed <= dead_changed + longint'(value != previous);
        dead_bits <= dead_bits + longint'($countones(value ^ previous));
      end else begin
        live_bits <= live_bits + longint'($countones(value ^ previous));
      end
    end
    pending <= enable;
    pending_dead <= enable && !qualifier;
    enabled <= enabled + longint'(enable);
    dead <= dead + longint'(enable && !qualifier);
    previous <= value;
  end

  final begin
    $display("POWER\t%s\t%0d\t%0d\t%0d\t%0d\t%0d", NAME, enabled, dead, dead_changed, dead_bits, live_bits);
  end

endmodule

`undef DMRS_GROUP
`undef DMRS_DUT
