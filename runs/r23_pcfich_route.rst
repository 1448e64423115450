R23: the widened PCFICH correlator misses setup at global route
==============================================================

R23 is ``make -k signoff`` on a clean clone of commit bb96b28 with an empty build folder, started at 06:04:36 UTC on 2026-12-25, at the pinned counts of that commit (4 threads a flow stage, 3 jobs a sign-off run). It was the first layout of the RTL that keeps the PCFICH class totals at 27 bits, one skip record per bank, the core's view of the register domain across a core reset, and MCH FIFO sides reset by their own domains. It was stopped after the final revision failed its route stage, and its results decided the change that run R24 carries.

What happened
-------------

Both revisions placed and built their trees. The final revision's route stage stopped at its own gate before detailed routing:

.. code-block:: text

   route: global route estimate: setup WNS -1.671 ns TNS -22.074 ns, hold WNS -0.075 ns TNS -1.856 ns
   route: global route estimate after repair round 1: setup WNS -0.510 ns TNS -1.105 ns, hold WNS 0.078 ns TNS 0.000 ns
   route: global route estimate after repair round 2: setup WNS -0.435 ns TNS -0.831 ns, hold WNS 0.098 ns TNS 0.000 ns
   route: global route estimate after repair round 3: setup WNS -0.345 ns TNS -0.630 ns, hold WNS 0.100 ns TNS 0.000 ns
   route: global route estimate after design repair: setup WNS -0.416 ns TNS -0.772 ns, hold WNS 0.078 ns TNS 0.000 ns
   FAIL: setup WNS -0.416 ns at global route is below -0.15 ns

Global route again on the saved database (5_grt_failed.odb), with the repair margins, gave -0.347 ns, and only two endpoints missed: ``u_reg_buffer.cfi0[0]`` (-0.35 ns) and ``u_reg_buffer.cfi1[0]`` (-0.28 ns). Both take the CFI that u_pcfich_correlator decides in the cycle after the region end. Its path ran from ``beat_held`` through the 27-bit adders of the class totals, the comparison of the first two sums, the leader multiplexer and the comparison of the third sum with the leader, in series. At placement the same path was the final revision's worst (-0.202 ns, 40 cells from ``beat_held`` to ``cfi0[0]``), and the base revision placed at +0.19 ns.

.. list-table:: R23 figures before detailed routing (slow corner, functional mode, ns)
   :header-rows: 1

   * - Stage
     - Base setup
     - Base hold
     - Final setup
     - Final hold
   * - placement estimate
     - +0.19
     - -0.55
     - -0.20
     - -0.57
   * - tree, placement estimate
     - -0.140
     - +0.075
     - -0.048
     - +0.037
   * - global route, after three repair rounds and design repair
     - detailed routing reached
     - 
     - -0.416
     - +0.078

Fix
---

The correlator now makes the three comparisons side by side (commit 3b4ed67): the second sum against the first, and the third against each of the first two, with the leader chosen among the results. It decides the same CFI, the lowest one on a tie, and the bench passed on both revisions. The base revision's layout of R23 was of the old RTL once this changed, so both revisions are laid out again in R24 from synthesis.

The same run gave the test database for the last ECO round's new step (flow/eco_reset_paths.tcl): on the base revision's tree database with placement estimates, the worst path from ``view_hold`` through the core reset's clear tree to ``dci_valid`` went from -1.255 ns to +0.307 ns in two passes (19 gates one drive stronger, one buffer).
