R20: release 1.1
================

R20 is ``make -k signoff`` on a clean clone of commit 846a037, started at 14:05 UTC on 2026-12-24. Its build folder was seeded with the stage databases and content stamps of R18 (base revision, synthesis to route) and R19 (final revision, synthesis to route), and no ECO, finish or views output. Synthesis, floorplan, scan and power grid printed "inputs unchanged". Placement ran again in both revisions, because flow/place.tcl had changed since R18 (the final revision's overflow target), and wrote a 4_place.odb byte for byte equal to R18's (base) and R19's (final). The tree and route stages then printed "inputs unchanged" and kept their databases. Every ECO round, the finish stage, the views, the project's checks and ``signoff run --record`` ran anew in R20. ``make signoff`` has therefore not been timed from an empty build folder in release 1.1; R18's record gives the earlier stages' times.

The final revision's ECO rounds changed exactly what they changed in R19, so its layout is R19's.

Base revision's setup miss
--------------------------

In R18 the base revision missed setup by 0.535 ns after routing on ``u_reg_buffer.cfi0[*]`` and ``cfi1[*]``. The path runs from ``u_pcfich_correlator.beat_held`` through about 30 gates to the four registers, and two stages on it took 2 ns between them at the slow corner:

::

    Fanout   Cap    Slew   Delay    Time
         1  0.094  1.264   1.049   3.753 ^ _42442_/Y (sg13g2_nor4_2)
         1  0.064  1.164   0.988   6.701 v _42628_/Y (sg13g2_nand4_1)

Each is the strongest cell of its function and drives one load over a long wire. The first ECO round's setup repair answered with a chain of 27 sg13g2_buf_1 on the path, estimated -0.007 ns, and read -0.936 ns once extracted. The ECO stage now puts an sg13g2_buf_4 beside every logic gate on a failing setup path whose output slew exceeds 0.6 ns, before setup repair. On R18's route database it buffered exactly these two nets, and the round ended at +0.183 ns extracted with 19 changed cells. A probe of the round with setup repair kept to sizing (``-skip_buffering``) had read -0.603 ns extracted. The final revision has no failing path at the start of any round, so the step changes nothing there.

ECO rounds
----------

.. list-table:: Setup and hold WNS (ns), extracted, slow and fast corners together; rounds 1 to 3 time the functional mode with the repair margins, round 4 the shift mode
   :header-rows: 1

   * - Database
     - Base
     - Final
   * - routed
     - -0.535 / -0.004
     - +0.237 / -0.059
   * - after round 1
     - +0.183 / +0.063
     - +0.241 / +0.041
   * - after round 2
     - +0.184 / +0.062
     - +0.241 / +0.041
   * - after round 3
     - +0.210 / +0.062
     - +0.338 / +0.041
   * - after round 4 (shift mode)
     - +0.409 / +0.062
     - +0.694 / +0.041
   * - after the pin round (functional mode)
     - +0.209 / +0.062
     - +0.338 / +0.052

.. list-table:: Changes by kind in each round (base / final)
   :header-rows: 1

   * - Kind
     - Round 1
     - Round 2
     - Round 3
     - Round 4
     - Pin round
   * - tie cells
     - 2 / 2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - hold buffers
     - 1 / 8
     - 1 / 0
     - 0 / 0
     - 0 / 0
     - 1 / 15
   * - setup buffers
     - 15 / 5
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - resized cells
     - 1 / 1
     - 0 / 0
     - 0 / 1
     - 0 / 0
     - 0 / 0
   * - clock balance
     - 0 / 2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - removed
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - changed or new cells
     - 19 / 18
     - 1 / 0
     - 0 / 1
     - 0 / 0
     - 1 / 15

The base revision's 15 setup buffers of round 1 are 13 of design repair and the 2 drive buffers above. Release 1.0's first round changed 1,145 (base) and 1,148 (final) cells. No net is over a fanout of eight in any round.

Project's checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - make check-floorplan (spares' reach, utilization with spares)
     - pass, 146.2 um, 48.7%
     - pass, 142.4 um, 54.6%
   * - make list-spares on the final database (groups, spares, ties; farthest standard cell)
     - 78, 1,014, 312; 157.0 um (clkbuf_3_1_0_clk_dematch_regs)
     - 76, 988, 304; 177.9 um (clkbuf_4_2__f__02898_)
   * - make report-decap on the final database (decap, plain fill, capacitance)
     - 36,711, 19,082, 1,612.7 pF
     - 28,477, 20,740, 1,214.6 pF
   * - make check-idle-power (idle against workload, standard cells and decap)
     - 1.601 against 11.553 mW, 13.9%
     - 1.680 against 11.803 mW, 14.2%
   * - make check-scan
     - 6,068 scan flops on 8 chains, 78 spare flops apart, pass
     - 6,951 scan flops on 8 chains, 76 spare flops apart, pass
   * - make check-clocks, slow corner (clk_reg offset, SRAM clock lead)
     - -0.002 ns, 0.717 to 0.842 ns
     - +0.028 ns, 0.545 to 0.725 ns
   * - make check-gating
     - 98.6%
     - 98.7%
   * - make check-port-budgets
     - pass, 564 checks
     - pass, 564 checks
   * - make check-views-read: worst input hold with no driver, slow and fast
     - +0.577 and +0.185 ns (sf_sfn[4])
     - +0.503 (demap_valid) and +0.254 ns (sf_sfn[2])
   * - make check-views-read: clk_reg later / earlier than clk_core at the pins, slow and fast
     - 0.576 / 1.248 and 0.218 / 0.402 ns
     - 0.684 / 1.059 and 0.279 / 0.341 ns
   * - antenna areas on the LEF pins
     - 381 signal pins, gate area on 212, diffusion area on 169
     - the same

Every placed standard cell lies within 150 um of a spare group. On the final databases a few clock-tree buffers that the tree stage added in and beside the row-2 gap lie farther, up to 157.0 um (base) and 177.9 um (final). ``make check-floorplan`` judges the placed database only, so it does not see them, and this stays open.

Sign-off
--------

``make signoff`` runs ``signoff run --record`` (``signoff`` 1.6d, 3 jobs) on each revision after its views. Both runs compared the built views with release 1.0's in abstract/ and so failed the rebuilt check, as in R17. The base revision also failed the clock slew limit at one flop. Every other check passed:

::

    SIGNOFF FAIL vistula_final (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL vistula_base (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, levels, faults, record
    FAIL  clocks       20 of 22 items passed, 1087 s
            fail slew/func/typ_1p20V_25C: 156.75 ps (at most 150), u_crc_rnti_match.result_pbch$_DFFE_PN0P_/CLK; 1 of 6068 pins over

``make views-commit`` then copied R20's LEF and Liberty views, the shift-mode models included, to abstract/, and ``signoff run --only rebuilt`` passed on both revisions (5 of 5 items each, own output folders). ``signoff run --release -j 8`` on the final revision, started at 16:12 UTC with signoff/pending empty, signed it off:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vistula_final: 31 passed; not applicable: frozen, levels, faults

The base revision's release run was not started, because its record run failed the clock check below, which signoff/pending now lists.

.. list-table:: Sign-off figures (runs/signoff.csv as R20 recorded it)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, all modes and corners
     - +0.209 ns
     - +0.338 ns
   * - hold slack
     - +0.062 ns
     - +0.052 ns
   * - workload power
     - 14.50 mW
     - 14.75 mW
   * - worst static IR drop (VDD)
     - 0.809 mV, 0.067%
     - 0.815 mV, 0.068%
   * - cells of the flat netlist (synth_cells)
     - 35,509
     - 39,252
   * - cell area, spares and decap included
     - 827,129 um2
     - 927,804 um2
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - coverage by the design's own bench, lines and branches
     - 99.5%, 98.2%
     - 99.5%, 98.2%

Base revision's clock slew
--------------------------

Sign-off's clock check fails the base revision at one clock pin of 6,068: ``u_crc_rnti_match.result_pbch`` sees 156.75 ps of clock slew at the typical corner, against 150 ps. Its leaf net, ``clknet_4_15_0_clk_viterbi_regs``, runs 656 um east from its sg13g2_buf_16 at x 879 um, over three sg13g2_buf_16 of the next level, an sg13g2_inv_16 load and two more flops, to this flop at x 1,535 um, the far end. The net is the tree stage's and is the same in R18's route database, which R20 kept. Neither the repair steps nor the ECO rounds time clock slew at the typical corner. A buffer beside the flop or a move of its clock pin to the nearer leaf ``clkbuf_leaf_73_clk_viterbi_regs`` (x 1,469 um), in an ECO round on the routed database, is the fix. It had not been run when this was recorded, and the miss stands in signoff/pending.
