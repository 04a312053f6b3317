VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 14 ;
    - u_fft.line.u_macro fakeregfile_32x46 + FIXED ( 2376 2160 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 2160 ) N ;
    - FILLER_0_7 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 21000 2160 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - _101_ INVx4_ASAP7_75t_R + PLACED ( 22500 2160 ) N ;
    - _102_ NAND2x1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - _103_ NOR2x1_ASAP7_75t_L + PLACED ( 23500 2160 ) N ;
    - _104_ AO21x1_ASAP7_75t_R + PLACED ( 24000 2430 ) FS ;
    - _105_ BUFx2_ASAP7_75t_R + PLACED ( 24500 2160 ) N ;
    - _106_ OR2x2_ASAP7_75t_R + PLACED ( 25000 2160 ) N ;
    - _107_ AND2x2_ASAP7_75t_R + PLACED ( 25500 2160 ) N ;
    - _108_ XOR2x1_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - u_ctrl.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 26500 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
END COMPONENTS
END DESIGN
