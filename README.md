# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

![Final layout of run 11: macros, cell density, the PLL keep-out, pins by edge and the clk_core trunk](doc/layout_run11.png)

The planned size is about 110,000 cells at synthesis, against the requirements' estimate of about 50,000. With
the correlator at its minimum of 16 taps, synthesis gave 108,422 cells (run 2). The first synthesis (run 1)
showed why the estimate was low. The datapaths are full width and bit-exact at one sample per cycle, every
QN-only ASAP7 flip-flop brings an inverter, and every held register brings an enable multiplexer. The counts
per unit and the outline that follows from them are in the specification's sections "Size" and "Floorplan".

The design is **not signed off**, by a fraction of a picosecond: in the sign-off of run 11's final database,
hold at FF misses by 0.4 ps on two endpoints (a write-data input of one downlink FIFO SRAM, whose timing view
is typical-only, and one register), and the project's clock-tree slew check misses on 13 pins at SS. Setup is
met at every corner (+12.9 ps at SS), data slew is within its limit, and the sign-off ended in SIGNOFF FAIL
with 26 checks passed and only `slack` failed (the two hold endpoints); LVS, DRC, routing, IR drop, clocks,
rtl, bench, coverage and mutants pass.

Release 1.1 is the final database of run 11: run 10's routed database (run 10 was built by `make signoff`
from a fresh clone into an empty `build/`) carried through the ECO stages that run 10 could not route, in
the same clone, at commit 3357c97. Run 10's ECOs had all stopped with DRT-1231 on one pin
(`u_orbit.u_engine.trim_t[0][30]/SE`); routing the routed database again with nothing changed stops there
too, and routing that pin's net afresh passes it, so each ECO step now routes such nets again
(`runs/run11_eco.rst`). The ECO stages took the four high-fanout nets under the slew limit (15 buffers),
setup at SS to its target by one cloned buffer and resizing, and hold at FF by 87 delay buffers, and a last
stage routed 18 nets that the hold ECO had left without wires. Every item that stays open is in
`signoff/pending` with its figure and cause. Release 1.0 was run 10's database, not signed off.

## Targets and results

Figures are from run 11, commit 3357c97 (`build/signoff/maloja_pce`, `build/checks`), unless the row names
another run.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| setup, every clock, func and shift | 0 ps at sign-off | +12.9 ps (func SS), +81.5 ps (TT), +112.4 ps (FF); shift over +5 ns | run 11, sign-off |
| hold | 0 ps | -0.4 ps at FF on 2 endpoints (an SRAM write-data input, an estimate, and one register); +3.0 ps at TT, +9.0 ps at SS | run 11, sign-off |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC | `constraints/` |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | `constraints/func.sdc` |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain | 80 ps | SS: clk_core 64.8, clk_div2 56.4, clk_div4 37.1, clk_rf 35.6 ps; FF: all under 48 ps | run 11, `make check-clock-tree` |
| skew between clk_core and divided clocks at registers that exchange data | 80 ps | 45.2 ps (SS), 33.8 ps (FF) | run 11 |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | SS: clk_core 332.4 ps, clk_div2 318.3 ps, clk_div4 331.0 ps; FF: 216.1, 205.4, 216.2 ps | run 11 |
| clock-pin slew | 60 ps at TT (sign-off) | 48.1 ps, sign-off `clocks` passes | run 11, sign-off |
| clock-tree slew, every tree pin | 60 ps at every corner (SDC) | 13 pins over at SS (78.1 ps, clock pins of three large gates), 10 at FF | run 11, `make check-clock-slew` |
| data slew | 320 ps | within the limit at every corner, sign-off `electrical` passes | run 11, sign-off |
| SLVT share of cells | at most 28% | 0.24% (339 cells) | run 11, `make check-vt-share` |
| static IR drop per rail | 3% | 0.43% (2.7 mV) at 62.9 mW on the workload | run 11, sign-off |
| DRC, LVS | clean | sign-off `drc` and `lvs` pass; router 0 violations | run 11, sign-off |
| the netlist against the RTL | proved | sign-off `rtl` passes (62 of 56,056 points on random cycles) | run 11, sign-off |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 | run 11, sign-off `bench` |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 12 (14 under back-pressure) | `tests/unit/dl_tracker/run.sh` |
| divider phase against the slot strobe | fixed, RTL and netlist | 3 core edges, fixed on the RTL and the final netlist | run 11, `make check-divider-phase` |
| no control output unknown after reset | four-state simulation | passes on the RTL and on the final netlist (1,398 checks) | run 11, `make check-xprop` |
| outline, 1.2:1, fixed at RTL freeze | die area 42,535 to 42,545 um2 | 42,539.2 um2 (die 225.72 x 188.46 um, core 223.56 x 186.30 um) | run 11, sign-off `goals` |
| starting utilization | 53% | 52.8% of the core less the PLL keep-out (run 10, floorplan); 55.4% placed and routed | run 11, sign-off |
| cells | about 110,000 at synthesis | 123,179 at synthesis (sign-off `size` passes), 141,239 placed with scan, buffers and taps | run 11, sign-off |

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
| `make cts_gates`, `cts`, `cts_repair`, `grt`, `route`, `eco`, `eco_delay`, `eco_setup`, `eco_hold`, `final` | trees below the clock gates, register trees, repair (setup at SS, hold at FF, one corner a session), global route with repair, detailed route, the ECO stages on the routed database (slew and setup at SS; hold by delay buffers at FF; setup at SS by resizing only; hold by delay buffers again), fill, final database and GDS |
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
takes about five and a half hours of stages (runs 10 and 11): synthesis 22.5 minutes, detailed routing 47
minutes at ten threads (42.3 GB at its peak), five ECO stages that each route again, up to 31 minutes each
at 43 to 45 GB, so nothing else may run beside them (the Makefile runs its stages one at a time), and the
sign-off about an hour.

## Release

Release 1.1 is this commit's README and the final database of run 11, built at commit 3357c97 (the last
commit of the flow; later commits change documents and the clock reports' shared code, whose reports read
the same). It is not signed off, for the misses listed below. `signoff run signoff/maloja_pce.toml --release` on it
(run 11, `build/signoff-release`) ended in `SIGNOFF FAIL maloja_pce (not signed off): 27 passed; failed:
slack`, on the same two hold endpoints.

Release 1.0 was the final database of run 10, built from a fresh clone of commit 7232fc8, without any ECO and
not signed off; its `signoff run --release` was stopped by the end of the working session with no verdict.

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

- Hold at FF: -0.4 ps on two endpoints after three repairs (the flow's, and two hold ECO stages). The last
  ECO stages rerouted wires beside these paths after the last hold ECO had read them above its margin.
- Clock-tree slew against the constraints' 60 ps: 13 pins at SS, the clock pins of three large gates fed by
  long tap wires from the clk_core trunk, the `bb_clk` output buffer and a few leaf inputs. Sign-off's
  clock-pin check passes. Two tree changes were tried; the third needs the trees and routing built again.
- The hold ECO script creates its buffers' nets before the incremental global route starts, so nets whose
  buffers legalization does not move get no guides; the `eco_open` stage routes them and fails if any is
  left, but the script itself is not yet corrected, since that would change every ECO stage after routing.
- The flow reaches detailed routing with `scan_en` paths 11 ps short of setup at SS; only the ECO stages
  close them (a designed `scan_en` tree is not in the flow, see `signoff/pending`).
- The mutant check passes its bars (28 of 30, and 19 of 20 in control logic); the survivors that remain cannot
  be seen at the ports, for the reasons given in `signoff/pending`.
- CI takes about 40 minutes, above its 20-minute aim (see Building).
- The views have not been read by a chip-top flow.
