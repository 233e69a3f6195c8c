clock-01: gated branches built as trees of their own
====================================================

The first clock stage (RTL 9c495ed) listed the root net and the output of
every clock gate with ``-clk_nets``. The tree builder then built 256
separate trees. The root tree reached its sinks, the clock gates among
them, at 206 to 219 ps, and each gate's own tree added 66 to 153 ps behind
the gate, so the gated lane registers came out up to 150 ps after the free
ones.

Before repair 3,044 endpoints missed hold, the worst by 166 ps at the scan
input of ``u_core.g_lane[0].u_lane.delay_a1[19]``. The router's lines are
kept in ``tools/logs/clock-01.txt``.

The scan chains, stitched by location, join gated and free registers, so
the skew showed as hold misses on the scan inputs. Hold repair gave up at
its buffer limit with 5% more area and -10.8 ps left.

The tree is now built from the clock's source with no net list, and the
builder balances the gated branches against the rest.

==============================  ==============  ==============
Figure, after clock repair      clock-01        clock-02
==============================  ==============  ==============
register latency, slow corner   206 to 360 ps   340 to 358 ps
hold endpoints before repair    3,044           2,306
hold buffers                    9,582           4,139
worst hold after repair         -10.8 ps        +7.6 ps
==============================  ==============  ==============
