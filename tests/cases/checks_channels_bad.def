# Four partitions and a hub of rows: u_part2 stands 29.9 um from the hub's rows, over the 25 um limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_channels_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 620160 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1292 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 1292 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 230400 7560 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 230400 11340 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_4_1 CoreSite 230400 15120 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_5_1 CoreSite 230400 18900 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 1292 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 1292 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_part0 lpc_part + FIXED ( 0 7560 ) FN ;
    - u_part1 lpc_part + FIXED ( 120000 7560 ) FN ;
    - u_part2 lpc_part + FIXED ( 400000 7560 ) N ;
    - u_part3 lpc_part + FIXED ( 520000 7560 ) N ;
END COMPONENTS
END DESIGN
