r24: the committed flow from a clean clone
==========================================

RTL ``b6fe0fb`` (the freeze). ``r24`` is a fresh clone of ``main`` in a
scratch folder, built with ``make`` at eight threads throughout:

- synthesis, floorplan, grid, scan and placement at ``26bb6a8`` (07:28 to
  07:41); the placed database is byte for byte ``r21``'s, and ``1_synth.v``
  too;
- the tree stage at ``26bb6a8`` (07:54 to 08:11), which ended with
  ``r21``'s figures to the tenth of a picosecond (setup -8.5 ps at SS, hold
  +11.1 ps at FF, 98,245 cells), though ``r21`` ran it at four threads;
- global route at ``53aab7a`` (08:13 to 08:52), the first run of the
  clock-gate enable steps (``doc/flow.rst``, Global route);
- detailed route and extraction (08:53 to 11:33), then the patch stage, the
  ECO at ``9324081`` (its clock-gate step) and the finish stage;
- ``make signoff SIGNOFF_ARGS=--record``: the sign-off run in the clone,
  where the lock is not at hand (the lock check reads not applicable; the
  line that says so is left out of ``r24/signoff_console.txt``), then the
  project's reports.

Commits after ``9324081`` up to ``6e0f7e5`` change only notes, so the
layout is the one that a clean checkout of ``6e0f7e5`` builds; later ones
add the patch stage's signal split, off by default (below). CI (``.ci/run``
from an empty clone, empty ``HOME``) passed on ``6e0f7e5`` in 1,403 s and on
``adc8d8a`` in 1,288 s.

Global route
------------

``r24/groute.txt`` is the stage's report. Before repair five clock gates had
less than 20 ps on their enable check (``u_bank`` -22.2 ps, ``u_lane0``
-16.8, ``u_lane1`` -16.5, ``u_rls`` -16.4, ``u_output`` +5.7). All five were
placed at the median of their nets' pins; the RLS engine's gate moved from
y = 74.2 to 87.8 um, into the row of its clock driver, its loads and the
``OR4`` that drives its enable. Its loads came 9.5 ps earlier, which rounds
to no delay buffer. ``u_bank.select_term[2]`` was hung a stage higher, and
``core_rst``'s register was left, its outputs holding only 13.6 ps. After
repair:

- setup -7.7 ps at SS (``evt_valid`` into ``u_rls.norm_inject`` and
  ``u_rls.u_lane.prod_valid``), the RLS gate's enable at -5.8 ps, -24.0 ps
  in all; ``r22c``, on the same tree without the gate steps, had the gate
  at -15.2 ps and -20.6 ps in all;
- hold +21.4 ps at SS and +12.7 ps at FF; 100,009 cells, 15,083.4 um2.

The RLS engine's input paths lost what its registers gained in the move.
A trial on ``r21``'s tree that rounded the delay up wherever an enable was
still short (``r26``) ended global route at -17.3 ps (-248.9 ps in all), so
the count stays at the nearest step.

Detailed route and ECO
----------------------

The router ended its iterations with 23,349, 4,013, 2,983, 95 and 0
violations (``r21``: eight iterations, 33,662 after the first), in 2 h 40 min
with about 36 GB. Extracted, the routed block had +6.1 ps of setup at SS and
+5.6 ps of hold at FF (flow constraints), with the port registers from
-36.7 ps (``u_bank.select_term[2]``, the register hung higher at global
route) to +46.9 ps about the mean at SS.

The ECO (``r24/eco.txt``) read +1.9 ps of setup at SS on the patched
database, swapped one leaf buffer for port capture skew, 11 drivers for
slew and 25 cells for hold, and found no gate short of its margin at either
try. It ended at +7.9 ps of setup at SS, hold +22.9 and +10.0 ps at SS and
FF. Eight nets stayed over the ECO's 288 ps slew mark, whose drivers had no
faster flavour.

Sign-off
--------

``SIGNOFF FAIL`` with 25 checks passed (``r24/signoff_console.txt``):

- slack: all 36 timing items pass. Setup +9.0 ps at SS, +125.5 ps at TT,
  +183.8 ps at FF (func; shift +545.1 ps at SS); hold +22.9, +16.9 and
  +9.8 ps at SS, TT and FF. The check fails only because the pending row of
  ``r21``'s setup miss found nothing to cover, and the row is removed.
- clocks: clock-pin slew 33.2 ps at TT (limit 60); port registers 46.8,
  45.9 and 44.6 ps from the mean at SS, TT and FF (limit 50), the latest
  ``u_cache.u_recall.select_hi[2]`` and ``u_cache.u_divider.quotient[11]``.
- electrical (open under its pending row): slew over 320 ps on 33 pins at
  SS, 32 at TT and 37 at FF. 32 of them are the gate inputs of ``net6542``,
  which a ``BUFx5``, already SLVT, drives 40 to 53 um west (439.7 ps at SS,
  440.3 at TT, 459.1 at FF); one is ``hold13182/A`` (350.4 ps at SS) on a
  22 um net from an SRAM read-data register; five loads of ``net5110``, a
  ``BUFx10`` with 100 loads within 11 um, read 321.1 ps at FF only.
  Capacitance and port buffers pass.
- everything else passes: routing, DRC, LVS, IR drop (0.531% of the supply
  on VSS, 0.435% on VDD), power 39.41 mW (TT, workload activity), equivalence,
  crossings, both netlists' simulations (24 of 24), bench, coverage,
  mutants and the rest.

Global route had passed ``net6542`` within its 30% slew margin, and its
driver had no faster flavour for the ECO. Read on the final database with
the extracted parasitics at SS, the net carries 26.2 fF of wire and 16.5 to
23.3 fF of pins; the ``BUFx5``'s own output slew is 86.0 ps, so most of the
440 ps builds up along the wire to the far loads, and one of them, an
``OR2x2``, takes 220.9 ps on the worst path through it (which still meets
setup). Why global route estimated it so much better was not traced. The patch stage now splits such
nets on the routed database (``24ceb12``): each group of loads further than
20 um from its driver gets a copy of the driver (a buffer) or a ``BUFx4`` in
series, and a buffer whose loads all stand near it gives the further half
of them to a copy of itself. Only the changed nets are routed again. On
``r24``'s routed database that makes copies for ``net6542`` (32 loads),
``net6690`` (35) and ``net5110`` (50 of 100) and puts a buffer on
``_007750_``; that route did not finish (below).

The split, routed on ``r24``
----------------------------

``make patch eco`` at ``24ceb12`` on ``r24``'s routed database (12:24)
added the four drivers above and took the wires off 11 nets. The router's
first iteration still walked the whole die, as in ``r10``: it stood at 2,503
violations at 90% after 34 minutes and then stopped on ``DRT-1231``, a pin
without access point (``u_output.high_carry[1][12]/SE``) on the untouched
scan-enable net. The stage's second attempt, with that net's wires off too,
started at 13:10 and was stopped at 13:24 in its first iteration, since the
session could not wait for a route of two hours or more. The split is
therefore off (``LEAF_SIGNAL_REROUTE = 0``): the stage lists the slow nets
and changes nothing, so the committed flow should build ``r24``'s layout
(read from the scripts; not rebuilt). The slew miss stays open.

Weaknesses seen in this run
---------------------------

- The gate step that hangs a register higher does not look at the port
  registers' window: ``u_bank.select_term[2]`` is a port register and went
  to -36.7 ps about the mean after routing.
- The port registers stand within 3.2 ps of sign-off's 50 ps limit at SS.
- FF slews read higher than TT ones on the slow nets (459.1 against
  440.3 ps), while the patch stage judges at TT with a 12.5% margin.
