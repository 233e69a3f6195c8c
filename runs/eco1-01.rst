eco1-01: ECO 1 on release 1.0's routed database
================================================

eco1-01 is ``make eco1 eco1-gds THREADS=8`` at commit 7510450, on route-08 as
built from the release's committed files (final DEF sha256
720b32842555a060...). It synthesized the patched copy, copied the cones of
122 new and 17 changed registers into route-08's database, removed 16
registers, and placed, repaired, routed and filled the change in 88 seconds.
Its final DEF has sha256 f36691fb5e54e086...; a second run gave the same
bytes. The sign-off run signoff-10 (``signoff run
signoff/cacao_fec_eco1.toml``, in the working tree at commit b083793) read it
and passed every check but ``record``, which had no row for the ECO yet::

    PASS  equiv        6 of 6 items passed, 373 s
    PASS  bench        15 of 15 items passed, 380 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  frozen       9 of 9 items passed, 566 s
            note: placement: frozen.except allows 65 changes
            note: clock_tree: frozen.except allows 138 changes
    PASS  rtl          7 of 7 items passed, 929 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 1736 s
    PASS  mutants      2 of 2 items passed, 1794 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 372 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cacao_fec_eco1 (not signed off): 30 passed; failed: record

The change
----------

=====================================  ==========  ============================================
cells                                  count       what
=====================================  ==========  ============================================
added                                  690         530 gates of the cones, 122 flops, 32 hold
                                                   cells, 6 buffers for slew
removed                                65          16 ``status_word`` flops, 49 gates of the
                                                   old cones
resized                                0
moved                                  0
nets rerouted (sign-off's count)       1,471       the stage touched 1,386
fill cells removed and put back        3,915       579,119 kept their names and places
=====================================  ==========  ============================================

Both goals hold: 690 cells added against at most 791, and 1,471 nets rerouted
against at most 1,989 (*Cacao-FEC ECO 1: corrected-bit count*, bounds). The
scan chains have 724 and 725 flops, and the shift simulation passes through
all 16 on the ECO's netlist. The 64 ``diff`` flops stand on average 1.2 um and
at most 6.1 um from their lane's ``delay_x[0]``, within the lane's strip.

The change is not metal-only. Release 1.0 holds no spare cells, and the count
needs 122 flops and 530 gates.

The picture ``cacao_fec_eco1.png`` is made by ``make picture-eco1`` from
eco1-01's final DEF, with every added cell marked in red. The cones of the
``diff`` flops stand in columns beside the stage-1 registers that they read,
west of the ``diff`` flops, which stand beside ``delay_x[0]``. The group
counts, the beat count and the count gather near the spine.

Release 1.0 and ECO 1
---------------------

==============================  ==============  ==============
figure                          signoff-08      signoff-10
                                (release 1.0)   (ECO 1)
==============================  ==============  ==============
setup, worst (func SS)          +61.3 ps        +61.5 ps
hold, worst (FF)                +8.4 ps         +8.4 ps
setup in ``shift`` (SS)         +5.20 ns        +5.19 ns
static drop, worst rail         2.79%           2.79%
power on the workload           89.2 mW         89.5 mW
placed cells                    45,682          46,307
registers                       11,480          11,586
cell area                       7,455.2 um2     7,551.6 um2
utilization                     47.43%          47.71%
wire length                     415,027 um      422,437 um
mutants, all and control        93% and 90%     93% and 90%
coverage, lines, branches       100%, 99.4%     100%, 99.4%
frame cycles (workload)         1,460           1,460
==============================  ==============  ==============

No path into the new logic sets the block's worst slack. The worst setup,
+61.5 ps, runs from ``llr_cfg`` to ``u_ingress.beat_count[7]``, and the worst
hold, +8.4 ps, is the scan hop between ``u_tx.stage2_data[79]`` and ``[80]``,
as in release 1.0. The new registers' worst are +116.0 ps of setup at SS and
+10.4 ps of hold at FF in ``shift``.

Paths into the new registers
----------------------------

``make eco1-paths ECO1_RUN=build/eco1-so-01`` timed signoff-10's layout and
parasitics into the data pins of the new and changed registers in ``func``,
and into their scan inputs in ``shift``. Slack in ps:

=====================  =======  =======  =======  =======  ==========  ==========
registers              setup    hold     setup    hold     shift hold  shift hold
                       SS       SS       FF       FF       SS          FF
=====================  =======  =======  =======  =======  ==========  ==========
``diff``               +427.5   +115.2   +648.2   +53.5    +34.2       +10.4
``group_count``        +212.4   +97.7    +555.3   +33.5    +45.9       +12.3
``beat_count``         +131.7   +136.1   +487.5   +56.4    +55.6       +12.1
``corrected``,         +116.0   +73.9    +461.5   +29.3    +55.3       +12.3
``count_token``
``out_data[63:48]``    +391.2   +87.4    +630.7   +31.2    +62.1       +21.5
``status_wait``,       +468.1   +80.1    +671.4   +38.9    +77.1       +27.5
``status_pending``
=====================  =======  =======  =======  =======  ==========  ==========

The gathering path, ``group_count[6]`` to ``beat_count[5]``, takes 683 ps
from the clock pin, where the plan estimated 480 ps. Synthesis built the
adder of the eight group counts as a ripple of seven full adders (50 to
140 ps each at SS), and ``group_count[6]``, an x1 flop, drives 10 fF of wire
to it (154 ps). The stage's repair saw no miss and sized nothing. The path
meets with 131.7 ps.

What was not checked here
-------------------------

* The stage's repair may not touch release cells, so a release path that the
  new loads had slowed could not have been repaired in place. None failed,
  and the worst setup moved from +61.3 ps (release 1.0, inside solver 2) to
  +61.5 ps on another path.
* The new flops join the nearest chain with room, which puts some far from
  their predecessor: ``u_ingress.frame_number[4]`` to lane 30's ``diff`` is
  the shortest shift hold, +10.4 ps at FF.
