Layout runs
===========

Each row is a run of the flow on the RTL at the commit named. Timing is at
the slow corner in the functional mode, with ideal clocks up to the placed
stage. Overflow is that of global routing, and DRC counts the router's
markers. The picture ``cacao_fec_place.png`` is made by ``make picture``
from the placed DEF of the last row.

=====================  ==========  ========  ========  ========  ==========  =====  ======================
Run                    Stage       WNS ps    TNS ps    Hold ps   Overflow    DRC    Area um2 (util.)
=====================  ==========  ========  ========  ========  ==========  =====  ======================
place-01 (f0065ad)     placed      +16.5     0         -1.1      not run     --     15,600 (45.5%)
place-02 (f0065ad)     placed      -7.2      -15.3     -1.1      not run     --     15,600 (49%)
place-03 (b9bacc8)     placed      +16.0     0         -1.9      not run     --     15,619 (48.8%)
=====================  ==========  ========  ========  ========  ==========  =====  ======================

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
