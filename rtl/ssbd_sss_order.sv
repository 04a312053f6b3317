// Transform input order of the SSS tones: tone index for each step of a pass.
module ssbd_sss_order (
  input  logic [6:0] step,
  output logic [6:0] tone,
  output logic       pad
);

  // Step s carries the tone n whose x1 state {x1(n+6), ..., x1(n)} equals s.
  // No state is zero, so step 0 is the pad and reads tone 0.
  assign pad = (step == 7'd0);

  always_comb begin
    case (step)
      7'd0  : tone = 7'd0;
      7'd1  : tone = 7'd0;
      7'd2  : tone = 7'd6;
      7'd3  : tone = 7'd126;
      7'd4  : tone = 7'd5;
      7'd5  : tone = 7'd54;
      7'd6  : tone = 7'd12;
      7'd7  : tone = 7'd125;
      7'd8  : tone = 7'd4;
      7'd9  : tone = 7'd28;
      7'd10 : tone = 7'd18;
      7'd11 : tone = 7'd53;
      7'd12 : tone = 7'd11;
      7'd13 : tone = 7'd87;
      7'd14 : tone = 7'd60;
      7'd15 : tone = 7'd124;
      7'd16 : tone = 7'd3;
      7'd17 : tone = 7'd63;
      7'd18 : tone = 7'd66;
      7'd19 : tone = 7'd27;
      7'd20 : tone = 7'd17;
      7'd21 : tone = 7'd43;
      7'd22 : tone = 7'd93;
      7'd23 : tone = 7'd52;
      7'd24 : tone = 7'd10;
      7'd25 : tone = 7'd108;
      7'd26 : tone = 7'd34;
      7'd27 : tone = 7'd86;
      7'd28 : tone = 7'd59;
      7'd29 : tone = 7'd104;
      7'd30 : tone = 7'd24;
      7'd31 : tone = 7'd123;
      7'd32 : tone = 7'd2;
      7'd33 : tone = 7'd14;
      7'd34 : tone = 7'd30;
      7'd35 : tone = 7'd62;
      7'd36 : tone = 7'd65;
      7'd37 : tone = 7'd95;
      7'd38 : tone = 7'd110;
      7'd39 : tone = 7'd26;
      7'd40 : tone = 7'd16;
      7'd41 : tone = 7'd112;
      7'd42 : tone = 7'd114;
      7'd43 : tone = 7'd42;
      7'd44 : tone = 7'd92;
      7'd45 : tone = 7'd74;
      7'd46 : tone = 7'd40;
      7'd47 : tone = 7'd51;
      7'd48 : tone = 7'd9;
      7'd49 : tone = 7'd90;
      7'd50 : tone = 7'd69;
      7'd51 : tone = 7'd107;
      7'd52 : tone = 7'd33;
      7'd53 : tone = 7'd77;
      7'd54 : tone = 7'd72;
      7'd55 : tone = 7'd85;
      7'd56 : tone = 7'd58;
      7'd57 : tone = 7'd38;
      7'd58 : tone = 7'd99;
      7'd59 : tone = 7'd103;
      7'd60 : tone = 7'd23;
      7'd61 : tone = 7'd82;
      7'd62 : tone = 7'd49;
      7'd63 : tone = 7'd122;
      7'd64 : tone = 7'd1;
      7'd65 : tone = 7'd7;
      7'd66 : tone = 7'd55;
      7'd67 : tone = 7'd13;
      7'd68 : tone = 7'd29;
      7'd69 : tone = 7'd19;
      7'd70 : tone = 7'd88;
      7'd71 : tone = 7'd61;
      7'd72 : tone = 7'd64;
      7'd73 : tone = 7'd67;
      7'd74 : tone = 7'd44;
      7'd75 : tone = 7'd94;
      7'd76 : tone = 7'd109;
      7'd77 : tone = 7'd35;
      7'd78 : tone = 7'd105;
      7'd79 : tone = 7'd25;
      7'd80 : tone = 7'd15;
      7'd81 : tone = 7'd31;
      7'd82 : tone = 7'd96;
      7'd83 : tone = 7'd111;
      7'd84 : tone = 7'd113;
      7'd85 : tone = 7'd115;
      7'd86 : tone = 7'd75;
      7'd87 : tone = 7'd41;
      7'd88 : tone = 7'd91;
      7'd89 : tone = 7'd70;
      7'd90 : tone = 7'd78;
      7'd91 : tone = 7'd73;
      7'd92 : tone = 7'd39;
      7'd93 : tone = 7'd100;
      7'd94 : tone = 7'd83;
      7'd95 : tone = 7'd50;
      7'd96 : tone = 7'd8;
      7'd97 : tone = 7'd56;
      7'd98 : tone = 7'd20;
      7'd99 : tone = 7'd89;
      7'd100: tone = 7'd68;
      7'd101: tone = 7'd45;
      7'd102: tone = 7'd36;
      7'd103: tone = 7'd106;
      7'd104: tone = 7'd32;
      7'd105: tone = 7'd97;
      7'd106: tone = 7'd116;
      7'd107: tone = 7'd76;
      7'd108: tone = 7'd71;
      7'd109: tone = 7'd79;
      7'd110: tone = 7'd101;
      7'd111: tone = 7'd84;
      7'd112: tone = 7'd57;
      7'd113: tone = 7'd21;
      7'd114: tone = 7'd46;
      7'd115: tone = 7'd37;
      7'd116: tone = 7'd98;
      7'd117: tone = 7'd117;
      7'd118: tone = 7'd80;
      7'd119: tone = 7'd102;
      7'd120: tone = 7'd22;
      7'd121: tone = 7'd47;
      7'd122: tone = 7'd118;
      7'd123: tone = 7'd81;
      7'd124: tone = 7'd48;
      7'd125: tone = 7'd119;
      7'd126: tone = 7'd120;
      7'd127: tone = 7'd121;
    endcase
  end

endmodule
