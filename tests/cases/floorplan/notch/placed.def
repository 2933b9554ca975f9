VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svendborg_aoi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW row_0 CoreSite 300000 300000 N DO 1250 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 300000 303780 FS DO 1250 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 300000 800000 N DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_inside sg13g2_buf_1 + PLACED ( 400000 300000 ) N ;
    - u_stray sg13g2_buf_1 + PLACED ( 760000 760000 ) N ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 500000 1020000 ) S ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + FIXED ( 540000 1190000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 800000 320000 ) ( 800000 880000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 320000 500000 ) ( 680000 500000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core pad ) + USE SIGNAL ;
    - core_clock ( u_pad_clk_core p2c ) ( u_inside A ) ( u_stray A ) + USE SIGNAL
      + ROUTED Metal3 ( 540000 860000 ) ( 780000 * )
      NEW Metal2 ( 400000 300000 ) ( 400000 860000 ) ;
END NETS
END DESIGN
