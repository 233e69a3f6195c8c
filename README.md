# Cacao-FEC

Cacao-FEC is an iterative soft-aided decoder for 128 x 128-bit product-code
frames whose rows and columns are extended BCH(128,113) codewords. It takes
3-bit channel LLRs on a 192-bit stream, runs up to four iterations of row and
column decoding with accumulated votes, and sends the decoded rows on a
64-bit stream with a status beat for each frame. A 257-bit transmit bus
crosses the block in exactly two flop stages. The block is one flat ASAP7
hard macro, `cacao_fec`, clocked at 1.125 GHz, with 64 bit lanes and eight
SRAM macros.

![Routed layout](runs/cacao_fec_final.png)

The picture is release 2.0's final layout, run route-10, listed in *Layout
runs* in `runs/` beside a picture of its clock tree (`cacao_fec_clock.png`).
Release 2.0 has release 1.1's function, with clock gates on the frame buffer
macros and the output FIFO and a shorter clock tree, behind release 1.0's
abstract.

The sign-off command gives SIGNOFF PASS for release 2.0 on
`signoff/cacao_fec.toml` with `--release` (run signoff-15, against the
figures that signoff-14 recorded in `runs/signoff.csv`), with nothing
pending, and the project's own checks, the clock check, the abstract check
and the view check pass. Releases 1.0 and 1.1 gave SIGNOFF PASS with
`--release` at their own commits. `runs/` keeps the table of layout
runs, a record of each run that decided something and excerpts of the
sign-off reports.

## Targets and results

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

## Releases

| release | commit | sign-off run | holds |
|---|---|---|---|
| 1.0 | 169b687 (tag `v1.0`) | signoff-09, `--release`: SIGNOFF PASS, 30 passed | the RTL frozen at 4ad5715, the flow that builds route-08 on its fixed outline, the sign-off configuration with its ten planted faults, the reference model in `model/`, the documents, and the views that `make views` builds: GDS, abstract LEF, Liberty at SS and FF, final netlist, SPEF, the SDC of both modes and the scan chain description |
| 1.1 | 7e4f19d (tag `v1.1`) | signoff-12, `--release` on `signoff/cacao_fec_eco1.toml`: SIGNOFF PASS, 31 passed | release 1.0 with ECO 1 on its routed database: the corrected-bit count in the status beat (patches in `eco/`), the ECO stage that builds eco1-01, the ECO's sign-off configuration with thirteen planted faults, and the views that `make eco1-views` builds, of which the abstract LEF is release 1.0's unchanged |
| 2.0 | eafdbd7 (tag `v2.0`) | signoff-15, `--release`: SIGNOFF PASS, 30 passed | release 1.1's function from its own sources, with clock gates on the eight frame buffer macros and the twelve output FIFO entries, the SLVT clock tree with sized gates and the leaf trim that builds route-10, the sign-off configuration with fifteen planted faults and release 2.0's goals, and the views that `make views` builds, of which the abstract LEF is release 1.0's unchanged |

Each release is built again from its own commit, in a clean checkout with
`build/` empty: `make signoff` for releases 1.0 and 2.0, and
`make signoff-eco1` for release 1.1, which builds release 1.0's layout first
and then ECO 1 on it (`make eco1 eco1-gds` alone gives eco1-01's final DEF,
sha256 f36691fb...). The sign-off runs of 1.0 and 1.1 now meet the
specification's locked files of release 1.1, whose bench and beat files are
the ones that ECO 1's patches give. At both old commits the files at those
paths are release 1.0's, so the lock check fails there (run record
rebuild-01). Both layouts were rebuilt byte for byte at 7e4f19d, and the other
checks were not run again. From release 2.0 the sources hold the count
themselves and the bench is the locked one.

What was not checked is listed in the run records signoff-08, signoff-09,
views-01, eco1-01, signoff-12, signoff-14 and signoff-15, in *Cacao-FEC integration
notes* and in the verification plan's sections on releases 1.1 and 2.0.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: the sign-off command's lock, design and bench checks with mutants, the flow through global placement with its stops, the equivalence proof of the placed netlist, the early sign-off run on the placed design, the floorplan, scan and own-check self-tests |
| `make` | synthesis, floorplan and placement, each stage redone only when the content of its inputs changes |
| `make gds` | the flow on to the clock tree, routing, the ECO stage and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of both modes and the scan chain description, in `build/flow/views` |
| `make view-check` | the abstract read back against the die and the pin plan, and each Liberty model timed against the flat block |
| `make signoff` | every stage from a clean checkout, the sign-off run, the project's own checks with their self-tests, the view, abstract and clock checks, the power, hold and clock reports, and the model, unit and four-state tests; `SIGNOFF_FLAGS` passes `--release` or `--record` |
| `make own-checks` | the checks that the sign-off command does not make |
| `make check-clock`, `make clock-levels` | the registers' clock arrival against 240 ps mean and 25 ps spread at SS, and the arrival by tree level at SS and FF, on a sign-off run (`CLOCK_RUN`, default `build/flow/signoff`) |
| `make check-abstract` | the abstract LEF against release 1.0's sha256 |
| `make power-breakdown`, `make hold-classes` | power by class, register group, macro and clock gate of a sign-off run (`POWER_RUN`), and the hold repair cells by class at each stage |
| `make picture-final`, `make picture-clock` | the pictures of the final layout and of its clock tree in `runs/` |
| `make xprop` | the four-state simulation of the control outputs after reset |
| `make unit` | the engine's unit tests (solver, lane, whole frames against the model) |
| `python3 -m unittest discover model/tests` | the reference model's unit tests |

The project needs the machine's sign-off command `signoff`, the ASAP7 kit and
platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3. The
tools for synthesis, layout, simulation and equivalence, their versions and
the step that each runs are listed in *Tools* in `tools/`. `build/` holds every
generated file.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench and the project's models of the two SRAM macros |
| `model/` | the bit-exact reference model in Python, with its unit tests |
| `tests/` | the generator of the bench's beat files (`gen_cases.py`), the beat files and the bad inputs of the own checks in `tests/cases/`, the engine's unit tests and the four-state simulation |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the layout scripts: a small library and the block's stage scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface, the floorplan, the verification plan, the design review and the integration notes |
| `runs/` | the table of layout runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | the tool-specific make include, synthesis script and notes |
