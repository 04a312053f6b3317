VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 6000 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 15600 5400 ) N ;
    - fe_clk + NET fe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -12 ) ( 34 12 )
        + PLACED ( 34 2016 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 34 16 )
        + PLACED ( 34 4016 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 34 16 )
        + PLACED ( 34 4144 ) N ;
    - cand_credit + NET cand_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9036 10758 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -12 ) ( 34 12 )
        + PLACED ( 21566 5376 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10044 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 12000 42 ) N ;
END PINS
END DESIGN
