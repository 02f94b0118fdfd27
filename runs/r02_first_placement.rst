r02: first placement
====================

The RTL of commit ``e826e44`` went through synthesis, floorplan, grid, scan
swap and placement (``make place``: timing-driven global placement,
``repair_design``, detailed placement, no ``repair_timing``). Timing is at SS
with 5% derates, 30 ps setup uncertainty and ideal clocks.

.. code-block:: text

   die 232.794 x 155.520 um, core 230.634 x 153.360 um, 35370.0 um2
   synthesised cells 12416.7 um2, macros 6681.3 um2, utilization 54.0%
   swapped 17444 flops to SDFH
   mode func, corner SS, placed, ideal clocks
   worst setup slack -168.5 ps, total negative -5244.8 ps
   worst hold slack 20.2 ps, total negative 0.0 ps
   mode shift, corner SS, placed, ideal clocks
   worst setup slack 422.2 ps, total negative 0.0 ps

Every failing path of the 30 worst was inside the RLS engine, with 28 to 33
levels of logic:

.. code-block:: text

   -168.5 ps  depth 32  u_rls.g_pbuf[1].u_pbuf.read_pos[0] -> u_rls.u_ppost.g_part[1].u_diff...seg_sum_inc[22]
   -130.1 ps  depth 29  u_rls.round_im[25] -> u_rls.u_wsum_im.g_segment[1]...seg_sum_inc[22]
   -108.7 ps  depth 29  u_rls.pp_in_group[0] -> u_rls.u_ppost.g_part[0].diff[23]

The ping-pong buffer's read select fed the subtraction of the ``P`` update in
the same cycle, and the weight update's rounding fed its segmented add. A
rerun on the RTL of commit ``d5448ff`` (the flow's own build at 19:38) showed
the same paths at -121.7 ps and, new among the worst, the cache's weight
channel accumulator (``u_cache.u_recall.u_chan_w.acc[4] -> acc[34]``, depth
28, -99.7 ps).

Fix: the buffer read select and the weight rounding get their own register
stage inside the engine's phases, and the cache's weight accumulator becomes
carry-save with a resolving add after the loop. Both keep every output bit and
cycle, since the engine finishes about 100 cycles before its release and the
weights about 70 cycles before ``E + 271``. The bench is the check.

The lanes' accumulate loops (``u_lane0``, ``u_lane1``, carry-save) were not
among the failing paths. Their separate report comes with the clock tree run.

The scan stage stitched eight core chains of 2,168 flops and one fabric chain
of 101, over the plan's 1,500. With nine scan ports and 17,444 flops the plan's
limit can not be met, so it is listed as a miss.
