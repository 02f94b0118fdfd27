RTL freeze
==========

The RTL is frozen at commit ``b6fe0fb``, with ``NUM_COEF`` at 12. The files
under ``rtl/`` have not changed since. An RTL change needs a reason from a
report, a review finding or a failing test, and that reason is written in its
commit message and in a run record here.

``b6fe0fb`` changes one line of the freeze at ``d10e95b``, for a failing test.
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
     - 16 of 16 items pass (with ``save_abort``), 8 cycles a sample,
       latency 16, reseed 160
     - ``signoff run --only lock,design,bench,coverage,mutants`` at
       ``b6fe0fb``
   * - coverage
     - 99.1% of lines, 97.8% of branches, limit 90%
     - the same run
   * - mutants
     - 26 of 30 over all modules, 16 of 20 in control
     - the same run
   * - other sizes
     - the bench passes at ``NUM_COEF`` 14 (reseed 212) and 16 (reseed 272)
     - ``make bench-sizes``, outside CI, on a copy of the sources with the fix
   * - synthesis
     - 84,004 cells, 16,564 flops (84,020 at ``d10e95b``, 88,511 at 16)
     - ``make synth`` at ``b6fe0fb`` (``r11``)
   * - placement, ideal clocks
     - worst setup -49.0 ps (func, SS), in the basis unit's narrowing
     - ``r09``, ``5_place``

Of the survivors, seven are the ones that the freeze at 16 listed as
unobservable at the ports. The eighth, control mutant 99 in ``pimc_rls``, makes
the engine wait in its idle phase instead of the snoop phase while it still
enters the error phase in the same cycle. Before the fix it was the mutant that
matched the model in ``save_abort``. With the fix it differs only in the
engine's clock-gate enable during the snoop, and ``doc/verification.rst`` gives
the comparison that supports this, which is not a proof.

Outline
-------

The floorplan sizes the core for 54% utilization of the synthesised cells and
macros at an aspect ratio of 1.5. For the frozen netlist that gives:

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
freeze at 16.
