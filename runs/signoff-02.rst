signoff-02: the first sign-off run of the routed block
======================================================

The first complete run of the sign-off command judged route-04 (RTL
41c5c56). The layout passed placement, routing, LVS, macros, grid, power,
electrical limits, clocks, the constraints and the equivalence checks, and
setup met at every corner with 122.6 ps to spare. Five checks failed:

::

    FAIL  ir      drop/VDD: 26.974 % (at most 3), 189 mV at u_acc_buf0.u_mag (195.47, 52.704)
                  drop/VSS: 45.629 % (at most 3), 319 mV at clkbuf_macro_7 (31.104, 136.89)
    FAIL  drc     rule/M7.W.2: 1262 of 'Max. horizontal width of M7 : 640nm' at (156.16, 39.69)
    FAIL  slack   hold/shift/FF: -0.024072 ns, scan_en to u_ingress.buffer_wr_data[72]$_DFF_P_/SE
    FAIL  mutants all: 80 % (at least 85), 24 of 30 caught
    ERROR record  runs/signoff.csv has no row for cacao_fec

IR drop. The VSS drop is worst in the west channel (x 20 to 40 um, 39,000
cell pins over 21 mV) and the VDD drop at the east inner column. At a pitch
of 20 um, with VDD and VSS 10 um apart, the 14 um channels held a strap of
one net only. Their rows end at the macros on both sides, so the rails of
the other net reached the grid only through a long path. Likewise no VDD
strap crossed ``u_acc_buf0``, so its M4 supply pins reached VDD only at the
ends of the M8 straps. The straps now alternate every 5 um, which puts both
nets over every channel and every column, and the feed points moved with
them.

DRC. Every marker of M7.W.2 is a 0.716 um pad of a via stack from the rails
to an M9 strap (x 155.802 to 156.518 at the strap at 156.16 um). The pads
take the strap's width of 0.8 um. The straps are now 0.544 um wide, which
the halved pitch more than makes up in metal. The same pads made 1,262
markers of M5.W.2, a rule that stock blocks break too.

Hold in shift. ``scan_en`` counts from the mean arrival in the shift mode,
and one scan flop beside its port buffer got it 24 ps too early. The flow
had freed ``scan_en`` for repair but left it without an input delay, so its
paths were never timed. The repair now gives it the shift mode's delay.

Mutants are the testbench's and stay listed. The record needs a run with
``--record`` once the figures settle.

Not seen in this run: the deck ran on 72 of the 360 windows of the die.
