VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128000 80000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 79730 FS DO 2370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- ram0 fakeram_256x128 + FIXED ( 0 0 ) N ;
- ram1 fakeram_256x128 + FIXED ( 20000 0 ) N ;
- ram2 fakeram_256x128 + FIXED ( 40000 0 ) N ;
- ram3 fakeram_256x128 + FIXED ( 60000 0 ) N ;
- ram4 fakeram_256x64 + FIXED ( 80000 0 ) N ;
- ram5 fakeram_256x64 + FIXED ( 100000 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
