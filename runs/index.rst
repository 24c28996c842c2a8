Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS) in the functional mode, with scan flops, clock gates, 5% derates (10% on
the macros), 25 ps setup and 8 ps hold uncertainty. Before the clock tree the
clocks are ideal and wires are estimated from placement; hold is then only
indicative. "Area" is standard-cell area without the macros. Figures that rest
on the macros' typical-only views or on the partition's abstract are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - ``rme_part``
     - placed
     - +25.2
     - 0
     - -8.9
     - not routed
     - not routed
     - 2,211
     - `P1 <p1-partition-placement.rst>`_
   * - P2
     - ``rme_part``
     - placed
     - +26.2
     - 0
     - -9.5
     - not routed
     - not routed
     - 2,203
     - `P2 <p2-partition-placement.rst>`_
   * - P3
     - ``rme_part``
     - routed, whole sign-off run
     - +15.7
     - 0
     - +1.5 (FF)
     - 0 router violations
     - 0
     - 2,416
     - `P3 <p3-partition-routed.rst>`_
   * - P4
     - ``rme_part``
     - routed, whole sign-off run
     - +15.6
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 2,409
     - `P4 <p4-partition-routed.rst>`_
   * - P5
     - ``rme_part``
     - routed, whole sign-off run
     - +13.2
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 2,432
     - `P5 <p5-partition-routed.rst>`_
   * - T1
     - ``rme_top``
     - placed
     - -95.8
     - -3,176
     - +15.0
     - not routed
     - not routed
     - 1,834
     - `T1 <t1-top-placement.rst>`_
   * - T2
     - ``rme_top``
     - placed
     - -15.4
     - -39
     - +14.9
     - not routed
     - not routed
     - 1,923
     - `T2 <t2-top-placement-repair.rst>`_
   * - T3
     - ``rme_top``
     - clock tree; global route stopped
     - -163.9
     - -26,140
     - -61.6 (FF)
     - 3,874
     - not routed
     -
     - `T3 <t3-top-clock-tree.rst>`_
   * - T4
     - ``rme_top``
     - clock tree; global route stopped
     - -73.9 (flow)
     - -3,680 (flow)
     - -37.3 (flow)
     - 204 (probe)
     - not routed
     -
     - `T4 <t4-top-floorplan-clock.rst>`_
   * - T5
     - ``rme_top``
     - routed two rounds, GDS, whole sign-off run
     - -119.2
     - -5,541 (flow)
     - -1.5 (FF)
     - 0 (global); 1,564 router violations
     - markers in 8 rules
     - 2,171
     - `T5 <t5-top-routed.rst>`_
   * - PN1
     - ``rme_part``, narrowed
     - routed, whole sign-off run
     - +21.5
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 2,429
     - `PN1 <pn1-partition-narrow.rst>`_
   * - T6
     - ``rme_top``
     - routed to convergence, GDS, whole sign-off run
     - -42.4
     - -2,616 (sign-off)
     - +0.7 (FF)
     - 0 (global); 0 router violations
     - pass
     - 2,158
     - `T6 <t6-top-routed.rst>`_
   * - T6E
     - ``rme_top``
     - post-route ECO trials on T6, own extraction, no sign-off run
     - -42.4 (ECO stage)
     - -2,576 (ECO stage)
     - +11.2 (FF, ECO stage)
     - unchanged
     - unchanged
     - 2,158 (T6)
     - `T6E <t6e-top-eco.rst>`_
   * - TN1
     - ``rme_top``, narrowed
     - routed, GDS, whole sign-off run
     - -37.3
     - -1,284 (sign-off)
     - -7.9 (FF)
     - 0 (global); 1 router marker
     - pass
     - 2,122
     - `TN1 <tn1-top-narrow-routed.rst>`_
   * - TN1E
     - ``rme_top``, narrowed
     - post-route ECO on TN1, new route, own extraction, no sign-off run
     - -78.5 (ECO stage)
     - -937 (ECO stage)
     - +3.8 (FF, ECO stage)
     - 1 router marker
     - not judged
     - not measured
     - `TN1 <tn1-top-narrow-routed.rst>`_
   * - T7
     - ``rme_top``
     - rebuilt from committed files, routed, GDS, whole sign-off run
     - -118.4
     - -5,520 (sign-off)
     - -29.9 (FF)
     - 0 (global); 14 router markers
     - pass (LVS: 2 shorts)
     - 2,214
     - `T7 <t7-top-routed.rst>`_
   * - T8
     - ``rme_top``
     - clock rework, routed, GDS, whole sign-off run
     - -64.1
     - -1,895 (sign-off)
     - -2.8 (SS), -1.2 (FF)
     - 0 (global); 0 router markers
     - pass (LVS clean)
     - 2,177
     - `T8 <t8-top-routed.rst>`_
   * - T8E
     - ``rme_top``
     - post-route ECO on T8, new route, own extraction, no sign-off run
     - -134.2 (ECO stage)
     - -257 (ECO stage)
     - -2.4 (SS, ECO stage)
     - 0 router markers
     - not judged
     - not measured
     - `T8 <t8-top-routed.rst>`_
   * - T8B
     - ``rme_top``
     - T8's placement, last buffers at least BUFx6f, stopped after global
       route
     - -125.2 (global route)
     - not judged
     - not judged
     - 0 (global)
     - not judged
     - not measured
     - `T8 <t8-top-routed.rst>`_
   * - TN2
     - ``rme_top``, narrowed
     - clock rework, routed, GDS, whole sign-off run
     - -83.5
     - -6,424 (sign-off)
     - -18.8 (FF)
     - 0 (global); 0 router markers
     - pass (LVS clean)
     - 2,164
     - `TN2 <tn2-top-narrow-routed.rst>`_
   * - T9 / TN3
     - ``rme_top``, ``rme_top_narrow``
     - routed, flavour ECO, whole sign-off run
     - -78.3 / -14.9
     - -5,856 / -16
     - -21.1 (FF) / pass
     - 0 router violations
     - 0
     - see record
     - `T9, T9E, TN3 <t9-tn3-tops.rst>`_
   * - T10 / TN4
     - ``rme_top``, ``rme_top_narrow``
     - event offer registers, from synthesis, routed, flavour ECO, whole
       sign-off run
     - +5.2 / +11.4
     - 0 / 0
     - -25.8 (FF) / -17.1 (FF)
     - 0 router violations
     - 0
     - 2,203 / 2,139
     - `T10 to TN5 <t10-t11-tops.rst>`_
   * - T11 / TN5
     - ``rme_top``, ``rme_top_narrow``
     - port register list and input delay cells, from T10's and TN4's
       placements, routed, flavour ECO, whole sign-off run
     - +6.4 / +27.7
     - 0 / 0
     - -11.7 (FF) / -26.2 (FF)
     - 0 router violations
     - 0
     - 2,211 / 2,149
     - `T10 to TN5 <t10-t11-tops.rst>`_
   * - P5 / PN1 rebuilt
     - ``rme_part``, ``rme_part_narrow``
     - rebuilt from an empty build folder, unchanged flow, whole sign-off
       run and ``--release``
     - +13.2 / +21.5
     - 0 / 0
     - +12.7 / +6.0
     - 0 router violations
     - 0
     - 2,432 / 2,429
     - `T12, TN6 <t12-tn6-rebuild.rst>`_
   * - T12 / TN6
     - ``rme_top``, ``rme_top_narrow``
     - rebuilt from an empty build folder, hold cells after global route,
       long-net repeaters, level skew in the ECO, whole sign-off run
     - -0.6 / +3.9
     - -0.6 / 0
     - -14.9 (FF) / +7.1 (FF)
     - 0 router violations
     - 0
     - 2,267 / 2,146
     - `T12, TN6 <t12-tn6-rebuild.rst>`_
   * - T13 / TN7
     - ``rme_top``, ``rme_top_narrow``
     - from the tree step: port budgets after the clock edits, port
       registers on both corners, ``cfg_clk`` bridge on global route, ECO
       setup by shortfall, slew and SRAM clock steps; whole sign-off run
     - +7.9 / +6.8
     - 0 / 0
     - +7.3 (FF) / +6.9 (FF)
     - 0 router violations
     - 0
     - 2,247 / 2,171
     - `T13, TN7 <t13-tn7-tops.rst>`_
   * - S1
     - all four levels
     - one ``make -j3 signoff`` from a clean checkout: both partitions
       signed off (as P5 and PN1); both tops stopped at global route
       (GRT-0183 on a gated ``cfg_clk`` root net)
     - partitions +13.2 / +21.5; tops after the tree step -40.0 / +5.5
     - partitions 0 / 0; tops not routed
     - partitions +12.7 / +6.0; tops after the tree step -36.5 / -26.8
     - tops not routed
     - partitions 0; tops not routed
     - partitions as P5 and PN1
     - `S1 <s1-make-signoff.rst>`_
   * - C1
     - both tops
     - scratch: S1's tree steps routed with the flow of 52d1bb6, ECO,
       sign-off (base FAIL on hold at FF, narrowed PASS)
     - +11.1 / +4.9
     - 0 / 0
     - -5.6 (FF) / +7.3
     - 0 / 0
     - 0 / 0
     - 2,281 / 2,141
     - `C1 to C3 <c1-c3-scratch-tops.rst>`_
   * - C2
     - ``rme_top``
     - scratch: C1's router database with the ECO's input hold step,
       sign-off PASS
     - +9.0
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 2,281
     - `C1 to C3 <c1-c3-scratch-tops.rst>`_
   * - C3
     - both tops
     - scratch: S1's placements with the flow of af5f8c1 (copies balanced
       again after the port branches), sign-off PASS at both
     - +10.3 / +2.6
     - 0 / 0
     - +3.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `C1 to C3 <c1-c3-scratch-tops.rst>`_
   * - C3E
     - both tops
     - scratch: C3's router databases with the ECO's level step at 5 ps,
       sign-off PASS at both; flat timing passes on the narrowed top
     - +10.3 / +2.6
     - 0 / 0
     - +3.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `C1 to C3 <c1-c3-scratch-tops.rst>`_
   * - S3
     - all four
     - ``make signoff`` from a clean checkout of beba812: SIGNOFF PASS at
       all four levels; narrowed level skew and base flat timing miss
     - +10.3 / +2.6
     - 0 / 0
     - +3.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `S3 <s3-make-signoff.rst>`_
   * - C4
     - both tops
     - scratch: C3E's router databases with the ECO of b1aad13 (port step in
       ps, flat-aware input hold), sign-off PASS at both; narrowed level skew
       passes, base flat FF hold -6.1 ps
     - +10.3 / +2.5
     - 0 / 0
     - +3.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `C4 to C6 <c4-c5-scratch-eco.rst>`_
   * - C5
     - ``rme_top``
     - scratch: C4 with the hold step's input margin, stopped after the ECO
       (+1.1 ps on six inputs), not kept
     - not signed off
     - not signed off
     - not signed off
     - 0
     - not run
     - 2,275
     - `C4 to C6 <c4-c5-scratch-eco.rst>`_
   * - C6
     - ``rme_top``
     - scratch: S3's tree step with SL delay cells on the input paths at
       global route, routed (0 violations), stopped after the ECO: setup
       -13.6 ps at SS by the ECO's reading, not kept
     - -13.6 (ECO)
     - not signed off
     - +2.0 (FF, ECO)
     - 0
     - 0
     - not signed off
     - `C4 to C6 <c4-c5-scratch-eco.rst>`_
   * - S4
     - all four
     - ``make signoff`` from a clean checkout of ef1d351 (ECO of b1aad13):
       SIGNOFF PASS at all four levels; narrowed level skew passes, base
       flat timing misses (-6.1 ps)
     - +10.3 / +2.5
     - 0 / 0
     - +3.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `S4 <s4-make-signoff.rst>`_
   * - C7
     - both tops
     - scratch: S4's router databases with the ECO's input pass (commit
       22ce6da): sign-off PASS at both; base flat FF hold -1.2 ps
     - +10.3 / +2.5
     - 0 / 0
     - +6.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `C7 to C11 <c7-c11-scratch-eco.rst>`_
   * - C8
     - ``rme_top``
     - scratch: C7 with the capture register to SL; flat FF hold -1.1 ps
     - not signed off
     - not signed off
     - -1.1 (flat FF)
     - 0
     - 0
     - 2,275
     - `C7 to C11 <c7-c11-scratch-eco.rst>`_
   * - C9
     - ``rme_top``
     - scratch: the register after its data cells, R else SL (commit
       c232dc9); flat FF hold -0.5 ps on ``lk_field[5]``
     - +9.8 (flat)
     - 0
     - -0.5 (flat FF)
     - 0
     - 0
     - 2,275
     - `C7 to C11 <c7-c11-scratch-eco.rst>`_
   * - C10
     - ``rme_top``
     - scratch: C9 with a 5 ps guard, undone by the setup pass, stopped
       after the ECO
     - not signed off
     - not signed off
     - not run
     - 0
     - 0
     - 2,275
     - `C7 to C11 <c7-c11-scratch-eco.rst>`_
   * - C11
     - ``rme_top``
     - scratch: C9 and a last 5 ps pass after the setup pass (commit
       f83ddff): sign-off PASS; flat timing passes (FF hold +0.3 ps, SS
       setup +5.4 ps), level skew and view agreement pass
     - +10.3
     - 0
     - +6.0 (FF); flat +0.3
     - 0
     - 0
     - 2,275
     - `C7 to C11 <c7-c11-scratch-eco.rst>`_
   * - S5
     - all four
     - ``make signoff`` from a clean checkout of f83ddff (the ECO's input
       pass): SIGNOFF PASS at all four levels and every own script passes;
       base flat FF hold +0.3 ps
     - +10.3 / +2.5
     - 0 / 0
     - +6.0 / +7.4 (FF)
     - 0 / 0
     - 0 / 0
     - 2,275 / 2,134
     - `S5 <s5-make-signoff.rst>`_
   * - S6
     - all four
     - ``make signoff`` from an empty build folder of 8573fd8 (the access
       engine's repair): partitions and narrowed top SIGNOFF PASS; base top
       SIGNOFF FAIL on a clock slew at TT (66.2 ps) and a data slew at SS
       (324.7 ps); stopped before the own scripts
     - +9.1 / +9.5
     - 0 / 0
     - +5.4 / +9.7 (FF)
     - 0 / 0
     - 0 / 0
     - 2,186 / 2,146
     - `S6 and S7 <s6-s7-engine-repair.rst>`_
   * - S7
     - both tops
     - flow of 80b51e2 (leaf split past dummy loads, route repair 30% under
       the slew limit) from the tree step on S6's placed tops: SIGNOFF PASS
       on both, every own script passes; base flat FF hold +3.8 ps
     - +9.2 / +10.6
     - 0 / 0
     - +9.1 / +4.9 (FF)
     - 0 / 0
     - 0 / 0
     - 2,236 / 2,210
     - `S6 and S7 <s6-s7-engine-repair.rst>`_
   * - C12
     - ``rme_top``
     - base top of d803575 on S6's partitions, from synthesis: SIGNOFF FAIL on one M2 spacing violation that the router kept from round 6 to 20 (and on ``levels``, the scratch clone's)
     - +6.7
     - 0
     - +8.0 (FF)
     - 0
     - 1
     - 2,204
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
   * - S8
     - all four
     - ``make signoff`` of 3963065 (the RTL of d803575), stopped in the tops' tree step after C12
     - not reached
     -
     -
     -
     -
     -
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
   * - C13
     - ``rme_top``
     - C12's global route, routed with the 0.1 um margins beside the partitions (76872d9), then ECO, final stage and sign-off: every check passes but ``levels``
     - +5.5
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,204
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
   * - S9
     - all four
     - ``make signoff`` of 47c121b: both partitions SIGNOFF PASS; stopped in the tops' tree step after C14
     - not reached
     -
     -
     -
     -
     -
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
   * - C14
     - ``rme_top_narrow``
     - narrowed top of 47c121b on S6's narrowed partition: setup at SS -8.56 ps on the drop counter (four endpoints)
     - -8.6
     - -21.6
     -
     - 0
     - 0
     -
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
   * - C15 to C18
     - both tops
     - ECO's capture leaf step over every endpoint short of setup (351473a) on the routed C13 and C14 tops; C18 finished and signed off: every check passes but ``levels``
     - +16.4 / +0.1
     - 0 / 0
     - +8.5 / +7.9 (FF)
     - 0 / 0
     - 0 / 0
     - 2,204 / 2,212
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
   * - S10
     - all four
     - ``make signoff`` from an empty build folder of 351473a (router margins
       and the ECO's leaf step): SIGNOFF PASS at all four levels, every own
       script and fault twin passes, hand-off views written
     - +16.4 / +0.1
     - 0 / 0
     - +8.5 / +7.9 (FF)
     - 0 / 0
     - 0 / 0
     - 2,204 / 2,212
     - `C12 to C18, S8 to S10 <s8-s10-command-outcome.rst>`_
