r09: fifth pass, the 12-coefficient design
==========================================

The fifth pass is the first on the design frozen at ``d10e95b`` with
``NUM_COEF`` at 12 (``runs/rtl_freeze.rst``). It ran in a fresh clone with an
empty build folder, at eight threads. Synthesis to placement ran at
``d10e95b``. The clone was then brought to later commits that changed only
the tree, global-route and record files, and the content stamps kept every
earlier stage: the tree stage ran at ``8563217`` and the later stages at
``e77663c``. Two starts of the global-route stage stopped on their first
repair and were run again after a fix (see Global route).
``make signoff SIGNOFF_ARGS=--record``, the project's reports, ``make views``
and ``make check-views`` then ran on the same build at ``007efef``, which
changed only records, and no stage was built again.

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

Detailed route and ECO
----------------------

Detailed routing took 2 h 28 min with extraction, at a peak of 36 GB. It
left 32,332 violations after the router's iteration 0, 4,441 after
iteration 1, 11 after iterations 6 and 7, and none after iteration 8::

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's report, now summed over the failing endpoints::

   routed, extracted (flow constraints, scan_en free, parasitics from 7_route.spef)
   SS: worst setup -2.7 ps, total -2.7 ps over 1 failing endpoints; worst hold 1.8 ps, total 0.0 ps over 0 failing endpoints
   FF: worst setup 156.9 ps, total 0.0 ps over 0 failing endpoints; worst hold -2.9 ps, total -6.2 ps over 3 failing endpoints
   after flavour swaps (flow constraints, scan_en free, parasitics from 7_route.spef)
   SS: worst setup 5.9 ps, total 0.0 ps over 0 failing endpoints; worst hold 1.8 ps, total 0.0 ps over 0 failing endpoints
   FF: worst setup 159.5 ps, total 0.0 ps over 0 failing endpoints; worst hold 2.2 ps, total 0.0 ps over 0 failing endpoints

It swapped one cell for setup, five drivers for slew and three cells for
hold. On the routed database the branches lay within 65.7 ps of the mean at
SS and the port registers from -48.6 to +30.4 ps.

Sign-off
--------

``SIGNOFF OPEN``: 25 checks pass, and slack and clocks fail on their pending
rows (``runs/r09/signoff_console.txt``)::

   OPEN  slack        34 of 36 items passed, 214 s
           fail hold/func/SS: -6.2e-05 ns (at least 0), scan_in[3] to u_csnap.wdata_q[3]$_DFF_P_/SI; 1 of 33763 endpoints miss
           fail hold/shift/SS: -6.2e-05 ns (at least 0), scan_in[3] to u_csnap.wdata_q[3]$_DFF_P_/SI; 1 of 33926 endpoints miss
   OPEN  clocks       14 of 16 items passed, 660 s
           fail slew/func/TT: 131.62 ps (at most 60), u_snap3.rdata[108]$_DFF_P_/CLK; 36 of 16564 pins over
           fail slew/shift/TT: 131.62 ps (at most 60), u_snap3.rdata[108]$_DFF_P_/CLK; 36 of 16564 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - ``r08`` (16 coefficients)
     - ``r09`` (12 coefficients)
   * - setup, SS
     - -19.4 ps, 3 endpoints
     - +3.8 ps
   * - hold, SS / TT / FF
     - met, +1.8 ps at FF
     - -0.06 ps on one port path / +6.0 / +2.2 ps
   * - port-register skew, SS (limit 50 ps)
     - 83.3 ps
     - 48.6 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 86.8 ps, 10 pins
     - 131.6 ps, 36 pins
   * - routed branch spread, SS
     - 108.8 ps
     - 65.7 ps
   * - static IR drop, block's share 1.0%
     - 1.047% (VDD)
     - 0.718%
   * - placed cells
     - 99,279
     - 97,123
   * - power, workload
     -
     - 39.0 mW (macros at the assumed figures)

The hold miss is 0.06 ps on the path from the port ``scan_in[3]`` to the
scan input of ``u_csnap.wdata_q[3]``, at SS in both modes. The ECO read its
worst hold at SS as +1.8 ps with the flow's constraints, under its 10 ps
margin, and did not swap a cell on this path; why (a refused swap, or the
flow's constraints on the scan ports) was not examined. A slower flavour on
that path should close it.

The slow clock pins are all SRAM read-data registers (``u_snap0``,
``u_snap1``, ``u_snap3``, ``u_csnap``) and three gates of the SRAM
wrappers. ``make clock-pins`` lists them with their drivers::

   clock pins over 60.0 ps at TT: 39 of 16733
      131.6 ps  u_snap3.rdata[108]$_DFF_P_/CLK  from clkbuf_4_4__f_u_snap3.rdata_clk (BUFx12_ASAP7_75t_L), fanout 3
      113.6 ps  u_snap1.rdata[47]$_DFF_P_/CLK  from clkbuf_4_2_0_u_snap1.rdata_clk (BUFx12_ASAP7_75t_L), fanout 3
      101.4 ps  u_snap0.u_rdata_gate.u_icg/CLK  from delaybuf_75_core_clk (BUFx12_ASAP7_75t_L), fanout 3
       96.6 ps  u_snap0.rdata[82]$_DFF_P_/CLK  from clkbuf_4_13_0_u_snap0.rdata_clk (BUFx12_ASAP7_75t_L), fanout 10

(the listing counts the gates' and macros' clock pins too, sign-off only
the registers'). These leaves drive two to ten registers each. The split
leaves nets with fewer than four loads alone, which covers the worst ones,
and whether the others were under its limits on the estimates was not
examined. The registers stand along the 84 um pin edges of the snapshot
macros, in the 14 um pair channels that both macros' pins face, where the
routed clock wires are probably much longer than estimated. The next attempt
splits or re-drives these leaves by their routed length and routes them with
a non-default rule on the upper layers.

Project reports and views
-------------------------

.. code-block:: text

   slvt-share PASS: 0.32% of 97123 standard cells are SLVT, against at most 28%
   acc-loops PASS: worst setup slack of the accumulate loops 693.1 ps at SS in func
   ir-share PASS: worst drop 0.718% of the supply, against 1.0%
   PASS gate-reset: 18 control outputs known after reset
   PASS scan-flush: 13 chains flushed, 1628 shift cycles
   PASS power-ratio: idle 1.780 mW, full 19.215 mW, ratio 9.26% against the specification's 15%
   check-views PASS: the views agree with the block at SS FF

``make check-views`` read the LEF, both Liberty models and the netlist back
in fresh sessions: the worst difference of an arc from the block's own port
path was 1.5 ps at SS and 1.4 ps at FF, against a stated 5 ps. The Liberty
models carry no on-chip variation: against the block with its 5% derates,
inputs need up to 44.4 ps more setup and 39.5 ps more hold, and outputs up to
39.1 ps more clock-to-output at SS, which the integration notes ask the top
to keep as margin. The views rest on typical-only SRAM models with a 10%
derate.

What stays open
---------------

- Clock-pin slew at TT: 36 SRAM read-data registers up to 131.6 ps against
  60 ps. Attempts: ``r08``'s buffers in series at global route (86.8 ps,
  10 pins), ``r09``'s split by estimated slew at the tree and global-route
  stages (131.6 ps, 36 pins).
- Hold at SS: -0.06 ps on ``scan_in[3]`` into ``u_csnap.wdata_q[3]``.
- ``signoff run --release`` was started on this build; its verdict is in
  ``runs/release.rst``.
- Not run on this pass: ``make clock-slew`` (the sign-off constraints set no
  clock-path slew limit) and ``make bench-sizes`` (run at the freeze).
