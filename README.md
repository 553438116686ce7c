# Maloja-PCE

Maloja-PCE is the uplink timing-advance and Doppler pre-compensation engine of a satellite-direct NR terminal
modem. It takes four sample streams (two polarizations of two 200 MHz carriers) from L1, delays them by the
fractional timing advance, rotates them by the Doppler pre-compensation phase and hands them to the RF side,
which applies the whole-sample advance. On the downlink it derotates the four streams and measures timing and
frequency residuals with a correlator. An orbit propagator computes the advance and the frequency offsets once
per slot from a stored ephemeris and the GNSS fix. The block is `maloja_pce`, flat, in ASAP7, with ten SRAM
macros and its core clock at 1105.92 MHz.

![Final database of run 18 (the current sources): macros, cell density, the PLL keep-out, pins by edge and the clk_core trunk; drawn by `make picture`](doc/layout_run18.png)

The planned size is about 110,000 cells at synthesis, against the requirements' estimate of about 50,000. With
the correlator at its minimum of 16 taps, synthesis gave 108,422 cells (run 2). The first synthesis (run 1)
showed why the estimate was low. The datapaths are full width and bit-exact at one sample per cycle, every
QN-only ASAP7 flip-flop brings an inverter, and every held register brings an enable multiplexer. The counts
per unit and the outline that follows from them are in the specification's sections "Size" and "Floorplan".

The sign-off command passed on run 19's final database (`runs/run19_closing.rst`), the current sources (commit
146f784) laid out from an empty build folder with the clock-tree slew steps of commits fb14a6a and e491a85:
`signoff run signoff/maloja_pce.toml --record` at commit ea4b3ed ended in `SIGNOFF PASS maloja_pce: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (setup +29.26 ps at SS, hold +0.82
ps at FF), and renewed `runs/signoff.csv`. The project's checks pass on it: `make check-clock-slew` at SS, TT
and FF in both modes (worst 58.8 ps at SS, 49.6 ps at TT, 47.5 ps at FF, limit 60), and the clock-tree,
SLVT-share, four-state, divider, scan-shift and latency checks. The `--release` run has not been made, so the
design is not yet released. Run 18's final database, the same sources without those steps, passed the
sign-off too but broke the 60 ps clock-path slew limit on 5 tree pins (see Known issues).

The sources carry the loop-hold change (commit f3bc4df), five mends at the ports (commit 4d7f519) and two in
the downlink tracker (commits b15319f and 146f784): each carrier keeps one waiting uplink word, so a slot start takes the
newest strobe's word; a manual strobe advances `T_NEXT`; the WORD readback changes only when a computation
completes; a carrier pairs the tracker windows of one slot; a manual strobe takes the MANUAL words held at it;
and the slot count travels with each downlink beat, so that a carrier pairs the windows that beats read after
the same strobe close, while a window still waiting for its partner at the second strobe after its own is
dropped (commit 146f784). Runs 14 and 15 did not reach their ends before the machine was replaced
(`runs/run14_closing.rst`, `runs/run15_rtl_mend.rst`).

Release 1.3 is the final database of run 13 and still the latest release. It was made from the sources before
the loop-hold change and the mends (commit f7ca63b), so it is not the design that these sources describe. The
sign-off command passed on it (SIGNOFF PASS with 27 checks passed, `make signoff` in run 12's fresh clone,
`build/` on an empty cache folder): setup +5.0 ps at SS, hold +2.15 ps at FF, and data slew, LVS, DRC, routing,
IR drop, clocks, rtl, bench, coverage and mutants passed. One project check failed there, the clock-tree slew
check (`make check-clock-slew`), on 3 pins at SS (60.8 ps against 60). Its stages up to detailed routing are
run 12's (flow commit b513864), carried through the ECO stages again at 872b688 and 6998ae3 (`runs/run13_eco.rst`).

Run 14 (`runs/run14_closing.rst`), the closing run planned for release 1.4 on those older sources, reached its
hold ECO stage before the machine was replaced, so it has no verdict: on its routed database no clock-tree pin
was over 60 ps at SS or FF (worst 58.9 ps), and setup at SS was -8.54 ps on the global routes before detailed
routing (run 12: -51.9 ps).

## Run 18 results

Figures of run 18's final database, from `make signoff THREADS=13 CHECKS_THREADS=2 SIGNOFF_FLAGS=--record` in
the run's clone at 411e6eb (`build/signoff/maloja_pce`, `build/checks`), and from the flow's reports where the
row says so. The sign-off ended in SIGNOFF PASS (28 passed), routing and goals included.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Run 18 | Check |
|---|---|---|---|
| setup and hold, every clock, both modes, every corner | 0 ps at sign-off | `slack` passes (42 of 42 items); the flow's own reading with sign-off's constraints: hold +1.61 ps at FF, 0 endpoints under 0 | sign-off `slack` |
| data slew and capacitance | 320 ps | `electrical` passes (13 of 13) | sign-off |
| skew within each domain | 80 ps | SS: clk_core 62.4, clk_div2 62.7, clk_div4 34.8, clk_rf 30.8 ps | `make check-clock-tree` passes |
| skew between exchanging registers | 80 ps | 55.9 ps at SS (clk_div2 to clk_core, the downlink FIFO read to the derotator) | `make check-clock-tree` |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | SS: clk_core up to 317.5 ps, clk_div2 333.1, clk_div4 324.7 | `make check-clock-tree` |
| clock-tree slew, every tree pin | 60 ps | 5 of 20,452 pins over at SS and FF, worst 76.8 ps, at the twin buffers below the uplink's clk_div2 tree (see Known issues); run 19: none of 20,460 over at SS, TT and FF, worst 58.8 ps | `make check-clock-slew` (fails on run 18, passes on run 19) |
| SLVT share of cells | at most 28% | 0.83% | `make check-vt-share` |
| no control output unknown after reset | four-state simulation | 1,398 checks pass on the RTL and the final netlist | `make check-xprop` |
| divider phase | fixed | 3 core edges on the RTL and the final netlist | `make check-divider-phase` |
| the netlists, placement, LVS, DRC | sign-off | `size`, `structure`, `design`, `equiv`, `crossings`, `placement`, `lvs`, `drc` pass | sign-off |
| grid, power, parasitics, corners | sign-off | pass | sign-off |
| the bench on the RTL, coverage, mutants | sign-off | 17 of 17 (twelve runs); coverage and mutants pass | sign-off |
| the bench on the netlists | sign-off `gatesim` | 24 of 24 pass, the tracker's held-port and split-word cases among them | sign-off |
| the netlist against the RTL, SDC, clocks, IR drop | sign-off | `rtl`, `sdc`, `constrained`, `exceptions`, `clocks`, `ir`, `macros` pass | sign-off |
| detailed routing | 0 violations | 0, 617,586 um after the hold stage | router |
| utilization | | 57.5% of the core less the keep-out | `make check-vt-share` |

## Targets and results of release 1.3

Figures are from run 13 (release 1.3, the sources before the loop-hold change and the mends), flow commits
b513864 to detailed routing and 6998ae3 after it, sign-off at f7ca63b (`build/signoff/maloja_pce`,
`build/checks`), unless the row names another run.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| setup, every clock, func and shift | 0 ps at sign-off | +5.0 ps (func SS), +90.0 ps (TT), +127.6 ps (FF); shift over +5 ns | run 13, sign-off |
| hold | 0 ps | +2.15 ps at FF, +7.1 ps at TT, +10.1 ps at SS, both modes | run 13, sign-off |
| setup uncertainty 3% of each period, hold 8 ps | in the SDC | in both modes' SDC | `constraints/` |
| I/O budgets (RF 1.83 of 4.07 ns, baseband 0.72 of 1.81 ns, GNSS 3.05 of 6.11 ns) | in the SDC | in the SDC against the mean clock arrival | `constraints/func.sdc` |
| 2:1 and 4:1 paths at their true edge relation, no multicycle path | none | no exception between clk_core, clk_div2 and clk_div4 | `constraints/func.sdc` |
| skew within each domain | 80 ps | SS: clk_core 56.1, clk_div2 66.5, clk_div4 34.4, clk_rf 49.4 ps; FF: all under 49 ps | run 13, `make check-clock-tree` |
| skew between clk_core and divided clocks at registers that exchange data | 80 ps | 56.1 ps (SS), 35.8 ps (FF) | run 13 |
| insertion delay, clk_core and divided clocks | 350 ps, 420 ps | SS: clk_core 318.6 ps, clk_div2 336.4 ps, clk_div4 332.7 ps; FF: 208.4, 215.0, 213.0 ps | run 13 |
| clock-pin slew | 60 ps at TT (sign-off) | 50.4 ps, sign-off `clocks` passes | run 13, sign-off |
| clock-tree slew, every tree pin | 60 ps at every corner (SDC) | 3 pins over at SS (60.8 ps, clk_rf leaf buffer inputs), none at FF (58.4 ps) | run 13, `make check-clock-slew` |
| data slew | 320 ps | 286.0 ps at SS, 283.4 ps at FF; sign-off `electrical` passes | run 13, sign-off |
| SLVT share of cells | at most 28% | 0.18% | run 13, `make check-vt-share` |
| static IR drop per rail | 3% | 0.36% (2.27 mV) at 62.9 mW on the workload | run 13, sign-off |
| DRC, LVS | clean | sign-off `drc` and `lvs` pass; router 0 violations | run 13, sign-off |
| the netlist against the RTL | proved | sign-off `rtl` passes (62 of 56,056 points on random cycles) | run 13, sign-off |
| throughput, uplink and downlink | 8 samples per 9 clk_core cycles | 8.0 and 8.0 on the current sources' RTL | `make bench` at 6594364 (sign-off `bench`, RTL only) |
| downlink latency, FIFO read to `bb_dl` | 16 clk_core cycles | 14 at most for beats read after the port last held a beat back (`bb_dl_tvalid` high, `bb_dl_tready` low) before their own offer, and 12 with the port never held. Up to 46 under back-pressure (beats read before a hold), which is not bounded | `make check-dl-latency` at a316fb9 (six tracker runs, Verilator 5.046) |
| divider phase against the slot strobe | fixed, RTL and netlist | 3 core edges, fixed on the RTL and the final netlist | run 13, `make check-divider-phase` |
| no control output unknown after reset | four-state simulation | passes on the RTL and on the final netlist (1,398 checks) | run 13, `make check-xprop` |
| outline, 1.2:1, fixed at RTL freeze | die area 42,535 to 42,545 um2 | 42,539.2 um2 (die 225.72 x 188.46 um, core 223.56 x 186.30 um) | run 13, sign-off `goals` |
| starting utilization | 53% | 52.8% of the core less the PLL keep-out (runs 10 and 12, floorplan); 55.5% placed and routed | run 13, sign-off |
| cells | about 110,000 at synthesis | 123,056 standard cells at synthesis of the current sources, 18,388 of them registers (sign-off `size` passes; Yosys's `build/flow/1_synth_stat.txt` gives 123,066, the same netlist with its 10 SRAM macros counted); release 1.3: 123,179 at synthesis, 141,617 placed with scan, buffers and taps | run 15, `signoff run --only design,size` on its synthesis; run 13, sign-off |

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
| `make bench` | the lock, the design description, the twelve testbench runs, mutants and coverage, through `signoff` |
| `make unit-tests` | the unit testbenches under `tests/unit` |
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | one flow stage each, rerun only when an input's content changes |
| `make cts_gates`, `cts`, `fanout`, `cts_repair`, `grt`, `route`, `eco`, `eco_hold`, `eco_open`, `final` | trees below the clock gates, register trees with the clock-path slew steps, the `scan_en` tree, repair (setup at SS, hold at FF, one corner a session), global route with repair (slew and setup at SS, hold at FF and setup again on the global routes), detailed route, the ECO stages on the routed database (setup at SS, routed again only where that changes something; the far loads of slow extracted wires and hold by buffers at FF, routed together; any net left without wires routed), fill, final database and GDS |
| `make gds` | the whole flow to `build/flow/final.gds` |
| `make views` | the hand-off views in `build/views` (see below) |
| `make signoff` | the flow to GDS, then `signoff run signoff/maloja_pce.toml` with the project's checks and the views beside it; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | clock insertion and skew (`build/checks/clock_tree.rpt`), clock slew (`build/checks/clock_slew.rpt`), SLVT share, four-state, divider phase (`build/checks/divider-rtl`, `divider-gates`) and scan shift on the final database and netlist, and the downlink latency on the RTL (`make check-dl-latency`, `build/checks/dl-latency`) |
| `make picture` | the layout picture of the final database |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | the globally placed design against the fixed outline, floorplan and scan targets |
| `make ci` | what CI runs |

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, then two legs side by side on
half the threads each. The first runs `signoff run signoff/maloja_pce.toml --only lock,design,bench,mutants,coverage`
and then the downlink latency check (`make check-dl-latency`), and the second runs the flow through global
placement. Both legs always run, and `make ci` fails if either fails. The early sign-off of that database and the
floorplan check follow. `.ci/run` with the latency check on the sources of f3bc4df took 61.0 minutes from a fresh clone with `CI_THREADS=4`,
while other builds shared the machine. The bench leg took 47.5 minutes (the mutants 47.1 of them, the latency
check 45 s at two threads) and the flow leg 54.5 (synthesis 40.3 of them), and the early sign-off and the
floorplan check 6.2. The latency check follows the bench because that leg ends first. CI is over its 20-minute
aim because of synthesis and, at two threads a leg, the mutants. Synthesis runs mostly on one thread (118% CPU),
because the wrapped arithmetic operators make Yosys map the whole flat design with `abc_new` in one call and
evaluate each operator's architectures (`portarcs`). That synthesis is the one `make signoff` runs, so CI keeps it.

`make signoff` rebuilds to GDS and runs the whole sign-off and the project's own checks. On this machine that
took five hours and twenty minutes in run 12: synthesis to placement 31 minutes, trees, repair and global
route 28, detailed routing 49.5 minutes at ten threads (43.2 GB at its peak), four ECO stages that each route
again, 36 to 39 minutes each with their extraction and reports, at 44 to 45 GB, so nothing else may run
beside them (the Makefile runs its stages one at a time), and the sign-off about an hour. In run 13 the ECO
stages took 31 to 38 minutes, and the last hold ECO 82.5 minutes, since its router stopped once on a pin
without access point and the stage routed again; fill, GDS and sign-off took an hour. In run 14 synthesis to
placement took 46 minutes (synthesis 36 of them, beside a CI run), the trees, the `scan_en` tree and repair
15, global route with repair on its routes 27, detailed routing 71.2 minutes at ten threads (42.6 GB) and the
first ECO stage 50.4 (44.7 GB). In run 15 synthesis took 41 minutes, floorplan to placement 17, the trees, the `scan_en` tree and
repair 23, global route with repair on its routes 71 (39 of them for hold repair at 13 ps), and detailed
routing 2 hours 4 minutes, 29 of them beside a second router of the same stage (`runs/run15_rtl_mend.rst`). In run 16 synthesis took 41
minutes, floorplan to placement 16, the trees, the `scan_en` tree and repair 21, global route with repair on
its routes 41 (11 of them for hold repair at 8 ps), detailed routing 1 hour 45 minutes at ten threads (43.2 GB),
and the first ECO stage 8.5 minutes, since it had nothing to route. The hold stage's first attempt stopped
after 58 minutes (`runs/run16_closing.rst`). In run 18 synthesis took 38 minutes, floorplan to placement 13,
the trees, the `scan_en` tree and repair 18, global route with repair on its routes 40, detailed routing 1 hour
50 minutes at ten threads (42.5 GB) and the first ECO stage 8; the hold stage's router routed every net again
(`runs/run18_closing.rst`). In run 19 synthesis took 25 minutes, floorplan to placement 9, the trees, the
`scan_en` tree and repair 12, global route with repair on its routes 27, detailed routing 53 minutes at ten
threads (43.0 GB), the first ECO stage 4.5, and the hold stage 59, its router routing every net again (45.3
GB) (`runs/run19_closing.rst`).

## Release

No release has been made from the current sources (see above). Release 1.4, planned on the sources before the
loop-hold change and the mends, was not made: its closing run, run 14, had not passed its hold ECO stage when
the machine was replaced (`runs/run14_closing.rst`).

Release 1.3 is the final database of run 13. It is not signed off: `make signoff` gave SIGNOFF PASS with 27
checks passed, but the project's clock-tree slew check fails (3 pins at SS, 60.8 ps). Its stages up to detailed routing are run 12's, built from a fresh clone
at flow commit b513864; the ECO stages ran at 872b688 and 6998ae3, and the sign-off at f7ca63b (later
commits change documents and the wording of pending rows only). `signoff run signoff/maloja_pce.toml --release` on the same database (run
13, `build/signoff-release`) ended in SIGNOFF PASS with 28 checks passed (`runs/run13_eco.rst`).

Release 1.2 was the final database of run 12 (SIGNOFF FAIL: hold at FF -0.63 ps, data slew at FF 331.1 ps).
Release 1.1 was the final database of run 11, run 10's routed database carried through the ECO stages in
run 10's clone (its `--release` run: SIGNOFF FAIL, 27 passed, failed slack). Release 1.0 was the final
database of run 10, without any ECO.

## Loop hold

`CONTROL` bit 2, `HOLD`, keeps the loop integrators and trims (the specification's loop rules). It was first
planned as an ECO on release 1.3's database, and is now in the sources with the rest of the design: its four
testbench runs (`loop_resets`, `loop_hold`, `loop_modes`, `loop_write`) are among the bench's twelve. The
patches in `eco/patches`, `eco/eco.mk` and `eco/signoff/maloja_pce_eco.toml` stay in the tree for release
1.3's sources only. They are outside the build and CI, and run at commit f95493b, where `make eco-src`,
`make eco-model-test` and `make eco-bench` apply them to a copy in `build/eco/src` and run the patched bench
(twelve runs passed there, 285 s at four jobs). The ECO on the released database was not made, because the
RTL changes since then need a new layout.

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

## Known issues

Items that break the kit's rules or the project's limits where the sign-off command does not show it, under
their item names, on the layout of commit 4497f54 (run 18's final database):

| Item | Run 18's final database | Limit |
|---|---|---|
| `maloja_pce:electrical:slew/func/SS` | 5 clock-tree pins over; worst `clkbuf_twin_19_clkbuf_4_13_0_u_uplink.clk_div2/A` 76.76 ps, `clkbuf_twin_17_clkbuf_4_15_0_u_uplink.clk_div2/A` 76.6 ps | 60 ps, the constraints' clock-path limit |
| `maloja_pce:electrical:slew/func/TT` | 5 pins over; worst 75.31 ps and 75.14 ps at the same pins | 60 ps |
| `maloja_pce:electrical:slew/func/FF` | 5 pins over; worst 77.88 ps and 77.69 ps at the same pins | 60 ps |
| `maloja_pce:electrical:slew/shift/SS` | 5 pins over; worst 76.76 ps and 76.6 ps at the same pins | 60 ps |
| two more `maloja_pce:electrical` items | not named in the report | |

The project's `make check-clock-slew` (SS and FF, both modes) fails on the same 5 pins of that database.
Run 19's final database, the current layout, has none of the 20,460 tree pins over 60 ps at SS, TT or FF in
either mode (`make check-clock-slew`, with `SLEW_CORNERS=TT` for TT): worst 58.8 ps at SS, at the input of
the buffer that the clk_core port drives. These items are therefore misses of run 18's layout only.

## What is open

- The current sources have no released layout: run 19's final database passed the sign-off (SIGNOFF PASS,
  28 passed) and the project's checks, but the `--release` run was not made (`runs/run19_closing.rst`).
- Run 19's two highest clock-tree slews at SS, 58.8 and 57.2 ps, are at the inputs of the buffers that the
  clk_core and clk_rf ports drive, on nets whose slew the constraints' driving cells set; the tree steps do
  not resize a port's own net.
- The hold stage's router stopped on DRT-1231 in runs 10, 13, 16 and 17. In run 18, pin access ran before it
  and found no cell pin without an access point, and the router then routed every net again (30,771
  violations after its first pass, as in detailed routing), which costs about as long as detailed routing.
  Run 16's hold-stage router, without that call, met 354 violations after its first pass, so the call is the
  likely cause; how it leads the router to route every net again was not looked into.
- Clock trees: run 18's skew trim took clk_core from 254.9 to 335.8 ps at SS on the trees as built to 254.9 to
  316.8 ps, and clk_div2 from 254.0 to 366.5 ps to 270.4 to 342.1 ps. The tree stage still puts the
  correlator's line gates and the configuration unit's clk_div2 gate three or four buffers deep, and the trim
  makes up for it. The 67.5 ps at the clk_rf root buffer's input (run 16) was not looked into.
- The mutant check passes its bars (28 of 30 and 19 of 20, `make bench` on the sources and bench of 4f364ac).
  Survivors 7 and 10 cannot be seen at the ports, by reasoning from the RTL that no proof backs, and survivor
  110 by a proof on a scratch miter that is not in the repository (`signoff/pending`).
- The tracker run's held-port case (a carrier's two streams reading their `tuser` beats four strobes apart) fails
  on the RTL before 146f784 and passes on it. The bench's record of the strobe after which each stream read
  its `tuser` beat is wrong for streams 0 to 2 after the split-word case, so the held-port case waits a strobe
  before it restarts the RF side. Both cases run with `CORR_TAPS` at 16 only, since the package fixes it.
- CI took 61.0 minutes on a shared machine at four threads, above its 20-minute aim, because of synthesis and
  the mutants (see Building).
- The integration notes still give figures of runs 9 and 13, that is of the older sources.
- The loop-hold ECO on release 1.3's database was not made; the change is in the sources instead (see Loop
  hold).
- The views have not been read by a chip-top flow.
