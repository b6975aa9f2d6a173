# Top floorplan with the north row of partitions 40 um higher, so the channels are 60.16 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2994240 2343280 ) ;
ROW ROW_0 CoreSite 1243680 529200 N DO 1056 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1243680 1171620 N DO 1056 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1243680 2000160 N DO 1056 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_part0 rnc_partition + FIXED ( 0 1201720 ) FN ;
    - u_part1 rnc_partition + FIXED ( 1754880 1201720 ) N ;
    - u_part2 rnc_partition + FIXED ( 0 0 ) S ;
    - u_part3 rnc_partition + FIXED ( 1754880 0 ) FS ;
    - u_phy abus_phy + FIXED ( 1296960 0 ) N + HALO 25000 0 25000 25000 ;
    - spine_cell sg13g2_buf_1 + PLACED ( 1500000 1171620 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
