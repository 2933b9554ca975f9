VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aoi_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 10000 0 ) N ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 20000 0 ) N ;
    - u_gated sg13g2_sdfrbpq_1 + PLACED ( 30000 0 ) N ;
    - u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 40000 0 ) N ;
    - u_third sg13g2_sdfrbpq_1 + PLACED ( 50000 0 ) N ;
    - u_fourth sg13g2_sdfrbpq_1 + PLACED ( 60000 0 ) N ;
    - u_loose sg13g2_sdfrbpq_1 + PLACED ( 70000 0 ) N ;
END COMPONENTS
PINS 12 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 52000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 54000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 56000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 58000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 54000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 56000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 58000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 60000 ) N ;
    - clk_prof + NET clk_prof + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 64000 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 62000 ) N ;
END PINS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) ( u_first CLK ) ( u_sync.stage1_q CLK ) ( u_third CLK ) ( u_fourth CLK ) ( u_loose CLK ) + USE CLOCK ;
    - gated_clock ( u_gate GCLK ) + USE CLOCK ;
    - clk_prof ( PIN clk_prof ) ( u_gated CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate GATE ) ;
    - scan_en ( PIN scan_en ) ( u_gate SCE ) ( u_first SCE ) ( u_gated SCE ) ( u_sync.stage1_q SCE ) ( u_third SCE ) ( u_fourth SCE ) ( u_loose SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) ;
    - first_q ( u_first Q ) ( u_gated SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_gated Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.stage1_q SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_sync.stage1_q Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_third SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_third Q ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_fourth SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_fourth Q ) ;
    - loose_q ( u_loose Q ) ;
    - loose_d ( u_loose D ) ( u_loose SCD ) ;
END NETS
END DESIGN
