VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN line_coverage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 3 ;
    - u_bins.gen_bank[0].u_bank.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) E ;
    - u_bins.gen_bank[1].u_bank.u_macro fakeram_256x128 + FIXED ( 40000 10000 ) N ;
    - u_store.u_macro_lo fakeram7_64x256 + FIXED ( 60000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - line_valid + NET line_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 480 )
        + PLACED ( 20012 0 ) N ;
    - line_data[0] + NET line_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -480 ) ( 12 0 )
        + PLACED ( 30012 100000 ) N ;
    - cov_data[0] + NET cov_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -480 -12 ) ( 0 12 )
        + PLACED ( 120000 50012 ) N ;
END PINS
NETS 3 ;
    - line_valid ( PIN line_valid ) + USE SIGNAL ;
    - line_data[0] ( PIN line_data[0] ) + USE SIGNAL ;
    - cov_data[0] ( PIN cov_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
