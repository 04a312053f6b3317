// Window read on the frame grid, with CP removal, read mux and rotator phase.
module ssbd_capture_read
  import ssbd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_start,
  input  logic                frame_half,
  input  logic [8:0]          frame_timing,
  input  logic signed [13:0]  frame_cfo,

  output logic [5:0]          read_enable,
  output logic [6:0]          read_address,
  input  logic [5:0][63:0]    read_data,

  output logic                sample_valid,
  output logic                sample_first,
  output logic [2:0]          sample_tag,
  output logic signed [15:0]  sample_re,
  output logic signed [15:0]  sample_im,
  output logic [9:0]          sample_phase,  // derotation angle in units of 2 pi / 1024

  output logic                busy
);

  localparam logic [10:0] LAST_SLOT = 11'(FRAME_CYCLES - 1);
  localparam logic [10:0] GAP_START = 11'(SYM0_START + SYMBOL_SAMPLES);
  localparam logic [10:0] GAP_END = 11'(SYM1_START);
  localparam logic [10:0] CP_SKIP = 11'(SYMBOL_STRIDE - SYMBOL_SAMPLES + 1);

  // FRAME SEQUENCER
  // Stage 0 holds frame slot c in the cycle after slot c, and addresses the macros directly.
  logic                active;
  logic [10:0]         slot;
  logic [10:0]         slot_next;
  logic                slot_valid_next;
  logic                valid0;
  logic [10:0]         sample0;     // window sample index
  logic [1:0]          symbol0;
  logic [7:0]          offset0;     // sample within the symbol
  logic                half;
  logic signed [13:0]  cfo;

  assign slot_next = slot + 1'b1;
  assign slot_valid_next = (slot_next < GAP_START) | (slot_next >= GAP_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      valid0 <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
      valid0 <= 1'b1;
    end else if (active) begin
      active <= slot_next != LAST_SLOT;
      valid0 <= slot_valid_next;
    end else begin
      valid0 <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      slot <= '0;
      sample0 <= 11'(frame_timing);
      symbol0 <= 2'd0;
      offset0 <= 8'd0;
      half <= frame_half;
      cfo <= frame_cfo;
    end else if (active) begin
      slot <= slot_next;
      if (slot_valid_next) begin
        offset0 <= offset0 + 1'b1;
        if (&offset0) begin
          sample0 <= sample0 + CP_SKIP;
          symbol0 <= symbol0 + 1'b1;
        end else begin
          sample0 <= sample0 + 1'b1;
        end
      end
    end
  end

  // MACRO READ
  // A word is read only when the sample needs a new one, since the macro holds its read data.
  logic [2:0] bank0;
  logic       new_word0;

  assign bank0 = sample0[10:8];
  assign new_word0 = ~sample0[0] | (offset0 == 8'd0);
  assign read_address = sample0[7:1];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_enable[i] = valid0 & new_word0 & (bank0 == 3'(i));
    end
  end

  // STAGE 1
  logic               valid1;
  logic               first1;
  logic [2:0]         tag1;
  logic [2:0]         bank1;
  logic               odd1;
  logic signed [19:0] phase_low1;
  logic signed [18:0] phase_high1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  // Phase product cfo * sample split on the sample's bit 6, summed in stage 2.
  always_ff @(posedge clk) begin
    first1 <= offset0 == 8'd0;
    tag1 <= {half, symbol0};
    bank1 <= bank0;
    odd1 <= sample0[0];
    phase_low1 <= cfo * $signed({1'b0, sample0[5:0]});
    phase_high1 <= cfo * $signed({1'b0, sample0[10:6]});
  end

  // STAGE 2
  logic [63:0] word1;
  logic [19:0] phase1;

  always_comb begin
    case (bank1)
      3'd0: word1 = read_data[0];
      3'd1: word1 = read_data[1];
      3'd2: word1 = read_data[2];
      3'd3: word1 = read_data[3];
      3'd4: word1 = read_data[4];
      default: word1 = read_data[5];
    endcase
  end
  assign phase1 = 20'(phase_low1) + (20'(phase_high1) << 6) + 20'd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= first1;
    sample_tag <= tag1;
    sample_re <= odd1 ? word1[47:32] : word1[15:0];
    sample_im <= odd1 ? word1[63:48] : word1[31:16];
    sample_phase <= phase1[19:10];
  end

  assign busy = active | valid0 | valid1 | sample_valid;

endmodule
