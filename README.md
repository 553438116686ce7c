# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

![Placed layout, run 6](doc/layout_run6.png)

The design is **not signed off**. The RTL is frozen (commit b89d94e; see the specification's section "RTL
freeze"). The flow now runs from synthesis through clock trees, repair and global routing; detailed routing
stopped in run 8 on SRAM pins that lay off the routing tracks, which run 9 corrects. No whole sign-off run of a
routed design has been made yet. See the table below and `signoff/pending`.

## Targets and results

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup | 0 ps at sign-off | -27.7 ps at global route, every miss a `scan_en` path; +2.5 ps at placement | run 8 |
| clk_div2, clk_div4 setup | 0 ps | -19.1 ps, -25.8 ps at global route, all `scan_en` paths | run 8 |
| bb_clk outputs (720 ps outside of 1.81 ns) | 0 ps | +750 ps at global route | run 8 |
| clk_rf, clk_gnss setup | 0 ps | +1,854 ps, +2,478 ps at global route | run 8 |
| hold at FF | 0 ps | +2.3 ps after the tree, placed parasitics (4,372 hold buffers); not measured routed | run 8 |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC, `sdc` check passes | early sign-off of run 4 |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | early sign-off of run 4 |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain and core to divided clocks | 80 ps | clk_core 330 to 405 ps, clk_div2 340 to 413 ps, clk_div4 345 to 374 ps at the clock pins (placed parasitics, not the routed database) | run 8 |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | 405 ps and 413 ps (placed parasitics): clk_core over | run 8 |
| SLVT share of cells | at most 28% | 0.0% (64 of 141,760) at placement | run 8 |
| static IR drop per rail | 3% | not run | |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 | sign-off `bench`, `+test=workload` |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 12 (14 under back-pressure) | `tests/unit/dl_tracker/run.sh` |
| divider phase against the slot strobe | fixed, RTL and netlist | fixed on the RTL and on run 7's placed netlist | `scripts/divider_phase_check.sh` |
| starting utilization | 53% | 53.0% at the floorplan (die 225.72 x 188.46 um, core 223.56 x 186.30 um) | runs 7 to 9 |
| cells | about 50,000 (ceiling 100,000) | 108,422 at synthesis (run 2), 141,760 placed with scan, buffers and taps (run 8) | runs 2, 8 |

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
| `make cts_gates`, `cts`, `cts_repair`, `grt`, `route`, `eco`, `final` | the stages after placement: trees below the clock gates, register trees, repair (setup at SS, hold at FF, one corner a session), global route with repair, detailed route, ECO on extracted parasitics, fill, final database and GDS |
| `make gds` | the whole flow to `build/flow/final.gds` |
| `make signoff` | the flow to GDS, then `signoff run signoff/maloja_pce.toml` and the project's own checks (`make checks`) |
| `make checks` | clock insertion and skew, clock slew, SLVT share, four-state, divider phase and scan shift on the final database and netlist |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make ci` | what CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, `signoff run
signoff/maloja_pce.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the early sign-off of
the placed database and the floorplan check. The early sign-off fails on an unconstrained endpoint or a
constraint that matches nothing, the floorplan check on a macro out of its place or orientation, and the power
grid stage on an unconnected supply.

`make signoff` rebuilds to GDS and runs the whole sign-off and the project's own checks. On a clean machine it
takes several hours (synthesis about 27 minutes, detailed routing and the sign-off run the longest).

## Documents

- `doc/specification.rst`: units, clocking, resets, memories, crossings, floorplan and budgets
- `doc/interface.rst`: ports, registers, arithmetic and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the test or run that covers each

## What is not done

- A whole sign-off run of a routed design. Run 8 stopped in detailed routing; run 9 carries the correction.
- The `scan_en` distribution misses setup in functional mode by up to 28 ps at global route (run 8). Run 9
  replaces repair's buffer chain with a balanced tree on the clock layers.
- The clk_core tree's insertion delay is about 405 ps at SS against the 350 ps limit (run 8, placed
  parasitics): a port stage, a repair buffer on the port wire and six tree stages of about 37 ps.
- The sign-off `rtl` check failed on run 7's placed netlist: synthesis re-encodes the configuration state
  machine and maps the configuration buffer from a memory to unnamed flops, so 1,228 RTL registers have no
  partner and the registers that read them are reported different (see `runs/run8_routing.rst`).
- The mutant check passes its bars (28 of 30, and 18 of 20 in control logic). The survivors that remain cannot
  be seen at the ports, for the reasons given in `signoff/pending`.
- The flow takes about 27 minutes to synthesize with wrapped arithmetic operators and about 15 minutes to place
  on twelve threads, so CI runs for about an hour, above its 20-minute aim and within its 180-minute limit.
