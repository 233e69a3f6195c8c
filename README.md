# Cacao-FEC

Cacao-FEC is an iterative soft-aided decoder for 128 x 128-bit product-code
frames whose rows and columns are extended BCH(128,113) codewords. It takes
3-bit channel LLRs on a 192-bit stream, runs up to four iterations of row and
column decoding with accumulated votes, and sends the decoded rows on a
64-bit stream with a status beat for each frame. A 257-bit transmit bus
crosses the block in exactly two flop stages. The block is one flat ASAP7
hard macro, `cacao_fec`, clocked at 1.25 GHz, with 64 bit lanes and eight
SRAM macros.

![Routed layout](runs/cacao_fec_final.png)

The picture is release 6.0's final layout, run route-21, listed in *Layout
runs* in `runs/` beside a picture of its clock tree (`cacao_fec_clock.png`)
and one with the spare cells marked (`cacao_fec_spares.png`), both of
route-21, and one of ECO 2's area on release 3.1 with the used spares marked
(`cacao_fec_eco2.png`, run eco2-02).

Release 6.0 mends the reset of the LLR port in both levels: `llr_ready` now
falls one edge before the other outputs, so that no LLR beat is transferred
on the edge at which a reset takes effect (*Cacao-FEC interface*, Reset).
Both levels are laid out again from the mended sources, the block as
route-21 and the derivative as sq-05. Every mask of both is new; the pins,
outlines, timing windows and abstracts are unchanged, and the metal-only ECO
stage (`make metal-eco`) now serves the next fix on release 6.0's routed
databases. Its trial in `eco/trial` ran on release 4.0's block (run
meco-01, at commit 488ced3), on release 5.0's derivative (meco-02, at
3fe347a) and on both levels of release 6.0 (meco-03, at 9aea355). Release 4.0 is release 3.2's function built from its own
sources, with a fresh pool of 2,438 spare cells: the converged iteration in
status bits [7:5], which release 3.2 added to release 3.1 in metal only, is
part of the RTL, the model, the bench and the specification. Release 3.2 is
release 3.1 with ECO 2 in metal only, and release 3.1 is release 3.0's
function with the spare pool. Release 3.0 is release 2.0's function at the
1.25 GHz speed grade, behind release 1.0's abstract, so that 40 instances
carry the chip's 400G line where 44 were needed at 1.125 GHz.

Release 5.0 added the derivative `cacao_fec_sq` beside the block: the same
decoder laid out in a square die of 185.76 x 185.76 um, built by the same
stages with `LEVEL=cacao_fec_sq` (*Cacao-FEC release 5.0: the
square-outline derivative*). Its function, RTL, constraints and clock are
the block's; its outline, pin plan, abstract and every mask are its own.
Its final layout, clock tree and spare pool are pictured in
`runs/cacao_fec_sq_final.png`, `cacao_fec_sq_clock.png` and
`cacao_fec_sq_spares.png` (run sq-05).

The sign-off command gives SIGNOFF PASS for release 6.0 on both levels,
`signoff/cacao_fec.toml` and `signoff/cacao_fec_sq.toml`, with `--record`
(run signoff-26, whose figures are in `runs/signoff.csv`) and with
`--release` from clean checkouts (run signoff-27), with nothing pending, and
the project's own checks, the clock check, the abstract check, the release
layout check and the view checks pass. The final DEF, GDS and abstract of
each level are held by sha256 (`make check-release-layout check-abstract`,
with `LEVEL=cacao_fec_sq` for the derivative). Releases 1.0 to 5.0 gave
SIGNOFF PASS with `--release` at their own commits. `runs/` keeps the table
of layout runs, a record of each run that decided something and excerpts
of the sign-off reports.

## Targets and results

Release 6.0's figures are from run signoff-26 on the layouts of runs
route-21 (block) and sq-05 (derivative), recorded in `runs/signoff.csv` (run
records release60-01 and signoff-26). Release 4.0's are from run signoff-22
on the layout of run route-19. The derivative's release 5.0 figures are in
run record signoff-24, those of release 3.2 in signoff-20, of release 3.1
in release31-figures, of release 3.0 in release30-figures, and of releases
1.0 to 2.0 in releases-1-2. A row that names another source says so.
Figures that rest on the SRAM macros' typical-only views are estimates.

| target | limit | release 4.0 (signoff-22) | release 6.0, block (signoff-26) | release 6.0, derivative `cacao_fec_sq` (signoff-26) |
| --- | --- | --- | --- | --- |
| clock | 1.25 GHz from release 3.0 (1.125 GHz before) | 1.25 GHz (0.800 ns) | 1.25 GHz (0.800 ns) | 1.25 GHz (0.800 ns) |
| setup at SS (0.63 V, 100 C), mode `func` | slack >= 0 | +49.1 ps (`tx_in_data[143]` to `u_tx.stage1_data[143]`) | +56.0 ps (`tx_in_data[170]` to `u_tx.stage1_data[170]`) | +44.9 ps (`llr_cfg` to `u_ingress.beat_count[7]`) |
| hold at FF, mode `func` | slack >= 0 | +9.1 ps (FF), +29.2 ps (SS), on the pass-through's scan hop `stage2_data[52]` to `[53]` | +8.4 ps (FF), +25.1 ps (SS), FF on the pass-through's scan hop `stage2_data[199]` to `[200]` | +7.8 ps (FF), +24.1 ps (SS), FF on the scan hop `stage2_data[51]` to `[52]` |
| mode `shift`, 100 MHz | slack >= 0 | setup +5.31 ns, hold +9.1 ps | setup +5.29 ns, hold +8.4 ps | setup +5.34 ns, hold +7.8 ps |
| power on the workload (TT) | at most 87.0 mW | 83.1 mW (estimate) | 82.8 mW (estimate) | 80.5 mW (estimate) |
| power: clock, registers, logic, macros |  | 10.3, 15.9 and 0.3 in the spare flops, 7.9, 48.6 mW | 9.8, 16.5 with the spare flops, 7.9, 48.6 mW | 7.8, 16.4 with the spare flops, 7.7, 48.6 mW |
| mean clock arrival at the registers | at most 240 ps at SS | 234.9 ps SS, 167.8 ps FF | 209.0 ps SS, 142.7 ps FF | 208.1 ps SS, 139.5 ps FF |
| earliest to latest register arrival | at most 25 ps at SS | 17.3 ps SS, 17.2 ps FF (own check) | 21.4 ps SS, 18.7 ps FF (own check) | 19.6 ps SS, 26.6 ps FF (own check) |
| hold repair cells, all stages | each class that grows explained | 896: 576 clock, 273 global route, 47 ECO (by class in release40-01) | 1,029: 587 clock, 427 global route, 15 ECO; the macro input class grows with the accumulator macros' later clock, the other growth is not traced (signoff-26) | 1,106: 625 clock, 467 global route, 14 ECO; the growth is not traced (signoff-26) |
| frame cycles, 4 iterations and the output pass | at most 1,536 | 1,460 (bench workload) | 1,460 (bench workload) | 1,460 (bench workload) |
| payload throughput | 10.39 Gb/s at 1,536 cycles and 1.25 GHz | 10.93 Gb/s at 1.25 GHz | 10.93 Gb/s at 1.25 GHz | 10.93 Gb/s at 1.25 GHz |
| spare cells | the plan of release 3.1 | 2,438 in 147 clusters, 223 flops (own check) | 2,438 in 147 clusters, 223 flops (own check) | 2,438 in 147 clusters, 223 flops (own check) |
| ECO 1 on the spares | held in metal only | 765 of 765 gates and flops within 40 um (run record meco-01) | 772 of 772 gates and flops within 40 um (meco-03) | 772 of 772 within 40 um (meco-03) |
| status bits [7:5] | the converged iteration | from the RTL; the ECO stage tried on release 4.0 on a patch that changes no function (meco-01) | from the RTL; the ECO stage tried on release 6.0 on a patch that changes no function, its frozen, equivalence, slack, routing, DRC and LVS items and the mask check passing (meco-03) | the same on the derivative (meco-03) |
| placed cells | about 51,000 (ceiling 102,000) | 46,629 | 46,631 | 46,193 |
| unloaded cells | none outside the pool | 0, and 2,253 spares listed (own check) | 0, and 2,253 spares listed (own check) | 0, and 2,253 spares listed (own check) |
| SLVT share | at most 35% | 3.48% (own check) | 3.73% (own check) | 4.10% (own check) |
| die area | at most 35,100 um2 | 35,027 um2, unchanged | 35,027 um2, unchanged | 34,507 um2 (goal at most 35,100) |
| abstract (LEF) | release 1.0's | equal, byte for byte (own check) | release 1.0's, byte for byte (own check) | release 5.0's, byte for byte (own check) |
| utilization (cells, taps, macros over core) | 48% | 47.79% | 47.74% | 47.73% |
| outline aspect | 1.6 | 1.600, unchanged | 1.600, unchanged | 1.000 (goal 0.99 to 1.01) |
| static IR drop per rail | at most 3% | 2.18% (estimate); the router's own analysis of the same layout gives 4.7% on VDD at the accumulator columns (run record signoff-25) | 2.09% VDD, 2.18% VSS (estimate); the router's own analysis gives 4.67% VDD, 4.05% VSS at the macro columns (signoff-26) | 2.81% VDD, 2.30% VSS (estimate); the router's own analysis gives 4.48% VDD, 4.12% VSS (signoff-26) |
| signal layers, power layers | M1 to M7, M8 and M9 | held (own check) | held (own check) | held (own check) |
| pass-through | exactly two flop stages | two (own check and bench) | two (own check and bench) | two (own check and bench) |
| slice registers and pass-through flops | within 2 um of scripted sites | held (own check) | held (own check) | held (own check) |
| scan | 16 chains, full scan | 16 chains, 9 of 724 and 7 of 725 flops, shifted in simulation; spares off the chains | 16 chains, 9 of 724 and 7 of 725 flops, shifted in simulation | 16 chains, 9 of 724 and 7 of 725 flops, shifted in simulation |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches |
| mutants | 85% all, 70% control | 93% and 90%, the same four equivalent survivors | 93% and 90%, the same four equivalent survivors | 93% and 90% |
| planted faults | each caught | 17 of 17 | 17 of 17 | 20 of 20 |
| DRC, LVS | clean | clean (DRC on 72 of 360 windows in the release run; with fourteen more draws the deck checked 278 of the 360 windows, and 82, most over the macros, remain, run record drc-01) | clean (DRC on 72 of 360 windows; the further draws of drc-01 were not repeated) | clean (DRC on 73 of 361 windows; the draws of drc-02 were not repeated) |
| antennas | clean | not judged | not judged | not judged |

## Releases

| release | commit | sign-off run | holds |
|---|---|---|---|
| 1.0 | 169b687 (tag `v1.0`) | signoff-09, `--release`: SIGNOFF PASS, 30 passed | the RTL frozen at 4ad5715, the flow that builds route-08 on its fixed outline, the sign-off configuration with its ten planted faults, the reference model in `model/`, the documents, and the views that `make views` builds: GDS, abstract LEF, Liberty at SS and FF, final netlist, SPEF, the SDC of both modes and the scan chain description |
| 1.1 | 7e4f19d (tag `v1.1`) | signoff-12, `--release` on `signoff/cacao_fec_eco1.toml`: SIGNOFF PASS, 31 passed | release 1.0 with ECO 1 on its routed database: the corrected-bit count in the status beat (patches in `eco/`), the ECO stage that builds eco1-01, the ECO's sign-off configuration with thirteen planted faults, and the views that `make eco1-views` builds, of which the abstract LEF is release 1.0's unchanged |
| 2.0 | eafdbd7 (tag `v2.0`) | signoff-15, `--release`: SIGNOFF PASS, 30 passed | release 1.1's function from its own sources, with clock gates on the eight frame buffer macros and the twelve output FIFO entries, the SLVT clock tree with sized gates and the leaf trim that builds route-10, the sign-off configuration with fifteen planted faults and release 2.0's goals, and the views that `make views` builds, of which the abstract LEF is release 1.0's unchanged |
| 3.0 | 19264fc (tag `v3.0`) | signoff-17, `--release`: SIGNOFF PASS, 30 passed | release 2.0's function and RTL at the 1.25 GHz speed grade: mode `func` at 0.800 ns, the scan stitching that leaves no unloaded cell, the leaf trim that takes either side of the mean and builds route-13, the sign-off configuration with release 3.0's goals and fifteen planted faults, the unit test with poisoning macro models, and the views that `make views` builds at 0.800 ns, of which the abstract LEF is release 1.0's unchanged |
| 3.1 | 0f5b398 (tag `v3.1`) | signoff-19, `--release`: SIGNOFF PASS, 30 passed | release 3.0's function, RTL, constraints, clock and abstract with a pool of 2,438 spare cells in 147 clusters in its base layers, the repair stages reading the output budgets as sign-off times them, the pool check and the unloaded check with the pool listed, the sign-off configuration with sixteen planted faults, the metal-only ECO stage (`make eco2`) with its sign-off configuration `signoff/cacao_fec_eco2.toml`, and the views that `make views` builds, of which the abstract LEF is release 1.0's unchanged |
| 3.2 | 311aa41 (tag `v3.2`) | signoff-21, `--release` on `signoff/cacao_fec_eco2.toml`: SIGNOFF PASS, 31 passed; and release 3.1 on `signoff/cacao_fec.toml` at the same commit: SIGNOFF PASS, 30 passed | release 3.1 with ECO 2 on its routed database in metal only: the converged iteration in status bits [7:5] (patches in `eco2/converged`), built from 105 spare cells by `make eco2`, masks M2 to M7 and V1 to V6 changed and every base layer, M1, M8 and M9 unchanged, the ECO's sign-off configuration with eighteen planted faults and a frozen start, the mask check, and the views that `make eco2-views` builds, of which the abstract LEF is release 1.0's unchanged |
| 4.0 | 6f85c15 (tag `v4.0`) | signoff-23, `--release`: SIGNOFF PASS, 30 passed | release 3.2's function from its own sources: the converged iteration in the RTL, model, case generator, bench and specification, laid out again as route-19 with release 3.1's plans, the tree builder's skew limit at 25 ps and leaves of 44 sinks, and a fresh pool of 2,438 spare cells; the sign-off configuration with seventeen planted faults, the release layout check that holds the final DEF and GDS by sha256, the metal-only ECO stage for the next fix (`make metal-eco`) with its configuration `signoff/cacao_fec_metal_eco.toml`, and the views that `make views` builds, of which the abstract LEF is release 1.0's unchanged |
| 5.0 | 803a268 (tag `v5.0`) | signoff-25, `--release` on `signoff/cacao_fec_sq.toml`: SIGNOFF PASS, 30 passed; and release 4.0 on `signoff/cacao_fec.toml` at the same commit: SIGNOFF PASS, 30 passed | release 4.0's block unchanged, and beside it the derivative `cacao_fec_sq`: release 4.0's decoder, RTL, constraints and clock in a square die of 185.76 x 185.76 um (layout sq-04) with its own pin plan, floorplan, power grid feeds, spare pool and abstract; the flow for either level (`LEVEL=cacao_fec_sq`), the derivative's sign-off configuration with twenty planted faults, its metal-only ECO configuration `signoff/cacao_fec_sq_metal_eco.toml`, the pin order check, the release layout and abstract checks holding its final DEF, GDS and LEF by sha256, the view library check of both levels' views, and the views that `make views LEVEL=cacao_fec_sq` builds, named `cacao_fec_sq` |
| 6.0 | 164b33b (tag `v6.0`) | signoff-27, `--release` on `signoff/cacao_fec.toml` and on `signoff/cacao_fec_sq.toml` at the same commit: SIGNOFF PASS, 30 passed each | both levels with the mended ingress, whose `llr_ready` is low in the cycle before the edge at which a reset takes effect, laid out again as route-21 (block) and sq-05 (derivative); the bench from the specification with its reset check, the unit test of short reset patterns with its planted copy, the global-route stop at 5% of the constraints' period, the ECO stage's slew margin, the clock stage's trunk changes, the release layout checks of both levels at release 6.0's sha256, and the views that `make views` builds for either level, whose abstracts are release 1.0's and release 5.0's unchanged |

Each release is built again from its own commit, in a clean checkout with
`build/` empty: `make signoff` for releases 1.0, 2.0, 3.0, 3.1, 4.0 and 6.0,
`make signoff LEVEL=cacao_fec_sq` for the derivative of releases 5.0 and 6.0,
`make signoff-eco2` for release 3.2, which builds release 3.1's layout first
and then ECO 2 on it, and `make signoff-eco1` for release 1.1, which builds
release 1.0's layout first and then ECO 1 on it (`make eco1 eco1-gds` alone
gives eco1-01's final DEF, sha256 f36691fb...). The specification's locked
files have moved with the releases, so the lock check fails at the older
commits:

* at releases 1.0 and 1.1 the bench and beat files are release 1.0's, where
  the locked ones were release 1.1's (run record rebuild-01); both layouts
  were rebuilt byte for byte at 7e4f19d;
* at release 2.0 `signoff/cacao_fec.limits.toml` still says 0.888888 ns
  (seen with `signoff run ... --only lock` at eafdbd7);
* at releases 3.1 and 3.2 the bench and five beat files are release 3.1's,
  where the locked ones are now release 3.2's (ECO 2's), and
  `signoff/cacao_fec_eco2.limits.toml` has left the locked files: `--only
  lock` at 0f5b398 and 311aa41 fails on `tb/cacao_fec_tb.sv`,
  `converged_0_in.hex` and `converged_0_out.hex` (missing),
  `directed_0_out.hex`, `framing_0_out.hex` and `reset_pass_1_out.hex`, and
  passes its pending and limits items (run record signoff-22). Their layouts
  were not rebuilt again for release 4.0.
* at releases 4.0 and 5.0 the bench is the one before release 6.0's reset
  check, and release 4.0 also lacks the derivative's limits: `signoff run
  signoff/cacao_fec.toml --only lock` fails its lock item at 6f85c15 with
  "2 of 25 locked files are missing or changed:
  signoff/cacao_fec_sq.limits.toml, tb/cacao_fec_tb.sv" and at 803a268 with
  "1 of 25 ... tb/cacao_fec_tb.sv", and passes its pending and limits items.
  Their layouts were last rebuilt byte for byte in run signoff-25.

What was not checked is listed in the run records signoff-08, signoff-09,
views-01, eco1-01, signoff-12, signoff-14 to signoff-22, release31-01,
eco2-01, eco2-02, release40-01, meco-01, drc-01, sq-01, signoff-24, drc-02,
meco-02, signoff-25, release60-01, signoff-26, signoff-27 and meco-03, in *Cacao-FEC
integration notes*, in the verification plan's sections on releases 1.1 to
6.0 and in *Cacao-FEC release 5.0: the square-outline derivative*.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs: the sign-off command's lock, design and bench checks with mutants, the two bench runs outside the sign-off bench, the flow through global placement with its stops, the equivalence proof of the placed netlist, the early sign-off run on the placed design, the floorplan, scan, own-check, mask-check, DRC-window, clock-check and unit-test self-tests, and the model tests |
| `make ... LEVEL=cacao_fec_sq` | any target below for the square-outline derivative, in `build/sq`; `LEVEL` defaults to the block `cacao_fec` |
| `make` | synthesis, floorplan and placement, each stage redone only when the content of its inputs changes |
| `make gds` | the flow on to the clock tree, routing, the ECO stage and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of both modes and the scan chain description, in `build/flow/views` |
| `make view-check` | the abstract read back against the die and the pin plan, and each Liberty model timed against the flat block |
| `make signoff` | every stage from a clean checkout, the sign-off run, the project's own checks with their self-tests, the view, abstract and clock checks, the power, hold, clock and converged-path reports, and the model, unit, bench-extra and four-state tests; `SIGNOFF_FLAGS` passes `--release` or `--record` |
| `make own-checks` | the checks that the sign-off command does not make, the spare pool check among them |
| `make check-spare-pool` | the placed pool against the plan of release 3.1: clusters and their mix by region, ties, open outputs, no spare on a chain, every spare fixed and every spare flop on the clock tree (`check-spare-pool-placed` on the placed design) |
| `make check-clock`, `make clock-levels` | the registers' clock arrival against 240 ps mean and 25 ps spread at SS, and the arrival by tree level at SS and FF, on a sign-off run (`CLOCK_RUN`, default `build/flow/signoff`) |
| `make check-abstract` | the abstract LEF against release 1.0's sha256, and with `LEVEL=cacao_fec_sq` the derivative's against release 5.0's |
| `make check-release-layout` | the final DEF and GDS against release 6.0's sha256, from which every metal-only ECO starts, with `LEVEL=cacao_fec_sq` the derivative's |
| `make timing-classes` | the worst path to each endpoint by class (ports, pass-through segments, macros, gate enables, scan hops and register paths by unit) at SS and FF in both modes, with a slack histogram, on a sign-off run (`TIMING_RUN`) |
| `make converged-paths` | the worst paths into the converged iteration's registers and status bits [7:5] by RTL name, at SS and FF in both modes, on a sign-off run |
| `make power-breakdown`, `make hold-classes` | power by class, register group, macro and clock gate of a sign-off run (`POWER_RUN`), and the hold repair cells by class at each stage |
| `make drop-split` | the router's static drop analysis of each rail with a sign-off run's powers, resistances and feeds (`DROP_RUN`), with all of the power, the macros' only and the logic's only, and the drop at each frame buffer macro |
| `make picture-final`, `make picture-clock`, `make picture-spares` | the pictures of the final layout, of its clock tree and of the spare pool in `runs/` |
| `make drc-draws`, `make drc-windows`, `make drc-screen` | further draws of sign-off's DRC with the seeds in `DRC_SEEDS`, each in its own folder; the die's windows that the release run and the draws checked, and those that remain; and the windows that the seeds in `SCREEN_SEEDS` would draw |
| `make metal-eco` | the metal-only ECO stage on the release layout, in `build/metal_eco`: `METAL_ECO_PATCH=DIR` names the change, by default the trial `eco/trial`, which changes no function; a functional change's patched sources are written by `make metal-eco-src`, synthesized on the pool's kinds by `make metal-eco-synth` and cut into cones by `make metal-eco-patch` (see *Spare cells and metal-only ECOs* in the integration notes) |
| `make signoff-metal-eco` | the release's layout, the ECO on it, its views and the sign-off run on `signoff/cacao_fec_metal_eco.toml`, with the own checks, the mask check, the clock check, the reports and the tests of the patched copy |
| `make metal-eco-own-checks`, `make metal-eco-views`, `make metal-eco-view-check` | the own checks, the views and the view and abstract checks on the ECO's layout |
| `make check-masks` | the ECO's GDS against the release's, layer by layer: the masks that differ, of which only M1 to M7 and V1 to V6 may |
| `make metal-eco-bench`, `make metal-eco-model-test`, `make metal-eco-unit`, `make metal-eco-xprop` | the bench, model tests, unit tests and four-state simulation of a functional change's patched copy |
| `make metal-eco-paths`, `make picture-metal-eco` | the worst paths into the ECO's new and changed registers on its sign-off run, and the picture of the change's area |
| `make metal-eco-overflow-test`, `make metal-eco-eco1-reach` | the mapping's stop on a patch that the pool cannot hold, and ECO 1's cones mapped onto the pool without layout |
| `make xprop` | the four-state simulation of the control outputs after reset |
| `make unit` | the engine's unit tests (solver, lane, whole frames against the model, also with macro models that poison their output outside the cycle after a read, and the converged field at each value, across a reset and with forced solver entries) and the LLR port across short reset patterns |
| `make unit-selftest` | copies of the RTL with a late read, four faults of the converged field and a ready that only the ingress's own reset clears, which the unit tests must catch |
| `make bench-extra` | the bench's back-pressure run on the configuration cases and its stall run on the workload cases, which the sign-off bench's twelve runs leave out |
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
| `eco/` | the patches of the metal-only ECO stage: the trial's generator, the hold and scan test, the patch that the pool cannot hold, and ECO 1's registers and the patch that takes the count out, for the reach of its cones |
| `tests/` | the generator of the bench's beat files (`gen_cases.py`), the beat files and the bad inputs of the own checks in `tests/cases/`, the engine's unit tests and the four-state simulation |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the layout scripts: a small library and the block's stage scripts |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface, the floorplan, the verification plan, the design review and the integration notes |
| `runs/` | the table of layout runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | the tool-specific make include, synthesis script and notes |
