T13 and TN7: port budgets after the clock edits, port registers on both corners, cfg_clk bridge on global route
===============================================================================================================

Both tops were run again from the tree step, side by side (tree step on
eight threads each, routing on eight for the base and six for the narrowed
top), on the partitions of P5 and PN1 and the placements of T12 and TN6.
The flow changed at the tree step and after global routing (commits a552c85
and a745ffd).

What changed
------------

* Port budgets after every clock edit (``flow/scripts/top_post_cts.tcl``).
  The constraints time each port from the register nearest the mean clock
  arrival (``at_mean_arrival``), chosen when they are read, and
  ``write_sdc`` carries that register into the global route stage. In T12
  they were read before the port register branches
  (``flow/scripts/top_clock_ports.tcl``), which then moved the chosen
  register, ``u_engine.read_uncorrectable``, to 19.9 ps after the mean at
  SS by the end of the tree step and 28.4 ps at global route (midway
  between early and late; a scratch session on copies of T12's databases).
  The branches now run first, on the placement stage's constraints, whose
  ports have no reference pin, and the constraints are read after them.
  The stage's log names the register and its offset from the mean.
* Port register leaves judged on SS and FF. The branches were balanced on
  SS arrivals alone, and the west port registers came out later at FF,
  where input hold binds (T12, ``lk_length_q[3]``: +3.9 ps at SS and
  +19.2 ps at FF at the end of the tree step). A leaf's offset is now the
  mean of its offsets at both corners, against the same target of 10 ps
  before the mean.
* The ``cfg_clk`` bridge again after global routing
  (``flow/scripts/top_grt_bridge.tcl``, from the ``POST_GLOBAL_ROUTE``
  hook). The tree step brings the bridge registers of ``cfg_clk`` to those
  of ``clk`` at SS on placement estimates (+2.8 ps in T12), and clk's long
  wire-bound tree came out much later once routed: -35.3 ps at SS and
  -52.0 ps at FF at T12's global route with the functional mode's bridge
  registers, -34.4 and -46.3 ps in the level skew check of the routed top.
  The step measures the bridge on the global route's wires at both
  corners, with scan enable and test mode held at 0, and inserts as many
  BUFx2 stages after the tree step's delay chain as bring the larger
  corner's offset lowest, counted from one stage's delay (18.5 ps at SS,
  10.2 ps at FF). Setup is repaired again after it. Stages made by odb
  directly, or one taken out again, stopped that repair with EST-0104 on
  both tops at the first attempt; ``insert_buffer`` keeps the estimator in
  step.
* The post-route ECO (``flow/scripts/top_eco.tcl``):

  - The setup step took a swap only while the total negative slack
    improved, so it stopped once every path was above zero. On T13's
    routed base it left ``lk_field_q[17]`` at +1.3 ps in its reading, with
    37.8 ps of hold to spare there, and a first sign-off run of that
    database read -2.0 ps at SS (three lookup inputs). The step now sums
    the slack short of ``TOP_ECO_SETUP_MARGIN`` (10 ps) over the endpoints.
  - A slew step: a pin over its slew limit gets its net's driver a faster
    flavour while setup and hold keep. The same first run failed slew on
    ``place5145/A`` (327 ps against 320); one swap of ``place5146`` to SL
    cleared it.
  - SRAM input hold by the SRAM clock's flavour: an SRAM or register file
    input that still misses hold gets the macro's clock buffer, then each
    stage of the SRAM trunk above it, a faster flavour while the macro's
    worst hold slack rises and setup keeps.
  - A second setup pass after the hold steps.

  The ECO's extraction was also tried with the kit's via resistances set
  on the cut layers (from the platform's ``setRC.tcl``): the extracted
  resistance and capacitance came out the same to the ohm, so that change
  was not kept. Sign-off's extraction of the same database gives the same
  totals (188,062 segments, 60.843 pF, 11,558,743 ohm summed), and the
  3 to 4 ps by which the ECO reads the lookup inputs' setup better than
  sign-off remains unexplained; the ECO's 10 ps setup margin covers it.

Attempts on the way
-------------------

* The first tree step of both tops stopped on a fault in its new report
  line (the arrivals were read before the timer had been brought up to
  date); the line now uses the flow's own arrival procedure, tried on a
  copy of T12's tree-step database first.
* The first global route of both tops stopped with EST-0104 in the setup
  repair after the bridge step, whose stages were made by odb, and on
  probes of copies the same happened without taking a stage back; with
  ``insert_buffer`` the repair ran through on a copy of T13's tree-step
  database routed globally in a scratch session.
* A first ECO, finish and sign-off run of the base read setup -2.0 ps at SS
  on three lookup inputs (``lk_field[17]`` worst) and slew 327 ps on
  ``place5145/A``; hold passed (+7.3 ps at FF). The ECO's setup and slew
  steps above came from that run, and the routed database was finished
  again from the router's database.
* The narrowed top's first ECO with the SRAM clock step stopped with
  signal 11 after its first macro (a path object read after a swap); the
  macros are now read out first.

Results (sign-off)
------------------

.. image:: images/t13_rme_top_final_worst_path.png
   :width: 100%

The spine's congestion after routing (T13):

.. image:: images/t13_rme_top_final_congestion.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - T12 (before)
     - T13 (base)
     - TN6 (before)
     - TN7 (narrowed)
   * - port budgets' reference register, offset from the mean at SS and FF
       at the end of the tree step
     - ``u_engine.read_uncorrectable``, +19.9 and +20.1 ps
     - ``u_engine.hold_q[44]``, -1.1 and +2.7 ps (when read)
     - not measured
     - ``u_engine.hold_q[33]``, +1.3 and -1.4 ps (when read)
   * - setup and hold after the tree step (flow, 40 ps input margin)
     - -21.1 ps, not in its record
     - -14.5 ps, -38.2 ps
     - -41.2 ps, not in its record
     - +8.2 ps, -37.8 ps
   * - ``cfg_clk`` bridge at global route, SS and FF, before and after the
       new step
     - -35.3 and -52.0 ps (a probe), no step
     - -31.2 and -47.0 ps; 3 stages; +21.8 and -18.2 ps
     - not measured
     - -22.2 and -39.3 ps; 2 stages; +11.0 and -21.3 ps
   * - setup and hold after global route (flow, 40 ps input margin)
     - -43.6 ps, -43.9 ps
     - -24.0 ps, -24.2 ps
     - -19.3 ps, -41.6 ps
     - -24.4 ps, -40.2 ps
   * - delay cells: tree step, global route
     - 82, 125
     - 79, 136
     - 82, 149
     - 32, 197
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
     - 0 violations
   * - router's database extracted (ECO's reading), setup at SS, hold at FF
     - -38.1 ps, -18.6 ps
     - -3.8 ps, +0.2 ps
     - -7.8 ps, -8.9 ps
     - -21.7 ps, -18.5 ps
   * - ECO swaps (setup, hold, SRAM clock, port leaf, level, slew)
     - 7, 227, none, not in its record, 10, none
     - 38, 7, 0, 5, 10, 1
     - 3, 28, none, not in its record, 2, none
     - 12, 155, 5, 0, 4, 0
   * - after the ECO (its reading), setup at SS, hold at FF
     - +1.9 ps, -12.8 ps
     - +10.6 ps, +5.0 ps
     - +3.9 ps, +2.3 ps
     - +6.8 ps, +3.6 ps
   * - setup at SS (sign-off)
     - -0.6 ps, ``s_axi_awaddr[3]``
     - +7.9 ps (``lk_field[63]``)
     - +3.9 ps
     - +6.8 ps (``u_counters.s19_packets[63]``)
   * - hold (sign-off)
     - -14.9 ps at FF, +9.1 ps at TT, +28.9 ps at SS
     - +7.3 ps at FF, +17.3 ps at TT, +23.0 ps at SS
     - +7.1 ps at FF, +16.2 ps at TT, +22.5 ps at SS
     - +6.9 ps at FF (``u_counters.u_bytes_high.u_macro/wen_in``), +14.9 ps
       at TT, +15.6 ps at SS
   * - ``clk`` port skew (limit 41.7 ps)
     - 32.9 ps
     - 34.5 ps (``u_events.ev_data[30]``)
     - 37.4 ps
     - 24.2 ps (``u_events.ev_data[17]``)
   * - slew (limit 320 ps)
     - 290 ps
     - 315.1 ps at ``place5216/A``
     - 308.8 ps
     - 311.6 ps at ``place4688/A``
   * - clock slew at TT (limit 60 ps)
     - 38.4 ps
     - 58.6 ps (``combined_q[127]``)
     - 41.2 ps
     - 53.2 ps
   * - static drop, VDD and VSS (limit 2%)
     - 1.49%, 1.96%
     - 1.49%, 1.96%
     - 1.49%, 1.97%
     - 1.49%, 1.97%
   * - power (``test=workload``)
     - 174.1 mW
     - 174.2 mW
     - 173.9 mW
     - 173.9 mW

The tool's verdicts (runs with ``--record``)::

    SIGNOFF PASS rme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rme_top_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The base top's hold and setup rows left ``signoff/pending`` before its
judgement, since nothing fails under them any more. The base's clock slew
at TT, 58.6 ps, is close to its limit; T12 read 38.4 ps, and the pin is a
register of ``combined_q``, not a bridge or SRAM stage; it was not traced
further.

Own scripts on T13 and TN7
--------------------------

Run with the steps of ``make signoff``'s own checks on the sign-off outputs
of T13 and TN7 (with P5 and PN1), each beside its ``-fault`` twin, which
failed on its damaged input every time:

* ``make flat-timing``: both revisions now pass in both modes at SS and FF.
  Base: func setup +0.8 ps at SS, hold +5.9 ps at FF (T12: -0.6 and
  -26.3 ps). Narrowed: setup +3.8 ps at SS, hold 0.0 ps at FF on the top's
  own paths (no failing endpoint, but no margin left to a tenth of a ps),
  +12.8 ps at the boundary. The ``flat_timing`` row left
  ``signoff/pending``.
* ``make level-skew``: every copy passes at both tops (base within 20.4 ps,
  narrowed within 16.3 ps), and so do both ``cfg_clk`` bridges (base
  +22.8 ps at SS and -15.3 ps at FF, from -34.4 and -46.3 ps in T12;
  narrowed +12.2 and -18.0 ps). One port register per top fails at SS: base
  ``u_events.ev_data[30]`` +34.5 ps, narrowed
  ``u_cfg.g_word[0].inject_word[0]`` +41.9 ps (limit 30; sign-off's port
  skew limits pass).
* ``make view-agreement``: passes (SS hold 4.88 and 5.71 ps, setup 3.81 and
  3.55 ps, limit 8 ps).
* ``make ir-sum``: passes (base 2.10% and 2.46%, narrowed 2.01% and 2.47%).
* ``make ir-estimate``: top 0.69% and 0.80% (base), 0.67% and 0.84%
  (narrowed) at the requirements' macro powers, estimates.
* ``make vt-check``: SLVT 10.7% at the base top and 11.6% at the narrowed
  top (limit 35%).
* ``make scan-shift``, ``make scan-shift-top`` (16 chains), ``make
  scan-paths``, ``make part-check``, ``make top-check``, ``make
  compare-pins`` (269 pins in place, 33 in order) and ``make four-state``:
  pass.
