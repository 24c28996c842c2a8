T10, TN4, T11 and TN5: event offer registers, scrubber pass count, port registers
==================================================================================

Both tops were built again from synthesis on the same partitions (P5 and
PN1) after two RTL changes, and judged by ``signoff run --record``. Runs
T10 and TN4 are at commit 276de2e. Runs T11 and TN5 start again from the
placements of T10 and TN4, at commit 6b3850b, with two changes to the tree
step.

.. image:: images/t10_rme_top_final_all.png
   :width: 100%

What changed
------------

* Event offer registers (``rtl/rme_top.sv``). In T9 the partitions'
  findings, registered over the spine's west end, reached the event FIFO's
  places 160 um east in the same cycle: setup -78.3 ps on 118 endpoints.
  Every finding now waits one cycle in an offer register (68 flops), and
  events leave one cycle later. Review cases 36 to 42 cover the change.
* Scrubber pass count (``rtl/rme_scrubber.sv``). The end of a pass is
  registered, and ``SCRUB_PASSES`` adds its 1 in the next cycle, so the
  completion's compares (from ``u_engine.done_part``) and the 16-bit add are
  timed apart. A first base run at commit 3e5f1f9, stopped in detailed
  routing, had read this path as its worst at global route.
* Input hold margin 25 to 40 ps in the flow's constraints. The post-route
  ECO reads the constraints after the extracted wires, at sign-off's zero
  input margin, so that its input budgets count from the routed tree; on
  T9's database it read ``lk_field_q[23]`` at -20.6 ps at FF where
  sign-off read -21.1 ps.
* ECO: port registers beyond 4.2% of their clock's period from the mean get
  their leaf's flavour swapped towards it.

Results of T10 and TN4 (sign-off, commit 276de2e)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (before)
     - T10 (base)
     - TN3 (before)
     - TN4 (narrowed)
   * - setup at SS after CTS (flow)
     - -22.2 ps
     - +12.6 ps
     - -21.6 ps
     - -10.1 ps
   * - setup at SS, router's database extracted
     - -99.3 ps
     - -1.4 ps
     - -35.8 ps
     - +11.4 ps
   * - setup at SS (sign-off)
     - -78.3 ps, 130 endpoints
     - +5.2 ps, passes
     - -14.9 ps, 2 endpoints
     - +11.4 ps, passes
   * - hold (sign-off)
     - -21.1 ps at FF
     - -25.8 ps at FF, -16.7 ps at TT, -4.0 ps at SS (``lk_field[57]``,
       ``lk_valid``)
     - passes
     - -17.1 ps at FF, -7.9 ps at TT (``lk_length[9]``)
   * - ``clk`` port skew (limit 41.7 ps)
     - 50.0 ps, ``u_events.drop_count[17]``
     - 56.0 ps, ``u_action.res_action[20]``
     - passes
     - 26.4 ps, passes
   * - slew (limit 320 ps)
     - passes
     - 362 ps at ``wire5304/A``
     - 508 ps at ``wire4923/A``
     - passes (281 ps)
   * - clock slew at TT (limit 60 ps)
     - 54.6 ps
     - 37.2 ps
     - 65.1 ps
     - 41.7 ps
   * - static drop, VDD and VSS (limit 2%)
     - 1.48%, 1.96%
     - 1.49%, 1.96%
     - 1.49%, 1.97%
     - 1.49%, 1.97%
   * - routing, DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - power (``test=workload``)
     - 173.8 mW
     - 174.0 mW
     - 173.6 mW
     - 173.8 mW

The tool's verdicts::

    SIGNOFF FAIL rme_top (not signed off): 25 passed; failed: slack,
    electrical, levels; open: clocks
    SIGNOFF FAIL rme_top_narrow (not signed off): 25 passed; failed: slack,
    clocks, electrical, levels

Both tops meet setup at every corner. ``levels`` failed at both because the
partitions' sign-off reports predate the RTL change (``rtl/rme_top.sv`` and
``rtl/rme_scrubber.sv`` are in their file lists); both partitions were
judged again on the new RTL. The narrowed top's setup, slew and clock slew
pass, so their pending rows now fail as stale. Its worst setup path at
global route is ``u_engine.done_part[0]`` to ``u_scrubber.request_index[7]``.

Two causes remain in T10:

* Port registers. The tree step's list of port registers took the start of
  each path to an output as a clock pin, but OpenSTA starts such a path at
  the register's QN, so no register on an output path was balanced. At
  placement ``u_action.res_action[20]`` already lay 52.6 ps after the mean
  at SS (60.3 ps once routed); the ECO's flavour swap on its leaf took it to
  56.0 ps.
* Input hold. On ``lk_field_q[57]`` the routed top has 107 ps of setup at SS
  and misses hold by 25.8 ps at FF, so the window is open, but the repair
  stopped at global route with the endpoint unchanged: it must cover the
  40 ps input margin and the 15 ps hold margin while keeping 40 ps of setup
  margin. The ECO's slower flavours gained 5.7 ps.
* One slew miss on a spine-to-column net of about 200 um (``wire6819`` at
  (133, 144) um to ``wire5304`` at (32, 46) um), which the router took on
  the lower layers. TN3 had two nets of the same kind.

Runs T11 and TN5 (commit 6b3850b)
---------------------------------

Both tops restarted at the clock tree from the placements of T10 and TN4,
with two changes to the tree step (``flow/scripts/top_post_cts.tcl``):

* The port register list takes the register cell of every path to an
  output. At the tree step the leaf of ``u_action.res_action[20]``
  (``clkbuf_leaf_27_clk_regs``) moved from +64.3 to -1.9 ps of the mean.
* ``flow/scripts/top_input_hold.tcl`` puts an HB1xp67 delay cell in front
  of each input register still short of hold after the post-CTS repair,
  where its setup slack stays above 45 ps: 81 cells in the base, 82 in the
  narrowed top.

.. image:: images/t11_rme_top_final_worst_path.png
   :width: 100%

The spine's congestion after routing (T11), worst at its west end where the
bitmap chain meets the column:

.. image:: images/t11_rme_top_final_congestion.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - T11 (base)
     - TN5 (narrowed)
   * - setup at SS (sign-off)
     - +6.4 ps, ``u_engine.done_part[0]`` to ``u_scrubber.request_index[6]``
     - +27.7 ps, counter file read to ``u_counters.s19_packets[50]``
   * - hold (sign-off)
     - -11.7 ps at FF (55 endpoints), -3.6 ps at TT, +16.0 ps at SS, all on
       lookup inputs (``lk_field[36]``)
     - -26.2 ps at FF (69 endpoints), -17.7 ps at TT, -2.9 ps at SS, worst
       ``lk_valid`` to ``lk_valid_q``
   * - ``clk`` port skew (limit 41.7 ps)
     - 24.3 ps at SS, 9.1 ps at FF, passes
     - 23.4 ps at SS, 11.3 ps at FF, passes
   * - slew (limit 320 ps)
     - passes (306 ps at ``place5123/A``)
     - 366 ps at ``place4694/A``, 3 pins
   * - clock slew at TT (limit 60 ps)
     - 35.8 ps
     - 52.8 ps
   * - static drop, VDD and VSS
     - 1.49%, 1.96%
     - 1.49%, 1.97%
   * - routing, DRC, LVS, IR, rtl, equiv, gatesim, mutants, levels
     - pass
     - pass
   * - power (``test=workload``)
     - 174.1 mW
     - 173.8 mW
   * - post-route ECO
     - 253 hold swaps; hold at FF -19.8 to -14.1 ps in its reading
     - 294 hold swaps

The tool's verdicts::

    SIGNOFF FAIL rme_top (not signed off): 27 passed; failed: slack, clocks
    SIGNOFF FAIL rme_top_narrow (not signed off): 26 passed; failed: slack,
    clocks; open: electrical

The failed ``clocks`` items are pending rows that nothing fails under any
more (base port skew, narrowed clock slew), and the base's stale setup row
failed ``slack`` as well; those rows are removed. What is left is input hold
at FF and TT on both tops and the narrowed top's three slew misses. The
delay cells took the base's input hold from -25.8 to -11.7 ps at FF. The
narrowed top's worst, ``lk_valid_q``, got no delay cell (its D pin is
driven through the reset gate), and the reason was not traced. The
partitions were judged again on the new RTL: ``SIGNOFF PASS rme_part``
and ``SIGNOFF PASS rme_part_narrow``, 28 checks each.

``make handoff`` wrote every view of both revisions from T11 and TN5. Not
run: ``make signoff`` as one command, and ``--release``.

The narrowed top of TN5:

.. image:: images/tn5_rme_top_narrow_final_worst_path.png
   :width: 100%

Own scripts on T11 and TN5
--------------------------

Run on the sign-off outputs of T11 and TN5 (with P5 and PN1):

* ``make flat-timing``: setup passes in both modes at SS and FF on both
  revisions (base func SS +1.2 ps, narrowed +27.7 ps). Hold fails only on
  the top's lookup input paths (base func FF -34.8 ps on 79 endpoints, SS
  -4.6 ps; narrowed func FF -26.2 ps); partition and boundary paths pass.
* ``make level-skew``: base copies ``u_part0`` and ``u_part1`` -34.7 and
  -39.1 ps at SS, bridge -37.6 ps at SS and -46.2 ps at FF (fails); narrowed
  copies and bridge pass, a ``cfg_clk`` port register +38.6 ps at SS
  (fails).
* ``make view-agreement``: passes (SS hold 4.75 and 4.86 ps, limit 8 ps).
* ``make ir-sum``: passes (base 2.09% and 2.46%, narrowed 2.01% and 2.47%).
* ``make ir-estimate``: top 0.69% and 0.80% (base), 0.72% and 0.85%
  (narrowed) at the requirements' macro powers, estimates.
* ``make vt-check``: SLVT 8.2% at the base top and 9.2% at the narrowed top.
* ``make scan-paths``, ``make scan-shift-top`` (16 chains, 593 to 652
  flops), ``make top-check``, ``make part-check``, ``make compare-pins``
  (269 pins in place, 33 in order), ``make four-state``: pass, and each
  ``-fault`` twin fails on its damaged input.
