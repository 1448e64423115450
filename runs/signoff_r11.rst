Sign-off of both revisions after run R11, and the first run of make signoff
==========================================================================

``make signoff`` ran once as one command on a clean clone of commit c4aef84, with build/ linked to the build folder that run R11 had left (signoff 1.6d). Every stage up to the ECO rounds was kept by its content stamp, since none of its inputs had changed since R11; the finish stage ran for both revisions, then both sign-off runs side by side and the project's checks. It took 70 minutes and ended with exit status 2 on the idle-power miss, before the pin comparison. The log lines that decided it::

    SIGNOFF PASS vistula_base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  electrical   19 of 20 items passed, 167 s
            fail pending/*: nothing fails under the pending row vistula_final:electrical: remove the row
    SIGNOFF FAIL vistula_final (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    idle_power: FAIL idle 5.886 mW against workload 16.444 mW: 35.8% (limit 15%)

The final revision's capacitance pin of run R10 is mended, so its pending row was stale and sign-off failed on the row itself. The row is removed, and ``signoff run signoff/vistula_final.toml -j 7 --record --out build/signoff/vistula_final`` then passed on the same databases. The lock check is not applicable in a clone whose parent folder has no locked limits, so the base revision was run again from the project's own checkout as well, with the same command. Both of these runs are the ones in the table below. ``make pin-diff`` was run alone after make signoff stopped, and make signoff was changed to run every sign-off run and check under ``make -k`` and to compare the pins at the end whatever failed.

``make signoff`` then ran a second time, on a clean clone of commit 61d9c2e with the same build folder, and took 68 minutes. Both sign-off runs passed, every project check passed except the idle-power check, and the pins were compared. It ended with exit status 2 on the idle-power miss, as it must while that miss is open::

    SIGNOFF PASS vistula_base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vistula_final: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    idle_power: FAIL idle 5.886 mW against workload 16.444 mW: 35.8% (limit 15%)
    pin-diff: base and final pins are identical
    signoff: a sign-off run or a project check failed, see above

Its figures in runs/signoff.csv equal those of the runs below. Neither make signoff run rebuilt the layouts from an empty build folder: the stamps showed every stage's inputs unchanged since run R11, whose rounds ran from the committed flow on the databases of runs R08 and R09. The stages up to routing were last built from an empty folder for runs R08 and R09, which took about two hours for both revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - verdict
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
   * - setup slack (worst mode and corner)
     - +0.421 ns
     - +0.398 ns
   * - hold slack
     - +0.081 ns
     - +0.086 ns
   * - workload power
     - 18.37 mW
     - 18.19 mW
   * - standard-cell area
     - 831,601 um2
     - 935,895 um2
   * - wire length
     - 2,604,400 um
     - 2,920,040 um
   * - lines / branches covered
     - 99.5% / 98.2%
     - 99.5% / 98.2%
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The project's own checks in the same make signoff run:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - ``make check-floorplan`` (placed database)
     - pass, utilization 48.2%
     - pass, utilization 54.1%
   * - ``make check-xprop``
     - pass
     - pass
   * - ``make check-gating``
     - pass, 98.0%
     - pass, 98.2%
   * - ``make check-scan`` (shift through every chain of final.odb)
     - pass, chains of 869 or 868 (six in clk_core), 338 and 569 flops
     - pass, chains of 966 or 965, 639 and 569 flops
   * - ``make check-idle-power``
     - not run (the check is for the final netlist)
     - FAIL: idle 5.886 mW against the workload's 16.444 mW, 35.8% against 15%
   * - ``make pin-diff``
     - identical pins
     - identical pins
   * - ``make check-clocks``, added after both make signoff runs and run alone
     - pass: SRAM clocks 0.543 to 0.877 ns ahead at the slow corner, clk_reg +0.048 and +0.062 ns from clk_core
     - pass: SRAM clocks 0.591 to 0.914 ns ahead at the slow corner, clk_reg +0.021 and +0.028 ns from clk_core
   * - ``make REV=final check-clocks-bad``, run alone
     - not run
     - fails as it must on u_rb0, whose clock was moved to the port net (3.143 ns ahead); on placement estimates it also fails the clk_reg balance (-0.212 ns)
   * - ``make REV=final check-idle-power-bad``, run alone
     - not run
     - fails as it must: the workload standing for idle gives 100.0%

The idle-power figures are those of run R10 (the workload 16.444 against 16.443 mW). Their cause is analysed in runs/r12_idle_clock.rst.

Outline goal
------------

The locked limits of both revisions gained a goal on ``die_area_um2`` (2,263,000 to 2,263,100 um2, the die of 1,836.48 x 1,232.28 um fixed at the base RTL freeze). With the lock copied into signoff/, ``signoff run`` was run again on the R11 databases of both revisions from commit eba0366, without ``--record``:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=2.2631e+06 core_area_um2=2.197e+06 cell_area_um2=8.316e+05 ...
    SIGNOFF PASS vistula_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vistula_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the R11 run above; the goal is the thirtieth check.
