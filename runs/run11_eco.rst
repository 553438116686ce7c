Run 11: the ECO stages on run 10's routed database
===================================================

Run 11 is run 10 carried on from its routed database (``8_route.odb``) through ECO stages that route. It ran
in the same clone as run 10 with ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record``, after
``git pull`` of each new commit: the stage keys are the content of each stage's inputs, so every stage up to
detailed routing kept run 10's result, which run 10 had built from a fresh clone into an empty ``build/``.
The make was started three times, when a commit changed a stage that had not yet run (run11, run11b,
run11c in the logs). The last commit of the flow is named in the README's table.

Why run 10's ECOs stopped
-------------------------

Every ECO of run 10 stopped with ``[ERROR DRT-1231] Pin u_orbit.u_engine.trim_t\[0\]\[30\]$_SDFFCE_PN0P_/SE
does not have access point``. Two sessions on run 10's routed database, with nothing else running, at ten
threads:

==============================================================  =============================================
Session                                                         Result
==============================================================  =============================================
``global_route -start_incremental``, ``-end_incremental`` and   DRT-1231 on the same pin, between 30% and 40%
``detailed_route``, nothing changed                             of the first pass
the same, with the wires of that pin's net (``net16985``, 56    the first pass ran through (9.4 min, 152
pins of a ``scan_en`` branch) taken off first                   violations left for the next passes); stopped
                                                                by hand after it
==============================================================  =============================================

So the stop lies in routing the database again, not in anything that an ECO changed, and a net's existing
wires at that pin are what the router cannot take up. The flow now does what the second session did: each
routing ECO step that stops with DRT-1231 writes the pins that the log names to ``eco_access_pins.txt`` and
runs again with their nets unrouted too, at most three times (``eco_attempts`` in ``flow/flow.mk``).

The ECO stages
--------------

Times are wall clock, peak memory GNU time's maximum resident set size, at ten threads.

=====================================  ==========  =======  ===================================================
Stage                                  Time        Peak     Result
=====================================  ==========  =======  ===================================================
eco: slew, capacitance and setup at    31.0 min    45.0 GB  repair_design: 14 slew misses, 15 buffers in 14
SS on ``8_route.spef``                                      nets (the four high-fanout nets among them);
                                                            repair_timing: 1 cell cloned; 2,459 nets routed
                                                            again, 0 violations, no DRT-1231
eco_delay: delay buffers at FF on      28.5 min    43.4 GB  75 BUFx2 in three rounds; 4,960 nets routed again,
``9_eco.spef``                                              0 violations
eco_setup: setup at SS on              FILL
``9_eco_delay.spef``
eco_hold: delay buffers at FF on       FILL
``9_eco_setup.spef``
=====================================  ==========  =======  ===================================================

The flow's reading at each step (its constraints hold every port's hold 20 ps harder than sign-off's, so
port paths read up to 20 ps worse here than in sign-off):

======================  ==========================================  ==========================================
After                   Setup at SS                                 Hold at FF (registers and macros)
======================  ==========================================  ==========================================
routing (run 10)        -11.0 ps, ``scan_en`` into scan enables     -12.8 ps, scan-chain paths into scan inputs
eco                     -9.8 ps, ``scan_en`` into scan enables of   -12.8 ps
                        ``u_orbit.u_engine.trim_f``, through a new
                        slew buffer whose wire repair had not seen
eco_delay               -8.7 ps, the same paths                     -3.6 ps, three address pins of
                                                                    ``u_eph_ram1`` and scan inputs
eco_setup               FILL                                        FILL
eco_hold                FILL                                        FILL
======================  ==========================================  ==========================================

Two faults of the flow showed on the way and were fixed before the stages ran again:

- The first hold ECO stopped on a timer assertion (``TableBlock<Edge>``, an index out of range) while it read
  each pin's setup slack with the hold paths still in use. The script now reads the hold endpoints' names
  first and each endpoint's setup slack once, before any buffer goes in; so read, the three rounds ran
  through on the same database.
- The slew buffers of the first ECO left setup worse on the paths they joined, since repair saw their wires
  only once they were routed. The second setup ECO (``flow/eco_setup.mk``) repairs setup on the routed and
  extracted result, and the second hold ECO (``flow/eco_hold.mk``) takes the hold endpoints that the first
  left: three address pins of ``u_eph_ram1`` fell under the margin only after the first round had buffered
  those of ``u_eph_ram0``, and a few scan inputs needed more than three buffers.

Sign-off
--------

FILL

Project checks
--------------

FILL

Release
-------

FILL
