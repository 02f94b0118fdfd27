Release 1.1
===========

The hand-off views come from ``r29`` (``runs/r29_rebuild.rst``): the RTL of
``aeccb24`` (``NUM_COEF`` 12, with the four mends) and the committed flow,
built whole from an empty checkout of ``6b4963f`` at twelve threads. It
repeats ``r28`` (``runs/r28_new_rtl.rst``) at every stage. ``make views``
wrote the GDS, the LEF abstract, Liberty at SS and FF (one corner a
session), the netlist, the SPEF and the SDC of ``func`` and ``shift``; none
is committed. ``make check-views`` passed: worst timing difference 3.9 ps at
SS and 5.0 ps at FF, within 5.0.

Exit criteria: A, the accumulate loops, +667.6 ps at SS (``make
acc-loops``); B, the idle-to-full-load ratio, 8.94% (1.744 against
19.493 mW, ``make power-ratio``); C, views built and read back and the block
signed off. All three are met.

``signoff run signoff/fjord_pimc.toml -j 6 --release`` on ``r29``'s build,
from the project's checkout at ``e034f37`` with its own output folder, 20:50
to 21:34 on 29 December, beside the project's reports and views in the
clone, reads (``runs/r29/release_console.txt``)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fjord_pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was compared and passed, and the recorded figures of
``runs/signoff.csv`` matched the build. The commits after ``e034f37`` change
only records. What the release does not cover is listed in
``doc/integration.rst`` (What is not signed off).

Release 1.0
===========

The hand-off views come from ``r27`` (``runs/r27_patch.rst``): the RTL of
``b6fe0fb`` (``NUM_COEF`` 12) and the committed flow at ``1225558`` in the
clean clone of ``r24``, with ``make`` at eight threads. Its stages up to
detailed route were built there by ``r24`` (``26bb6a8`` to ``9324081``) and
kept, since their stamps were unchanged; the patch, ECO and finish stages
and the sign-off ran at ``9e734c8`` and ``1225558``, whose later commits
change only notes and records. The recorded sign-off there read
``SIGNOFF PASS`` with 27 checks passed. A whole build from an empty
checkout of the release commit was not run.

Views
-----

``make views`` wrote the GDS (``6_final.gds``), the LEF abstract, Liberty
models at SS and at FF (each in a session with one corner loaded), the
netlist (``6_final.v``), the SPEF and the SDC of ``func`` and ``shift``, from
``r27``'s finished database. None of the views is committed. ``make
check-views`` read them back::

   check-views.SS PASS: LEF, Liberty and netlist agree at SS, worst timing difference 2.2 ps within 5.0
   check-views.FF PASS: LEF, Liberty and netlist agree at FF, worst timing difference 1.9 ps within 5.0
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
     - worst setup slack of the loops +689.3 ps at SS, extracted
       (``make acc-loops``)
     - met
   * - B: idle-to-full-load ratio from both activity runs, at most 15%
     - 8.61%: idle 1.688 mW, full load 19.593 mW, extracted, clock tree
       included (``make power-ratio``)
     - met
   * - C: GDS, LEF, SS and FF timing models, netlist and constraints, the
       block signed off
     - the views are built and read back; sign-off reads ``SIGNOFF PASS``
       in the clone (27 checks) and in the release run (29 checks, lock and
       recorded figures compared)
     - met

Release run
-----------

``signoff run signoff/fjord_pimc.toml -j 6 --release`` on ``r27``'s build,
from the project's checkout at ``624687d`` (the release commit) with its
own output folder, 18:53 to 19:19, reads (``runs/r27/release_console.txt``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fjord_pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Here the lock was compared and passed, and the recorded figures of
``runs/signoff.csv`` matched the build. No pending row is left. CI
(``.ci/run`` from an empty clone, empty ``HOME``) passed on ``624687d`` in
895 s.

What the release does not cover is listed in ``doc/integration.rst`` (What
is not signed off): the SRAMs' typical-only models and assumed power, the
size against the requirements' estimate, and the whole build from an empty
checkout, which was not run.
