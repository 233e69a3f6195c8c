Layout runs
===========

Each row is a run of the flow on the RTL at the commit named. Setup (WNS,
TNS) is at the slow corner and hold at the fast corner, in the functional
mode, with ideal clocks up to the placed stage and on extracted wires from
route-03 on. Overflow is that of global routing in real tracks, with the
gcell edges over the reserved capacity in brackets. DRC counts the router's
markers. The picture ``cacao_fec_place.png`` is made by ``make picture``
from the placed DEF of place-03. ``cacao_fec_eco1.png``
is made by ``make picture-eco1`` at release 1.1's commit from the final DEF of eco1-01, with the ECO's
cells marked. eco1-01 is ECO 1's stage on route-08, whose global routing was
incremental and reported no overflow figure. route-09 is the first layout of
release 2.0, built by the clean checkout of signoff-13, and route-10 is
release 2.0's, route-09 with the ECO stage's clock trim, built by the clean
checkout of signoff-14. The clock trials that led to it are listed in
``release2-01.rst``.
route-11 to route-13 are the trials of release 3.0 at 0.800 ns, listed with
their sign-off timing in ``release3-01.rst``; the figures here are the flow's
own at the ECO stage. route-11 and route-12 were built in the same folder, so
their congestion and area were not read before the next build, and their
sources were not kept as commits: each differs from route-13's by the steps
that ``release3-01.rst`` lists. route-13 is
release 3.0's layout, built again byte for byte by the clean checkout of
signoff-16. ``cacao_fec_final.png`` and ``cacao_fec_clock.png`` are made by
``make picture-final`` and ``make picture-clock`` from route-13's final DEF
for release 3.0.
route-14 to route-17 are the trials of release 3.1 with the spare pool, each
built from a clean checkout of the commit named, and listed with their
sign-off timing in ``release31-01.rst``. route-17 is release 3.1's layout,
built again byte for byte by the clean checkout of signoff-18.
``cacao_fec_spares.png`` is made by ``make picture-spares`` from route-17's
final DEF, and ``cacao_fec_final.png`` and ``cacao_fec_clock.png`` are now
made from it too.
route-18 and route-19 are release 4.0's layouts from the folded sources,
listed in ``release40-01.rst``: route-18 with the flow of release 3.1, whose
clock came too late, and route-19 with the tree builder's two settings
changed, built by the clean checkout of signoff-22 and twice in working
copies, with one final DEF. ``cacao_fec_final.png``, ``cacao_fec_clock.png``
and ``cacao_fec_spares.png`` were made from route-19's final DEF up to
release 6.0.

=====================  ==========  ========  ========  ========  ==========  =====  ======================
Run                    Stage       WNS ps    TNS ps    Hold ps   Overflow    DRC    Area um2 (util.)
=====================  ==========  ========  ========  ========  ==========  =====  ======================
place-01 (f0065ad)     placed      +16.5     0         -1.1      not run     --     15,600 (45.5%)
place-02 (f0065ad)     placed      -7.2      -15.3     -1.1      not run     --     15,600 (49%)
place-03 (b9bacc8)     placed      +16.0     0         -1.9      not run     --     15,619 (48.8%)
clock-01 (9c495ed)     clock       +19.0     0         -10.8     not run     --     not read (52.2%)
route-01 (74e4cb4)     routed      +104.5    0         -14.0     0 (78)      0      16,205 (50.6%)
route-02 (74e4cb4)     ECO, GDS    +85.7     0         +6.2      0 (81)      0      16,186 (50.5%)
route-03 (74e4cb4)     ECO, GDS    +121.5    0         +8.6      0 (68)      0      16,249 (48.1%)
route-04 (41c5c56)     ECO, GDS    +121.6    0         +8.1      0 (67)      0      16,191 (48.0%)
route-05 (41c5c56)     ECO, GDS    +106.3    0         +8.5      0 (1)       0      16,199 (48.0%)
route-06 (29149f7)     ECO, GDS    +101.8    0         +8.4      0 (1)       0      16,201 (48.0%)
route-07 (29149f7)     ECO, GDS    +114.1    0         +8.5      0 (4)       0      16,198 (48.0%)
route-08 (cb59ba9)     ECO, GDS    +56.8     0         +8.4      0 (12)      0      16,012 (47.4%)
eco1-01 (7510450)      ECO 1, GDS  +53.9     0         +8.4      not read    0      16,109 (47.7%)
route-09 (ac67ecf)     ECO, GDS    +115.2    0         +10.7     0 (52)      0      15,925 (47%)
route-10 (bf7b6f8)     ECO, GDS    +118.8    0         +10.7     0 (52)      0      15,925 (47%)
route-11 (--)          ECO, GDS    +65.0     0         +11.7     not read    --     not read
route-12 (--)          ECO, GDS    +47.5     0         +11.6     not read    --     not read
route-13 (1863106)     ECO, GDS    +44.8     0         +11.6     0 (1)       0      15,884 (47%)
route-14 (d9a7232)     ECO, GDS    +27.3     0         +8.8      0 (1)       0      16,176 (47.91%)
route-15 (50f222d)     ECO, GDS    +33.9     0         +8.7      0 (2)       0      16,179 (47.92%)
route-16 (c7c8c76)     ECO, GDS    +40.4     0         +10.7     0 (2)       0      16,169 (47.89%)
route-17 (dddca3f)     ECO, GDS    +39.4     0         +10.3     0 (1)       0      16,193 (47.96%)
route-18 (7793f34)     ECO, GDS    +38.1     0         +7.9      not read    0      not read
route-19 (16ba56b)     ECO, GDS    +31.7     0         +9.1      0 (3)       0      16,134 (47.79%)
sq-01 (f3a9768)        ECO, GDS    +48.4     0         +8.1      0 (--)      --     not read (47.73%)
sq-02 (a4ea342)        ECO, GDS    +34.2     0         +10.3     not read    --     not read
sq-03 (--)             ECO, GDS    +16.0     0         +9.9      0 (--)      --     not read
sq-04 (a6bcd8c)        ECO, GDS    +60.2     0         +12.8     0 (--)      --     not read (47.77%)
route-20 (33fbc19)     ECO, GDS    +20.4     0         +7.9      0 (2)       0      16,108 (--)
route-21 (5cadde3)     ECO, GDS    +48.8     0         +8.5      0 (3)       0      16,116 (47.74%)
sq-05 (5cadde3)        ECO, GDS    +41.1     0         +7.9      0 (28)      0      16,090 (47.73%)
=====================  ==========  ========  ========  ========  ==========  =====  ======================

sq-01 to sq-04 are layouts of the square-outline derivative
``cacao_fec_sq`` (``make gds LEVEL=cacao_fec_sq THREADS=8``), listed with
their changes in ``sq-01.rst``; their gcell counts over the reserved
capacity and the router's markers were not read, and the utilization in
brackets is the own check's on the final DEF. sq-04 is the layout of
signoff-24. ``cacao_fec_sq_final.png``, ``cacao_fec_sq_clock.png`` and
``cacao_fec_sq_spares.png`` are made by ``make picture-final``,
``picture-clock`` and ``picture-spares`` with ``LEVEL=cacao_fec_sq``, from
sq-04's final DEF up to release 6.0.

route-20, route-21 and sq-05 are the layouts of release 6.0, from the sources
with the mended ingress (``make views THREADS=8``), listed with their
trials in ``release60-01.rst``. route-20 failed its sign-off run on slew and
on the mean clock arrival, and route-21 is release 6.0's block. sq-05 is
release 6.0's derivative; its final DEF is the same at 33fbc19 and 5cadde3.
The pictures ``cacao_fec_final.png``, ``cacao_fec_clock.png`` and
``cacao_fec_spares.png`` are now made from route-21's final DEF, and the
derivative's three from sq-05's.

Records
-------

``place-01.rst``
    The first floorplan left utilization at 44.3%, so the outline is now
    sized by utilization alone.

``place-03.rst``
    The placed design of the present RTL, with its worst paths.

``grid-m8.rst``
    Why the M8 straps stand only over the macro columns.

``flow-checks.rst``
    The flow's own stops, each seen to fail once.

``clock-01.rst``
    The clock gates' branches built as trees of their own, and the fix.

``clock-02.rst``
    The macro clock pins joined to the net above the leaves, and the fix.

``route-01.rst``
    The first routed layouts: fill of every threshold flavor, and the
    outline sized for the growth up to the routed block.

``signoff-02.rst``
    The first sign-off run, on route-04: the power grid's strap pitch and
    width, and the timing of ``scan_en`` in the repairs.

``signoff-04.rst``
    The sign-off runs on route-05 and route-06: the drop along the M9 straps
    at the macros and the widths of the via stacks' pads on M5 and M7.

``signoff-07.rst``
    The sign-off run on route-07 with the final bench, recorded in
    ``runs/signoff.csv``.

``signoff-08.rst``
    The sign-off run on route-08 from a clean checkout, recorded in
    ``runs/signoff.csv``, with the review notes answered.

``signoff-09.rst``
    The release run for 1.0 on route-08, from a clean checkout.

``eco1-01.rst``
    ECO 1 on route-08: the cells added, removed and moved, the nets
    rerouted, the paths into the new logic, and its first sign-off run,
    signoff-10.

``signoff-11.rst``
    Release 1.0 and ECO 1 from a clean checkout, with ECO 1's figures
    recorded in ``runs/signoff.csv``.

``signoff-12.rst``
    The release run for 1.1 on eco1-01, from a clean checkout.

``review-findings.rst``
    The layout findings R8 to R11 of the design review, read on route-07.

``trial-synthesis.rst``
    The first synthesis and why the lane count stays at 64.

``cleanup-01.rst``
    The flow scripts' comments cut to labels, with the rebuilt layout equal
    to route-07 byte for byte.

``hold-01.rst``
    Hold repair by class on route-07 and route-08: the scan chains stitched
    again by clock leaf, and delay cells for the port inputs.

``views-01.rst``
    The hand-off views read back against the block.

``rebuild-01.rst``
    Release 1.1 built again from its commit after ECO 1 was folded into the
    sources: both final DEFs byte for byte, and the lock check that now
    fails there.

``power-01.rst``
    Release 1.1's power by class, register group and macro, and its clock
    arrival by tree level at SS and FF, before release 2.0.

``release2-01.rst``
    The clock trials of release 2.0: the tree's flavor, the gates' sizes, the
    macros' level, the skew limit, the sink clusters and the gates' places,
    with the mean, spread, slack and hold cells of each.

``signoff-13.rst``
    The first sign-off run of release 2.0, on route-09: the pass-through
    check's clock inverters and the clock spread that the trim answered.

``signoff-14.rst``
    Release 2.0's recorded sign-off run on route-10: power by class, clock
    arrival by level, worst paths and hold cells by class.

``signoff-15.rst``
    The release run for 2.0 on route-10, from a clean checkout.

``timing-01.rst``
    Release 2.0's layout timed at 0.800 ns by path class, with the steps of
    the gap and the slack histogram, before any change for release 3.0.

``release3-01.rst``
    The trial layouts of release 3.0, and the leaf trim that takes either
    side of the mean.

``signoff-16.rst``
    Release 3.0's recorded sign-off run on route-13: timing by class before
    and after, worst paths, power by class, clock arrival by level and hold
    cells by class.

``signoff-17.rst``
    The release run for 3.0 on route-13, from a clean checkout.

``releases-1-2.rst``
    The README's table of figures of releases 1.0 to 2.0, moved there
    unchanged at release 3.0.

``release31-01.rst``
    The trial layouts of release 3.1 with the spare pool, the output budgets
    read as sign-off times them, and ECO 1 mapped onto each pool.

``signoff-18.rst``
    Release 3.1's recorded sign-off run on route-17: the pool as placed,
    worst paths, power by class with the pool's share, clock arrival and
    hold cells by class.

``eco2-01.rst``
    The metal-only ECO stage tried on route-17, with the sign-off command's
    frozen, equivalence, slack, routing, DRC and LVS items on the trial.

``signoff-19.rst``
    The release run for 3.1 on route-17, from a clean checkout.

``eco2-02.rst``
    ECO 2 in metal only on route-17: the spares used by kind and cluster, the
    released gates, the rerouted nets, the chains, the stage's timing and the
    timing into the new registers, the DRC windows of the change, the masks
    and a picture of the change's area.

``signoff-20.rst``
    ECO 2's recorded sign-off run, from a clean checkout: figures against
    release 3.1's, the power split, the own checks, the planted faults and
    the DRC draws.

``release30-figures.rst``
    The README's table of figures of release 3.0, moved there unchanged at
    release 3.2.

``signoff-21.rst``
    The release runs at the release 3.2 commit, from clean checkouts:
    release 3.2 on the ECO's configuration and release 3.1 on the block's.

``release31-figures.rst``
    The README's table of figures of release 3.1, moved there unchanged at
    release 4.0.

``release40-01.rst``
    Release 4.0's layouts from the folded sources: the late clock of
    route-18, the tree builder's trials, route-19's hold cells by class, and
    the spare clusters against route-17's.

``signoff-22.rst``
    Release 4.0's recorded sign-off run, from a clean checkout: figures
    against release 3.2's with each move over 2% explained, the power split,
    the converged paths, and the lock at releases 3.1 and 3.2.

``signoff-23.rst``
    The release run of release 4.0 at its release commit, from a clean
    checkout.

``drc-01.rst``
    DRC of release 4.0's whole die: the seeds chosen from the screened draws,
    each draw's verdict and new windows, and the 82 windows that no draw
    checked.

``meco-01.rst``
    The metal-only ECO stage on release 4.0: the trial with the sign-off
    command's frozen, equivalence, slack, routing, DRC and LVS items, the hold
    and overflow tests, and ECO 1's cones mapped onto the new pool.

``sq-01.rst``
    The trial layouts sq-01 to sq-04 of the square-outline derivative: each
    change, the flow's and sq-01's sign-off figures, and sq-01's failed pool
    check.

``signoff-24.rst``
    The derivative's recorded sign-off run, from a clean checkout: its
    figures against release 4.0's, timing by class, power split, clock, hold
    cells by class, and the project's checks.

``drc-02.rst``
    DRC of the derivative's whole die: the screened seeds, fourteen draws
    and the windows that remain.

``signoff-25.rst``
    The release runs of release 5.0 at its release commit, from clean
    checkouts: the derivative and the block side by side, their layouts
    byte for byte, the project's checks, and the derivative's static drop
    at each macro against the block's.

``meco-02.rst``
    The metal-only ECO stage on the derivative: the trial and its sign-off
    items, and ECO 1's cones mapped onto the derivative's pool.

``release60-01.rst``
    Release 6.0's layouts from the mended ingress: route-20's failed slew
    and late clock, the causes found on the router's extraction, the trials
    of the trunk, and route-21's and sq-05's figures.

``signoff-26.rst``
    The recorded sign-off runs of release 6.0 of both levels: figures
    against release 4.0's, hold cells by class, and what was not checked.

``signoff-27.rst``
    The release runs of release 6.0 at its release commit, from clean
    checkouts, both levels side by side.

``meco-03.rst``
    The metal-only ECO stage's trial on release 6.0's layouts of both
    levels, with its sign-off items and the mask check, and ECO 1's cones on
    both pools.

``pdn-01.rst``
    Two trial layouts of the derivative with M9 straps every 8 um, which
    put two straps of each net over every macro column: the static drop in
    the sign-off command's and the router's analyses against release 5.0's,
    and what a release of it would take. Not released.
