signoff-13: the first sign-off run of release 2.0
=================================================

signoff-13 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ac67ecf with an empty build folder, in 43 minutes. The flow
built route-09, whose final DEF (sha256 2bc56a2fba79b511...) equals that of
trial c3 (run record release2-01). The sign-off command passed::

    PASS  bench        15 of 15 items passed, 521 s
    PASS  slack        36 of 36 items passed, 608 s
    PASS  power        3 of 3 items passed, 1253 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 327 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==========================================  ==============  ==============
figure                                      release 1.1     signoff-13
==========================================  ==============  ==============
power on the workload (TT)                  89.5 mW         79.3 mW
clock network, registers, combinational     9.0, 15.4,      10.4, 14.5,
                                            7.7 mW          7.3 mW
macros (views and the limits' fixed part)   57.4 mW         47.1 mW
mean clock arrival, SS / FF                 311.6 / 175.6   233.2 / 159.3
                                            ps              ps
worst setup (SS), worst hold (FF)           +61.5, +8.4 ps  +115.3, +9.8 ps
static drop                                 2.79%           2.10%
placed cells                                46,307          45,328
==========================================  ==============  ==============

Two of the project's own checks failed after it:

* The pass-through check reported ``tx_out_data[6]`` and
  ``tx_out_data[252]`` passing through ``CKINVDCx20`` cells. Repair at the
  raised setup margins had put pairs of the kit's clock inverters on these two
  bits, and the check knew only ``INV`` cells as inverters. Both bits have two
  flop stages. The check now counts ``CKINV`` cells as inverters, and still
  rejects its bad input (commit 582244e).
* The clock check measured the registers' clock arrival over 30.2 ps at SS
  (218.7 to 248.9 ps), against the 25 ps target and the flow's own 27.9 ps on
  its extraction. The ECO stage now trims the leaves of the tree against the
  extracted arrivals (commit bf7b6f8): on route-09's routed layout this
  changed 44 clock cells and brought the spread to 19.4 ps at SS.

Every other own check, self-test, the view check, the abstract's comparison
with release 1.0's (equal), the model, unit and four-state tests passed. Hold
repair added 800 cells at the clock stage, 913 at global routing and 44 at
the ECO stage; the largest classes were the input ports (376, 613, 37) and
the macro inputs (380, 203, 6).
