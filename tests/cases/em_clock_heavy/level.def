VERSION 5.8 ;
DESIGN em_clock_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 1 ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 10000 10000 ) ( 90000 * )
      NEW Metal2 ( 10000 10000 ) Via1_XY
      NEW Metal1 ( 90000 10000 ) Via1_XY ;
END NETS
END DESIGN
