VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aoi_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1550000 750000 ) ;
ROW row_0 CoreSite 0 0 N DO 3229 BY 1 STEP 480 0 ;
ROW row_198 CoreSite 0 746220 FS DO 3229 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_run_list_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 538660 ) N ;
    - u_run_list_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - u_state_0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 830000 510230 ) N ;
    - u_state_1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 844480 20000 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 775000 749900 ) S ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( u_run_list_0 A_CLK ) ( u_run_list_1 A_CLK ) ( u_state_0 A_CLK ) ( u_state_0 B_CLK ) ( u_state_1 A_CLK ) ( u_state_1 B_CLK ) + USE CLOCK ;
END NETS
END DESIGN
