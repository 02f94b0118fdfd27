r03: placement after the RLS and cache timing edits
===================================================

A fresh clone of commit ``a40f539`` ran the CI script (``.ci/run``, which
calls ``make ci``) from an empty build: the model's self-tests, the cases'
regeneration, the function checks, ``make place``, the floorplan check and
``signoff run --early``. It passed (exit 0). Timing is at SS, 5% derates,
30 ps uncertainty, ideal clocks.

.. code-block:: text

   mode func, corner SS, placed, ideal clocks
   worst setup slack -12.9 ps, total negative -65.6 ps
   worst hold slack 19.6 ps, total negative 0.0 ps
       -12.9 ps  depth 10  evt_valid -> u_cache.u_divider.remainder[3]
        -7.8 ps  depth 13  evt_valid -> u_rls.phase[1]
   mode shift, corner SS, placed, ideal clocks
   worst setup slack 702.0 ps, total negative 0.0 ps
   accumulate loops
   *lane0*acc_* (158 registers):     703.6 ps  depth  7
   *lane1*acc_* (158 registers):     707.0 ps  depth  7
   Design area 20862 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - worst setup, func (ps)
     - -168.5
     - -12.9
   * - total negative, func (ps)
     - -5,244.8
     - -65.6
   * - cells (no taps, no macros)
     - 86,305
     - 86,059
   * - SLVT cells
     - 1
     - 1

The engine's ping-pong read select and weight rounding got their own register
stage, its product trees end in registers, and the cache's weight channel
accumulates in carry-save form with its wide adds split over a register. The
bench and the model are unchanged and pass.

The remaining misses start at the ``evt_valid`` port (500 ps input budget):
the cache's commit decision is formed from the unregistered event valid, so
that an event in the match's last cycle can supersede it, and it fans out into
the divider and the RLS engine's phase register. The fix is to register the
commit and let the engine act on it one cycle later, which keeps the
specification's cycles. The bank's blend path (-4.6 ps) is the other near
miss. Both are left to the clock tree run, where repair can be judged.

The early sign-off run passed its checks: placement, sdc (21 of 21),
constrained (19 of 19) and exceptions. The floorplan check passed, with the
eight core chains of 2,242 flops open through ``signoff/pending``.

Not run: clock trees, routing, hold at FF, power and IR.
