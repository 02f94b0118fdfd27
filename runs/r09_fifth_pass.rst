r09: fifth pass, the 12-coefficient design
==========================================

The fifth pass is the first on the design frozen at ``d10e95b`` with
``NUM_COEF`` at 12 (``runs/rtl_freeze.rst``). It ran in a fresh clone with an
empty build folder. Synthesis to placement ran at ``d10e95b``. The clone was
then brought to later commits that changed only the tree, global-route and
record files, and the content stamps kept every earlier stage: the tree stage
ran at ``8563217`` and the later stages at ``e77663c``. Two starts of the
global-route stage stopped on their first repair and were run again after a
fix (see Global route). Sign-off and the project's reports ran on the same
build once the back end was done, at ``COMMIT_SIGNOFF``.

Changes since ``r08``
---------------------

- The RTL at ``NUM_COEF`` 12 (``d10e95b``): 84,020 cells from synthesis
  against 88,031, and 16,564 flops in twelve core chains of about 1,370 and
  one fabric chain of 101.
- The outline at 54% of that netlist: core 229.122 x 152.280 um, die
  35,719.2 um2.
- The grid: VDD straps centred on the core on M7 and, for the top, on M8, one
  VDD and one VSS every 10.8 um on both layers.
- The tree stage splits leaf nets whose register pins are over 40 ps at SS,
  and the branch balance aims at the latest branch that has no buffer of its
  own instead of the mean.
- The global-route stage splits the leaf nets still over 50 ps at SS instead
  of putting a buffer in front of them, and holds the tree's buffers through
  its repairs.

Trials before the pass
----------------------

The tree stage was tried on a placement of the 12-coefficient netlist
(``NUM_COEF`` changed alone, before the RTL fixes), at four threads. The clock
figures are at SS on estimated wires after the branch balance, and the slow
pins are register clock pins over 50 ps at SS.

.. list-table::
   :header-rows: 1

   * - tree stage
     - worst branch off the target
     - latency spread
     - slow pins, estimate
     - slow pins, global route
     - hold buffers
   * - as in ``r08`` (clusters of 20 within 40 um)
     - 48.7 ps
     - 79.5 ps
     - 198
     - 395
     - 7,561
   * - clusters of 12 within 20 um
     - 52.4 ps
     - 107.0 ps
     - 172
     - 290
     - 7,730
   * - leaf nets split (three rounds, 115 nets)
     - 47.8 ps
     - 90.7 ps
     - 14
     - not run
     - not run
   * - split and the raised branch target
     - 17.4 ps
     - 58.6 ps
     - not run
     - not run
     - 9,755

Smaller clusters did not help: the slow leaves are nets whose registers are
spread 50 to 110 um (``u_rls.u_wsum_re``, the SRAM read-data registers, the
output delay stages), not crowded ones. The split removes nearly all slow
pins on the estimate. The balance with the mean as its target left the SRAM
read- and write-data gates up to 48.5 ps late, because they sit behind
buffers that they share with other branches and can only be matched by
delaying the others. Raising the target to them took the worst branch to
17.4 ps, for about 600 delay buffers. The SRAM clock pins then move later
with everything else (from 30 to 9 ps early to 2 to 25 ps late), and hold
repair added about 2,200 more buffers, most of them probably in front of the
SRAM data inputs, which need 50 ps of hold. That was not counted.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - worst setup, SS (ps)
     - worst hold, FF (ps)
     - clock branches, SS
     - cells
   * - synthesis
     -
     -
     -
     -
     - 84,020
   * - placement (ideal clocks)
     - 10 min
     - -49.0
     - (SS) +19.2
     -
     - 88,657 with 5,284 taps
   * - clock tree and repair
     - 9 min
     - +8.5
     - +13.2
     - worst 14.9 ps off the target after the balance
     - 95,190
   * - global route, before repair
     - 7 min
     - -101.9
     - -80.4
     - worst 74.2 ps off
     - 95,190
   * - leaf nets split on the global routes
     - 4 min
     -
     -
     - worst 44.7 ps off, 7 nets split
     -
   * - global route, repaired
     - 18 min
     - +10.1
     - -6.4
     - worst 44.7 ps off
     - 97,123

Global route
------------

The first two starts of the global-route stage stopped at its first repair.
The clock split edits the database directly, and the estimator then refused
``repair_design``::

   [ERROR EST-0104] inconsistent parasitics state

A global-route estimate leaves the estimator's list of changed nets as it is,
and a placement estimate empties it, so the stage now makes one before the
other (``4f260e0``). The second start then stopped on the hold of the tree::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_basis.u_band_b_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net8118

The clock gates' enable and test inputs are data nets, so only the tree's
buffers are held now (``e77663c``), 2,433 of them. The third start ran
through.

On the global routes the branches spread from 14.9 ps off the target after
the tree stage to 74.2 ps, and the seven leaf nets split there brought the
worst back to 44.7 ps (``r08``: 61.2, then 91.2 ps after its 40 buffers in
series). The port registers lay from -50.3 to +26.4 ps about the mean at SS
(limit 50 ps), the earliest ``u_cache.u_recall.select_lo[3]``.

Hold cells
----------

``make hold-cells`` on the tree stage's database::

   hold-cells PASS: 9390 hold buffers: 2768 on scan hops, 5153 on functional paths, 1465 on both, 4 on the scan enable

Functional paths carry most of them, and 3,445 of ``r08``'s 3,542 buffered
scan hops were under 10 um within one gated branch, so ordering the chains by
branch would remove few. The chains were left as they are.

Detailed route and sign-off
---------------------------

Detailed routing was running when this record was written: 32,332
violations after the first iteration and 11 after the sixth. The ECO, the
sign-off run, the project's reports and the views follow in the same clone.
