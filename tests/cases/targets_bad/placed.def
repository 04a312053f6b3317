VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - u_ctrl.state_reg SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_ctrl.next_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_ctrl.next_1 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_ctrl.out_buf BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
