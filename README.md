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

![Routed fjord_pimc, metal M2 to M7, from the flow's layout-image target.](runs/layout_r28.png)

The picture is the routed layout of `r28`; `runs/layout_r27.png`, `runs/layout_r24.png`,
`runs/layout_r21.png` and `runs/layout_r09.png` are earlier passes', and
`runs/placement.png` shows the fifth pass's placement by unit.

The RTL is frozen at `aeccb24` with `NUM_COEF` at 12 (`runs/rtl_freeze.rst`).
That commit mends four faults of the previous freeze, `b6fe0fb`, that showed
at the ports: a second hit just after a recall's `evt_done` cut the
narrowing of the recalled set short, a transfer caught by a fabric reset
behind another one launched with the bus values driven after the reset, a
`COEF` read just after a blend step's swap returned an older set at 14 and
16 coefficients, and a save command meeting an event in one cycle gave an
outcome that fits neither order. Each has a bench run that fails on
`b6fe0fb` and passes on `aeccb24` (`recall_rehit`, `reset_fabric_bus`,
`ramp_read`, `save_event`). Bench, coverage and mutants pass on `0e6ee65`,
which adds them.

**The frozen RTL's layout, `r28`, signs off.** It was built from an empty
checkout at twelve threads through detailed route (`runs/r28_new_rtl.rst`);
the patch, ECO and finish stages then ran again at `6943ca0`, with the
committed settings, on that route. `make signoff SIGNOFF_ARGS=--record`
there reads `SIGNOFF PASS` with 27 checks passed
(`runs/r28/signoff_console.txt`; the lock is not at hand in that clone and
reads not applicable), and every project report passes
(`runs/r28/project_reports.txt`). `make views` rebuilt the views from that
database and `make check-views` read them back. The layout figures in the
table are `r28`'s. Release 1.0 (`runs/release.rst`, commit `624687d`)
handed over the views of `r27`, the layout of `b6fe0fb`, which do not carry
the four mends. Release 1.1 hands over the views of `r29`, below: the
release run on it (`signoff run ... --release` at `e034f37`, the lock and
recorded figures compared) reads `SIGNOFF PASS` with 29 checks passed.

The first pass of `r28` missed setup by 11.7 ps at SS on the `evt_valid`
paths into the recall unit. The ECO's port capture skew now slows the clock
buffers above such a register's leaf, not only the leaf (`5fe819a`), which
took those paths to +4.5 ps at sign-off without a new cell or wire.

The machine was replaced on 29 December, and `r28`'s scratch clone and
build folder were lost with it. `r29` (`runs/r29_rebuild.rst`), a whole
build of `6b4963f` from an empty checkout at twelve threads, rebuilt it from
committed files: every stage gave `r28`'s figures, and `make signoff
SIGNOFF_ARGS=--record` read `SIGNOFF PASS` with 27 checks passed and the same
recorded figures (`runs/r29/signoff_console.txt`, `runs/signoff.csv`), so
the `r28` figures in the table are `r29`'s as well.

The repairs of earlier layouts that `r28` does not need are general repairs
of the flow rather than patches of one layout, so they stay in the flow's
scripts, inside the build, and run at `HEAD`: the patch stage's signal split
and its route of the whole block, which made `r27`, now run only where a net
reaches 305 ps at TT (`f74c29f`; `r28`'s worst read 297.8 ps), and the patch
stage's leaf split (`LEAF_REROUTE`) and the ECO's rerouting repair
(`ECO_REROUTE`) are off by their settings. `runs/r27/estimate_vs_extracted.tcl`,
a read-only probe outside the build and CI, ran on `r24`'s final database at
`624687d`.

Open:

- the four new runs stand as an extra bench, since `design.json` takes twelve
  runs at most: the sign-off's coverage and mutant checks run them, but its
  bench check and its netlist simulations do not;
- hold at FF is +6.5 ps at sign-off (+10.0 ps in the flow), and flat timing
  at a top took 4 to 6 ps from a block's hold elsewhere; the worst view arc
  at FF differs from the block's path by 5.0 ps (`evt_done`), at the views
  check's tolerance;
- the SRAM views are typical-only with a 10% derate and assumed power, so
  figures through them are estimates, and the block has about twice the
  requirements' estimated cell count (the specification's size section).

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`, passes with a real estimate only) | sign-off `r28` | met |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_latency_cycles`) | sign-off `r28` | met |
| event to reseeded state | at most 280 cycles | 160 (`bench_reseed_cycles`) | sign-off `r28` | met |
| bit-exact against the model | every run | 16 of 16 bench items pass on RTL, and the four runs of the extra bench | sign-off `r28`; the extra bench in `signoff run --only lock,design,bench,coverage,mutants` at `0e6ee65` | met |
| coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | sign-off `r28` | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 80% | sign-off `r28` | met |
| netlist simulation | every run on both netlists | 24 of 24 items on the synthesis and final netlists | sign-off `r28` | met |
| setup at SS, OCV 5% | no negative slack | +4.5 ps at SS (func, `evt_valid` into `cnt_reseed`), +117.6 ps at TT, +183.0 ps at FF; shift +660.9 ps at SS (first pass of `r28`: -11.7 ps at SS) | sign-off `r28` | met |
| hold at SS, TT, FF | no negative slack | +17.1 ps at SS, +17.4 ps at TT, +6.5 ps at FF (func and shift) | sign-off `r28` | met |
| accumulate loops | close in one cycle at 1.0 GHz | +667.6 ps at SS, extracted | `make acc-loops` on `r28` | met |
| clock-pin slew | 60 ps at TT | 38.0 ps, none of 16,598 register clock pins over (`r09`: 131.6 ps, 36 over) | sign-off `r28` | met |
| port-register skew | 50 ps (sign-off) | 42.1 ps at SS, 35.4 ps at TT, 31.8 ps at FF | sign-off `r28` | met |
| signal slew, capacitance, fanout | 320 ps and the kit's limits | slew 294.9 ps at SS, 294.4 at TT, 304.4 at FF, none over (`r24`: 439.7 ps at SS on `net6542`); load 18.0 fF of 23.04 at FF; no fanout limit set | sign-off `r28` | met |
| SLVT share | at most 28% of cells | 0.54% of 98,007 | `make slvt-share` on `r28` | met |
| static IR drop | 3% per rail (block share 1.0%) | 0.407% of the supply on VDD, 0.393% on VSS, fed at the M7/M8 crossings | sign-off `r28` and `make ir-share` | met |
| idle to full-load power | at most 15% | 8.94% (1.744 against 19.493 mW, extracted, clock tree included) | `make power-ratio` on `r28` | met |
| four-state reset | no control output unknown | 18 of 18 known | `make gate-reset` on `r28` | met |
| scan flush | every chain flushes | 13 of 13 chains, 1,628 shift cycles | `make scan-flush` on `r28` | met |
| scan chains | under 1,500 flops | 12 core chains of 1,372, one fabric chain of 134 | `r28`'s scan stage (`runs/r28_new_rtl.rst`) | met |
| size | about 49,000 placed cells (an estimate) | 84,141 from synthesis, 96,640 after the tree stage, 98,007 routed (locked limit 98,000; sign-off counts 79,081 without buffers and ties) | sign-off `r28`, `runs/r28_new_rtl.rst` | see the specification's size section |
| die area (goal since the freeze) | at most 35,720 um2 | 35,719.2 um2 (fixed outline) | sign-off `r28` | met |
| routing | no violation, no open | 0 router violations, 0 of 98,870 signal nets open | sign-off `r28` | met |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; no device extraction in ASAP7) | sign-off `r28` | met |
| equivalence, crossings | pass | pass | sign-off `r28` | met |
| views read back | LEF, Liberty and netlist agree with the block | within 3.9 ps at SS and 5.0 ps at FF (limit 5 ps) | `make views` and `make check-views` on `r28` | met |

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
| `make cts`, `groute`, `route`, `patch`, `eco`, `finish` | clock trees; global route with clock-pin slew splits, later clocks for registers that input paths reach short of slack, clock-gate placement and enable launch, and repair; detailed route and extraction; on the routed database, slow clock leaves listed (their split is off by default), slow signal nets split and port registers early of their window given delay buffers, then the whole block routed again from the global routes; the ECO round of flavour swaps; fill, netlist, SPEF and GDS |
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

The whole build took about six hours and a quarter at twelve threads in
`r28`: 25 minutes to placement, 34 for the tree stage, an hour for global
route and repair, 3 hours 58 minutes for the detailed route, whose router
needs 37 GB, so that only one routing run fits on this machine at a time,
then about 20 minutes for the patch, ECO and finish stages. Where the patch
stage splits a slow signal net it routes the block again (1 hour 52 minutes
in `r27`, at eight threads). The sign-off run then took 32 minutes at `-j 10`,
and the project's reports about 20 more. CI does not run the back end.
Each make writes the stage stamps through files of its own, since two
makes at once in one build folder raced on a shared one in `r28`.

The test command is `make ci`; from an empty clone it took 2,466 s on three cores (CI on `9db9ffb`, held by `taskset` to three of the 15 cores beside the layout run `r29` on the other twelve; 895 s alone on all 15 at `624687d`). It runs the model's self-tests, checks that the
cases regenerate byte for byte, runs `signoff run signoff/fjord_pimc.toml --only
lock,design,bench,coverage,mutants`, builds through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean clone builds from nothing.
