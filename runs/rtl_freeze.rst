RTL freeze
==========

The RTL is frozen at commit ``aeccb24``, with ``NUM_COEF`` at 12. The files
under ``rtl/`` have not changed since. An RTL change needs a reason from a
report, a review finding or a failing test, and that reason is written in its
commit message and in a run record here.

``aeccb24`` mends four faults of the freeze at ``b6fe0fb`` that show at the
ports under legal input. Each has a bench run of its own that fails on
``b6fe0fb`` and passes on ``aeccb24`` with expected data from the model:

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - run; on ``b6fe0fb``
   * - a second hit just after a recall's ``evt_done`` left part of the
       recalled set with the set buffer's old pairs
     - an abort stopped the narrowing of the recalled set as well as that of
       the aborted update; now it stops only its own update's
       (``pimc_rls``)
     - ``recall_rehit``: 48 mismatches at 12, first ``cln_data`` at tick
       4357
   * - a transfer caught by a fabric reset behind another one was performed
       with the bus values driven after the reset
     - address and direction were loaded whenever ``HREADY`` was high and the
       write data was the live ``HWDATA``; now they load at the accepted
       address phase and the data is held from the first data cycle
       (``pimc_ahb_slave``)
     - ``reset_fabric_bus``: 9 mismatches, ``SAVE_SIG`` read 0x0BAD0001
   * - at 14 and 16 coefficients a ``COEF`` read just after a blend step's
       swap returned the set of two steps before
     - the last blend slots land one or two cycles after the swap; a read of
       such a slot now waits in the register block for its write
       (``pimc_coef_bank``, ``pimc_regs``; not built at 12)
     - ``ramp_read``: passes at 12 on both; at 16, 7 mismatches, ``COEF[7]``
       read 0xff140041 for 0xff100046 or 0xff120044
   * - a save command and an event on the same entry in one cycle gave an
       outcome that fits neither order
     - the compare read the entry's old valid bit; it now sees the saved
       entry as invalid in that cycle, so the save is taken first
       (``pimc_cache``)
     - ``save_event``: 782 mismatches, first ``cln_data`` at tick 6685

The figures come from copies of the tree with the RTL of ``b6fe0fb`` and the
four runs in place of the bench's twelve (``signoff run --only design,bench``),
at 12 and, with the cases regenerated, at 16. At 16 the other three fail too
(109, 9 and 741 mismatches), and on ``aeccb24`` all four pass at 12 and 16. The bench takes twelve runs at most in ``design.json``, so
the four are an extra bench of the sign-off configuration: its coverage and
mutant checks run them, and its bench check and the netlist simulations do
not.

The freeze before, ``b6fe0fb``, changed one line of the freeze at ``d10e95b``,
for a failing test.
The bench run ``save_abort`` aborts the RLS engine's own save read by an event
during its weight copy and captures a sample a few cycles later. The weight
rings were realigned only in the idle phase, so the update that followed took
misaligned weights (638 mismatches). They now realign in the snoop phase as
well (``doc/verification.rst``, Faults found by the bench). The sixth pass
(``r10``) was laid out from ``d10e95b`` before the fault was found, and the
seventh (``r11``) from ``b6fe0fb``.

An earlier freeze at ``487de2a`` held ``NUM_COEF`` at 16. The fourth pass
(``r08``) placed 99,279 cells from it against the requirements' estimate of
about 49,000, and the requirements let the coefficient count go down to 12 to
come nearer, so we set 12. The change also fixed the faults that the review of
the 12-coefficient design found (``doc/design_review.rst``, rows 13 to 18):
one function from entry (i, j) of P to its word for every access, the P
update over 78 entries with a partial last group, saves that complete on their
entry count, saves and recalls of all 144 entries, a recall done point that
follows ``NUM_COEF`` (160 cycles), and one 8-cycle minimum interval for
references and uplink. The RLS engine's operand selects became registered
one-hot signals, decoded a cycle early, because the worst setup paths of
``r08`` ran from ``u_rls.phase`` into the lane's operand registers.

State at the freeze
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - bench
     - 16 of 16 items pass, 8 cycles a sample, latency 16, reseed 160
     - ``signoff run --only lock,design,bench,coverage,mutants`` at
       ``aeccb24`` with the four new runs (the commit that adds them)
   * - extra bench
     - ``recall_rehit``, ``reset_fabric_bus``, ``ramp_read`` and
       ``save_event`` pass, run by the coverage and mutant checks
     - the same run
   * - coverage
     - 99.1% of lines (1,841 of 1,858), 97.8% of branches (764 of 781),
       limit 90%
     - the same run
   * - mutants
     - 26 of 30 over all modules, 16 of 20 in control; survivors 1, 18, 21
       and 29, and control 92, 95, 99 and 103, as at ``b6fe0fb``
     - the same run
   * - other sizes
     - the bench passes at ``NUM_COEF`` 14 and 16
     - ``make bench-sizes`` at ``aeccb24``, outside CI
   * - synthesis
     - 84,147 cells, 16,598 flops (84,004 and 16,564 at ``b6fe0fb``)
     - ``make synth`` at ``aeccb24`` (``r28``)
   * - placement, ideal clocks
     - see ``r28`` (``runs.rst``)
     - ``r28``, ``5_place``

Of the survivors, seven are the ones that the freeze at 16 listed as
unobservable at the ports. The eighth, control mutant 99 in ``pimc_rls``, makes
the engine wait in its idle phase instead of the snoop phase while it still
enters the error phase in the same cycle. Before the ``save_abort`` fix it was the mutant that
matched the model in ``save_abort``. With the fix it differs only in the
engine's clock-gate enable during the snoop, and ``doc/verification.rst`` gives
the comparison that supports this, which is not a proof.

Outline
-------

The floorplan sizes the core for 54% utilization of the synthesised cells and
macros at an aspect ratio of 1.5. For the netlist of ``d10e95b`` that gives:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 231.282
     - 154.440
     - 35,719.2
   * - core
     - 229.122
     - 152.280
     - 34,890.7

The settings hold this core (``FLOORPLAN_CORE_WIDTH`` and
``FLOORPLAN_CORE_HEIGHT``), and the sign-off configuration holds the die area
as its goal (``die_area_um2`` at most 35,720), below the 36,667 um2 of the
freeze at 16. The netlist of ``aeccb24`` fills the core to 54.1%.
