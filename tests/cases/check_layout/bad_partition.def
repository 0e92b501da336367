VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1259520 1001700 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 2604 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 500000 N DO 2604 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 994140 FS DO 2604 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - sram_0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 839330 ) N ;
    - sram_1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 612360 ) N ;
    - sram_2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 249650 ) N ;
    - sram_3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 22680 ) FS ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 800160 400000 ) N ;
    - u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 800160 403780 ) FS ;
    - inside_halo sg13g2_sdfrbpq_1 + PLACED ( 730000 700000 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 500000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 510000 ) N ;
    - wclk + NET wclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 520000 ) N ;
    - phy_slot[0] + NET phy_slot[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 900000 1001600 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 700000 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( u_sync.stage1_q SCD ) + USE SIGNAL ;
    - stage1 ( u_sync.stage1_q Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - wclk ( PIN wclk ) ( first CLK ) ( u_sync.stage1_q CLK ) ( inside_halo CLK ) + USE CLOCK ;
    - phy_slot[0] ( PIN phy_slot[0] ) + USE SIGNAL ;
    - cfg_valid ( PIN cfg_valid ) + USE SIGNAL ;
END NETS
END DESIGN
