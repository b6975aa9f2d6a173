# SoC floorplan of the brief top with pin irq 9.6 um east of where the top has it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3013920 2318400 ) ;

COMPONENTS 1 ;
    - u_phy abus_phy + FIXED ( 1303680 0 ) N + HALO 25000 0 25000 25000 ;
END COMPONENTS

PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -3012920 -4000 ) ( 1000 4000 )
        + FIXED ( 3012920 2200000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1303680 2318040 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1457280 2318040 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1486080 2318040 ) N ;
    - line_n + NET line_n + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -700 -1000 ) ( 700 1000 )
        + FIXED ( 1508640 1000 ) N ;
    - line_p + NET line_p + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -700 -1000 ) ( 700 1000 )
        + FIXED ( 1498560 1000 ) N ;
END PINS

BLOCKAGES 5 ;
    - LAYER Metal1 + COMPONENT u_phy
      RECT ( 1278680 0 ) ( 1303680 525000 )
      RECT ( 1703680 0 ) ( 1728680 525000 )
      RECT ( 1303680 500000 ) ( 1703680 525000 ) ;
    - LAYER Metal2 + COMPONENT u_phy
      RECT ( 1278680 0 ) ( 1303680 525000 )
      RECT ( 1703680 0 ) ( 1728680 525000 ) ;
    - LAYER Metal3 + COMPONENT u_phy
      RECT ( 1278680 0 ) ( 1303680 525000 )
      RECT ( 1703680 0 ) ( 1728680 525000 )
      RECT ( 1303680 500000 ) ( 1703680 525000 ) ;
    - LAYER Metal4 + COMPONENT u_phy
      RECT ( 1278680 0 ) ( 1303680 525000 )
      RECT ( 1703680 0 ) ( 1728680 525000 ) ;
    - LAYER Metal5 + COMPONENT u_phy
      RECT ( 1278680 0 ) ( 1303680 525000 )
      RECT ( 1703680 0 ) ( 1728680 525000 )
      RECT ( 1303680 500000 ) ( 1703680 525000 ) ;
END BLOCKAGES

END DESIGN
