VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 32000 ) ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - buffer0 BUFx4_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - inverter0 INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
