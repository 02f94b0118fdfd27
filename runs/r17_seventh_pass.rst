r17: detailed route without the padding
=======================================

RTL ``b6fe0fb`` (the freeze), the flow of ``7b39e0a`` (the same flow files
as ``770623b``) with ``PLACE_PAD`` = 0 on the command line, at eight
threads, in a scratch clone. Its placement, tree stage and global route are
recorded in ``r14_sixth_pass.rst`` (the section on padding): at the end of
global route -4.9 ps of setup at SS, +11.5 ps of hold at FF, the port
registers from -41.3 to +44.7 ps about the mean, 100,001 cells.

Rebuilt from the committed files (``r18``)
------------------------------------------

A fresh clone of ``770623b`` with ``PLACE_PAD`` = 0 written into
``flow/settings.mk`` (not committed) rebuilt the same stages. Synthesis,
floorplan, grid, scan swap and placement came out byte for byte equal to
``r17``'s (``cmp`` on each database and stamp). The tree stage's database
differed in one cell's orientation (the detailed placer's mirroring step,
``DPL-0020``: 34,113 instances mirrored in ``r17``, 34,114 here; wire length
594,756.3 against 594,756.4 um), and the end of global route read the same
figures: -4.9 ps of setup at SS, +11.5 ps of hold at FF, 100,001 cells. The
flow repeats at eight threads up to that one flip. CI on ``aa8c76c``, with
``PLACE_PAD`` = 0 committed, placed the design byte for byte as ``r17`` did,
so ``r20`` below, built on ``r17``'s placement, is a build of the committed
flow.

First detailed route
--------------------

The router's violation counts after each iteration, beside the earlier
passes (``r09`` on the ``d10e95b`` netlist routed clean after iteration 8)::

    iteration          0       1      2     3     4     5     6     7     8     9
    r09 violations  32,332  4,441  2,927   201    27    17    11    11     0
    r14 violations  34,846  5,878  4,725   986   468   284   270   265   246   239
    r17 violations  35,824  6,190  4,241   902

    minutes a step     0       1      2     3
    r09               27      40     26    14
    r17               40      62     46    43

``r17`` follows ``r14``'s course, not ``r09``'s. It was stopped in its fourth
iteration, 3 h 20 min in, because it would not have ended inside the
session, and the router writes nothing before it ends: no database and no
list of where its violations lie. By type and layer after iteration 3 (the
router's own table), Metal Spacing on M3 leads (202), then Short and
``eolKeepOut`` on M2 to M4, with 4 to 18 on M5 and up to 5 on M6. In
``r14``'s last iterations the M5 and M6 violations stayed (8 to 15 on M5,
3 to 4 on M6) while ``r09`` had none above M4 from its fourth iteration on,
and each of ``r14``'s late iterations kept about two threads busy for 23 to
26 minutes: a few router windows that do not clear.

The route stage now asks the router for its violations after every
iteration (``-drc_report_iter_step 1``; the router writes none after
iteration 0).

Trial without the read region (``r19``)
---------------------------------------

``r14`` and ``r17`` share with each other, and not with ``r09``, the read
region (each SRAM's read-data registers and read gate before its pins,
``PLACE_READ_REGION_UM`` = 7) and the parting of clock nets at the macro
row. A scratch clone with ``PLACE_READ_REGION_UM`` = 0 and no padding
(``r19``) was taken through global route to see whether the read region
makes the dense tiles:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r17`` (read region)
     - ``r19`` (no read region)
   * - setup at SS with ideal clocks after placement
     - -33.7 ps
     - -33.7 ps
   * - tree stage: worst branch at SS; port registers about the mean
     - 58.7 ps; within 45 ps
     - 73.8 ps; -51.7 to +102.7 ps (``u_snap1.rdata[3]``)
   * - end of global route (SS setup, FF hold)
     - -4.9 ps, +11.5 ps
     - -54.4 ps, +13.9 ps
   * - port registers at SS after the slew splits
     - -41.3 to +39.1 ps
     - -57.4 to +86.2 ps
   * - global-route tiles (M2 to M4 guide cells per 5 um): 99th
       percentile; over 2,500
     - 2,450; 11
     - 2,510; 14

Without the read region the SRAM read-data registers' clocks come late
again (the cause recorded in ``r11_r12_passes.rst``), and the dense tiles do
not thin. The read region stays. ``r19`` was not routed.

Pins per tile
-------------

Signal pins of standard cells per 5 um tile on the global-route databases
(a script over the placed cells, not committed):

.. list-table::
   :header-rows: 1

   * - figure
     - ``r09``
     - ``r14``
     - ``r17``
   * - tiles with cells
     - 1,129
     - 1,131
     - 1,062
   * - median; 99th percentile
     - 295; 405
     - 300; 422
     - 323; 463

Without the padding the cells take 6% fewer tiles and the pin density rises
by about a tenth; ``r14``, with the padding and close to ``r09``'s pin
density, converged as slowly. Pin density alone does not explain the slow
routes.

Where the violations stay
-------------------------

The same global route was routed again with the violations written after
every iteration and the router stopped after its fifth iteration
(``-droute_end_iter 5``, a scratch setting), so that it would end inside
the session with a database. It repeats the first route's counts (35,824
after iteration 0, 6,190 after iteration 1, 4,241 after iteration 2), and
was stopped in iteration 3, without a database, to free the machine for the
route of ``r20`` below. Binned by 10 um tile, the report
after iteration 1 (a script over the router's report, not committed)::

    6190 violations
    by type and layer:
        1539  Lef58EolKeepOut on M2
        1169  Metal Spacing on M3
         560  Recheck on M2
         382  Recheck on M3
         351  Lef58EolKeepOut on M4
    densest 10 um tiles:
         564  x   70.0-  80.0  y  120.0- 130.0
         236  x   80.0-  90.0  y  120.0- 130.0
         149  x   70.0-  80.0  y  130.0- 140.0
         149  x   80.0-  90.0  y  130.0- 140.0
         143  x   70.0-  80.0  y  110.0- 120.0

One tile in 1,062 holds 9% of the violations, and the five densest, all in
x = 70 to 90 um, y = 110 to 140 um above ``u_snap1``, hold a fifth. After
iteration 2 (4,241 violations) the same tile held 475 and the five densest
1,116, a quarter: the rest of the die clears, those tiles do not. The
tile x = 70 to 80, y = 120 to 130 um holds 414 instances on the global-route
database: 90 scan flops of the coefficient bank (``u_bank.g_coef[k]``
x and y values), 10 clock gates, 20 ``BUFx12`` tree buffers and 79 ``BUFx4``
delay buffers of the tree stage's balance (``clkdelay``), which are 6% of
the design's 1,221. Of the 24 gates of the bank (``u_bank.g_coef[0..11]``,
x and y), 22 hang on seven leaf nets of the tree below
``u_bank.g_coef[0].u_new_gate`` and two on one of the tree builder's delay
buffers, and each drives a chain of eight
or nine delay buffers at its own output (a script over the database, not
committed; "loads" counts the driver's pin too)::

    ICG u_bank.g_coef\[0\].u_x_gate.u_icg at 77.7,121.0 clk from clkbuf_leaf_11_u_bank.g_coef\[0\].u_new_gate.clk (5 loads); chain after GCLK 9; then 2 loads
    ICG u_bank.g_coef\[5\].u_y_gate.u_icg at 78.2,122.3 clk from clkbuf_leaf_1_u_bank.g_coef\[0\].u_new_gate.clk (5 loads); chain after GCLK 8; then 2 loads
    ...

The balance puts each branch's delay buffers at the branch's driver
(``shift_branch``), so about 200 delay buffers were stacked at the bank's
gates, each on a clock net routed on M4 to M7, in the densest logic of the
block. This is the router's hot spot; the tiles of ``r14_sixth_pass.rst``
(the densest global-route tiles at x = 70 to 90, y = 85 to 130 um) lie
beside it.

Fix
---

Delay that every branch below one clock net needs now goes once on that
net (``hoist_moves`` in ``flow/clock_balance.tcl``, ``CTS_BALANCE_HOIST`` =
1): where every load of the net above a branch's driver drives a branch to
be delayed, the smallest of their steps moves up to that net, level by
level, in each balance round. The 24 bank gates then share one chain in
place of 24.

The first form hoisted the whole smallest step count (``r20a``, a scratch
run of the tree stage on ``r17``'s placement). The balance's first round
then added 541 buffers where ``r17``'s added 1,389, but the mean latency at
SS rose to 721.2 ps (``r17``: 627.8), the macros' clock pins stood 64.7 to
79.1 ps before the registers' mean, and setup before repair read -349.6 ps
at SS (``r17``: -245.7). A branch whose delay is all shared has no buffer
of its own to give back, and the balance raises every other branch's target
to such a branch when it comes out late, so the latency crept up round by
round. It was stopped before repair. Each branch now keeps one step of its
own (the smallest count less one moves up), and that run (``r20``, the
tree stage of this commit on ``r17``'s placement, ``PLACE_PAD`` = 0) gave:

.. list-table::
   :header-rows: 1

   * - figure at the end of the tree stage
     - ``r17``
     - ``r20`` (hoisted)
   * - delay buffers moved in six balance rounds
     - 1,389, 239, 74, 56, 30, 34
     - 692, 274, 199, 87, 40, 26
   * - delay buffers in the design; in the tile x = 70 to 80, y = 120 to
       130 um
     - 1,221; 79
     - 611; 9
   * - mean latency at SS; worst branch
     - 627.8 ps; 58.7 ps
     - 659.7 ps; 35.5 ps
   * - macro clock pins about the registers' mean at SS
     - +14.3 to +38.4 ps
     - -17.6 to +11.6 ps
   * - port registers about the mean, SS; FF
     - -36.4 to +37.5 ps; -26.2 to +41.9 ps
     - -44.2 to +30.0 ps; -29.5 to +38.7 ps
   * - before repair (SS setup, SS hold; total hold)
     - -245.7 ps, -110.6 ps; -51,646 ps
     - -297.0 ps, -69.9 ps; -45,890 ps
   * - after repair (SS setup, FF hold); hold cells; cells
     - -0.7 ps, +10.5 ps; 12,276; 98,946
     - -27.1 ps, +11.1 ps; 12,278; 98,346

The bank's gates now have none or one delay buffer of their own, with the
rest on the leaf nets above them. Setup after the stage's repair is worse:
the worst endpoint is the input-port path from ``evt_valid`` into
``u_rls.sel_a_gain``, whose register stands early in the port window
(-44.2 ps against -36.4 ps). The global route of ``r20`` follows.

Global route of ``r20``:

.. list-table::
   :header-rows: 1

   * - figure at the end of global route
     - ``r17``
     - ``r20`` (hoisted)
   * - setup at SS (worst, total); hold at FF
     - -4.9 ps, -4.9 ps; +11.5 ps
     - -23.0 ps, -140.4 ps; +15.0 ps
   * - worst branch at SS; macro clock pins about the mean
     - 61.6 ps; +3.3 to +33.7 ps
     - 49.0 ps; -22.7 to +17.2 ps
   * - port registers about the mean, SS; FF
     - -41.3 to +39.1 ps; -30.0 to +44.7 ps
     - -65.4 ps (``u_rls.narrow_count[1]``) to +43.1 ps; -37.3 to
       +40.0 ps
   * - global-route tiles (M2 to M4 guide cells per 5 um): densest;
       99th percentile; over 2,500
     - 2,946; 2,450; 11
     - 2,797; 2,536; 15
   * - cells
     - 100,001
     - 99,372

The guide counts do not see the stack of delay buffers, which was a
crowd of pins and vias on a few nets rather than of wires. ``r20`` is
further from timing than ``r17`` (setup, and one port register 15 ps
outside sign-off's 50 ps), so its detailed route was started to learn
whether the router now converges, not as a sign-off candidate.

Detailed route of ``r20`` (eight threads), as far as the session reached::

    iteration           0                                     1
    r09 violations   32,332   (27 min, 3 h 30 min of processor time)   4,441  (40 min)
    r17 violations   35,824   (40 min, 5 h 11 min)                     6,190  (62 min)
    r20 violations   34,946   (29 min, 3 h 43 min)                     4,958  (46 min)

The router's first iteration took about as long as ``r09``'s, where
``r17``'s long tail of slow windows had added a third. After iteration 1
the tile that held 564 of ``r17``'s violations holds 177, and the five
densest tiles 693 (14%, against 20%)::

    densest 10 um tiles:
         177  x   70.0-  80.0  y  120.0- 130.0
         172  x   90.0- 100.0  y  120.0- 130.0
         141  x   80.0-  90.0  y  120.0- 130.0
         110  x   80.0-  90.0  y   80.0-  90.0
          93  x  120.0- 130.0  y   90.0- 100.0

The bank's area is still the densest on the die, but at a third of what it
was. At 80% of iteration 2 the router's own progress line read 3,309
violations (``r17``: 4,293 at the same point). The route was still running
when the session ended; whether it converges is not known.
