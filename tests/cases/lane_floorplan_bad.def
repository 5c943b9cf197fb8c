VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 770400 1750140 ) ;
COMPONENTS 3 ;
    - u_table_a.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 80 842940 ) N ;
    - u_north.u_table_b.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 80 1062710 ) N ;
    - u_north.u_table_spur.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 80 1527120 ) N ;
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
NETS 2 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - bin_valid ( PIN bin_valid ) + USE SIGNAL ;
END NETS
END DESIGN
