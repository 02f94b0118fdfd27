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

The router ended its first iterations with 33,357 violations (56 minutes)
and 4,940 (69 minutes), at a peak of 36.7 GB.
