T6: top on the routed partition views, routed to convergence
=============================================================

``rme_top`` at commit f2b47a4 (flow) built from synthesis in
``build/rme_top``: placement and the clock tree on eight threads, routing on
twelve, the final stage on eight. The partition is that of run P5, with
views written again by the slew-table ``abstract.tcl`` before the route
stage. The route stage was run with the flow's own ``do-route`` so that the
newer views did not send the top back through its clock tree, and the scan
multicycle of ``scan_func.sdc`` reached the sign-off run but not the route
stage's repair. Judged whole with ``signoff run signoff/rme_top.toml -j 12``.

.. image:: images/t6_rme_top_final_all.png
   :width: 100%

What changed against T5
-----------------------

* Every stage on the routed partition's LEF and Liberty (``macros`` passes).
* Event words and encoder groups as packed arrays (``rtl`` passes, all
  2,610 registers).
* SRAM clock trunk from the pin buffer: SRAMs at 287 to 309 ps against a
  register mean of 357 ps at SS (placement parasitics), where T5 had them
  50 ps late. The counters' read-and-add no longer fails.
* cfg_clk balanced on the bridge registers (-8.1 ps at placement), port
  registers of every non-scan port, clock net repair after the tree with its
  buffers moved off the partitions (two were stranded over P0 and stopped
  legalization on the first attempt, DPL-0036).
* M8 and M9 straps every 5.4 um, counter files with 1.08 um M5 straps, 58 and
  60 feed points; scan pins under the column.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - global route overflow, usage
     - 0, 16.2%
     - 0, 16.6%
   * - detailed route violations
     - 1,564 after two rounds (stopped)
     - 5,971, 1,318, 931, 33, 8, 8, 0 in seven rounds (96 min)
   * - setup at SS (sign-off)
     - -119.2 ps
     - -42.4 ps, 118 endpoints
   * - hold at FF (sign-off)
     - -1.5 ps
     - +0.7 ps
   * - static drop VDD, VSS (limit 2.0%)
     - 4.40%, 5.98%
     - 1.87%, 2.46%
   * - port skew at SS (limit 41.7 ps)
     - 63.5 ps
     - 54.3 ps, u_engine.hold_q[63]
   * - slew misses at SS
     - 34 (views without limits)
     - 48, worst 564.6 ps at u_part3/acc_data[25]
   * - DRC, LVS, routing, macros, rtl
     - fail
     - pass

The tool's verdict::

    SIGNOFF FAIL rme_top (not signed off): 20 passed; failed: macros, routing,
    drc, lvs, slack, levels, record; open: ir, clocks, electrical

``macros``, ``routing``, ``drc``, ``lvs`` and the hold part of ``slack``
failed only because their pending rows from T5 had nothing left to hold, and
the rows are removed. ``levels`` failed because the partition's report was
older than the two RTL files changed for the ``rtl`` check; the partition was
judged again afterwards (``SIGNOFF PASS rme_part``, 29 checks). ``record``
fails until a run with ``--record``, which was not made.

Worst setup path at SS: ``lookup_stage_q[12]`` to ``u_events.words[144]``,
the event candidates' place logic, with 217 ps of buffered wire
(``place4186``, ``place4185``) between the column and the spine.

.. image:: images/t6_rme_top_final_congestion.png
   :width: 100%

Not run on T6
-------------

The own scripts (flat timing, level skew, view agreement, IR sum, scan shift,
four-state, SLVT share) were not run on this run's sign-off outputs, and the
post-route ECO stage was written but did not run (its first attempt stopped
reading the database), so it was left out. ``make signoff`` has not been run
from a clean checkout.
