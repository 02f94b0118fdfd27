Release candidate from r24
==========================

The hand-off views come from ``r24`` (``runs/r24_clean_pass.rst``): the RTL
of ``b6fe0fb`` (``NUM_COEF`` 12), the committed flow built from a clean clone
with ``make`` at eight threads, its back end at ``9324081``. Commits after
it change notes and the patch stage, whose new rule is off by default
(``LEAF_SIGNAL_REROUTE = 0``): with it off the stage only lists the slow
nets, so a clean checkout should build the same layout; that was read from
the scripts, not rebuilt.
The block is not signed off, so this is not release 1.0.

Views
-----

``make views`` wrote the GDS (``6_final.gds``), the LEF abstract, Liberty
models at SS and at FF (each in a session with one corner loaded), the
netlist (``6_final.v``), the SPEF and the SDC of ``func`` and ``shift``. It
ran after the patch stage's stamp had changed with ``24ceb12``, so make was
told to take the finished database as current (``make -o`` on the
``6_final`` files) rather than run the patch stage again. None of the views
is committed. ``make check-views`` read them back::

   check-views.SS PASS: LEF, Liberty and netlist agree at SS, worst timing difference 2.1 ps within 5.0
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
     - worst setup slack of the loops +691.0 ps at SS, extracted
       (``make acc-loops``)
     - met
   * - B: idle-to-full-load ratio from both activity runs, at most 15%
     - 8.61%: idle 1.688 mW, full load 19.598 mW, extracted, clock tree
       included (``make power-ratio``)
     - met
   * - C: GDS, LEF, SS and FF timing models, netlist and constraints, the
       block signed off
     - the views are built and read back; sign-off reads ``SIGNOFF FAIL``
       on signal slew alone: 439.7 ps at SS (459.1 at FF) against 320 on the
       32 loads of ``net6542``, 33, 32 and 37 pins over at SS, TT and FF
     - views delivered, not signed off

Release run
-----------

``signoff run signoff/fjord_pimc.toml -j 6 --release`` on the same build,
from the project's checkout at ``5f489a2`` with its own output folder (the
pending row was reworded at ``e78bfc3`` while it ran), reads
(``runs/r24/release_console.txt``)::

   FAIL  electrical   7 of 13 items passed, 319 s
           fail slew/func/SS: 33 pins over; worst _082731_/A 0.4397 ns (at most 0.32), _082778_/A 0.4396 ns (at most 0.32)
           fail slew/func/TT: 32 pins over; worst _082731_/A 0.4403 ns (at most 0.32), _082778_/A 0.4402 ns (at most 0.32)
           fail slew/func/FF: 37 pins over; worst _082731_/A 0.4591 ns (at most 0.32), _082778_/A 0.459 ns (at most 0.32)
           (the same three in shift)
   PASS  slack        36 of 36 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 1275 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL fjord_pimc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Here the lock was compared and passed, and the recorded figures of
``runs/signoff.csv`` matched the build. The release bars allow nothing open,
so the one pending miss fails it. It stands in ``signoff/pending`` with its
figures, and ``runs/r24_clean_pass.rst`` gives its cause and the patch
stage's split, whose route did not finish.
