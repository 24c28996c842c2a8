S1: one ``make signoff`` from a clean checkout, stopped at both tops' global route
==================================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` was run once in a fresh clone of
commit 96d30fe, with ``build/`` a link to an empty folder (partitions on four
threads, tops on eight for the tree step, eight and six for routing,
``signoff run -j 8``). It started at 08:32 and ended at 10:44. Both
partitions were rebuilt and signed off, both tops were placed and built
their trees, and both tops' global route stage then stopped with GRT-0183.
Every later step ran and failed for want of the routed tops, so the design
has no result from one such run yet. Two earlier attempts were stopped
sooner, and the three fixes that they led to are in the flow.

Partitions
----------

Both partitions reproduce P5 and PN1 exactly. The databases from synthesis
through placement have the same SHA-1 as the build folder of P5 and PN1,
the global route and later logs agree line for line but for run times, and
the timing views at SS, TT and FF and the LEF have the same MD5 sums. The
tool's lines::

    SIGNOFF PASS rme_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rme_part_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The partitions' figures that ``--record`` wrote were the same as those in
``runs/signoff.csv``. The tops' failed sign-off runs took the tops' rows
out of the clone's copy of that file; the committed file keeps those of
T13 and TN7.

The partitions' layouts are those of P5 and PN1, whose pictures stand in
their records; no top was routed, so this record has no picture of its own.

Attempts and fixes
------------------

* Attempt 1 (commit 698af70) stopped after six minutes, at both partitions'
  floorplan: ``No rule to make target '.../2_1_floorplan.sdc'``. Under
  ``make -j3`` the flow's own Makefile inherits the job server and runs its
  stage targets in parallel, and it writes ``2_1_floorplan.sdc`` beside the
  database without a rule of its own. The flow's Makefile is now called
  with ``-j1`` (``PART_FLOW``, ``TOP_FLOW``), and the narrowed revision's
  own checks get their own folder (``build/ownsim_narrow``), since both
  revisions' checks run side by side under ``-j3``.
* Attempt 2 (commit 18f3179) was stopped at 08:28, after the tops' tree
  step. Both tops' placements had the same SHA-1 as those of T12 and TN6,
  and the tree step's log agreed with T13's line for line up to the port
  register branches, which then took other leaves in another order:

  .. code-block:: text

     T13:  Port registers of clk on clkbuf_leaf_29_clk_regs_split1_1: +26.4 ps, now -6.2 ps with 1 stages
     S1-2: Port registers of clk on clkbuf_leaf_19_clk_regs: +25.1 ps, now +0.5 ps with 1 stages

  The step listed its port registers with ``lsort -unique`` on the pin
  handles, whose text is an address that changes from run to run. The
  ECO's list had the same fault. Both now sort by the pins' names
  (``unique_pins`` in ``flow/scripts/top_clock_procs.tcl``). The base top's
  tree step was then run twice on scratch copies and once in S1, and the
  three databases are identical (SHA-1 ``e2be54c3``), as are their logs but
  for run times. T13 and TN7 can not be rebuilt exactly, because their
  order was one of these draws.
* S1 (commit 96d30fe): both tops' global route stage stopped in the
  repairs' incremental global route on a clock root net:

  .. code-block:: text

     base:     cfg_clk bridge: a stage adds 18.5 ps at SS and 10.2 ps at FF; 6 stages predicted to leave 30.6 ps
               [ERROR GRT-0183] Net clknet_0_u_cfg.cmd_clk: heap underflow during 3D maze routing.
               [ERROR EST-0104] inconsistent parasitics state
     narrowed: [ERROR GRT-0183] Net clknet_0_u_cfg.g_word\[0\].data_clk: heap underflow during 3D maze routing.
               [ERROR EST-0104] inconsistent parasitics state

  Both nets are roots of gated ``cfg_clk`` trees, which carry the tree
  builder's double-spacing rule (45 nets under 18 rules). The global route
  stage now takes these rules off before it routes
  (``flow/scripts/top_pre_grt.tcl``). On scratch copies of S1's tree-step
  databases the narrowed top's global route stage then ran through (bridge
  -5.8 and -25.8 ps at SS and FF before its stage, +8.4 and -18.3 ps after
  one, setup -9.0 ps and hold -26.1 ps in the flow's reading with its 40 ps
  input margin, against -24.4 and -40.2 ps at TN7's global route).
  The base top's ran through too (bridge -62.2 and -67.0 ps before its
  stages, +12.9 and -25.5 ps after four, setup -26.2 ps and hold -32.2 ps
  in the flow's reading, against -24.0 and -24.2 ps at T13's global
  route). Neither has overflow. The scratch global routes come with the
  rules off, so their bridge readings differ from S1's before the fault.
  These two stages are all that the fix has been tried on; the next
  ``make signoff`` is its test.

What the tree step now gives
----------------------------

With the port registers in name order the tree step gives other clock means
than T13 and TN7, and the partitions and the ``cfg_clk`` bridge, which are
set against the ``clk`` mean before the port register branches, follow
them. The branches' climbs load the nets above them and move every register
on those nets. Figures at the end of the tree step, at SS on placement
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - T13 (base)
     - S1 base
     - TN7 (narrowed)
     - S1 narrowed
   * - ``clk`` register mean, spread
     - 412.8 ps, 174.4 ps
     - 429.7 ps, 177.3 ps
     - 379.3 ps, 125.2 ps
     - 369.8 ps, 109.3 ps
   * - partition copies' flops from the ``clk`` mean
     - -12.4 to -15.1 ps
     - -29.2 to -32.0 ps
     - -8.8 to +3.6 ps
     - +0.7 to +13.1 ps
   * - ``cfg_clk`` mean against ``clk``'s
     - -26.3 ps
     - -45.1 ps
     - +1.9 ps
     - +11.0 ps
   * - port register farthest from the ``clk`` mean
     - +45.9 ps
     - +31.8 ps
     - +36.2 ps
     - +28.5 ps
   * - setup and hold (flow, 40 ps input margin)
     - -14.5 ps, -38.2 ps
     - -40.0 ps, -36.5 ps
     - +8.2 ps, -37.8 ps
     - +5.5 ps, -26.8 ps
   * - ``cfg_clk`` bridge at global route
     - -31.2 and -47.0 ps
     - -80.2 and -88.7 ps
     - -22.2 and -39.3 ps
     - +8.7 and -13.5 ps

The base top's copies at -29 to -32 ps and its bridge at -80 ps on global
route sit at or past the level skew check's 30 ps before routing. The ECO's
level step (15 ps) swaps flavours on the copies' and the bridge's own clock
stages, but it has not been run on these databases. A tree step that
balances the copies and the bridge again after the port register branches
would remove the dependence on the branches' order; it has not been tried.

Not run
-------

Detailed routing, the ECO, the final stage, the tops' sign-off runs, every
own script on the tops, the pin comparison and the hand-off views: their
steps in S1 failed for want of routed tops (exit 2 or 1 in
``build/status``, as a check that can not run must). The own scripts that
read the partitions alone passed in S1: scan shift and scan paths of the
partition, its floorplan checks, the four-state check and their ``-fault``
twins, and the tops' floorplan checks on their placed databases.

One fault twin passed for the wrong reason: ``make ir-sum-fault`` counted
any failure of the sum as its expected one, and with the top's report
missing the sum failed to read it. The twin now wants exit status 1 and
the raised partition drop in the failing line, and fails when the top's
report is missing (tried on the build folder of T13). Other twins accept
any failure with ``!`` as well: flat timing, level skew, view agreement,
scan paths, and the floorplan and supply checks. In S1 the twins whose
inputs were missing failed, since the step that damages the input failed
first, but none of these twins checks the reason for its check's failure.
