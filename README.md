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

![Routed fjord_pimc, metal M2 to M7, from the flow's layout-image target.](runs/layout_r27.png)

The picture is the routed layout of `r27`; `runs/layout_r24.png`,
`runs/layout_r21.png` and `runs/layout_r09.png` are earlier passes', and
`runs/placement.png` shows the fifth pass's placement by unit.

**The RTL at `HEAD` is not signed off yet.** The RTL is frozen at `aeccb24`
with `NUM_COEF` at 12 (`runs/rtl_freeze.rst`). That commit mends four faults
of the previous freeze, `b6fe0fb`, that showed at the ports: a second hit
just after a recall's `evt_done` cut the narrowing of the recalled set short,
a transfer caught by a fabric reset behind another one launched with the bus
values driven after the reset, a `COEF` read just after a blend step's swap
returned an older set at 14 and 16 coefficients, and a save command meeting
an event in one cycle gave an outcome that fits neither order. Each has a
bench run that fails on `b6fe0fb` and passes on `aeccb24` (`recall_rehit`,
`reset_fabric_bus`, `ramp_read`, `save_event`). Bench, coverage and mutants
pass on `0e6ee65`, which adds them.

The new RTL is being laid out from an empty checkout as `r28` (twelve
threads). Synthesis gave 84,147 cells, and global route ended at -14.8 ps of
setup at SS (flow constraints, global-route parasitics) with the uplink port
registers of one leaf up to 51.9 ps early of the mean, so the patch stage
now gives such registers delay buffers on the routed database
(`flow/port_window.tcl`). Until `r28` signs off, the layout figures in the
table are those of `r27`, the signed-off layout of `b6fe0fb`
(`runs/r27_patch.rst`): `SIGNOFF PASS` with 27 checks passed and every
project report passing. Release 1.0 (`runs/release.rst`, commit `624687d`)
hands over `r27`'s views, which do not carry the four mends.

Open: `r28` is not finished; the four new runs stand as an extra bench,
which the sign-off's coverage and mutant checks run, but its bench check,
its netlist simulations and a release run do not; the SRAM views are
typical-only with a 10% derate and assumed power, so figures through them
are estimates; the block has about twice the requirements' estimated cell
count (the specification's size section).

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`, passes with a real estimate only) | the same run at `0e6ee65` | met |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_latency_cycles`) | the same run at `0e6ee65` | met |
| event to reseeded state | at most 280 cycles | 160 (`bench_reseed_cycles`) | the same run at `0e6ee65` | met |
| bit-exact against the model | every run | 16 of 16 bench items pass on RTL, and the four runs of the extra bench | `signoff run --only lock,design,bench,coverage,mutants` at `0e6ee65` | met |
| coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | the same run at `0e6ee65` | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 80% | the same run at `0e6ee65` | met |
| netlist simulation | every run on both netlists | 24 of 24 items on the synthesis and final netlists | sign-off `r27` | met |
| setup at SS, OCV 5% | no negative slack | +5.6 ps at SS (func), +125.8 ps at TT, +184.9 ps at FF; shift +542.8 ps at SS (`r24`: +9.0 ps at SS) | sign-off `r27` | met |
| hold at SS, TT, FF | no negative slack | +23.1 ps at SS, +17.1 ps at TT, +9.3 ps at FF (func and shift) | sign-off `r27` | met |
| accumulate loops | close in one cycle at 1.0 GHz | +689.3 ps at SS, extracted | `make acc-loops` on `r27` | met |
| clock-pin slew | 60 ps at TT | 32.3 ps, none of 16,564 register clock pins over (`r09`: 131.6 ps, 36 over) | sign-off `r27` | met |
| port-register skew | 50 ps (sign-off) | 45.5 ps at SS, 44.8 ps at TT, 44.1 ps at FF | sign-off `r27` | met |
| signal slew, capacitance, fanout | 320 ps and the kit's limits | slew 303.9 ps at SS, 275.3 at TT, 276.7 at FF, none over (`r24`: 439.7 ps at SS on `net6542`); load 18.4 fF of 23.04 at FF; no fanout limit set | sign-off `r27` | met |
| SLVT share | at most 28% of cells | 0.56% of 100,013 | `make slvt-share` on `r27` | met |
| static IR drop | 3% per rail (block share 1.0%) | 0.538% of the supply on VSS, 0.440% on VDD, fed at the M7/M8 crossings | sign-off `r27` and `make ir-share` | met |
| idle to full-load power | at most 15% | 8.61% (1.688 against 19.593 mW, extracted, clock tree included) | `make power-ratio` on `r27` | met |
| four-state reset | no control output unknown | 18 of 18 known | `make gate-reset` on `r27` | met |
| scan flush | every chain flushes | 13 of 13 chains | `make scan-flush` on `r27` | met |
| scan chains | under 1,500 flops | 12 core chains of 1,369 to 1,373, one fabric chain of 101 | the committed placement (`r24`, which `r27` keeps), floorplan check | met |
| size | about 49,000 placed cells (an estimate) | 86,041 after the tree stage's balance, 100,013 routed (83,998 from synthesis, locked limit 98,000; sign-off counts 78,920 without buffers and ties) | `r24` (tree stage), `r27` (routed) | see the specification's size section |
| die area (goal since the freeze) | at most 35,720 um2 | 35,719.2 um2 (fixed outline) | sign-off `r27` | met |
| routing | no violation, no open | 0 router violations, 0 of 100,876 signal nets open | sign-off `r27` | met |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; no device extraction in ASAP7) | sign-off `r27` | met |
| equivalence, crossings | pass | pass | sign-off `r27` | met |
| views read back | LEF, Liberty and netlist agree with the block | within 2.2 ps at SS and 1.9 ps at FF (limit 5 ps) | `make views` and `make check-views` on `r27` | met |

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

The whole build takes about six hours at eight threads (`r24` and `r27`):
13 minutes to placement, 17 for the tree stage, 39 for global route and
repair, 2 hours 40 minutes of detailed routing, whose router needs 36 GB, so
that only one routing run fits on this machine at a time, then the patch
stage, which routes the block again after splitting slow signal nets (1 hour
56 minutes in `r27`), and about 10 minutes for the ECO and finish stages.
The sign-off run then took about 21 minutes at `-j 8`, and the project's
reports about 15 more. CI does not run the back end.

The test command is `make ci`; from an empty clone it took 2,410 s on 15 cores (CI on `0e6ee65`, beside the layout run `r28`, which held twelve threads; 895 s alone on `624687d`). It runs the model's self-tests, checks that the
cases regenerate byte for byte, runs `signoff run signoff/fjord_pimc.toml --only
lock,design,bench,coverage,mutants`, builds through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean clone builds from nothing.
