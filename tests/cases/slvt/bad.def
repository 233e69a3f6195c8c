VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 10000 ) ;
COMPONENTS 4 ;
- fast0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast1 INVx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- slow0 NOR2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + FIXED ( 3000 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
