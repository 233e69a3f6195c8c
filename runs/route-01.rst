route-01 and route-02: the first routed layouts
===============================================

route-01 (RTL 74e4cb4) was the first run past global placement. Global
routing left no overflow in real tracks, and detailed routing on M2 to M7
finished in 8 seconds on 8 threads with no marker. The stage then stopped at
the fill, because the rows hold LVT and SLVT cells and only RVT fillers were
named. The router's lines are kept in ``tools/logs/route-01.txt``.

The route stage now fills with ``FILLER`` and ``FILLERxp5`` of all three
flavors.

route-02, on the same RTL, reached the GDS. Every own check passed but the
utilization, which had grown from 48.8% at placement to 50.5% after the
ECO. The port buffers, about 800 clock buffers and about 4,000 hold buffers
make up the growth of 12% in the area of the cells and taps (15,339 um2 at
the floorplan, 16,066 um2 after the clock stage, 16,186 um2 at the end)::

    FAIL utilization 50.54%, over 48.0%

The floorplan now sizes the core for the cells and taps times 1.12, so that
the routed block lands at 48%. The timing figures of route-02 rest on
placement estimates, because the extraction did not reach the timer. The
stages now write the extraction to a SPEF and read it back.

===========================  ==================  ============================
Figure                       route-02            route-04
===========================  ==================  ============================
core                         226.368 x 141.480   232.416 x 145.260
routed utilization           50.54%              47.96%
own checks failing           utilization         none (scan shift not run)
===========================  ==================  ============================
