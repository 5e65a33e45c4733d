# -----------------------------------------------------------------------------
# slvt_hold.def  Placed cells over both SLVT and hold-buffer limits
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 5 ;
    - u_first INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_second NAND2xp5_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_third DFFHQNx1_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
END COMPONENTS
END DESIGN
