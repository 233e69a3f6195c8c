hold-01: hold repair at its causes
==================================

Hold repair added 2,734 cells at the clock stage and 277 in the ECO stage of
route-07, about one cell in sixteen of the block. The clock and ECO stages
now write their hold endpoints below the repair margin before repair
(``reports/STAGE.hold_endpoints.rpt``) and every cell that the repair adds,
with the pin that drives it and the pins that it drives
(``reports/STAGE.hold_cells.txt``). ``flow/lib/hold_classes.py`` sorts both
by class: a scan hop (flop to scan input) and a scan port (``scan_in`` or
``scan_en``) belong to mode ``shift``, a register-to-register path, an SRAM
input and a functional input port to mode ``func``. A cell is put in the
class of what it drives, followed through buffers and inverters, and of its
source (a port, or logic whose fan-in reaches a port within eight levels).
The skew column is the median difference between the capture and the launch
clock arrival of the class's endpoints, with the derates, at the corner of
each endpoint's worst path. Timing is the flow's own, on placement
parasitics at the clock stage and on extracted wires at the ECO stage.

The "before" figures come from the route-07 scripts with only the two report
calls added; that rebuild gave a final DEF equal to route-07's.

Causes
------

Scan hops. The chains were stitched after global placement in bands of
location, before the tree existed, so consecutive flops often sat on
different leaves. The endpoints below the margin saw a median of 33 ps
between capture and launch clock, against a flop-to-flop hop of a few
microns. 369 scan inputs were below the 5 ps margin, and
their repair took 1,037 buffers at the clock stage and 210 at the ECO stage.
The chains are now stitched again once the tree stands: leaf clusters are
cut into 16 bands of equal count, south to north, and each band is chained
cluster by cluster from west to east (floorplan chapter, Scan). Six scan
inputs remain below the margin.

Input ports. The port budgets allow a minimum input delay of 0 from the mean
arrival at the registers, and the specification's limits hold the minimum at
0. An input path therefore needs, inside the block, the flop's hold time and
the 8 ps of hold uncertainty, plus the early and late derates on the whole
insertion delay, since the outside clock shares no path with the tree
(about 34 ps at SS), plus the distance of the capturing flop from the
reference register. For ``tx_in_data`` at SS that came to about 94 ps
against 38 ps of port buffer. The cause is the budget, not the tree, so the
delay has to be in the block. Repair used chains of ``BUFx2`` and ``BUFx4``
for it, 1,465 cells. It may now take the kit's delay cells (``HB1xp67`` to
``HB4xp67``), freed for hold repair alone, and needs 639.

Clocking the port registers one tree level early was tried on the clock
stage, with buffers only, and not kept. It took 510 cells off the ports, but each copied leaf
buffer loaded its parent, the SRAM and register paths nearby needed 330 more
cells, and the ``tx_in`` registers came 38 ps ahead of the mean, beyond the
30 ps that the sign-off clocks check allows.

SRAM inputs. The frame buffer macros' views ask 50 ps of hold at every
input, and the macros are already clocked one level above the registers
(finding R10). This class keeps about 200 cells.

Functional register-to-register paths had no endpoint below the margin. The
ECO stage's repair also pads endpoints that meet hold too narrowly for
coupling, which the router reports itself (448 endpoints on route-07, 14 on
route-08).

Before and after
----------------

Clock stage (margin 5 ps):

============  ======  =====================  =====================  =================  =================
class         mode    endpoints, failing     endpoints, failing     cells              cells
                      route-07               route-08               route-07           route-08
============  ======  =====================  =====================  =================  =================
scan hop      shift   369, 54                6, 2                   1,037              24
scan port     shift   15, 14                 11, 10                 0                  2
functional    func    0, 0                   0, 0                   7                  5
SRAM input    func    40, 36                 35, 25                 225                203
port          func    462, 462               461, 460               1,465              639
total                 886, 566               513, 497               2,734              873
============  ======  =====================  =====================  =================  =================

ECO stage (margin 2 ps, no endpoint below it in either run):

============  ======  =================  =================
class         mode    cells route-07     cells route-08
============  ======  =================  =================
scan hop      shift   210                1
functional    func    51                 0
SRAM input    func    14                 9
port          func    2                  0
total                 277                10
============  ======  =================  =================

The worst endpoints before repair were ``scan_in[15]`` to
``u_tx.stage1_data[0]/SI`` (-55.1 ps) and ``tx_in_data[61]`` to
``u_tx.stage1_data[61]/D`` (-53.3 ps), both at SS.

Sign-off figures, signoff-07 on route-07 against signoff-08 on route-08 (the
same layout was judged first by a run without the function checks, with
equal figures):

================================  ================  ================
figure                            signoff-07        signoff-08
================================  ================  ================
hold cells (clock and ECO)        3,011             883
placed cells                      47,881            45,682
cell area                         7,640.7 um2       7,455.2 um2
utilization                       47.98%            47.43%
setup, worst (func SS)            +114.9 ps         +61.3 ps
hold, worst (FF)                  +8.4 ps           +8.4 ps
power on the workload             89.6 mW           89.2 mW
clock, sequential power           8.97, 15.04 mW    9.00, 15.21 mW
combinational power               8.25 mW           7.62 mW
================================  ================  ================

The power hardly moves: a hold cell switches only with its data and drives
one nearby pin. The worst setup path of route-08 is register to register
inside solver 2 (``root1_3[0]`` to ``entry[9]``), with no hold cell on it.
It reads 49.5 ps worse than route-07's worst at the flow's ECO stage, which
comes from placement and routing that moved with 2,100 fewer cells, not from
a repair.

What stayed as it was
---------------------

The hold uncertainty is 8 ps at every corner, the repair margins are 5 ps at
the clock stage and 2 ps at the ECO stage as before, and no hold check is
disabled or excepted. The 16 chains hold 717 or 718 flops each, and the
shift simulation passes through every chain of the final netlist
(``make check-scan-shift``). The input class is still the largest. It
follows from the zero minimum budget and the derates on an unshared tree,
and a smaller count would need a shorter insertion delay.
