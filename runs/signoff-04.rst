signoff-04 and signoff-05: the grid at a 10 um pitch
====================================================

The second complete sign-off run judged route-05 (RTL 41c5c56, the same as
at 29149f7), with the M9 straps every 5 um at 0.544 um and ``scan_en`` timed
in the repairs. Setup met by 106.1 ps and hold by 8.4 ps over both modes and
all corners, and the testbench now catches enough mutants. Two checks still
failed:

::

    FAIL  ir    drop/VDD: 3.5473 % (at most 3), 24.8 mV at u_acc_buf0.u_sign (195.47, 116.208)
                drop/VSS: 3.1933 % (at most 3), 22.4 mV at u_llr_buf0.u_sign (10.52, 115.824)
    FAIL  drc   rule/M5.W.3: 4954 of 'M5 horizontal width may not be an even integer multiple
                of its minimum width' at (156.16, 47.01)
    SIGNOFF FAIL cacao_fec (not signed off): 26 passed; failed: ir, drc

IR drop. The logic now drops at most 8.5 mV. The worst pins are the eight
macros (13 to 25 mV), and most of all the macros that have a single strap of
a net across them. Their current runs along that strap to the feed points,
40 um apart, and a 0.544 um strap at 0.4 ohm a square has 0.74 ohm/um. The
straps are now 1.6 um wide, three times less resistance, with each via
stack held to five columns so that its pads stay narrow.

DRC. The stacks from the rails to M9 had five cuts at 0.114 um, which left
M5 pads 0.48 um wide, twenty times the M5 width. The deck allows only the
widths 0.024 + 0.096k um on M5. The cuts are now 0.12 um apart, which gives
0.504 um pads.

signoff-05 judged route-06, with the 1.6 um straps and five cuts at
0.12 um. The drop passed, and one rule failed on the stacks' M7 pads, now
0.512 um, sixteen times the M7 width::

    PASS  ir    drop/VDD: 2.238 % (at most 3), 15.7 mV at u_acc_buf0.u_sign (195.47, 116.208)
                drop/VSS: 2.5837 % (at most 3), 18.1 mV at u_llr_buf0.u_sign (10.52, 115.824)
    FAIL  drc   rule/M7.W.3: 5028 of 'M7 horizontal width may not be an even integer multiple
                of its minimum width' at (156.16, 54.51)
    SIGNOFF FAIL cacao_fec (not signed off): 27 passed; failed: drc

The stacks now have four cuts at 0.128 um, which gives 0.408 um on M5 and
0.416 um on M7, both on the deck's width tables (route-07).

=========================  ================  ================  ================
Figure                     signoff-02        signoff-04        signoff-05
=========================  ================  ================  ================
M9 straps, width / pitch   0.8 / 20 um       0.544 / 10 um     1.6 / 10 um
VDD drop                   26.97%            3.55%             2.24%
VSS drop                   45.63%            3.19%             2.58%
judged DRC markers         1,262 (M7.W.2)    4,954 (M5.W.3)    5,028 (M7.W.3)
setup, worst               +122.6 ps         +106.1 ps         +101.3 ps
hold, worst                -24.1 ps          +8.4 ps           +8.4 ps
mutants caught             80%               passed            passed
=========================  ================  ================  ================

``runs/signoff.csv`` holds the figures that signoff-05 recorded.

signoff-06 judged route-07 with the four-cut stacks (RTL 29149f7, unchanged
at the RTL freeze). Every check passed, DRC on the 72 of 360 windows that
the deck ran, and the figures lay within the bounds of ``runs/signoff.csv``::

    figures: ... setup_slack_ns=0.11493 hold_slack_ns=0.008404 power_mw=89.623 cell_area_um2=7640.7
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing stands in ``signoff/pending``.
