// Flip-flops of the kit without scan, for Verilator runs of a synthesized netlist, written as the scan cells are.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
