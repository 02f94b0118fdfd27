r27: the slow signal nets split on the routed database, and sign-off passes
==========================================================================

RTL ``b6fe0fb`` (the freeze). ``r27`` is the build of ``r24``
(``runs/r24_clean_pass.rst``): the same scratch clone of ``main``, with
``make`` at eight threads throughout. Its stages up to detailed route were
built there at ``26bb6a8`` to ``9324081``. The clone was then brought to
``9e734c8`` and ``1225558``, and ``make signoff SIGNOFF_ARGS=--record`` ran
in it. Make ran again only from the patch stage on, since the content
stamps of the earlier stages (their scripts, settings, constraints and
input databases) had not changed: the commits after ``9324081`` change only
the patch stage's script and its ``LEAF_`` settings, notes and records.
This is not one ``make`` of the whole flow from an empty folder. A clean
checkout of ``1225558`` runs the same scripts on the same inputs, so it
should build this layout (``r24`` built ``r21``'s placement byte for byte),
but that was not rebuilt.

The miss
--------

``r24`` met every timing item and failed one target: signal slew, 439.7 ps
at SS (459.1 at FF) against 320 on the 32 loads of ``net6542``, one more
pin at 350.4 ps (``_007750_``), and five loads of ``net5110`` at 321.1 ps at
FF only. Read on ``r24``'s final database, those three nets' extracted slew
at SS was 2.5 to 2.6 times their placement estimate. Among the twelve
slowest nets of 12 loads or more the ratio ran from 1.5 to 2.6 and did not
follow the estimate (``r27/estimate_vs_extracted.txt``, with its script).
So the fix is made where the extracted slews are known, on the routed
database: the patch stage's signal split (``87575ae``, ``24ceb12``), with
its route switched on.

First try: only the changed nets routed again
---------------------------------------------

At ``820e212`` (``LEAF_SIGNAL_REROUTE = 1``, 14:37) the stage read 4 signal
nets over 280 ps at TT and split them (``r27/patch_first_try.txt``):

- ``net6542``: a copy of its ``BUFx5`` for the 32 loads 49.8 um away;
- ``net6690``: a copy of its ``BUFx5`` for 35 loads 38.4 um away;
- ``net5110``: a copy of its ``BUFx10`` for the further 50 of its 100 loads;
- ``_007750_``: a ``BUFx4`` in series, 22.1 um from the SRAM read-data
  register that drives it.

The four cells were legalized with the rest locked and 11 nets lost their
wires, together with the scan-enable net listed in ``7_patch_blocked.txt``
from the try on ``r24``. The router still walked the whole die: 2,928
violations after its first iteration (26 minutes, 35.6 GB), 2,731 after the
second (27 minutes), then ``DRT-1231`` in the third, a pin without access
point on another untouched scan net (``lane0_acc_carry_q[4]/SI``). A route
that lost 7% of its violations an iteration and stopped on a different pin
at each attempt was not converging, so its second attempt was stopped at
16:06.

``r27``: every wire taken off
-----------------------------

At ``9e734c8`` (``LEAF_ROUTE_ALL = 1``) the stage makes the same split and
then takes every wire off, so that the router starts from the global routes
as the route stage does (``r27/patch.txt``):

- the same four drivers, 11 nets changed, the wires of 100,851 more nets
  taken off;
- the router ended its iterations with 33,897, 5,139, 3,310, 129, 5, 1, 1
  and 0 violations in 1 h 52 min, peak 36.6 GB (``r24``'s route stage:
  34,187 after the first, 0 after the fifth, 2 h 40 min);
- extracted at TT: setup +121.8 ps (+120.8 before), hold +16.9 ps (+15.3),
  port registers from -29.8 to +44.8 ps about the mean (-29.1 to +45.9),
  no register clock pin over 50 ps.

The ECO (``r27/eco.txt``) read +1.4 ps of setup and +23.1 ps of hold at SS
and +5.8 ps of hold at FF; it swapped one leaf buffer for port capture
skew, 6 drivers for slew (3 nets stayed over its 288 ps mark, with no faster
flavour) and 35 cells for hold, and ended at +7.6 ps of setup at SS and
+10.1 ps of hold at FF. The finish stage read +7.9 ps of setup and +23.1 ps
of hold at SS, +10.1 ps of hold at FF, with 100,013 cells
(15,084.0 um2).

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record`` at ``9e734c8`` (18:11)
read electrical 13 of 14 items passed: no pin failed, and the check failed
only because the pending row for the slew miss covered nothing. That run was
stopped, the row removed (``1225558``), and the target run again at 18:19.

``SIGNOFF PASS fjord_pimc: 27 passed`` (``r27/signoff_console.txt``); not
applicable: lock (not at hand in the clone), frozen, antenna, rebuilt,
levels, faults and record (figures written to ``runs/signoff.csv``):

- slack, 36 of 36: setup +5.6 ps at SS (``evt_valid`` into
  ``u_rls.phase[0]``), +125.8 ps at TT, +184.9 ps at FF (func); shift
  +542.8 ps at SS; hold +23.1, +17.1 and +9.3 ps at SS, TT and FF;
- clocks, 16 of 16: clock-pin slew 32.3 ps at TT (limit 60), none of
  16,564 pins over; port registers of ``core_clk`` within 45.5, 44.8 and
  44.1 ps of the mean at SS, TT and FF (limit 50);
- electrical, 13 of 13: worst slew 303.9 ps at SS
  (``u_cache.u_recall.u_chan_w.part_carry[26]/SE``), 275.3 ps at TT and
  276.7 ps at FF (limit 320); worst load 18.4 fF of 23.04 at FF;
- IR drop 0.538% of the supply on VSS and 0.440% on VDD; power 39.40 mW
  (TT, workload activity); routing 0 violations and 0 opens of 100,876
  signal nets; DRC, LVS, equivalence, crossings, both netlists' simulations
  (24 of 24), bench (16 of 16), coverage and mutants (86.7% and 80%, the
  same survivors as before) pass.

The project's reports, run by the same target on the same build:
``r27/project_reports.txt``.

Weaknesses seen in this run
---------------------------

- The fix costs a second detailed route of the whole block (1 h 52 min),
  because an incremental route of the changed nets did not converge here.
- The worst slew left, 303.9 ps at SS on a scan-enable pin, is 16 ps
  inside the limit; the patch stage judges at TT (275.3 ps there), so a net
  that is slow only at SS or FF by more than the stage's 12.5% margin would
  not be split.
- Setup at SS is +5.6 ps (``r24``: +9.0); hold at FF +9.3 ps, against the
  4 to 6 ps that a top's flat timing can take from a block's hold.
- The port registers of ``core_clk`` stand within 4.5 ps of sign-off's
  50 ps window at SS.
- That a clean checkout of ``1225558`` builds this layout is inferred from
  the stamps and from ``r24``'s repeat of ``r21``; it was not rebuilt.
