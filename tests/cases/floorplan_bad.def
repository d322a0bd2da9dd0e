# Bad placed partition for the floorplan check: the sample buffer's pins face the die edge,
# the lag store's channel is too narrow and one SRAM is not fixed, a cell sits in a keep-out,
# a pin is on the wrong edge and layer, a net is routed on TopMetal1, the cells are far too few
# for the core, and only one of the four chains runs from scan_in to scan_out (through a buffer).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1036320 975240 ) ;
COMPONENTS 7 ;
    - u_smp.u_sram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 232800 3780 ) N ;
    - u_store.g_bank\[0\].u_sram.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 123360 850500 ) N ;
    - u_store.g_bank\[1\].u_sram.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 123360 702240 ) FS ;
    - u_fill_in sg13g2_buf_4 + PLACED ( 500160 226800 ) N ;
    - u_chain sg13g2_sdfrbpq_1 + PLACED ( 100320 400680 ) N ;
    - u_link sg13g2_sdfrbpq_1 + PLACED ( 100320 404460 ) N ;
    - u_link_buf sg13g2_buf_2 + PLACED ( 120480 404460 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 11520 600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 14400 600 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 12960 600 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -600 ) ( 100 600 )
        + FIXED ( 15840 600 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -600 -820 ) ( 600 820 )
        + FIXED ( 1035720 500820 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_link SCD ) + USE SIGNAL ;
    - link_q ( u_link Q ) ( u_link_buf A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_link_buf X ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_chain Q ) + USE SIGNAL
      + ROUTED TopMetal1 ( 100800 402570 ) ( 1035720 * ) ;
END NETS
END DESIGN
