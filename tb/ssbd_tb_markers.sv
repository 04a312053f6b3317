// Check of smp_accept against the window markers that the script sends.
`timescale 1ns / 1ps

module ssbd_tb_markers (
  input  logic fe_clk,
  input  logic fe_rst_n,
  input  logic smp_valid,
  input  logic smp_window,
  input  logic accept_expected,   // driven with the marker beat
  input  logic smp_accept,
  input  logic quiet,
  output int   accepted,
  output int   errors
);

  localparam int RESET_GRACE = 6;

  int low_edges;
  bit checking;
  logic [1:0] pending;            // expected smp_accept, one and two edges ahead

  initial begin
    accepted = 0;
    errors = 0;
    low_edges = 0;
    checking = 1'b0;
    pending = 2'b00;
  end

  function automatic void fail(string message);
    if (!quiet) begin
      $display("ERROR %0t marker: %s", $realtime, message);
    end
    errors = errors + 1;
  endfunction

  // A marker sampled at edge k must be seen as smp_accept at edge k + 2,
  // that is, high from edge k + 1 to edge k + 2.
  always @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      low_edges <= low_edges + 1;
      if (low_edges + 1 >= RESET_GRACE) begin
        checking <= 1'b1;
      end
    end else begin
      low_edges <= 0;
    end

    if (checking && (fe_rst_n || low_edges >= RESET_GRACE)) begin
      if (smp_accept && !pending[1]) begin
        fail("smp_accept with no marker to accept");
      end else if (!smp_accept && pending[1]) begin
        fail("accepted marker gave no smp_accept");
      end
      if (smp_accept) begin
        accepted <= accepted + 1;
      end
    end

    pending <= {pending[0], fe_rst_n && smp_valid && smp_window && accept_expected};
  end

endmodule
