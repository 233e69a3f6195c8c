signoff-08: the recorded sign-off run from a clean checkout
===========================================================

signoff-08 ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh
clone of commit d5b1943, with an empty build folder. The flow built route-08
from the RTL (frozen at 4ad5715), and the sign-off command judged it under
the limits as they now stand, with the outline goal (``die_area_um2`` at
most 35,100) and the ten planted faults. It wrote its figures to
``runs/signoff.csv``. The own checks, their self-tests and the view check
passed after it::

    PASS  bench        15 of 15 items passed, 188 s
    PASS  slack        36 of 36 items passed, 594 s
    PASS  ir           2 of 2 items passed, 1519 s
    PASS  drc          3 of 3 items passed, 1658 s
    PASS  mutants      2 of 2 items passed, 1749 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 265 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The final DEF is byte for byte that of route-08 as built in the working
tree (sha256 720b32842555a060...), and its abstract equals route-07's in
outline, pins and obstructions (runs/views-01).

==============================  ==============  ==============
figure                          signoff-07      signoff-08
==============================  ==============  ==============
setup, worst (func SS)          +114.9 ps       +61.3 ps
hold, worst (FF)                +8.4 ps         +8.4 ps
setup in ``shift`` (SS)         +5.27 ns        +5.20 ns
static drop, worst rail         2.79%           2.79%
power on the workload           89.6 mW         89.2 mW
placed cells                    47,881          45,682
cell area                       7,640.7 um2     7,455.2 um2
utilization                     47.98%          47.43%
die area                        35,027 um2      35,027 um2
wire length                     405,455 um      415,027 um
mutants, all and control        93% and 90%     93% and 90%
coverage, lines, branches       100%, 99.4%     100%, 99.4%
frame cycles (workload)         1,460           1,460
==============================  ==============  ==============

Three recorded figures moved by more than the record's 2%, which is why this
run recorded. The cell area fell 2.4% with 2,128 fewer hold cells
(runs/hold-01). The wire length rose 2.4%, mostly in the scan hops, which
now follow leaf clusters instead of narrow bands (the nets that reach a scan
input have 97.1 mm of half-perimeter at the clock stage against 79.8 mm on
route-07). The setup slack fell from +114.9 to +61.3 ps on a register path
inside solver 2 that holds no hold cell: placement and routing moved with the
smaller netlist. The hold slack, drop and power stayed within the record.

Review notes
------------

* Floorplan chapter title: fixed. The chapter is *Cacao-FEC floorplan, pins,
  power grid and clock*, and the specification, the integration notes and
  the run records cite it so.
* Power budget against the measured figure: answered in the specification
  (Power). Logic drew 31.8 mW against 45 mW; the macros 57.4 mW against
  32 mW, since the limits add 5 and 3 mW a macro to the 25.4 mW that the
  macros' own views give.
* Utilization check and the outline: fixed. The check prints what it holds,
  fails on a die or core that differs from the fixed outline, and has a bad
  input of its own with a larger die at the right aspect
  (``tests/cases/outline``).

What was not checked: the DRC deck ran on 72 of the die's 360 windows, as
the command draws them. The macros have no transistor layout, so DRC and LVS
see only their pins. SRAM timing, power and drop rest on typical-only views
and are estimates. The kit has one set of RC rules, so the slow and the fast
corner share their parasitics.
