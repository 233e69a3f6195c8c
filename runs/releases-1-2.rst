releases-1-2: the figures of releases 1.0 to 2.0
================================================

These are the figures that the README gave for releases 1.0, 1.1 and 2.0
until release 3.0, moved here unchanged so that the README keeps only the
latest two releases. The table is in the README's Markdown.

.. code-block:: text

   Release 1.0's figures are from its release run signoff-09 on the layout of run
   route-08 (RTL frozen at 4ad5715), built from a clean checkout of commit
   169b687. Release 1.1's are from run signoff-11 on the layout of run eco1-01,
   ECO 1 on route-08. Release 2.0's are from run signoff-14 on the layout of run
   route-10, built from a clean checkout of commit bf7b6f8 and recorded in
   `runs/signoff.csv` (*Cacao-FEC release 2.0: power and clock* in `doc/`); the
   release run signoff-15 found the same layout and figures. A row that names
   another source says so. Figures that rest on the SRAM
   macros' typical-only views are estimates.

   | target | limit | release 1.0 (signoff-09) | release 1.1 (signoff-11) | release 2.0 (signoff-14) |
   |---|---|---|---|---|
   | clock, setup at SS (0.63 V, 100 C) | 1.125 GHz, slack >= 0 | +61.3 ps | +61.5 ps | +123.0 ps |
   | hold, at FF | slack >= 0 | +8.4 ps (FF), +21.9 ps (SS) | +8.4 ps (FF), +21.8 ps (SS) | +9.8 ps (FF), +29.1 ps (SS) |
   | mode `shift`, 100 MHz | slack >= 0 | setup +5.20 ns, hold +8.4 ps | setup +5.19 ns, hold +8.4 ps | setup +5.30 ns, hold +9.8 ps |
   | power on the workload (TT) | at most 85.0 mW from release 2.0 | 89.2 mW (estimate) | 89.5 mW (estimate) | 79.3 mW (estimate) |
   | power: clock, registers, logic, macros | | 9.0, 15.2, 7.6, 57.4 mW | 9.0, 15.4, 7.7, 57.4 mW | 10.4, 14.5, 7.3, 47.1 mW |
   | mean clock arrival at the registers | at most 240 ps at SS from release 2.0 | 311.9 ps SS, 175.8 ps FF (signoff-08) | 311.6 ps SS, 175.6 ps FF | 234.5 ps SS, 160.1 ps FF |
   | earliest to latest register arrival | at most 25 ps at SS from release 2.0 | not measured | 20.7 ps SS, 17.2 ps FF (power-01) | 19.7 ps SS, 21.8 ps FF (own check) |
   | hold repair cells, all stages | no limit | not counted at global routing | 1,961 in the netlist (power-01); 915 at the clock and ECO stages | 1,763: 800 clock, 913 global route, 50 ECO (by class in signoff-14) |
   | frame cycles, 4 iterations and the output pass | at most 1,536 | 1,460 (bench workload) | 1,460 (bench workload) | 1,460 (bench workload) |
   | payload throughput at 1.125 GHz | about 9.3 Gb/s | 9.84 Gb/s | 9.84 Gb/s | 9.84 Gb/s |
   | placed cells | about 51,000 (ceiling 102,000) | 45,682 | 46,307 | 45,334 |
   | SLVT share | at most 35% | 0.22% (own check) | 0.29% (own check) | 3.50% (own check) |
   | die area | at most 35,100 um2 | 35,027 um2 (236.7 x 148.0 um, fixed) | 35,027 um2, unchanged | 35,027 um2, unchanged |
   | abstract (LEF) | release 1.0's | | equal | equal, byte for byte (own check) |
   | utilization (cells, taps, macros over core) | 48% | 47.43% | 47.71% | 47.17% |
   | outline aspect | 1.6 | 1.600 (core 232.4 x 145.3 um) | 1.600, unchanged | 1.600, unchanged |
   | static IR drop per rail | at most 3% | 2.79% (estimate) | 2.79% (estimate) | 2.10% (estimate) |
   | signal layers, power layers | M1 to M7, M8 and M9 | held (own check) | held (own check); M8 and M9 unchanged (frozen) | held (own check) |
   | pass-through | exactly two flop stages | two (own check and bench) | two (own check and bench) | two (own check and bench) |
   | slice registers and pass-through flops | within 2 um of scripted sites | held (own check) | held, with the 64 new lane flops (own check) | held (own check) |
   | scan | 16 chains, full scan | 16 chains of 717 or 718 flops, shifted in simulation | 16 chains of 724 or 725 flops, shifted in simulation | 16 chains of 724 or 725 flops, shifted in simulation |
   | coverage | 90% lines and branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches |
   | mutants | 85% all, 70% control | 93% and 90% | 93% and 90% | 93% and 90% |
   | planted faults | each caught | 10 of 10 | 13 of 13 | 15 of 15 |
   | DRC, LVS | clean | clean (DRC on 72 of 360 windows) | clean (DRC on 72 of 360 windows) | clean (DRC on 72 of 360 windows) |
   | antennas | clean | not judged: the kit has no antenna rules | not judged | not judged |
   | ECO: cells moved, added, nets rerouted | 0, at most 791, at most 1,989 | | 0, 690 (65 removed), 1,471 | |

   Release 1.0 and 1.1 counted hold cells at the clock and ECO stages only (883
   and 915), which missed about a thousand buffers that the repair at global
   routing added. Release 2.0 counts every stage and lets each use the delay
   cells.
