r10: clock leaf patch and ECO margins on the fifth pass's routed database
=========================================================================

The sixth run is a trial on ``r09``'s routed database (RTL ``d10e95b``), in a
clone of ``9f66d69`` with ``r09``'s build copied in. It tried the two fixes for
``r09``'s sign-off misses where they arise, after routing: the clock leaf
patch stage for the clock-pin slew, and the ECO's setup and hold margins for
the hold miss. The ECO fix closed hold at sign-off. The patch stage's
incremental route did not converge in time and was stopped, so the leaves are
now brought to their loads at global route instead (``doc/flow.rst``, Global
route), first in ``r11``.

Clock leaf patch
----------------

At TT on the routed database the stage found 37 register clock pins over
50 ps on 10 leaf nets, worst 131.6 ps (``u_snap3.rdata[108]``). It moved 9
leaf buffers by 27 to 55 um to their loads and added 3 copies::

    clknet_4_4__leaf_u_snap3.rdata_clk: clkbuf_4_4__f_u_snap3.rdata_clk moved 51.8 um to its 3 nearest loads
    clksplit_0_clknet_4_7__leaf_u_snap3.rdata_clk: copy clkpatch_0_clksplit_0_clkbuf_4_7__f_u_snap3.rdata_clk for 1 loads 54.6 um from the driver
    12 clock buffers moved or added

The 19 nets on their pins lost their wires. Three attempts at the route:

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
   * - first session
     - stopped 10 minutes in, at 40% of the first iteration, on ``DRT-1231``
       (``pass_d[5]/SE`` has no access point), a pin of the untouched
       scan-enable net ``net8125``
   * - second call, same session, ``net8125`` unrouted
     - routed the whole block again: 7,804 violations at 30% and 14,385 at
       60% of the first iteration, as in ``r09``'s full route (6,788 and
       13,265); stopped
   * - new session, ``net8125`` unrouted from the start
     - first iteration 25 minutes over the whole die, 3,070 violations (1,633
       M1 and 1,217 M2 metal spacing); second iteration at 2,994 after 12
       minutes and 40% of the die; stopped at 50 minutes

At that rate the route would have taken hours, with the next pass's routing
due on the same memory, so it was stopped. The stage now starts a new session
after ``DRT-1231`` (second row), and brings leaves to their loads only where a
pin is still over 50 ps after routing.

ECO margins
-----------

``find_timing_paths`` converts ``-slack_max`` from user units itself, and the
ECO converted its margins before passing them, so the 5 ps setup and 10 ps
hold margins came to zero. The ``r09`` path from ``scan_in[3]`` at +1.8 ps at
SS on the flow constraints was therefore never repaired, and sign-off read it
at -0.06 ps. With the margins fixed, the ECO ran on ``r09``'s routed database
(``7_route`` taken as the patch stage's output), then the finish stage and
``signoff run`` at ``-j 6``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r09``
     - ``r10``
   * - ECO hold swaps
     - 3 cells (3 endpoints under 0 ps)
     - 52 cells (42 endpoints under 10 ps)
   * - hold after ECO, flow constraints (SS, FF)
     - +1.8, +2.2 ps
     - +16.3, +7.1 ps
   * - sign-off hold (SS, TT, FF)
     - -0.06, +6.0, +2.2 ps
     - +14.4, +13.4, +7.1 ps
   * - sign-off setup at SS
     - +3.8 ps
     - +3.8 ps
   * - sign-off
     - OPEN, 25 passed
     - FAIL, 26 passed (slack fails only because its pending row no longer
       covers a miss; clocks open at 131.6 ps, as in ``r09``)

The sign-off run had no lock to compare in this clone and reports the lock
check as not applicable.
