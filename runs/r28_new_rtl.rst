r28: the RTL of the four mends, laid out from an empty checkout
===============================================================

RTL ``aeccb24`` (``rtl_freeze.rst``). ``r28`` is a fresh clone of ``main`` at
``aeccb24`` in a scratch folder, with ``THREADS`` at 12, built by ``make
finish`` from an empty build folder: synthesis from 16:15, placement, the
tree stage, global route, and detailed route from 18:14. The clone was
brought to ``fa127e4`` during the detailed route, which adds the patch
stage's port-register window (below) and changes no earlier stage's inputs.

Up to global route
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``r28``
     - ``r24`` (``b6fe0fb``, eight threads)
   * - synthesis
     - 84,147 cells, 16,598 flops, 12,186.9 um2 (54.1% of the fixed core)
     - 84,004 cells, 16,564 flops, 12,163.4 um2
   * - scan chains
     - 12 of 1,372 on ``core_clk``, one of 134 on ``ahb_hclk``
     - 12 of 1,369 to 1,373, one of 101
   * - placement, ideal clocks (SS)
     - -107.6 ps, ``evt_valid`` into ``u_cache.u_recall.write_row[3]``
     - -33.7 ps (``r17``, the same placement)
   * - tree stage, after repair
     - setup -39.9 ps at SS, hold +21.6 / +12.4 ps at SS / FF, 96,640 cells
     - setup -8.5 ps, hold +11.1 ps at FF, 98,245 cells
   * - port registers after the tree (SS)
     - -43.9 to +13.0 ps about the mean
     -
   * - global route, repaired
     - setup -14.8 ps at SS (-35.3 ps in all), hold +20.5 / +12.5 ps,
       98,007 cells, 14,916.3 um2
     - setup -7.7 ps, hold +21.4 / +12.7 ps, 100,009 cells
   * - port registers at global route (SS)
     - -51.9 (``u_regressor.entry_age[1][0]``) to +36.9 ps
     - -35.7 to +35.8 ps

The worst setup paths from placement on all start at ``evt_valid``, whose
valid gates the cache's commit in its own cycle and reaches the RLS engine's
abort. The global route stage clocked 44 registers that those paths reach
later by a delay buffer each (``r28/groute.txt``). Its repair left
-14.8 ps at SS with global-route parasitics, on ``write_row[3]``.

The uplink registers of one short leaf of ``core_clk``
(``u_regressor.entry_age[1][*]``, ``ul_gap``, ``cnt_stale[1]``,
``cnt_ul_drop``) stood early of the mean from the tree stage on, and
``entry_age[1][0]`` at global route passed sign-off's 50 ps window. No
step before routing moves a register that is only early, so the patch
stage gained ``flow/port_window.tcl`` (``fa127e4``), which gives such
registers delay buffers on the routed database. A slower flavour on the
leaf buffer, tried first with the ECO's swap rule on the global-route
database (placement estimates), moved them by 0 to -3.6 ps.

Detailed route
--------------

The route stage took 4 h 0 min, of which the router 3 h 48 min at a peak
of 36.7 GB: its iterations ended with 33,357 (56 minutes), 4,940 (69),
3,472 (48), 191 (24), 40, 2 and 0 violations. Twelve threads did not make
it faster than ``r24``'s eight (2 h 40 min, 23,349 after the first
iteration). Extracted, with the flow constraints (``r28/route.txt``):

- setup -28.3 ps at SS (-119.3 ps in all), hold +22.4 ps at SS and
  +0.9 ps at FF;
- port registers from -41.2 ps (``cnt_reseed``) to +42.1 ps
  (``u_rls.save_with_update``) about the mean at SS, and -31.7 to +31.8 ps
  at FF: inside the window, so the port-register step would add nothing
  here.

Patch stage and ECO, first pass
-------------------------------

The detailed route ended at 22:16. The patch stage's split and route of
the whole block (1 h 52 min on ``r27``) would have left no time for a
sign-off that night, so make ran the rest with ``LEAF_SIGNAL_REROUTE=0
LEAF_PORT_WINDOW=1000`` on its command line: the patch stage looked and
changed nothing.

- Patch stage: no register clock pin over 50 ps at TT, and one signal net
  over 280 ps at TT, ``net4557`` (13 pins, worst 297.8 ps). Port registers
  within -35.4 and +34.7 ps of the mean at TT.
- ECO (the stage of ``fa127e4``): setup -20.5 ps at SS before its swaps;
  seven leaf buffers to a slower flavour for the ``evt_valid`` paths
  (``write_row[3]`` from -20.5 to -12.2 ps), two cells for setup, one
  driver for slew and 142 cells for hold. It ended at -12.2 ps of setup at
  SS (three endpoints, -20.0 ps in all) and +18.0 and +10.0 ps of hold
  (the finish stage's report, ``r28/finish_first_pass.txt``).
- Sign-off (``signoff run ... --record``, ten checks at a time): every check
  passed but ``slack``, 35 of 36 items: setup -11.7 ps at SS on
  ``evt_valid`` into ``write_row[3]``, 3 of 33,912 endpoints, -18.3 ps in
  all. The project's reports all passed on that layout.

The miss and its mend
---------------------

The three endpoints, ``write_row[3]``, ``write_row[1]`` and
``write_row[2]`` of the recall unit, are clocked 24 ps before the mean at
SS, through a leaf skew buffer that the ECO had already taken to RVT, and
their data path from the port is SLVT from the input buffer on, 13
cells deep. Read on the ECO's database with its parasitics, one stage more
of RVT above the leaf gained 6 to 10 ps on ``write_row[3]`` (leaf driver
+8.4, the row buffer above it +8.1, the next ones up +10.1, +8.6, +9.0), and
an SLVT ``write_row[3]`` set up 3.4 ps sooner; the swap of the row buffer
took a scan path into ``write_row[1]`` from 10.0 to 6.6 ps of hold.
The ECO's port capture skew therefore now walks up to three buffers from a
register, with hold allowed to fall to 0 ps there since the hold swaps
follow, and its setup swaps include the capturing register (``5fe819a``).
The patch stage now splits and routes slow signal nets only where one
reaches 305 ps at TT (``f74c29f``), so the committed settings do what the
command line did for ``r28``.

Patch stage and ECO, second pass
--------------------------------

On 29 December the clone was brought to ``6943ca0`` and make ran again from
the patch stage, whose stamp had changed, with the committed settings
only. The detailed route and every earlier stage were not run again: their
stamps had not changed.

- Patch stage (``r28/patch.txt``): the same figures as the first pass,
  ``net4557`` listed and left (under 305 ps), no delay buffer for the port
  registers (none more than 45 ps before the mean).
- ECO (``r28/eco.txt``): the leaf skew buffer, the leaf driver and the row
  buffer above ``write_row[3]`` to RVT (-20.5, -12.2, -3.8, then +4.4 ps),
  four more leaves for ``cnt_reseed``, ``u_recall.count[0]``,
  ``u_divider.remainder[1]`` and ``u_recall.select_lo[1]``, three cells to
  SLVT for setup, one driver for slew and 145 cells for hold. The latest port
  register stands 40.1 ps after the mean at SS or FF. It ends at +5.5 ps of
  setup at SS and +18.0 and +10.0 ps of hold at SS and FF, with no cell
  added and no wire changed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` in the clone at
``6943ca0``, ten checks at a time, 32 minutes (``r28/signoff_console.txt``):
``SIGNOFF PASS fjord_pimc: 27 passed``, with lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (the lock is not at hand in a
scratch clone).

- Setup +4.5 ps at SS (func, ``evt_valid`` into ``cnt_reseed``), +117.6 ps
  at TT, +183.0 ps at FF; shift +660.9 ps at SS.
- Hold +17.1 ps at SS, +17.4 ps at TT, +6.5 ps at FF
  (``lane0_acc_sum_q[38]`` into ``u_output.high_sum[1][25]``).
- Port registers 42.1, 35.4 and 31.8 ps from the mean at SS, TT and FF;
  register clock pins at most 38.0 ps of slew at TT (16,598 pins).
- Signal slew at most 294.9, 294.4 and 304.4 ps at SS, TT and FF; load at
  most 18.0 fF at FF.
- IR drop 0.407% of the supply on VDD and 0.393% on VSS; power 39.3 mW.
- Routing: no violation, none of 98,870 signal nets open. Size: 79,081
  cells without buffers and ties (84,141 from synthesis).
- Mutants 86.7% and 80% (control), coverage 99.1% of lines and 97.8% of
  branches, 24 of 24 netlist simulations.

The project's reports all passed (``r28/project_reports.txt``): SLVT 0.54%
of 98,007 cells, accumulate loops +667.6 ps at SS, IR share 0.407%, 18 of
18 control outputs known after reset, 13 chains flushed in 1,628 shift
cycles, idle 1.744 mW against 19.493 mW at full load (8.94%).

``make views`` rebuilt the views from that database, and ``make
check-views`` passed: the worst arc 3.9 ps from the block's own path at SS
and 5.0 ps at FF, both on ``evt_done``'s clock-to-output, the FF one at the
check's tolerance. The layout picture is ``layout_r28.png``.

While the views were built, a sign-off make ran in the same build folder,
and the two raced on the stage stamps' temporary file: one of them took the
synthesis stamp for changed and started Yosys. That process was ended before
it replaced the netlist, and the stamps of synthesis and global route, whose
content was checked against their inputs, were given back their times. The
stamps are now written through a file of each make's own (``6b4963f``).

Weak points of this layout, as read:

- hold at FF is +6.5 ps at sign-off, against +10.0 ps in the flow's own
  extracted report, and flat timing at a top took 4 to 6 ps from a block's
  hold elsewhere;
- ``make check-views`` passes at FF with the worst arc exactly at its 5 ps
  tolerance;
- the port registers stand 42.1 ps from the mean at SS, of the 50 ps
  allowed;
- signal slew reaches 304.4 ps at FF, of the 320 ps allowed;
- the stages up to detailed route ran at ``aeccb24`` to ``fa127e4`` and the
  later ones at ``6943ca0``, so this is not one build of one commit.

The scratch clone, its build folder and the sign-off's ``signoff.csv`` were
lost when the machine was replaced on 29 December, before they were copied
into the repository; ``signoff.csv`` therefore still holds ``r27``'s
figures. The finish stage's report of the second pass was lost with them.
