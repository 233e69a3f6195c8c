release30-figures: the figures of release 3.0
=============================================

These are the figures that the README gave for release 3.0 until release
3.2, moved here unchanged so that the README keeps only the latest two
releases. They are from run signoff-16 on the layout of run route-13. The
table is in the README's Markdown.

.. code-block:: text

   | target | limit | release 3.0 (signoff-16) |
   | --- | --- | --- |
   | clock | 1.25 GHz from release 3.0 (1.125 GHz before) | 1.25 GHz (0.800 ns) |
   | setup at SS (0.63 V, 100 C), mode `func` | slack >= 0 | +46.1 ps |
   | hold at FF, mode `func` | slack >= 0 | +11.4 ps (FF), +28.6 ps (SS) |
   | mode `shift`, 100 MHz | slack >= 0 | setup +5.30 ns, hold +11.4 ps |
   | power on the workload (TT) | at most 87.0 mW | 82.9 mW (estimate) |
   | power: clock, registers, logic, macros |  | 10.2, 15.9, 8.1, 48.6 mW |
   | mean clock arrival at the registers | at most 240 ps at SS | 231.0 ps SS, 154.4 ps FF |
   | earliest to latest register arrival | at most 25 ps at SS | 17.5 ps SS, 22.7 ps FF (own check) |
   | hold repair cells, all stages | each class that grows explained | 1,359: 728 clock, 626 global route, 5 ECO |
   | frame cycles, 4 iterations and the output pass | at most 1,536 | 1,460 (bench workload) |
   | payload throughput | 10.39 Gb/s at 1,536 cycles and 1.25 GHz | 10.93 Gb/s at 1.25 GHz |
   | spare cells | the plan of release 3.1 | none |
   | ECO 1 on the spares | held in metal only | not possible |
   | placed cells | about 51,000 (ceiling 102,000) | 45,066 |
   | unloaded cells | none outside the pool | 0 (own check) |
   | SLVT share | at most 35% | 4.01% (own check) |
   | die area | at most 35,100 um2 | 35,027 um2 (236.7 x 148.0 um, fixed) |
   | abstract (LEF) | release 1.0's | equal, byte for byte (own check) |
   | utilization (cells, taps, macros over core) | 48% | 47.05% |
   | outline aspect | 1.6 | 1.600, unchanged |
   | static IR drop per rail | at most 3% | 2.18% (estimate) |
   | signal layers, power layers | M1 to M7, M8 and M9 | held (own check) |
   | pass-through | exactly two flop stages | two (own check and bench) |
   | slice registers and pass-through flops | within 2 um of scripted sites | held (own check) |
   | scan | 16 chains, full scan | 16 chains of 724 or 725 flops, shifted in simulation |
   | coverage | 90% lines and branches | 100% lines, 99.4% branches |
   | mutants | 85% all, 70% control | 93% and 90% |
   | planted faults | each caught | 15 of 15 |
   | DRC, LVS | clean | clean (DRC on 72 of 360 windows) |
   | antennas | clean | not judged: the kit has no antenna rules |
