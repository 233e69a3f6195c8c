Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit b9bacc8, ``LANES`` = 64) gave
39,786 cells, 11,400 of them registers. After the scan swap, port buffers
and repair the placed design held 43,418 cells besides 4,378 tap and end
cells and the eight macros (run place-03). The sign-off run of the RTL at
4ad5715 counts 39,571 synthesized cells.

The plan sets the lane count once, within 32 to 64, to come nearest 51,000
placed cells. Every lane count below 64 gives fewer cells than 64 lanes do,
and 64 lanes already lie under 51,000, so ``LANES`` stays at 64, the
largest count and the nearest to the estimate. The plan's estimates of the
units add up to about 39,500 cells, close to what synthesis gives, and the
engine alone synthesizes to about 35,100 cells. The placed count grows less
than the plan assumed, because timing closes with little repair. With 64
lanes a frame takes 1,460 cycles, so the throughput needs no scaling.

==========================  ==============  ===========
figure                      plan            measured
==========================  ==============  ===========
synthesized cells           --              39,786
placed cells (no taps)      about 51,000    43,418
registers                   about 11,000    11,400
frame cycles at N = 4       at most 1,536   1,460
==========================  ==============  ===========
