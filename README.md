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

![Routed fjord_pimc, metal M2 to M7: M2 blue, M3 green, M4 red, M5 orange, M6 violet, M7 yellow. The six SRAM macros stand in a row on the south edge.](runs/layout_r05.png)

The picture is the routed layout of the first full pass (`r05`), from the
frozen RTL of `487de2a` and the flow of `0ede2d7`.

**The design is not signed off.** The RTL is frozen at `487de2a`
(`runs/rtl_freeze.rst`). The first full pass reached GDS and a whole sign-off
run, `SIGNOFF FAIL` with 20 checks passed and 9 failed (`runs/r05_first_full_pass.rst`).
The table gives the state of each target and the run that measured it. Every
miss stands in `signoff/pending`.

The fixes that `r05` called for are committed but have not yet been through a
whole run: bus ports in the netlist (`e9d53f1`), chains ending on resettable
flops (`e9d53f1`, `bbb951e`), `u_csnap` one track above `u_pmat` (`3d1a069`),
the ECO round with branch balance and clock-slew buffers (`e4314eb`), the
scan enable against one clock in shift mode (`b2b44de`), and synthesis that
keeps constant and duplicate flops for the rtl check (`77af85d`, about 1,300
more cells). A second pass from the flow of `3d1a069` routed with no violation,
but its clock branches spread 128 ps once routed, and setup read -256.1 ps at
SS and hold -120.9 ps at FF before the ECO round (`runs/r06_second_pass.rst`).
A third pass (`r07`, `runs/r07_third_pass.rst`) adds a global-route stage
that repairs on global-route parasitics, and an ECO of flavour swaps that keeps
the routed wires. It routed with no violation, and extracted it read setup
-21.1 ps at SS and hold -12.9 ps at FF; the ECO's flavour swaps took these to
+5.2 and -5.1 ps in the flow's own timing.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`) | sign-off `r05` | met |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_max_latency_cycles`) | sign-off `r05` | met |
| event to reseeded state | at most 280 cycles | 272 (`bench_max_reseed_cycles`) | sign-off `r05` | met |
| bit-exact against the model | every run | 11 of 11 runs pass on RTL | sign-off `r05` | met |
| coverage | 90% of lines and branches | 98.8% lines, 97.5% branches | sign-off `r05` | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | sign-off `r05` | met |
| netlist simulation | every run on both netlists | 22 of 22 on the netlists of `e9d53f1` (synthesis and clock tree); `r05` netlists refused for split ports | `signoff --only gatesim` | met before routing |
| setup at SS, OCV 5% | no negative slack | -201.9 ps (func), +600.9 ps (shift) | sign-off `r05` | miss |
| hold at SS, TT, FF | no negative slack | -34.5 ps (func, FF), -192.0 ps (shift, SS) | sign-off `r05` | miss |
| accumulate loops | close in one cycle at 1.0 GHz | +700.5 ps at SS, extracted | `make acc-loops` on `r05` | met |
| clock-pin slew | 60 ps at TT | 170.3 ps, 123 of 18,033 pins over | sign-off `r05` | miss |
| port-register skew | 5% of the period or 30 ps | 31.8 ps | sign-off `r05` | met |
| SLVT share | at most 28% of cells | 0.16% (151 of 95,158) | `make slvt-share` on `r05` | met |
| static IR drop | 3% per rail (block share 1.0%) | not measured: the check refused the split-port netlist | sign-off `r05` | open |
| idle to full-load power | at most 15% | 6.25% on an older clock-tree netlist with estimated wires | `make power-ratio` (development run) | open on the final layout |
| size | about 49,000 placed cells | 95,158 placed (locked limit 98,000) | sign-off `r05` | miss, pending |
| die area (goal since freeze) | at most 36,667 um2 | 36,667 um2 | sign-off `r05` | met |
| routing | no violation | 1 Metal Spacing at the `u_csnap` / `u_pmat` corner | sign-off `r05` | miss, fixed in `3d1a069` |
| DRC, LVS | clean | DRC 0 on 77 of 384 windows; LVS pass (no device extraction in ASAP7) | sign-off `r05` | met |
| equivalence, crossings | pass | pass | sign-off `r05` | met |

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
| `make cts`, `groute`, `route`, `eco`, `finish` | clock trees; global route with clock-pin slew buffers and repair; detailed route and extraction; the ECO round on the routed database; fill, netlist, SPEF and GDS |
| `make views` | GDS, LEF, Liberty (SS and FF, one corner a session), netlist, SPEF and SDC for the top |
| `make signoff` | every stage from a clean build, the whole sign-off run, then the project's reports |
| `make slvt-share`, `acc-loops`, `ir-share` | SLVT share, the accumulate loops' slack at SS, the block's IR share |
| `make gate-reset`, `scan-flush`, `power-ratio` | four-state reset simulation of the netlist, a shift through every chain, idle against full-load power |

The project's reports cover the targets that the sign-off command does not
measure; each ends with a PASS or FAIL line and was seen to fail on a bad
input (`doc/flow.rst`, Project reports). `make clock-slew` is left out of `make
signoff` because the sign-off constraints set no clock-path slew limit; the
sign-off clocks check holds clock pins to 60 ps at TT. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

The back end takes about three hours at eight threads, two of them in
detailed routing, and the router needs 36 GB, so only one routing run fits on
this machine at a time. CI does not run it.

The test command is `make ci`; from an empty build it took about 22 minutes on 15 cores (run `r03`). It runs the model's self-tests, checks that the
cases regenerate byte for byte, runs `signoff run signoff/fjord_pimc.toml --only
lock,design,bench,coverage,mutants`, builds through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean clone builds from nothing.
