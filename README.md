# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

The planned size is about 110,000 cells at synthesis, against the requirements' estimate of about 50,000. With
the correlator at its minimum of 16 taps, synthesis gave 108,422 cells (run 2). The first synthesis (run 1)
showed why the estimate was low. The datapaths are full width and bit-exact at one sample per cycle, every
QN-only ASAP7 flip-flop brings an inverter, and every held register brings an enable multiplexer. The counts
per unit and the outline that follows from them are in the specification's sections "Size" and "Floorplan".

![Routed layout, run 9 (before the ECO stage)](doc/layout_run9.png)

The design is **not signed off**. The RTL is frozen (commit b89d94e; see the specification's section "RTL
freeze"). Run 9 took it through clock trees, repair, global and detailed routing (0 router violations) to a GDS,
and the whole sign-off ran on that routed database before its ECO stage (`build/signoff-run9pre`): SIGNOFF
FAIL with 24 checks passed (bench, gatesim, equivalence, crossings, routing, DRC, LVS, power, IR drop among
them) and rtl, slack, clocks, electrical and record failed. Setup meets in both modes at every corner; hold
misses by up to 14 ps at FF on 56 endpoints, which the ECO stage repairs (39 nets) but whose routing did not
finish in run 9; slew limits are missed on the test-mode net and on one clock leaf; the `rtl` proof is
incomplete. See the table below, `runs/run9_routed.rst` and `signoff/pending`.

## Targets and results

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| setup, every clock, func and shift | 0 ps at sign-off | +25.2 ps (func SS), +100.6 ps (func TT), +134.8 ps (func FF); shift over +5 ns | run 9, sign-off before ECO |
| hold at FF | 0 ps | -13.9 ps, 56 endpoints (FF); -7.1 ps, 6 endpoints (SS); worst from `scan_in[0]` | run 9, sign-off before ECO |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC | `constraints/` |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | `constraints/func.sdc` |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain | 80 ps | SS: clk_core 73.8, clk_div2 87.9, clk_div4 30.7, clk_rf 41.3 ps; FF: all under 55 ps | run 9, routed, `make check-clock-tree` |
| skew between clk_core and divided clocks at registers that exchange data | 80 ps | 54.9 ps (SS), 40.2 ps (FF) | run 9, routed |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | SS: clk_core 354.2 ps, clk_div2 369.7 ps, clk_div4 333.6 ps; FF: 219.3, 231.7, 206.2 ps | run 9, routed |
| SLVT share of cells | at most 28% | 0.26% (371 of 141,029) routed | run 9, `make checks` |
| static IR drop per rail | 3% | 0.70% (4.4 mV) at 63.7 mW on the workload | run 9, sign-off before ECO |
| DRC, LVS | clean | sign-off `drc` and `lvs` pass; router 0 violations | run 9, sign-off before ECO |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 | sign-off `bench`, `+test=workload` |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 12 (14 under back-pressure) | `tests/unit/dl_tracker/run.sh` |
| divider phase against the slot strobe | fixed, RTL and netlist | fixed on the RTL and on run 9's routed netlist | `scripts/divider_phase_check.sh` |
| no control output unknown after reset | four-state simulation | passes on run 9's routed netlist (1,398 checks) | `scripts/xprop_check.sh` |
| outline, 1.2:1, fixed at RTL freeze | die area 42,535 to 42,545 um2 | 42,539.2 um2 (die 225.72 x 188.46 um, core 223.56 x 186.30 um) | run 9, sign-off before ECO |
| starting utilization | 53% | 53.0% of the core less the PLL keep-out (17,950.6 um2 of cells after the scan swap, 3,651.6 um2 of macros) | run 9, floorplan |
| cells | about 110,000 at synthesis | 108,422 at synthesis with 16 correlator taps (run 2), 123,750 for the frozen RTL (run 9), 141,636 placed with scan, buffers and taps (run 9) | runs 2, 9 |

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

- The ECO stage on run 9's routed database: hold repair changed 39 nets, and its detailed routing was stopped by
  the kernel for memory while the sign-off ran beside it. The final database after the ECO, and a sign-off of
  it, are still to come.
- Slew: the `test_mode` net (clock-gate test enables and the `scan_out` gates) has no buffer tree, because the
  flow's timer holds `test_mode` constant and repair leaves it alone (653 ps against 320 ps at SS), and the
  `scan_out` gates drive their ports without a buffer.
- Clock trees at SS: clk_core insertion 354.2 ps against 350 ps, and skew within clk_div2 87.9 ps against 80 ps.
- The sign-off `rtl` check: synthesis re-encodes the configuration state machine and maps the configuration
  buffer from a memory to unnamed flops, so RTL registers are left without a partner (see
  `runs/run8_routing.rst`).
- The project's clock-slew script stops, because the SDC sets no `set_max_transition -clock_path`; sign-off's
  `clocks` check judges clock-pin slew instead.
- The mutant check passes its bars (28 of 30, and 18 of 20 in control logic). The survivors that remain cannot
  be seen at the ports, for the reasons given in `signoff/pending`.
- CI synthesizes and places, so it runs for about an hour, above its 20-minute aim and within its 180-minute
  limit. By the stage times of runs 8 and 9, `make signoff` takes about three and a half hours on this machine.
