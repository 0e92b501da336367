VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800640 200340 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 1648 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 1648 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - sram_0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 22680 ) N ;
    - _1234_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) FS ;
    - u_pipeline.run$_DFF_PNN_ sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) FS ;
    - clkbuf_leaf_0_wclk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 38400 3780 ) FS ;
    - rebuffer3 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 48000 3780 ) FS ;
    - hold7 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 52800 3780 ) FS ;
    - input1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 62400 3780 ) FS ;
    - cfg_rdata_0_tie sg13g2_tielo + PLACED ( 4800 7560 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 9600 7560 ) N ;
    - spare_nand_0 sg13g2_nand2_1 + PLACED ( 14400 7560 ) N ;
    - clkbuf_0_hold2 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 19200 7560 ) N ;
END COMPONENTS
END DESIGN
