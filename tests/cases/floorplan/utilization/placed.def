VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svendborg_aoi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 660000 660000 ) ;
COMPONENTS 20 ;
    - u_cell_0 sg13g2_buf_16 + PLACED ( 300000 300000 ) N ;
    - u_cell_1 sg13g2_buf_16 + PLACED ( 320000 300000 ) N ;
    - u_cell_2 sg13g2_buf_16 + PLACED ( 300000 303780 ) N ;
    - u_cell_3 sg13g2_buf_16 + PLACED ( 320000 303780 ) N ;
    - u_cell_4 sg13g2_buf_16 + PLACED ( 300000 307560 ) N ;
    - u_cell_5 sg13g2_buf_16 + PLACED ( 320000 307560 ) N ;
    - u_cell_6 sg13g2_buf_16 + PLACED ( 300000 311340 ) N ;
    - u_cell_7 sg13g2_buf_16 + PLACED ( 320000 311340 ) N ;
    - u_cell_8 sg13g2_buf_16 + PLACED ( 300000 315120 ) N ;
    - u_cell_9 sg13g2_buf_16 + PLACED ( 320000 315120 ) N ;
    - u_cell_10 sg13g2_buf_16 + PLACED ( 300000 318900 ) N ;
    - u_cell_11 sg13g2_buf_16 + PLACED ( 320000 318900 ) N ;
    - u_cell_12 sg13g2_buf_16 + PLACED ( 300000 322680 ) N ;
    - u_cell_13 sg13g2_buf_16 + PLACED ( 320000 322680 ) N ;
    - u_cell_14 sg13g2_buf_16 + PLACED ( 300000 326460 ) N ;
    - u_cell_15 sg13g2_buf_16 + PLACED ( 320000 326460 ) N ;
    - u_cell_16 sg13g2_buf_16 + PLACED ( 300000 330240 ) N ;
    - u_cell_17 sg13g2_buf_16 + PLACED ( 320000 330240 ) N ;
    - u_cell_18 sg13g2_buf_16 + PLACED ( 300000 334020 ) N ;
    - u_cell_19 sg13g2_buf_16 + PLACED ( 320000 334020 ) N ;
END COMPONENTS
END DESIGN
