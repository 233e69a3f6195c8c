clock-02: macro clock pins on the net above the leaves
======================================================

The second clock stage (RTL 74e4cb4) built one balanced tree (340 to 358 ps
at the slow corner, 17.4 ps of skew) and then joined each frame buffer's
clock pin to the net that feeds the leaf buffer nearest to it. Each pin has
25 fF, and the mag and sign macros of a column share the nearest net, so
those nets also carried up to 60 um of wire down the column. Their leaf
buffers came late, and with them the registers beside the macros.

::

    early 345.0 u_llr_buf1.u_sign/clk
    late  434.5 u_core.llr_rd_q[88]$_DFF_P_/CLK
    late  441.1 u_core.acc_wr_addr[2]$_DFF_P_/CLK
    late  448.5 u_core.acc_rd_q[81]$_DFF_P_/CLK
    arrival (late, 10 ps bins): 350: 608, 360: 10132, 370: 398, 380: 63, ... 400: 140, 430: 47, 440: 23

About 300 registers, most of them the read registers and write addresses
of the frame buffers, were 80 ps behind the rest, and hold repair added
4,139 buffers.

Each macro now gets a copy of the buffer above its nearest leaf, driven
from that buffer's input, so the macro is still clocked one level above the
registers while the register branches keep their load. The hold margin of
the clock stage was lowered from 10 to 5 ps at the same time.

The figures below are late arrivals at the slow corner on placement
estimates, the second column from the clock stage of route-04 (RTL
41c5c56).

================================  ==============  ==============
Figure, after clock repair        clock-02        route-04
================================  ==============  ==============
register clock pins               345 to 448 ps   340 to 376 ps
frame buffer clock pins           from 345 ps     331 to 338 ps
hold endpoints before repair      2,306           883
hold buffers                      4,139           2,720
================================  ==============  ==============
