# Hold cells far over their share of the cell area, and a cell named as a hold cell that is none
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 800 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_logic_0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - u_logic_1 sg13g2_nand2_1 + PLACED ( 1920 0 ) N ;
    - u_logic_2 sg13g2_nand2_1 + PLACED ( 3840 0 ) N ;
    - u_logic_3 sg13g2_nand2_1 + PLACED ( 5760 0 ) N ;
    - u_logic_4 sg13g2_nand2_1 + PLACED ( 7680 0 ) N ;
    - u_logic_5 sg13g2_nand2_1 + PLACED ( 9600 0 ) N ;
    - u_logic_6 sg13g2_nand2_1 + PLACED ( 11520 0 ) N ;
    - u_logic_7 sg13g2_nand2_1 + PLACED ( 13440 0 ) N ;
    - u_logic_8 sg13g2_nand2_1 + PLACED ( 15360 0 ) N ;
    - u_logic_9 sg13g2_nand2_1 + PLACED ( 17280 0 ) N ;
    - hold1 sg13g2_dlygate4sd1_1 + PLACED ( 19200 0 ) N ;
    - hold2 sg13g2_dlygate4sd1_1 + PLACED ( 23520 0 ) N ;
    - hold3 sg13g2_buf_2 + PLACED ( 27840 0 ) N ;
    - hold4 sg13g2_nand2_1 + PLACED ( 30240 0 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 32160 0 ) N ;
    - u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - u_spare
      sg13g2_buf_2 + PLACED ( 36000 0 ) N ;
END COMPONENTS
END DESIGN
