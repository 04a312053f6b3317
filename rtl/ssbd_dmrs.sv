// PBCH-DMRS tester: one Gold-sequence correlator for each SSB-index hypothesis.
module ssbd_dmrs #(
  parameter int CORRELATORS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dmrs_start,
  input  logic [9:0]         dmrs_nid,
  input  logic [2:0]         dmrs_hyp_base,
  input  logic [3:0]         dmrs_hyp_count,
  input  logic               dmrs_first_sweep,
  input  logic               dmrs_valid,
  input  logic [7:0]         dmrs_index,
  input  logic signed [15:0] dmrs_re,
  input  logic signed [15:0] dmrs_im,

  output logic               dmrs_done,
  output logic [2:0]         dmrs_hyp,
  output logic [23:0]        dmrs_metric,

  output logic               busy
);

  localparam int LAST_TONE = 143;
  localparam logic [30:0] X1_START = 31'h5e485840;   // x1(1600) .. x1(1630)

  // SWEEP PARAMETERS
  logic       running;
  logic [7:0] group_plus;                             // floor(N_ID / 4) + 1
  logic [1:0] nid_low;
  logic [2:0] base;
  logic [3:0] active_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (dmrs_start) begin
      running <= 1'b1;
    end else if (dmrs_done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dmrs_start) begin
      group_plus <= 8'(dmrs_nid[9:2]) + 8'd1;
      nid_low <= dmrs_nid[1:0];
      base <= dmrs_hyp_base;
      active_count <= dmrs_hyp_count > 4'(CORRELATORS) ? 4'(CORRELATORS) : dmrs_hyp_count;
    end
  end

  // SEQUENCE LOAD
  // One correlator a cycle takes its advanced x2 register, and the tone line
  // below delays correlator i by i cycles so that each starts once loaded,
  // even when the first tone follows dmrs_start at once.
  logic       loading;
  logic [3:0] load_index;
  logic [3:0] hypothesis_plus;
  logic [10:0] group_product;
  logic [10:0] group_product_q;
  logic [3:0]  hypothesis_plus_q;
  logic [30:0] c_init;
  logic [30:0] x2_start;
  logic        load_valid;
  logic [3:0]  load_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
    end else if (dmrs_start) begin
      loading <= 1'b1;
      load_index <= '0;
    end else if (loading) begin
      loading <= load_index != 4'(CORRELATORS - 1);
      load_index <= load_index + 4'd1;
    end
  end

  assign hypothesis_plus = 4'(base) + load_index + 4'd1;
  assign group_product = 11'(hypothesis_plus) * 11'(group_plus);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= loading;
    end
  end

  always_ff @(posedge clk) begin
    group_product_q <= group_product;
    hypothesis_plus_q <= hypothesis_plus;
    load_target <= load_index;
  end

  // c_init = 2^11 (i + 1)(floor(N_ID / 4) + 1) + 2^6 (i + 1) + N_ID mod 4, whose terms never overlap
  assign c_init = {9'd0, group_product_q, 1'b0, hypothesis_plus_q, 4'b0000, nid_low};

  ssbd_dmrs_advance u_advance (
    .c_init (c_init),
    .state  (x2_start)
  );

  // TONE LINE
  typedef struct packed {
    logic               last;
    logic [1:0]         x1_bits;
    logic signed [16:0] sum;
    logic signed [16:0] difference;
  } tone_t;

  tone_t              line [CORRELATORS];
  logic [CORRELATORS-1:0] line_valid;
  logic [30:0]        x1;
  logic               in_valid;
  logic               in_last;
  logic [1:0]         in_x1_bits;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;

  always_ff @(posedge clk) begin
    if (dmrs_start) begin
      x1 <= X1_START;
    end else if (dmrs_valid) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dmrs_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= dmrs_index == 8'(LAST_TONE);
    in_x1_bits <= x1[1:0];
    in_re <= dmrs_re;
    in_im <= dmrs_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[CORRELATORS-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    line[0].last <= in_last;
    line[0].x1_bits <= in_x1_bits;
    line[0].sum <= 17'(in_re) + 17'(in_im);
    line[0].difference <= 17'(in_re) - 17'(in_im);
    for (int i = 1; i < CORRELATORS; i++) begin
      line[i] <= line[i - 1];
    end
  end

  // CORRELATORS
  logic signed [24:0] sum_re [CORRELATORS];
  logic signed [24:0] sum_im [CORRELATORS];

  for (genvar i = 0; i < CORRELATORS; i++) begin : g_correlator
    ssbd_dmrs_correlator u_correlator (
      .clk             (clk),
      .load            (load_valid && load_target == 4'(i)),
      .x2_start        (x2_start),
      .tone_valid      (line_valid[i]),
      .x1_bits         (line[i].x1_bits),
      .tone_sum        (line[i].sum),
      .tone_difference (line[i].difference),
      .sum_re          (sum_re[i]),
      .sum_im          (sum_im[i])
    );
  end

  // METRIC
  // Correlator i holds its final sum one cycle after correlator i - 1, so the sums are read in turn.
  logic               reading;
  logic [3:0]         read_index;
  logic               read_valid;
  logic [3:0]         read_hypothesis;
  logic signed [20:0] read_re;
  logic signed [20:0] read_im;
  logic               square_valid;
  logic [3:0]         square_hypothesis;
  logic               power_valid;
  logic [3:0]         power_hypothesis;
  logic [40:0]        power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
    end else if (line_valid[0] && line[0].last) begin
      reading <= 1'b1;
      read_index <= '0;
    end else if (reading) begin
      reading <= read_index != 4'(CORRELATORS - 1);
      read_index <= read_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      read_valid <= reading;
      square_valid <= read_valid;
      power_valid <= square_valid;
    end
  end

  // The metric registers load only while the sums are read, because the sum under read_index moves
  // with every tone and would toggle the squarers for nothing.
  always_ff @(posedge clk) begin
    if (reading) begin
      read_re <= 21'(sum_re[read_index] >>> 4);
      read_im <= 21'(sum_im[read_index] >>> 4);
      read_hypothesis <= read_index;
    end
    if (read_valid) begin
      square_hypothesis <= read_hypothesis;
    end
    if (square_valid) begin
      power_hypothesis <= square_hypothesis;
    end
  end

  ssbd_dmrs_power u_power (
    .clk           (clk),
    .valid         (read_valid),
    .product_valid (square_valid),
    .re            (read_re),
    .im            (read_im),
    .power         (power)
  );

  // BEST HYPOTHESIS
  // A later hypothesis must be strictly larger, so ties go to the lowest index.
  logic        best_empty;
  logic [40:0] best_power;
  logic        power_active;
  logic        take;
  logic [4:0]  hypothesis_full;

  assign hypothesis_full = 5'(base) + 5'(power_hypothesis);
  assign power_active = power_valid && power_hypothesis < active_count && hypothesis_full <= 5'd7;
  assign take = power_active && (best_empty || power > best_power);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_empty <= 1'b1;
      dmrs_done <= 1'b0;
    end else begin
      if (dmrs_start && dmrs_first_sweep) begin
        best_empty <= 1'b1;
      end else if (take) begin
        best_empty <= 1'b0;
      end
      dmrs_done <= power_valid && power_hypothesis == 4'(CORRELATORS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_power <= power;
      dmrs_hyp <= hypothesis_full[2:0];
      dmrs_metric <= power[40:16] > 25'd16777215 ? 24'd16777215 : power[39:16];
    end
  end

  assign busy = dmrs_start || running || dmrs_done;

  // The combiner starts a sweep only when the last one is done and sends tones only inside one.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dmrs_start && running))
        else $error("DMRS sweep started while one runs");
      assert (!(dmrs_valid && !running))
        else $error("DMRS tone outside a sweep");
    end
  end

endmodule
