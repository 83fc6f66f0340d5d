VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 250000 ) ;
COMPONENTS 24 ;
    - u_bank0\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 52826 97512 ) S ;
    - u_bank0\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 97956 97512 ) FS ;
    - u_bank1\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 240746 97512 ) S ;
    - u_bank1\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 285876 97512 ) FS ;
    - u_bank2\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 428666 97512 ) S ;
    - u_bank2\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 473796 97512 ) FS ;
    - u_bank3\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 617018 97512 ) S ;
    - u_bank3\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 662148 97512 ) FS ;
    - u_bank4\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 804938 97512 ) S ;
    - u_bank4\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 850068 97512 ) FS ;
    - u_bank5\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 992858 97512 ) S ;
    - u_bank5\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 1037988 97512 ) FS ;
    - u_bank6\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 1180778 97512 ) S ;
    - u_bank6\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 1225908 97512 ) FS ;
    - u_bank7\/u_sram_a\/u_macro fakeram7_256x256 + FIXED ( 1368698 97512 ) S ;
    - u_bank7\/u_sram_b\/u_macro fakeram7_256x256 + FIXED ( 1413828 97512 ) FS ;
    - u_port0 rob_port + FIXED ( 3024 2160 ) N ;
    - u_port1 rob_port + FIXED ( 190944 2160 ) N ;
    - u_port2 rob_port + FIXED ( 378864 2160 ) N ;
    - u_port3 rob_port + FIXED ( 567216 2160 ) N ;
    - u_port4 rob_port + FIXED ( 755136 2160 ) N ;
    - u_port5 rob_port + FIXED ( 943056 2160 ) N ;
    - u_port6 rob_port + FIXED ( 1130976 2160 ) N ;
    - u_port7 rob_port + FIXED ( 1318896 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - p3_tx_valid + NET p3_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 700284 42 ) N ;
END PINS
NETS 1 ;
    - p3_tx_valid ( PIN p3_tx_valid ) ( u_port3 tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
