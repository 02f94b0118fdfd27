# FJORD-PIMC

FJORD-PIMC cancels passive intermodulation in one receive branch of a multiband
FDD radio unit. It forms third- and fifth-order intermodulation terms from the
band A and band B transmit references, estimates the PIM in the uplink with 12
complex coefficients on two multiply-accumulate lanes, and subtracts it, one
cleaned sample every 8 cycles. An RLS engine adapts the coefficients every
1,024 cycles, and a coefficient cache recalls a stored state within 160 cycles
of a carrier event. The block is hardened flat in ASAP7 as `fjord_pimc`, with
six SRAM macros, at 1.0 GHz on the core clock (SS, 0.63 V, 100 C) and 400 MHz
on the AHB-Lite fabric clock.

![Placed fjord_pimc, cells coloured by unit: RLS engine red, cache purple, coefficient bank olive, basis blue, regressor cyan, lanes green, output brown, registers and bridge orange, SRAM wrappers pink, macros dark grey.](runs/placement.png)

The picture is the placement of the fifth pass (`r09`), the first on the
12-coefficient design.

**The design is not signed off.** The RTL is frozen at `d10e95b`
with `NUM_COEF` at 12 (`runs/rtl_freeze.rst`), which came down from 16 because
the fourth pass (`r08`) placed 99,279 cells against the requirements' estimate
of about 49,000. The design places 83,373 cells at 12; the specification's
size section says where the difference from the estimate lies. The fifth pass
(`r09`, `runs/r09_fifth_pass.rst`) has reached detailed routing: no overflow
at global route, and on the global routes setup +10.1 ps at SS and hold
-6.4 ps at FF on one endpoint, with the clock branches within 44.7 ps of the
mean (91.2 ps in `r08`). Its sign-off run has not been made yet, so every
layout target below still reads from `r08`, the 16-coefficient design, and
none of them is claimed for the design at 12.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`, passes with a real estimate only) | freeze run, `e2cfbc9` | met |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_latency_cycles`) | freeze run, `e2cfbc9` | met |
| event to reseeded state | at most 280 cycles | 160 (`bench_reseed_cycles`) | freeze run, `e2cfbc9` | met |
| bit-exact against the model | every run | 15 of 15 bench items pass on RTL | freeze run, `e2cfbc9` | met |
| coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | freeze run, `e2cfbc9` | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 80% | freeze run, `e2cfbc9` | met |
| netlist simulation | every run on both netlists | 22 of 22 items (`r08`, 16 coefficients) | sign-off `r08` | not yet run at 12 |
| setup at SS, OCV 5% | no negative slack | `r08`: -19.4 ps; `r09` global route: +10.1 ps | sign-off `r08`, `r09` flow report | open |
| hold at SS, TT, FF | no negative slack | `r08`: +1.8 ps at FF; `r09` global route: -6.4 ps at FF | sign-off `r08`, `r09` flow report | open |
| accumulate loops | close in one cycle at 1.0 GHz | `r08`: +707.3 ps at SS, extracted | `make acc-loops` on `r08` | not yet run at 12 |
| clock-pin slew | 60 ps at TT | `r08`: 86.8 ps, 10 pins over | sign-off `r08` | open |
| port-register skew | 50 ps at SS (sign-off) | `r08`: 83.3 ps; `r09` global route: -50.3 to +26.4 ps at SS | sign-off `r08`, `r09` flow report | open |
| signal slew, capacitance, fanout | 320 ps and the kit's limits | `r08`: none over | sign-off `r08` | not yet run at 12 |
| SLVT share | at most 28% of cells | `r08`: 0.61% | `make slvt-share` on `r08` | not yet run at 12 |
| static IR drop | 3% per rail (block share 1.0%) | `r08`: VDD 1.047% on the old grid; the grid is now centred at half the M8 pitch | `make ir-share` on `r08` | open |
| idle to full-load power | at most 15% | `r08`: 6.76% | `make power-ratio` on `r08` | not yet run at 12 |
| four-state reset | no control output unknown | `r08`: 14 of 14 known | `make gate-reset` on `r08` | not yet run at 12 |
| scan flush | every chain flushes | `r08`: 9 of 9 chains | `make scan-flush` on `r08` | not yet run at 12 |
| scan chains | under 1,500 flops | 12 core chains of 1,371 and 1,372, one fabric chain of 101 | `r09` stitch report, CI floorplan check | met |
| size | about 49,000 placed cells (an estimate) | 83,373 placed at 12 (84,020 from synthesis, locked limit 98,000) | `r09` placement | see the specification's size section |
| die area (goal since the freeze) | at most 35,720 um2 | 35,719.2 um2 (fixed outline) | `r09` floorplan | met |
| routing, DRC, LVS, equivalence, crossings | clean | `r08`: all pass | sign-off `r08` | not yet run at 12 |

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
