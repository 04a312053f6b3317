VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 50220 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2700 FS DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_sss.u_stage2.wht_line32.u_macro fakeregfile_32x46 + FIXED ( 10000 2160 ) S ;
    - u_ctrl.credit_q SDFHx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_core_rst_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 50000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 60000 25000 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 25000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 83160 2160 )
      NEW M7 800 + SHAPE STRIPE ( 20000 2160 ) ( 20000 48000 ) + USE POWER ;
    - VSS ( u_ctrl.credit_q VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 83160 2430 ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_rst_sync.stage1 SI ) + USE SIGNAL ;
    - sync_q ( u_core_rst_sync.stage1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - credit ( u_ctrl.credit_q QN ) ( PIN res_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
