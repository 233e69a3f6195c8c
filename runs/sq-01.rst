sq-01: the trial layouts of the square-outline derivative
=========================================================

The derivative ``cacao_fec_sq`` was laid out four times from synthesis to
the GDS with ``make gds LEVEL=cacao_fec_sq THREADS=8``, each in a folder of
its own, before its recorded run. Its plan (*Cacao-FEC release 5.0: the
square-outline derivative*) was written from sq-01, and its review came
after sq-03. The synthesized netlist of every trial equals the block's
(sha256 ca8ace53d04ec1f1...), since the RTL, constraints and synthesis
settings are shared.

======  =======  ===========================================================
trial   commit   change
======  =======  ===========================================================
sq-01   f3a9768  the plan's first outline: a margin of 1.62 um, a die of
                 186.84 um
sq-02   a4ea342  the pool script moves a cluster's target out of a macro
sq-03   (tree)   the drive buffers over the columns fixed in place of the
                 inverters behind them, in a working copy of a6bcd8c's slice
                 scripts with sq-02's outline
sq-04   a6bcd8c  the 1.08 um margin of the review's finding Q1, a die of
                 185.76 um
======  =======  ===========================================================

sq-04's final DEF (sha256 c4764cd39b5f0c8f...) and GDS (7aa770d6e3d951b9...)
came out byte for byte the same in three folders: the trial's, the working
copy's ``build/sq`` and the clean checkout of signoff-24.

Figures
-------

The flow's figures at the ECO stage (setup at SS, hold at FF, on the flow's
extraction), and sq-01's sign-off run (``signoff run
signoff/cacao_fec_sq.toml``, run folder ``build/so-sq01``, at f3a9768):

=====================================  =================  ==========  ==========  =================
figure                                 sq-01              sq-03       sq-04       route-19 (block)
=====================================  =================  ==========  ==========  =================
setup SS / hold FF, flow               +48.4 / +8.1 ps    +16.0 /     +60.2 /     +31.7 / +9.1 ps
                                                          +9.9 ps     +12.8 ps
setup SS / hold FF, sign-off           +56.6 / +8.5 ps    not run     signoff-24  +49.1 / +9.1 ps
largest spare shift from its target    5.19 um            1.49 um     1.63 um     1.55 um
hold cells, clock / groute / ECO       720 / 405 / 32     807 / 230   469 / 181   576 / 273 / 47
                                                          / 31        / 27
global route wire                      469,913 um         471,881 um  467,486 um  513,452 um
mean / spread at SS, sign-off          215.3 ps / --      not run     signoff-24  234.9 / 17.3 ps
power on the workload, sign-off        80.89 mW           not run     signoff-24  83.13 mW
static drop, sign-off                  2.66%              not run     signoff-24  2.18%
=====================================  =================  ==========  ==========  =================

sq-02 was built in a folder that the next trial replaced, so only its place
log was read: ``control0`` moved by 3.21 um and ``control3`` by 7.20 um out
of ``u_llr_buf0``'s macros, the largest shift fell to 1.46 um, and the pool
check passed on its final DEF. Its flow gave +34.2 ps of setup at SS and
+10.3 ps of hold at FF.

sq-01
-----

sq-01 met every goal at sign-off but two items failed, both for causes
outside the layout's timing:

.. code-block:: text

   SIGNOFF FAIL cacao_fec_sq (not signed off): 28 passed; failed: faults, record;
     not applicable: frozen, antenna, rebuilt, levels
   spare_tie_cut: the command fails without the fault: make: *** [Makefile:285:
     check-spare-pool-built] Error 1
   run: runs/signoff.csv has no row for cacao_fec_sq: run once with --record, and commit it

The pool check failed on the clean layout. The control cluster ``control3``
is the k-means center of ingress registers that stand half over the west
columns and half in the west channel, so its target fell on
``u_llr_buf0``'s 256x64 macro, and its cells strung out along the macro's
edge, up to 8.8 um from their center (the check's limit is 5 um). sq-02's
pool script moves such a target out through the nearest edge of the macro's
halo that lies in the core, to 3 um beyond it. No target of the block's lies
on a macro, and the block's layout, rebuilt from synthesis at 8 threads with
the changed script, equals release 4.0's byte for byte (``make
check-release-layout``: "the layout is release 4.0's", after each of commits
f3a9768, a4ea342 and a6bcd8c).

sq-03 and sq-04
---------------

The slice script inserts a ``BUFx4`` on each stage-1 flop over a macro
column and then fixes the first cell on the flop's old net, which is the
inverter behind the buffer. sq-03 sets the derivative's ``drive_by_buffer``,
so the buffer itself is fixed in the fourth row and kept from repair, and
the script stops if the cell is not that buffer. Its setup at SS fell to
+16.0 ps in the flow, on ``tx_in_data[30]`` into its stage-1 flop, which is
clocked 39 ps before the reference register at SS and has two hold cells
(164 ps) on its input.

sq-04 moves the margin from 1.62 to 1.08 um (review finding Q1) and with it
every macro column by 0.54 um. Its flow gave +60.2 ps of setup and
+12.8 ps of hold, and 677 hold cells against sq-01's 1,157. The port class,
which the ports' zero minimum delay drives, took 529 cells over all stages
against sq-01's 575, and the macro inputs 114 against 416: the macros'
clock gates hang three levels above the leaves, as in the block. The
macros' clock pins are not the cause: at SS they stand at 141.9 to 187.4 ps
in sq-01 (plan, section Clock) and at 142.2 to 186.1 ps in sq-04
(signoff-24), about 20 to 80 ps ahead of the registers in both. The cause of
the fall in the macro class was not traced. The flow's
setup changes between sq-02, sq-03 and sq-04 by up to 44 ps, on port
paths whose slack rests on the hold cells that repair puts on them.

sq-04 is the layout of the derivative's recorded run, signoff-24.

Not checked
-----------

* sq-02's and sq-03's sign-off figures: neither was signed off.
* sq-03 was built in a working copy before its slice change was committed;
  the change is in a6bcd8c with sq-04's outline.
