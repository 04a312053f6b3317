// PSS sign of tone n for a sector: 1 where d_PSS(n) is -1.
module ssbd_chest_pss (
  input  logic [1:0] sector,
  input  logic [6:0] n,
  output logic       negative
);

  // x((n + 43 N_ID2) mod 127) of the PSS m-sequence, bit n for each sector
  localparam logic [126:0] SIGN0 = 127'h42afa51b8fe1de592044c5d6c19a9cf6;
  localparam logic [126:0] SIGN1 = 127'h5d6c19a9cf6855f4a371fc3bcb240898;
  localparam logic [126:0] SIGN2 = 127'h43bcb240898bad833539ed0abe946e3f;

  // Sector 3 marks a bad candidate, which is never started, and reads as sector 0.
  always_comb begin
    case (sector)
      2'd1:    negative = SIGN1[n];
      2'd2:    negative = SIGN2[n];
      default: negative = SIGN0[n];
    endcase
  end

endmodule
