VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 686530 1750140 ) ;
COMPONENTS 11 ;
    - u_table_a.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 80 842940 ) N ;
    - u_north.u_table_b.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 80 1062710 ) N ;
    - u_north.u_table_spur.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 80 1527120 ) N ;
    - cross_south_0 sg13g2_buf_1 + PLACED ( 100000 100000 ) N ;
    - cross_north_0 sg13g2_buf_1 + PLACED ( 100000 1350000 ) N ;
    - cross_south_1 sg13g2_buf_1 + PLACED ( 120000 100000 ) N ;
    - cross_north_1 sg13g2_buf_1 + PLACED ( 120000 1350000 ) N ;
    - cross_south_2 sg13g2_buf_1 + PLACED ( 140000 100000 ) N ;
    - cross_north_2 sg13g2_buf_1 + PLACED ( 140000 1350000 ) N ;
    - cross_south_3 sg13g2_buf_1 + PLACED ( 160000 100000 ) N ;
    - cross_north_3 sg13g2_buf_1 + PLACED ( 160000 1350000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 300 )
      + PLACED ( 385200 0 ) N ;
    - bin_valid + NET bin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 300 100 )
      + PLACED ( 0 400000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - bin_valid ( PIN bin_valid ) + USE SIGNAL ;
    - cross_0 ( cross_south_0 X ) ( cross_north_0 A ) + USE SIGNAL ;
    - cross_1 ( cross_south_1 X ) ( cross_north_1 A ) + USE SIGNAL ;
    - cross_2 ( cross_south_2 X ) ( cross_north_2 A ) + USE SIGNAL ;
    - cross_3 ( cross_south_3 X ) ( cross_north_3 A ) + USE SIGNAL ;
END NETS
END DESIGN
