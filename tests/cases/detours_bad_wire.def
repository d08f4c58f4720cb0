VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 600000 ) ;
VIAS 1 ;
    - via1_array + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 3 ;
    - u_first sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_second sg13g2_buf_1 + PLACED ( 300000 0 ) FS ;
    - u_third sg13g2_buf_1 + SOURCE DIST + PLACED ( 0 250000 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 0 500000 ) N ;
END PINS
NETS 4 ;
    - round ( u_first X ) ( u_second A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( * 200000 ) via1_array
      NEW Metal3 ( 0 200000 ) ( 300000 * )
      NEW Metal2 ( 300000 200000 ) ( * 0 )
      NEW Metal1 ( 300000 0 ) RECT ( -100 -50 100 50 ) ;
    - straight ( u_first X ) ( u_third A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( * 250000 ) ( 12 ) ;
    - data_in ( PIN data_in ) ( u_third A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 500000 0 ) ( 0 250000 ) ;
    - unrouted ( u_second X ) + USE SIGNAL ;
END NETS
END DESIGN
