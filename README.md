# FJORD-PIMC

FJORD-PIMC cancels passive intermodulation in one receive branch of a multiband
FDD radio unit. It forms third- and fifth-order intermodulation terms from the
band A and band B transmit references, estimates the PIM in the uplink with 16
complex coefficients on two multiply-accumulate lanes, and subtracts it, one
cleaned sample every 8 cycles. An RLS engine adapts the coefficients every
1,024 cycles, and a coefficient cache recalls a stored state within 272 cycles
of a carrier event. The block is hardened flat in ASAP7 as `fjord_pimc`, with
six SRAM macros, at 1.0 GHz on the core clock (SS, 0.63 V, 100 C) and 400 MHz
on the AHB-Lite fabric clock.

![Routed fjord_pimc, metal M2 to M7: M2 blue, M3 green, M4 red, M5 orange, M6 violet, M7 yellow. The six SRAM macros stand in a row on the south edge.](runs/layout_r08.png)

The picture is the routed layout of the fourth pass (`r08`), from the frozen
RTL of `487de2a` and the flow of `87fce84`.

**The design is not signed off.** The RTL is frozen at `487de2a`
(`runs/rtl_freeze.rst`). The fourth pass (`r08`, `runs/r08_fourth_pass.rst`)
is one `make signoff SIGNOFF_ARGS=--record` from a clean clone of `87fce84`:
every stage to GDS, the whole sign-off run in both modes, the project's
reports, then `make views`. Sign-off passed 24 checks; slack and clocks fail,
each with its figure in `signoff/pending` (electrical failed only on its
stale pending row, which is now removed). Hold is met at every corner.
Setup misses by 19.4 ps at SS on 3 endpoints, from 102 ps of routed clock
skew. The clock checks miss on port-register skew (83.3 ps against 50) and
on clock-pin slew at 10 pins (86.8 ps against 60 at TT). The block's IR drop
on VDD is 1.047% of the supply against its 1.0% share. The table's figures
come from that pass. Since `87fce84` the ECO also swaps the drivers of nets
over 288 ps of slew (`9f0032b`); run on the routed database of `r08` it
swapped two drivers and left every sign-off figure as it was. Earlier
passes: `r05`, `r06` and `r07` (`runs/runs.rst`).

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`) | sign-off `r08` | met |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_latency_cycles`) | sign-off `r08` | met |
| event to reseeded state | at most 280 cycles | 272 (`bench_reseed_cycles`) | sign-off `r08` | met |
| bit-exact against the model | every run | 15 of 15 bench items pass on RTL | sign-off `r08` | met |
| coverage | 90% of lines and branches | 98.8% lines, 97.5% branches (at the freeze) | sign-off `r08` passes | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% (at the freeze) | sign-off `r08` passes | met |
| netlist simulation | every run on both netlists | 22 of 22 items on the synthesis and final netlists | sign-off `r08` | met |
| setup at SS, OCV 5% | no negative slack | -19.4 ps (func, 3 endpoints, 29.8 ps in all) | sign-off `r08` | miss |
| hold at SS, TT, FF | no negative slack | +1.8 ps at FF, func and shift | sign-off `r08` | met |
| accumulate loops | close in one cycle at 1.0 GHz | +707.3 ps at SS, extracted | `make acc-loops` on `r08` | met |
| clock-pin slew | 60 ps at TT | 86.8 ps, 10 of 18,332 pins over | sign-off `r08` | miss |
| port-register skew | 50 ps at SS (sign-off) | 83.3 ps, 5 of 441 registers over | sign-off `r08` | miss |
| signal slew, capacitance, fanout | 320 ps and the kit's limits | none over | sign-off `r08` | met |
| SLVT share | at most 28% of cells | 0.61% of 99,279 | `make slvt-share` on `r08` | met |
| static IR drop | 3% per rail (block share 1.0%) | sign-off ir passes; the block's VDD drop is 1.047%, VSS 0.562%, fed at the M7/M8 crossings | sign-off `r08` and `make ir-share` | miss (share) |
| idle to full-load power | at most 15% | 6.76% (1.636 against 24.213 mW, extracted, clock tree included) | `make power-ratio` on `r08` | met |
| four-state reset | no control output unknown | 14 of 14 known | `make gate-reset` on `r08` | met |
| scan flush | every chain flushes | 9 of 9 chains | `make scan-flush` on `r08` | met |
| size | about 49,000 placed cells | 99,279 placed (locked limit 98,000) | `r08` | miss, pending |
| die area (goal since freeze) | at most 36,667 um2 | 36,667 um2 (fixed outline) | sign-off `r08` | met |
| routing | no violation, no open | 0 router violations, no open net | sign-off `r08` | met |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; no device extraction in ASAP7) | sign-off `r08` | met |
| equivalence, crossings | pass | pass | sign-off `r08` | met |

A flat block has no hierarchy, so timing across levels does not apply, and
sign-off reports `levels` as not applicable.

## Documents

- `doc/plan.rst`: the specification, with formats, timing rules, clocks,
  resets, floorplan and scan.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/units.rst`: the signals between units.
- `doc/verification.rst`: the reference model, the cases and the bench.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/flow.rst`: floorplan, grid, clock and closure notes.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed tools Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, KLayout, Python 3, the ORFS ASAP7 platform at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges
the design and is the project's sign-off: only `SIGNOFF PASS` is signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (see below) |
| `make bench` | `signoff run ... --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's self-tests |
| `make place` | synthesis, floorplan, grid, scan swap and placement |
| `make cts`, `groute`, `route`, `eco`, `finish` | clock trees; global route with clock-pin slew splits and repair; detailed route and extraction; the ECO round on the routed database; fill, netlist, SPEF and GDS |
| `make views` | GDS, LEF, Liberty (SS and FF, one corner a session), netlist, SPEF and SDC for the top |
| `make check-views` | reads the LEF, each Liberty and the netlist back as the top does and compares them with the block |
| `make signoff` | every stage from a clean build, the whole sign-off run, then the project's reports |
| `make slvt-share`, `acc-loops`, `ir-share` | SLVT share, the accumulate loops' slack at SS, the block's IR share |
| `make gate-reset`, `scan-flush`, `power-ratio` | four-state reset simulation of the netlist, a shift through every chain, idle against full-load power |
| `make hold-cells` | the hold buffers of a database, by scan hop and functional path |
| `make bench-sizes` | the bench at `NUM_COEF` 14 and 16, outside CI |

The project's reports cover the targets that the sign-off command does not
measure; each ends with a PASS or FAIL line and was seen to fail on a bad
input (`doc/flow.rst`, Project reports). `make clock-slew` is left out of `make
signoff` because the sign-off constraints set no clock-path slew limit; the
sign-off clocks check holds clock pins to 60 ps at TT. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

The back end takes about three and a half hours at eight threads (`r08`):
30 minutes to the clock tree, 32 minutes of global route and repair, and two
hours of detailed routing, whose router needs 37 GB, so only one routing run
fits on this machine at a time. A whole sign-off run takes about 23 minutes
at `-j 8`, and the project's reports about 15 more. CI does not run the back
end.

The test command is `make ci`; from an empty build it took about 22 minutes on 15 cores (run `r03`). It runs the model's self-tests, checks that the
cases regenerate byte for byte, runs `signoff run signoff/fjord_pimc.toml --only
lock,design,bench,coverage,mutants`, builds through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean clone builds from nothing.
