# Three cells of a planned spare group of seventeen: the hand-off spare list must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - spare_g00_inv0 sg13g2_inv_2 + FIXED ( 0 0 ) N ;
    - spare_g00_lo0 sg13g2_tielo + FIXED ( 10560 0 ) N ;
    - spare_g00_ff0 sg13g2_sdfrbpq_1 + FIXED ( 1920 3780 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - spare_g00_lo0 ( spare_g00_lo0 L_LO ) ( spare_g00_inv0 A )
      ( spare_g00_ff0 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_g00_ff0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g00_ff0 SCE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( spare_g00_ff0 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
