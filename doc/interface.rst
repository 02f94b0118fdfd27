FJORD-PIMC interface
====================

This is what is seen at the ports and registers of ``fjord_pimc``. Cycle
numbers refer to ``core_clk``. A signal is sampled at a rising edge, and the
cycle of a sampled valid is the cycle that this edge ends.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ref_a_valid``, ``ref_a_data``
     - in
     - 1, 32
     - core
     - band A transmit reference, Q1.15 I and Q
   * - ``ref_b_valid``, ``ref_b_data``
     - in
     - 1, 32
     - core
     - band B transmit reference
   * - ``ul_valid``, ``ul_data``
     - in
     - 1, 32
     - core
     - uplink sample
   * - ``cln_valid``, ``cln_data``
     - out
     - 1, 32
     - core
     - cleaned uplink sample
   * - ``evt_valid``, ``evt_data``
     - in
     - 1, 40
     - core
     - carrier event: signature [39:8], power bin [7:0] (unsigned, 0 to
       255)
   * - ``evt_done``, ``evt_hit``
     - out
     - 1, 1
     - core
     - end of the newest event, and whether it recalled a state
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - both
     - scan chains 0 to 11 on ``core_clk``, chain 12 on ``ahb_hclk``

Sample streams
--------------

The sample ports are valid-only streams with no back-pressure. A 32-bit sample
holds I in [31:16] and Q in [15:0], Q1.15 each.

- References: a pair is both valids high in one cycle, at least 8 cycles after
  the previous accepted pair. The uplink sample of pair ``n`` must arrive
  ``D - 3`` to ``D + 3`` cycles after that pair, with ``D = CTRL.PAIR_DELAY``.
- Uplink: one sample at least 8 cycles after the previous accepted one, at
  every ``NUM_COEF``.
- Cleaned output: ``cln_valid`` high for one cycle, 16 cycles after each
  accepted uplink sample. ``cln_data`` holds its value until the next
  ``cln_valid``.
- Events: one cycle of ``evt_valid`` per event. ``evt_done`` and ``evt_hit`` are
  one-cycle pulses. A hit ends with ``evt_done`` in cycle
  ``E + NUM_COEF**2 + 16``, which is ``E + 160`` at 12 coefficients (``E + 212``
  at 14, ``E + 272`` at 16). A miss ends in ``E + 4``, or with a running
  recall as listed under requests that meet.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only aligned 32-bit transfers
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to a listed address are performed.
Any other NONSEQ or SEQ transfer gets the two-cycle ERROR response and has no
effect. IDLE and BUSY transfers get a zero-wait OKAY. A write that the table
marks as refused also gets ERROR and has no effect. Reads of write-only
registers return zero. Reserved bits are ignored on write and read as zero, so
a write of ``CTRL`` or ``CMD`` with reserved bits set is performed. Every
transfer waits while it crosses to the core domain, and completes within 16
``ahb_hclk`` cycles. A write takes effect in the core before its response, and
a read returns the value of one core cycle before its response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5049010C
     - [31:16] 0x5049, [15:8] version 1, [7:0] ``NUM_COEF`` (0x0C at 12)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x18060803
     - [0] ``CANCEL_EN``, [1] ``RLS_EN``, [11:8] ``LAMBDA_K`` (6 to 10),
       [19:16] ``RAMP_SHIFT`` (0 to 10), [28:24] ``PAIR_DELAY`` (20 to 28).
       A write with a field out of its range is refused.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``P_INIT_BUSY``, [1] ``RLS_BUSY``, [2] ``RESEED_BUSY``,
       [3] ``SAVE_BUSY``, [8] ``REF_ERR`` (sticky, write 1 to clear).
       ``RLS_BUSY`` is set from an update's capture until its release or
       abort.
   * - 0x00C
     - ``CMD``
     - WO
     -
     - [2:0] ``ENTRY``, [9:8] ``OP`` (1 save, 2 invalidate). Other ``OP``
       values are refused. A save is refused while ``SAVE_BUSY``,
       ``RESEED_BUSY`` or ``P_INIT_BUSY`` is set, and an invalidate while
       ``SAVE_BUSY`` is set.
   * - 0x010
     - ``SAVE_SIG``
     - RW
     - 0
     - signature for the next save
   * - 0x014
     - ``SAVE_BIN``
     - RW
     - 0
     - [7:0] power bin for the next save
   * - 0x020 + 4e
     - ``TAG_SIG[e]``
     - RO
     - 0
     - signature of entry ``e`` (0 to 7)
   * - 0x040 + 4e
     - ``TAG_BIN[e]``
     - RO
     - 0
     - [31] valid, [7:0] bin of entry ``e``
   * - 0x060
     - ``CNT_ZERO``
     - RO, W clears
     - 0
     - passes that are not valid
   * - 0x064
     - ``CNT_UL_DROP``
     - RO, W clears
     - 0
     - uplink samples dropped for spacing
   * - 0x068
     - ``CNT_FIFO_DROP``
     - RO, W clears
     - 0
     - term sets dropped at a full FIFO
   * - 0x06C
     - ``CNT_STALE``
     - RO, W clears
     - 0
     - term sets discarded as too old
   * - 0x070
     - ``CNT_REF_DROP``
     - RO, W clears
     - 0
     - reference events not accepted (lone valids, pairs too close)
   * - 0x074
     - ``CNT_UPDATE``
     - RO, W clears
     - 0
     - RLS updates released
   * - 0x078
     - ``CNT_RESEED``
     - RO, W clears
     - 0
     - recalls completed
   * - 0x080 + 4k
     - ``COEF[k]``
     - RO
     - 0
     - active coefficient ``k`` (0 to ``NUM_COEF - 1``), I [31:16], Q [15:0].
       The window ends at 0x080 + 4 * ``NUM_COEF`` (0x0B0 at 12), and the
       words from there to 0x0FC are not listed.

Counters are 16 bits wide, stop at 0xFFFF and read as zero-extended words. A
write of any value clears one. A counter event in the same cycle as the clear
is lost.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - event while an earlier event's match is not complete (1 to 3 cycles)
     - the earlier event is superseded: no effect, no ``evt_done``
   * - hit while a recall is running
     - the recall stops, the new one restarts ``P`` from entry 0 and ends at
       its own ``E + NUM_COEF**2 + 16``
   * - miss while a recall is running
     - the recall completes, then the miss ends with ``evt_hit`` low in the
       recall's ``evt_done`` cycle
   * - event while an earlier miss waits for a recall
     - the waiting miss is replaced and gets no ``evt_done``
   * - hit committed during an RLS update
     - an update whose release would come after the commit is aborted and
       never released, and ``w`` and ``P`` come from the recall
   * - event during a save
     - the save is aborted and the entry stays invalid
   * - event during the ``P`` initialisation
     - a miss, because every tag is invalid after reset
   * - save command during a recall, a save or the ``P`` initialisation
     - refused with ERROR
   * - invalidate during a recall that reads that entry
     - the recall completes with the data it reads, and the entry is invalid
   * - save command while an update runs
     - the entry gets the state after that update, copied at the next capture
   * - recalled set and update set at the bank
     - as the specification's Coefficient bank and crossfade section gives
   * - update release during a ramp
     - the release writes ``new`` in one pass period, and the blend step waits
       one pass
   * - uplink sample less than 8 cycles after the previous accepted one
     - dropped, counted in ``CNT_UL_DROP``, no cleaned output
   * - one reference valid alone
     - dropped, counted in ``CNT_REF_DROP``, ``STATUS.REF_ERR`` set, and the
       event sequence moves on, so the pass that needs that pair is not valid
   * - reference pair less than 8 cycles after the previous one
     - dropped and counted in ``CNT_REF_DROP``
   * - write of ``CTRL`` with ``LAMBDA_K`` outside 6 to 10, ``RAMP_SHIFT``
       above 10 or ``PAIR_DELAY`` outside 20 to 28
     - refused with ERROR, ``CTRL`` unchanged
   * - ``CTRL.LAMBDA_K`` or ``RAMP_SHIFT`` written during an update or a ramp
     - taken at the next capture or the next ramp start
   * - two AHB transfers
     - performed in bus order, one at a time
   * - register write and the event it affects in the same cycle
     - the order is free, except for a save command that reaches the core in
       the cycle in which an event is accepted. The save is taken first: it
       gets OKAY, the event's match sees the entry as invalid, and the event
       aborts the save
   * - transfer in flight at a core reset
     - OKAY with the data from before the reset, or ERROR
   * - transfer whose address phase was accepted before a fabric reset
     - performed as issued, or not at all if its request had not yet crossed
       to the core
   * - transfer in the first two cycles after ``ahb_hresetn`` rises
     - refused with ERROR
