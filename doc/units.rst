FJORD-PIMC unit interfaces
==========================

These are the signals between the units of ``fjord_pimc``. Every unit runs on
``core_clk`` (``clk``) with the synchronized, active-high, synchronous core reset
(``rst``), except the AHB slave and the fabric half of the bridge, which run on
``ahb_hclk`` with the synchronized fabric reset. Each unit gates its own clock
through ``pimc_clock_gate`` and takes ``scan_en`` for the gate's test enable.
Cycle ``u`` is the cycle in which an uplink sample is accepted at the port, and
cycle ``E`` the one in which an event is accepted.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_core_rst_sync``, ``u_ahb_rst_sync``
     - ``pimc_reset_sync``
   * - ``u_basis``
     - ``pimc_basis``
   * - ``u_regressor``
     - ``pimc_regressor``
   * - ``u_lane0``, ``u_lane1``
     - ``pimc_mac_lane``
   * - ``u_bank``
     - ``pimc_coef_bank``
   * - ``u_output``
     - ``pimc_output``
   * - ``u_rls``
     - ``pimc_rls``
   * - ``u_cache``
     - ``pimc_cache``
   * - ``u_ahb``
     - ``pimc_ahb_slave``
   * - ``u_bridge``
     - ``pimc_cdc_bridge``
   * - ``u_regs``
     - ``pimc_regs``
   * - ``u_pmat``
     - ``pimc_sram_256x64`` (macro ``fakeram_256x64`` inside as ``u_mem``)
   * - ``u_snap0`` to ``u_snap3``
     - ``pimc_sram_256x128`` (``fakeram_256x128``)
   * - ``u_csnap``
     - ``pimc_sram_128x64`` (``fakeram7_128x64``)

Constants live in ``pimc_pkg``: ``NUM_COEF`` (12), ``NTERM`` (6),
``P_ENTRIES`` (``NUM_COEF**2``, 144), ``BASIS_LATENCY`` (16), ``PASS_LATENCY``
(16), ``SAMPLE_INTERVAL`` (8, also ``REF_SPACING`` and ``UL_SPACING``),
``UPDATE_PERIOD`` (1024), ``RELEASE_DELAY`` (960), ``SAVE_WAIT`` (1100),
``RECALL_FIRST_WRITE`` (14), ``RECALL_DONE`` (``P_ENTRIES + 16``, 160),
``MISS_DONE`` (4). The package's function ``p_word(i, j)`` gives the word of
``P`` entry ``(i, j)`` in the live P macro, ``NUM_COEF*i + j``.

SRAM wrappers
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``req``
     - in
     - access in this cycle
   * - ``we``
     - in
     - write (with ``req``)
   * - ``addr``, ``wdata``
     - in
     - address and write data
   * - ``rdata``, ``rvalid``
     - out
     - read data of a request made three cycles earlier

A request in cycle ``c`` is registered at the end of ``c``, reaches the macro
(whose clock is gated by the registered request) at the end of ``c + 1``, and
its read data is registered at the end of ``c + 2``, so ``rvalid`` is high in
cycle ``c + 3``. ``rdata`` holds its value until the next read. A write and a
read of one address in consecutive cycles are performed in order.

Sample path
-----------

``pimc_basis`` to ``pimc_regressor``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``set_valid``
     - 1
     - high in cycle ``r + 16`` for the pair accepted in cycle ``r``
   * - ``set_terms``
     - ``32*NTERM``
     - term ``t`` in bits ``[32t+31:32t]``
   * - ``set_seq``
     - 8
     - event sequence number of the pair
   * - ``ref_drop``
     - 1
     - pulse for each reference event not accepted
   * - ``ref_lone``
     - 1
     - pulse for a cycle with one valid alone

The regressor stamps each set with its own cycle count on ``set_valid``, so the
age at the pass of ``u`` is ``u - stamp + 16``. It takes the pass decision of
cycle ``u`` before the push of the same cycle.

``pimc_regressor`` to the RLS engine (snoop bus) and the bank:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``pass_start``
     - 1
     - high in cycle ``u + 1`` for every accepted uplink sample
   * - ``pass_valid``
     - 1
     - with ``pass_start``: the pass is valid
   * - ``pass_d``
     - 32
     - with ``pass_start``: the uplink sample
   * - ``snoop_valid``
     - 1
     - high for ``NTERM`` consecutive cycles after ``pass_start``, at a fixed
       offset of at most 12 cycles
   * - ``snoop_index``
     - 3
     - term index ``t``
   * - ``snoop_term0``, ``snoop_term1``
     - 32, 32
     - term ``t`` of tap 0 and of tap 1

Counter pulses to ``pimc_regs``: ``cnt_zero``, ``cnt_ul_drop``,
``cnt_fifo_drop`` and ``cnt_stale`` (2 bits, 0 to 2 sets in one pass).

The lanes, the bank's coefficient select and the output stage are internal to
the sample path. ``pimc_output`` drives ``cln_valid`` and ``cln_data`` from
registers.

Coefficient bus
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir (RLS)
     - description
   * - ``cset_pending``
     - out
     - a set is pending. For an update released in cycle ``R`` it is high from
       cycle ``R + 1``. For a recall whose ``evt_done`` is in cycle ``D`` it is
       high from cycle ``D + 2``.
   * - ``cset_recall``
     - out
     - with ``cset_pending``: the set is a recalled one
   * - ``cset_take``
     - in
     - pulse from the bank in a ``pass_start`` cycle in which it takes the set;
       ``cset_pending`` falls in the next cycle
   * - ``cset_valid``, ``cset_index``, ``cset_data``
     - out
     - pair ``i`` (coefficients ``2i`` in [31:0] and ``2i + 1`` in [63:32]) in
       cycle ``take + 1 + i``, ``i`` = 0 to ``NTERM - 1``
   * - ``coef_rd_index``, ``coef_rd_data``
     - in, out of the bank
     - register read of an active coefficient, data one cycle after the index
   * - ``coef_rd_wait``
     - out of the bank
     - with the data: a blend result for that coefficient is still due in the
       active set, so the register block reads again in the next cycle. Above
       ``NTERM`` 6 the last blend slots land one or two cycles after the pass
       start that swaps their set in; at ``NUM_COEF`` 12 it is never set.

The bank must use the complete shadow at the next pass start, which can come
in the cycle in which the last pair arrives.

Cache and RLS engine
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir (cache)
     - description
   * - ``rs_commit``
     - out
     - pulse in cycle ``E + 3`` when a hit commits a recall
   * - ``rs_pending``
     - out
     - registered: set in every cycle in which ``rs_commit`` can pulse
       (the select stage of the match holds an event). The engine's
       clock-gate enables use it in place of ``rs_commit``, which follows
       the port's ``evt_valid`` in the same cycle
   * - ``rs_p_valid``, ``rs_p_addr``, ``rs_p_data``
     - out
     - recalled ``P`` entry, written to ``u_pmat`` in the same cycle, ahead
       of anything else. ``rs_p_addr`` is ``p_word(i, j)``, with the entries
       in row order from ``E + 14`` to ``E + 157``
   * - ``rs_w_valid``, ``rs_w_index``, ``rs_w_data``
     - out
     - recalled weight ``k`` (64 bits), all ``NUM_COEF`` before ``rs_done``
   * - ``rs_done``
     - out
     - pulse in the recall's ``evt_done`` cycle: load the weights, raise the
       recalled set, set the next update time
   * - ``save_req``
     - out
     - high from a save's acceptance until its data is in, or it is aborted
   * - ``save_w_valid``, ``save_w_index``, ``save_w_data``
     - in
     - the ``NUM_COEF`` weights of the saved state
   * - ``save_p_valid``, ``save_p_data``
     - in
     - the ``NUM_COEF**2`` entries of ``P`` in word order from word 0, at most
       one a cycle. The cache counts them, and the save completes with the
       last
   * - ``p_init_busy``, ``rls_busy``
     - in
     - status, also to the registers

The engine streams once for each rise of ``save_req``: at the next capture, or
by its own read after ``SAVE_WAIT`` cycles.

Registers
---------

Bridge to ``pimc_regs`` (core domain): ``req_valid`` (pulse), ``req_write``,
``req_addr[11:0]``, ``req_wdata[31:0]``, and back ``rsp_valid`` (pulse),
``rsp_rdata[31:0]``, ``rsp_err``.

``pimc_regs`` to the units: ``cancel_en``, ``rls_en``, ``lambda_k[3:0]``,
``ramp_shift[3:0]``, ``pair_delay[4:0]``, and to the cache ``cmd_valid``
(pulse, refusals already applied), ``cmd_op[1:0]``, ``cmd_entry[2:0]``,
``save_sig[31:0]``, ``save_bin[7:0]``. From the cache: ``tag_sig[8][32]``,
``tag_bin[8][8]``, ``tag_valid[8]``, ``reseed_busy``, ``save_busy``,
``cnt_reseed``. From the engine: ``cnt_update``. From the basis:
``ref_drop``, ``ref_lone``.
