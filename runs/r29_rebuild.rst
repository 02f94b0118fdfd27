r29: the whole build of one commit from an empty checkout
=========================================================

``r29`` is a fresh clone of ``main`` at ``6b4963f`` in a scratch folder, built
by ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` from an empty build
folder, with ``THREADS`` at 12 and the make held by ``taskset`` to twelve of
the machine's 15 cores, from 14:31 on 29 December. It rebuilds ``r28``, whose
scratch clone and build folder were lost when the machine was replaced, from
committed files alone, and it is the first whole build of one commit of the
frozen RTL. Its stages up to detailed route have the same inputs as
``r28``'s; the patch, ECO and finish stages have those of ``r28``'s second
pass (``r28_new_rtl.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - ``r29``
     - ``r28``
   * - synthesis
     - 84,147 cells, 16,598 flops swapped to scan flops
     - 84,147 cells, 16,598 flops
   * - placement, ideal clocks (SS)
     - -107.6 ps, ``evt_valid`` into ``u_cache.u_recall.write_row[3]``
       (14:56)
     - -107.6 ps, the same path
   * - tree stage, after repair
     - setup -39.9 ps at SS (-527.8 ps in all), hold +21.6 / +12.4 ps at
       SS / FF, 96,640 cells, 14,692.5 um2 (15:30)
     - setup -39.9 ps, hold +21.6 / +12.4 ps, 96,640 cells
   * - port registers after the tree (SS)
     - -43.9 to +13.0 ps about the mean
     - -43.9 to +13.0 ps
   * - global route, repaired
     - setup -14.8 ps at SS (-35.3 ps in all), hold +20.5 / +12.5 ps,
       98,007 cells, 14,916.3 um2 (16:07)
     - the same figures
   * - port registers at global route (SS)
     - -51.9 (``u_regressor.entry_age[1][0]``) to +36.9 ps
     - -51.9 to +36.9 ps
   * - detailed route, iterations
     - 33,357, 4,940, 3,472, 191, 40, 2, 2, 0 violations; 3 h 45 min at a
       peak of 37.3 GB (to 19:50)
     - 33,357, 4,940, 3,472, 191, 40, 2, 0 as recorded; 3 h 48 min
   * - detailed route, extracted (flow constraints)
     - setup -28.3 ps at SS (-119.3 ps in all), hold +22.4 / +0.9 ps at SS /
       FF
     - the same figures
   * - port registers, routed (SS)
     - -41.2 (``cnt_reseed``) to +42.1 ps (``u_rls.save_with_update``)
     - the same

Patch stage, ECO and finish
---------------------------

The patch stage's report matches ``r28``'s second pass line for line
(``net4557`` listed at 297.8 ps and left; no port register more than 45 ps
before the mean), and so does the ECO's but for its run time: the same
clock buffers and cells to other flavours, ending at +5.5 ps of setup at SS
and +18.0 and +10.0 ps of hold at SS and FF, 98,007 cells, 14,916.3 um2. The
finish stage's report is ``r29/finish.txt`` (20:10).

Sign-off
--------

The sign-off run (20:15 to 20:45, ten checks at a time) read ``SIGNOFF PASS
fjord_pimc: 27 passed`` (``r29/signoff_console.txt``; the line of the lock
check, not applicable in a scratch clone, names a folder outside the
repository and is left out of the copy). Its recorded figures, now in
``signoff.csv``, equal those that ``r28``'s run printed, to every digit that
the console shows: setup +4.512 ps at SS, hold +6.501 ps at FF, 39.299 mW,
6.8485e+05 um of wire (684,851 in ``signoff.csv``).

The project's reports then all passed, with ``r28``'s figures
(``r29/project_reports.txt``): SLVT 0.54% of 98,007 cells, accumulate loops
+667.6 ps at SS, IR share 0.407%, 18 of 18 control outputs known after
reset, 13 chains flushed in 1,628 shift cycles, idle 1.744 mW against
19.493 mW at full load (8.94%). ``make signoff`` ended with status 0.

``make views`` then rebuilt the views from ``r29``'s database and ``make
check-views`` passed, as on ``r28``: the worst arc 3.9 ps from the block's
own path at SS and 5.0 ps at FF, the FF one at the check's tolerance.

CI ran beside it on the other three cores (``.ci/run`` on ``9db9ffb`` with an
empty ``HOME``): it passed in 2,466 s.
