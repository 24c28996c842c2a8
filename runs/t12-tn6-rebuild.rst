T12 and TN6: both levels rebuilt from an empty build folder, hold cells at global route, level skew by flavour
==============================================================================================================

Both revisions were rebuilt from committed files into an empty build
folder, by the steps of ``make signoff`` (``signoff-part``,
``signoff-part-narrow``, ``top-place``, ``top-final`` for each revision and
``signoff run --record`` at each top), run side by side: the two partitions
on four threads each, then the two tops (tree and routing on eight threads
for the base and six for the narrowed top's routing). The partitions' flow
is unchanged since P5 and PN1, so the partitions are the same runs built
again. The tops' flow changed at the tree step, after global routing and
in the post-route ECO (commits 80267b8 to 0fcaabe).

What changed
------------

* Delay cells for hold by path (``flow/scripts/top_hold_cells.tcl``). A hold
  path still short after the repair gets one HB1xp67 a round in front of
  the load pin nearest its endpoint whose setup slack is at least the
  guard, and the cell stays only where that pin keeps 10 ps of setup once
  it is in. In TN5 the step had looked at the register's D pin alone, so
  ``lk_valid_q``, whose D pin comes through the reset gate and shares the
  reset path's setup slack, got no cell. Tried on a copy of the partition's
  global-routed database first: 926 cells, setup unchanged at +3.0 ps, and
  with the floor set out of reach every cell was taken back without error.
* The same step after global routing (``flow/scripts/top_grt_hold.tcl``,
  ``POST_GLOBAL_ROUTE_TCL``), on the routed clock wires: input paths at the
  flow's 40 ps input margin, then every path into a register or SRAM. The
  new cells are legalized and routed globally ahead of the detailed router.
  At the tree step the guard of 45 ps let each input path take one cell and
  then refused 78 of them; after global routing the guard is 20 ps.
* Long nets. After the tree step, ``repair_design -max_wire_length 175``
  puts repeaters on nets longer than 175 um (the resizer warns that shorter
  lengths add delay, RSZ-0065), and the SRAM clock trunk, 282 um from the
  pin to the column, gets a repeater halfway along the spine. TN5's slew
  misses were on such nets (``place4694/A``, ``wire6348/A``) and on the
  trunk's first delay stage (``clk_sram_delay_0/A``).
* Level skew by flavour in the post-route ECO. At the end of the tree step
  the base's partition copies already lay 14 to 17 ps before the register
  mean at SS, since the port register balance runs after the trunk is
  sized; in T11 they came out 35 to 39 ps early once routed. The ECO now
  steps the flavour of each copy's own clock stages, then of its pair's
  branch buffer, and of the ``cfg_clk`` root delay stages, while a copy or
  the bridge lies more than 15 ps from the ``clk`` mean at SS or FF, where
  setup, the worst hold slack and the total hold miss keep.
* The tree step's report of port registers takes the register cell of each
  output path, as the balance and the ECO do: 133 port registers, where it
  listed 79.
* The tree step's long-net repair first failed on both tops with EST-0104
  (the port balance destroys idle clock buffers after the wires were
  estimated); the wires are estimated again before it, and both tops
  restarted at the tree step.

Results (sign-off)
------------------

The partitions, rebuilt on four threads each in about 57 minutes (their
detailed routes converged in seven rounds, 4,971 violations after the
first as in P5), came out with P5's and PN1's figures::

    SIGNOFF PASS rme_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rme_part_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +13.2 and +21.5 ps at SS, hold +12.7 and +6.0 ps. The same verdicts
came from ``signoff run --release`` on both at commit d5070d4.

.. image:: images/t12_rme_top_final_worst_path.png
   :width: 100%

The spine's congestion after routing (T12):

.. image:: images/t12_rme_top_final_congestion.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - T11 (before)
     - T12 (base)
     - TN5 (before)
     - TN6 (narrowed)
   * - setup at SS after the tree step (flow)
     - not in its record
     - -21.1 ps
     - not in its record
     - -41.2 ps
   * - setup and hold after global route (flow, 40 ps input margin)
     - not in its record
     - -43.6 ps, -43.9 ps
     - not in its record
     - -19.3 ps, -41.6 ps
   * - delay cells: tree step, global route
     - 81, none
     - 82, 125
     - 82, none
     - 82, 149
   * - router's database extracted (ECO's reading), setup at SS, hold at FF
     - not in its record
     - -38.1 ps, -18.6 ps
     - not in its record
     - -7.8 ps, -8.9 ps
   * - after the ECO's flavour swaps (ECO's reading)
     - not in its record
     - +1.9 ps, -12.8 ps (7 setup, 227 hold, 10 level swaps)
     - not in its record
     - +3.9 ps, +2.3 ps (3 setup, 28 hold, 2 level swaps)
   * - setup at SS (sign-off)
     - +6.4 ps
     - -0.6 ps, one endpoint, ``s_axi_awaddr[3]``
     - +27.7 ps
     - +3.9 ps, passes
   * - hold (sign-off)
     - -11.7 ps at FF, -3.6 ps at TT
     - -14.9 ps at FF (45 endpoints, ``lk_length[3]``), +9.1 ps at TT,
       +28.9 ps at SS
     - -26.2 ps at FF, -17.7 ps at TT, -2.9 ps at SS
     - +7.1 ps at FF, +16.2 ps at TT, +22.5 ps at SS, passes
   * - ``clk`` port skew (limit 41.7 ps)
     - 24.3 ps
     - 32.9 ps
     - 23.4 ps
     - 37.4 ps
   * - slew (limit 320 ps)
     - passes (306 ps)
     - passes (290 ps at ``place5165/A``)
     - 366 ps, 3 pins
     - passes (308.8 ps at ``combined_q[164]/D``)
   * - clock slew at TT (limit 60 ps)
     - 35.8 ps
     - 38.4 ps
     - 52.8 ps
     - 41.2 ps
   * - static drop, VDD and VSS (limit 2%)
     - 1.49%, 1.96%
     - 1.49%, 1.96%
     - 1.49%, 1.97%
     - 1.49%, 1.97%
   * - routing, DRC, LVS, IR, rtl, equiv, gatesim, mutants, levels
     - pass
     - pass
     - pass
     - pass
   * - power (``test=workload``)
     - 174.1 mW
     - 174.1 mW
     - 173.8 mW
     - 173.9 mW

The tool's verdicts::

    SIGNOFF FAIL rme_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rme_top_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The narrowed top's first judgement failed only because its two pending
rows (hold and slew) had nothing left to fail under; they were removed and
the top judged again, with ``--record``. The base top was first finished
with the ECO's level swaps allowed down to zero setup slack: its bridge
swaps left +0.3 ps in the ECO's reading and sign-off read -2.2 ps on
``s_axi_awaddr[3]``. The ECO now keeps its setup margin there (commit
d5070d4); the base was finished again from the routed database, which
rejected all four bridge swaps, and sign-off read -0.6 ps on the same path.
The ECO moved the base's partition copies to within 13.4 ps of the
register mean in its reading (from up to 23.4 ps early); the ``cfg_clk``
bridge stays 49.4 ps early there, since every bridge swap cost setup.

Own scripts on T12 and TN6
--------------------------

Run with the steps of ``make signoff``'s own checks on the sign-off
outputs of T12 and TN6 (with P5 and PN1), each beside its ``-fault`` twin,
which failed on its damaged input every time:

* ``make flat-timing``: the narrowed revision passes in both modes at SS
  and FF (func setup +3.9 ps at SS, hold +7.0 ps at FF). The base fails on
  the top's own paths only: func hold -26.3 ps at FF (77 endpoints), shift
  hold -25.0 ps at FF, func setup -0.6 ps at SS; partition and boundary
  paths pass. Flat timing reads the base's input hold 11 ps worse than
  sign-off, since its mean takes in the partitions' flops, which lie 8 to
  19 ps before the top's at FF.
* ``make level-skew``: every copy passes at both tops (base +24.0 ps at
  most at SS and -19.2 ps at FF; T11 had -34.7 and -39.1 ps). The base's
  ``cfg_clk`` bridge fails (-34.4 ps at SS, -46.3 ps at FF), and so does
  one ``cfg_clk`` port register at SS at each top (+32.9 ps base, +37.4 ps
  narrowed, limit 30); the narrowed bridge passes.
* ``make view-agreement``: passes (SS hold 4.99 and 5.09 ps, limit 8 ps).
* ``make ir-sum``: passes (base 2.10% and 2.46%, narrowed 2.01% and 2.47%).
* ``make ir-estimate``: top 0.69% and 0.80% (base), 0.67% and 0.84%
  (narrowed) at the requirements' macro powers, estimates.
* ``make vt-check``: SLVT 8.9% at the base top and 10.0% at the narrowed
  top, 11.7% and 11.6% at the partitions.
* ``make scan-shift``, ``make scan-shift-top`` (16 chains, 593 to 652
  flops), ``make scan-paths``, ``make part-check``, ``make top-check``,
  ``make compare-pins`` (269 pins in place, 33 in order) and
  ``make four-state``: pass.
* ``make handoff-part handoff-top`` for both revisions wrote every view.

Why the input hold misses survive the flow's repairs
----------------------------------------------------

The constraints give every input budget against the register nearest the
mean clock arrival (``at_mean_arrival``, a ``-reference_pin``), chosen when
the constraints are read. The flow reads them once, in the tree step right
after the clock edits and before the port register balance and the repairs,
on placement estimates; ``write_sdc`` then carries that pin to every later
stage. Sign-off and the post-route ECO read the constraints afresh on the
extracted wires and choose again.

On T12's global-routed database (a scratch session on a copy of
``5_1_grt.odb`` with its own ``5_1_grt.sdc``, parasitics from the global
routes), every lookup input is timed against
``u_engine.read_uncorrectable/CLK``. The clock reaches that register at
513.9 ps at SS (late) against a register mean of 452.8 ps, and at 297.9 ps
at FF (early) against 291.5 ps. Sign-off chooses
``u_scrubber.request_data[27]/CLK`` on the routed top. The flow thus
launched the inputs 61 ps late at SS, which took that much of their setup
room, while at FF its reference lay within 6.4 ps of the mean:

.. list-table::
   :header-rows: 1

   * - ``lk_length[3]`` to ``lk_length_q[3]``
     - flow at global route (40 ps input margin)
     - sign-off, routed
   * - setup at SS
     - +42.4 ps
     - +174.8 ps
   * - hold at FF
     - -43.9 ps (-3.9 ps without the margin)
     - -14.9 ps

So the repairs saw the inputs' hold short, but with only 42 ps of setup
where sign-off finds 175 ps: the delay cell step after global routing,
which keeps 10 ps of setup, refused 75 of the 79 input paths after one or
two cells, and the stage's own repair stopped on its 40 ps setup margin,
as in T10. Routed and extracted, the path reads 11 ps worse again at FF
(-14.9 ps against -3.9 ps); its capture register's leaf,
``clkbuf_leaf_19_clk_regs``, sits behind the long west branch. The frozen
reference is the cause of the missing setup room on the base's lookup
inputs; the 40 ps input margin covers the hold side only. The fix belongs
in the flow's constraints: the stages after the tree need input budgets
from the mean of their own parasitics, for instance by a figure per stage
and corner in place of the frozen pin. (A first probe that read the
constraints a second time in the same session timed the inputs against a
second reference, ``length_stage_q[16][3]``, and is not used here.)
It was found after T12 and TN6 had been routed, and is
not in them.
