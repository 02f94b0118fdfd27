FJORD-PIMC flow notes
=====================

The flow is our own Yosys and OpenROAD Tcl, one script a stage under
``flow/``, with its settings by stage in ``flow/settings.mk``. Each stage
writes a checkpoint in ``build/fjord_pimc/`` and is redone only when the hash
of its inputs (files and settings) changes.

Outline
-------

The outline is sized from the synthesis of the 12-coefficient RTL at
``d10e95b`` (84,020 cells, 16,564 flops, 12,158.8 um2 of standard cells).

- The core area is the synthesised cell area plus the macro area, over the
  starting utilization of 54%. The macros take 6,681.3 um2
  (4 x 16.72 x 84.0 + 16.72 x 42.0 + 16.72 x 21.6).
- The core is a 1.5:1 rectangle, its height rounded to whole row pairs
  (0.54 um) and its width to the 0.054 um site:
  (12,158.8 + 6,681.3) / 0.54 = 34,889 um2, or 229.122 x 152.280 um.
- The die adds 1.08 um on every side, which gives 231.282 x 154.440 um
  (35,719.2 um2). With the die equal to the core, the grid generator dropped
  the outer rails' vias (PDN-0195).
- The swap to scan flops adds 0.073 um2 a flop, 1,208 um2 or 3.5 points of
  utilization, before any buffer.
- The core is held at this outline (``FLOORPLAN_CORE_WIDTH`` and
  ``FLOORPLAN_CORE_HEIGHT``), and its die area is a sign-off goal. Later
  netlists fill it at their own utilization. The frozen RTL (``aeccb24``,
  84,147 cells, 12,186.9 um2) fills it to 54.1%. A netlist that fills the
  fixed core over 56% stops the stage.

Macro row
---------

- West to east on the south edge: ``u_snap0`` (MY, pins east), a 14 um pair
  channel, ``u_snap1`` (R0, pins west), the 45 um central channel, ``u_pmat``
  with ``u_csnap`` on top (R0, pins west), ``u_snap2`` abutting ``u_pmat`` (MY,
  pins east), a 14 um pair channel, ``u_snap3`` (R0, pins west). No macro pin
  faces south.
- The row is 5 x 16.72 + 2 x 14 + 45 = 156.6 um long. The rest of the width is
  split into two end gaps of 36.23 um, where the basis unit and the output
  stage can sit by their pins. Each gap is over the 14 um that a row of taps
  needs beside a macro.
- A pair channel holds about 290 um2 of pin registers and hold buffers in
  814 um2 of rows (about 36%).

Halos and keep-outs
-------------------

- A 2.16 um halo on every pin edge (45 M5 tracks for 266 pins at 0.316 um) and
  0.54 um on the macros' tops. Rows are cut under the halos.
- A 2.0 um soft placement blockage beyond each pin halo keeps logic out in
  global placement and leaves about 800 um2 for the roughly 315 um2 of hold
  buffers that the macro inputs need. Hard and partial blockages were tried
  first. The detailed placer treated the partial ones as hard and ran out of
  room in the pair channels (DPL-0036).

Tie cells
---------

Synthesis leaves one ``TIELOx1`` and one ``TIEHIx1`` for the whole netlist.
In ``r07`` the ``TIELO`` drove 109 D pins of constant carry registers across
the die, at 930 ps of slew at SS, and the ``TIEHI`` 36 more at up to 457 ps:
with the 1-load nets below, these were the 150 slew misses of sign-off's
electrical check. ``repair_design`` leaves tie nets alone, so the floorplan
stage runs ``repair_tie_fanout`` on each tie master, and placement puts each
new tie cell beside its one load. On the ``r07`` synthesis netlist the stage
writes 154 tie cells with a fanout of one (``reports/floorplan.txt``).

Pins
----

West: ``ref_a``, ``ref_b``, ``ul``. East: ``cln`` and the scan ports. North: the
event port, the clocks, the resets and the AHB port, with ``core_clk`` near
the middle. West and east pins stand above the macro row on M4, north pins on
M5, four tracks a pin, with the groups centred on the free part of each edge.

Power grid
----------

- M1 and M2 rails at the 0.54 um row-pair pitch.
- M5 straps of 0.12 um and M6 straps of 0.288 um, in VDD and VSS pairs, every
  5.4 um. Over each macro a macro grid puts its own M5 pairs on the macro's M4
  rails and connects them to the core's M6.
- M7 straps of 0.544 um, one VDD and one VSS every 10.8 um, are the block's
  supply pins. The VDD straps are centred on the core, so that one stands
  about 0.9 um inside the west and the east core edge, and each VSS strap lies
  halfway between two VDD straps. V6 arrays use a cut pitch of 0.34 x 0.08 um,
  because the deck wants 45 nm between V6 cuts.
- The top's M8 straps run east-west, one VDD and one VSS every 10.8 um, and
  cross every M7 pin of their net. The VDD straps are centred on the core's
  height in the same way, and the VSS straps lie halfway between them.
  ``flow/pdn.tcl`` writes every crossing as an IR feed point and the strap
  positions in block coordinates to ``reports/top_straps.txt``, which the
  integration notes quote.
- In ``r08`` the M8 pitch was 21.6 um and the straps started at fixed
  offsets. The last VDD strap on M7 stood 9 um from the east edge and the
  northernmost VDD crossing 21.6 um below the north edge, and the block's
  worst VDD drop, 1.047% of the supply against its 1.0% share, sat in that
  corner, 13.7 um from the nearest feed point. With centred straps at half the
  pitch no point of the core is more than about 7.6 um from a VDD feed point.

Scan
----

Every ``DFFHQN`` becomes ``SDFH`` of its drive and flavour under its own name.
The chains are stitched after a quick initial placement, grouped by gated
branch and ordered in a serpentine over 10.8 um bands. A synchronizer's first
stage is always followed by its second, so no chain ends on a first stage.
With the 16,598 flops of the RTL at ``aeccb24`` the twelve core chains hold
1,372 flops each and the fabric chain 134, under the plan's 1,500
(``r28``).

Each ``scan_out`` port is driven by an ``AND2x4`` of the chain's last flop
and ``scan_en``, so that it is low, and known, out of shift. With a buffer
there, the last flops of chains 2 to 4 in ``r07`` held no reset, and
``make gate-reset`` found those three ports unknown after reset. The flow
constraints time ``scan_en`` for hold only, and sign-off holds it by case
analysis (0 in func, 1 in shift), so the gate adds no timed path.

Placement
---------

Target density 0.62, no padding, timing- and routability-driven global
placement, ``repair_design`` with 20% slew and capacitance margins, then
detailed placement. With one site of padding a side, as up to ``r14``, the
padded cells of the frozen RTL filled 66% of the free area, and the placer
replaced the 0.62 by a uniform 0.67 (``GPL-0302``,
``runs/r14_sixth_pass.rst``). Without it (``r17``) the placer keeps the
target, setup with ideal clocks went from -71.2 to -33.7 ps, and the
detailed route converged no worse (``runs/r17_seventh_pass.rst``). Clock wires are estimated on M5 (``set_wire_rc -clock
-layer M5``), because the kit's estimate of 51 ohm/um is 2.7 times M5's.

After global placement, each SRAM's read-data registers and read clock gate
are brought into the half channel before its pins (``PLACE_READ_REGION_UM``,
7 um from the pin edge), keeping their height, and the detailed placer
legalizes them there. The placer had spread them between the pin channel and
the read multiplexer by the other macros, and the tree stage then moved each
read gate to the centre of its registers, across a macro from the SRAM's pins
(``runs/r11_r12_passes.rst``). Placement regions for them stopped the global
placer (``GPL-0305``).

Clock tree
----------

Each unit's clock gate stays where placement put it, and each gated branch
gets a tree of its own from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``),
clustered by 20 sinks within 40 um. The SRAM clock pins hang on gates of their
own (``ICGx4``).

- Macro row crossings (``flow/clock_leaves.tcl``, ``part_row_crossings``).
  Over the macro row only M6 runs east-west, and on ``r13``'s global routes
  it was about 72 to 97% full over ``u_snap1`` (guide counts against a capacity counted by hand), so that clock nets joining two
  sides of a macro were taken round it in zigzags: the leaf-level net of
  ``clkbuf_4_7__f_u_cache.gclk``, in the ``u_snap0``/``u_snap1`` channel with
  all eight loads in the central channel, ran 179 um for a 50 um span. The
  tree builder had put that buffer where its H-tree point over ``u_snap1``
  was legalized, on the wrong side of the macro. The core is cut into parts:
  the north band above the row, and below its top the free columns between
  the macros (abutting macros merged). A clock net driven by a tree buffer
  whose loads lie in a part other than the driver's, or in two parts below
  the row's top, is parted: the driver keeps its own part's loads and the
  north band's (a driver in the north band keeps the part with the most
  loads), and each other part gets a copy of the driver on the same
  input nets, so that every path keeps its number of stages. A copy on a
  net of registers stands at their centre, so that its input net is the
  one that crosses, and is parted in a later round; a copy on a net of
  further buffers or gates stands in the north band above its loads, so that
  the net above it runs in the north band only. A driver with no load left
  in its own part moves to its largest part. This runs after the builder,
  after the slow-leaf splits and after each balance round
  (``CTS_ROW_ROUNDS`` = 8 rounds each time). On ``r13``'s placement
  (``r14``, ``runs/r14_sixth_pass.rst``) it made 94 copies and 14 moves,
  the largest clock detour at global route fell from 128.8 to 42.1 um, and
  the port registers from -34.1 to +81.1 ps about the mean to -41.3 to
  +22.4 ps. It also made the balance worse (45.0 ps at the estimate, 1,526
  delay buffers, 40 ps more latency), since the copies in the north band
  lengthen the branches that they serve.
- Slow leaves. The builder's leaf nets run 50 to 110 um where a unit's
  registers are spread (``u_rls.u_wsum_re``, the SRAM read-data registers,
  the output delay stages), and on ``r08``'s tree stage 93 register pins were
  already over 60 ps at SS. A leaf net with a register pin over 40 ps at SS
  (estimated wires) is split in two along its longer side: a copy of its
  driver on the same inputs takes the half of the loads further from the
  driver and stands at their centre. Both halves keep their number of
  stages, so the split adds no latency to some registers of a branch only,
  as a buffer in series does. In the trials before ``r09``
  (``runs/r09_fifth_pass.rst``) this took the pins over 50 ps at SS from 198
  to 14 (three rounds, 115 nets).
- Register levels (``level_registers``). A register that hangs on a clock
  net beside the tree's buffers or gates sits a stage above its neighbours.
  In ``r20`` ``u_rls.narrow_count[1]`` shared a net of the RLS P buffers'
  tree with three leaf buffers and reached global route 65.4 ps before the
  mean, 15 ps outside the port registers' window, and the balance, which
  moves whole branches, cannot reach one register. Such registers get a
  buffer of their own on that net, of the master of a buffer beside them
  (``clklevel``), which counts as part of the branch above it: as a branch
  of its own, the balance took it out again in the first trial (``r21``,
  ``runs/r21_level_trial.rst``).
- Branch balance. Up to six rounds move whole gated branches by ``BUFx4``
  steps of about 20 ps towards a target at the slow corner. The target is the
  mean latency, raised to the latest branch that has no buffer of its own,
  less the 8 ps tolerance: such a branch (the SRAM read-data and write-data
  gates sit behind buffers that they share with other branches) can only be
  matched by delaying the others. In the same trials the worst branch stayed
  48 ps late with the mean as the target, and came to 17.4 ps off with the
  raised target, for about 600 delay buffers and 40 ps more insertion delay.
  A branch's delay buffers stand at its driver. Delay that every branch below
  one clock net needs goes once on that net (``hoist_moves``,
  ``CTS_BALANCE_HOIST``): where every load of the net above a branch's
  driver drives a branch to be delayed, the smallest of their steps moves up,
  level by level. In ``r17`` each of the coefficient bank's 24 gates had
  drawn a chain of eight or nine buffers at its output, and the 79 of them
  legalized into one 10 um tile above ``u_snap1`` held 564 of the router's
  6,190 violations after iteration 1 (``runs/r17_seventh_pass.rst``).
- Setup and hold are then repaired with margins of 10 and 15 ps. The tree's
  buffers are held (dont_touch) and any clock gate that a repair swaps or
  resizes is put back, here and in the global-route repairs: in ``r20`` the
  setup repair swapped the root buffer, a first-level buffer and the buffer
  and gate above the RLS engine to SLVT, the worst branch drifted from 35.5
  to 53.6 ps off the mean, and setup after the stage came to -27.1 ps. With
  the tree held (``r21``), the branch stayed at 34.8 ps and setup came to
  -8.5 ps.

Global route
------------

``flow/groute.tcl`` writes ``7_global.odb`` (``make groute``).

- The capacity of each layer is adjusted on its own: 0.25 on M2 to M4, 0.15 on
  M5, 0.10 on M6 and M7. Over the macro row, which blocks M1 to M4, only M6
  runs east-west, and with 0.25 everywhere clock nets that crossed the row
  detoured around it. In ``r06`` the net ``clknet_3_2_0_u_cache.gclk`` ran
  122 um for a span of about 34 um, and the leaf net of
  ``clkbuf_4_4__f_u_cache.gclk`` drove 52 fF where the tree had estimated 28,
  so that one branch arrived 100 ps late. On the ``r06`` tree the per-layer
  adjustments took the worst branch at global route from 143.0 to 43.6 ps
  off the mean, setup from -193.1 to -125.3 ps at SS and hold from -135.2 to
  -60.0 ps at FF.
- Leaf buffers can be brought to their loads (``flow/clock_leaves.tcl``,
  ``ROUTE_LEAF_MOVES``, off): the
  loads of each leaf net are grouped by distance (20 um, single linkage), the
  buffer moves to the centre of its nearest group when that centre is more
  than 20 um away, and each further group over 20 um from it gets a copy of
  the buffer on the same input net. Every register keeps its number of
  stages. In ``r09`` every register clock pin over 60 ps at TT (36, up to
  131.6 ps) was an SRAM read-data register whose leaf buffer stood 25 to
  55 um away, mostly on the far side of a macro. The placer spreads each
  SRAM's read-data registers between its pin channel and the read
  multiplexer by the other macros (``u_snap3``'s registers sit at x = 62 and
  171 um, its pins at 177 um), so the tree builder's leaf clusters span a
  macro or a channel, and the router took those leaf wires round the macros,
  108 to 130 um for 28 to 54 um between pins. On ``r09``'s tree the rule
  moves or adds 94 buffers on 89 leaf nets. ``r11`` ran with the rule and
  ``r12`` without it from the same tree, and both met far worse timing at
  global route than ``r09`` for a cause elsewhere
  (``runs/r11_r12_passes.rst``), so the rule stays off until a pass has been
  judged with it.
- Leaf nets with a register pin over 50 ps at SS on the global routes are
  then split as in the tree stage, and only the changed nets are routed again.
  Until ``r08`` a ``BUFx8`` was put in series in front of the slow pins
  instead. Four of ``r08``'s 40 such buffers stood in front of clock gates
  and delayed 862 registers by 32 to 38 ps, and the worst branch went from
  61 to 91 ps off the mean.
- Port capture skew (``skew_port_captures``). A register that an input's
  path reaches with less than 25 ps of setup slack at SS is clocked later by
  whole ``BUFx4`` steps at its clock pin (``clkskew``, counted in the
  branch above it), as far as the paths that it launches keep 25 ps and its
  offset from the mean stays under 20 ps at each corner, counting 20 ps a
  buffer. That count is short: on ``r22``'s global routes, with a limit of
  30 ps, ``u_rls.pi_reading`` took two buffers from at least 10 ps before
  the mean to 47.6 ps after it (sign-off's limit is 50 ps). An input's budget
  counts from the mean arrival, and in ``r21`` the RLS engine's control
  registers, at the early end of a branch of 228 registers, were clocked
  35 ps before it: the ``evt_valid`` paths into them, SLVT from the port
  on, missed setup by 24.8 ps at global route (``runs/r21_level_trial.rst``).
  The hold repair below takes up the paths into the delayed registers.
- Clock-gate enables (``flow/gate_enables.tcl``). A gate's enable is checked
  at the gate's own clock pin, high in the tree, while the registers that
  launch it sit at the leaves: in ``r22c`` the RLS engine's gate, 128 ps down
  the tree, took its enable from ``core_rst``'s register, clocked at 736 ps,
  and missed the check by 15.2 ps after repair. ``repair_timing`` works on
  such a check but stops once resizing is spent (``r22b``: -25.8 ps). Gates
  whose enable has less than 20 ps of setup slack (``ROUTE_GATE_MARGIN``) are
  moved to the median of their nets' other pins (clock driver, gated-clock
  loads, enable driver) and legalized; each is then given back, as ``BUFx4``
  delay buffers in front of its clock pin (``clkgate``), the latency that its
  loads gained, to the nearest 20 ps step; and a register that launches a
  short enable is hung one stage higher, on the net above its leaf buffer,
  where its outputs keep 15 ps of hold and its inputs 40 ps of setup. Each
  step is routed again before the next reads the timing. In ``r24``, before
  repair, five gates were short (``u_bank`` -22.2 ps, ``u_lane0`` -16.8,
  ``u_lane1`` -16.5, ``u_rls`` -16.4, ``u_output`` +5.7). The RLS gate moved
  from 74.2 to 87.8 um up, into the row of its clock driver, its three loads
  and its enable's ``OR4``; its loads came 9.5 ps earlier and, rounded, took
  no delay buffer; ``u_bank.select_term[2]`` was hung higher, and
  ``core_rst``'s register was left (13.6 ps of hold). After repair the RLS
  gate's check stood at -5.8 ps (``r22c``: -15.2), and the worst path was
  ``evt_valid`` into the RLS engine at -7.7 ps, whose registers the move had
  made 9.5 ps earlier (total -24.0 ps, against -20.6 in ``r22c``). A trial
  on ``r21``'s tree (``r26``) rounded the delay buffers up wherever the
  enable was still short: the lanes' gates, whose loads had come 2.7 and
  1.9 ps earlier, took a 20 ps buffer each, and global route ended at
  -17.3 ps with -248.9 ps in all (``tag_valid`` and
  ``u_cache.u_recall.select_lo[3]`` first), so the count stays at the
  nearest step.
- The repairs leave the clock tree alone: every buffer that drives a clock
  net is held (``setDoNotTouch``), and any swap or resize of a clock gate is
  put back after each repair, since the gates' enable and test inputs are
  data nets that the repairs may need to buffer. In ``r08`` the repairs
  swapped two of the three root buffers to SLVT, and the two halves of the
  tree drifted 21 ps apart at global route and 27 ps after routing.
- ``repair_design`` buffers signal wires over 100 um (``ROUTE_MAX_WIRE_UM``):
  in ``r21`` a ``BUFx3`` by ``u_snap3`` drove a scan input beside it and two
  ``OA222`` inputs 110 um west, which global route passed at its 30% slew
  margin and sign-off read at 413.4 ps of slew at SS (limit 320). At 100 um
  that net gets a buffer (``r22c``: 1,106 buffers in 847 nets); at 80 um
  (``r22b``: 1,636 in 1,248) the rule also buffered ``core_rst``'s fan-out
  on the path into the RLS engine's clock gate, whose enable fell from
  -15.2 to -25.7 ps at global route.
- ``repair_design`` (slew and capacitance margins of 30% and 10%) and
  ``repair_timing`` (setup margin 10 ps, hold 15 ps) then work on
  global-route parasitics. In ``r07``, at a 10% slew margin, extracted slews
  passed the 320 ps limit by up to 32% on nets of 57 to 122 um with one to
  four loads, driven by ``BUFx2``, ``INVx1`` and ``SDFHx1``, so the margin is
  now 30%. Legalization moves are routed again
  incrementally. In a trial on the ``r06`` tree, with the branch moves below
  still in, this reached +5.1 ps of setup at SS and +14.1 ps of hold at FF at
  global route, for 3,800 more cells.
- Branches are not moved on global routes. Moving them by whole buffers made
  the spread worse in every round: 43.6 ps, then 72.2 and 69.6 ps with a full
  global route between rounds, and 68.0, then 82.8 and 87.9 ps with
  incremental ones. A buffer in front of a long, detoured clock wire adds much
  more than the 20 ps step. Removing buffers after a second global route also
  crashed the router (``GlobalRouter::removeNet``).

Detailed route
--------------

``flow/route.tcl`` reads the global routes from ``7_global.odb``, routes on
M2 to M7 and extracts the parasitics (``7_route.spef``). The router needs about
36 GB at 8 threads, and two hours at about 95,000 cells. Violations are
reported, and the run goes on to the sign-off, whose routing check fails on
them. The router writes its violations after every iteration from the
second on (``route_drc.rpt-N.rpt``), so that a route that converges slowly
shows where they gather before it ends.

Clock leaf patch
----------------

``flow/patch.tcl`` (``make patch``) reads the routed database and its
parasitics at TT, the corner at which sign-off judges clock pins, and writes
``7_patch.odb`` and ``7_patch.spef``. Leaf nets with a register clock pin over
50 ps (sign-off's 60 ps less a margin) have their buffers brought to their
loads as at global route (below), only the moved and new buffers are
legalized, and only the nets on their pins, and the nets that lost loads to a
copy, lose their wires and are routed again. The route is off
(``LEAF_REROUTE = 0``) until it converges on this block, and the stage then
lists the slow pins, changes nothing and only extracts.

- The router's first iteration still walks the whole die. On ``r09``'s
  routed database the 12 buffers of the 10 slow leaf nets took 25 minutes for
  that iteration, which ended with 3,070 violations, nearly all M1 and M2
  spacing, and the second iteration had taken them only to 2,994 at 40% of
  the die after 12 minutes, so that run was stopped (``r10``). A fix on the
  routed database costs hours on this block, so the same rule was tried at
  global route (below), and this stage is the check after routing, with its
  route switched off.
- The first try stopped ten minutes in on ``DRT-1231`` at
  ``pass_d[5]/SE``, a pin of the untouched scan-enable net far from every
  moved buffer. A second ``detailed_route`` in the same session then routed
  the whole block again (14,385 violations at 60% of its first iteration, as
  in a full route). The stage now lists such pins in
  ``7_patch_blocked.txt`` and stops, and make starts it again with those nets'
  wires taken off as well, up to four times.

- Signal slew (``LEAF_SIGNAL_SLEW``, 280 ps at TT, sign-off's 320 ps less
  12.5%). In ``r24`` a ``BUFx5``, already SLVT, drove 32 gate inputs 40 to
  53 um west of it at 440 ps of slew; global route had passed the net within
  its 30% margin, and the ECO had no faster flavour for it. Each signal net
  with an input over the mark has its loads grouped as the clock leaves'
  are, and every group further than 20 um from the driver gets a driver of
  its own at its centre: a copy of the driver on the same inputs where that
  is a buffer, so that no load gains a stage, and a ``BUFx4`` in series
  otherwise. A buffer whose loads all stand near it gives the further half of
  them, along the longer side of their box, to a copy of itself (``r24``:
  ``net5110``, 100 loads within 11 um, 321.1 ps at FF). The new cells go the
  leaf patch's way: legalized with the rest locked, and only the changed
  nets routed again. On ``r24``'s routed database the rule adds copies for
  ``net6542``, ``net6690`` and ``net5110`` and a buffer on ``_007750_``.
  With the other wires kept, their route walked the whole die as the leaf
  patch's did: 2,503 violations at 90% of the first iteration, then
  ``DRT-1231``; at the next try 2,928 and 2,731 violations after two
  iterations of 26 minutes, then ``DRT-1231`` on another untouched scan pin
  (``r27``, ``runs/r27_patch.rst``). So, with ``LEAF_ROUTE_ALL = 1``, every
  wire is taken off after the split and the block is routed again from the
  global routes, as the route stage routes it: a second detailed route,
  which on ``r27`` took 1 h 52 min and ended its eighth iteration with no
  violation (33,897 after the first, 129 after the fourth). So the split and
  its route run only where a net reaches ``LEAF_SIGNAL_ROUTE_SLEW`` (305 ps
  at TT, sign-off's 320 ps less 5%, since ``r24``'s slow net read 4% more at
  FF than at TT); nets between the two marks are listed. ``r28``'s one such
  net, ``net4557``, read 297.8 ps at TT. The settings are named ``LEAF_``,
  so that only this stage's stamp holds them.
- The split is made on the routed database because that is where the
  slews that sign-off reads are known. On ``r24``'s final database the three
  slow nets read 2.5 to 2.6 times their placement-estimated slew at SS;
  among the twelve slowest nets of 12 loads or more the ratio ran from 1.5
  to 2.6 and did not follow the estimate (``net6477``: 103 ps estimated,
  257 ps extracted; ``runs/r27/estimate_vs_extracted.txt``). To bring the
  three under 320 ps at global route, the estimates would have to be held
  under about 120 ps (320 / 2.62), a margin of 62% on every net; how many
  nets that would buffer was not counted.
- Port registers (``LEAF_PORT_WINDOW``, 45 ps, sign-off's 50 ps less a
  margin). Sign-off holds the registers that ports launch or capture to 50 ps
  about their clock's mean arrival at each corner. The tree stage and global
  route move a register only for setup, and in ``r28`` the uplink registers
  on one short leaf of ``core_clk`` stood early of the window through global
  route (``u_regressor.entry_age[1][0]`` at -43.9 ps at SS after the tree,
  -51.9 ps at global route). Before the patch session, ``flow/port_window.tcl``
  reads the routed database at SS and FF and lists each port register more
  than 45 ps before the mean with the tree's delay steps (``BUFx4``, 20 ps at
  SS) that bring it inside, as far as the setup slack of what it launches
  (10 ps) and the hold slack of what it captures (5 ps) allow at each corner.
  The patch stage inserts them in front of the clock pins and routes them with
  the rest. A slower flavour on the leaf buffer instead, tried with the ECO's
  swap rule on ``r28``'s global-route database (placement estimates), moved
  such a register by 0 to -3.6 ps.

ECO
---

``flow/eco.tcl`` works on the database of the patch stage with its extracted
parasitics.

- Swaps between flavours keep each cell's outline and pins, so the routed
  wires stand. First, a register that an input's path reaches with less
  than the setup margin is clocked later where its leaf buffer takes the
  next slower flavour (``skew_ports_by_flavour``, LVT to RVT), and where
  the leaf is already RVT or the endpoint is still short, the buffers above
  it, up to three buffers from the register (``SKEW_LEVELS``): a swap stays
  where the endpoint gains, no data pin of a register under the buffer falls
  below its floor (setup on outputs at the setup margin, hold on inputs at
  ``SKEW_HOLD_FLOOR``, 0 ps, since the hold swaps follow), no port register
  under it passes 45 ps after its clock's mean at SS or FF
  (``SKEW_PORT_WINDOW``) and no macro is under it. On ``r28`` the recall
  unit's ``write_row[3]`` stood 24 ps before the mean at SS behind an RVT
  skew buffer, and its path from ``evt_valid`` missed by 12.2 ps after the
  leaf swaps; the leaf's own driver and the row buffer above it took it
  from -12.2 to +4.4 ps (``runs/r28_new_rtl.rst``). A clock gate
  whose enable is short of the setup margin is clocked later the same way:
  the buffers above it that clock nothing else take the next slower flavour,
  nearest first, where the enable gains, the other endpoints' worst setup
  keeps its margin (or does not fall further) and the worst hold stays
  positive (or does not fall further) (``delay_gates_by_flavour``). The step
  runs once before the setup, slew and hold swaps and once after them, with
  a hold round after it. On ``r21``'s patched routes, tried alone, the swap
  was put back: a scan path into the RLS engine fell from +2.7 to -1.9 ps of
  hold. In the whole stage there, the first try was put back as well, and
  after the hold swaps the RLS gate's clock driver went to RVT, its check
  from +1.1 to +9.0 ps and the other endpoints' worst setup from -14.6 to
  -6.4 ps, and the stage ended at -6.4 ps on one endpoint with hold at
  +11.1 and +9.0 ps at SS and FF (it had ended at -14.6 ps on 11).
  Setup then swaps the capturing register and the cells on each failing
  path to the next faster flavour, from the endpoint back, where hold at the
  cell stays over its margin; an SLVT register sets up sooner (3.4 ps on
  ``write_row[3]``). Nets whose slew passes 288 ps (sign-off's 320 ps less a 10%
  margin) get their driver swapped to the next faster flavour, which drives
  about 13% harder (``BUFx2`` at SS), where the net's slew falls and hold at
  the driver keeps its margin; tie cells have one flavour. On the ``r07``
  routed database that swapped 64 drivers of 70 such nets and left 27 over
  288 ps. Hold swaps one cell a
  path to the next slower flavour (SLVT to LVT, LVT to RVT), the cell nearest
  the endpoint whose setup slack stays over 5 ps and whose net stays under
  288 ps of slew. Flops are swapped too,
  since a scan path from one flop to the next has no other cell; clock gates
  and latches are left alone. The stage stops if any cell was added or
  changed its outline, or if any net lost its wires.
- Setup and hold are repaired against margins of 5 and 10 ps. Up to ``r09``
  the stage converted both margins to the timer's units before
  ``find_timing_paths``, which converts ``-slack_max`` itself, so both came to
  zero and only failing endpoints were looked at. The ``r09`` path from
  ``scan_in[3]`` at +1.8 ps at SS (flow constraints), which sign-off read at
  -0.06 ps, was therefore never repaired.
- In ``r07`` the first version called ``repair_timing`` with the Vt swap
  alone and ended the incremental global route after the swaps. Both reroute
  the nets of the swapped cells globally and take their detailed wires off:
  187 nets were open at sign-off (lvs, routing and parasitics). The stage now
  swaps by its own script for setup too and leaves the incremental router
  open. On the ``r07`` routed database that version lost no wire and took
  setup from -21.1 to +1.0 ps at SS with 20 swaps, and hold from -12.9 to
  -5.1 ps at FF with 61.
- On the ``r06`` routed database a first version, whose setup repair still
  had its last gasp, took setup from -256.1 to -11.8 ps at SS with 653 Vt
  swaps, but also sized up 14 cells and swapped pins on 2, which would need new
  wires; those moves are now off. Without them, setup went from -256.1 to
  -37.1 ps with 775 Vt swaps. Hold swaps without flops slowed 2,103 cells and
  took the total negative hold slack from -37,048 to -29,432 ps; the worst
  stayed at -121.0 ps at FF. A scan path from one flop to the next has no
  cell between the flops, so flops are now swapped as well, which has not
  been tried on its own.
- Repairs that need new wires (branch balance, clock-pin slew buffers,
  ``repair_design``, buffering for setup and hold) run only with
  ``ECO_REROUTE = 1``. The router then routes the whole block again: in
  ``r06`` that reroute had 25,016 violations after its first iteration and
  was still in its second after 70 minutes.
- A leaner trial on the ``r07`` ECO database changed only what needs new
  wires for hold and slew: ``repair_design`` and ``repair_timing -hold``
  (margin 10 ps) resized 8 cells and added 245 buffers in 93 seconds, and 511
  nets lost their wires, with every other cell locked. The router's pin access
  then took 9 minutes, and its first iteration walked the whole die: 10% of it
  after 5.5 minutes, at 25 GB. The trial was stopped there, since it would
  have met the next pass's detailed route in memory. An ECO with new cells
  costs about a detailed route's first iteration on this block (an hour, at
  least 25 GB), so the stage keeps to flavour swaps.

Project reports
---------------

Four targets measure what the sign-off command leaves to us. Each reads the
final files (``build/fjord_pimc/6_final.odb`` and, where it times,
``6_final.spef``), writes ``build/fjord_pimc/reports/NAME.txt`` and ends that
report with a PASS or FAIL line, which is also its exit status. An input that
is missing or can't be read fails like a missed target. ``REPORT_DB`` and
``REPORT_SPEF`` name other files, and an empty ``REPORT_SPEF`` estimates the
parasitics from placement, which the report then states.

- ``make slvt-share`` counts the standard cells by flavour and fails when over
  28% of them are SLVT. Taps, fill and decap carry no logic, so they are left
  out of the count and listed on a line of their own.
- ``make acc-loops`` times the two lanes' accumulate loops alone, at SS in
  functional mode with the extracted parasitics. The registers are those of
  ``PLACE_ACC_REGISTERS``, and the target fails on negative slack or when a
  lane has no path from its accumulator back to itself.
- ``make clock-slew`` reads the slew at every pin of the clock trees
  (buffers, clock gates, and the clock pins of registers and macros) at SS and
  FF in both modes, one session each. Each pin is judged against the limit
  that the mode's constraints set with ``set_max_transition -clock_path``, and
  the target fails while they set none. The sign-off constraints set none, so
  ``make signoff`` leaves this target out. The sign-off command's own clocks
  check holds every clock pin to 60 ps at TT.
- ``make ir-share`` reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` from the
  IR folder of a sign-off run (``IR_DIR``, by default
  ``build/signoff/fjord_pimc/ir``). It fails when either rail drops more than
  1.0% of the 0.70 V typical supply, the block's share of the IR limit
  (integration notes, Power). The hand-made results in ``tests/cases/ir_within``,
  ``ir_over`` and ``ir_garbled`` show a pass, a drop over the share and a
  broken line.
