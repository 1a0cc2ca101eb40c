VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 6000 ) ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - clkbuf_0_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - next_state NAND2xp5_ASAP7_75t_R + PLACED ( 7000 3240 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( state_reg CLK ) + USE CLOCK ;
    - state ( state_reg QN ) ( next_state A ) + USE SIGNAL ;
END NETS
END DESIGN
