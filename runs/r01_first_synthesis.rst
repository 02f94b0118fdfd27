r01: first synthesis at NUM_COEF 16
===================================

We synthesised the whole design at ``NUM_COEF`` = 16 with the flow's Yosys
script (``make synth``, LVT base, Kogge-Stone adder map, ABC at 1000 ps).

.. code-block:: text

   85566  1.9E+04 cells
   Chip area for module '\fjord_pimc': 18952.427080

A hierarchical synthesis of the same RTL with the unit-level quick script gave
the split by unit below. Its flops map to ``DFFHQN`` plus an inverter, which
adds about 17,400 cells to the sum, so the split is for comparison only.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``u_rls``
     - 38,441
     - 19,000
   * - ``u_cache``
     - 15,741
     - 6,000
   * - ``u_bank``
     - 10,759
     - 7,000
   * - ``u_basis``
     - 9,749
     - 7,000
   * - ``u_lane0``, ``u_lane1``
     - 13,280
     - 8,000
   * - ``u_regressor``
     - 3,050
     - 1,800
   * - ``u_output``
     - 2,017
     - 700
   * - registers, bridge, slave
     - 1,705
     - 2,000
   * - SRAM wrappers
     - 2,758
     - 6,000 (with hold buffers)

Flops: 17,444 against the plan's 11,500. Most of the difference is storage
that the plan counted low (the RLS engine's x, w, k and pi vectors and the
bank's four sets), because the kit has no enable flop and every held register
needs a clock gate or a hold multiplexer.

Decision on NUM_COEF
--------------------

The requirements plan about 49,000 placed cells and let ``NUM_COEF`` be set
between 12 and 16 to come nearest. At 16 the design is at about 85,600 cells,
75% over. We kept 16 for this pass:

- The RLS engine's ``P`` update groups the upper triangle in eights, which
  needs ``N(N+1)/2`` divisible by 8. That holds at 16 (136) and fails at 12
  (78) and 14 (105), so 12 needs a change of the engine's grouping first.
- From the unit split, 12 would save an estimated 10 to 15% (shorter x, w, k,
  pi vectors, smaller bank sets, two fewer basis terms). The lanes, the RLS
  complex lane and the cache channels do not shrink. That is about 75,000
  cells, still 50% over 49,000.

This stays open: a synthesis at 12 after the engine's grouping is generalised
gives the real figure, and the choice is then made on it. Nothing is padded or
cut to reach a size.

The locked limits give a planned size of 98,000 cells (``cells``), twice the
requirements' 49,000. We keep the locked value and list the difference in
``signoff/pending``.

Not run: a synthesis at 12 or 14.
