release31-01: trial layouts with the spare pool
===============================================

Four layouts were built with the spare pool before the release run, each
from a clean checkout of the commit named, with ``make gds THREADS=8``.
route-14 to route-16 were timed and powered by the sign-off command alone
(``signoff run --only timing,power``, a run folder of its own), and route-17
is the layout of the release runs (run record signoff-18).

* route-14 (d9a7232): the pool as the reviewed plan had it after its review,
  2,296 cells, with the output side's clusters aimed at the output drivers.
* route-15 (50f222d): route-14 with the repair stages reading the output
  budgets as sign-off times them (``read_constraints -outputs_from_edge``).
* route-16 (c7c8c76): route-15 with the two output-pin clusters in the east
  channel. Before the port buffers exist, an output's driver is its output
  register, so route-14 and route-15 put those two clusters at the output
  FIFO.
* route-17 (dddca3f): route-16 with the mix that holds ECO 1 within reach, a
  full adder and a third inverter in every lane cluster, 2,438 cells.

========================  ===========  ===========  ===========  ===========  ===========
figure                    route-13     route-14     route-15     route-16     route-17
                          (3.0)
========================  ===========  ===========  ===========  ===========  ===========
spare cells               0            2,296        2,296        2,296        2,438
utilization               47.05%       47.91%       47.92%       47.89%       47.96%
setup at SS, func         +46.1 ps     +28.5 ps     +34.4 ps     +49.4 ps     +39.3 ps
setup at SS, flow         +44.8 ps     +27.3 ps     +33.9 ps     +40.4 ps     +39.4 ps
hold at FF, both modes    +11.4 ps     +8.8 ps      +8.8 ps      +10.2 ps     +10.1 ps
power on the workload     82.9 mW      83.9 mW      83.9 mW      83.8 mW      83.7 mW
mean arrival, SS / FF     231.0 /      237.6 /      236.2 /      234.0 /      226.4 /
                          154.4 ps     164.2 ps     163.4 ps     157.9 ps     152.0 ps
leaves before the trim    223.4-258.9  226.1-265.2  225.1-264.1  224.4-258.1  225.8-256.1
and after (flow, ps)      237.5-255.0  241.0-262.1  240.3-261.6  239.3-257.8  234.1-252.3
hold cells, all stages    1,359        1,453        1,243        1,263        1,330
========================  ===========  ===========  ===========  ===========  ===========

Setup, hold, power and mean arrival are the sign-off command's, route-17's
from signoff-18; "flow" is the flow's own setup at the ECO stage. route-17
has the best mean arrival of the four and keeps 7 ps less setup than
route-16, again on a pass-through input with three delay cells for hold.

The pool moves the tree
-----------------------

The spare flops join the tree as 223 more sinks among 11,586. In route-14
the leaves before the trim spread from 226.1 to 265.2 ps in the flow's
estimate, 6 ps later at the late end than route-13's, and the trim slowed
104 early leaves to bring the spread to 21.2 ps. That raised the mean
arrival at SS to 237.6 ps, and the pass-through's input ports, whose budget
counts from the mean, lost the same: ``tx_in_data[114]`` to
``u_tx.stage1_data[114]`` has 490 ps of input delay from a reference at
253.4 ps (late) against a capture at 216.9 ps (early) and 192 ps of hold
delay cells. route-17's tree came out 7 ps earlier at its late end, and the
trim needed 78 changes.

The output budgets
------------------

The router's timer takes an output's reference register as a capture clock,
early for setup and with common-path credit, where sign-off takes its late
arrival for setup and its early one for hold (tools notes). Its repair saw
``dec_data[0]`` 24 ps tighter at SS than sign-off does, and every output 19
to 24 ps tighter. route-15 reads the output budgets restated from the clock
edge by sign-off's arrival in every repair stage. Its flow setup at the ECO
stage (+33.9 ps) came within 0.5 ps of sign-off's (+34.4 ps), where route-14
was 1.2 ps apart, and its hold repair placed 1,243 cells against route-14's
1,453, since no output was repaired against the router's tighter figure.

ECO 1 on the pool
-----------------

ECO 1's cones, synthesized again on the pool's kinds (659 gates, 122 flops,
17 changed registers), were mapped onto each pool by the ECO stage's mapping
(``flow/lib/eco_spares.py`` with a reach of 40 um), without layout:

* route-15's pool, the mix of route-14 to route-16, with the mapping as it
  stood before it was committed: stopped at ``eco1_gate_280`` (an inverter
  at 58.1, 119.5 um). With the stops skipped, 759 of 781 mapped; 21
  inverters along x = 58 to 61 um, at the lane array's west edge, and one
  full adder at 71.3, 125.1 um had none within reach. Trial placements of
  candidate mixes from the working tree, not kept, showed that a lane
  cluster without its NAND2 or its AO22 also stopped, which is why the lane
  cluster gained a full adder and an inverter and kept every other kind.
* route-17's pool: all 781 within reach, 571 in lane clusters, 139 on the
  spine, 44 at the control and 27 on the output path; the spares stand
  11.8 um from their targets on average and 39.9 um at most, and the
  longest new connection is 79.5 um (about 107 ps at SS), from a lane 60
  flop to a lane 35 full adder. The 122 flops would be stitched into the
  chains at 122 hops.

Not checked
-----------

* ECO 1 was mapped, not laid out, so its wires and timing on the pool are
  estimates.
* The mean arrival of route-14 and route-15 left 2.4 and 3.8 ps to the
  240 ps goal; the trim still slows early leaves rather than speeding up late
  ones when both lie equally far from the mean.
