VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 770400 1750140 ) ;
COMPONENTS 5 ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 20160 7560 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) N ;
    - other_clock sg13g2_sdfrbpq_1 + PLACED ( 60480 7560 ) N ;
    - third sg13g2_sdfrbpq_1 + PLACED ( 80640 7560 ) N ;
    - scan_lockup_1 sg13g2_dllrq_1 + PLACED ( 100800 7560 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + PLACED ( 385200 0 ) N ;
    - other_clk + NET other_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + PLACED ( 395200 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + PLACED ( 12000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + PLACED ( 14000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 300 ) + PLACED ( 16000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) ( scan_lockup_1 GATE_N ) + USE SIGNAL ;
    - other_clk ( PIN other_clk ) ( other_clock CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( second SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( other_clock SCD ) + USE SIGNAL ;
    - other_q ( other_clock Q ) ( third SCD ) + USE SIGNAL ;
    - third_q ( third Q ) ( scan_lockup_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
