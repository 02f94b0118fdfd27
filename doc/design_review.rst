Design review
=============

The plan was reviewed twice before design work, against the requirements
only. The first review worked concrete cases through the whole plan for normal
operation, for limits, errors and mode changes, and for the budgets. The second
review read the plan and the requirements and raised six further cases; nothing
was run for it. When ``NUM_COEF`` moved from 16 to 12, the design was reviewed
again at 12 by a reader with no part in it, from the requirements, the
specification and the package constants; nothing was run for that review
either. Each row gives the failing case, its severity, the fix now in
the specification and the run or test that covers it. Bench
runs are named by their ``+test`` argument, model self-tests by
``model/test_model.py``, and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The crossfade had no storage for its operands, and an RLS result landing
       in the shadow mid-ramp mixed raw and blended coefficients.
     - serious
     - Four sets (active, shadow, old, new), a 64-bit coefficient bus, only the
       blend writes the shadow during a ramp, and a write of the new set takes
       its own pass period.
     - bench ``crossfade``: a recall whose ramp spans an update, every cleaned
       sample against the model
   * - 2
     - A miss that superseded a hit during its P writes left P half recalled,
       so gamma could go negative.
     - serious
     - A committed recall always completes unless a later hit restarts it. A
       miss waits for it and ends with ``evt_hit`` low.
     - bench ``cache``: hit and miss pairs spaced 0 to 280 cycles apart
   * - 3
     - A save took the slot of one RLS update, so updates around it were 2,048
       cycles apart.
     - serious
     - The save copies P from the next update's ``pi = P x`` read stream and
       the weights as that update starts. It reads P itself only when no
       update comes within 1,100 cycles.
     - bench ``save``: save during traffic, recall of that entry,
       ``CNT_UPDATE`` against the model
   * - 4
     - Pairing of references and uplink depended on arrival time, so a long
       lead paired the wrong sets.
     - serious
     - Sets carry their arrival cycle and are paired by age against
       ``PAIR_DELAY`` within plus or minus 3 cycles, from a two-entry FIFO.
     - bench ``pairing``: both window ends, one-cycle wander
   * - 5
     - A pass with no new reference pair subtracted the estimate of an older
       sample, and the RLS trained on it.
     - serious
     - Such a pass gives a zero estimate, is counted and is never captured. A
       reference event that is not accepted breaks the sequence check.
     - bench ``pairing``: lone valids, dropped pairs, counters read back
   * - 6
     - The bridge's request and response words were cleared by reset, so a
       reset mid-transfer performed a wrong access or lost an acknowledge.
     - serious
     - The words have no reset and are loaded only when their side starts a
       handshake. Minimum reset lengths are stated.
     - bench ``reset_core``, ``reset_fabric``, ``reset_both``: resets in each
       cycle of a transfer, at the minimum length
   * - 7
     - Shift paths behind clock gates got no hold repair, because the timer
       passes no edge through a gate whose test pin is held at 1.
     - serious
     - The flow leaves ``scan_en`` free. Sign-off in ``shift`` applies the
       constant at the flops' scan-enable pins.
     - sign-off run ``r05``: hold in ``shift`` missed by 192 ps at SS and
       122 ps at FF, all from ``scan_en``'s ``ahb_hclk`` delay into core-clock
       gates; the shift constraints now time ``scan_en`` against
       ``core_clk`` alone. Sign-off run ``r08`` (one ``make signoff`` from a
       clean clone): hold in ``shift`` is met at SS, TT and FF (+1.8 ps at
       FF, as in ``func``), and no ``scan_en`` path misses
       (``runs/r08_fourth_pass.rst``). In ``r09`` (12 coefficients) hold in
       ``shift`` misses by 0.06 ps at SS on the port path from
       ``scan_in[3]``, as in ``func``, listed as a miss
       (``runs/r09_fifth_pass.rst``)
   * - 8
     - Macro pin registers and hold buffers were missing from the size
       estimate, and the central channel was too small.
     - serious
     - A 45 um central channel, wrappers budgeted, and ``NUM_COEF`` set from
       the first synthesis.
     - ``runs/r01_first_synthesis.rst`` (count by unit, 85,566 cells) and
       ``runs/r03_placement.rst`` (58% placed utilization); the central
       channel's own density is not reported yet
   * - 9
     - The IR aim left the top almost no share of the 3% budget.
     - serious
     - The block aims at 1.0% per rail at the crossings of its M7 pins with
       the top's M8 straps and leaves 2.0% to the top.
     - sign-off ``ir`` fed at the crossings only
       (``signoff/fjord_pimc.sources.toml``, 330 VDD and 294 VSS points) and
       ``make ir-share``: in ``r08`` the ir check passed, but the block's
       worst drop on VDD is 1.047% of the supply (at a lane clock buffer in
       the north-east corner), over its 1.0% share, and 0.562% on VSS;
       listed as a miss (0.931% in ``r07``; ``runs/r08_fourth_pass.rst``).
       The grid now centres its VDD straps and the top's M8 rows at a
       10.8 um pitch (624 feed points), and in ``r09`` the block's worst
       drop is 0.718%, within its share (``runs/r09_fifth_pass.rst``)
   * - 10
     - The interpolation weight was 0/0 for an exact bin or two entries with
       one bin.
     - minor
     - An exact bin is recalled alone, the lowest index among equals.
       Otherwise the nearest bins strictly below and above are used.
     - bench ``cache``: exact and duplicated bins
   * - 11
     - The buses between the bands left out the uplink sample and the control.
     - minor
     - The snoop bus carries the uplink sample, and the control is listed.
     - floorplan notes
   * - 12
     - The scan chains had about 10% margin under 1,500 flops.
     - minor
     - Chains are recounted at the first synthesis.
     - ``runs/r02_first_placement.rst``: eight core chains of 2,168 flops
       (2,242 in ``r03`` and in the stitch report of ``r05``; 2,277 to 2,280
       in the stitch reports of ``r07`` and ``r08``,
       ``runs/r08_fourth_pass.rst``), over 1,500. At 12 coefficients the
       flow stitches twelve core chains of 1,371 and 1,372 flops
       (``r09``), which the floorplan check holds under 1,500

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Rounding breaks the symmetry of P, and the division by lambda grows the
       anti-Hermitian part without limit (one LSB reaches full scale in about
       1,400 updates at K = 6).
     - serious
     - The update computes the upper triangle only, writes the conjugate to
       the lower one and a real diagonal, so P stays exactly Hermitian.
     - ``model/test_model.py`` over 2,000 updates, and every bench run's
       cleaned output against that model
   * - S2
     - After a core reset in mid-traffic the FIFO pairing by order stayed one
       set off, with no counter moving.
     - serious
     - Pairing by age against ``PAIR_DELAY``: a set out of the window is never
       used, so the order recovers after two passes.
     - bench ``reset_core``: reset ending just before a reference pair
   * - S3
     - Valid but silent references wind P up through the division by lambda
       until it saturates and becomes indefinite.
     - serious
     - A diagonal entry at or above half scale stops the division by lambda in
       that update.
     - ``model/test_model.py``: 2,000 updates of zero references
   * - S4
     - Shift-mode sign-off with ``scan_en`` held at 1 would drop the hold checks
       of the scan inputs behind clock gates.
     - serious
     - The shift mode's constraints hold the flops' scan-enable pins, not the
       gates' test pins.
     - sign-off run in ``shift`` at FF (first full pass)
   * - S5
     - A miss after two hits (the second stopping the first) left P half
       overwritten with the state reported as kept.
     - serious
     - A committed recall is stopped only by a later hit that commits. A miss
       that supersedes an uncommitted hit leaves the earlier recall running.
     - bench ``cache``: A hit, B hit 100 cycles later, C miss 6 cycles after B
   * - S6
     - An AHB write in the first cycles after fabric reset completed OKAY while
       the slave was still in reset.
     - serious
     - A responder without reset refuses such a transfer with ERROR.
     - bench ``reset_fabric``: write in the first cycle after
       ``ahb_hresetn`` rises, read back

Review at 12 coefficients
-------------------------

At 12 there are 144 entries of ``P``, 6 terms a tap and a pass of 6 cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Reference pairs still needed 8 cycles while the uplink could come every
       6. With both every 6 cycles, every second pair is dropped, the taps
       fail their sequence check, and every pass gives a zero estimate, so
       nothing is cancelled.
     - serious
     - One minimum interval of 8 cycles for pairs and for uplink samples at
       every ``NUM_COEF``. A pair or sample closer than 8 cycles to the
       previous accepted one is dropped and counted (``CNT_REF_DROP``,
       ``CNT_UL_DROP``). The requirement of one sample every 8 cycles is met
       at every size.
     - bench ``pairing``: pairs and samples every 6 cycles, then 7 and 8
       cycles after an accepted one, both counters read; ``workload`` at the
       8-cycle interval
   * - 14
     - The ``pi = P x`` read walked words in order with counters that wrap at
       12, while ``P`` sat at word ``16*i + j``. Word 13 (zero) was taken as
       ``P[1][1]``, and the windup guard saw one diagonal entry of 12.
     - serious
     - One mapping, entry ``(i, j)`` at word ``NUM_COEF*i + j``, used by the
       initialisation, the ``pi`` read, the update, the save and the recall.
     - bench ``workload``: every cleaned sample, and every coefficient after
       each of the first three updates, bit-exact from the first update
   * - 15
     - A save that rides on an update waited for stream label 143, while the
       stream was labelled ``16*i + j`` and ended at 187. ``SAVE_BUSY`` stayed
       set, the entry stayed invalid, and every later save or invalidate was
       refused.
     - serious
     - The save completes on its count of snapshot words (72 at 12), with the
       mapping of row 14.
     - bench ``save``: save in sustained traffic, ``SAVE_BUSY`` read clear,
       recall of that entry, every coefficient after the next update
   * - 16
     - The engine's own save read and the recall moved only words 0 to 143, so
       rows 9 to 11 of ``P`` were neither saved nor recalled and kept their
       values from before the event.
     - serious
     - The same mapping, and counts of ``NUM_COEF**2`` entries.
     - bench ``save``: recalls of the two entries saved by the engine's own
       read, every coefficient after the next update (its weights depend on
       all of ``P``)
   * - 17
     - The throughput figure was taken from the spacing of ``cln_valid``, so
       it read 8 even when every pass gave a zero estimate (row 13).
     - serious
     - The workload runs at the minimum interval, the figure counts only
       passes with a real estimate, and ``CNT_ZERO`` must not move during the
       measurement. The limit stays at 8 cycles a sample.
     - bench ``workload``: ``cycles_per_sample`` and ``CNT_ZERO`` on both
       sides of the window
   * - 18
     - Counts stayed at their 16-coefficient values: the recall's done point
       at 272 cycles with the last ``P`` write at ``E + 157``, 192 ``pi`` reads
       for 144 entries, and an update that started after the 192nd read.
     - minor
     - Each is derived from ``NUM_COEF``. A hit ends at
       ``E + NUM_COEF**2 + 16``, which is ``E + 160`` at 12.
     - bench ``cache``: every ``evt_done`` cycle against the model, hit then
       miss around ``E + 160``, and ``reseed_cycles``; the ``pi`` read count
       and the update start are not seen at the ports
