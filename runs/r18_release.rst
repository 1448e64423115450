R18 and R19: rebuild of both revisions for release 1.1
=======================================================

Both runs rebuild the revisions from synthesis with the changes of release 1.1. The gold-sequence generators of the PBCH combiner and the PCFICH correlator are flattened before mapping. Tie nets are shared out at placement, spare groups and decap are added, and the repair sessions time inputs without their driver and 0.15 ns of skew between clk_core and clk_reg. The ECO rounds count their changes by kind, and the hand-off views gain shift-mode models, chip-top budgets and antenna data. R18 is ``make signoff`` on a clean clone with an empty build folder. Its final revision failed global routing, and R19 rebuilds that revision alone, with ``make -k signoff-final`` on a clean clone of the fix.

This record was written while both runs were still going. It gives what they had reached when it landed. Run R20 (r20_release.rst) took both route databases, ran the ECO rounds again with the fix of the base revision's setup miss, and built release 1.1 from them.

Starts that stopped
-------------------

The changes were first built with ``make REV=REV finish`` in a scratch clone, then with ``make signoff`` on clean clones. Each stop is a fault that the next commit fixed.

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - Where it stopped
     - Cause and fix
   * - 04:51, scratch
     - 74006d9
     - place, spare step, both revisions
     - ``no room for a spare group within 140 um of the cell at (522.0, 684.4)``. The cell is a wire buffer of placement's repair lying over u_rb2 before legalization. Tie cells for SRAM pins also started inside the SRAMs. Tie cells now start at the nearest free place (75e8f03), and the place stage legalizes before it adds the groups (424138a).
   * - 05:12, scratch
     - 424138a
     - stopped by hand in the tree stage
     - A probe of sign-off's structure check on the placed base database found the 154 clock pins of the spare flops and clock gates undriven, because the spare step tied only SIGNAL pins (0e4a77e).
   * - 05:51, make signoff
     - 883bd9f
     - place, base
     - ``no room for a spare group within 140 um of the cell at (1030.6, 697.4)``, a cell at the east edge of the row-2 gap beside an existing group. The spare step now takes the nearest free place up to 150 um and reports a cell left out of reach (22b3646).
   * - 05:58, make signoff
     - 22b3646
     - tree stage, both revisions
     - ``[ERROR DPL-0033] detailed placement checks failed``: the tree stage locks the root gates and their enable flops in a column of its own, which fell on spare group 50, then firm. Spares are placed, not firm, once placement has legalized them (4a8ca72). The floorplan check of the base revision also failed at 47.4% utilization; it now counts the spares (109770d).
   * - 06:42, make signoff (R18)
     - 4a8ca72
     - final: route, global route with 12,568 overflow; base: first ECO round, a Tcl error in the count of changes by kind
     - See below. The final revision's placement stops at 12% overflow (2cf4995), and the count is fixed (c74353b).

R18 was started at 06:42:47 UTC on 4a8ca72. At 07:19:40 its clone moved to 902f840, before any views step, to take the new views, view checks and idle-power bench build. No flow stage reads a file that this changed, and every stage stamp of the later restart printed "inputs unchanged". At 08:29 the base revision's lane was started again in the same build folder (``make -k signoff-base``) on c74353b, after the fix of the ECO count, and went on from its route database. Its clone keeps flow/place.tcl of 4a8ca72, whose only later change sets the final revision's overflow target. The base revision's placement had stopped at 9.93% overflow, under the default target of 10% that both versions give it.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - logic cells (plan's count), against release 1.0
     - 33,922 (35,069)
     - 37,392 (38,524)
   * - flat netlist: logic cells, flops, buffers
     - 33,920, 6,068, 1,587
     - 37,390, 6,951, 1,860
   * - cell area of the synthesized netlist, against release 1.0
     - 569,252 um2 (580,759)
     - 640,303 um2 (652,564)
   * - tie nets shared out at placement (passes)
     - 171, 3, 0
     - 171, 2, 0 (R19)
   * - spare groups, spare cells, tie cells
     - 78, 1,014, 312
     - 76, 988, 304 (R19)
   * - farthest standard cell from a group (make check-floorplan)
     - 146.2 um
     - 142.4 um (R19)
   * - utilization with spares, without (make check-floorplan)
     - 48.7%, 47.4%
     - 54.6%, 53.3%

In the base revision, one cell at (1030.6, 697.4), at the east edge of the row-2 gap, ended 145.0 um from its nearest group, and the spare step reported it. ``make check-floorplan-spares-bad`` failed on the reach of the spares on copies of both R18 placed databases without the ACS strip's groups (818.6 and 754.7 um), as it must.

Final revision's global route (R18)
-----------------------------------

::

    [INFO GRT-0018] Total wirelength: 5308459 um
    [ERROR GRT-0116] Global routing finished with congestion.
    FAIL: global route left 12568 overflow, see build/final/reports/route_congestion.rpt

Release 1.0's final revision routed 3.79 m of wire. The placement was already 27% longer: global placement reached 10% overflow only at iteration 470, and from iteration 430 (11.8% overflow, 2.09 m) the half-perimeter wirelength grew to 2.87 m. In release 1.0's final revision the same growth began at iteration 440, but the placer stopped sooner. The final revision's placement now stops at 12% overflow and leaves the last overlap to legalization. In R19 it stopped at iteration 429 with 2.09 m, legalized to 2.30 m, and placement's worst setup estimate went from -4.88 ns (R18) to +0.67 ns.

Tree, route and ECO
-------------------

The route stage filled the rows with 36,737 decap and 19,074 plain fill cells in the base revision and 28,526 and 20,741 in the final one, and its antenna refills kept the decap (36,731 and 28,517), with every site filled each time.

.. list-table:: Setup and hold WNS (ns), functional mode, slow and fast corners together; the repair steps' figures include the repair margins
   :header-rows: 1

   * - Step
     - Base (R18)
     - Final (R19)
   * - tree stage, after repair
     - +0.051 / +0.050
     - +0.107 / +0.050
   * - tree stage, after legalization
     - -0.170 / -0.042
     - +0.089 / -0.016
   * - global route, after repair and design repair
     - -0.061 / +0.086
     - +0.211 / -0.016
   * - detailed route, extracted, without margins
     - -0.535 / +0.063
     - +0.237 / +0.034
   * - after the first ECO round, extracted
     - -0.936 / +0.063
     - +0.241 / +0.041
   * - after the second ECO round, extracted
     - not ended when recorded
     - +0.241 / +0.041
   * - after the third ECO round, extracted
     - 
     - +0.338 / +0.041

.. list-table:: Changes of the first ECO round by kind
   :header-rows: 1

   * - Kind
     - Base
     - Final
   * - tie cells
     - 2
     - 2
   * - hold buffers
     - 1
     - 8
   * - setup buffers
     - 48
     - 5
   * - resized cells
     - 9
     - 1
   * - clock balance
     - 0
     - 2
   * - removed
     - 1
     - 1
   * - changed or new cells in all
     - 60
     - 19

The first ECO round of release 1.0 changed 1,145 cells in the base revision. Counted again on a rebuild of release 1.0 (6_eco_start against 6_eco1), they were 1,124 new tie cells for 177 tie nets, 2 hold buffers, 6 wire buffers, 3 slew buffers, 3 fanout buffers and 7 resized cells. The tie cells, not the clock tree's spread, caused them, so the tree was left as it was. Both revisions now count no net over a fanout of eight in the ECO stage.

The base revision's setup miss is on four endpoints, ``u_reg_buffer.cfi0[*]`` and ``cfi1[*]``, behind the PCFICH correlator (``u_pcfich_correlator.beat_held`` to ``u_reg_buffer.cfi1[1]``, -0.535 ns extracted after routing). Every other endpoint had +0.51 ns or more. The first ECO round's setup repair estimated -0.007 ns, but put a chain of 27 sg13g2_buf_1 rebuffers in series on the path, and extraction read -0.936 ns. A probe of the same round with setup repair kept to sizing (``-skip_buffering``) on R18's base route database estimated -0.031 ns with 23 changed cells (13 buffers of design repair and setup repair, 7 resized); its routing had not ended when this was recorded.

Checks on a routed database with spares and decap
-------------------------------------------------

A separate build of the base revision with the spares and decap, from release 1.0's synthesis, was routed (36,685 decap cells after its antenna refill, 0 markers) and written through the finish stage's netlist step on a copy of its route database, without ECO rounds. On it, sign-off's drc, lvs, routing, structure, equiv and gatesim checks passed (``--only``, own output folder), so the decap cells placed before detailed routing break no Metal1 spacing. ``make report-decap`` gave 1,607.6 pF and about 0.027 mW of leakage at the typical corner. On that database, five clock and hold buffers of the tree and repair steps lay in the row-2 gap 161 to 173 um from the nearest spare group. ``make check-floorplan`` judges the spare reach on the placed database only, so it does not see cells that later stages add there.
