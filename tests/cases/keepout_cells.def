# Cells in and next to the PHY's halo: the fill and decap cells count as well
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2994240 2303280 ) ;
COMPONENTS 10 ;
    - u_phy abus_phy + FIXED ( 1296960 0 ) N + HALO 25000 0 25000 25000 ;
    - west_strip sg13g2_inv_1 + PLACED ( 1280160 102060 ) N ;
    - north_strip sg13g2_buf_1 + PLACED ( 1400160 510300 ) N ;
    - east_edge sg13g2_inv_1 + PLACED ( 1721280 249480 ) FS ;
    - north_fill sg13g2_fill_2 + PLACED ( 1500000 521640 ) N ;
    - on_phy sg13g2_decap_4 + PLACED ( 1300320 302400 ) N ;
    - above_halo sg13g2_inv_1 + PLACED ( 1400160 525000 ) N ;
    - west_abutting sg13g2_inv_1 + PLACED ( 1270520 102060 ) N ;
    - east_abutting sg13g2_buf_1 + PLACED ( 1721960 249480 ) N ;
    - far_away sg13g2_inv_1 + PLACED ( 100320 2000160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
