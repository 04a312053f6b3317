// Scan shift testbench: a flush pattern and a walking one through every chain of the stitched netlist.
`timescale 1ns / 1ps

module ssbd_scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;    // 100 MHz on both clocks
  localparam real FE_OFFSET_NS = 2.5;
  localparam int ERROR_LIMIT = 5;
  localparam longint WATCHDOG_CYCLES = 50_000;

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic cand_credit;
  logic res_valid;
  logic smp_accept;
  logic [63:0] res_data;

  // CLOCKS
  // fe_clk runs a quarter period behind clk, so the two domains never share an edge.
  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(FE_OFFSET_NS);
    forever #(HALF_PERIOD_NS) fe_clk = ~fe_clk;
  end

  // DESIGN
  ssbd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .smp_data   (64'd0),
    .smp_valid  (1'b0),
    .smp_window (1'b0),
    .smp_accept (smp_accept),
    .cand_data  (48'd0),
    .cand_valid (1'b0),
    .cand_credit(cand_credit),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int arrival [CHAINS];
  bit finished [CHAINS];

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no polarity for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
    end
  end

  // STIMULUS
  // Cycles 0 to 2L-1 carry 0011..., then zeros, with a single one at 3L.
  // Every output from cycle L on must be the input of L cycles before.
  function automatic bit stream_bit(int chain, int cycle);
    int chain_length = length[chain];
    if (cycle < 2 * chain_length) begin
      return bit'((cycle / 2) % 2);
    end
    return cycle == 3 * chain_length;
  endfunction

  task automatic wait_edge(int chain);
    if (chain == 0) begin
      @(negedge fe_clk);
    end else begin
      @(negedge clk);
    end
  endtask

  task automatic shift_chain(int chain);
    int chain_length = length[chain];
    int cycles = 4 * chain_length + 3;
    errors[chain] = 0;
    arrival[chain] = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_edge(chain);
      if (cycle >= chain_length) begin
        bit expected = stream_bit(chain, cycle - chain_length) ^ invert[chain];
        bit seen = scan_out[chain];
        if (seen !== expected) begin
          errors[chain]++;
          if (errors[chain] <= ERROR_LIMIT) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
          end
        end
        if (cycle > 3 * chain_length && arrival[chain] < 0 && (seen ^ invert[chain]) === 1'b1) begin
          arrival[chain] = cycle - 3 * chain_length;
        end
      end
      scan_in[chain] = stream_bit(chain, cycle);
    end
    finished[chain] = 1'b1;
  endtask

  // SEQUENCE
  // Shift must not depend on the resets, because every flip-flop takes SI
  // while scan_en is high. Both are held asserted for the first half of the
  // longest chain's run and released for the rest, so a reset that reached
  // a chain would show.
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    repeat (2 * length.max()[0]) @(negedge clk);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
  end

  // REPORT
  // A variable declared with a value inside a static block is set once only,
  // so these are assigned on each pass instead.
  initial begin
    int failed;
    bit pass;
    string clock_name;
    failed = 0;
    wait (finished.and() == 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = errors[chain] == 0 && arrival[chain] == length[chain];
      clock_name = chain == 0 ? "fe_clk" : "clk";
      $display("chain %0d: %0d flip-flops on %0s, one arrived after %0d cycles, %0d bits wrong: %0s",
               chain, length[chain], clock_name, arrival[chain], errors[chain], pass ? "pass" : "FAIL");
      failed += pass ? 0 : 1;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("SCAN FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
