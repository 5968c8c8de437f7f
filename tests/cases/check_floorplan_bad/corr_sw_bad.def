# ============================================================================
# corr_sw_bad.def
# Partition placement that misses the floorplan targets
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_sw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 460000 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 1246 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 1246 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 448020 N DO 1246 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_delay RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 22680 ) E ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 450240 3780 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 141120 26460 ) FS ;
END COMPONENTS
PINS 4 ;
    - sample_i[0] + NET sample_i[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 599900 230000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
      + PLACED ( 599000 240000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 599900 250000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 599900 260000 ) N ;
END PINS
NETS 4 ;
    - sample_i[0] ( PIN sample_i[0] ) ( u_flop D ) ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop Q ) ;
END NETS
END DESIGN
