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
