VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77760 124200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 121770 FS DO 1360 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_meta_sram_depth fakeram7_128x64 + FIXED ( 2160 100440 ) FN ;
    - u_meta_sram_stencil fakeram7_128x64 + FIXED ( 58880 100440 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70092 42 ) N ;
    - quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3180 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72204 124158 ) N ;
END PINS
END DESIGN
