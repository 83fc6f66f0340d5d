VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177984 70470 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 3296 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_lane0\/capture\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - scan_buffer BUFx4_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2004 70428 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150012 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89004 70428 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3012 70428 ) N ;
END PINS
NETS 4 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_lane0\/capture\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_lane0\/capture\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_enable_buffered ( scan_buffer Y ) ( u_lane0\/capture\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
