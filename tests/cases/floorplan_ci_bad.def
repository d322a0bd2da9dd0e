# Bad layout for the CI placement checks: a macro off the manufacturing grid, two that
# overlap and leave the core, a cell that is not approved, supply pins on no net and no
# power grid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_ci_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 500000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_first RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100001 100000 ) N ;
    - u_second RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 250000 150000 ) N ;
    - u_buf sg13g2_buf_4 + PLACED ( 20160 3780 ) N ;
    - u_weak sg13g2_inv_1 + PLACED ( 40320 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 5280 600 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 10080 600 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 14880 600 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_buf A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_buf X ) + USE SIGNAL ;
END NETS
END DESIGN
