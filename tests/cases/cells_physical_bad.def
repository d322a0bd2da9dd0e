VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_physical ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
COMPONENTS 9 ;
    - u_buf sg13g2_buf_2 + PLACED ( 480 3780 ) N ;
    - u_out sg13g2_buf_4 + PLACED ( 2400 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 4800 3780 ) N ;
    - u_tie sg13g2_tiehi + PLACED ( 5760 3780 ) N ;
    - DECAP_0 sg13g2_decap_4 + PLACED ( 7200 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 9120 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 9600 3780 ) N ;
    - FILLER_0_9 sg13g2_dlygate4sd3_1 + PLACED ( 13440 3780 ) N ;
    - FILLER_0_17 sg13g2_fill_4 + PLACED ( 17280 3780 ) N ;
END COMPONENTS
END DESIGN
