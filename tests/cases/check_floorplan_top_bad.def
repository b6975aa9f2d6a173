VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2974560 2450000 ) ;
ROW ROW_0 CoreSite 1199520 0 N DO 1199 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- u_part0 check_block + FIXED ( 0 1316000 ) FN ;
- u_part1 check_block + FIXED ( 1775040 1316000 ) FN ;
- u_part2 check_block + FIXED ( 0 0 ) S ;
- u_part3 check_block + FIXED ( 1775040 0 ) FS ;
- u_phy abus_phy + FIXED ( 1286880 10000 ) N + HALO 10000 0 10000 10000 ;
- u_ref_hist.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1278720 570780 ) N ;
- in_halo sg13g2_buf_1 + PLACED ( 1400160 521640 ) N ;
- beside_halo sg13g2_buf_1 + PLACED ( 1400160 540540 ) N ;
- u_phy_io.rx_q sg13g2_dfrbpq_1 + PLACED ( 1400160 544320 ) N ;
END COMPONENTS
PINS 6 ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal4 ( -120 -500 ) ( 120 500 )
    + FIXED ( 1400160 2449500 ) N ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -500 -120 ) ( 500 120 )
    + FIXED ( 2974060 1400000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal4 ( -120 -500 ) ( 120 500 )
    + FIXED ( 900000 2449500 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
    + FIXED ( 1500000 2449000 ) N ;
- line_p + NET line_p + DIRECTION INOUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -500 -1000 ) ( 500 1000 )
    + FIXED ( 1300000 1000 ) N ;
- line_n + NET line_n + DIRECTION INOUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -500 -1000 ) ( 500 1000 )
    + FIXED ( 1491840 1000 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER Metal1 RECT ( 1276880 0 ) ( 1286880 520000 ) ;
    - LAYER Metal3 RECT ( 1276880 0 ) ( 1286880 520000 ) ;
    - LAYER Metal4 RECT ( 1276880 0 ) ( 1286880 520000 ) ;
    - LAYER Metal5 RECT ( 1276880 0 ) ( 1286880 520000 ) ;
    - LAYER Metal1 RECT ( 1686880 0 ) ( 1696880 520000 ) ;
    - LAYER Metal2 RECT ( 1686880 0 ) ( 1696880 520000 ) ;
    - LAYER Metal3 RECT ( 1686880 0 ) ( 1696880 520000 ) ;
    - LAYER Metal4 RECT ( 1686880 0 ) ( 1696880 520000 ) ;
    - LAYER Metal5 RECT ( 1686880 0 ) ( 1696880 520000 ) ;
    - PLACEMENT RECT ( 1276880 0 ) ( 1696880 520000 ) ;
END BLOCKAGES
REGIONS 4 ;
    - phy_io ( 1286880 535000 ) ( 1686880 565000 ) + TYPE FENCE ;
    - port0 ( 1199520 1280000 ) ( 1239520 1600000 ) + TYPE FENCE ;
    - port1 ( 1735040 1280000 ) ( 1775040 1600000 ) + TYPE FENCE ;
    - port2 ( 1199520 800000 ) ( 1239520 1120000 ) + TYPE FENCE ;
END REGIONS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 1300000 30000 ) ( 1300000 2390000 )
  NEW TopMetal1 4000 + SHAPE STRIPE ( 600000 1200000 ) ( 600000 1300000 )
  NEW TopMetal2 8000 + SHAPE STRIPE ( 0 1200000 ) ( 2974560 1200000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 1210000 ) ( 2974560 1210000 ) ;
END SPECIALNETS
END DESIGN
