r21: register levels and a tree that the repairs leave alone
============================================================

RTL ``b6fe0fb`` (the freeze). Each run below is a scratch clone of ``main``
with the flow files named, built on ``r17``'s placement (byte for byte the
committed flow's placement, ``r17_seventh_pass.rst``), with the tree stage
and global route at four threads beside a detailed route at eight, and the
detailed route at eight.

``r20``'s global route, routed again
------------------------------------

``r20``'s detailed route (the committed flow of ``9eba4d3``) was started
again from its ``7_global.odb`` at 00:32. Iterations 0 and 1 repeated the
first attempt's counts exactly (34,946 and 4,958 violations, at 34 and
46 minutes), so the router repeats at eight threads. It was stopped in
iteration 2 at 02:17, to free the machine for ``r21``'s route below, whose
global route was better on every clock figure.

The early port register
-----------------------

``r20`` ended its global route with the port registers from -65.4 ps
(``u_rls.narrow_count[1]``) to +43.1 ps about the mean at SS, 15 ps outside
the 50 ps window. Read on its ``7_global.odb`` (placement estimate):

- ``u_rls.narrow_count[1]`` hangs on ``clknet_1_1__leaf_u_rls.g_pbuf[0].u_pbuf.clk_regs``
  beside three leaf buffers (``BUFx8``) of the same tree: one stage above
  the other 19 registers of its branch, about 35 ps early. The balance moves
  whole branches and cannot reach it. On that database five registers
  hang on such mixed nets, and it is the only port register among them; at
  ``r21``'s tree stage it was the only one before the balance.
- The RLS engine's control registers (``u_rls.sel_a_pi``, ``sel_a_gain``,
  ``phase``, 20 on one leaf net), which capture the ``evt_valid`` input
  paths, stood about 36 ps early.
- The tree stage's setup repair had swapped four cells of the tree to SLVT:
  the root buffer ``clkbuf_0_core_clk``, the first-level
  ``clkbuf_1_1__f_core_clk``, ``clkrow_0_clkbuf_leaf_4_core_clk`` and the
  RLS engine's gate ``u_rls.u_gate.u_icg`` below it. Between the end of the
  balance and the end of the stage the worst branch went from 35.5 to
  53.6 ps off the mean and the mean from 659.7 to 637.4 ps. The global-route
  repairs already held the tree's buffers (since ``r08``); the tree stage's
  did not, and neither held the gates.

Changes (``flow/clock_balance.tcl``, ``flow/cts.tcl``, ``flow/groute.tcl``)
---------------------------------------------------------------------------

- ``level_registers``, ahead of the balance: a register on a clock net
  beside buffers or gates gets a buffer of its own (``clklevel``, the
  master of a buffer beside it). ``branch_of`` counts that buffer in the
  branch above it.
- The tree stage's repairs hold the tree's buffers (``hold_clock_buffers``,
  the global-route stage's rule), and both stages put back any gate that a
  repair swapped or resized (``gate_masters``, ``restore_gate_masters``).

Trials
------

- ``r21a`` also moved the delay buffers chained right below a clock gate
  above it after each balance round, so that a gate's enable would be timed
  against a later gate clock (the setup path from ``core_rst`` into
  ``u_rls.u_gate.u_icg`` had missed by 23.0 ps at ``r20``'s global route).
  The balance then moved 2,768 buffers in six rounds, the mean latency rose
  from 659.7 to 871.2 ps at SS, and the macros' clock pins fell 200 to
  229 ps before the mean. It was stopped after the balance, and the move is
  not in the flow. Once the tree's buffers were held (below), that gate's
  path was no longer among the worst.
- ``r21b``, levels and held tree: the level buffer was gone at the end of
  the balance (86,040 cells, as ``r20``), since it had made a branch of one
  register that the balance, as for any branch, took earlier by removing its
  buffer. ``branch_of`` now counts it in the branch above. Its repairs held
  2,571 tree buffers and put one gate back.
- ``r21`` (``r21c`` in the scratch logs), the committed ``3d4209e``.

Figures at SS (setup, latencies) and FF (hold), ports about the mean at SS
and FF together::

                                       r20              r21b             r21
    tree stage, after the balance
      worst branch                     35.5             35.5             35.5
      port registers               -44.2 .. +38.7   -44.2 .. +38.7   -28.2 .. +38.7
    tree stage, after the repairs
      worst branch                     53.6             34.8             34.8
      mean latency                    637.4            656.2            656.2
      port registers               -58.9 .. +42.9   -43.4 .. +38.2   -27.7 .. +38.2
      setup / hold                 -27.1 / +11.1     -8.5 / +11.1     -8.5 / +11.1
      hold cells                      12,278           12,176           12,176
    global route, repaired
      worst branch                     49.0               -              37.6
      macro clock pins             -22.7 .. +19.1        -          -26.6 .. +16.3
      port registers               -65.4 .. +43.1        -          -34.8 .. +43.0
      setup (TNS) / hold          -23.0 (-140.4) / +15.0  -       -24.8 (-397.6) / +11.3
      cells                           99,372             -              99,261

``r21``'s global route puts every port register inside the 50 ps window at
both corners. Its worst setup paths are the ``evt_valid`` input paths into
the RLS engine's control registers and ``u_cache.u_recall.write_row``: the
input's budget counts from the mean arrival, and ``u_rls.sel_a_pi`` is
clocked about 35 ps before it. The data path is SLVT from the port on. On
``r21``'s tree-stage database (placement estimate) ``u_rls.sel_a_pi`` is in
the branch below ``u_rls.u_gate.u_icg`` that holds the RLS P buffers' and
the engine's control registers, 228 registers from 628.5 to 654.7 ps against
a target of 656.2 ps: the branch as a whole is 9 ps early, and its leaf net
of control registers is its early end. The balance moves whole branches, so
it cannot take that leaf later alone. In ``r09`` the worst setup path lost
13 ps between global route (+10.1 ps) and the routed database (-2.7 ps).

Detailed route of ``r21``
-------------------------

Started at 02:18 at eight threads from ``r21``'s ``7_global.odb``, and
routed clean. The router's violations after each iteration::

    iteration          0       1      2     3     4     5     6     7     8     9
    r09 violations  32,332  4,441  2,927   201    27    17    11    11     0
    r17 violations  35,824  6,190  4,241   902
    r20 violations  34,946  4,958
    r21 violations  33,662  4,719  3,432   165    19     1     1     0

Binned by 10 um tile, the densest tile after iteration 1 held 142
violations (``r20``: 177, ``r17``: 564) and the five densest 12% of them
(``r17``: 20%); after iteration 2 the densest held 110. The route took
2 h 22 min with extraction (the router 2 h 17 min at a peak of 36 GB),
beside the trials below at four threads.

On the routed database (extracted, flow constraints)::

    detailed route, extracted
    SS: worst setup -9.8 ps worst hold -1.7 ps
    FF: worst setup 178.9 ps worst hold -1.3 ps
    core_clk SS: 16463 registers in 180 branches, latency 586.6 to 687.1 ps, mean 638.2 ps, worst branch 45.0 ps off
    port registers SS: 560, from -32.0 ps (u_rls.w_read_count[0]$_SDFFE_PP0P_/CLK) to 38.1 ps (u_cache.u_recall.select_hi[2]$_SDFFCE_PN0P_/CLK) off the mean
    port registers FF: 560, from -22.0 ps (u_rls.w_read_count[0]$_SDFFE_PP0P_/CLK) to 42.4 ps (u_cache.u_divider.quotient[11]$_DFFE_PP_/CLK) off the mean

The clock leaf patch stage found no register clock pin over 50 ps at TT
(``r09``: 37 over, up to 131.6 ps), so it changed nothing. The ECO stage
read both corners' parasitics::

    routed, extracted (flow constraints, scan_en free, parasitics from 7_patch.spef)
    SS: worst setup -22.6 ps, total -215.0 ps over 27 failing endpoints; worst hold 6.3 ps, total 0.0 ps over 0 failing endpoints
    setup: 0 cells to a faster flavour
    slew: 13 drivers to a faster flavour
    hold: 17 cells to a slower flavour
    after flavour swaps (flow constraints, scan_en free, parasitics from 7_patch.spef)
    SS: worst setup -22.6 ps, total -214.8 ps over 27 failing endpoints; worst hold 16.8 ps, total 0.0 ps over 0 failing endpoints
    FF: worst setup 172.6 ps, total 0.0 ps over 0 failing endpoints; worst hold 10.0 ps, total 0.0 ps over 0 failing endpoints

No setup swap was possible: the failing paths are SLVT already. The
``make ir-sources-check`` step of the chain failed, because the scratch
build's ``reports/`` had no ``ir_sources.toml`` (the build was copied in
from ``r20``'s, whose grid stage had run in another clone). The grid stage
run again on ``r21``'s floorplan wrote a ``3_pdn.odb`` byte for byte equal
to ``r21``'s and feed points equal to ``signoff/fjord_pimc.sources.toml``.

Sign-off of ``r21``
-------------------

After the ECO, the finish stage and ``signoff run signoff/fjord_pimc.toml -j 8
--record`` in the scratch clone (console in ``r21/signoff_console.txt``,
figures in ``signoff.csv``)::

    SIGNOFF FAIL fjord_pimc (not signed off): 24 passed; failed: clocks, electrical; open: slack

- ``clocks`` fails only on its pending row, which no longer covers a miss:
  clock-pin slew 32.6 ps at TT (limit 60, none of 16,564 pins over), port
  registers within 38.1, 40.4 and 42.4 ps of the mean at SS, TT and FF
  (limit 50). The row is gone.
- ``slack``: setup -20.1 ps at SS, ``evt_valid`` into ``u_rls.sel_a_pi``,
  23 of 33,844 endpoints, 150.8 ps in all; the five worst are all
  ``evt_valid`` paths into the RLS engine's control registers. TT +106.4 ps,
  FF +173.9 ps, shift +548.2 ps. Hold +20.0, +17.2 and +10.0 ps at SS, TT
  and FF.
- ``electrical``: slew 413.4 ps at SS (392.2 at TT, 381.7 at FF) against
  320 ps on ``_086565_/A2`` and ``_087140_/B2``, two ``OA222x2`` inputs of
  ``net6008``. Its driver ``place6009`` (``BUFx3``, SLVT) stands at
  (171.2, 29.7) um by ``u_snap3``, beside its third load, the scan input of
  ``u_snap3.rdata[76]``; the two ``OA222`` inputs lie 110 um west at
  (60.5, 25.1) um. Global route's repair had passed it at its 30% margin.
  Capacitance and fanout are clean.
- Routing (0 violations, 0 of 100,124 nets open), DRC, LVS, IR drop (VDD
  0.457%), power (39.35 mW at TT on the workload), equivalence, crossings,
  both netlists' simulations (24 of 24), bench, coverage and mutants pass.

The project's reports on the same layout all pass: ``make slvt-share``
0.67% of 99,261 cells, ``make acc-loops`` +689.5 ps at SS, ``make
ir-share`` 0.457% against 1.0%, ``make gate-reset`` 18 of 18 control
outputs known, ``make power-ratio`` 8.65% (idle 1.690 mW, full 19.543 mW),
and ``make scan-flush`` 13 chains flushed in 1,629 shift cycles. The first
``make scan-flush`` failed, as it should, on a missing chain report: the
scratch build's ``reports/`` came from another clone and lacked
``scan_chains.txt``. CI's fresh clone of ``1d09eb7`` built synthesis,
grid and placement byte for byte equal to ``r21``'s, and its chain report
served the second run. ``make check-views`` passed, within 2.1 ps at SS
and 1.9 ps at FF.

Port capture skew by flavour in the ECO
---------------------------------------

No setup swap was possible on ``r21``'s routes, so the ECO now first
clocks later the registers that an input's path reaches with less than the
setup margin, by swapping the leaf buffer that clocks them to the next
slower flavour (``skew_ports_by_flavour`` in ``flow/eco.tcl``); a swap stays
only where the endpoint gains and no data pin of a register on that leaf
falls below its margin. Run on a copy of ``r21``'s ``7_patch.odb`` (not fed
to the finish stage or sign-off), it swapped 14 leaf buffers from LVT to RVT,
each adding 7 to 11 ps at its endpoint::

    clkbuf_leaf_7_u_rls.g_pbuf\[0\].u_pbuf.clk_regs to BUFx8_ASAP7_75t_R: u_rls.sel_a_pi$_SDFF_PP0_/D from -22.6 to -14.6 ps
    after flavour swaps (flow constraints, scan_en free, parasitics from 7_patch.spef)
    SS: worst setup -14.6 ps, total -35.9 ps over 11 failing endpoints; worst hold 16.8 ps, total 0.0 ps over 0 failing endpoints
    FF: worst setup 175.6 ps, total 0.0 ps over 0 failing endpoints; worst hold 10.0 ps, total 0.0 ps over 0 failing endpoints

(``r21``'s own ECO: -22.6 ps over 27 endpoints, the same hold.)

Port capture skew at global route (``r22``)
-------------------------------------------

The same idea before routing, with whole buffers: a register that an
input's path reaches with less than 25 ps of setup slack gets ``BUFx4``
delay buffers at its clock pin (``skew_port_captures``), as far as the paths
that it launches keep 25 ps and its offset stays under a limit. ``r22`` ran
the global-route stage alone on ``r21``'s tree-stage database, at four
threads, with a limit of 30 ps. Two earlier starts stopped: one on a
command that this OpenROAD lacks (``sta::corners``), one on a crash in
``Path::minMax`` because the slack queries freed the path objects that the
loop still read; the endpoints are now read first.

It delayed 166 registers (137 by one buffer, 29 by two) with 59 buffers.
Figures at the end of global route::

                                       r21               r22
    setup at SS (TNS)              -24.8 (-397.6)     -14.8 (-15.7)
    hold at FF                        +11.3              +12.7
    port registers (SS and FF)     -34.8 .. +43.0     -28.8 .. +47.9
    worst branch at SS                 37.6               37.9
    cells                             99,261             99,425

The input paths met. ``u_rls.pi_reading`` took two buffers from at least
10 ps before the mean to 47.6 ps after it: a buffer gave more than the 20 ps
that the limit counts. The limit is now 20 ps. The worst path left is the
clock-gate enable path from ``core_rst`` into ``u_rls.u_gate.u_icg``::

    core_rst$_DFF_P_/CLK at 735.9 ps, through three buffers of its fan-out tree and an AND4/AND5 chain
    u_rls.u_gate.u_icg/ENA arrives 1067.8 ps; the gate's clock at 128.0 ps, setup time 45.0 ps
    slack -14.8 ps

The gate sits near the root of the tree (128 ps) and clocks the whole
engine, whose registers are about 550 ps below it, and ``repair_timing``
leaves gating checks alone: the path kept the same cells from ``r20`` on. A
resize of the path's cells by drive strength was tried on ``r22``'s first
global route (placement estimate: -4.7 to -0.3 ps) and in a global-route run
(no resize improved it), so it is not in the flow. Routed and extracted, the enable met setup by
1.1 ps at SS in ``r21``'s sign-off (its worst path there starts at
``rs_w_valid``), with no margin to spare.

Global route with the committed settings (``r22b``)
---------------------------------------------------

The global-route stage of ``fa54a74`` (skew limit 20 ps, ``repair_design``
with 80 um of longest wire) on ``r21``'s tree-stage database, four
threads. The repair found 1,180 long wires and put 1,636 buffers in 1,248
nets (``r22``: 478 in 265), and took 18 minutes where it had taken 7. The
skew step put in 37 buffers. At the end of global route::

    port registers SS: 560, from -27.7 ps (u_rls.u_lane.prod_valid$_SDFF_PP0_/CLK) to 32.4 ps (u_cache.u_divider.quotient[11]$_DFFE_PP_/CLK) off the mean
    port registers FF: 560, from -20.1 ps (u_rls.u_lane.prod_valid$_SDFF_PP0_/CLK) to 42.3 ps (u_cache.u_divider.quotient[11]$_DFFE_PP_/CLK) off the mean
    global route, repaired
    SS: worst setup -25.7 ps worst hold 21.0 ps
    FF: worst setup 174.0 ps worst hold 12.0 ps
    total negative setup -25.7 ps, hold 0.0 ps
    100513 standard cells besides taps and fill, 15166.4 um2

Every input path meets (the next worst endpoint, ``evt_valid`` into
``u_rls.u_lane.acc_done``, +0.8 ps), and the one failing endpoint is the
clock-gate enable of ``u_rls.u_gate.u_icg`` from ``core_rst``, 11 ps worse
than in ``r22``. It met by 1.1 ps at ``r21``'s sign-off from -14.8 ps or so
at global route, so it is the path to fix before the next full run, by
moving delay above that gate or clocking ``core_rst`` earlier. Not routed.

Longest wire at 100 um (``r22c``)
---------------------------------

``r22b``'s path into the gate had one buffer more than ``r22``'s: the
longest-wire rule had split ``core_rst``'s fan-out net after ``place7406``
(``wire21312``, 20.1 ps). The same run at eight threads with
``ROUTE_MAX_WIRE_UM`` = 100 found 743 long wires and put 1,106 buffers in 847
nets. It still buffered ``net6008``, the slew miss of ``r21`` (``wire21493``
between ``place6009`` and the two ``OA222`` inputs), and left ``core_rst``'s
fan-out as it was::

    port registers SS: 560, from -27.2 ps (u_rls.u_lane.prod_valid$_SDFF_PP0_/CLK) to 32.7 ps (u_cache.u_divider.quotient[11]$_DFFE_PP_/CLK) off the mean
    port registers FF: 560, from -19.8 ps (u_rls.u_lane.prod_valid$_SDFF_PP0_/CLK) to 42.7 ps (u_cache.u_divider.quotient[11]$_DFFE_PP_/CLK) off the mean
    SS: worst setup -15.2 ps worst hold 20.1 ps
    FF: worst setup 185.6 ps worst hold 12.7 ps
    total negative setup -20.6 ps, hold 0.0 ps
    99970 standard cells besides taps and fill, 15080.9 um2

The failing endpoints are the gate's enable from ``core_rst`` (-15.2 ps) and
``evt_valid`` into ``u_cache.u_recall.select_lo[3]`` (-5.3 ps), a register
already clocked late enough that the window let the skew step add nothing
(in ``r22``: -36.0 ps before the repairs, 0 steps). The flow takes 100 um.
Neither trial is routed.
