// Four-state reset check: no control output of ssbd is unknown once both resets have acted.
`timescale 1ns/1ps
module ssbd_xcheck_tb;

  logic        fe_clk = 1'b0;
  logic        clk = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_window = 1'b0;
  logic        smp_accept;
  logic [47:0] cand_data = '0;
  logic        cand_valid = 1'b0;
  logic        cand_credit;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int errors = 0;
  bit checking = 1'b0;
  bit netlist = 1'b0;                  // +netlist: scan_out is not checked

  always #2.0345 fe_clk = ~fe_clk;
  always #0.5 clk = ~clk;

  ssbd dut (
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_window  (smp_window),
    .smp_accept  (smp_accept),
    .clk         (clk),
    .rst_n       (rst_n),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_credit (cand_credit),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    // On a netlist scan_out is the last flip-flop of a chain, which may hold
    // data that no reset clears, so only the RTL's tied outputs are checked.
    if (checking && $isunknown({cand_credit, res_valid, netlist ? 8'd0 : scan_out})) begin
      errors++;
      if (errors < 10) $error("unknown core control output at %0t: cand_credit=%b res_valid=%b scan_out=%b", $time, cand_credit, res_valid, scan_out);
    end
  end

  always @(posedge fe_clk) begin
    if (checking && $isunknown(smp_accept)) begin
      errors++;
      if (errors < 10) $error("unknown smp_accept at %0t", $time);
    end
  end

  // RESET, THEN IDLE TRAFFIC
  initial begin
    netlist = $test$plusargs("netlist");
    repeat (8) @(posedge fe_clk);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    repeat (6) @(posedge fe_clk);
    checking = 1'b1;
    repeat (3000) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown control output after reset");
    end
    else begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", errors);
    end
    $finish;
  end

endmodule
