meco-03: the metal-only ECO stage on release 6.0
================================================

The trial of run records meco-01 and meco-02 (``eco/trial``, which rebuilds
lane 8's AO221x1 from two spares and changes no function) ran again on
release 6.0's layouts of both levels, in a working copy at commit 9aea355
with ``THREADS=8``: ``make metal-eco``, ``make check-masks``, ``make
metal-eco-views metal-eco-src metal-eco-synth``, each with and without
``LEVEL=cacao_fec_sq``, then ``signoff run`` on the ECO's configuration with
``--only frozen,equiv,slack,routing,drc,lvs``. Each stage's start check
printed "the layout is release 6.0's".

=====================================  ==========================  ==========================
figure                                 block (route-21)            derivative (sq-05)
=====================================  ==========================  ==========================
spares used, cells moved               2 (AO22x1, OR2x2), 0        2 (AO22x1, OR2x2), 0
nets rerouted (the stage's count)      10                          8
longest new connection                 18.6 um (22 ps at SS)       11.0 um (13 ps at SS)
touched nets, func: setup SS / hold    +61.6 / +30.8 ps            +41.5 / +32.0 ps
FF
whole layout, flow: setup SS / hold    +48.8 / +8.5 ps             +41.1 / +7.9 ps
FF
masks changed (``make check-masks``)   M2 to M6 and V1 to V5; no   M2 to M6 and V1 to V5; no
                                       base layer; MASKS PASS      base layer; MASKS PASS
=====================================  ==========================  ==========================

The block's sign-off items:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 148 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  routing      6 of 6 items passed, 346 s
   PASS  drc          3 of 3 items passed, 641 s
   PASS  equiv        6 of 6 items passed, 38 s

In the first run equiv stopped with "there is no file
build/metal_eco/synth/cacao_fec.v", since ``make metal-eco-synth``, which
copies the release's synthesized netlist as the reference of a patch that
changes no function, had not been run. After it, equiv ran alone with its
own ``--out`` and passed. The derivative's run, made after its
``metal-eco-synth``, passed all six in one go:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 79 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  frozen       4 of 4 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  routing      6 of 6 items passed, 319 s
   PASS  drc          3 of 3 items passed, 508 s
   SIGNOFF PARTIAL cacao_fec_sq_metal_eco (not signed off): 6 passed; ...

ECO 1's cones, mapped onto each level's pool without layout (``make
metal-eco-eco1-reach``), all lie within 40 um of a free spare of their kind:
772 of 772 (650 gates, 122 flops) on both levels, with a mean distance of
12.1 um in the block and 9.5 um in the derivative (largest 39.9 and 39.3
um). The cones count 772 cells where release 4.0's synthesis gave 765.

Not checked: the trial's own checks (``make metal-eco-own-checks``) and the
ECO's views check were not run; the DRC ran on the run's default draw of 72
(block) and 73 (derivative) windows.
