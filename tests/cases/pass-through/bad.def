VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
- tx_in_data[0] + NET tx_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + PLACED ( 2000 29750 ) N ;
- tx_out_data[0] + NET tx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + PLACED ( 2000 250 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
