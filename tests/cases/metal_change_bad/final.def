VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbd ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
    - u_b NAND2x1_ASAP7_75t_R + PLACED ( 13176 4320 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 17280 4320 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 21600 4320 ) N ;
END COMPONENTS
PINS 1 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 79952 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 6400 + SHAPE STRIPE ( 0 8000 ) ( 80000 8000 )
      NEW M8 6400 + SHAPE STRIPE ( 0 30000 ) ( 80000 30000 ) ;
END SPECIALNETS
NETS 3 ;
    - n_a ( u_a Y ) ( u_b A ) ( spare_g00_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 9000 4500 ) ( 17600 * )
      NEW M1 ( 9000 4500 ) VIA12
      NEW M1 ( 13200 4500 ) VIA12 ;
    - n_b ( u_b Y ) ( spare_g00_nor2_0 A ) + USE SIGNAL
      + ROUTED M3 ( 13500 4600 ) ( * 9000 ) ( 17500 * )
      NEW M2 ( 13500 4600 ) VIA23 ;
    - res_valid ( PIN res_valid ) ( u_b Y ) + USE SIGNAL
      + ROUTED M4 ( 13500 20400 ) ( 79952 * ) ;
END NETS
END DESIGN
