R13: wire RC of the parasitic estimates fitted to the extraction
=================================================================

Placement, the clock tree stage, global-route repair and the ECO rounds time the nets that they change with estimated parasitics. Until this run every stage took the platform's wire RC, which comes from other designs. The routed databases of run R11 (build/base/6_eco.odb and build/final/6_eco.odb, unchanged) were estimated with ``estimate_parasitics -placement`` and, after a fresh ``global_route`` with the route stage's layer adjustments, with ``-global_routing``. Each estimate was written as SPEF and compared net by net with the ECO stage's nominal extraction (6_eco_typ.spef, which equals sign-off's typical SPEF byte for byte). Routed lengths per layer came from the DEF of the same database. Clock nets are those that the timer marks as clock in the functional mode (2,607 in the final revision).

Cause
-----

The extraction reads every routing layer at 0.44 ohm/um and every cut at 20 ohm, the technology LEF's cut resistance. The platform's values set 0.63 to 2.54 ohm/um and 2 ohm a cut. Its capacitance is near the extraction on Metal2 to Metal4, but Metal5 gets 0.086 fF/um where the extraction reads 0.19. Long nets go to Metal5, so the global-route estimate saw 68% of the extracted capacitance on nets over 500 um. Such nets, from the ingress logic to the SRAM control pins, made run R08 1.4 ns slower after routing than at global route.

Fix
---

flow/rc.tcl replaces the platform's file in every stage that estimates. A least-squares fit of extracted capacitance on routed length per layer gave Metal2 0.149, Metal3 0.180, Metal4 0.161 and Metal5 0.191 fF/um for the final revision (base: 0.152, 0.173, 0.161, 0.185). Resistance is set as extracted. The placement estimate has one value for signal and one for clock wires, scaled to the extracted sums over Steiner length: 0.183 and 0.156 fF/um, and 1.35 and 1.62 ohm/um, which include the vias of nets over 100 um. Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales its extraction, and resistance stays nominal.

Results
-------

Capacitance is given as extracted over estimated, for signal nets, final revision. The fit was made on the final revision, and the base revision gave the same ratios within 0.04.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Sum
     - Median per net (10% to 90%)
     - Nets 20 to 100 um
     - Nets over 500 um
     - Clock nets, sum
   * - placement, platform RC
     - 1.060
     - 1.02 (0.73 to 1.34)
     - 1.04
     - 1.18
     - 1.074
   * - placement, rc.tcl
     - 1.000
     - 0.96 (0.69 to 1.27)
     - 0.98
     - 1.11
     - 1.008
   * - global route, platform RC
     - 0.927
     - 0.68 (0.34 to 1.02)
     - 0.78
     - 1.47
     - 0.837
   * - global route, rc.tcl
     - 0.866
     - 0.74 (0.37 to 1.05)
     - 0.83
     - 1.00
     - 0.855

Endpoint slack was compared at the slow corner in the functional mode, with nominal RC in all three sessions. The figures are the estimate's slack minus the extracted one over the 200 endpoints that extraction finds worst. The last column is the most optimistic estimate among setup endpoints with less than 3 ns of extracted slack.

.. list-table::
   :header-rows: 1

   * - Revision, estimate
     - Setup WNS (ns), extracted
     - Estimate, platform RC
     - Estimate, rc.tcl
     - Mean and spread (ps), platform RC
     - Mean and spread (ps), rc.tcl
     - Most optimistic (ns), platform RC / rc.tcl
   * - final, placement
     - +0.607
     - +0.700
     - +0.646
     - +150, 189
     - +109, 179
     - not taken
   * - final, global route
     - +0.607
     - +0.354
     - +0.505
     - -64, 224
     - -72, 145
     - 0.96 / 0.38
   * - base, placement
     - +0.677
     - +0.587
     - +0.526
     - +590, 462
     - +426, 432
     - not taken
   * - base, global route
     - +0.677
     - +0.302
     - +0.268
     - -122, 324
     - -209, 159
     - 0.98 / 0.30

The worst endpoints that the old global-route estimate saw too early were the pins A_MEN, A_WEN and A_ADDR of the PBCH SRAM and A_DIN of the ping-pong buffers. On the base revision the same tail went from 0.98 ns to 0.30 ns, so the 1.4 ns by which run R08 routed worse than its global-route estimate is expected to fall to about 0.4 ns, which the route stage's 0.3 ns setup margin nearly covers. This is an estimate from the R11 databases. R08's own routed database is no longer in the build folder, and no stage has been run again with rc.tcl.

Global routing still reads short nets at about twice their extracted capacitance, because its wires run between gcell centres (7.2 um here), whatever the pins' positions inside the gcell. The global-route estimate is therefore pessimistic on average (about 0.2 ns over the worst 2,000 setup endpoints) although it is no longer optimistic on long nets. The placement estimate stays optimistic on the worst paths because their nets detour round the macros. Metal1 carries no routed wire in these databases, so its values were not fitted.
