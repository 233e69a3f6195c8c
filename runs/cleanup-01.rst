cleanup-01: the flow scripts' comments, text only
=================================================

The flow scripts carried paragraphs of reasoning in their comments,
capitalized and partly in British spelling. They now have short lower-case
labels, with one plain sentence where a value or a step is unusual (the
four-cut via stacks at 0.128 um, the grid that is not trimmed, the database
saved before extraction, fill without decap, the buffer beside each stage-1
flop over a macro column). What a reader needs of the removed text was
already in the floorplan chapter or in the records clock-01, clock-02,
grid-m8, signoff-02 and signoff-04. Two points that were not are now in the
chapter: the placement density of 62% with one site of padding each side,
and the 1.6 um width of the M9 straps. Two local variables took the American
spelling (``center_x``, ``flavor``), and one that was set and never read was
removed. Nothing that another file, make or the tools read was renamed.

The flow was rebuilt from synthesis to the ECO stage at 8 threads, once on
the commit before the change and once after it (commit 67991f6). Every
stage's DEF and netlist is byte for byte equal to route-07's:

==============  ==================
file            sha256 (first 16)
==============  ==================
``clock.def``   182c4606fa20a542
``route.def``   b6de00d1adcac0e1
``final.def``   541be6c91f1748fd
==============  ==================

The floorplan, place and global-route DEFs, the synthesized netlist,
``final.v`` and ``slice_sites.txt`` were compared too and are equal. The own
checks and their self-tests passed on the rebuilt layout. The GDS, the
picture and the review-paths scripts lost their headers only and were not
run after the change.
