release2-01: the clock trials of release 2.0
============================================

The trials ran the whole flow on the RTL with the clock gates of release 2.0
(commit 2d2e85a, and before it the same gates in the working copy), each with
one change to the clock stage over the one before, from a copy of the stage
scripts. The figures are the flow's own, on its extracted final layout: the
register clock arrival from ``flow/lib/clock_levels.tcl`` at SS, setup at SS,
hold at FF, and the hold cells that the clock, global route and ECO stages
added (``flow/lib/hold_classes.py``; trials before c1 did not report the
global route stage). t1 to e5 ran with 4 threads, c1 on with 8, except c7.

=====  ===============================================  ======  =======  ======  ======  ===========  ==================
trial  change                                           mean    spread   setup   hold    macro pins   hold cells
                                                        ps SS   ps SS    ps SS   ps FF   ps SS        clock/groute/eco
=====  ===============================================  ======  =======  ======  ======  ===========  ==================
t1     release 1.1's tree, gates at the macros          343.1   23.6     +81.0   +8.3    480 to 484   not read
e1     SLVT tree, gates sized, skew limit 25 ps,        199.8   27.3     +94.6   +11.0   225 to 242   831 / - / 38
       macro gates one level above the leaves
e2     as e1 with LVT                                   228.0   39.0     +57.2   +10.1   255 to 274   805 / - / 22
e3     e1 with skew limit 15 ps, macro gates two        209.7   30.2     +99.0   +9.2    214 to 226   819 / - / 4
       levels up
e5     e3 with macro gates three levels up              221.6   22.0     +44.4   +9.2    202 to 206   699 / - / 3
c1     e5 with delay cells at global route              221.6   21.5     +44.6   +9.1    202 to 206   699 / 941 / 13
e6     c1 with sink clusters of 40                      231.1   24.2     +70.5   +12.6   211 to 218   926 / 468 / 11
c2     c1 with setup margins 25, 20 and 10 ps and       218.9   32.1     +78.5   +8.9    207 to 213   1,207 / 565 / 7
       the FIFO entries as plain registers
c3     c2 with sink clusters of 40 (release 2.0)        231.1   27.9     +115.2  +10.7   211 to 233   800 / 913 / 44
c7     c3 with each lane gate moved to the centroid     242.9   46.1     +76.2   +8.3    231 to 235   971 / 322 / 104
       of its registers before the tree (4 threads)
=====  ===============================================  ======  =======  ======  ======  ===========  ==================

What the trials showed
----------------------

The SLVT cells and the gates sized for their loads took the mean from 343 ps
(t1, release 1.1's tree with the new macro gates) to 200 to 231 ps. LVT
cells (e2) gave 228 ps and a 39 ps spread. The macro gates as ICGx1 in t1
clocked the macros 140 ps after the registers. Fed three levels above the
register leaves (e5 on), the macros' clock pins come at 202 to 233 ps, close
to the register mean, where one level (e1) left them up to 42 ps late.

The tree builder's skew limit does not move the spread: at 15 and at 8 ps
(c2 against a copy with 8) it built the same tree, reporting 10.8 ps of its
own skew and up to 16 ps more from routing (CTS-0912). After routing the
spread came out between 21.5 and 32.1 ps, and the trials with a changed
netlist or placement (c2 against c1, the same clock stage) moved it by 10 ps.
The late registers sit behind the lanes' delay gates, whose leaf buffers
receive the edge up to 40 ps after the earliest leaves'. The clock picture
(``cacao_fec_clock.png``, by ``make picture-clock`` from route-10, whose tree
is c3's with the leaf trim of the ECO stage) shows why: the lanes' gates were placed near the engine's control at the
core's center, so the buffers below them sit at the end of long level-6 wires
into the lane strips. Moving each lane gate to the centroid of its registers
before the tree was built (c7) made it worse: the tree builder then put 5,383
registers eight levels down, and the spread rose to 46.1 ps. The clock wire
estimate cannot be set to the extracted figure (*Tools*, notes), so the tree
is balanced on a third of the real wire resistance.

On c1 the worst setup slack at a macro gate's enable was +165 ps at SS
(``u_llr_buf1.u_sign_gate``), and +306 ps at a macro's ``ce_in``, although
the gates see the edge about 100 ps before the registers that launch their
enables.

The setup margins raised the worst setup from +44.6 to +78.5 ps, and the
larger sink clusters to +115.2 ps, against release 1.1's +61.5 ps. Release
2.0 takes c3's stage: the only trial whose setup and hold both beat release
1.1's and whose mean stays within 240 ps. Its spread, 27.9 ps, misses the
25 ps target after three different attempts at the tree builder (the skew
limit, the sink clusters, the gates' placement).

The fourth attempt worked on the routed layout instead. The ECO stage now
takes the extracted arrivals and, one step at a time, tries the flavors and
sizes next to those of the leaf buffer above the earliest or the latest
register and of the two clock cells above it, keeping the change that brings
the registers closest to an 18 ps window around their mean (trial t2, on
c3's routed layout, and route-10 in signoff-14):

=====  ===============================================  ======  =======  ======  ======  ===========  ==================
trial  change                                           mean    spread   setup   hold    macro pins   hold cells
                                                        ps SS   ps SS    ps SS   ps FF   ps SS        clock/groute/eco
=====  ===============================================  ======  =======  ======  ======  ===========  ==================
t2     c3 with the leaf trim in the ECO stage, 44       232.5   19.4     +118.8  +10.7   215 to 236   800 / 913 / 50
       cells changed
=====  ===============================================  ======  =======  ======  ======  ===========  ==================

A first version that resized every leaf outside the window at once did not
converge: a larger leaf loads its parent, so its siblings came later, and the
range widened in each of three passes. Upsizing a late leaf or gate also
made it later where it drove few registers, so the trim tries both
directions and keeps only a change that it has timed. Early leaves mostly
took a slower flavor of the same footprint (SLVT to LVT), which needs no new
placement. On the sign-off run's own extraction the spread is 19.7 ps at SS
and 21.8 ps at FF (signoff-14), where route-09 without the trim had 30.2 ps.
