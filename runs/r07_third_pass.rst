r07: third pass, with a global-route stage and a metal-free ECO
================================================================

The third pass ran in a fresh clone of the repository. ``make cts`` built
synthesis to the clock tree at ``85b4694`` (synthesis with ``-keepdc`` of
``77af85d``, chains of ``bbb951e``, the core fixed at the frozen outline).
``make signoff SIGNOFF_ARGS=--record`` then ran in the same clone at
``acf1d54``, reusing those stages, whose input hashes were unchanged. The ECO
script and settings of ``16745a5`` were pulled into the clone while the
global-route stage ran, before the ECO stage started. That make had read
the settings before the pull, so the ECO stopped on a setting it lacked
(``can't read "::env(ECO_HOLD_ROUNDS)"``), and ``make signoff
SIGNOFF_ARGS=--record -o build/fjord_pimc/7_global.odb`` was started again
at ``16745a5``; ``-o`` kept the global-route stage, whose input hash includes
the ECO settings, and detailed routing was reused by its unchanged hash. So
this is not one ``make signoff`` from a clean checkout, though every stage ran
from committed files in a clone that started empty.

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
     - 13 min
     - -4.2
     - (SS) +19.6
     -
     -
   * - clock tree and repair
     - 12 min
     - +10.6
     - +9.8
     - worst 57.1 ps off the mean
     - 97,318
   * - global route, before repair
     - 7 min
     - -89.5
     - -31.3
     - worst 98.3 ps off
     - 97,318
   * - global route, repaired
     - 85 min
     - +2.5
     - -19.8
     - worst 113.0 ps off
     - 104,110
   * - detailed route, extracted
     - 148 min, 37 GB at 8 threads
     - -21.1
     - -12.9
     - worst 148.5 ps off
     - 104,110
   * - ECO, flavour swaps
     - 2 min of swaps
     - +5.2
     - -5.1
     - unchanged
     - 104,110

Clock tree
----------

- The branch balance at the tree stage did not settle. Its six rounds moved
  108, 29, 34, 66, 34 and 24 buffers, and the worst branch ended 56.3 ps off
  the mean at SS, against 31.0 ps in ``r06``. Hold repair added 7,670 cells,
  and the stage ended at 97,318 cells.
- The eight core chains hold 2,277 to 2,280 flops each and the fabric chain
  101 (``reports/scan_chains.txt``), against the plan's 1,500.

Global route
------------

- With the per-layer adjustments of ``9cf35c5`` the first global route had no
  overflow and 961,323 um of wire, M6 at 32.6% and M7 at 1.1%. The worst
  branch was 98.3 ps off the mean at SS, setup -89.5 ps at SS and hold
  -31.3 ps at FF.
- A first attempt at ``9cf35c5`` moved branches on the global routes with a
  full global route between rounds, and crashed in the second round while
  removing buffers:

  ::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

  The trials on the ``r06`` tree had already shown that these moves spread
  the branches further (``doc/flow.rst``, Global route), so ``acf1d54``
  dropped them and kept the clock-pin slew buffers alone.
- The 36 clock-pin slew buffers included one on each SRAM's clock pin
  (``clkslew16637`` on ``u_csnap.u_mem`` and five more). ``repair_clock_slew``
  places a buffer at the mean of its loads' origins, which for a macro is its
  lower-left corner, away from the clock pin. The SRAMs' clocks moved from
  39 ps before to 9 ps after the registers' mean at SS, to 0 to 122 ps after
  it. Hold at the
  SRAM data inputs then failed by up to 107 ps (``u_snap3.u_mem/addr_in[1]``,
  ``u_snap2.u_mem/wd_in[34]``), and setup and hold repair took 72 minutes and
  added most of the stage's 6,792 cells. Fix (``0426038``, not yet through a
  run): no slew buffers on macro clock pins.
- After repair, setup was +2.5 ps at SS and hold -19.8 ps at FF (total
  -1,261.5 ps), at 104,110 cells and 15,809.7 um2.

Detailed route
--------------

- Detailed routing ended with no violation: 37,799 after the first
  iteration, then 5,368, 3,698, 176, 22, 2, 2 and 0, in 2 hours 28 minutes at
  8 threads (peak 37 GB).
- Extracted, setup was -21.1 ps at SS (total -100.6 ps) and hold -12.9 ps at
  FF (total -197.7 ps), against -256.1 and -120.9 ps in ``r06``.
- The routed clock branches spread to 148.5 ps off the mean at SS, and the
  SRAMs' clock pins stood 14.7 to 120.6 ps after it. The port registers lie
  from -49.8 to +58.7 ps off the mean at SS.

ECO
---

The metal-free ECO (``16745a5``) took 94 seconds of swaps on the extracted
routed database:

::

    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    hold round 0: 33 endpoints under the margin, 33 cells to a slower flavour
    hold round 1: 27 endpoints under the margin, 27 cells to a slower flavour
    hold round 2: 15 endpoints under the margin, 1 cells to a slower flavour
    hold round 3: 14 endpoints under the margin, 0 cells to a slower flavour

Five Vt swaps took setup from -21.1 to +5.2 ps at SS, and 61 cells to slower
flavours took hold from -12.9 to -5.1 ps at FF (total -197.7 to -37.6 ps),
all without new wires. Fourteen endpoints stayed under the 10 ps hold margin.

Sign-off
--------

``signoff run signoff/fjord_pimc.toml -j 8 --record`` read the finished
layout of the ECO's first version (``runs/r07/signoff_console.txt``):

::

    SIGNOFF FAIL fjord_pimc (not signed off): 17 passed; failed: gatesim, rtl,
    power, ir, lvs, parasitics, record; open: routing, slack, clocks,
    electrical

- gatesim, rtl, power, ir and record failed only on their pending rows,
  under which nothing failed any more; the rows are removed. Netlist simulation
  passes its 22 items, the rtl check passes on the ``-keepdc`` synthesis, power
  reads 44.9 mW, and the IR drop passes at the 147 VDD and 154 VSS feed points
  of the crossings.
- lvs, routing and parasitics: 187 nets open, the nets that the ECO left
  without wires. Detailed routing itself had none. The fix (``c225175``)
  keeps them (``doc/flow.rst``, ECO); it has not been through sign-off.
- slack: setup met, +5.2 ps at SS. Hold -36.7 ps at FF in both modes
  (88 of 37,326 endpoints, 1.07 ns in all) and -29.0 ps at SS, worst from
  ``u_cache.snap_wdata_q`` to ``u_snap2``/``u_snap3`` ``wdata_q``. The flow's
  own timing after the ECO read -5.1 ps at FF with the flow constraints; the
  finish stage's functional timing read -36.7 ps, as sign-off did. Some of
  the difference may come from the 187 open nets.
- clocks: port-register skew 58.6 ps at SS against 50 ps on 2 of 447
  registers (``u_snap1.rdata[30]`` latest), and clock-pin slew 68.3 ps at TT
  against 60 ps on 6 of 18,332 pins (``u_snap0.rdata[90]``).
- electrical: 147 pins over the 320 ps slew limit at SS, worst 929 ps into
  ``u_lane0.product_carry_q[0]``; no capacitance miss (two in ``r05``).
- DRC passed, and so did equiv, crossings, coverage, mutants, bench, goals
  (die area 36,667 um2 at the fixed outline) and the rest.

Sign-off with the fixed ECO
---------------------------

The ECO of ``c225175`` ran again on this pass's routed database, in a second
clone at ``c225175`` that held copies of the pass's stages (``make signoff
SIGNOFF_ARGS=--record -o`` on the tree, global-route and routing databases).
It swapped 20 cells to faster flavours and 61 to slower ones, lost no wire,
and read setup +1.0 ps at SS and hold -5.1 ps at FF. The sign-off run on it
(``runs/r07/signoff_console_fixed_eco.txt``, recorded in ``runs/signoff.csv``):

::

    SIGNOFF FAIL fjord_pimc (not signed off): 19 passed; failed: gatesim, rtl,
    routing, power, ir, record; open: slack, clocks, electrical

- That clone held the pending rows of ``c225175``: gatesim, rtl, power, ir,
  record and routing failed only on rows under which nothing failed, and all
  of them are removed now. With the rows as they stand, the checks that fail
  are slack, clocks and electrical, each with its row.
- lvs, routing and parasitics pass: no net is open.
- slack: setup +1.0 ps at SS. Hold -5.1 ps at FF in both modes, 14 endpoints,
  37.6 ps in all, worst ``u_snap2.wdata_q[13]`` into
  ``u_snap2.u_mem/wd_in[13]``. Hold at SS and TT is met.
- clocks: port-register skew 58.7 ps at SS on 1 of 447 registers; clock-pin
  slew 68.3 ps at TT on 6 pins.
- electrical: 150 pins over 320 ps at SS, worst 930 ps into
  ``u_lane0.product_carry_q[0]``, so the slew misses did not come from the
  open nets.
- The project reports of ``make signoff`` were still running on this
  database when the record was written. The table below is from the first
  sign-off's database.

Project reports
---------------

``make signoff`` then ran the project's reports on the same layout:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - ``slvt-share``
     - PASS: 0.33% of 104,110 standard cells are SLVT
   * - ``acc-loops``
     - PASS: +704.5 ps at SS in func
   * - ``ir-share``
     - PASS: worst drop 0.931% of the supply, against 1.0%. Its note says the
       configuration names no feed points, which is wrong: they stand in the
       included ``signoff/fjord_pimc.sources.toml``, and the sign-off run
       used them. The report's reading of the configuration is a listed
       weakness.
   * - ``gate-reset``
     - FAIL: ``scan_out[2]``, ``scan_out[3]`` and ``scan_out[4]`` never known
       after reset, on a netlist with 187 open nets; not yet looked into
   * - ``scan-flush``
     - PASS: 9 chains flushed (2,277 to 2,280 flops and 101), 2,536 shift
       cycles
   * - ``power-ratio``
     - PASS: idle 1.647 mW against full 24.437 mW, 6.74%

The hand-off views (``make views``) were not run on this pass.

Lost files
----------

A later ``make layout-image`` in the same clone started the global-route
stage again, since its input hash includes the ECO settings that had been
pulled in. It was stopped at once, but it had already emptied
``reports/groute.txt`` and ``logs/7_global.log``. The global-route figures
above were read from that report while the pass ran.
