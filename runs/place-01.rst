place-01: outline from the macro columns
========================================

The first run on the RTL sized the core at the least height that the macro
columns allow, 126.24 um plus 10 um above and below, and at 1.6 times that
width. Synthesis gave 40,103 cells, of which 11,210 registers, and
14,176 um2 with the macros, so the netlist was smaller than the plan's
estimate of 8,000 um2 of cells.

::

    [INFO IFP-0101] Core BBox: (  2.160  1.350 ) ( 236.304 147.690 ) um
    [INFO IFP-0104] Effective utilization:                0.443

The outline then missed the specification's 48%. Because the 10 um margins
were only the plan's estimate, the floorplan now takes the height from
utilization and keeps at least 5 um above and below each column, enough for
the two pass-through rows and the buffer row under the north edge.

=====================  ===========================  ===========================
                       place-01                     place-02
=====================  ===========================  ===========================
core                   234.144 x 146.340 um         226.368 x 141.480 um
column margin          10.0 um                      7.3 and 7.9 um
utilization            44.3% at the floorplan       47.5% at the floorplan
placed WNS, TNS        +16.5 ps, 0                  -7.2 ps, -15.3 ps
=====================  ===========================  ===========================

The smaller core of place-02 lost 24 ps on its worst path. Its report was
overwritten before it was read, so that path is not recorded. The next
change, place-03, put each lane field into one exact column and came back to
+16.0 ps on the same outline.
