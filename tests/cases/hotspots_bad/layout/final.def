VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 6000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 160 BY 1 STEP 54 0 ;
TRACKS X 12 DO 200 STEP 48 LAYER M5 ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - clkbuf_0_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 540 ) N ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
    - u_hot NAND2xp5_ASAP7_75t_R + PLACED ( 7000 540 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 9460 810 )
      NEW M5 120 + SHAPE STRIPE ( 4000 540 ) ( 4000 5460 )
      NEW M6 288 + SHAPE STRIPE ( 0 3000 ) ( 10000 3000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 9460 540 )
      NEW M5 120 + SHAPE STRIPE ( 6000 540 ) ( 6000 5460 )
      NEW M6 288 + SHAPE STRIPE ( 0 4000 ) ( 10000 4000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( state_reg CLK ) + USE CLOCK ;
    - state ( state_reg QN ) ( u_hot A ) + USE SIGNAL ;
END NETS
END DESIGN
