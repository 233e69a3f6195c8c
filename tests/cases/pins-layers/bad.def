VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30000 ) ;
COMPONENTS 2 ;
- load0 INVx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
- load1 INVx2_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 47750 15000 ) N ;
- dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -250 -12 ) ( 250 12 )
    + PLACED ( 47750 12000 ) N ;
- llr_valid + NET llr_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 250 12000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M5 ( -400 -10000 ) ( 400 10000 )
    + FIXED ( 4000 15000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 800 + SHAPE STRIPE ( 4000 5000 ) ( 4000 25000 )
    NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 48000 270 ) ;
END SPECIALNETS
NETS 1 ;
- long_net ( load0 Y ) ( load1 A ) + USE SIGNAL
  + ROUTED M2 ( 10100 10100 ) ( 20100 * ) M8
    NEW M8 ( 20100 10100 ) ( 20100 12000 ) ;
END NETS
END DESIGN
