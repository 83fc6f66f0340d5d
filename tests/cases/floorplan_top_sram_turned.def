VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 215000 ) ;
COMPONENTS 24 ;
    - u_bank0\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 52826 79128 ) S ;
    - u_bank0\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 97956 79128 ) FS ;
    - u_bank1\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 240746 79128 ) S ;
    - u_bank1\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 285876 79128 ) FS ;
    - u_bank2\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 428666 79128 ) S ;
    - u_bank2\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 473796 79128 ) FS ;
    - u_bank3\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 617018 79128 ) N ;
    - u_bank3\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 662148 79128 ) FS ;
    - u_bank4\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 804938 79128 ) S ;
    - u_bank4\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 850068 79128 ) FS ;
    - u_bank5\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 992858 79128 ) S ;
    - u_bank5\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 1037988 79128 ) FS ;
    - u_bank6\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 1180778 79128 ) S ;
    - u_bank6\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 1225908 79128 ) FS ;
    - u_bank7\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 1368698 79128 ) S ;
    - u_bank7\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 1413828 79128 ) FS ;
    - u_port0 rob_port + FIXED ( 3024 0 ) N ;
    - u_port1 rob_port + FIXED ( 190944 0 ) N ;
    - u_port2 rob_port + FIXED ( 378864 0 ) N ;
    - u_port3 rob_port + FIXED ( 567216 0 ) N ;
    - u_port4 rob_port + FIXED ( 755136 0 ) N ;
    - u_port5 rob_port + FIXED ( 943056 0 ) N ;
    - u_port6 rob_port + FIXED ( 1130976 0 ) N ;
    - u_port7 rob_port + FIXED ( 1318896 0 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 750012 214958 ) N ;
    - ahb_irq + NET ahb_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1382700 214958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57420 214958 ) N ;
    - p3_tx_valid + NET p3_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 682857 19 ) N ;
END PINS
END DESIGN
