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
