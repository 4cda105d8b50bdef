VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbuf_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4150000 4150000 ) ;
ROW ROW_0 CoreSite 399840 400680 N DO 6979 BY 1 STEP 480 0 ;
ROW ROW_540_4 CoreSite 2521920 2441880 N DO 1210 BY 1 STEP 480 0 ;
TRACKS X 480 DO 8645 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 9880 STEP 420 LAYER Metal5 ;
COMPONENTS 84 ;
    - u_core\/g_bank\[0\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 399840 502740 ) N ;
    - u_core\/g_bank\[1\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 399840 1307880 ) W ;
    - u_core\/g_bank\[2\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 399840 2113020 ) W ;
    - u_core\/g_bank\[3\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 399840 2914380 ) W ;
    - u_core\/g_bank\[4\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 3122880 502740 ) E ;
    - u_core\/g_bank\[5\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 3122880 1307880 ) E ;
    - u_core\/g_bank\[6\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 3122880 2113020 ) E ;
    - u_core\/g_bank\[7\].u_bank_port\/u_sram\/u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 3122880 2914380 ) E ;
    - u_core\/g_strip\[0\].u_sram\/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1086720 502740 ) FS ;
    - u_core\/g_strip\[1\].u_sram\/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1891200 502740 ) FS ;
    - u_core\/u_directory\/g_macro\[0\].u_sram\/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1648320 1731240 ) N ;
    - u_core\/u_directory\/g_macro\[1\].u_sram\/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 2085120 1731240 ) N ;
    - u_core\/u_directory\/g_macro\[2\].u_sram\/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1648320 2086560 ) FS ;
    - u_core\/u_directory\/g_macro\[3\].u_sram\/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 2085120 2086560 ) FS ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 2913000 3830000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 339000 140000 ) N ;
    - u_pad_iovdd_s1 sg13g2_IOPadIOVdd + FIXED ( 1929000 140000 ) N ;
    - u_pad_iovdd_s2 sg13g2_IOPadIOVdd + FIXED ( 2247000 140000 ) N ;
    - u_pad_iovdd_s3 sg13g2_IOPadIOVdd + FIXED ( 3731000 140000 ) N ;
    - u_pad_iovdd_w sg13g2_IOPadIOVdd + FIXED ( 140000 525000 ) FW ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 445000 140000 ) N ;
    - u_pad_iovss_s1 sg13g2_IOPadIOVss + FIXED ( 1823000 140000 ) N ;
    - u_pad_iovss_s2 sg13g2_IOPadIOVss + FIXED ( 2353000 140000 ) N ;
    - u_pad_iovss_s3 sg13g2_IOPadIOVss + FIXED ( 3625000 140000 ) N ;
    - u_pad_iovss_w sg13g2_IOPadIOVss + FIXED ( 140000 366000 ) FW ;
    - u_pad_pix_clk sg13g2_IOPadOut30mA + FIXED ( 2459000 140000 ) N ;
    - u_pad_pix_data_0 sg13g2_IOPadOut30mA + FIXED ( 2777000 140000 ) N ;
    - u_pad_pix_data_1 sg13g2_IOPadOut30mA + FIXED ( 2883000 140000 ) N ;
    - u_pad_pix_data_2 sg13g2_IOPadOut30mA + FIXED ( 2989000 140000 ) N ;
    - u_pad_pix_data_3 sg13g2_IOPadOut30mA + FIXED ( 3095000 140000 ) N ;
    - u_pad_pix_data_4 sg13g2_IOPadOut30mA + FIXED ( 3201000 140000 ) N ;
    - u_pad_pix_data_5 sg13g2_IOPadOut30mA + FIXED ( 3307000 140000 ) N ;
    - u_pad_pix_data_6 sg13g2_IOPadOut30mA + FIXED ( 3413000 140000 ) N ;
    - u_pad_pix_data_7 sg13g2_IOPadOut30mA + FIXED ( 3519000 140000 ) N ;
    - u_pad_pix_error sg13g2_IOPadOut30mA + FIXED ( 2671000 140000 ) N ;
    - u_pad_pix_valid sg13g2_IOPadOut30mA + FIXED ( 2565000 140000 ) N ;
    - u_pad_req_clk sg13g2_IOPadOut30mA + FIXED ( 140000 684000 ) FW ;
    - u_pad_req_ready sg13g2_IOPadOut30mA + FIXED ( 140000 843000 ) FW ;
    - u_pad_req_strip_0 sg13g2_IOPadIn + FIXED ( 140000 1161000 ) FW ;
    - u_pad_req_strip_1 sg13g2_IOPadIn + FIXED ( 140000 1320000 ) FW ;
    - u_pad_req_strip_2 sg13g2_IOPadIn + FIXED ( 140000 1479000 ) FW ;
    - u_pad_req_strip_3 sg13g2_IOPadIn + FIXED ( 140000 1638000 ) FW ;
    - u_pad_req_strip_4 sg13g2_IOPadIn + FIXED ( 140000 1797000 ) FW ;
    - u_pad_req_strip_5 sg13g2_IOPadIn + FIXED ( 140000 1956000 ) FW ;
    - u_pad_req_strip_6 sg13g2_IOPadIn + FIXED ( 140000 2115000 ) FW ;
    - u_pad_req_strip_7 sg13g2_IOPadIn + FIXED ( 140000 2274000 ) FW ;
    - u_pad_req_tile_0 sg13g2_IOPadIn + FIXED ( 140000 2751000 ) FW ;
    - u_pad_req_tile_1 sg13g2_IOPadIn + FIXED ( 140000 2910000 ) FW ;
    - u_pad_req_tile_2 sg13g2_IOPadIn + FIXED ( 140000 3069000 ) FW ;
    - u_pad_req_tile_3 sg13g2_IOPadIn + FIXED ( 140000 3228000 ) FW ;
    - u_pad_req_tile_4 sg13g2_IOPadIn + FIXED ( 140000 3387000 ) FW ;
    - u_pad_req_tile_5 sg13g2_IOPadIn + FIXED ( 140000 3546000 ) FW ;
    - u_pad_req_tile_6 sg13g2_IOPadIn + FIXED ( 140000 3705000 ) FW ;
    - u_pad_req_valid sg13g2_IOPadIn + FIXED ( 140000 1002000 ) FW ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 1509000 3830000 ) FS ;
    - u_pad_ring_rst_n sg13g2_IOPadIn + FIXED ( 1158000 3830000 ) FS ;
    - u_pad_ring_sdi sg13g2_IOPadIn + FIXED ( 1860000 3830000 ) FS ;
    - u_pad_ring_sdo sg13g2_IOPadOut30mA + FIXED ( 2211000 3830000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 3615000 3830000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 807000 3830000 ) FS ;
    - u_pad_sen_data_0 sg13g2_IOPadIn + FIXED ( 975000 140000 ) N ;
    - u_pad_sen_data_1 sg13g2_IOPadIn + FIXED ( 1081000 140000 ) N ;
    - u_pad_sen_data_2 sg13g2_IOPadIn + FIXED ( 1187000 140000 ) N ;
    - u_pad_sen_data_3 sg13g2_IOPadIn + FIXED ( 1293000 140000 ) N ;
    - u_pad_sen_data_4 sg13g2_IOPadIn + FIXED ( 1399000 140000 ) N ;
    - u_pad_sen_data_5 sg13g2_IOPadIn + FIXED ( 1505000 140000 ) N ;
    - u_pad_sen_data_6 sg13g2_IOPadIn + FIXED ( 1611000 140000 ) N ;
    - u_pad_sen_data_7 sg13g2_IOPadIn + FIXED ( 1717000 140000 ) N ;
    - u_pad_sen_fval sg13g2_IOPadIn + FIXED ( 869000 140000 ) N ;
    - u_pad_sen_lval sg13g2_IOPadIn + FIXED ( 763000 140000 ) N ;
    - u_pad_sen_pclk sg13g2_IOPadIn + FIXED ( 657000 140000 ) N ;
    - u_pad_sen_rst_n sg13g2_IOPadIn + FIXED ( 551000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 456000 3830000 ) FS ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 3830000 720000 ) W ;
    - u_pad_vdd_e1 sg13g2_IOPadVdd + FIXED ( 3830000 2474000 ) W ;
    - u_pad_vdd_n sg13g2_IOPadVdd + FIXED ( 2562000 3830000 ) FS ;
    - u_pad_vdd_s sg13g2_IOPadVdd + FIXED ( 2035000 140000 ) N ;
    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 140000 2433000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 3830000 1597000 ) W ;
    - u_pad_vss_e1 sg13g2_IOPadVss + FIXED ( 3830000 3351000 ) W ;
    - u_pad_vss_n sg13g2_IOPadVss + FIXED ( 3264000 3830000 ) FS ;
    - u_pad_vss_s sg13g2_IOPadVss + FIXED ( 2141000 140000 ) N ;
    - u_pad_vss_w sg13g2_IOPadVss + FIXED ( 140000 2592000 ) FW ;
    - u_core\/stray_flop sg13g2_sdfrbpq_1 + PLACED ( 1030000 1500000 ) N ;
END COMPONENTS
END DESIGN
