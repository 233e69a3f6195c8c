Cacao-FEC release 2.0: power and clock
======================================

Release 2.0 has release 1.1's function behind release 1.0's abstract (outline,
pins and pin order), laid out again for less power and a shorter clock. The
chip carries 44 instances of the block, so each milliwatt saved here is 44 at
the chip. This chapter is the plan as built. Its starting figures come from run record
power-01, which reads release 1.1's layout as a sign-off run saw it, and its
expected figures from trial layouts of the changes (run record release2-01).
The plan was reviewed once before the change (*Cacao-FEC design review*,
section Release 2.0 plan review), and the findings' fixes are written in.

Targets
-------

==============================================  ===============  ==============================
figure                                          release 1.1      release 2.0
==============================================  ===============  ==============================
power on the workload (TT)                      89.5 mW          at most 85.0 mW
mean clock arrival at the registers, SS         311.6 ps         at most 240 ps
earliest to latest register arrival, SS         20.7 ps          at most 25 ps
hold-repair cells, by class                     1,961            fewer, each class explained
==============================================  ===============  ==============================

Everything else stays at release 1.1's limits or better: the same
constraints, uncertainty, derates and port budgets, setup at SS and hold at
FF in both modes, 1,460 frame cycles, the outline, pins and pin order of
release 1.0 (so that the abstract LEF is release 1.0's byte for byte), the
macros where they stand, the grid on M8 and M9, 3% static drop, the SLVT share,
the slices within 2 um of their sites, the pass-through at two stages, 16 scan
chains within one flop of each other, coverage and mutants at their bars, and
the thirteen planted faults caught. The mean and spread of the clock arrival
are measured on the sign-off run's layout and parasitics by the project's
clock check (``make check-clock``), since the sign-off command reports the mean
and the skew between related registers but not the spread over all of them.

Where the power goes
--------------------

Of release 1.1's 89.5 mW, the eight macros take 57.4 mW: 32.0 mW is the fixed
power that the specification adds for each macro, and 24.2 mW is charged by
their views on the clock pin, 1.345 pJ on each edge whether the macro is
accessed or not. The LLR buffers are accessed in 49% of the cycles and the
accumulator copies in 66%, and every access is one that the function needs
(power-01, Macros). The clock network draws 9.0 mW, 4.6 mW of it in the
buffers that the tree builder put below the lanes' clock gates, and the
registers 15.4 mW. Only the lanes' registers are gated. The largest ungated
group with little activity is the output FIFO: 780 bits, 1.0 mW, each entry
written once in twelve beats, each bit changing in 0.7% of the cycles.

Clock gates
-----------

Macro clock gates
~~~~~~~~~~~~~~~~~

Each frame buffer macro gets its own clock gate, in ``cf_frame_buffer``
beside the macro, with the chip enable as its enable and ``scan_en`` as its
test enable. A gate per macro, not per buffer, keeps the gated net to the
one clock pin, so the gate can stand at the pin. The macros see a clock edge
only in the cycles of an access, and their views then charge only those
edges.

* Enable timing. The chip enable comes from the engine's and the ingress'
  registered read and write enables through an OR and an AND with
  ``scan_en``, the same logic that drives the macro's ``ce_in``. The gate's
  latch closes at the rising edge, so the enable has the whole cycle less the
  gate's setup. The gate sees the edge earlier than the registers that
  launch the enable, since it is fed high in the tree (see Clock structure),
  so the budget is the period less that lead. On the trial layouts the worst
  setup slack at a macro gate's enable was +165 ps at SS.
* First access after a gate opens. The enable of cycle t opens the gate for
  the edge that ends cycle t, which is the edge at which the macro samples the
  access. The access therefore lands as in release 1.1, and the read data
  comes one cycle later. Without an edge the macro holds its output, where
  the view's model of release 1.1 made it unknown after an idle edge. No
  register reads the macro's output in a cycle other than the one after a
  read, so nothing downstream sees the difference.
* Shift. ``scan_en`` passes the clock and holds the chip enable low, so the
  macros see edges but no access, as in release 1.1.
* Expected saving: 3.03 mW times the idle share, 6.1 mW for the LLR macros
  and 4.1 mW for the accumulator macros, 10.2 mW in all, less about 0.1 mW for
  the gates and their clock wires.

Output FIFO entry gates
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 12 entries of the output FIFO gets a gate whose enable is
``out_valid`` and the entry's write index, the condition under which the
entry loads today. The enable comes from two registers through a 4-bit
compare and an AND. In shift ``scan_en`` opens every gate. The entries are
plain registers, one group of 65 behind each gate, which the clock stage
makes an ICGx4. The group is ``u_output.entries`` in power-01 (780 bits,
0.998 mW, clock on in every cycle, 0.0067 changes per bit and cycle). Expected saving:
about 0.9 mW of the 1.0 mW, since each entry's clock runs in one cycle of
twelve at full output rate and in fewer at the workload's rate.

Groups left ungated
~~~~~~~~~~~~~~~~~~~

The pass-through registers (1.2 mW) must follow their inputs in every cycle.
The lanes' stage-1 registers, the read registers and the row entries change
in 7 to 45% of the cycles, their enables are close to 1, and a gate would
save less than it costs in clock wire and hold. The lanes' own gates stay.

Clock structure
---------------

The tree stays rooted at the core's center, fed from the pin at the middle
of the west edge. The registers fill the core evenly in the lane strips
between the macro columns, so a tree from the center reaches every quadrant
with the same wire, where a spine along the lane columns would have to be
balanced for the far ends of each column. The changes:

* Flavor. Every clock buffer and clock gate comes from the SLVT library
  (``CLOCK_VT``), which is about a third faster than RVT at SS. The clock
  cells are under 1,000 of the 46,000, so the SLVT share stays near 2%, within
  the 35% limit.
* Gates sized for their loads. The lanes' gates drive 15 to 49 registers
  each. As ICGx1 they needed one or two buffer levels below them. The clock
  stage makes each gate an ICGx4 above 24 loads and an ICGx2 below, before the
  tree is built, so that the tree builder needs at most one level below a
  gate. The gates' function does not change.
* Buffers. The tree is built from SLVT ``BUFx8``, ``BUFx12f`` and
  ``BUFx16f`` below a ``BUFx24`` root at the core's center, in sink clusters
  of up to 40 registers. The tree builder buffers the pin's net with a
  ``BUFx24`` about 23 um inside the west edge, so the trunk is that buffer and
  about 100 um of wire to the root, 74 ps from the pin at SS where release
  1.1 took 100 ps. Spacing is the tree builder's own.
* Skew. The tree builder's skew limit falls from 25 to 15 ps, to leave room
  for routing within the 25 ps spread. It made no difference in the trials
  (see As built).
* Macros early. The macro gates are taken off the net before the tree is
  built and, once it stands, each is fed by its own copy of a buffer three
  levels above the register leaves. The gate's own delay into the macro's
  25 fF pin (about 60 ps at SS) then brings the macro's clock pin to or
  before the register mean. With one level, as for release 1.1's pins, a
  trial left them up to 42 ps late, and with two up to 10 ps late.
* Layers and wire. Clock wires stay on M4 to M7 with the half non-default
  rule on the upper levels.

The first trial of these changes gave a mean arrival of 200 ps at SS with a
spread of 27 ps at a skew limit of 25 ps, against 312 and 21 ps, and about
two thirds of release 1.1's clock buffers. The expected figures were a mean
near 200 ps at SS and 135 ps at FF, a spread within 25 ps, and a clock
network of about 7 mW.

Hold repair
-----------

Release 1.1's hold cells were counted at the clock and ECO stages only
(915). Its netlist holds 1,961 cells from hold repair, since the repair at
global routing added about a thousand that the count missed. Release 2.0
counts all three stages by class. Most hold endpoints are input ports,
whose minimum budget of 0 from the mean arrival leaves the flop's hold time,
the hold uncertainty and the early and late derates on the whole insertion
delay to the block. The shorter tree cuts that last part by about a third
(from about 31 ps to 22 ps at SS, but only from 18 to 14 ps at FF, where hold
binds), so the port class should need somewhat fewer and shorter delay cells.
Hold repair at global routing may now use the delay cells, as the clock and
ECO stages did. The macro inputs keep their 50 ps of hold, which the macros'
clock at the register mean covers less than release 1.1's pins 13 to 23 ps
early did, so that class may grow. Expected, from the trials: about 1,700
cells counted over all three stages, and about 800 counted as release 1.1's
915 were, at the clock and ECO stages only.

Expected figures
----------------

======================================  ==============  ==============
item                                    release 1.1     release 2.0
======================================  ==============  ==============
macros, clock edges                     24.2 mW         14.1 mW
macros, fixed by the limits             32.0 mW         32.0 mW
macros, leakage and pins                1.1 mW          1.1 mW
clock network and gates                 9.0 mW          about 7 mW
registers                               15.4 mW         about 14.5 mW
combinational and hold cells            7.7 mW          about 7.5 mW
block                                   89.5 mW         about 76 mW
mean clock arrival, SS / FF             312 / 176 ps    about 220 / 145 ps
======================================  ==============  ==============

Verification
------------

The bench and its beat files are the specification's locked ones and stay as
they are. Two planted faults, one for each kind of gate, must fail the bench:
macro gates that open a cycle after the access (``macro_gate_late``), and the
gate of the output FIFO's last entry held closed (``output_entry_gate_closed``).
The sign-off command proves the final netlist equal to the RTL with the gates
in both, and runs the bench on the netlist. The scan shift simulation runs
through every chain with the gates' test enable high.

As built
--------

Sign-off run signoff-14 recorded release 2.0 on layout run route-10:

======================================  ==============  ==============  ==============
item                                    release 1.1     expected        release 2.0
======================================  ==============  ==============  ==============
macros, clock edges                     24.2 mW         14.1 mW         14.0 mW
macros, fixed by the limits             32.0 mW         32.0 mW         32.0 mW
macros, leakage and pins                1.1 mW          1.1 mW          1.1 mW
clock network and gates                 9.0 mW          about 7 mW      10.4 mW
registers                               15.4 mW         about 14.5 mW   14.5 mW
combinational and hold cells            7.7 mW          about 7.5 mW    7.3 mW
block                                   89.5 mW         about 76 mW     79.3 mW
mean clock arrival, SS / FF             312 / 176 ps    220 / 145 ps    234.5 / 160.1 ps
register arrival spread, SS             20.7 ps         within 25 ps    19.7 ps
hold cells, all stages                  1,961           about 1,700     1,763
======================================  ==============  ==============  ==============

The macros and the output FIFO saved what the plan expected. The clock
network did not: the tree builder put more buffers below the lanes' delay
gates to balance them against the free branches, 6.5 to a gate where release
1.1 had 5, and the larger gates draw more, so the clock network rose by
1.4 mW. The mean arrival came out 15 ps above the expected figure, since the
sink clusters of 40 that the final stage uses gave the best setup and hold
among the trials but a later tree (run record release2-01).

The tree builder balances the tree on its own wire estimate, which is a
third of the clock nets' extracted resistance, and after routing the
registers spread over 27.9 to 32.1 ps at SS in the trials. The ECO stage
therefore trims the tree on the extracted layout (``flow/lib/clock_trim.tcl``):
one step at a time it tries the flavors and sizes next to those of the leaf
buffer above the earliest or the latest register and of the two clock cells
above it, and keeps the change that brings the registers closest to an 18 ps
window around their mean. On route-10 it changed 44 cells, most of them
early leaves made LVT in the same footprint, and the spread fell to 19.7 ps.

The SLVT share rose from 0.29% to 3.50% of the cells, within the
specification's 35% (review finding P3).
