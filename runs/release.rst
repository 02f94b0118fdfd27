Release candidate from r09
==========================

The hand-off views come from the fifth pass (``r09``,
``runs/r09_fifth_pass.rst``): the RTL of ``d10e95b`` (``NUM_COEF`` 12), the
back end in one fresh clone, and ``make signoff SIGNOFF_ARGS=--record``,
``make views`` and ``make check-views`` on that build at ``007efef``. The
block is not signed off, so this is not release 1.0.

Views
-----

``make views`` wrote the GDS (``6_final.gds``), the LEF abstract, Liberty
models at SS and at FF (each in a session with one corner loaded), the
netlist (``6_final.v``), the SPEF and the SDC of ``func`` and ``shift``.
None of them is committed. ``make check-views`` read them back::

   check-views.SS PASS: LEF, Liberty and netlist agree at SS, worst timing difference 1.5 ps within 5.0
   check-views.FF PASS: LEF, Liberty and netlist agree at FF, worst timing difference 1.4 ps within 5.0
   check-views PASS: the views agree with the block at SS FF

The timing views rest on typical-only SRAM models with a 10% derate, so their
figures through the SRAMs are estimates.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - criterion
     - figure
     - state
   * - A: the accumulate loops close in one cycle at 1.0 GHz
     - worst setup slack of the loops +693.1 ps at SS, extracted
       (``make acc-loops``)
     - met
   * - B: idle-to-full-load ratio from both activity runs, at most 15%
     - 9.26%: idle 1.780 mW, full load 19.215 mW, extracted, clock tree
       included (``make power-ratio``)
     - met
   * - C: GDS, LEF, SS and FF timing models, netlist and constraints, the
       block signed off
     - the views are built and read back; sign-off reads ``SIGNOFF OPEN``
       with hold -0.06 ps at SS on one port path and clock-pin slew
       131.6 ps at TT on 36 SRAM read-data registers
     - views delivered, not signed off

Release run
-----------

``signoff run signoff/fjord_pimc.toml --release`` on the same build, with
its own output folder, reads (``runs/r09/release_console.txt``)::

   FAIL  slack        34 of 36 items passed, 385 s
           fail hold/func/SS: -6.2e-05 ns (at least 0), scan_in[3] to u_csnap.wdata_q[3]$_DFF_P_/SI; 1 of 33763 endpoints miss
           fail hold/shift/SS: -6.2e-05 ns (at least 0), scan_in[3] to u_csnap.wdata_q[3]$_DFF_P_/SI; 1 of 33926 endpoints miss
   FAIL  clocks       14 of 16 items passed, 834 s
           fail slew/func/TT: 131.62 ps (at most 60), u_snap3.rdata[108]$_DFF_P_/CLK; 36 of 16564 pins over
           fail slew/shift/TT: 131.62 ps (at most 60), u_snap3.rdata[108]$_DFF_P_/CLK; 36 of 16564 pins over
   SIGNOFF FAIL fjord_pimc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the two pending misses fail it.
Each stands in ``signoff/pending`` with its figure, and
``runs/r09_fifth_pass.rst`` gives their causes as far as they were examined.
