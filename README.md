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

![Routed fjord_pimc, metal M2 to M7, from the flow's layout-image target.](runs/layout_r24.png)

The picture is the routed layout of `r24`; `runs/layout_r21.png` and
`runs/layout_r09.png` are earlier passes', and `runs/placement.png` shows the
fifth pass's placement by unit.

**The design is not signed off.** The RTL is frozen at `b6fe0fb` with
`NUM_COEF` at 12 (`runs/rtl_freeze.rst`). That commit changes one line of the
earlier freeze at `d10e95b`: a new bench run, `save_abort`, found that an
event aborting the RLS engine's own save read during its weight copy left the
weight rings misaligned for the next update, and they now realign during the
snoop as well. Bench, coverage and mutants pass on `b6fe0fb`.

`r24` (`runs/r24_clean_pass.rst`) is the committed flow run from a clean
clone with `make` at eight threads, its back end at `9324081` (later commits
change notes, records and the patch stage's rule, which is off by default;
CI passed on `6e0f7e5` and on `adc8d8a`). It routed with
no violation after five iterations and read `SIGNOFF FAIL` with 25 checks
passed. Every timing item is met: setup +9.0 ps at SS, hold +22.9, +16.9
and +9.8 ps at SS, TT and FF, clock-pin slew 33.2 ps at TT, port registers
within 46.8 ps of the mean. The slack check failed only on its stale pending
row, which is removed. One target misses: signal slew, 439.7 ps at SS
(459.1 at FF) against 320 on the 32 loads of one net whose `BUFx5`, already
SLVT, drives them 40 to 53 um away, with one other pin at 350.4 ps at SS and
five at 321.1 ps at FF. The patch stage can split such nets on the routed
database and route only the changed nets again (`24ceb12`), but on `r24`
that route walked the whole die and did not finish in the session, so it is
off and the miss stays open. The table's layout figures come from `r24` unless it
says otherwise; the function figures from `b6fe0fb`. `r24` ran the recorded
sign-off in its clone, where the lock is not at hand, so its lock check read
not applicable; the release run (`signoff run --release` on the same build
from the project's checkout, `runs/release.rst`) compared the lock and the
recorded figures and read `SIGNOFF FAIL` with 28 checks passed and only
electrical failed. The views are built from `r24` and read back
(`make check-views`), and exit criteria A and B are met; C is not, since
the block is not signed off, so there is no release 1.0.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 8 cycles a sample | 8 (`bench_cycles_per_sample`, passes with a real estimate only) | the same run at `b6fe0fb` | met |
| uplink to cleaned output | at most 25 cycles | 16 (`bench_latency_cycles`) | the same run at `b6fe0fb` | met |
| event to reseeded state | at most 280 cycles | 160 (`bench_reseed_cycles`) | the same run at `b6fe0fb` | met |
| bit-exact against the model | every run | 16 of 16 bench items pass on RTL (with `save_abort`) | `signoff run --only lock,design,bench,coverage,mutants` at `b6fe0fb` | met |
| coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | the same run at `b6fe0fb` | met |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 80% | the same run at `b6fe0fb` | met |
| netlist simulation | every run on both netlists | 24 of 24 items on the synthesis and final netlists | sign-off `r24` | met |
| setup at SS, OCV 5% | no negative slack | +9.0 ps at SS (func), +125.5 ps at TT, +183.8 ps at FF; shift +545.1 ps at SS (`r21`: -20.1 ps at SS) | sign-off `r24` | met |
| hold at SS, TT, FF | no negative slack | +22.9 ps at SS, +16.9 ps at TT, +9.8 ps at FF (func and shift) | sign-off `r24` | met |
| accumulate loops | close in one cycle at 1.0 GHz | +691.0 ps at SS, extracted | `make acc-loops` on `r24` | met |
| clock-pin slew | 60 ps at TT | 33.2 ps, none of 16,564 register clock pins over (`r09`: 131.6 ps, 36 over) | sign-off `r24` | met |
| port-register skew | 50 ps (sign-off) | 46.8 ps at SS, 45.9 ps at TT, 44.6 ps at FF | sign-off `r24` | met |
| signal slew, capacitance, fanout | 320 ps and the kit's limits | slew 439.7 ps at SS, 440.3 at TT, 459.1 at FF on the 32 loads of `net6542`; 33, 32 and 37 pins over in all; capacitance clean, no fanout limit set | sign-off `r24` | miss |
| SLVT share | at most 28% of cells | 0.57% of 100,009 | `make slvt-share` on `r24` | met |
| static IR drop | 3% per rail (block share 1.0%) | 0.531% of the supply on VSS, 0.435% on VDD, fed at the M7/M8 crossings | sign-off `r24` and `make ir-share` | met |
| idle to full-load power | at most 15% | 8.61% (1.688 against 19.598 mW, extracted, clock tree included) | `make power-ratio` on `r24` | met |
| four-state reset | no control output unknown | 18 of 18 known | `make gate-reset` on `r24` | met |
| scan flush | every chain flushes | 13 of 13 chains | `make scan-flush` on `r24` | met |
| scan chains | under 1,500 flops | 12 core chains of 1,369 to 1,373, one fabric chain of 101 | the committed placement (`r24`), floorplan check | met |
| size | about 49,000 placed cells (an estimate) | 86,041 after the tree stage's balance, 100,009 routed (83,998 from synthesis, locked limit 98,000; sign-off counts 78,920 without buffers and ties) | `r24` | see the specification's size section |
| die area (goal since the freeze) | at most 35,720 um2 | 35,719.2 um2 (fixed outline) | sign-off `r24` | met |
| routing | no violation, no open | 0 router violations, 0 of 100,872 signal nets open | sign-off `r24` | met |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; no device extraction in ASAP7) | sign-off `r24` | met |
| equivalence, crossings | pass | pass | sign-off `r24` | met |
| views read back | LEF, Liberty and netlist agree with the block | within 2.1 ps at SS and 1.9 ps at FF (limit 5 ps) | `make views` and `make check-views` on `r24` | met |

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
| `make cts`, `groute`, `route`, `patch`, `eco`, `finish` | clock trees; global route with clock-pin slew splits, later clocks for registers that input paths reach short of slack, clock-gate placement and enable launch, and repair; detailed route and extraction; slow clock leaves and slow signal nets listed on the routed database (their split and route are off by default); the ECO round of flavour swaps; fill, netlist, SPEF and GDS |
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

The whole build took about four hours at eight threads (`r24`):
13 minutes to placement, 17 for the tree stage, 39 for global route and
repair, 2 hours 40 minutes of detailed routing, whose router needs 36 GB, so
that only one routing run fits on this machine at a time, and 16 minutes for
the patch, ECO and finish stages. The sign-off run then took 29 minutes at
`-j 8`, and the project's reports about 15 more. CI does not run the back
end.

The test command is `make ci`; from an empty clone it took 1,288 s on 15 cores (CI on `adc8d8a`; later commits change only notes and records). It runs the model's self-tests, checks that the
cases regenerate byte for byte, runs `signoff run signoff/fjord_pimc.toml --only
lock,design,bench,coverage,mutants`, builds through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`).

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean clone builds from nothing.
