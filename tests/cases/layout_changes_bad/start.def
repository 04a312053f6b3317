VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - u_b NAND2x1_ASAP7_75t_R + PLACED ( 12042 2160 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 5022 4320 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 15012 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 5000 ) N ;
END PINS
NETS 2 ;
    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 3267 2295 ) ( 12177 * )
      NEW M1 ( 3267 2295 ) VIA12
      NEW M1 ( 12177 2295 ) VIA12 ;
    - res_valid ( PIN res_valid ) ( u_b Y ) + USE SIGNAL
      + ROUTED M3 ( 12285 2295 ) ( * 5000 )
      NEW M4 ( 12285 5000 ) ( 19988 * )
      NEW M2 ( 12285 2295 ) VIA23
      NEW M3 ( 12285 5000 ) VIA34 ;
END NETS
END DESIGN
