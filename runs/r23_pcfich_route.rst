R23: the widened PCFICH correlator misses setup at global route
==============================================================

R23 is ``make -k signoff`` on a clean clone of commit bb96b28 with an empty build folder, started at 06:04:36 UTC on 2026-12-25, at the pinned counts of that commit (4 threads a flow stage, 3 jobs a sign-off run). It was the first layout of the RTL that keeps the PCFICH class totals at 27 bits, one skip record per bank, the core's view of the register domain across a core reset, and MCH FIFO sides reset by their own domains. The final revision failed its route stage, and the base revision was stopped once its route stage had ended. The results decided the changes that run R24 carries.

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
   * - global route, after repair and design repair
     - +0.164
     - +0.039
     - -0.416
     - +0.078
   * - routed, extracted
     - +0.493
     - -0.001
     - not reached
     - 

Fix
---

The correlator now makes the three comparisons side by side (commit 3b4ed67): the second sum against the first, and the third against each of the first two, with the leader chosen among the results. It decides the same CFI, the lowest one on a tie, and the bench passed on both revisions. The base revision's layout of R23 was of the old RTL once this changed, so both revisions are laid out again in R24 from synthesis.

The same run gave the test databases for the last ECO round's new step (flow/eco_reset_paths.tcl), which strengthens the gates on the paths from ``view_hold`` through the core reset's clear tree to ``dci_valid``, ``demap_ready`` and ``mtch_tvalid``, with the clear arcs on:

.. list-table:: Worst reset path to a core port, setup slack (ns, both corners loaded, repair margins)
   :header-rows: 1

   * - Database
     - Before
     - After pass 1
     - After pass 2
     - Changes
   * - base tree database, placement estimates
     - -1.255
     - -0.075
     - +0.307
     - 19 gates resized, 1 buffer
   * - base routed database, extracted, inside the last ECO round's session
     - -1.226
     - -0.118
     - +0.194
     - 14 resized, 1 buffer, 12 hold buffers (27 cells, 46 nets routed again)

A first form of the step called setup repair with the clear arcs on. On the tree database it found 587 violating endpoints, most of them paths through clear pins into clock gates, registers and SRAM pins, whose values a held reset makes don't-care, and it had not finished its first iteration after 30 minutes, so it was stopped and replaced by the sizing passes. As a session of its own the step cost a second detailed route of about 20 minutes on the routed database, so it now runs inside the last round's session.

The last ECO round with the step, run on a copy of the routed base database (detailed route 25.4 minutes, one antenna net repaired in a second route of 21.5 minutes), ended at setup +0.498 ns and hold +0.050 ns extracted. ``checks/reset_paths.tcl`` on its result, in both modes at both corners, passed every port:

.. code-block:: text

   reset_paths: pass dci_valid    setup slack   0.351 ns from u_clock_reset.view_hold$_DFF_PN1_/Q
   reset_paths: pass demap_ready  setup slack   1.097 ns from u_clock_reset.view_hold$_DFF_PN1_/Q
   reset_paths: pass mtch_tvalid  setup slack   0.421 ns from u_clock_reset.view_hold$_DFF_PN1_/Q
   reset_paths: pass csr_irq      setup slack   2.723 ns from u_clock_reset.reg_block$_DFF_PN1_/Q
   reset_paths: every port met its budget through the clear pins in the func mode at the slow corner

The same check on the base revision's placed database of the current flow, before any ECO round, had given dci_valid -2.071 ns, demap_ready -0.367 ns and mtch_tvalid -0.664 ns, and every register-port output 2.78 ns or more to spare.
