TN2: narrowed top with the clock rework, routed and judged whole
================================================================

The narrowed ``rme_top`` was taken again from run TN1's placement with the
flow of run T8 (commit 18d6da2, bump model c8086e9): ``make top-final
REVISION=narrow`` (tree on eight threads, routing on six), then ``signoff run
signoff/rme_top_narrow.toml --record -j 6``. The partition is run PN1's.

.. image:: images/tn2_rme_top_narrow_final_all.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - TN1
     - TN2
   * - detailed route
     - 1 marker after 20 rounds (51 min)
     - 0 after seven rounds (56 min)
   * - setup at SS (sign-off)
     - -37.3 ps, 85 endpoints
     - -83.5 ps, 221 endpoints, ``u_cfg_reset.stage2`` to
       ``u_engine.acc_data[49]``
   * - hold at FF (sign-off)
     - -7.9 ps, 65 endpoints
     - -18.8 ps, 80 endpoints, ``u_cfg.cmd_mask[57]`` to
       ``u_engine.acc_data[57]``
   * - port skew at SS, ``clk`` (limit 41.7 ps)
     - 47.4 ps, 17 registers over
     - 60.9 ps, 21 registers over, ``u_events.ev_valid`` early
   * - clock slew at TT (limit 60 ps)
     - 73.2 ps, 9 pins
     - 63.1 ps, 2 pins
   * - slew misses
     - 2
     - none
   * - static drop VDD, VSS (limit 2.0%)
     - 1.88%, 2.48%
     - 1.49%, 1.97%
   * - routing, LVS, DRC
     - 1 M2 marker
     - clean
   * - power, ``test=workload``
     - 173.5 mW
     - 173.6 mW

The tool's verdict, with TN1's pending rows still in place::

    SIGNOFF FAIL rme_top_narrow (not signed off): 24 passed; failed:
    routing, ir, electrical; open: slack, clocks

Routing, ir and electrical failed only on TN1's rows, whose misses are gone.

Causes
------

The narrowed register tree came out wider than the base's: at placement its
registers spread over 173 ps (345 to 518 ps at SS), against 137 ps in T8,
and the mean moved 17 ps later than the base's. The event output registers
at the east end of the spine then lie 40 to 60 ps ahead of the mean, which
the port skew check reads, and the cfg_clk to clk paths into the access bus
registers fail both ways. The worst setup path starts with two hold delay
cells (144 ps) that the repair put on the output of the cfg_clk reset
synchronizer, a net whose other loads needed hold.

Own scripts on TN2
------------------

Run on the sign-off outputs of TN2 and PN1 (``build/status``); each fault
target failed its damaged input as it should.

.. list-table::
   :header-rows: 1

   * - Script
     - TN2
   * - flat timing, func SS setup
     - -83.5 ps (top, 221 endpoints), partition +32.1 ps, boundary +6.5 ps
   * - flat timing, hold at SS / FF
     - passes (+6.3 ps) / -27.9 ps on the top, 86 endpoints; boundary
       +30.7 ps at FF
   * - level skew, copies at SS / FF
     - -19.2 to -30.5 ps / -22.1 to -32.5 ps, ``u_part3`` fails at both
   * - level skew, bridge / port registers at SS
     - -32.8 ps, fail / ``u_events.ev_valid`` -60.9 ps, fail
   * - view agreement (limit 8 ps)
     - SS hold fails (14.4 ps, 215 of 380 pins over, BUFx2 and BUFx3 last
       buffers); SS setup and FF pass
   * - IR sum VDD, VSS (3% each)
     - 2.01%, 2.47%, pass
   * - IR estimate at the requirements' macro powers
     - 0.81% VDD, 0.82% VSS
   * - SLVT share (limit 35%)
     - top 14.5%, pass
   * - pin comparison against T8
     - passes: 269 pins in place, 33 east pins in order

A post-route ECO on TN2 (``make top-eco REVISION=narrow``, the last buffers
set to BUFx6f, 224 new or resized cells) reached -9.3 ps of setup on TN2's
wires. It was stopped during its new route of every net, once run T8E had
shown such a route losing what the repair gained, and nothing of it is kept.
