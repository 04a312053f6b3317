// Gold-sequence x2 register 1,600 steps after c_init, as a constant GF(2) matrix.
module ssbd_dmrs_advance (
  input  logic [30:0] c_init,
  output logic [30:0] state
);

  // Row i selects the c_init bits whose sum is x2(1600 + i).
  localparam logic [30:0] ROWS [31] = '{
    31'h0099110e, 31'h0132221c, 31'h02644438, 31'h04c88870,
    31'h099110e0, 31'h132221c0, 31'h26444380, 31'h4c888700,
    31'h19110e0f, 31'h32221c1e, 31'h6444383c, 31'h48887077,
    31'h1110e0e1, 31'h2221c1c2, 31'h44438384, 31'h08870707,
    31'h110e0e0e, 31'h221c1c1c, 31'h44383838, 31'h0870707f,
    31'h10e0e0fe, 31'h21c1c1fc, 31'h438383f8, 31'h070707ff,
    31'h0e0e0ffe, 31'h1c1c1ffc, 31'h38383ff8, 31'h70707ff0,
    31'h60e0ffef, 31'h41c1ffd1, 31'h0383ffad
  };

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      state[i] = ^(ROWS[i] & c_init);
    end
  end

endmodule
