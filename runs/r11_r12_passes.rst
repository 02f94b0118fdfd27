r11 and r12: the frozen RTL to global route
===========================================

The seventh pass (``r11``) started from an empty build at ``b6fe0fb``, the RTL
freeze with the ``w_align`` fix, in a fresh clone at eight threads. Its global
route ran with the leaf rule on (leaf clock buffers brought to their loads,
``doc/flow.rst``, Global route). ``r12`` took ``r11``'s tree and ran the
global route again with the rule off. Both stopped at global route: timing
was far from met, so neither went on to detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``r09`` (``d10e95b``)
     - ``r11`` (rule on)
     - ``r12`` (rule off, ``r11``'s tree)
   * - synthesis
     - 84,020 cells
     - 84,004 cells
     - the same
   * - placement, worst setup at SS, ideal clocks
     - -49.0 ps, total -2,285.7 ps
     - -71.2 ps (``evt_valid`` into ``u_cache.u_recall.write_row[2]``), total
       -1,655.5 ps
     - the same
   * - tree, after balance and repair
     - worst branch 14.1 ps off the mean; setup +8.5 ps, hold +13.2 ps
     - worst branch 16.5 ps; setup -2.0 ps, hold +12.9 ps
     - the same
   * - global route, slew repair
     - 368 nets
     - 679 nets
     - 693 nets
   * - global route, setup repair (10 ps margin)
     - 635 endpoints from the start, +10.1 ps after
     - 1,439 endpoints from -156.5 ps, -86.1 ps after (502 left)
     - 1,433 endpoints from -182.3 ps, -97.2 ps after (969 left)
   * - global route, hold repair (15 ps margin)
     - 942 endpoints, -6.4 ps after
     - 2,230 endpoints from -128.1 ps; -89.9 ps after 230 rounds, stopped
     - 2,002 endpoints; -96.5 ps after 1,950 rounds and 1,009 buffers, stopped

With and without the rule the global route came out about equally bad, so
the rule is not its cause. It stays off until a pass has been judged with it.

Cause
-----

A global route of ``r12``'s tree in a session of its own put the worst branch
118.6 ps off the mean at SS, against 16.5 ps on the tree's estimates. The
hold path that repair could not mend runs into ``csnap_rdata[33]/SI``, and
its capture clock passes one slow net::

      Cap   Slew  Delay   Time   Description
     61.1   11.4   17.1  305.4 ^ delaybuf_76_core_clk/Y (BUFx12_ASAP7_75t_L)
      4.9   17.9  129.9  435.4 ^ delaybuf_71_core_clk/Y (BUFx12_ASAP7_75t_L)
                          -99.3   slack (VIOLATED)

On placement estimates the same net had 21.8 fF. ``delaybuf_76_core_clk``, a
buffer of the tree's branch balance, stands in the ``u_snap0``/``u_snap1``
pair channel at (63.6, 35.6) um and drives the read clock gates of ``u_snap0``
at (34.1, 21.6), west of ``u_snap0``, and of ``u_snap1`` at (87.0, 21.9), east
of ``u_snap1``, and ``delaybuf_71_core_clk`` at (87.0, 45.4). The net must
cross two macros, over which only M5 to M7 pass, and the global router took
it round them. In ``r09`` the same net reached ``u_snap1``'s gate in the pair
channel at (56.3, 21.6) um.

The placer had left both gates in the pair channel, at (60.2, 51.0) and
(60.8, 51.3) um. The tree stage moved them: it brings each clock gate to the
centre of its registers, and the 163 gates moved by 18 um at the median,
35 um at the 90th percentile and 85 um at most. ``u_snap0``'s read-data
registers lay from x = 19 to 60 um and ``u_snap1``'s from 61 to 102 um, so
their gates went to the far sides of the macros. It is the cause found in
``r09``'s clock-pin slew as well: the placer leaves each SRAM's read-data
registers wherever their other nets pull them, often across a macro from the
SRAM's pins.

Fix judged at global route (``r13``)
-----------------------------------

The placement stage now brings each SRAM's read-data registers and read
clock gate into the half channel before its pins after global placement
(``PLACE_READ_REGION_UM`` = 7 um from the pin edge), and the detailed placer
legalizes them there. A first version with placement regions for them
stopped the global placer (``GPL-0305``). ``r13`` ran it from ``r11``'s
synthesis to global route in a clone of ``a03afed`` with the change:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r12``
     - ``r13``
   * - read-data registers and gates moved into the channels
     - none
     - 285 of 646 registers and gates (all 65 of ``u_csnap``, 88 of ``u_snap0``, 66 of
       ``u_snap1``)
   * - read gates after the tree
     - ``u_snap0``'s at x = 34.1 um, ``u_snap1``'s at 87.0 um, across the
       macros
     - all six in their channels (``u_snap0``'s at 58.6 um, ``u_snap1``'s
       at 63.5 um)
   * - tree, after repair
     - setup -2.0 ps, hold +12.9 ps
     - setup +2.5 ps, hold +12.2 ps
   * - global route, slew repair
     - 693 nets
     - 491 nets
   * - global route, setup repair
     - 1,433 endpoints from -182.3 ps, -97.2 ps after (969 left)
     - 979 endpoints from -62.6 ps, -32.3 ps after (28 left, -250.2 ps in
       all)
   * - global route, hold repair
     - 2,002 endpoints, stuck at -96.5 ps
     - 1,501 endpoints, -1.5 ps after 1,574 rounds
   * - end of the stage (SS setup, FF hold)
     - not reached
     - -31.6 ps, -6.7 ps (``r09``: +10.1 ps, -6.4 ps)
   * - worst branch, port registers about the mean at SS
     - not reached
     - 42.5 ps; -34.1 ps (``u_rls.sel_a_pi``) to +81.1 ps
       (``u_cache.u_recall.select_lo[3]``), against sign-off's 50 ps

``runs/placement_r13.png`` shows ``r13`` after its global route, cells
coloured by unit (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``). The pair channels now hold the snapshot
units' registers from top to bottom.

The worst setup endpoint left is ``u_rls.sel_a_pi``, on a path from
``evt_valid``: the port's budget leaves about 470 ps inside the block, the
logic takes about 335 ps at SS, and the register's clock comes early against
the mean arrival that the budget counts from. ``r09``'s worst sign-off path
was of the same kind (``evt_valid`` into ``u_cache.u_recall.select_lo[2]``,
+3.8 ps). The port registers also spread from -34.1 to +81.1 ps about the
mean at global route, where sign-off allows 50 ps. The latest of them,
``u_cache.u_recall.select_lo[3]``, hangs below ``clkbuf_4_7__f_u_cache.gclk``,
whose net carries 36.8 fF on the global routes, and the leaf buffer after it
comes 112.5 ps later at SS; ``clkbuf_leaf_7_core_clk`` takes 61 to 69 ps the
same way. Both nets cross ``u_snap1``: ``clkbuf_4_7__f_u_cache.gclk`` stands
in the ``u_snap0``/``u_snap1`` pair channel at (64.9, 32.7) um and drives
eight leaf buffers in the central channel at x = 90 to 104 um, and
``delaybuf_112_core_clk`` at (88.7, 77.2) um drives
``clkbuf_leaf_7_core_clk`` at (65.1, 52.4) um. Clock nets that cross the
macros, which the global router takes round them, are therefore still the
largest error, now between the tree's branches rather than at the read
gates. Why the router does not take them straight across on M6 (capacity
over the macros, the grid's straps there, or the order of routing) was not
examined. The change is kept, and
the next pass starts from it with the port registers' window and these port
paths as the first targets at global route; no detailed route was started.
