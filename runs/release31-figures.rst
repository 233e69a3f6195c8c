release31-figures: the figures of release 3.1
==============================================

These are the figures that the README gave for release 3.1 until release
4.0, moved here unchanged so that the README keeps only the latest two
releases. They are from run signoff-18 on the layout of run route-17. The
table is in the README's Markdown.

.. code-block:: text

   | target | limit | release 3.1 (signoff-18) |
   | --- | --- | --- |
   | clock | 1.25 GHz from release 3.0 (1.125 GHz before) | 1.25 GHz (0.800 ns) |
   | setup at SS (0.63 V, 100 C), mode `func` | slack >= 0 | +39.3 ps |
   | hold at FF, mode `func` | slack >= 0 | +10.1 ps (FF), +29.1 ps (SS) |
   | mode `shift`, 100 MHz | slack >= 0 | setup +5.31 ns, hold +10.1 ps |
   | power on the workload (TT) | at most 87.0 mW | 83.7 mW (estimate) |
   | power: clock, registers, logic, macros |  | 10.8, 15.9 and 0.3 in the spare flops, 8.0, 48.6 mW |
   | mean clock arrival at the registers | at most 240 ps at SS | 226.4 ps SS, 152.0 ps FF |
   | earliest to latest register arrival | at most 25 ps at SS | 19.5 ps SS, 20.0 ps FF (own check) |
   | hold repair cells, all stages | each class that grows explained | 1,330: 954 clock, 333 global route, 43 ECO (by class in signoff-18) |
   | frame cycles, 4 iterations and the output pass | at most 1,536 | 1,460 (bench workload) |
   | payload throughput | 10.39 Gb/s at 1,536 cycles and 1.25 GHz | 10.93 Gb/s at 1.25 GHz |
   | spare cells | the plan of release 3.1 | 2,438 in 147 clusters, 223 flops (own check) |
   | ECO 1 on the spares | held in metal only | 781 of 781 gates and flops within 40 um (run record release31-01) |
   | status bits [7:5], metal only (ECO 2) | base layers, pins and outline unchanged | the bits are 0; the stage tried on a patch that changes no function (eco2-01) |
   | placed cells | about 51,000 (ceiling 102,000) | 47,284 |
   | unloaded cells | none outside the pool | 0, and 2,253 spares listed (own check) |
   | SLVT share | at most 35% | 3.87% (own check) |
   | die area | at most 35,100 um2 | 35,027 um2, unchanged |
   | abstract (LEF) | release 1.0's | equal, byte for byte (own check) |
   | utilization (cells, taps, macros over core) | 48% | 47.96% |
   | outline aspect | 1.6 | 1.600, unchanged |
   | static IR drop per rail | at most 3% | 2.18% (estimate) |
   | signal layers, power layers | M1 to M7, M8 and M9 | held (own check) |
   | pass-through | exactly two flop stages | two (own check and bench) |
   | slice registers and pass-through flops | within 2 um of scripted sites | held (own check) |
   | scan | 16 chains, full scan | 16 chains of 724 or 725 flops, shifted in simulation; spares off the chains |
   | coverage | 90% lines and branches | 100% lines, 99.4% branches |
   | mutants | 85% all, 70% control | 93% and 90% |
   | planted faults | each caught | 16 of 16 |
   | DRC, LVS | clean | clean (DRC on 72 of 360 windows) |
   | antennas | clean | not judged |
