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

![Placed fjord_pimc, cells coloured by unit: RLS engine red, cache purple, bank olive, basis blue, regressor cyan, lanes green, output brown, registers orange, macros dark grey, unnamed logic light grey](runs/placement.png)

The picture is a placement made from the RTL of commit `b90c8c2`; no routed layout exists yet.

**The design is not signed off.** The table gives the state of each target and
the run that measured it. Every miss stands in `signoff/pending`.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`) | bench `workload`, `make ci` at `a40f539` | met on RTL |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_max_latency_cycles`) | bench, `a40f539` | met on RTL |
| event to reseeded state | at most 280 cycles | 272 (`bench_max_reseed_cycles`) | bench, `a40f539` | met on RTL |
| bit-exact against the model | every run | 11 of 11 runs pass | bench, `a40f539` | met on RTL |
| coverage | 90% lines and branches | 98.8% lines, 97.5% branches | `signoff --only coverage`, `a40f539` | met |
| mutants | 85% of 30, 70% of 20 in control | 83.3%, 85% | `signoff --only mutants`, `a40f539` | miss, pending |
| setup at SS with OCV | no negative slack | -12.9 ps placed, ideal clocks (func); +702 ps (shift) | `r03`, `a40f539` | open, no clock tree yet |
| hold at SS and FF | no negative slack | not run | | open |
| accumulate loops | close in one cycle at 1.0 GHz | +703.6 ps (lane 0), +707.0 ps (lane 1), placed | `r03`, `a40f539` | met at placement |
| SLVT share | at most 28% of cells | 1 of 86,059 cells at placement | `r03` (placement only) | open until routed |
| static IR drop | 3% per rail (block aim 1.0%) | not run | | open |
| idle to full-load power | at most 15% | not run | | open |
| size | about 49,000 placed cells | 85,566 synthesised | `r01` | miss, pending |
| routing, DRC, LVS, GDS | clean | not run | | open |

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
| `make finish` | clock trees, routing, fill and GDS |
| `make views` | GDS, LEF, Liberty (SS, FF), netlist, SPEF and SDC for the top |
| `make signoff` | every stage from a clean build, then the whole sign-off run |

The test command is `make ci`; from an empty build it took about 22 minutes on 15 cores (run `r03`). It runs the model's self-tests, checks that the
cases regenerate byte for byte, runs `signoff run signoff/fjord_pimc.toml --only
lock,design,bench,coverage,mutants`, builds through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean clone builds from nothing.
