// Transform input order of the SSS tones: tone index for each step of a pass.
module ssbd_sss_order (
  input  logic [6:0] step,
  output logic [6:0] tone,
  output logic       pad
);
endmodule
