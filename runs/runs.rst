Runs
====

Each run that decided something, newest last. Timing is at SS with 5% derates
and 30 ps setup uncertainty, ideal clocks until a clock tree is built. Area is
the standard-cell area after the stage. Hold at placement is at SS with ideal
clocks and says little. Overflow and DRC come with routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``r01_first_synthesis``
     - ``e826e44``
     - synthesis
     -
     -
     -
     -
     -
     - 85,566
     - 18,952 (with macros)
   * - ``r02_first_placement``
     - ``e826e44``
     - placement
     - -168.5
     - -5,244.8
     - 20.2
     -
     -
     - 86,305
     - 20,685
   * - ``r03_placement``
     - ``a40f539``
     - placement
     - -12.9
     - -65.6
     - 19.6
     -
     -
     - 86,059
     - 20,862
   * - ``r04_clock_tree_and_route_attempt``
     - after ``a40f539`` (uncommitted back end)
     - clock tree; detailed route failed
     - -222 (SS)
     - -275
     - +12.5 (FF)
     - 0
     - routing stopped (DRT-0255)
     - 95,777
     - 15,038 (cells only)

   * - ``r05_first_full_pass``
     - RTL ``487de2a``, flow ``0ede2d7``
     - GDS and whole sign-off (ECO skipped)
     - -201.9 (SS, extracted)
     - -14,028
     - -34.5 (FF)
     - 0
     - 1 router violation; DRC 0
     - 95,158
     - 14,978 (cells only)

   * - ``r06_second_pass``
     - RTL ``487de2a``, flow ``3d1a069``
     - detailed route, extracted (ECO running, not recorded)
     - -256.1 (SS, extracted)
     - -42,035
     - -120.9 (FF)
     - 0
     - 0 router violations
     - 95,271
     - 14,984 (cells only)

   * - ``r07_third_pass``
     - RTL ``487de2a``, flow ``85b4694`` to the tree, ``acf1d54`` for routing,
       ECO of ``16745a5``
     - GDS and whole sign-off (``SIGNOFF FAIL``, 17 passed); again with the
       ECO of ``c225175`` (19 passed)
     - +1.0 (SS, sign-off, fixed ECO)
     - 0
     - -5.1 (FF, sign-off, fixed ECO)
     - 0
     - 0 router violations; no open with the fixed ECO; DRC pass
     - 104,110
     - 15,810 (cells only)

   * - ``r08_fourth_pass``
     - RTL ``487de2a``, flow ``87fce84``, one ``make signoff`` from a clean
       clone
     - GDS, whole sign-off (``SIGNOFF FAIL``, 24 passed; open: slack,
       clocks), project reports and views
     - -19.4 (SS, sign-off)
     - -29.8
     - +1.8 (FF, sign-off)
     - 0
     - 0 router violations; DRC pass
     - 99,279
     - 15,510 (cells only)

   * - ``r09_fifth_pass``
     - RTL ``d10e95b`` (``NUM_COEF`` 12), flow ``e77663c`` from the global
       route on, sign-off at ``007efef``
     - GDS, whole sign-off (``SIGNOFF OPEN``, 25 passed; open: slack,
       clocks), project reports, views and their read-back
     - +3.8 (SS, sign-off)
     - 0.0
     - -0.06 (SS, sign-off; FF +2.2)
     - 0
     - 0 router violations; DRC pass
     - 97,123
     - 14,777 (cells only)

   * - ``r10_patch_trial``
     - RTL ``d10e95b``, ``r09``'s routed database, flow ``9f66d69``
     - clock leaf patch (stopped in its route), ECO with real margins,
       finish and sign-off (``SIGNOFF FAIL``, 26 passed; slack only on its
       stale pending row; open: clocks)
     - +3.8 (SS, sign-off)
     - 0.0
     - +7.1 (FF, sign-off; SS +14.4)
     - 0
     - 0 router violations (``r09``'s routes); DRC pass
     - 97,123
     - 14,777 (cells only)

   * - ``r11_r12_passes``
     - RTL ``b6fe0fb``; ``r11`` flow ``3484e90`` (leaf rule on), ``r12``
       flow ``7b13722`` from ``r11``'s tree (rule off)
     - global route, stopped: timing far from met
     - -86.1 / -97.2 (SS, global route, repaired)
     - -8,776 / -14,286 (endpoints)
     - -89.9 / -96.5 (FF, global route, repair stopped)
     - 0
     -
     - 96,452 after the tree
     - 14,654 after the tree

   * - ``r11_r12_passes`` (``r13``)
     - RTL ``b6fe0fb``, flow ``a03afed`` with the read ports placed before
       their SRAMs
     - global route, stopped: setup and the port-register window not met
     - -31.6 (SS, global route, repaired)
     - -226.5
     - -6.7 (FF, global route)
     - 0
     -
     - 99,382
     - 14,970

   * - ``r14_sixth_pass``
     - RTL ``b6fe0fb``, ``r13``'s placement, tree and global route of this
       flow (clock nets parted at the macro row)
     - detailed route, stopped as not converging: 239 violations after ten
       iterations (``r09``: 0 after nine)
     - -9.6 (SS, global route, repaired)
     - -32.0
     - +4.2 (FF, global route)
     - 0
     - 239 router violations, stopped
     - 100,701
     - 15,098

   * - ``r14_sixth_pass`` (``r17``)
     - RTL ``b6fe0fb``, this flow with ``PLACE_PAD`` = 0 on the command
       line: placement, tree (parted) and global route
     - global route
     - -4.9 (SS, global route, repaired)
     - -4.9
     - +11.5 (FF, global route)
     - 0
     -
     - 100,001
     - 15,008

   * - ``r17_seventh_pass``
     - RTL ``b6fe0fb``, ``r17``'s global route (flow ``7b39e0a`` with
       ``PLACE_PAD`` = 0)
     - detailed route, stopped as not converging: 902 violations after
       iteration 3 (``r09``: 201), 564 of 6,190 after iteration 1 in one
       10 um tile of clock delay buffers
     - -4.9 (SS, global route, repaired)
     - -4.9
     - +11.5 (FF, global route)
     - 0
     - 902 router violations, stopped
     - 100,001
     - 15,008

   * - ``r17_seventh_pass`` (``r19``)
     - as ``r17`` with ``PLACE_READ_REGION_UM`` = 0, a trial
     - global route: the read-data registers' clocks late again
     - -54.4 (SS, global route, repaired)
     - -146.4
     - +13.9 (FF, global route)
     - 0
     -
     - 102,624
     - 15,206

   * - ``r17_seventh_pass`` (``r20``)
     - RTL ``b6fe0fb``, ``r17``'s placement, the tree stage and global
       route of ``a853116`` (delay hoisted in the balance)
     - detailed route, not completed: 4,958 violations after iteration 1
       (``r17``: 6,190), 177 in the bank's tile (564)
     - -23.0 (SS, global route, repaired)
     - -140.4
     - +15.0 (FF, global route)
     - 0
     -
     - 99,372
     - 14,949

   * - ``r21_level_trial`` (``r21``)
     - RTL ``b6fe0fb``, ``r17``'s placement, the flow of ``3d4209e``
       (register levels, repairs that leave the tree alone)
     - sign-off: ``SIGNOFF FAIL``, 24 checks pass; routed with no violation
       after iteration 7; setup -20.1 ps at SS (``evt_valid`` paths), two
       pins at 413.4 ps of slew, clock pins and port registers met
     - -20.1 (SS, sign-off)
     - -150.8
     - +10.0 (sign-off)
     - 0
     - 0
     - 99,261
     - 14,938
   * - ``r21_level_trial`` (``r22``)
     - ``r21``'s tree, the global route of ``1d09eb7`` with a skew limit
       of 30 ps and a gate-enable resize step since dropped, a trial
     - global route: input paths met, a clock-gate enable path left
     - -14.8 (SS, global route, repaired)
     - -15.7
     - +12.7 (FF, global route)
     - 0
     -
     - 99,425
     - 14,948
   * - ``r21_level_trial`` (``r22b``)
     - ``r21``'s tree, the global route of ``fa54a74`` (skew limit 20 ps,
       80 um longest wire), a trial
     - global route: input paths met, the clock-gate enable path at -25.7
     - -25.7 (SS, global route, repaired)
     - -25.7
     - +12.0 (FF, global route)
     - 0
     -
     - 100,513
     - 15,166
   * - ``r21_level_trial`` (``r22c``)
     - as ``r22b`` with 100 um of longest wire (the setting of the next
       commit), a trial
     - global route: the clock-gate enable path at -15.2, one input path
       at -5.3
     - -15.2 (SS, global route, repaired)
     - -20.6
     - +12.7 (FF, global route)
     - 0
     -
     - 99,970
     - 15,081
   * - ``r24_clean_pass``
     - ``26bb6a8`` to ``9324081`` (clean clone, eight threads)
     - sign-off: ``SIGNOFF FAIL``, every timing item met, slew open on
       ``net6542``
     - +9.0 (SS, sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 0
     - 0
     - 100,009
     - 15,083
   * - ``r24_clean_pass`` (``r26``)
     - ``r21``'s tree, ``9324081`` with the gate delay rounded up where an
       enable is short, a trial
     - global route
     - -17.3 (SS, global route, repaired)
     - -248.9
     - +12.7 (FF, global route)
     - 0
     -
     - 100,164
     - 15,098
   * - ``r27_patch`` (first try)
     - ``820e212`` on ``r24``'s routed database
     - patch stage: the split nets routed with the other wires kept,
       stopped (2,731 violations after two iterations, then ``DRT-1231``)
     -
     -
     -
     -
     - 2,731
     -
     -
   * - ``r27_patch``
     - ``9e734c8`` and ``1225558`` in ``r24``'s clone, from the patch stage
     - sign-off: ``SIGNOFF PASS`` (27 checks; the release run 29)
     - +5.6 (SS, sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0
     - 100,013
     - 15,084
   * - ``r28_new_rtl`` (first pass)
     - ``aeccb24`` to ``e5b4c3d`` (clean clone, twelve threads), the
       patch stage's route off on make's command line
     - sign-off: slack open, setup 3 of 33,912 endpoints at SS
     - -11.7 (SS, sign-off)
     - -18.3
     - +6.5 (FF, sign-off)
     - 0
     - 0
     - 98,007
     - 14,916
   * - ``r28_new_rtl``
     - the same clone at ``6943ca0``, from the patch stage
     - sign-off: ``SIGNOFF PASS`` (27 checks)
     - +4.5 (SS, sign-off)
     - 0
     - +6.5 (FF, sign-off)
     - 0
     - 0
     - 98,007
     - 14,916
   * - ``r29_rebuild``
     - ``6b4963f`` (clean clone, twelve threads)
     - sign-off: ``SIGNOFF PASS`` (27 checks), ``r28``'s figures
     - +4.5 (SS, sign-off)
     - 0
     - +6.5 (FF, sign-off)
     - 0
     - 0
     - 98,007
     - 14,916

The RTL freeze is recorded in ``rtl_freeze.rst``. ``signoff.csv`` holds the
figures of the sign-off run of ``r29`` at ``6b4963f`` (``make signoff
SIGNOFF_ARGS=--record`` in its scratch clone, where the lock was not at hand
and the lock check read not applicable). They equal those that ``r28``'s
sign-off printed (``r28/signoff_console.txt``).
