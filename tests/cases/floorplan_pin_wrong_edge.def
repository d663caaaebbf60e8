VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52272 210060 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 540 FS DO 960 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_egress_valid SDFHx1_ASAP7_75t_R + PLACED ( 26136 270 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26124 210018 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 20001 210041 ) N ;
    - wr_valid + NET wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 28332 210018 ) N ;
    - wr_ready + NET wr_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 30009 19 ) N ;
END PINS
NETS 2 ;
    - wr_valid ( PIN wr_valid ) ( u_egress_valid QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_egress_valid CLK ) + USE SIGNAL ;
END NETS
END DESIGN
