r08: fourth pass, one make signoff from a clean clone
=====================================================

The fourth pass is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of ``87fce84`` with an empty build folder, followed by ``make views`` in the
same clone. No file was pulled into the clone while it ran, and no stage was
started again. Three earlier starts were stopped, and their build folders
emptied: at ``aea2fa2`` in synthesis, to add the tie cells and the gated scan
outputs; at ``147ac05`` in placement, to add the slew margin below; and at
``e8e384a`` in the tree stage, because its placement showed a shift-mode
path from ``scan_en`` to ``scan_out`` of -3,189.5 ps (see Scan outputs).

Changes since ``r07``
---------------------

- ``0426038``: no clock-pin slew buffer on the SRAMs' clock pins at global
  route (in ``r07`` they clocked the SRAMs up to 122 ps late).
- ``147ac05``: a tie cell for each constant load (``repair_tie_fanout`` in the
  floorplan stage); each ``scan_out`` driven by the AND of its chain's last
  flop and ``scan_en``; the ir-share report reads the files that the
  configuration includes.
- ``e8e384a``: the global-route ``repair_design`` slew margin from 10 to 30%.
- ``87fce84``: the shift constraints hold the scan-output gates' enable at 1,
  as they hold the flops' SE pins.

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
     - 88,031
   * - placement (ideal clocks)
     - 16 min
     - -20.3
     - (SS) +16.6
     -
     -
   * - clock tree and repair
     - 12 min
     - +11.5
     - +12.8
     - worst 33.3 ps off the mean
     - 97,434
   * - global route, before repair
     - 8 min
     - -64.4
     - -30.8
     - worst 61.2 ps off
     - 97,434
   * - global route, repaired
     - 32 min
     - -0.2
     - +14.5
     - worst 100.2 ps off
     - 99,279
   * - detailed route, extracted
     - 127 min, 37 GB at 8 threads
     - -107.4
     - +1.8
     - worst 108.8 ps off
     - 99,279
   * - ECO, flavour swaps
     - 1 min
     - -19.4
     - +1.8
     - unchanged
     - 99,279

Floorplan and placement
-----------------------

- The floorplan stage wrote 154 tie cells, each with one load
  (``reports/floorplan.txt``); 145 remain after the stitch, which removes the
  ties of the nine scan outputs.
- At placement the worst setup paths run from ``evt_valid`` into
  ``u_rls.phase`` (-20.3 ps at SS, ideal clocks, three endpoints), against
  -4.2 ps in ``r07``; the tree stage's repair met them.
- The chains hold 2,277 to 2,280 flops (core) and 101 (fabric), as in
  ``r07``.

Clock tree
----------

- Branch balance moved 126, 63, 56, 55, 37 and 25 buffers in its six rounds,
  from 81.8 to 34.2 ps off the mean at SS (56.3 ps in ``r07``). The SRAMs'
  clock pins stood 40.3 to 14.3 ps before the registers' mean.
- Hold repair added 7,660 cells.

Global route
------------

- The first global route had no overflow and 952,395 um of wire. The worst
  branch was 61.2 ps off the mean at SS (98.3 ps in ``r07``), and the SRAMs'
  clocks 54.9 to 25.0 ps before the mean: without slew buffers on their
  clock pins they were no longer late.
- 40 clock-pin slew buffers, then ``repair_design`` at the 30% slew margin:
  322 slew misses, 65 cells resized and 465 buffers in 279 nets.
- ``repair_timing``: setup from -64.4 to -0.2 ps at SS (187 cells resized,
  150 of them Vt swaps), hold from -30.8 to +14.5 ps at FF. The stage took
  32 minutes, against 85 in ``r07``, and ended at 99,279 cells (104,110 in
  ``r07``) and 15,510.1 um2.
- The port registers spread from -29.3 to +72.8 ps about the registers'
  mean at SS (``u_rls.lambda_q[3]`` latest).

Scan outputs
------------

Since ``147ac05`` each ``scan_out`` is driven by an AND of the chain's last
flop and ``scan_en``. The placement of the start at ``e8e384a`` read, in
shift mode:

::

    worst setup paths, one an endpoint
      -3189.5 ps  depth 26  scan_en -> scan_out[7]
      -2479.4 ps  depth 21  scan_en -> scan_out[0]

Shift mode held only the flops' SE pins at 1, so ``scan_en`` reached the
ports through the gates, with half of the shift period at the input and half
at the output and a chain of 14 buffers on the port's net. ``87fce84`` holds
the gates' enable pins at 1 in shift as well. With those constraints the
same placement read +516.0 ps in shift, and so did this pass's placement. On
a netlist written from this pass's placement,
``make gate-reset`` passed (14 control outputs known after reset; in ``r07``
``scan_out[2:4]`` were not) and ``make scan-flush`` flushed all nine chains.

Detailed route
--------------

- Detailed routing ended with no violation: 35,287 after the first
  iteration, then 5,094, 3,398, 155, 13 and 0, in 2 hours 7 minutes at 8
  threads (peak 37.1 GB).
- Extracted, setup was -107.4 ps at SS and hold +1.8 ps at FF: hold is met
  at every corner before any ECO, where ``r07`` had -12.9 ps.
- The routed clock branches spread to 108.8 ps off the mean at SS (100.2 ps
  at global route, 33.3 ps after the tree stage). The SRAMs' clock pins stood
  35.2 to 11.9 ps before the mean. The port registers lay from -21.6 to
  +83.3 ps off the registers' mean at SS (``u_rls.lambda_q[2]`` latest).

ECO
---

The flavour swaps (ECO of ``c225175``, as committed at ``87fce84``) took 60
seconds:

::

    setup round 0: 70 endpoints under the margin, 148 cells to a faster flavour
    setup round 1: 6 endpoints under the margin, 8 cells to a faster flavour
    setup round 2: 3 endpoints under the margin, 0 cells to a faster flavour
    hold round 0: 0 endpoints under the margin, 0 cells to a slower flavour

Setup went from -107.4 to -19.4 ps at SS with 156 swaps; three endpoints stay
negative (-29.8 ps in all in the finish stage's functional timing), all from
``u_rls.phase[2]`` into the RLS lane's operand registers. On the worst, the
launching register's clock arrives at 547.7 ps and the capturing one's at
445.8 ps: the 102 ps of routed clock skew is the cause, and every cell on
the path was already SLVT. (The ECO report's total of -8,077.1 ps after the
swaps disagrees with the three endpoints it lists and with the finish
stage's -29.8 ps; it is not yet explained.)

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/fjord_pimc.toml -j 8 --record`` on the finished layout in 23 minutes
(``runs/r08/signoff_console.txt``, recorded in ``runs/signoff.csv``):

::

    SIGNOFF FAIL fjord_pimc (not signed off): 24 passed; failed: electrical;
    open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

- electrical failed only on its pending row: nothing is over the slew,
  capacitance or fanout limits any more (150 slew misses in ``r07``), so
  the row is removed.
- slack: setup -19.4 ps at SS in func, 3 of 37,407 endpoints, 29.8 ps in all,
  worst ``u_rls.phase[2]`` into ``u_rls.u_lane.op_b_re[14]``, as the flow's
  own timing read. Hold is met at every corner in both modes (+1.8 ps at FF;
  -5.1 ps in ``r07``).
- clocks: port-register skew 83.3 ps at SS against 50 ps on 5 of 441
  registers (64.4 ps at TT, 53.3 ps at FF), latest ``u_rls.lambda_q[2]`` at
  592.6 ps against a mean of 509.2 ps; clock-pin slew 86.8 ps at TT against
  60 ps on 10 of 18,332 pins (``u_snap1.rdata[64]``).
- Passed: placement, size, structure, grid, bench, crossings, equiv, design,
  coverage, parasitics, corners, lvs, rtl, exceptions, constrained, sdc,
  power (44.7 mW), ir, macros, gatesim, routing (no open, no violation), drc,
  mutants and goals (die area 36,667 um2).

The ECO of ``9f0032b``, which also swaps the drivers of nets over 288 ps of
slew, ran on this pass's routed database in a second clone (``make finish``
with ``-o`` on the earlier stages, then ``signoff run --only
parasitics,slack,clocks,electrical`` into a folder of its own). Only two
nets were over 288 ps in the flow's timing, and it swapped both drivers;
sign-off read the same slack, clock and electrical figures as above.

Project reports
---------------

``make signoff`` then ran the project's reports on the same layout:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - ``slvt-share``
     - PASS: 0.61% of 99,279 standard cells are SLVT
   * - ``acc-loops``
     - PASS: +707.3 ps at SS in func
   * - ``ir-share``
     - FAIL: VDD drops 7.327 mV, 1.047% of the 0.70 V supply, against the
       block's 1.0% share, at ``clkbuf_4_15_0_u_lane0.acc_clk`` in the
       north-east corner (232.47, 146.61 um); VSS 0.562%. The nearest VDD
       feed point is 13.7 um away: the easternmost M7 VDD pin is at x =
       225.18 um and the northernmost crossing at y = 135.0 um. The report
       now names the included file that holds the 147 VDD and 154 VSS feed
       points. In ``r07`` VDD read 0.931% at a flop of the same corner
       (231.31, 152.01 um); why this pass draws more there has not been
       looked into. Listed as a miss.
   * - ``gate-reset``
     - PASS: 14 of 14 control outputs known after reset, ``scan_out[0:8]``
       low out of shift
   * - ``scan-flush``
     - PASS: 9 chains flushed (2,277 to 2,280 flops and 101), 2,536 shift
       cycles
   * - ``power-ratio``
     - PASS: idle 1.636 mW against full 24.213 mW, 6.76%; the bench passed in
       both runs on the netlist

Hand-off views
--------------

``make views`` ran in the same clone after the sign-off and wrote the LEF
abstract, the Liberty timing views for SS and FF (each in an OpenROAD
session with that corner alone), and the SDC of each mode, beside the GDS,
netlist and SPEF of the finish stage; it took 4 minutes. The clock-to-output
of ``cln_valid`` reads 736.9 ps at SS and 439.9 ps at FF at the smallest
load, so the fast view does not carry the slow corner's delays.

What stays open
---------------

- Setup, -19.4 ps at SS on three endpoints, and port-register skew, 83.3 ps,
  both come from the routed clock tree: the branches spread 33.3 ps about
  the mean after the tree stage, 100.2 ps after global-route repair and
  108.8 ps after detailed routing. Most of the growth at global route came
  with the 40 clock-pin slew buffers, which split 28 new branches off and
  took the worst branch from 61.2 to 91.2 ps off the mean before any data
  repair (``reports/groute.txt``). The metal-free ECO cannot move a branch.
- Clock-pin slew, 86.8 ps at TT on 10 pins, worst at ``u_snap1.rdata[64]``,
  a read-data register of an SRAM (in ``r07`` ``u_snap0.rdata[90]``); the
  other nine pins were not read out.
- The block's VDD drop, 1.047% against its 1.0% share.
- Size (99,279 placed cells against about 49,000) and chain lengths (2,277
  to 2,280 flops against 1,500), as before.
