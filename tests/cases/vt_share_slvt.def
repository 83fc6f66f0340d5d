VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 8 ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u0 INVx2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - u1 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u2 BUFx4_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - u3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u4 NOR2x1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u5 AO22x1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
END COMPONENTS
END DESIGN
