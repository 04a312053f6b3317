// Searcher-side credit counter and credit protocol checks of the candidate link.
`timescale 1ns / 1ps

module ssbd_tb_credits (
  input  logic clk,
  input  logic rst_n,
  input  logic cand_valid,
  input  logic cand_forced,       // sent without waiting for a credit
  input  logic cand_credit,
  input  logic quiet,
  output int   credits,
  output int   errors
);

  localparam int FIFO_DEPTH = 4;
  localparam int RESET_GRACE = 6;
  localparam int FIRST_CREDIT_LIMIT = 5;

  int low_edges;                  // edges with rst_n low in the current reset
  int high_edges;                 // edges with rst_n high since the last reset
  int first_credit;               // edge of the first credit after reset, 0 before it
  bit checking;
  bit dropped;                    // the packet at this edge finds no credit and must be dropped

  initial begin
    credits = 0;
    errors = 0;
    low_edges = 0;
    high_edges = 0;
    first_credit = 0;
    checking = 1'b0;
  end

  function automatic void fail(string message);
    if (!quiet) begin
      $display("ERROR %0t credit: %s", $realtime, message);
    end
    errors = errors + 1;
  endfunction

  // Every value below is the one before the edge, as the searcher's own
  // registers would see it.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
      first_credit <= 0;
      credits <= 0;

      if (low_edges + 1 >= RESET_GRACE) begin
        checking <= 1'b1;
      end

      if (checking && low_edges >= RESET_GRACE && cand_credit) begin
        fail("cand_credit high while rst_n is low");
      end
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;

      if (checking) begin
        // CREDITS AFTER RESET
        if (first_credit == 0) begin
          if (cand_credit) begin
            first_credit <= high_edges + 1;
          end else if (high_edges + 1 >= FIRST_CREDIT_LIMIT) begin
            fail("no cand_credit within four cycles of the end of rst_n");
            first_credit <= -1;
          end
        end else if (first_credit > 0 && high_edges + 1 < first_credit + FIFO_DEPTH && !cand_credit) begin
          fail($sformatf("credit %0d of the four after reset is missing", high_edges + 2 - first_credit));
        end

        // COUNT
        // A forced packet that finds the count at zero is dropped by the block
        // and spends nothing, so no credit may come back for it.
        dropped = cand_valid && credits == 0;
        if (dropped && !cand_forced) begin
          fail("packet sent without a credit");
        end
        if (dropped && cand_forced && !quiet) begin
          $display("NOTE %0t credit: packet sent without a credit, to be dropped", $realtime);
        end
        if (credits + int'(cand_credit) - int'(cand_valid && !dropped) > FIFO_DEPTH) begin
          fail($sformatf("credit count %0d is above the FIFO depth",
                         credits + int'(cand_credit) - int'(cand_valid && !dropped)));
        end
        credits <= credits + int'(cand_credit) - int'(cand_valid && !dropped);
      end
    end
  end

endmodule
