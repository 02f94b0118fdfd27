r04: clock tree and a first routing attempt
===========================================

The back-end scripts (clock tree, routing) ran on the placed database of the
working tree after ``a40f539``. These scripts are not committed yet, so this
record can not be repeated from a commit. It is kept because it decided the
next fixes.

Clock tree (SS and FF loaded, 12 minutes, 3.7 GB)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register latency, min / mean / max (ps)
     - 456 / 480 / 519
     - 265 / 281 / 316
   * - port registers from the mean (ps)
     - -23 to +21
     - -16 to +16
   * - worst setup (ps)
     - -222
     - +65
   * - worst hold (ps)
     - +16.9
     - +12.5

- 7,515 hold buffers were added, mostly on scan-input paths. The cell count
  went from 88,253 to 95,777.
- The tree builder left gated branches up to 60 ps apart, which put the port
  registers outside the 30 ps window. A step that moves each branch to the
  registers' mean by whole buffers brought them to plus or minus 23 ps.
- Only two setup failures remain. In both, ``evt_valid`` drives an RLS
  clock-gate enable through the cache's unregistered ``accept``
  (``u_rls.u_gate`` at -220 ps, ``u_rls.u_capture_gate`` at -50 ps). The gates
  are clocked about 350 ps ahead of the registers, so the 500 ps input budget
  leaves almost nothing. The fix is in the RTL: the enable must come from the
  registered event valid.
- The flow's constraints timed ``scan_en`` for setup at 1 ns, which showed
  15,111 false failures. The flow's own constraints need a setup false path
  from ``scan_en``, with its reason written beside it.

Routing (failed)
----------------

- Global route had no overflow, 30% of the tracks used (M2 51%) and
  963,537 um of wire. At global route: WNS -232 ps, hold -18.6 ps at FF.
- Detailed routing stopped on 11 nets at the pin edge of ``u_snap3``
  (DRT-0255). Every macro pin was reported off the routing grid (DRT-0418).
- Cause: the macros stand at y = 1.080 um, with every pin centre halfway
  between two M4 tracks. The fix is to move the row up 24 nm, to y = 1.104 um,
  or to let the macro placement snap to the track grid. Neither has been run
  yet.
- The router used 23 GB at 8 threads, so only one routing run fits on the
  machine at a time.

Not run: the ECO, fill, GDS, views and sign-off.
