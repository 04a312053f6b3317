// Candidate link: pin registers, credits, configuration registers and the candidate FIFO.
module ssbd_ctrl_candidates
  import ssbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_reset_seen,

  input  logic [47:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_credit,

  input  logic        ptr_valid,
  input  logic [3:0]  ptr_window,

  output logic        head_valid,
  output logic [1:0]  head_kind,
  output cand_t       head_cand,
  output logic        head_lost,
  output logic        head_bad,
  input  logic        pop,

  output logic [15:0] accepted_count,
  output logic [15:0] overflow_count
);

  localparam int DEPTH = 4;

  localparam logic [1:0] KIND_CANDIDATE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_OTHER = 2'd2;

  // PIN REGISTERS
  logic [47:0] pin_data;
  logic        pin_valid;

  always_ff @(posedge clk) begin
    pin_data <= cand_data;
    pin_valid <= cand_valid;
  end

  // CREDITS
  // owed counts credits still to be returned. balance counts credits that the searcher can have
  // used by the packet now in the pin register, so a credit counts from the cycle after its pulse.
  logic [2:0] owed;
  logic [2:0] balance;
  logic       credit_seen;
  logic       credit_now;
  logic       push;
  logic       overflow;

  assign credit_now = (owed != 3'd0) | pop;
  assign push = rst_n & pin_valid & (balance != 3'd0);
  assign overflow = rst_n & pin_valid & (balance == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'(DEPTH);
      balance <= 3'd0;
      credit_seen <= 1'b0;
      cand_credit <= 1'b0;
    end else begin
      owed <= owed + 3'(pop) - 3'(credit_now);
      balance <= balance + 3'(credit_seen) - 3'(push);
      credit_seen <= cand_credit;
      cand_credit <= credit_now;
    end
  end

  // PACKET DECODE
  logic [1:0] packet_type;
  logic [1:0] command;
  logic [1:0] kind;
  logic       lmax8;
  logic [2:0] track_shift;
  cand_t      descriptor;
  logic       bad;
  logic       lost_at_entry;

  assign packet_type = pin_data[47:46];
  assign command = pin_data[45:44];

  always_comb begin
    if (packet_type == PKT_CANDIDATE) begin
      kind = KIND_CANDIDATE;
    end else if (packet_type == PKT_CONFIG && command == 2'd1) begin
      kind = KIND_STATUS;
    end else begin
      kind = KIND_OTHER;
    end
  end

  always_comb begin
    descriptor.tag = pin_data[7:0];
    descriptor.window = pin_data[45:42];
    descriptor.timing = pin_data[41:33];
    descriptor.cfo = pin_data[32:19];
    descriptor.sector = pin_data[18:17];
    descriptor.new_combination = pin_data[16];
    descriptor.want_result = pin_data[15];
    descriptor.detect_only = pin_data[14];
    descriptor.half_frame = pin_data[13];
    descriptor.lmax8 = lmax8;
    descriptor.track_shift = track_shift;
  end

  assign bad = (descriptor.timing > 9'(TIMING_MAX)) | (descriptor.sector == 2'd3);
  assign lost_at_entry = fe_reset_seen | ~ptr_valid | (ptr_window != descriptor.window);

  // CONFIGURATION
  // A write applies to packets that enter after it, so each entry carries the values it saw.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lmax8 <= 1'b0;
      track_shift <= 3'd2;
    end else if (push && packet_type == PKT_CONFIG && command == 2'd0) begin
      lmax8 <= pin_data[43];
      track_shift <= pin_data[42:40];
    end
  end

  // FIFO
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_lost;
  logic [DEPTH-1:0] entry_bad;
  logic [1:0]       entry_kind [DEPTH];
  cand_t            entry_cand [DEPTH];
  logic [1:0]       write_index;
  logic [1:0]       read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_index == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_index == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // A queued candidate is lost once the core pointer leaves its window or the front end resets.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 2'(i)) begin
        entry_kind[i] <= kind;
        entry_cand[i] <= descriptor;
        entry_bad[i] <= bad;
        entry_lost[i] <= lost_at_entry;
      end else begin
        entry_lost[i] <= entry_lost[i] | fe_reset_seen | ~ptr_valid | (ptr_window != entry_cand[i].window);
      end
    end
  end

  assign head_valid = entry_valid[read_index];
  assign head_kind = entry_kind[read_index];
  assign head_cand = entry_cand[read_index];
  assign head_lost = entry_lost[read_index];
  assign head_bad = entry_bad[read_index];

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      overflow_count <= '0;
    end else begin
      if (push && kind == KIND_CANDIDATE) begin
        accepted_count <= accepted_count + 1'b1;
      end
      if (overflow) begin
        overflow_count <= overflow_count + 1'b1;
      end
    end
  end

  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !entry_valid[write_index] || pop && read_index == write_index);

endmodule
