# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

![Final layout of run 10: macros, cell density, the PLL keep-out, pins by edge and the clk_core trunk](doc/layout_run10.png)

The planned size is about 110,000 cells at synthesis, against the requirements' estimate of about 50,000. With
the correlator at its minimum of 16 taps, synthesis gave 108,422 cells (run 2). The first synthesis (run 1)
showed why the estimate was low. The datapaths are full width and bit-exact at one sample per cycle, every
QN-only ASAP7 flip-flop brings an inverter, and every held register brings an enable multiplexer. The counts
per unit and the outline that follows from them are in the specification's sections "Size" and "Floorplan".

The design is **not signed off**. Release 1.0 is the database of run 10, the closing run, built by `make signoff`
from a fresh clone of commit 7232fc8 (the last commit of the flow) into an empty `build/`. Its sign-off ended in
SIGNOFF FAIL with 23 checks passed; rtl, clocks and record failed only on pending rows that had nothing left
under them (the rows are gone since), and two misses remain open:

- setup at SS misses by 4.5 ps on 22 scan enables, every path from `scan_en`, and hold at FF misses by up to
  12.8 ps on 42 scan-chain paths into scan inputs (5.6 ps at TT on 2);
- 77 pins at SS exceed the 320 ps slew limit (360 ps), all on four nets of 105 to 139 pins.

Both would have been repaired by the ECO stages (a cloned `scan_en` buffer, 74 delay buffers), but every
detailed-routing ECO on this database stopped with DRT-1231 on a pin that no ECO had touched
(`u_orbit.u_engine.trim_t[0][30]/SE`), so the final database is the routed one without an ECO. Three
different ways of routing the ECO were tried (`runs/run10_closing.rst`). Every item that stays open is in
`signoff/pending` with its figure and cause.

## Targets and results

Figures are from run 10, the closing run, commit 7232fc8 (`build/signoff/maloja_pce`, `build/checks`), unless
the row names another run.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| setup, every clock, func and shift | 0 ps at sign-off | -4.5 ps (func SS, 22 endpoints from `scan_en`), +69.0 ps (TT), +103.5 ps (FF); shift over +5 ns | run 10, sign-off |
| hold | 0 ps | -12.8 ps at FF (42 endpoints), -5.6 ps at TT (2), +9.2 ps at SS; scan-chain paths into scan inputs | run 10, sign-off |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC | `constraints/` |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | `constraints/func.sdc` |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain | 80 ps | SS: clk_core 62.5, clk_div2 55.8, clk_div4 37.1, clk_rf 35.4 ps; FF: all under 46 ps | run 10, `make check-clock-tree` |
| skew between clk_core and divided clocks at registers that exchange data | 80 ps | 46.8 ps (SS), 34.4 ps (FF) | run 10 |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | SS: clk_core 331.4 ps, clk_div2 317.4 ps, clk_div4 330.2 ps; FF: 215.3, 204.2, 215.5 ps | run 10 |
| clock-pin slew | 60 ps at TT (sign-off) | 48.0 ps, sign-off `clocks` passes | run 10, sign-off |
| clock-tree slew, every tree pin | 60 ps at every corner (SDC) | 12 pins over at SS (77.3 ps, clock pins of three large gates), 7 at FF | run 10, `make check-clock-slew` |
| data slew | 320 ps | 360 ps at SS on 77 pins of four high-fanout nets | run 10, sign-off `electrical` |
| SLVT share of cells | at most 28% | 0.24% (336 cells) | run 10, `make check-vt-share` |
| static IR drop per rail | 3% | 0.43% (2.7 mV) at 62.9 mW on the workload | run 10, sign-off |
| DRC, LVS | clean | sign-off `drc` and `lvs` pass; router 0 violations | run 10, sign-off |
| the netlist against the RTL | proved | sign-off `rtl` passes (62 of 56,056 points on random cycles) | run 10, sign-off |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 | run 10, sign-off `bench` |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 12 (14 under back-pressure) | `tests/unit/dl_tracker/run.sh` |
| divider phase against the slot strobe | fixed, RTL and netlist | 3 core edges, fixed on the RTL and the final netlist | run 10, `make check-divider-phase` |
| no control output unknown after reset | four-state simulation | passes on the RTL and on the final netlist (1,398 checks) | run 10, `make check-xprop` |
| outline, 1.2:1, fixed at RTL freeze | die area 42,535 to 42,545 um2 | 42,539.2 um2 (die 225.72 x 188.46 um, core 223.56 x 186.30 um) | run 10, sign-off `goals` |
| starting utilization | 53% | 52.8% of the core less the PLL keep-out; 55.4% placed and routed | run 10, floorplan and sign-off |
| cells | about 110,000 at synthesis | 123,179 at synthesis (sign-off `size` passes), 141,136 placed with scan, buffers and taps | run 10, sign-off |

Every figure names the run that made it. The records are in `runs/`, with one table in `runs/runs.rst`, and
`runs/signoff.csv` holds the figures that the closing run's sign-off recorded.

## Building

You need these installed tools: the `signoff` command (the project's sign-off, which judges the build and
builds nothing), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, GNU time (`/usr/bin/time`) and Python 3.11 with pytest.
`build/` may be a link to a scratch folder.

| Command | Does |
|---|---|
| `make model-test` | the reference model's tests (pytest) |
| `make bench` | the lock, the design description, the eight testbench runs, mutants and coverage, through `signoff` |
| `make unit-tests` | the unit testbenches under `tests/unit` |
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | one flow stage each, rerun only when an input's content changes |
| `make cts_gates`, `cts`, `cts_repair`, `grt`, `route`, `eco`, `eco_delay`, `final` | trees below the clock gates, register trees, repair (setup at SS, hold at FF, one corner a session), global route with repair, detailed route, setup ECO at SS, hold ECO by delay buffers, fill, final database and GDS |
| `make gds` | the whole flow to `build/flow/final.gds` |
| `make views` | the hand-off views in `build/views` (see below) |
| `make signoff` | the flow to GDS, then `signoff run signoff/maloja_pce.toml` with the project's checks and the views beside it; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | clock insertion and skew (`build/checks/clock_tree.rpt`), clock slew (`build/checks/clock_slew.rpt`), SLVT share, four-state, divider phase (`build/checks/divider-rtl`, `divider-gates`) and scan shift on the final database and netlist |
| `make picture` | the layout picture of the final database |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | the globally placed design against the fixed outline, floorplan and scan targets |
| `make ci` | what CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, `signoff run
signoff/maloja_pce.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, the
early sign-off of that database and the floorplan check. CI takes about 40 minutes against its 20-minute aim.
Synthesis is 22.5 of them (run 10): the wrapped arithmetic operators make Yosys map the whole flat design with
`abc_new`, one call of 945 s, and evaluate each operator's architectures (`portarcs`, 220 s). That synthesis is
the one `make signoff` runs, so CI keeps it. The bench with mutants and coverage takes about 11 minutes at
four jobs, and the stages to global placement 5.

`make signoff` rebuilds to GDS and runs the whole sign-off and the project's own checks. On this machine the
closing run took about four hours of stages: synthesis 22.5 minutes, detailed routing 47 minutes at ten
threads (42.3 GB at its peak, so nothing else may run beside it; the Makefile runs its stages one at a time),
and the sign-off 55 minutes.

## Release

Release 1.0 is this commit's README and the final database of run 10, built from commit 7232fc8. It is not signed
off, for the misses listed above. `signoff run --release` was started on it and had not ended when the release
landed; its slack and electrical checks had failed.

## Hand-off views

`make views` (and `make signoff`) writes into `build/views`: the GDS (the SRAMs are empty abstracts in it), the
LEF abstract, the netlists for timing and for LVS, the SPEF, Liberty models at SS, TT and FF (one corner a
session, from constraints without `set_driving_cell`; every path through an SRAM is an estimate), and the
self-contained SDC of both modes. `doc/integration.rst` is the guide for the chip top.

## Documents

- `doc/specification.rst`: units, clocking, resets, memories, crossings, floorplan and budgets
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where requests meet
- `doc/integration.rst`: outline, pins, clocks, resets, test, supplies and views for the chip top
- `doc/design_review.rst`: the review findings and the test or run that covers each

## What is open

- Setup at SS on the `scan_en` paths (-4.5 ps) and hold at FF on scan-chain paths (-12.8 ps): the ECO stages
  repair both, but their detailed routing stops with DRT-1231 on `u_orbit.u_engine.trim_t[0][30]/SE` in every
  form tried; the cause was not found.
- Data slew on four high-fanout nets (360 ps against 320 ps at SS).
- Clock-tree slew against the constraints' 60 ps: 12 pins at SS, the clock pins of three large gates fed by
  long tap wires from the clk_core trunk, the bb_clk output buffer and a few leaf inputs. Sign-off's clock-pin
  check passes.
- The mutant check passes its bars (28 of 30, and 19 of 20 in control logic); the survivors that remain cannot
  be seen at the ports, for the reasons given in `signoff/pending`.
- CI takes about 40 minutes, above its 20-minute aim (see Building).
- The views have not been read by a chip-top flow.
