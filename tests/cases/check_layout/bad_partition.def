VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1259520 1001700 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 2604 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 500000 N DO 2604 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 994140 FS DO 2604 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - sram_0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 839330 ) N ;
    - sram_1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 612360 ) N ;
    - sram_2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 249650 ) N ;
    - sram_3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 24960 22680 ) FS ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 800160 400000 ) N ;
    - u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 800160 403780 ) FS ;
    - inside_halo sg13g2_sdfrbpq_1 + PLACED ( 730000 700000 ) N ;
    - rising sg13g2_sdfrbpq_1 + PLACED ( 800160 415120 ) N ;
    - falling sg13g2_sdfrbpq_1 + PLACED ( 800160 407560 ) N ;
    - host_side sg13g2_sdfrbpq_1 + PLACED ( 800160 411340 ) FS ;
    - clock_inverter sg13g2_inv_1 + PLACED ( 820320 407560 ) N ;
END COMPONENTS
PINS 8 ;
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
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 505000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 515000 ) N ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 525000 ) N ;
END PINS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( u_sync.stage1_q SCD ) + USE SIGNAL ;
    - stage1 ( u_sync.stage1_q Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - wclk ( PIN wclk ) ( first CLK ) ( u_sync.stage1_q CLK ) ( inside_halo CLK ) ( rising CLK ) ( clock_inverter A ) + USE CLOCK ;
    - phy_slot[0] ( PIN phy_slot[0] ) + USE SIGNAL ;
    - cfg_valid ( PIN cfg_valid ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( rising SCD ) + USE SIGNAL ;
    - rising_q ( rising Q ) ( falling SCD ) + USE SIGNAL ;
    - falling_q ( falling Q ) ( host_side SCD ) + USE SIGNAL ;
    - host_side_q ( host_side Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - wclk_inverted ( clock_inverter Y ) ( falling CLK ) + USE CLOCK ;
    - host_clk ( PIN host_clk ) ( host_side CLK ) + USE CLOCK ;
END NETS
END DESIGN
