VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 663 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 663 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 663 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 663 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sig_ram.u_macro fakeregfile_128x64 + FIXED ( 30000 12000 ) FN ;
    - u_meta_ram.u_macro fakeregfile_128x64 + FIXED ( 20000 12000 ) N ;
    - u_ring_reset_sync.stage1_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 12150 ) N ;
    - u_ring_reset_sync.stage2_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 25012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20012 49958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21012 49958 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22012 49958 ) N ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( u_ring_reset_sync.stage1_q$_DFF_P_ SE ) ( u_ring_reset_sync.stage2_q$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring_reset_sync.stage2_q$_DFF_P_ SI ) + USE SIGNAL ;
    - stage2 ( u_ring_reset_sync.stage2_q$_DFF_P_ QN ) ( u_ring_reset_sync.stage1_q$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_end ( u_ring_reset_sync.stage1_q$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
