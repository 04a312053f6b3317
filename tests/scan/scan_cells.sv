// Scan flip-flops of the kit for Verilator, whose reading of the kit's table primitives lets data race through a chain.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
