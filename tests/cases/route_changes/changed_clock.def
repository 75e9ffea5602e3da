VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
NETS 3 ;
    - n1 ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M4 ( 0 4000 ) ( 2400 * )
      NEW M3 ( 2400 4000 ) ( * 2500 )
      NEW M3 ( 2400 4000 ) VIA34 ;
    - n2 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 2500 2300 ) ( 5600 * )
      NEW M1 ( 2500 2300 ) VIA12 ;
    - clk_leaf ( u_a CLK ) ( u_b CLK ) + USE CLOCK
      + ROUTED M5 ( 2200 3072 ) ( 5500 * )
      NEW M4 ( 2200 3000 ) VIA45 ;
END NETS
END DESIGN
