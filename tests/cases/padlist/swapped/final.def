VERSION 5.8 ;
DESIGN svendborg_aoi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2716000 2716000 ) ;
COMPONENTS 158 ;
    - IO_BOND_u_pad_clk_core bondpad_70x70 + FIXED ( 1167000 2576000 ) FS ;
    - IO_BOND_u_pad_clk_out bondpad_70x70 + FIXED ( 2576000 752000 ) W ;
    - IO_BOND_u_pad_clk_prof bondpad_70x70 + FIXED ( 70000 545000 ) FW ;
    - IO_BOND_u_pad_host_ready bondpad_70x70 + FIXED ( 1375000 2576000 ) FS ;
    - IO_BOND_u_pad_iovdd_east bondpad_70x70 + FIXED ( 2576000 1790000 ) W ;
    - IO_BOND_u_pad_iovdd_north bondpad_70x70 + FIXED ( 337000 2576000 ) FS ;
    - IO_BOND_u_pad_iovdd_south bondpad_70x70 + FIXED ( 1686000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_west bondpad_70x70 + FIXED ( 70000 2309000 ) FW ;
    - IO_BOND_u_pad_iovss_east bondpad_70x70 + FIXED ( 2576000 1686000 ) W ;
    - IO_BOND_u_pad_iovss_north bondpad_70x70 + FIXED ( 441000 2576000 ) FS ;
    - IO_BOND_u_pad_iovss_south bondpad_70x70 + FIXED ( 1790000 70000 ) N ;
    - IO_BOND_u_pad_iovss_west bondpad_70x70 + FIXED ( 70000 2205000 ) FW ;
    - IO_BOND_u_pad_out_data_0 bondpad_70x70 + FIXED ( 2576000 1582000 ) W ;
    - IO_BOND_u_pad_out_data_1 bondpad_70x70 + FIXED ( 2576000 1479000 ) W ;
    - IO_BOND_u_pad_out_data_10 bondpad_70x70 + FIXED ( 2576000 337000 ) W ;
    - IO_BOND_u_pad_out_data_11 bondpad_70x70 + FIXED ( 2309000 70000 ) N ;
    - IO_BOND_u_pad_out_data_12 bondpad_70x70 + FIXED ( 2205000 70000 ) N ;
    - IO_BOND_u_pad_out_data_13 bondpad_70x70 + FIXED ( 2101000 70000 ) N ;
    - IO_BOND_u_pad_out_data_14 bondpad_70x70 + FIXED ( 1998000 70000 ) N ;
    - IO_BOND_u_pad_out_data_15 bondpad_70x70 + FIXED ( 1894000 70000 ) N ;
    - IO_BOND_u_pad_out_data_2 bondpad_70x70 + FIXED ( 2576000 1375000 ) W ;
    - IO_BOND_u_pad_out_data_3 bondpad_70x70 + FIXED ( 2576000 1271000 ) W ;
    - IO_BOND_u_pad_out_data_4 bondpad_70x70 + FIXED ( 2576000 1167000 ) W ;
    - IO_BOND_u_pad_out_data_5 bondpad_70x70 + FIXED ( 2576000 1063000 ) W ;
    - IO_BOND_u_pad_out_data_6 bondpad_70x70 + FIXED ( 2576000 960000 ) W ;
    - IO_BOND_u_pad_out_data_7 bondpad_70x70 + FIXED ( 2576000 856000 ) W ;
    - IO_BOND_u_pad_out_data_8 bondpad_70x70 + FIXED ( 2576000 545000 ) W ;
    - IO_BOND_u_pad_out_data_9 bondpad_70x70 + FIXED ( 2576000 441000 ) W ;
    - IO_BOND_u_pad_out_valid bondpad_70x70 + FIXED ( 2576000 648000 ) W ;
    - IO_BOND_u_pad_prof_a_0 bondpad_70x70 + FIXED ( 70000 856000 ) FW ;
    - IO_BOND_u_pad_prof_a_1 bondpad_70x70 + FIXED ( 70000 752000 ) FW ;
    - IO_BOND_u_pad_prof_a_10 bondpad_70x70 + FIXED ( 70000 1998000 ) FW ;
    - IO_BOND_u_pad_prof_a_11 bondpad_70x70 + FIXED ( 70000 2101000 ) FW ;
    - IO_BOND_u_pad_prof_a_2 bondpad_70x70 + FIXED ( 70000 960000 ) FW ;
    - IO_BOND_u_pad_prof_a_3 bondpad_70x70 + FIXED ( 70000 1063000 ) FW ;
    - IO_BOND_u_pad_prof_a_4 bondpad_70x70 + FIXED ( 70000 1375000 ) FW ;
    - IO_BOND_u_pad_prof_a_5 bondpad_70x70 + FIXED ( 70000 1479000 ) FW ;
    - IO_BOND_u_pad_prof_a_6 bondpad_70x70 + FIXED ( 70000 1582000 ) FW ;
    - IO_BOND_u_pad_prof_a_7 bondpad_70x70 + FIXED ( 70000 1686000 ) FW ;
    - IO_BOND_u_pad_prof_a_8 bondpad_70x70 + FIXED ( 70000 1790000 ) FW ;
    - IO_BOND_u_pad_prof_a_9 bondpad_70x70 + FIXED ( 70000 1894000 ) FW ;
    - IO_BOND_u_pad_prof_b_0 bondpad_70x70 + FIXED ( 1582000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_1 bondpad_70x70 + FIXED ( 1479000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_10 bondpad_70x70 + FIXED ( 337000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_11 bondpad_70x70 + FIXED ( 70000 337000 ) FW ;
    - IO_BOND_u_pad_prof_b_2 bondpad_70x70 + FIXED ( 1375000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_3 bondpad_70x70 + FIXED ( 1271000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_4 bondpad_70x70 + FIXED ( 1167000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_5 bondpad_70x70 + FIXED ( 1063000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_6 bondpad_70x70 + FIXED ( 960000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_7 bondpad_70x70 + FIXED ( 648000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_8 bondpad_70x70 + FIXED ( 545000 70000 ) N ;
    - IO_BOND_u_pad_prof_b_9 bondpad_70x70 + FIXED ( 441000 70000 ) N ;
    - IO_BOND_u_pad_prof_sol bondpad_70x70 + FIXED ( 70000 648000 ) FW ;
    - IO_BOND_u_pad_prof_valid bondpad_70x70 + FIXED ( 70000 441000 ) FW ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 1271000 2576000 ) FS ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 1582000 2576000 ) FS ;
    - IO_BOND_u_pad_status_0 bondpad_70x70 + FIXED ( 856000 2576000 ) FS ;
    - IO_BOND_u_pad_status_1 bondpad_70x70 + FIXED ( 752000 2576000 ) FS ;
    - IO_BOND_u_pad_status_2 bondpad_70x70 + FIXED ( 648000 2576000 ) FS ;
    - IO_BOND_u_pad_status_3 bondpad_70x70 + FIXED ( 545000 2576000 ) FS ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 1479000 2576000 ) FS ;
    - IO_BOND_u_pad_vdd_east bondpad_70x70 + FIXED ( 2576000 2205000 ) W ;
    - IO_BOND_u_pad_vdd_north_0 bondpad_70x70 + FIXED ( 960000 2576000 ) FS ;
    - IO_BOND_u_pad_vdd_north_1 bondpad_70x70 + FIXED ( 1686000 2576000 ) FS ;
    - IO_BOND_u_pad_vdd_north_2 bondpad_70x70 + FIXED ( 2205000 2576000 ) FS ;
    - IO_BOND_u_pad_vdd_south bondpad_70x70 + FIXED ( 752000 70000 ) N ;
    - IO_BOND_u_pad_vdd_west bondpad_70x70 + FIXED ( 70000 1271000 ) FW ;
    - IO_BOND_u_pad_vss_east bondpad_70x70 + FIXED ( 2576000 2309000 ) W ;
    - IO_BOND_u_pad_vss_north_0 bondpad_70x70 + FIXED ( 1063000 2576000 ) FS ;
    - IO_BOND_u_pad_vss_north_1 bondpad_70x70 + FIXED ( 1790000 2576000 ) FS ;
    - IO_BOND_u_pad_vss_north_2 bondpad_70x70 + FIXED ( 2309000 2576000 ) FS ;
    - IO_BOND_u_pad_vss_south bondpad_70x70 + FIXED ( 856000 70000 ) N ;
    - IO_BOND_u_pad_vss_west bondpad_70x70 + FIXED ( 70000 1167000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2396000 2396000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2396000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2396000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 1162000 2396000 ) FS ;
    - u_pad_clk_out sg13g2_IOPadOut30mA + FIXED ( 2396000 747000 ) W ;
    - u_pad_clk_prof sg13g2_IOPadIn + FIXED ( 140000 540000 ) FW ;
    - u_pad_host_ready sg13g2_IOPadIn + FIXED ( 1370000 2396000 ) FS ;
    - u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 2396000 1785000 ) W ;
    - u_pad_iovdd_north sg13g2_IOPadIOVdd + FIXED ( 332000 2396000 ) FS ;
    - u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 1681000 140000 ) N ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 2304000 ) FW ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 2396000 1681000 ) W ;
    - u_pad_iovss_north sg13g2_IOPadIOVss + FIXED ( 436000 2396000 ) FS ;
    - u_pad_iovss_south sg13g2_IOPadIOVss + FIXED ( 1785000 140000 ) N ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 2200000 ) FW ;
    - u_pad_out_data_0 sg13g2_IOPadOut30mA + FIXED ( 2396000 1577000 ) W ;
    - u_pad_out_data_1 sg13g2_IOPadOut30mA + FIXED ( 2396000 1474000 ) W ;
    - u_pad_out_data_10 sg13g2_IOPadOut30mA + FIXED ( 2396000 332000 ) W ;
    - u_pad_out_data_11 sg13g2_IOPadOut30mA + FIXED ( 2304000 140000 ) N ;
    - u_pad_out_data_12 sg13g2_IOPadOut30mA + FIXED ( 2200000 140000 ) N ;
    - u_pad_out_data_13 sg13g2_IOPadOut30mA + FIXED ( 2096000 140000 ) N ;
    - u_pad_out_data_14 sg13g2_IOPadOut30mA + FIXED ( 1993000 140000 ) N ;
    - u_pad_out_data_15 sg13g2_IOPadOut30mA + FIXED ( 1889000 140000 ) N ;
    - u_pad_out_data_2 sg13g2_IOPadOut30mA + FIXED ( 2396000 1370000 ) W ;
    - u_pad_out_data_3 sg13g2_IOPadOut30mA + FIXED ( 2396000 1266000 ) W ;
    - u_pad_out_data_4 sg13g2_IOPadOut30mA + FIXED ( 2396000 1162000 ) W ;
    - u_pad_out_data_5 sg13g2_IOPadOut30mA + FIXED ( 2396000 1058000 ) W ;
    - u_pad_out_data_6 sg13g2_IOPadOut30mA + FIXED ( 2396000 955000 ) W ;
    - u_pad_out_data_7 sg13g2_IOPadOut30mA + FIXED ( 2396000 851000 ) W ;
    - u_pad_out_data_8 sg13g2_IOPadOut30mA + FIXED ( 2396000 540000 ) W ;
    - u_pad_out_data_9 sg13g2_IOPadOut30mA + FIXED ( 2396000 436000 ) W ;
    - u_pad_out_valid sg13g2_IOPadOut30mA + FIXED ( 2396000 643000 ) W ;
    - u_pad_prof_a_0 sg13g2_IOPadIn + FIXED ( 140000 851000 ) FW ;
    - u_pad_prof_a_1 sg13g2_IOPadIn + FIXED ( 140000 747000 ) FW ;
    - u_pad_prof_a_10 sg13g2_IOPadIn + FIXED ( 140000 1993000 ) FW ;
    - u_pad_prof_a_11 sg13g2_IOPadIn + FIXED ( 140000 2096000 ) FW ;
    - u_pad_prof_a_2 sg13g2_IOPadIn + FIXED ( 140000 955000 ) FW ;
    - u_pad_prof_a_3 sg13g2_IOPadIn + FIXED ( 140000 1058000 ) FW ;
    - u_pad_prof_a_4 sg13g2_IOPadIn + FIXED ( 140000 1370000 ) FW ;
    - u_pad_prof_a_5 sg13g2_IOPadIn + FIXED ( 140000 1474000 ) FW ;
    - u_pad_prof_a_6 sg13g2_IOPadIn + FIXED ( 140000 1577000 ) FW ;
    - u_pad_prof_a_7 sg13g2_IOPadIn + FIXED ( 140000 1681000 ) FW ;
    - u_pad_prof_a_8 sg13g2_IOPadIn + FIXED ( 140000 1785000 ) FW ;
    - u_pad_prof_a_9 sg13g2_IOPadIn + FIXED ( 140000 1889000 ) FW ;
    - u_pad_prof_b_0 sg13g2_IOPadIn + FIXED ( 1577000 140000 ) N ;
    - u_pad_prof_b_1 sg13g2_IOPadIn + FIXED ( 1474000 140000 ) N ;
    - u_pad_prof_b_10 sg13g2_IOPadIn + FIXED ( 332000 140000 ) N ;
    - u_pad_prof_b_11 sg13g2_IOPadIn + FIXED ( 140000 332000 ) FW ;
    - u_pad_prof_b_2 sg13g2_IOPadIn + FIXED ( 1370000 140000 ) N ;
    - u_pad_prof_b_3 sg13g2_IOPadIn + FIXED ( 1266000 140000 ) N ;
    - u_pad_prof_b_4 sg13g2_IOPadIn + FIXED ( 1162000 140000 ) N ;
    - u_pad_prof_b_5 sg13g2_IOPadIn + FIXED ( 1058000 140000 ) N ;
    - u_pad_prof_b_6 sg13g2_IOPadIn + FIXED ( 955000 140000 ) N ;
    - u_pad_prof_b_7 sg13g2_IOPadIn + FIXED ( 643000 140000 ) N ;
    - u_pad_prof_b_8 sg13g2_IOPadIn + FIXED ( 540000 140000 ) N ;
    - u_pad_prof_b_9 sg13g2_IOPadIn + FIXED ( 436000 140000 ) N ;
    - u_pad_prof_sol sg13g2_IOPadIn + FIXED ( 140000 643000 ) FW ;
    - u_pad_prof_valid sg13g2_IOPadIn + FIXED ( 140000 436000 ) FW ;
    - u_pad_reserved_east_0 sg13g2_IOPadAnalog + FIXED ( 2396000 1889000 ) W ;
    - u_pad_reserved_east_1 sg13g2_IOPadAnalog + FIXED ( 2396000 1993000 ) W ;
    - u_pad_reserved_east_2 sg13g2_IOPadAnalog + FIXED ( 2396000 2096000 ) W ;
    - u_pad_reserved_north_0 sg13g2_IOPadAnalog + FIXED ( 1889000 2396000 ) FS ;
    - u_pad_reserved_north_1 sg13g2_IOPadAnalog + FIXED ( 1993000 2396000 ) FS ;
    - u_pad_reserved_north_2 sg13g2_IOPadAnalog + FIXED ( 2096000 2396000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1266000 2396000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1577000 2396000 ) FS ;
    - u_pad_status_0 sg13g2_IOPadOut4mA + FIXED ( 851000 2396000 ) FS ;
    - u_pad_status_1 sg13g2_IOPadOut4mA + FIXED ( 747000 2396000 ) FS ;
    - u_pad_status_2 sg13g2_IOPadOut4mA + FIXED ( 643000 2396000 ) FS ;
    - u_pad_status_3 sg13g2_IOPadOut4mA + FIXED ( 540000 2396000 ) FS ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1474000 2396000 ) FS ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 2396000 2200000 ) W ;
    - u_pad_vdd_north_0 sg13g2_IOPadVdd + FIXED ( 955000 2396000 ) FS ;
    - u_pad_vdd_north_1 sg13g2_IOPadVdd + FIXED ( 1681000 2396000 ) FS ;
    - u_pad_vdd_north_2 sg13g2_IOPadVdd + FIXED ( 2200000 2396000 ) FS ;
    - u_pad_vdd_south sg13g2_IOPadVdd + FIXED ( 747000 140000 ) N ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 1266000 ) FW ;
    - u_pad_vss_east sg13g2_IOPadVss + FIXED ( 2396000 2304000 ) W ;
    - u_pad_vss_north_0 sg13g2_IOPadVss + FIXED ( 1058000 2396000 ) FS ;
    - u_pad_vss_north_1 sg13g2_IOPadVss + FIXED ( 1785000 2396000 ) FS ;
    - u_pad_vss_north_2 sg13g2_IOPadVss + FIXED ( 2304000 2396000 ) FS ;
    - u_pad_vss_south sg13g2_IOPadVss + FIXED ( 851000 140000 ) N ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 1162000 ) FW ;
END COMPONENTS
PINS 58 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - clk_core + NET clk_core + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - clk_out + NET clk_out + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - clk_prof + NET clk_prof + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - host_ready + NET host_ready + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - out_data[0] + NET out_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[10] + NET out_data[10] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[11] + NET out_data[11] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[12] + NET out_data[12] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[13] + NET out_data[13] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[14] + NET out_data[14] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[15] + NET out_data[15] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[1] + NET out_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[2] + NET out_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[3] + NET out_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[4] + NET out_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[5] + NET out_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[6] + NET out_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[7] + NET out_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[8] + NET out_data[8] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[9] + NET out_data[9] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - out_valid + NET out_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - prof_a[0] + NET prof_a[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[10] + NET prof_a[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[11] + NET prof_a[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[1] + NET prof_a[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[2] + NET prof_a[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[3] + NET prof_a[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[4] + NET prof_a[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[5] + NET prof_a[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[6] + NET prof_a[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[7] + NET prof_a[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[8] + NET prof_a[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_a[9] + NET prof_a[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[0] + NET prof_b[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[10] + NET prof_b[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[11] + NET prof_b[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[1] + NET prof_b[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[2] + NET prof_b[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[3] + NET prof_b[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[4] + NET prof_b[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[5] + NET prof_b[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[6] + NET prof_b[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[7] + NET prof_b[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[8] + NET prof_b[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_b[9] + NET prof_b[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_sol + NET prof_sol + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - prof_valid + NET prof_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - status[0] + NET status[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - status[1] + NET status[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - status[2] + NET status[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - status[3] + NET status[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 54 ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core pad ) ( IO_BOND_u_pad_clk_core pad ) + USE CLOCK ;
    - clk_out ( PIN clk_out ) ( u_pad_clk_out pad ) ( IO_BOND_u_pad_clk_out pad ) + USE SIGNAL ;
    - clk_prof ( PIN clk_prof ) ( u_pad_clk_prof pad ) ( IO_BOND_u_pad_clk_prof pad ) + USE CLOCK ;
    - host_ready ( PIN host_ready ) ( u_pad_host_ready pad ) ( IO_BOND_u_pad_host_ready pad ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( u_pad_out_data_0 pad ) ( IO_BOND_u_pad_out_data_0 pad ) + USE SIGNAL ;
    - out_data[10] ( PIN out_data[10] ) ( u_pad_out_data_10 pad ) ( IO_BOND_u_pad_out_data_10 pad ) + USE SIGNAL ;
    - out_data[11] ( PIN out_data[11] ) ( u_pad_out_data_11 pad ) ( IO_BOND_u_pad_out_data_11 pad ) + USE SIGNAL ;
    - out_data[12] ( PIN out_data[12] ) ( u_pad_out_data_12 pad ) ( IO_BOND_u_pad_out_data_12 pad ) + USE SIGNAL ;
    - out_data[13] ( PIN out_data[13] ) ( u_pad_out_data_13 pad ) ( IO_BOND_u_pad_out_data_13 pad ) + USE SIGNAL ;
    - out_data[14] ( PIN out_data[14] ) ( u_pad_out_data_14 pad ) ( IO_BOND_u_pad_out_data_14 pad ) + USE SIGNAL ;
    - out_data[15] ( PIN out_data[15] ) ( u_pad_out_data_15 pad ) ( IO_BOND_u_pad_out_data_15 pad ) + USE SIGNAL ;
    - out_data[1] ( PIN out_data[1] ) ( u_pad_out_data_1 pad ) ( IO_BOND_u_pad_out_data_1 pad ) + USE SIGNAL ;
    - out_data[2] ( PIN out_data[2] ) ( u_pad_out_data_2 pad ) ( IO_BOND_u_pad_out_data_2 pad ) + USE SIGNAL ;
    - out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3 pad ) ( IO_BOND_u_pad_out_data_3 pad ) + USE SIGNAL ;
    - out_data[4] ( PIN out_data[4] ) ( u_pad_out_data_4 pad ) ( IO_BOND_u_pad_out_data_4 pad ) + USE SIGNAL ;
    - out_data[5] ( PIN out_data[5] ) ( u_pad_out_data_5 pad ) ( IO_BOND_u_pad_out_data_5 pad ) + USE SIGNAL ;
    - out_data[6] ( PIN out_data[6] ) ( u_pad_out_data_6 pad ) ( IO_BOND_u_pad_out_data_6 pad ) + USE SIGNAL ;
    - out_data[7] ( PIN out_data[7] ) ( u_pad_out_data_7 pad ) ( IO_BOND_u_pad_out_data_7 pad ) + USE SIGNAL ;
    - out_data[8] ( PIN out_data[8] ) ( u_pad_out_data_8 pad ) ( IO_BOND_u_pad_out_data_8 pad ) + USE SIGNAL ;
    - out_data[9] ( PIN out_data[9] ) ( u_pad_out_data_9 pad ) ( IO_BOND_u_pad_out_data_9 pad ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_pad_out_valid pad ) ( IO_BOND_u_pad_out_valid pad ) + USE SIGNAL ;
    - prof_a[0] ( PIN prof_a[0] ) ( u_pad_prof_a_0 pad ) ( IO_BOND_u_pad_prof_a_0 pad ) + USE SIGNAL ;
    - prof_a[10] ( PIN prof_a[10] ) ( u_pad_prof_a_10 pad ) ( IO_BOND_u_pad_prof_a_10 pad ) + USE SIGNAL ;
    - prof_a[11] ( PIN prof_a[11] ) ( u_pad_prof_a_11 pad ) ( IO_BOND_u_pad_prof_a_11 pad ) + USE SIGNAL ;
    - prof_a[1] ( PIN prof_a[1] ) ( u_pad_prof_a_1 pad ) ( IO_BOND_u_pad_prof_a_1 pad ) + USE SIGNAL ;
    - prof_a[2] ( PIN prof_a[2] ) ( u_pad_prof_a_2 pad ) ( IO_BOND_u_pad_prof_a_2 pad ) + USE SIGNAL ;
    - prof_a[3] ( PIN prof_a[3] ) ( u_pad_prof_a_3 pad ) ( IO_BOND_u_pad_prof_a_3 pad ) + USE SIGNAL ;
    - prof_a[4] ( PIN prof_a[4] ) ( u_pad_prof_a_4 pad ) ( IO_BOND_u_pad_prof_a_4 pad ) + USE SIGNAL ;
    - prof_a[5] ( PIN prof_a[5] ) ( u_pad_prof_a_5 pad ) ( IO_BOND_u_pad_prof_a_5 pad ) + USE SIGNAL ;
    - prof_a[6] ( PIN prof_a[6] ) ( u_pad_prof_a_6 pad ) ( IO_BOND_u_pad_prof_a_6 pad ) + USE SIGNAL ;
    - prof_a[7] ( PIN prof_a[7] ) ( u_pad_prof_a_7 pad ) ( IO_BOND_u_pad_prof_a_7 pad ) + USE SIGNAL ;
    - prof_a[8] ( PIN prof_a[8] ) ( u_pad_prof_a_8 pad ) ( IO_BOND_u_pad_prof_a_8 pad ) + USE SIGNAL ;
    - prof_a[9] ( PIN prof_a[9] ) ( u_pad_prof_a_9 pad ) ( IO_BOND_u_pad_prof_a_9 pad ) + USE SIGNAL ;
    - prof_b[0] ( PIN prof_b[0] ) ( u_pad_prof_b_0 pad ) ( IO_BOND_u_pad_prof_b_0 pad ) + USE SIGNAL ;
    - prof_b[10] ( PIN prof_b[10] ) ( u_pad_prof_b_10 pad ) ( IO_BOND_u_pad_prof_b_10 pad ) + USE SIGNAL ;
    - prof_b[11] ( PIN prof_b[11] ) ( u_pad_prof_b_11 pad ) ( IO_BOND_u_pad_prof_b_11 pad ) + USE SIGNAL ;
    - prof_b[1] ( PIN prof_b[1] ) ( u_pad_prof_b_1 pad ) ( IO_BOND_u_pad_prof_b_1 pad ) + USE SIGNAL ;
    - prof_b[2] ( PIN prof_b[2] ) ( u_pad_prof_b_2 pad ) ( IO_BOND_u_pad_prof_b_2 pad ) + USE SIGNAL ;
    - prof_b[3] ( PIN prof_b[3] ) ( u_pad_prof_b_3 pad ) ( IO_BOND_u_pad_prof_b_3 pad ) + USE SIGNAL ;
    - prof_b[4] ( PIN prof_b[4] ) ( u_pad_prof_b_4 pad ) ( IO_BOND_u_pad_prof_b_4 pad ) + USE SIGNAL ;
    - prof_b[5] ( PIN prof_b[5] ) ( u_pad_prof_b_5 pad ) ( IO_BOND_u_pad_prof_b_5 pad ) + USE SIGNAL ;
    - prof_b[6] ( PIN prof_b[6] ) ( u_pad_prof_b_6 pad ) ( IO_BOND_u_pad_prof_b_6 pad ) + USE SIGNAL ;
    - prof_b[7] ( PIN prof_b[7] ) ( u_pad_prof_b_7 pad ) ( IO_BOND_u_pad_prof_b_7 pad ) + USE SIGNAL ;
    - prof_b[8] ( PIN prof_b[8] ) ( u_pad_prof_b_8 pad ) ( IO_BOND_u_pad_prof_b_8 pad ) + USE SIGNAL ;
    - prof_b[9] ( PIN prof_b[9] ) ( u_pad_prof_b_9 pad ) ( IO_BOND_u_pad_prof_b_9 pad ) + USE SIGNAL ;
    - prof_sol ( PIN prof_sol ) ( u_pad_prof_sol pad ) ( IO_BOND_u_pad_prof_sol pad ) + USE SIGNAL ;
    - prof_valid ( PIN prof_valid ) ( u_pad_prof_valid pad ) ( IO_BOND_u_pad_prof_valid pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) + USE SIGNAL ;
    - status[0] ( PIN status[0] ) ( u_pad_status_0 pad ) ( IO_BOND_u_pad_status_0 pad ) + USE SIGNAL ;
    - status[1] ( PIN status[1] ) ( u_pad_status_1 pad ) ( IO_BOND_u_pad_status_1 pad ) + USE SIGNAL ;
    - status[2] ( PIN status[2] ) ( u_pad_status_2 pad ) ( IO_BOND_u_pad_status_2 pad ) + USE SIGNAL ;
    - status[3] ( PIN status[3] ) ( u_pad_status_3 pad ) ( IO_BOND_u_pad_status_3 pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
