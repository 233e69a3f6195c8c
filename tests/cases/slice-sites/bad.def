VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30000 ) ;
COMPONENTS 2 ;
- u_core.g_lane\[0\].u_lane.entry0\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIRM ( 13000 10000 ) N ;
- u_core.llr_rd_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIRM ( 30000 10270 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
