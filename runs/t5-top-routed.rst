T5: top placed with the encoder over P0, clock tree, routing
=============================================================

``rme_top`` placed again with the encoder's fence over the whole of P0 (less
a lane of 20 rows along the north edge), then taken through the clock tree
and routing with ``make top-cts top-route TOP_HOME=build/rme_top5
NUM_CORES=8`` on the views and layout of the partition of run P5, which
signs off. Placement ran on four threads, the later stages on eight.

.. image:: images/t5_rme_top_3_place.png
   :width: 100%

Placement and global routing
----------------------------

The first placement with the wider fence failed in detailed placement
(DPL-0036): repair buffers join no region and cannot stand in one, and the
fence over all of P0 left them no legal site within 27 um. The lane along
the north edge fixed that. Placement slack at SS with the flow's
constraints was -32.8 ps (TNS -104 ps).

A probe of the placed top (five rounds of global routing) left an overflow
of 4 in 4 gcells, against 13 in run T4. The flow's global routing after the
clock tree ended with no overflow, at 16.2% of the resources.

Clock tree
----------

The partitions' flops came within -5.4 to +11.1 ps of the top's mean at SS
(one BUFx4 stage at the register tree's root), the port registers within
+26.4 ps (late arrival, derated), and ``cfg_clk`` 30.5 ps after ``clk``. The
top's registers spread over 163.6 ps at SS, from 304.4 to 468.0 ps.

With the sign-off constraints of ``func`` at SS after the tree and its
repair, the failing endpoints were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Count
   * - ``u_counters.s19_packets``
     - -106.3
     - 32
   * - ``u_action.event_valid``
     - -95.0
     - 1
   * - ``u_action.event_data``
     - -62.2
     - 3
   * - ``u_priority.entry``
     - -62.0
     - 1
   * - ``u_action.res_action``
     - -55.9
     - 21
   * - ``u_events.words``
     - -52.4
     - 110

Hold at FF was -39.1 ps, on scan shift paths into ``u_engine``,
``u_scrubber`` and ``u_events``, which the route stage's repair takes up.

The worst two launch from SRAM clocks that arrive late. The action SRAM's
clock reached it at 415.7 ps and the capturing ``event_valid`` flop at
281.5 ps: 134 ps of skew against a path of SECDED check, uncorrectable
detect and a 100 ps wire into the spine. The SRAM's own BUFx8 is fed from the net above its nearest leaf and was
meant to clock it a stage early, yet it arrived 50 ps after the top's mean
of 365.6 ps. Which edit after the tree delayed that net has not been traced
yet.

Routing
-------

Global routing took 105 s and ended with no overflow (16.2% of the
resources). The route stage's repair then ran for 27 minutes: it could not
repair every setup miss (RSZ-0062) nor every hold miss within the margin
(RSZ-0064). Detailed routing on eight threads left 8,091 violations after
its first round (16 minutes) and took 38 minutes for less than half of its
second, so it was stopped. To get a routed database and a whole sign-off run
within the session, it was run again on twelve threads for two rounds only
(``DETAILED_ROUTE_END_ITERATION=1``): 8,091 violations after the first,
1,564 after the second. The partition's routing converged from 4,971 in
seven rounds (run P5), so the top's would need a full run of about an hour
and a half.

Final stage and sign-off
------------------------

The final stage merged the partition's GDS of run P5 and reported, with the
flow's constraints and extracted parasitics, setup WNS -119.2 ps and TNS
-5,541 ps. The clock edits had named each new buffer and its output net
alike, which a Verilog netlist does not allow, so the first whole sign-off
run stopped in yosys on every check that reads the netlist. The ECO
``make top-eco-names`` renamed the 95 nets on the routed database, and the
flow now names them apart. The whole run that followed (``signoff run
signoff/rme_top.toml``, 21 minutes on twelve threads)::

    SIGNOFF FAIL rme_top (not signed off): 18 passed; failed: rtl, structure, macros, routing,
    ir, drc, lvs, slack, clocks, electrical, levels, record
    figures: ... cell_area_um2=2171.1 wire_length_um=3.175e+05 power_mw=50.047
    setup_slack_ns=-0.11922 hold_slack_ns=-0.001521

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -119.2 ps at SS (177 endpoints), hold -1.5 ps at FF (2)
     - SRAM clocks late into the counters' read-and-add; a scan path left by
       the repair
   * - clocks
     - port skew 63.5 ps at SS at ``u_engine.hold_q[53]`` (limit 41.7)
     - one leaf that the port step did not move
   * - electrical
     - slew 487.5 ps on the ``scan_in[3]`` port net (limit 320)
     - the scan pins sit on the south edge, 140 um from the partitions'
       north-edge scan inputs
   * - ir
     - 3.99% on VDD, 5.60% on VSS at the counter files (limit 2.0%)
     - the column's grid and the bumps over it do not carry four two-port
       macros
   * - routing, drc, lvs
     - 1,564 router violations, spacing markers, 98 shorts
     - detailed routing stopped after two rounds
   * - macros
     - 12 differences in the partition's LEF
     - the top was placed on the placed partition's abstract
   * - rtl
     - 72 of 2,610 registers' next states differ from the RTL
     - not traced yet
   * - structure
     - 18 constant outputs and 4 unread inputs not listed
     - reserved event bits and the AXI byte offset, now listed under
       ``[[allow]]`` with their reasons
   * - levels
     - no run of the partition had judged its GDS
     - rebuilding the partition's final stage for the hand-off views wrote
       its GDS anew; the signed-off GDS was restored and the target now
       takes the files as they stand
   * - record
     - no row for the top in ``runs/signoff.csv``
     - the next run records it

Passed: placement, grid, design, bench, coverage, mutants, gatesim,
equivalence, crossings, parasitics, constrained, exceptions, sdc, corners,
power, size, lock and goals. The own scripts on the sign-off outputs of both
levels: scan shift through all 16 chains of the routed top passes (86.6 s),
SLVT share 15.0% at the top and 11.7% in the partition, the partitions'
flops within 20 ps of the top's mean at SS and FF (``make level-skew``), but
the cfg_clk bridge is 37.0 ps late at SS and ``u_cfg.irq`` 56.7 ps early
(limit 30). Flat timing (``make flat-timing``) fails setup by 265 ps at SS on
the access bus from ``u_engine`` to the far partitions' input registers,
paths that the top, timed with the partition's view, did not see failing;
that gap is the next thing to explain.

With every miss in ``signoff/pending``, the two ``[[allow]]`` entries and the
partition's signed-off GDS back in place, the whole run was repeated with
``--record`` (26 minutes), which wrote the top's figures to
``runs/signoff.csv``::

    SIGNOFF OPEN rme_top (not signed off): 20 passed; open: rtl, macros, routing, ir, drc,
    lvs, slack, clocks, electrical
