# Routed top in brief: the outline, the PHY and a few pins as the flow writes them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3013920 2318400 ) ;

COMPONENTS 2 ;
    - u_phy abus_phy + FIXED ( 1303680 0 ) N + HALO 25000 0 25000 25000 ;
    - u_tie sg13g2_tielo + PLACED ( 1400160 1001700 ) N ;
END COMPONENTS

PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -3012920 -4000 ) ( 1000 4000 )
        + FIXED ( 3012920 2200000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1303680 2318040 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1457280 2318040 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1476480 2318040 ) N ;
    - line_n + NET line_n + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -700 -1000 ) ( 700 1000 )
        + FIXED ( 1508640 1000 ) N ;
    - line_p + NET line_p + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -700 -1000 ) ( 700 1000 )
        + FIXED ( 1498560 1000 ) N ;
END PINS

END DESIGN
