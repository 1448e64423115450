R29: Metal5 straps clear of the rails' via pads (rule M5.e), both revisions signed off from synthesis
=====================================================================================================

Cause
-----

A run of the kit's design rules on the GDS of commit e439d5f found 698 places on the base revision where rule M5.e is broken: 0.24 um of space beside a Metal5 line wider than 0.39 um, over a run of more than 1.0 um. Every one lies between a core Metal5 strap (1.6 um) and the Metal5 pad of a rail's via stack under a TopMetal1 strap (1.93 by 0.62 um): the strap's top edge lay 0.23 um below the pad of the next rail up. The pattern is the power grid's alone, so the final revision had the same 698 places. On the power-grid database of this commit's RTL, streamed to GDS, a space check of 0.24 um over runs of more than 1.0 um on Metal5 gave the same 698 places, (870.08, 611.93) and (1110.08, 906.77) among them.

Sign-off's drc did not flag them. The kit's KLayout deck states Mn.e as a separation between the layer and its wide parts; its metaln table, run on the same GDS (``run_drc.py --table=metaln``), passed with no marker.

Fix
---

flow/pdn.tcl now centres every core strap between two rails: an offset of 2.5 rows (9.45 um) instead of 10.0 um, pitch 12 rows (45.36 um) and spacing 6 rows less the strap's width, as before. Each strap then lies 0.78 um from the pads on either side. ``make check-wide-spacing`` (checks/wide_spacing.py) runs rule Mn.e on Metal2 to Metal5 of the signed-off GDS: it takes every pair of facing edges closer than 0.24 um over a run of more than 1.0 um, with the values read from the kit's rule table, and keeps a pair where one side is wider than 0.39 um and at least one side is the block's own metal. On the power-grid databases it gave 698 Metal5 markers with the old offset and none with the new one. ``make check-wide-spacing-bad`` (in ``make ci``) writes a GDS with five such spaces, three at the rule's edges and one inside a cell named as the kit's, and the check must flag the five and no other.

Run
---

R29 is ``make -k signoff`` on a clean clone, started at 18:37:23 UTC with the RTL, constraints, flow scripts and sign-off configurations of commit 5baf302 and the Makefile of e439d5f; the clone was moved to 5baf302 and then to 3d9c4da while it ran, which changed only the Makefile's checks, the checks, the tests and documents. The build folder was that of a power-grid trial of the same flow: synthesis, floorplan and scan replacement of both revisions and the base revision's power grid were kept by their stamps, and everything from the final revision's power grid on ran anew. The machine and the pinned counts are R28's (flow 5 threads, checks 4, sign-off 3 jobs). The top make held e439d5f's list of parts, so ``make check-wide-spacing`` was run by hand on each revision once its finish stage was built, with the check as commit 3d9c4da has it.

The whole flow ran again after the power grid: placement (4.6 and 5.4 minutes), the clock tree, routing (detailed routes of 24.6 and 28.3 minutes, 0 markers, then antenna repair), the five ECO rounds (16, 0, 1, 1 and 22 changed cells on the base revision; 18, 0, 1, 0 and 21 on the final) and the finish stage: 147 minutes (base) and 188 minutes (final) from placement to GDS.

.. list-table:: R29, make check-wide-spacing on final.gds (markers; pairs wholly inside the kit's SRAM layouts, counted apart)
   :header-rows: 1

   * - Layer
     - Base
     - Final
   * - Metal2
     - 0; 448 inside the SRAMs
     - 0; 448 inside the SRAMs
   * - Metal3
     - 0; 1,603 inside the SRAMs
     - 0; 1,603 inside the SRAMs
   * - Metal4
     - 0
     - 0
   * - Metal5
     - 0
     - 0

The pairs inside the SRAMs lie between shapes of the kit's own SRAM layouts, with no wire of the block on either side; the check does not judge the kit's layout.

Project checks
--------------

.. list-table:: R29
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - make check-xprop, check-gating
     - pass, 98.6% of 6,144 flops behind a gate
     - pass, 98.8% of 7,027
   * - make check-floorplan (spares' reach, utilization with spares)
     - pass, 143.1 um, 49.6%
     - pass, 143.1 um, 55.6%
   * - make list-spares on the final database (groups, spares, ties; farthest standard cell from a group centre)
     - 77, 1,001, 308; 176.3 um (clkload157)
     - 75, 975, 300; 167.5 um (delaybuf_47_clk_core)
   * - make report-decap (decap, plain fill, capacitance)
     - 35,829, 19,365, 1,567.6 pF
     - 27,307, 20,094, 1,169.0 pF
   * - make check-idle-power
     - 1.567 against 11.315 mW, 13.8%
     - 1.650 against 11.543 mW, 14.3%
   * - make check-scan
     - 6,144 scan flops on 8 chains, 77 spare flops apart, pass
     - 7,027 on 8 chains, 75 apart, pass
   * - make check-clocks (slow corner: SRAM lead, clk_reg offset)
     - 0.555 to 0.843 ns, +0.023 ns
     - 0.524 to 0.684 ns, -0.022 ns
   * - make check-reset-paths (functional mode, slow corner: dci_valid, demap_ready, mtch_tvalid)
     - pass; +0.672, +1.800, +1.546 ns
     - pass; +0.795, +1.318, +1.466 ns
   * - make check-wide-spacing
     - pass, 0 markers
     - pass, 0 markers
   * - make check-port-budgets
     - pass, 564 checks
     - pass, 564 checks
   * - make check-views-read (chip-top session hold, slow and fast; clk_reg later / earlier at the pins, slow and fast)
     - pass; +0.346, +0.094 ns; 0.735 / 0.963 ns, 0.260 / 0.313 ns
     - pass; +0.483, +0.171 ns; 0.925 / 0.849 ns, 0.343 / 0.310 ns

The last ECO round's reset-path step took the worst path to dci_valid from -3.033 ns (base) and -2.055 ns (final) to +0.582 and +0.844 ns after its third pass, and +0.332 and +0.603 ns after the second hold repair (estimates with the repair sessions' 0.2 ns of skew between clk_reg and clk_core). The routed paths read +0.672 and +0.795 ns, 0.34 and 0.19 ns better than the estimates (R28: 0.29 and 0.15 ns).

``make pin-diff`` (pins identical) and ``make check-lef-pins`` (outline and 383 PIN sections identical, antenna areas aside) passed at the end of ``make signoff``.

Sign-off
--------

``make signoff`` ran from 18:37:23 to 22:41:14 UTC (4 h 03 min): placement took 4.6 (base) and 5.4 minutes (final), the clock tree, routing, ECO rounds and finish stage 147 and 188 minutes, the views 2.0 and 2.5 minutes, and ``signoff run --record`` 48.1 and 48.0 minutes beside the project checks. Both record runs passed every check but ``rebuilt``, as abstract/ still held R28's views, and ``make signoff`` ended with exit status 2 on them and on ``check-wide-spacing``, which its part table lists as not run (it ran by hand, above). ``make views-commit`` then copied R29's views to abstract/ on each revision, and ``signoff run --release`` ran on the base revision from 21:59 UTC (-j 6, on a clone of the commit that added the base revision's views; later commits change none of the base revision's inputs to sign-off) and on the final revision from 22:42 UTC (-j 8):

::

    base:  PASS  rebuilt      5 of 5 items passed, 1 s
           PASS  drc          3 of 3 items passed, 790 s
           PASS  mutants      2 of 2 items passed, 921 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_base: 31 passed; not applicable: frozen, levels, faults
    final: PASS  rebuilt      5 of 5 items passed, 1 s
           PASS  mutants      2 of 2 items passed, 790 s
           PASS  drc          3 of 3 items passed, 826 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_final: 31 passed; not applicable: frozen, levels, faults

They ended at 22:15 (base) and 22:56 UTC (final). Each drc ran 590 of the kit's KLayout rules and found no marker.

.. list-table:: Sign-off figures (runs/signoff.csv as R29 recorded it, and the release runs' reports)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, all modes and corners
     - +0.332 ns (scan shift, slow, recovery from rst_core_n at ``u_viterbi_engine.branch_metric[30]``)
     - +0.154 ns (functional, slow, ``u_candidate_dematcher.k[1]`` to a clock gate's enable)
   * - hold slack
     - +0.053 ns
     - +0.051 ns
   * - worst clock pin slew, typical corner
     - 79.4 ps
     - 97.6 ps
   * - static IR drop, worst rail
     - 0.080%, 0.958 mV (VDD)
     - 0.080%, 0.965 mV (VSS)
   * - workload power
     - 14.27 mW
     - 14.49 mW
   * - cells of the flattened netlist (synth_cells)
     - 36,428
     - 40,272
   * - bench: search of 44 blind decodes, cycles per blind decode
     - 16,054, 554
     - 16,054, 554
   * - coverage, lines and branches
     - 99.4%, 98.3%
     - 99.4%, 98.4%
   * - mutants by the design's own bench (all, control), as a release counts them
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The one survivor of the whole draw, on both revisions, is ``vd_cmd_valid`` held at 1 (mutant 16 of the base revision's draw, 15 of the final's) in the Viterbi gate's enable (rtl/clock_reset.v:264). It changes no output; the gate bench, which counts at a record run and not at a release, catches it, and ``make check-bench-bad`` plants the same fault and sees the gate bench fail. The control survivor of both revisions is mutant 94 (rtl/pbch_combiner.v:201).

The final revision's setup slack went from +0.476 ns (R28) to +0.154 ns: the whole flow ran again from the new power grid, and its worst path is now a clock gate's enable in the candidate dematcher at the slow corner. The base revision's worst is the same kind of path as in R28 (scan shift recovery from ``rst_core_n``), +0.332 against +0.340 ns.

Not run: ``make signoff`` from an empty build folder on 5baf302 (the trial built synthesis to the power grid in another folder), the kit's extra rules (a release of over 10,000 cells leaves them out, as both drc reports note) and its density rules (both reports note that density was not checked).
