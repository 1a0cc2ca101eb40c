VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 4 ;
    - u_partition0 partition + FIXED ( 2000 11000 ) N ;
    - u_partition4 partition + FIXED ( 2000 2000 ) FS ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 15000 10000 ) N ;
    - spine_reg SDFHx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 10000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_partition0 clk ) ( u_partition4 clk )
      ( spine_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
