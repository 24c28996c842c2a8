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
