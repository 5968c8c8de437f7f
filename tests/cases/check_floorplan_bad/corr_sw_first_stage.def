# ============================================================================
# corr_sw_first_stage.def
# Partition placement whose chain ends on a first stage
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_sw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 460000 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 1246 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 1246 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_sample_fifo.u_rd_gray_sync.stage_1\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 450240 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 599900 250000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 599900 260000 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sample_fifo.u_rd_gray_sync.stage_1\[0\]$_DFF_PN0_ SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sample_fifo.u_rd_gray_sync.stage_1\[0\]$_DFF_PN0_ Q ) ;
END NETS
END DESIGN
