# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

![Final layout of run 12: macros, cell density, the PLL keep-out, pins by edge and the clk_core trunk](doc/layout_run12.png)

The planned size is about 110,000 cells at synthesis, against the requirements' estimate of about 50,000. With
the correlator at its minimum of 16 taps, synthesis gave 108,422 cells (run 2). The first synthesis (run 1)
showed why the estimate was low. The datapaths are full width and bit-exact at one sample per cycle, every
QN-only ASAP7 flip-flop brings an inverter, and every held register brings an enable multiplexer. The counts
per unit and the outline that follows from them are in the specification's sections "Size" and "Floorplan".

The design is **not signed off**. The sign-off of run 12's final database, built by `make signoff` from a fresh
clone into an empty `build/`, ended in SIGNOFF FAIL with 25 checks passed: hold at FF misses by 0.63 ps on five
scan inputs (open), and data slew at FF exceeds 320 ps on the 14 loads of one net (331.1 ps, failed). Setup is
met at every corner (+8.1 ps at SS), and LVS, DRC, routing, IR drop, clocks, rtl, bench, coverage and mutants
pass. The project's clock-tree slew check misses on 4 pins at SS (62.3 ps, against 13 pins and 78.1 ps in run
11).

Release 1.2 is the final database of run 12, at flow commit b513864. Run 12 added three clock-path slew steps
to the trees (far clock gates behind a buffer, heavy tree nets split, the `bb_clk` output buffer upsized),
which also took clk_core's insertion from 332.4 to 319.1 ps at SS, and made the hold ECO start the
incremental global route before its buffers, so that every new net is routed. Its hold misses have a cause
found after the run: the hold ECO passed its margin to the timer in seconds where the timer takes ps, so
every hold ECO of runs 11 and 12 repaired only what was under 0 ps. The fix landed after the release and has
not been run through routing and sign-off. Every item that stays open is in `signoff/pending` with its
figure and cause (`runs/run12_closing.rst`).

## Targets and results

Figures are from run 12, commit b513864 (`build/signoff/maloja_pce`, `build/checks`), unless the row names
another run.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| setup, every clock, func and shift | 0 ps at sign-off | +8.1 ps (func SS), +86.0 ps (TT), +125.9 ps (FF); shift over +5 ns | run 12, sign-off |
| hold | 0 ps | -0.63 ps at FF on 5 scan inputs (1.96 ps in all); +3.5 ps at TT, +6.8 ps at SS | run 12, sign-off |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC | `constraints/` |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | `constraints/func.sdc` |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain | 80 ps | SS: clk_core 56.5, clk_div2 70.0, clk_div4 35.1, clk_rf 49.8 ps; FF: all under 52 ps | run 12, `make check-clock-tree` |
| skew between clk_core and divided clocks at registers that exchange data | 80 ps | 56.2 ps (SS), 35.2 ps (FF) | run 12 |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | SS: clk_core 319.1 ps, clk_div2 340.1 ps, clk_div4 333.4 ps; FF: 206.8, 217.8, 213.5 ps | run 12 |
| clock-pin slew | 60 ps at TT (sign-off) | 49.7 ps, sign-off `clocks` passes | run 12, sign-off |
| clock-tree slew, every tree pin | 60 ps at every corner (SDC) | 4 pins over at SS (62.3 ps, clk_rf leaf buffer inputs), 1 at FF (60.2 ps) | run 12, `make check-clock-slew` |
| data slew | 320 ps | 14 loads of one net over at FF (331.1 ps); within the limit at SS and TT; sign-off `electrical` fails | run 12, sign-off |
| SLVT share of cells | at most 28% | 0.18% | run 12, `make check-vt-share` |
| static IR drop per rail | 3% | 0.36% (2.27 mV) at 62.9 mW on the workload | run 12, sign-off |
| DRC, LVS | clean | sign-off `drc` and `lvs` pass; router 0 violations | run 12, sign-off |
| the netlist against the RTL | proved | sign-off `rtl` passes (62 of 56,056 points on random cycles) | run 12, sign-off |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 | run 12, sign-off `bench` |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 12 (14 under back-pressure) | `tests/unit/dl_tracker/run.sh` |
| divider phase against the slot strobe | fixed, RTL and netlist | 3 core edges, fixed on the RTL and the final netlist | run 12, `make check-divider-phase` |
| no control output unknown after reset | four-state simulation | passes on the RTL and on the final netlist (1,398 checks) | run 12, `make check-xprop` |
| outline, 1.2:1, fixed at RTL freeze | die area 42,535 to 42,545 um2 | 42,539.2 um2 (die 225.72 x 188.46 um, core 223.56 x 186.30 um) | run 12, sign-off `goals` |
| starting utilization | 53% | 52.8% of the core less the PLL keep-out (runs 10 and 12, floorplan); 55.4% placed and routed | run 12, sign-off |
| cells | about 110,000 at synthesis | 123,179 at synthesis (sign-off `size` passes), 141,223 placed with scan, buffers and taps | run 12, sign-off |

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
| `make cts_gates`, `cts`, `cts_repair`, `grt`, `route`, `eco`, `eco_delay`, `eco_setup`, `eco_hold`, `eco_open`, `final` | trees below the clock gates, register trees with the clock-path slew steps, repair (setup at SS, hold at FF, one corner a session), global route with repair, detailed route, the ECO stages on the routed database (slew and setup at SS; hold by delay buffers at FF; setup at SS by resizing only; hold by delay buffers again; any net left without wires routed), fill, final database and GDS |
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

`make signoff` rebuilds to GDS and runs the whole sign-off and the project's own checks. On this machine that
took five hours and twenty minutes in run 12: synthesis to placement 31 minutes, trees, repair and global
route 28, detailed routing 49.5 minutes at ten threads (43.2 GB at its peak), four ECO stages that each route
again, 36 to 39 minutes each with their extraction and reports, at 44 to 45 GB, so nothing else may run beside them (the Makefile runs its
stages one at a time), and the sign-off about an hour.

## Release

Release 1.2 is this commit's README and the final database of run 12, built by `make signoff` from a fresh
clone at flow commit b513864 (the last commit of the flow that the run used; later commits of the release
change documents only). It is not signed off, for the misses listed below. `signoff run
signoff/maloja_pce.toml --release` on it (run 12, `build/signoff-release`) had failed `slack` and
`electrical` on the same hold endpoints and slew pins when this commit was made, so it cannot end in a pass;
its other checks were still running, and `runs/run12_closing.rst` gives what had ended.

Release 1.1 was the final database of run 11, run 10's routed database carried through the ECO stages in
run 10's clone (its `--release` run: SIGNOFF FAIL, 27 passed, failed slack). Release 1.0 was the final
database of run 10, without any ECO.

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

- Hold at FF: -0.63 ps on five scan inputs. The hold ECO passed its margin to the timer in seconds where the
  timer takes ps, so it repaired only endpoints under 0, and the routing of each later step moved endpoints
  that stood a fraction of a picosecond above 0 below it. The fix landed after release 1.2; on run 12's
  database it finds 396 endpoints under the 5 ps margin, but it has not been run through routing and
  sign-off (about three and a half hours of ECO stages and sign-off).
- Data slew at FF on one net of 50 loads (331.1 ps against 320 ps). The ECO stage repairs slew at SS only,
  and this net reads worse at FF.
- Clock-tree slew against the constraints' 60 ps: 4 pins at SS (62.3 ps), the inputs of clk_rf leaf buffers,
  after three tree changes. Sign-off's clock-pin check passes.
- The flow reaches detailed routing with `scan_en` paths short of setup at SS; only the ECO stages close them
  (a designed `scan_en` tree is not in the flow, see `signoff/pending`).
- The mutant check passes its bars (28 of 30, and 19 of 20 in control logic); the survivors that remain cannot
  be seen at the ports, for the reasons given in `signoff/pending`.
- CI takes about 40 minutes, above its 20-minute aim (see Building).
- The views have not been read by a chip-top flow.
