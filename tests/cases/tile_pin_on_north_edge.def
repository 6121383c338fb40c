VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN recombiner_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60102 110430 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 30012 0 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 40236 110430 ) S ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 50412 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - sample_valid ( PIN sample_valid ) + USE SIGNAL ;
    - result_valid ( PIN result_valid ) + USE SIGNAL ;
END NETS
END DESIGN
