FJORD-PIMC specification
========================

FJORD-PIMC cancels passive intermodulation (PIM) in one receive branch of a
multiband FDD radio unit. It forms third- and fifth-order intermodulation terms
from the band A and band B transmit references, estimates the PIM that lands in
the uplink with ``NUM_COEF`` complex coefficients on two multiply-accumulate
lanes, and subtracts the estimate from the uplink stream. A recursive
least-squares (RLS) engine adapts the coefficients, and a coefficient cache
recalls a stored state when the carrier configuration changes.

The block is hardened flat in ASAP7 as ``fjord_pimc``, with six SRAM macros. The
core clock ``core_clk`` runs at 1.0 GHz and is closed at SS (0.63 V, 100 C). The
AHB-Lite port runs on ``ahb_hclk`` at 400 MHz, asynchronous to the core. Ports
and registers are given in the interface specification (``doc/interface.rst``).

``NUM_COEF`` is set in ``pimc_pkg`` to 12, and the RTL also works at 14 and
16. A sample has ``NTERM = NUM_COEF/2`` terms at each of two memory taps, and a
pass over one sample takes ``NTERM`` cycles (6 at 12). The figures below are
for 12 unless stated.

Sample interval
---------------

Accepted reference pairs and accepted uplink samples are at least 8 cycles
apart at every ``NUM_COEF``. At 12 a pass takes 6 cycles, so the lanes idle 2
of every 8. We keep 8 because the required throughput is one cleaned sample
every 8 cycles (125 Msps). A 6-cycle interval would need a rescheduled basis
unit with more multipliers and a deeper FIFO, and it would add nothing to that
throughput.

Number formats
--------------

Values are two's complement unless they are marked unsigned. A complex value
is an I and a Q part of equal width. On ports and buses a 32-bit complex
sample holds I in [31:16] and Q in [15:0]. A 64-bit complex word holds I in
[63:32] and Q in [31:0].

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - width (each of I and Q)
   * - reference, uplink and cleaned samples, basis terms
     - Q1.15
     - 16
   * - coefficients (active, shadow, old, new sets)
     - Q2.14
     - 16
   * - lane accumulators
     - Q11.29
     - 40
   * - RLS weights ``w``
     - Q4.28
     - 32
   * - inverse correlation ``P``, ``pi = P x``, gain ``k``
     - Q12.20
     - 32
   * - RLS a priori error ``e``
     - Q1.15
     - 16
   * - reciprocal mantissa ``r``
     - unsigned Q1.23
     - 24

Every intermediate product and sum is exact until it is narrowed. Two
operations narrow a value:

- ``rne(x, s)`` divides the integer ``x`` by ``2**s`` and rounds to the nearest
  integer, ties to the even one. ``rne(x, 0) = x``.
- ``sat_n(x)`` limits ``x`` to ``[-2**(n-1), 2**(n-1) - 1]``.

Every narrowing is ``sat_n(rne(x, s))`` with the ``n`` and ``s`` given below, so
it rounds half to even and saturates. ``nar15(x)`` stands for
``sat16(rne(x, 15))`` on a product of two Q1.15 values. Complex operations act
on I and Q separately after the exact complex product is formed. ``conj(z)``
negates Q.

Sample path
-----------

Reference pairs
~~~~~~~~~~~~~~~

A reference pair is accepted in a cycle in which ``ref_a_valid`` and
``ref_b_valid`` are both sampled high, at least 8 cycles after the previous
accepted pair. Every cycle in which either valid is high is a reference event
and advances an 8-bit event sequence number, so a pair that is not accepted
breaks the sequence. A cycle with only one valid high is dropped, counted in
``CNT_REF_DROP`` and sets the sticky ``STATUS.REF_ERR``. A pair that comes less
than 8 cycles after the previous accepted pair is dropped and counted in
``CNT_REF_DROP``.

Basis terms
~~~~~~~~~~~

For an accepted pair ``a`` (band A) and ``b`` (band B), the basis unit forms, in
this order (``NTERM`` of them, the first ones of the list):

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - 0
     - ``t0 = nar15(a2 * conj(b))``
   * - 1
     - ``t1 = nar15(b2 * conj(a))``
   * - 2
     - ``t2 = nar15(t0 * pa)``
   * - 3
     - ``t3 = nar15(t0 * pb)``
   * - 4
     - ``t4 = nar15(t1 * pa)``
   * - 5
     - ``t5 = nar15(t1 * pb)``
   * - 6
     - ``t6 = nar15(a * pa)``
   * - 7
     - ``t7 = nar15(b * pb)``

with ``a2 = nar15(a * a)``, ``b2 = nar15(b * b)``, ``pa = nar15(aI*aI + aQ*aQ)``
and ``pb = nar15(bI*bI + bQ*bQ)``. ``pa`` and ``pb`` are real. A complex times
real product narrows I and Q separately. The term set of a pair accepted in
cycle ``r`` is complete in cycle ``r + 16`` (basis latency ``L = 16``) and is
then pushed into the regressor FIFO with its sequence number and its arrival
cycle ``r``.

Pairing and passes
~~~~~~~~~~~~~~~~~~

An uplink sample is accepted in a cycle ``u`` in which ``ul_valid`` is sampled
high, at least 8 cycles after the previous accepted sample. A sample that comes
sooner is dropped and counted in ``CNT_UL_DROP``, and gives no cleaned output.
Each accepted sample starts one pass.

Sets are paired with uplink samples by their reference arrival time. The age of
a set at the pass of sample ``u`` is ``u - r``. ``D`` is ``CTRL.PAIR_DELAY``
(20 to 28, default 24). The pass of sample ``u`` sees the FIFO as it stands
after all sets complete in cycles up to ``u - 1`` were pushed and all earlier
passes popped. It then:

1. discards every set at the head of the FIFO whose age is above ``D + 3``, and
   counts each in ``CNT_STALE``;
2. pops the head set if its age is within ``D - 3`` to ``D + 3``. Tap 0 then
   moves to tap 1 and the popped set enters tap 0. Otherwise the taps keep
   their contents;
3. is valid if a set was popped, tap 1 holds a set, and the sequence number of
   tap 1 is that of tap 0 minus one (modulo 256).

A pass takes ``PAIR_DELAY`` as it stands in cycle ``u - 1``, and
``CANCEL_EN``, ``RLS_EN`` and ``LAMBDA_K`` as they stand in cycle ``u + 1``.

A pass that is not valid gives a zero estimate, so the cleaned sample equals
the uplink sample, and it is counted in ``CNT_ZERO``. The RLS never captures
such a pass. The FIFO holds two sets. A set that completes when the FIFO is
full is dropped and counted in ``CNT_FIFO_DROP``. After a core reset the FIFO
and both taps are empty.

With references every 8 cycles (or 9) and the uplink sample of pair ``n`` at
``r_n + D`` with at most one cycle of wander, every pass is valid after the
first two. The FIFO depth allows ``D`` up to 28. The lower bound of 20 keeps
a set that completes in the pass's own cycle out of its window.

Multiply-accumulate lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``t`` of a pass (``t = 0`` to ``NTERM - 1``) lane 0 takes term ``t``
of tap 0 with coefficient ``c[t]`` and lane 1 takes term ``t`` of tap 1 with
coefficient ``c[NTERM + t]``, both from the active set. Each lane forms the
exact product ``conj(c) * x``::

    pI = cI*xI + cQ*xQ
    pQ = cI*xQ - cQ*xI

and accumulates it in 40 bits, clearing the accumulator on term 0. The sum of
``NTERM`` such products can not overflow 40 bits. The 40-bit add with its clear
multiplexer is a loop that must close in one cycle, because a lane sums
consecutive terms of one sample.

Output
~~~~~~

The estimate is ``y = sat16(rne(acc0 + acc1, 14))``. The cleaned sample is
``sat16(d - y)`` for each of I and Q, where ``d`` is the uplink sample. It
equals ``d`` when the pass is not valid or ``CTRL.CANCEL_EN`` is low.
``cln_valid`` is high for one cycle, exactly 16 cycles after the uplink sample
was accepted (cycle ``u + 16``).

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register
     - 1
   * - pairing, term and coefficient select registers
     - 1
   * - complex multiply
     - 3
   * - accumulate 6 terms
     - 6
   * - lane sum, estimate rounding
     - 1
   * - subtract, saturate
     - 1
   * - output register
     - 1
   * - delay stages
     - 2
   * - total ``ul_valid`` to ``cln_valid``
     - 16 (requirement: at most 25)

The delay stages pad the path to 16 cycles, so the latency does not depend on
``NUM_COEF``. There is one stage at 14 and none at 16, where the accumulation
takes 8 cycles.

Coefficient bank and crossfade
------------------------------

The bank holds four sets of ``NUM_COEF`` coefficients: active (driving the
lanes), shadow, old and new. Sets are written only over a 64-bit coefficient
bus from the RLS engine, two coefficients a cycle, ``NTERM`` cycles a set.
Bank operations happen once per pass, at the start of each pass (valid or
not), in this order:

1. If the shadow is ready, it is copied into the active set. The pass then
   uses the active set.
2. One write operation may take the pass period:

   - If a recalled set is pending: ``old`` takes the active set, ``new`` takes
     the recalled set, and the ramp starts with step ``p = 0``. With
     ``RAMP_SHIFT = 0`` the shadow also takes ``new`` at once and is ready,
     and the ramp still ends only at its next step (``p = 1``).
   - Else, if an update set is pending: ``new`` takes it. Outside a ramp the
     shadow takes it too and is ready. During a ramp the shadow is left alone.
   - Else, during a ramp: ``p`` advances by one and the shadow takes the blend
     of ``old`` and ``new`` for that step, and is ready. When ``p`` reaches
     ``2**RAMP_SHIFT`` the ramp ends.

The blend of step ``p`` for each coefficient and each of I and Q is::

    sat16(old + rne(p * (new - old), RAMP_SHIFT))

It equals ``new`` at the last step. ``RAMP_SHIFT`` (0 to 10) is taken when the
ramp starts. Because a write of the new set takes the pass period, a blend step
never shares a period with it and waits one pass. A recalled set, once
pending, replaces a pending update set. Until then a pass can take the update
set. After a core reset every set is zero, so the cleaned output
equals the uplink input until the first update.

An update set is pending from its release (see the RLS schedule) until the
first pass whose sample arrives in or after the release cycle. A recalled set
is pending from ``evt_done`` until the first pass whose sample arrives after
the ``evt_done`` cycle.

RLS engine
----------

Arithmetic
~~~~~~~~~~

The engine adapts 32-bit weights ``w`` with the exponentially weighted complex
RLS recursion. Its regressor ``x`` holds ``NUM_COEF`` terms: ``x[k]`` is term
``k`` of tap 0 for ``k < NTERM`` and term ``k - NTERM`` of tap 1 otherwise.
``d`` is the pass's uplink sample. The forgetting factor is
``lambda = 1 - 2**-K`` with ``K = CTRL.LAMBDA_K`` (6 to 10), taken at capture.
All sums below are exact and are narrowed once, at the end.

1. Error. ``s = sum_k conj(w[k]) * x[k]`` (Q.43).
   ``e = sat16(d - sat16(rne(s, 28)))`` (Q1.15).
2. Gain vector. ``pi[i] = sat32(rne(sum_j P[i][j] * x[j], 15))`` (Q12.20). While
   ``P`` is read, the engine notes whether any diagonal entry has I at or above
   ``2**30`` (half of full scale).
3. Denominator. ``g = 2**35 - 2**(35-K) + sum_i (xI[i]*piI[i] + xQ[i]*piQ[i])``
   (Q.35, the real part of ``lambda + x^H pi``). If ``g < 2**34`` then
   ``g = 2**34``.
4. Reciprocal. With ``n`` the position of the leading one of ``g``,
   ``m = rne(g, n - 23)``. If ``m`` equals ``2**24`` then ``m = 2**23`` and
   ``n = n + 1``. ``E = n - 35``, so ``g = (m / 2**23) * 2**E * 2**35``. The
   first estimate is ``y = Y0[(m >> 19) & 15]`` with
   ``Y0[i] = round(2**28 / (33 + 2*i))`` (no ties occur). Three Newton steps
   follow, each::

       t = rne(m * y, 23)
       y = sat24u(rne(y * (2**24 - t), 23))

   where ``sat24u`` limits to ``[0, 2**24 - 1]``. The result ``r = y``
   approximates ``2**46 / m``.
5. Gain. ``k[i] = sat32(rne(pi[i] * r, 23 + E))`` for each of I and Q (Q12.20).
6. Weights. ``w[i] = sat32(w[i] + rne(k[i] * conj(e), 7))``.
7. Matrix. For every ``i <= j``::

       v = P[i][j] - rne(k[i] * conj(pi[j]), 20)
       P'[i][j] = sat32(v + rne(v, K) + rne(v, 2*K))

   using the ``P`` read in this step. If step 2 found a diagonal entry at or
   above half scale, the update omits the division by ``lambda`` and writes
   ``P'[i][j] = sat32(v)``. The diagonal's Q is written as zero. ``P'[i][j]``
   is written to entry ``(i, j)`` and ``conj(P'[i][j])`` to entry ``(j, i)``.
   The conjugate's Q saturates, so a Q of -2**31 is written to entry
   ``(j, i)`` as 2**31 - 1.

Computing only the upper triangle and mirroring it keeps ``P`` exactly
Hermitian, so rounding can not feed an anti-Hermitian part that the division
by ``lambda`` would grow without limit. The windup guard in step 2 stops
``P`` growing while the references are valid but silent (``x = 0`` gives
``P = P / lambda`` every update): once a diagonal entry reaches half scale,
``P`` is no longer scaled up until traffic brings it down. The series
``1 + 2**-K + 2**-2K`` stands for ``1 / lambda`` with a relative error below
``2**-18``.

The coefficient of ``w[k]`` is ``sat16(rne(w[k], 14))`` (Q2.14).

After a core reset ``w`` is zero and ``P = 16 * I`` (diagonal I = ``2**24``).
The engine writes ``P`` in cycles 0 to 255, and ``STATUS.P_INIT_BUSY`` is set
until then. The initialisation writes every word of the macro, so the words
above the matrix read as zero.

Layout of P
~~~~~~~~~~~

Entry ``(i, j)`` of ``P`` is word ``NUM_COEF*i + j`` of the live P macro, so
the 144 entries at 12 take words 0 to 143. One function in ``pimc_pkg``
(``p_word``) gives this word, and every access uses it: the initialisation,
the ``pi = P x`` read, the update's reads and its writes of ``(i, j)`` and
``(j, i)``, the engine's own save read and the recall's writes. The snapshot
streams carry the entries in the same order, so entry ``k`` of a stream is
word ``k``.

Schedule
~~~~~~~~

Cycles are counted in uplink cycles ``u``. An update captures a pass when all
of these hold: the pass is valid, ``CTRL.RLS_EN`` is set, ``u >= T`` (the next
update time), and no recall is running (see the cache). The captured pass
gives ``x`` (snooped from the two lanes' term buses during the pass, 64 bits a
cycle) and ``d``. Then:

- ``T`` becomes ``u + 1024``.
- The update's narrowed coefficients are released in cycle ``u + 960``, and
  ``CNT_UPDATE`` counts it. The engine finishes every phase before then.
- After a core reset ``T`` is 1024 (cycle 0 is the first cycle in which the
  ports accept). After a recall ``T`` is the ``evt_done`` cycle plus one.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - capture (one pass)
     - 6
   * - ``e = d - w^H x``
     - 12
   * - ``pi = P x`` (144 reads, one an entry)
     - 144
   * - ``g = lambda + x^H pi``, and the wait for its sum
     - 19
   * - normalisation, reciprocal with three Newton steps
     - 62
   * - ``k`` (two products an entry), and the wait for the last
     - 32
   * - ``w``
     - 12
   * - ``P`` update (78 reads, 144 writes)
     - 254
   * - total
     - 541 of the 960 before release

These are the cycles of the bench's workload at 12. The ``pi`` read starts 4
cycles before the end of the ``e`` phase, so its data arrives as the phase
starts, and the ``P`` update starts after the last of the 144 reads.

``P`` is streamed from the live P macro through ping-pong buffers of eight
entries: one buffer fills from the SRAM while the complex lane works on the
other, and results go back in bursts. The update covers the upper triangle,
``NUM_COEF*(NUM_COEF+1)/2`` entries (78 at 12), in groups of eight taken row by
row. The last group is partial (6 entries at 12, 1 at 14), and its buffer then
works as a ring of that length, so the entries stand where a full group's
would. A write burst writes each entry and then its mirror, except on the
diagonal, so 78 reads give 144 writes. With no valid samples the engine waits,
and its clocks stop.

Coefficient cache
-----------------

Match
~~~~~

An event accepted in cycle ``E`` (``evt_valid`` sampled high) carries a 32-bit
signature ``evt_data[39:8]`` and an 8-bit power bin ``p = evt_data[7:0]``. The
cache holds eight entries, each a signature, a bin and a valid bit. Of the
valid entries whose signature equals the event's:

- an entry whose bin equals ``p`` is recalled alone (the lowest index among
  equal ones);
- otherwise the entry with the nearest bin below ``p`` (``lo``) and the one
  with the nearest bin above ``p`` (``hi``) are interpolated, the lowest index
  among equal bins, with weight
  ``alpha = round((p - p_lo) * 2**16 / (p_hi - p_lo))``, ties to even;
- with only one side present, that entry is recalled alone;
- with no entry, the event is a miss, and the state is kept.

Interpolation forms, for each of I and Q of every ``P`` entry and every weight,
``sat32(v_lo + rne(alpha * (v_hi - v_lo), 16))``. A single entry is recalled
as stored.

Events in flight
~~~~~~~~~~~~~~~~

The match of event ``E`` completes in cycle ``E + 3``, unless another event is
accepted in cycles ``E + 1`` to ``E + 3``, which supersedes it: a superseded
event has no effect and no ``evt_done``. A hit whose match completes commits a
recall. A recall runs from its commit to the cycle before its ``evt_done``. A
hit that commits in that time stops it and restarts the writes of ``P`` from
entry 0. A miss never stops a recall, so ``P`` is never left part recalled.

.. list-table::
   :header-rows: 1

   * - case
     - ``evt_done``
     - ``evt_hit``
   * - hit
     - ``E + 160`` (``E + NUM_COEF**2 + 16``)
     - 1
   * - miss, no recall running
     - ``E + 4``
     - 0
   * - miss while a recall is running
     - the running recall's ``evt_done`` cycle
     - 0

Only the newest event ends with ``evt_done``. An event accepted while an
earlier miss waits for a running recall replaces that miss. The recall itself
completes either way, and its state is loaded. ``evt_done`` and ``evt_hit`` are
high for one cycle. ``STATUS.RESEED_BUSY`` is set from an event's acceptance
until its ``evt_done``.

Recall sequence
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - cycles after ``E``
   * - event register
     - 0 to 1
   * - tag match, neighbour select, commit
     - 2 to 3
   * - weight divider (at most 5 cycles), snapshot reads start in parallel
     - 4 to 8
   * - difference, 3-stage multiply, round and saturate, write register
     - 9 to 14
   * - 144 writes into the live P macro, one a cycle
     - 14 to 157
   * - last weight written into the RLS engine
     - 157
   * - ``evt_done``
     - 160 (requirement: at most 280)

The done cycle follows the last ``P`` write by three cycles at every
``NUM_COEF``, so it is ``E + NUM_COEF**2 + 16``: 160 at 12, 212 at 14 and 272
at 16. ``RECALL_DONE`` in ``pimc_pkg`` is derived this way. The weights are
interpolated in a second channel at the same time, one weight every 12 cycles
from ``E + 5``, and the last one lands in the same cycle as the last ``P``
write at 12.

A commit aborts any RLS update whose release would come after it, stops the
engine's own ``P`` writes, and holds off captures until ``evt_done``. When the
recall ends, the recalled weights replace ``w``, their coefficients become the
pending recalled set of the bank, and ``CNT_RESEED`` counts it.

Saves
~~~~~

A save command names an entry and takes the signature and bin in
``SAVE_SIG`` and ``SAVE_BIN``. On acceptance the entry's valid bit is cleared
and its tag is written. The entry gets the engine's ``P`` and ``w`` as they
stand when the command is accepted, after every update captured before it. The
copy is made from the next update's ``pi = P x`` read stream, in which entries
``2w`` and ``2w + 1`` form snapshot word ``w``, written every second cycle.
The save sequencer counts the entries of the stream and completes on the
last of the ``NUM_COEF**2`` (the 72nd snapshot word at 12).
The weights are copied as that update starts, so ``P`` and ``w`` are the same
state, and no update is skipped. If no update is captured within 1,100 cycles
of the command, the engine reads ``P`` itself and holds off captures until
the read is done. The entry becomes valid when its copy is complete, and
``STATUS.SAVE_BUSY`` then clears. An event accepted during a save aborts it
and leaves the entry invalid. When an event accepted in cycle ``E`` aborts
the engine's own read, the read still counts as running in ``E``, so the pass
of a sample accepted in ``E`` is not captured. A sample accepted in ``E + 1``
or later can be captured.

Memories
--------

Every macro pin is registered in its wrapper, and the macros' clocks are
gated with their chip enable.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_pmat``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - live ``P``, entry ``(i, j)`` at word ``NUM_COEF*i + j``
   * - ``u_snap0`` to ``u_snap3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - covariance snapshots, entry ``e`` in ``u_snap(e/2)``
   * - ``u_csnap``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - weight snapshots

Entry ``e`` keeps its ``P`` in snapshot macro ``e/2`` at words
``(e mod 2)*128 + w`` for ``w`` = 0 to ``NUM_COEF**2/2 - 1`` (71 at 12), where
bits [63:0] hold ``P`` word ``2w`` and bits [127:64] hold word ``2w + 1`` of
the live layout. Its weights are words ``16e`` to ``16e + NUM_COEF - 1`` of
``u_csnap``. Any pair of entries can then be read at one ``P`` entry a cycle.
The macros have no write mask and a typical view only, so timing through them
is an estimate with a 10% derate. ``fakeram7_128x64`` ships no model, so the
project's own stands in ``rtl/models``.

Clocks, resets and crossings
----------------------------

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``ahb_hresetn`` are asynchronous, active low, and each
enters a two-flop synchronizer clocked in its own domain. All control flops
use synchronous reset. If ``core_rst_n`` is first sampled high at rising edge
``z``, the core leaves reset at edge ``z + 1``: a valid sampled at edge
``z + 2`` is the first one accepted (cycle 0). The fabric domain leaves reset
the same way on ``ahb_hclk``.

Core reset
~~~~~~~~~~

A core reset clears the sample path, the FIFO and taps, the coefficient sets,
the RLS weights, the cache tags and every register and counter. After it the
engine rewrites ``P`` as ``16 * I`` (RLS engine, Arithmetic). While the core is
in reset the sample and event ports ignore their valids, the outputs are low,
and the AHB slave answers every transfer with an ERROR response. Transfers may
get ERROR for up to 10 ns after ``core_rst_n`` rises. A transfer whose address
phase comes within 10 ns after ``core_rst_n`` falls counts as in flight at the
core reset.

Fabric reset
~~~~~~~~~~~~

While the fabric is in reset the slave drives ``ahb_hreadyout`` high and
accepts nothing. A transfer whose address phase is sampled while the
synchronized fabric reset is still asserted (the first two cycles after
``ahb_hresetn`` rises) is refused with the two-cycle ERROR response by a small
responder that has no reset of its own, so a master released by the pin never
sees a lost write completed OKAY. The responder's two flops clear themselves
in two cycles, so their start state does not matter.

Register bridge
~~~~~~~~~~~~~~~

The registers live in the core domain. ``pimc_cdc_bridge`` carries one AHB
transfer at a time with a four-phase request and acknowledge, each through a
two-flop synchronizer. The request word (address, write flag, write data) and
the response word (read data, error) have no reset. Each is loaded only when
its own side starts a handshake, and held stable while qualified. The fabric
side waits for the acknowledge to fall before it issues a new request. The
core's reset state reaches the fabric side through a synchronizer. Nothing
else crosses.

- The outcome of a transfer caught by a fabric reset is given in the
  interface specification, Requests that meet. The fabric side leaves reset
  waiting for the acknowledge to fall.
- A transfer in flight at a core reset ends OKAY with the data from before the
  reset, or ERROR. Either outcome is allowed, and the bench accepts both.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n`` low for at least 16 ``core_clk`` cycles with ``ahb_hclk``
  running. The fabric must see the core in reset (two ``ahb_hclk`` cycles
  through its synchronizer and one to act, 7.5 ns), answer ERROR and drop its
  request (2.5 ns), and the core must see the request low (2 ns), which is
  12 ns. The four further cycles cover the core's own synchronizer and reset
  register.
- ``ahb_hresetn`` low for at least 4 ``ahb_hclk`` cycles with ``core_clk``
  running. Its synchronizer takes two, and the synchronized reset must be held
  for two more, so that the core side can drop a stale acknowledge.

Clock gating and idle
---------------------

Clock gates (``ICGx*_ASAP7_75t_L`` inside ``pimc_clock_gate``, test enable on
``scan_en``) sit at unit level close to the root, so idle stops the tree as
well as the flops. The always-on part is the input registers, the activity
detect, the bridge and the reset synchronizers. Every SRAM clock is gated.
Idle means all streams invalid and the bus quiet, and the standard-cell power
in idle must be at most 15% of that under the sustained workload, clock tree
included.

.. list-table::
   :header-rows: 1

   * - unit
     - clock enabled while
   * - basis
     - a reference pair is in flight (16 cycles after acceptance)
   * - regressor, lanes, bank, output
     - a set or a pass is in flight, or a bank write or blend is due
   * - RLS engine
     - an update, the P initialisation, a save read or a recall load runs
   * - cache
     - an event, a save or a recall is in flight
   * - registers
     - a register access is in flight

Scan
----

Flops are scanned by swapping each flop for its scan twin (SDFH) in the
database and stitching by location: twelve chains in the core domain
(``scan_in[0]`` to ``scan_in[11]``) and one (``scan_in[12]`` to
``scan_out[12]``) in the fabric domain, each under 1,500 flops. With 16,564
flops the core chains hold about 1,370 each.
Chains never mix clocks, never end on a synchronizer's first stage, and
follow clock-gate branches where location allows. SRAMs are outside the
chains. The flow's constraints leave ``scan_en`` free, because a clock gate
whose test pin is held at 1 passes no edge in the timer and shift paths would
get no hold repair. The shift mode's sign-off constraints apply the constant
at the flops' scan-enable pins and leave the gates' test pins free, so every
scan-input pin keeps its hold check.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pimc_basis``
     - reference pairing, event sequence, the ``NTERM`` terms (six at 12) on
       four shared 16x16 multipliers on a fixed schedule
   * - ``pimc_regressor``
     - two-entry FIFO with arrival stamps, taps 0 and 1, pass control, term
       buses and snoop bus
   * - ``pimc_mac_lane`` (two)
     - complex multiply (3 stages) and 40-bit complex accumulate with clear
   * - ``pimc_coef_bank``
     - active, shadow, old and new sets, four blend multipliers, coefficient
       select for both lanes
   * - ``pimc_output``
     - lane sum, estimate rounding, subtraction, saturation, output register
   * - ``pimc_rls``
     - sequencer, one complex lane (four real multipliers), Newton reciprocal,
       ping-pong ``P`` buffers, weights, ``P`` initialisation
   * - ``pimc_cache``
     - tags, nearest-bin match, weight divider, interpolation multipliers,
       recall and save sequencers
   * - ``pimc_ahb_slave``, ``pimc_cdc_bridge``, ``pimc_regs``
     - AHB-Lite slave with reset responder, request and response handshake,
       core-domain registers and counters
   * - wrappers
     - ``pimc_sram_256x64``, ``pimc_sram_256x128``, ``pimc_sram_128x64``,
       ``pimc_clock_gate``, ``pimc_sync``, ``pimc_reset_sync``

Size
----

The requirements estimate about 49,000 placed cells and let ``NUM_COEF`` be
set from 12 to 16 to come nearest. We set 12. The same RTL synthesises to
88,511 cells at 16 and 84,020 at 12 (16,564 flops), because only the RLS
engine's vectors, the bank's four sets and the cache's weight slots scale with
``NUM_COEF``. The lanes, the basis unit, the cache's interpolation channels,
the RLS lane and its reciprocal, and the P buffers do not.

The table gives the placed cells of each unit in ``r09`` (``5_place.odb``,
83,367 cells besides taps, repair buffers counted with the unit they serve)
against the plan's estimate for the unit.

.. list-table::
   :header-rows: 1

   * - unit
     - placed
     - plan
   * - ``u_rls``
     - 32,905
     - 19,000
   * - ``u_cache``
     - 13,749
     - 6,000
   * - ``u_bank``
     - 8,998
     - 7,000
   * - ``u_basis``
     - 7,747
     - 7,000
   * - ``u_lane0``, ``u_lane1``
     - 9,772
     - 8,000
   * - ``u_regressor``
     - 2,585
     - 1,800
   * - ``u_output``
     - 2,181
     - 700
   * - ``u_regs``, ``u_bridge``, ``u_ahb``, reset synchronizers
     - 2,163
     - 2,000
   * - SRAM wrappers
     - 3,267
     - 6,000

Most of the difference is in the RLS engine and the cache. The plan counted
their storage low: the engine holds ``x``, ``w``, ``k`` and ``pi`` as
registers (the ``k`` ring alone is 768 flops at 12) besides two ping-pong P
buffers of eight 64-bit entries, and the kit has no enable flop, so every
held register needs a clock gate or a hold multiplexer. The cache's
interpolation runs two 32-bit channels with their own multipliers. Nothing
is added or left out to reach a count. The locked planned size (98,000
cells) is the figure that sign-off holds synthesis to, at most 1.5 times it,
and is not a requirement.

Floorplan
---------

The six macros form one row flush with the south edge, with no pins on that
edge. West to east: ``u_snap0`` (pins east), a 14 um channel, ``u_snap1`` (pins
west), a central channel of about 45 um, the column of ``u_pmat`` with
``u_csnap`` above it (pins west), ``u_snap2`` (pins east), a 14 um channel,
``u_snap3`` (pins west). The snapshot read registers and write drivers sit in
the pair channels, and the interpolator and the RLS lane beside ``u_pmat``. The
north band carries the sample path west to east, from the basis unit by the
west pins to the output stage by the east pins. Signals route on M1 to M7, and
M8 and M9 are left to the top. The outline, the grid and the pin placement are
derived in ``doc/flow.rst``.
