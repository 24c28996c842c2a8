T8: base top with the clock rework, routed and judged whole
===========================================================

``rme_top`` of the base revision was taken again from run T7's placement
(commit 18d6da2 for the clock tree and routing, c8086e9 for the bump model):
``make top-final`` on eight threads, then ``signoff run signoff/rme_top.toml
--record -j 8``. The partition is run P5's.

.. image:: images/t8_rme_top_final_all.png
   :width: 100%

What changed against T7
-----------------------

* No port register leaf climbs onto the net of a clock gate or of the clock
  pin (commit 79e0cfc). In T7 the configuration command group's leaves hung
  on the output of its ICGx1, whose 17 loads saw 425 ps of slew.
* The partition trunk aims 5 ps ahead of the views' insertion delay, not
  15 ps. Root stages are added until no copy is late, and each copy then
  gets up to two BUFx2 stages and a last-buffer size, chosen together. At
  placement the copies then lay within 3 ps of their target.
* Leaves whose registers span more than 30 um are halved until every part
  fits, before the trunk and again between the two port balance passes
  (11 leaves, 26 twins, then 7 more).
* Hold delay cells keep a free site on each side, after the tree and in the
  repair after global routing.
* The flow's constraints repair input hold 25 ps early.
* The bump model feeds each strap under a pad at four points along the
  pad's 16 um, not at one point (``scripts/bump_sources.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - global route overflow
     - 0
     - 0 (M2 26.6%, M7 0.3%)
   * - detailed route
     - 14 after 20 rounds (95 min)
     - 0 after seven rounds (36 min)
   * - setup at SS (sign-off)
     - -118.4 ps, 150 endpoints
     - -64.1 ps, 95 endpoints, ``u_engine.done_part[0]`` to
       ``u_scrubber.passes[15]``
   * - hold (sign-off)
     - -29.9 ps at FF, 80 endpoints
     - -2.8 ps at SS, -1.2 ps at FF, 2 to 4 endpoints, one scan link
       (``u_engine.hold_q[29]`` to ``hold_q[62]/SI``)
   * - port skew, ``clk`` (limit 41.7 ps)
     - pass
     - 27.0 ps at SS
   * - port skew, ``cfg_clk`` (limit 83.3 ps)
     - 148.0 ps
     - 47.8 ps at SS, ``u_cfg.irq``
   * - slew and capacitance
     - 22 slew misses
     - none; worst slew 304.8 ps of 320
   * - clock slew at TT (limit 60 ps)
     - 61.6 ps
     - 50.8 ps
   * - static drop VDD, VSS (limit 2.0%)
     - 1.87%, 2.46%
     - 1.48%, 1.96%
   * - routing, LVS, DRC
     - 2 shorts, 4 markers; DRC clean
     - clean
   * - power, ``test=workload``
     - 173.8 mW
     - 173.8 mW

The tool's verdict, with T7's pending rows still in place::

    SIGNOFF FAIL rme_top (not signed off): 23 passed; failed: routing, ir,
    lvs, clocks, electrical; open: slack

Every failure but slack read "nothing fails under the pending row: remove
the row". With those rows removed, ``signoff run --only
slack,routing,ir,lvs,clocks,electrical`` passes routing, ir, lvs, clocks and
electrical and reads slack as open.

Causes
------

The worst setup paths run from the engine's completion partition
``done_part`` to the scrubber's 16-bit pass count. The scrubber compares
``done_part`` with its own partition to decide whether the walk advances, and
synthesis joins that enable at the foot of the increment's carry chain
(six OR stages follow it). At global route the path crossed the column on
two wires of about 57 ps each and took 856 ps from clock pin to data pin,
against an 833 ps period, and its capture leaf lay 51 ps ahead of its launch
leaf. The next
group, ``lookup_stage_q[12]`` into ``u_events.words``, misses by 44 ps.

The hold misses are two scan links inside ``u_engine``, each 3 ps short.

The hot spot at the column's north end routed clean. The detailed router
took seven rounds in place of 20.

.. image:: images/t8_rme_top_final_congestion.png
   :width: 100%

.. image:: images/t8_rme_top_final_worst_path.png
   :width: 100%

Own scripts on T8
-----------------

Run on the sign-off outputs of T8 and P5 (``build/status``); each fault
target failed its damaged input as it should.

.. list-table::
   :header-rows: 1

   * - Script
     - T8
   * - flat timing, func SS setup
     - -64.1 ps (top, 95 endpoints), partition +13.2 ps, boundary +11.2 ps
   * - flat timing, hold at SS / FF
     - -2.8 / -1.2 ps (the two scan links of the top); boundary +84.7 /
       +35.4 ps
   * - flat timing, shift
     - setup passes (+3.12 ns), hold as in func
   * - level skew, copies at SS / FF
     - +11.7 to +21.8 ps / +1.2 to +5.2 ps, pass
   * - level skew, bridge / port registers at SS
     - -1.1 ps, pass / ``u_cfg.irq`` -47.8 ps, fail (-25.6 ps at FF, pass)
   * - view agreement (limit 8 ps)
     - SS hold fails: the views read hold at P1's ``key_field`` inputs up
       to 15.0 ps better than flat timing, 189 of 380 pins over; SS setup
       and FF pass (6.1, 2.0 and 3.3 ps)
   * - IR sum, VSS (3%)
     - partition 0.50% + top 1.96% = 2.46%, pass
   * - IR estimate at the requirements' macro powers
     - 0.67% VDD, 0.77% VSS (calibration 1.38%, 2.00% against sign-off's
       1.48%, 1.96%)
   * - SLVT share (limit 35%)
     - top 15.4%, pass
   * - scan shift, scan paths, floorplan checks
     - pass (3 and 16 chains)

``u_cfg.irq`` stays on the net of its branch buffer, where the port balance
found it within 8 ps of its aim at placement. The view agreement miss
follows the partition trunk: the copy search gave P0 and P1 a BUFx2 as last
buffer, whose slew at the partition's clock pin exceeds the 12 ps that the
views are written for (``constraints/rme_part/abstract.sdc``), so the flops
inside come out later than the views say. A trial from the same placement
whose tree step kept the last buffers at BUFx6f or stronger left the copies
10.9 to 12.7 ps ahead of the mean at placement, but its register tree spread
over 169 ps (T8: 137 ps), and global route read -125.2 ps of setup on the
event words. It was stopped there, and the tree step stays as for T8.

Post-route ECO, run T8E
-----------------------

``make top-eco`` on T8's router database, with a hold margin of 5 ps and
the last buffers of P0 and P1 set to BUFx6f: the repair on the extraction
changed 51 cells (35 slew buffers, 15 resized, 4 hold buffers) and reached
-6.8 ps of setup on the old wires. The detailed router does not keep the
wires already there (with only the touched nets' wires removed, its first
round stood at 624,529 violations at 60%), so every net was routed again,
clean after six rounds. Extracted again, setup read -134.2 ps and eight slew
misses up to 593 ps, on slew buffers that the ECO had moved off the
partitions into the spine, away from the nets they were to drive. The
finish stage does not read the ECO's database, and T8 stands.
