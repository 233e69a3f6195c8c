pdn-01: a denser M9 grid on the derivative, two straps of each net over every macro column
==========================================================================================

Run record signoff-25 found that each of the derivative's (and the block's)
frame buffer columns lies under only one M9 strap of one net, VDD over the
accumulator columns and VSS over the LLR columns, so that the macros' via
stacks of that net stand only under that strap, and that the router's drop
analysis then gives 4.5% (the sign-off command's 2.81%). These two trial
layouts of the derivative test a grid that puts two straps of each net over
every column. Neither is released: release 5.0's layout and abstract are
unchanged, and the trials were made in a scratch clone of commit 80d4cef
with ``THREADS=8``, their changes not committed.

The change
----------

In the derivative's grid figures (``flow/cacao_fec_sq/pdn.tcl``), M9
straps of each net every 8 um instead of 10, the nets alternating every
4 um; the sign-off configuration's feeds moved with the straps, still at
y = 14, 54, 94, 134 and 174 um on each strap (115 a net, against 90).

* pdn-01a: ``m9_pitch`` 8.0, ``m9_offset`` 4.0 (VDD at x = 5.08 + 8k um,
  VSS at 9.08 + 8k um). The flow's routing check listed 163 markers, all on
  VSS, on V8 and M8 (102 cut spacing, 48 cut short, 12 minimum step, 1
  metal spacing). Three VSS straps, at x = 17.08, 49.08 and 137.08 um,
  cross a column's edge and so end over the ends of its M8 straps; the
  first marker lies at x = 49.69 um, on the second. pdn-01b's run wrote over
  the report, so the markers were not counted by strap. The router's drop analysis gave 2.47% on VDD
  and 2.68% on VSS. Not taken further.
* pdn-01b: ``m9_pitch`` 8.0, ``m9_offset`` 1.82 (VDD at x = 2.90 + 8k um,
  VSS at 6.90 + 8k um, 23 straps of each net). The phase comes from the
  four columns' edges (x = 1.08, 31.806, 137.214 and 167.96 um, 16.72 um
  wide): a strap of 1.6 um every 4 um lies wholly over a column or wholly
  off it, with 0.1 um to spare, and four lie over each column, only for
  phases of 2.83 to 2.91 um modulo 4 um; 2.90 is in that range. The flow's
  routing check listed no marker, and global routing ended with 1 track of
  overflow, as sq-04's.

pdn-01b against release 5.0
---------------------------

``make signoff-run LEVEL=cacao_fec_sq THREADS=8`` on pdn-01b (no
``--record`` or ``--release``), with the configuration's feeds moved:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 279 s
   PASS  slack        36 of 36 items passed, 272 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  faults       20 of 20 items passed, 187 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7535.5 wire_length_um=3.7576e+05 power_mw=80.986
     period_ns=0.8 setup_slack_ns=0.071208 hold_slack_ns=0.011094 ...
   SIGNOFF PASS cacao_fec_sq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

===================================  ==============================  ==============================
figure                               release 5.0 (sq-04)             pdn-01b
===================================  ==============================  ==============================
static drop, sign-off command        2.81% VDD, 2.30% VSS            1.85% VDD, 1.82% VSS
worst macro, VDD (sign-off)          19.7 mV, ``u_acc_buf1.u_sign``  13.0 mV, ``u_acc_buf1.u_sign``
static drop, router's analysis       4.48% VDD, 4.12% VSS            2.56% VDD, 2.62% VSS
VDD vias over ``u_acc_buf1.u_sign``  94                              188
setup at SS, hold at FF (func)       +61.7 / +11.5 ps                +71.2 / +11.1 ps
power                                80.97 mW                        80.99 mW
wire length                          375,743 um                      375,760 um
placed cells (own check)             45,896                          45,890
SLVT share, utilization              2.97%, 47.77%                   2.90%, 47.76%
own checks                           all pass                        all pass
===================================  ==============================  ==============================

The router's analysis of pdn-01b used release 5.0's instance powers (the
names of 45,020 of pdn-01b's instances, 80.76 mW, matched them) with
pdn-01b's feeds. Every own check passed on pdn-01b (utilization, SLVT,
slices, pass-through, pins and layers, pin order, 16 chains shifted,
unloaded, the pool).

What it would take
------------------

pdn-01b lowers the derivative's drop by a third in the sign-off command's
analysis and brings the router's analysis under 3%, at no cost in timing,
power or routing seen here. It moves the derivative's supply pins, so its
abstract changes: a release of it is a new derivative release, with a new
abstract for the top level, its release run and DRC draws. For the
block's columns (x = 2.16, 32.886, 187.11 and 217.856 um) the same
arithmetic finds no phase of an 8 um grid that keeps every strap off every
column's edge, so the block would need another pitch or straps placed by
column, and its abstract, release 1.0's since release 1.0, would change.
Neither was done; both are left for a release that asks for it.

Not checked
-----------

* pdn-01b's DRC ran on the sign-off command's draw without a seed only (73
  of 361 windows); no further draws.
* The sign-off run was not made with ``--record`` or ``--release``, and the
  view and clock checks and the tests after the sign-off command were not
  run on pdn-01b.
* The router's analysis of pdn-01a and pdn-01b took release 5.0's instance
  powers by name, so the instances whose names differ (about 0.2 mW) were
  left out.
