VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1199520 1134000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 843 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 2479 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 4800 396900 N DO 2479 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 4800 737100 N DO 2479 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 4800 922320 N DO 2479 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 4800 1126440 FS DO 843 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- g_fxh[1].u_fxh.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 410240 938880 ) FS ;
- u_spath.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 410240 604280 ) FS ;
- u_taps.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 410240 410940 ) N ;
- g_fxh[0].u_fxh.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 410240 3780 ) FS ;
- in_halo sg13g2_buf_1 + PLACED ( 500160 725760 ) N ;
END COMPONENTS
PINS 3 ;
- bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + FIXED ( 360 67620 ) N ;
- spk_valid + NET spk_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + FIXED ( 360 500220 ) N ;
- coef_req + NET coef_req + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal4 ( -100 -360 ) ( 100 360 )
    + FIXED ( 240 120540 ) N ;
END PINS
END DESIGN
