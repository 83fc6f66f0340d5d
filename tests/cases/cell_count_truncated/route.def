VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_regs\/r$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_regs\/r$_DFF_P_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( load_slew1 A ) + USE SIGNAL ;
    - net1 ( load_slew1 Y ) ( u_regs\/r$_DFF_P_ D ) + USE SIGNAL ;
    - n1 ( u_regs\/r$_DFF_P_ QN ) ( _1_ A ) + USE SIGNAL ;
    - q ( PIN q ) ( _1_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
