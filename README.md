# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

![Placed layout, run 6](doc/layout_run6.png)

The design is **not signed off**. The flow ends at placement, where every clock group meets its period at SS
(run 6). Clock tree, routing, GDS and the whole sign-off run are still to come. See the table below and
`signoff/pending`.

## Targets and results

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup, placed, after timing repair | WNS at most about -45 ps at placement, 0 at sign-off | +3.3 ps | run 6 |
| clk_div2, clk_div4 setup, placed | as above | +23.9 ps, +25.9 ps | run 6 |
| bb_clk outputs (720 ps outside of 1.81 ns), placed | 0 ps | +701.3 ps | run 6 |
| clk_rf, clk_gnss setup, placed | 0 ps | +1865 ps, +2491 ps | run 6 |
| hold at FF | 0 ps | not run (no clock tree yet) | |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC, `sdc` check passes | early sign-off of run 4 |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | early sign-off of run 4 |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain and core to divided clocks | 80 ps | not run (no clock tree yet) | |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | not run (no clock tree yet) | |
| SLVT share of cells | at most 28% | 0.1% (99 of 141,883) | run 6 |
| static IR drop per rail | 3% | not run | |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 | sign-off `bench`, `+test=workload` |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 12 (14 under back-pressure) | `tests/unit/dl_tracker/run.sh` |
| divider phase against the slot strobe | fixed, RTL and netlist | fixed on the RTL; netlist not run | sign-off `bench`, `+test=divider` |
| starting utilization | 53% | 52.9% at the floorplan, 55.2% placed (die 225.7 x 188.5 um) | run 6 |
| cells | about 50,000 (ceiling 100,000) | 108,422 at synthesis (run 2), 141,883 placed with scan, buffers and taps (run 6) | runs 2, 6 |

Every figure names the run that made it. The records are in `runs/`, with one table in `runs/runs.rst`.

## Building

You need these installed tools: the `signoff` command (the project's sign-off, which judges the build and
builds nothing), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11 with pytest. `build/` may be a link to a
scratch folder.

| Command | Does |
|---|---|
| `make model-test` | the reference model's tests (pytest) |
| `make bench` | the lock, the design description, the eight testbench runs, mutants and coverage, through `signoff` |
| `make unit-tests` | the unit testbenches under `tests/unit` |
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | one flow stage each, rerun only when an input's content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make ci` | what CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, `signoff run
signoff/maloja_pce.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the early sign-off of
the placed database and the floorplan check. The early sign-off fails on an unconstrained endpoint or a
constraint that matches nothing, the floorplan check on a macro out of its place or orientation, and the power
grid stage on an unconnected supply.

`make signoff` is meant to rebuild to GDS and run the whole sign-off. The routing, GDS and ECO stages are not
written yet, so it stops after placement.

## Documents

- `doc/specification.rst`: units, clocking, resets, memories, crossings, floorplan and budgets
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the test or run that covers each

## What is not done

- Routing, GDS, the clock tree, hold repair and the whole sign-off run.
- The project's own clock-tree, clock-slew, netlist divider-phase and scan-shift scripts exist under
  `scripts/` and were seen to fail on their bad inputs in `tests/cases/`, but have not run on this design,
  which has no routed database yet.
- The mutant check passes its bars (28 of 30, and 18 of 20 in control logic). The survivors that remain cannot
  be seen at the ports, for the reasons given in `signoff/pending`.
- The flow takes about 27 minutes to synthesize with wrapped arithmetic operators and about 35 minutes to place
  on ten threads, so CI runs for over an hour, above its 20-minute aim and within its 180-minute limit.
