C1 to C3: both tops to sign-off on scratch copies, and two flow changes
=======================================================================

Four runs on scratch copies, each on both tops unless stated, with the
routed partitions of P5 and PN1 (the same as S1's, which rebuilt them
exactly). None of them is a ``make signoff`` from a clean checkout, so none
closes the design; they show what the flow of each commit gives at the tops
from S1's databases, and they are where the two changes of this record were
judged. The flow's steps are deterministic at pinned thread counts (S1's
base tree step gave identical databases in three runs), so a clean run of
the same commit repeats them, but that has not been run.

* **C1**, flow of commit 52d1bb6: S1's tree-step databases, global route
  with the tree's non-default rules taken off, detailed route, ECO, final
  stage, ``signoff run`` on each top, and the own scripts ``make
  level-skew``, ``make flat-timing`` and ``make view-agreement``.
* **C2**, base top only: C1's router database, with the ECO of commit
  fe8d8e5 (its new input hold step), then the final stage, sign-off and the
  same own scripts.
* **C3**: S1's placements, from the tree step on, with the partition copies
  balanced again after the port register branches and with the ECO of
  fe8d8e5. The narrowed top's tree step ran with at most two copy delay
  stages, the base's with four (below).
* **C3E**: C3's router databases with the ECO's level step at a 5 ps
  limit (commit of this record's last flow change), then the final stage,
  sign-off and the own scripts ``make level-skew`` and ``make flat-timing``.

A second ``make -j3 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
52d1bb6 was started at 14:43 and stopped at 15:34, in the partitions'
routing, once C1 showed that its base top would fail sign-off's hold at
FF. It left no result.

C1: the flow of 52d1bb6 on S1's tree steps
-------------------------------------------

Global route had no overflow on either top; detailed routing ended with 0
violations and 0 antenna violations on both (22 and 24 minutes at 8 and 6
threads). The tool's lines:

.. code-block:: text

   SIGNOFF PASS rme_top_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rme_top (not signed off): 26 passed; failed: slack, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
           fail hold/func/FF: -0.005566 ns (at least 0), lk_field[6] to lk_field_q[6]$_DFF_P_/D; 33 of 5870 endpoints miss, by 0.07818 ns in all

The base's ``levels`` and ``record`` failures are C1's own: the scratch
build folder got its link to the partition's sign-off run only after the
base's sign-off had read it, so ``levels`` found no run that had judged the
partition's GDS, and the power figure left out the four copies (50.6 mW
against 174.2 mW recorded). C2 and C3, with the link in place, pass both.

The base's miss is input hold at FF on the ``lk_field`` registers. The worst,
``lk_field_q[6]``, has five data cells between its pin and its register
(two buffers and three delay cells), all of R flavour already after the
ECO's hold step, and 37.4 ps of setup at SS at sign-off; the 33 failing
endpoints have 27 to 37 ps. The global route stage had refused them more
delay cells (79 paths without setup room in its reading), and the ECO
changes flavours only.

The own scripts on C1: base level skew passes (below); narrowed level skew
fails on ``u_cfg.g_word[0].inject_word[17]``, +39.4 ps at SS (limit 30),
the register and cause of the pending row; flat timing fails on both, at
FF hold on the base (-21.3 ps, 79 endpoints, ``lk_field[6]``) and at SS
setup on the narrowed top (-3.3 ps, 6 endpoints, ``lk_field[22]``); view
agreement passes on both.

The ECO's last line in the narrowed top's log read setup -901.3 ps at SS.
A new session on the ECO's database read +10.1 ps, and sign-off +4.9 ps:
the timer's worst-slack query after flavour swaps misreads, as in run T9,
while path searches (which the ECO's decisions use) do not.

C2: input hold by the capture clock's flavour
---------------------------------------------

The ECO gets a step after the level step (``input_hold_by_clock_flavour``
in ``flow/scripts/top_eco_procs.tcl``). An input register that still
misses hold by less than the hold margin gets its leaf buffer, then each
delay stage in front of the leaf that feeds nothing else, a faster
flavour, one step at a time, while its hold slack rises; a step stands only
where the design's setup slack stays above the lesser of its value before
and the setup margin, and its hold WNS and TNS do not fall. On C1's base
router database it made 16 swaps (for instance ``clkbuf_leaf_42_clk_regs_split1_1``
BUFx8 L to SL, ``lk_field_q[16]`` 1.4 to 2.3 ps) and left out 31 steps,
where setup would have fallen under its margin or the design's hold WNS
would have fallen, in most cases by a fraction of a ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 base
     - C2 base
   * - ECO reading after its steps, setup at SS, hold at FF
     - +14.2 ps, -5.6 ps
     - +11.0 ps, +0.7 ps
   * - sign-off setup at SS, hold (worst corner)
     - +11.1 ps, -5.6 ps at FF
     - +9.0 ps, +0.9 ps
   * - sign-off
     - FAIL (slack; and C1's own levels and record)
     - PASS, 29 checks
   * - ``make level-skew``
     - pass (copies -27.3 to -7.4 ps at FF, bridge -21.7 ps at FF, port
       registers within 28.4 ps)
     - pass (same figures within 0.1 ps)
   * - ``make flat-timing``, func FF hold
     - -21.3 ps, 79 endpoints
     - -14.9 ps, 79 endpoints
   * - ``make view-agreement``
     - pass
     - pass (SS and FF within 3.1 ps)

.. code-block:: text

   C2: SIGNOFF PASS rme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C2: level_clock_skew: PASS
   C2: flat_timing func FF hold wns -0.0149 ns tns -0.8441 ns failing 79 of 31748 partition 0.0127 top -0.0149 boundary 0.0299 FAIL

Flat timing still fails where sign-off passes, and it is the reference of
the input budgets that differs. The constraints time each input from the
register nearest the mean clock arrival. Sign-off times the top on the
partition's views, where that mean is the top's 1,958 register pins. Flat
timing reads the partitions' flops too, 12,328 pins that sit 7 to 27 ps
before the top's mean at FF in C2, so its reference register is about 15
ps earlier and every input's hold reads worse by as much. The copies'
offsets come from the tree step, which sets them against the ``clk`` mean
before the port register branches move that mean (S1: -29 to -32 ps at
the end of the tree step); the ECO's level step brought them to -3 to -24
ps, where its copy stages ran out of flavours.

C3: the partition copies balanced again after the port register branches
-------------------------------------------------------------------------

The tree step set the copies against the ``clk`` mean before the port
register branches, which then moved that mean. The copy choice (last
buffer size and BUFx2 stages in front of it) is now a procedure that the
post-CTS hook runs again after the branches (``balance_partition_copies``
in ``flow/scripts/top_clock_balance.tcl``), with up to four stages. A first
try with two stages was stopped after the tree step, where the base copies
stayed 8 and 23 ps early by the choice's own reading. The narrowed top's
tree step ran before the limit was raised; its copies took none or one
stage, at or after their targets, so a third or fourth stage, which only
adds delay, would not have been chosen (reasoned, not rerun).

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 base
     - C3 base
     - C1 narrowed
     - C3 narrowed
   * - copies' flops from the ``clk`` mean, end of the tree step (SS,
       placement estimates)
     - -29.2 to -32.0 ps
     - +12.7 to +16.1 ps
     - +0.7 to +13.1 ps
     - +7.0 to +21.2 ps
   * - setup and hold after the tree step (flow, 40 ps input margin)
     - -40.0 ps, -36.5 ps
     - -40.0 ps, -36.5 ps
     - +5.5 ps, -26.8 ps
     - +5.5 ps, -26.8 ps
   * - ``cfg_clk`` bridge at global route before and after its stages
     - -62.2 / -67.0 ps; +12.9 / -25.5 ps (4)
     - -58.9 / -63.0 ps; +12.3 / -24.1 ps (4)
     - -5.8 / -25.8 ps; +8.4 / -18.3 ps (1)
     - -0.4 / -20.7 ps; +13.9 / -13.2 ps (1)
   * - delay cells at global route (input paths, others)
     - 155, 4
     - 134, 1
     - 106, 0
     - 112, 0
   * - setup and hold after global route (flow, 40 ps input margin)
     - -26.2 ps, -32.2 ps
     - -19.3 ps, -37.5 ps
     - -9.0 ps, -26.1 ps
     - -5.5 ps, -24.3 ps
   * - global route overflow; detailed route violations
     - 0; 0
     - 0; 0
     - 0; 0
     - 0; 0
   * - router's database extracted (ECO's reading), setup at SS, hold at FF
     - -17.7 ps, -12.3 ps
     - -18.7 ps, +2.1 ps
     - +0.8 ps, -0.7 ps
     - +1.2 ps, -2.7 ps
   * - ECO swaps (setup, hold, SRAM clock, leaf, port leaf, level, input
       leaf, slew)
     - 6, 178, 0, 0, 0, 10, none, 2
     - 110, 3, 0, 0, 3, 1, 0, 2
     - 58, 35, 0, 0, 0, 5, none, 1
     - 47, 14, 1, 0, 0, 4, 0, 0
   * - sign-off setup at SS, worst path
     - +11.1 ps
     - +10.3 ps, ``u_cfg.cmd_mask[80]`` to ``u_engine.hold_q[16]``
     - +4.9 ps
     - +2.6 ps, ``lk_field[56]`` to ``lk_field_q[56]``
   * - sign-off hold, worst path
     - -5.6 ps at FF (fails)
     - +3.0 ps at FF, ``lk_field[3]`` to ``lk_field_q[3]``
     - +7.3 ps
     - +7.4 ps at FF, ``u_engine.hold_q[54]`` to ``u_engine.acc_data[52]``
   * - sign-off's ``port_skew_ns`` and ``clock_slew_ps`` figures
     - 28.4 ps, 38.3 ps
     - 31.0 ps, 35.2 ps
     - 39.4 ps, 47.0 ps
     - 35.2 ps, 37.9 ps
   * - sign-off
     - FAIL
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - ``make level-skew``
     - pass
     - pass: copies -16.2 to -17.0 ps at FF and -8.7 to -13.4 ps at SS,
       bridge -16.4 and +13.3 ps, port registers within 29.5 ps
     - fails: ``u_cfg.g_word[0].inject_word[17]`` +39.4 ps at SS
     - fails: the same register at +35.2 ps at SS; copies within 20.7
       ps, bridge +9.6 and -9.0 ps
   * - ``make flat-timing``
     - fails: func FF hold -21.3 ps, 79 endpoints
     - fails: func FF hold -10.6 ps, 45 endpoints (``lk_field``)
     - fails: func SS setup -3.3 ps, 6 endpoints
     - fails: func SS setup -4.1 ps, 9 endpoints (``lk_field``)
   * - ``make view-agreement``
     - pass
     - pass (SS and FF within 5.5 ps, limit 8 ps)
     - pass
     - pass

.. code-block:: text

   C3: SIGNOFF PASS rme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C3: SIGNOFF PASS rme_top_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C3: level_clock_skew SS port registers 604 worst u_action.res_action[20]$_DFF_PP_ offset -0.0295 ns limit 0.0300 ns PASS   (base)
   C3: level_clock_skew SS port registers 604 worst u_cfg.g_word[0].inject_word[17]$_DFF_P_ offset 0.0352 ns limit 0.0300 ns FAIL   (narrowed)
   C3: flat_timing func FF hold wns -0.0106 ns tns -0.2449 ns failing 45 of 31748 partition 0.0127 top -0.0106 boundary 0.0211 FAIL   (base)
   C3: flat_timing func SS setup wns -0.0041 ns tns -0.0241 ns failing 9 of 31752 partition 0.0321 top -0.0041 boundary 0.0285 FAIL   (narrowed)

The copies now leave the ``clk`` mean by about as much as the rest of the
top's registers do, but not by the same amount at both corners. Once
routed, the base copies sit 9 to 13 ps before the top's mean at SS and 16
to 17 ps before it at FF; the narrowed west pair sits 18 and 21 ps after
it at SS. Their branch is built from large buffers and long trunk wires and
scales from SS to FF otherwise than the register tree, and the ECO's level
step stops at its 15 ps limit. Flat timing's reference register then lies
about 14 ps (base, FF) and 8 ps (narrowed, SS) from sign-off's, and the
``lk_field`` inputs, which have the least room between setup at SS and
hold at FF, fail there.

C3E: the ECO's level step at a 5 ps limit
------------------------------------------

The copies' own clock stages still had other flavours, so the ECO was run
again on C3's router databases with ``TOP_ECO_LEVEL_SKEW`` at 5 ps in
place of 15 ps. On the base it swapped 9 of them to R; each next step would
have put the copy 10 to 20 ps after the mean at SS and was left out. The
base copies then read -6.3 to -7.8 ps from the mean by the ECO's measure
(worst of SS and FF), the bridge -18.9 ps (its stages would have cost
setup). On the narrowed top it made 8 level swaps, and its copies read
-7.3 to +3.9 ps. The limit is now 5 ps in ``flow/rme_top/rme_top.mk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - C3 base
     - C3E base
     - C3 narrowed
     - C3E narrowed
   * - ``make level-skew``: copies at FF, at SS
     - -16.2 to -17.0 ps, -8.7 to -13.4 ps
     - -10.1 to -11.6 ps, +3.3 to +5.2 ps
     - -12.0 to +8.2 ps, -6.1 to +20.7 ps
     - -9.9 to +2.0 ps, +0.6 to +3.4 ps
   * - ``make level-skew`` verdict
     - pass
     - pass
     - fails (``inject_word[17]`` +35.2 ps)
     - fails (the same, +35.2 ps)
   * - ``make flat-timing``: FF hold; SS setup
     - -10.6 ps, 45 endpoints; +10.3 ps
     - -6.4 ps, 31 endpoints; +10.0 ps
     - +6.5 ps; -4.1 ps, 9 endpoints
     - +0.9 ps; +3.5 ps, pass
   * - sign-off setup at SS, hold at FF
     - +10.3 ps, +3.0 ps
     - +10.3 ps, +3.0 ps
     - +2.6 ps, +7.4 ps
     - +2.6 ps, +7.4 ps
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks

.. code-block:: text

   C3E: SIGNOFF PASS rme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C3E: flat_timing func FF hold wns -0.0064 ns tns -0.0894 ns failing 31 of 31748 partition 0.0127 top -0.0064 boundary 0.0261 FAIL   (base)
   C3E: SIGNOFF PASS rme_top_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C3E: flat_timing: PASS   (narrowed, both modes at SS and FF)

On the narrowed top flat timing now passes. On the base, flat hold at FF
improves with the copies' FF offset, and their SS offset now limits it:
the base copies can not sit at the top's mean at both corners with flavour
swaps alone.

Worst paths and pictures
------------------------

Sign-off's worst paths in C3, functional mode:

.. code-block:: text

   base      SS setup +10.3 ps  u_cfg.cmd_mask[80]$_SDFF_PN0_ -> u_engine.hold_q[16]$_SDFFCE_PN0P_
   base      FF hold   +3.0 ps  lk_field[3] (input) -> lk_field_q[3]$_DFF_P_
   narrowed  SS setup  +2.6 ps  lk_field[56] (input) -> lk_field_q[56]$_DFF_P_
   narrowed  FF hold   +7.4 ps  u_engine.hold_q[54]$_SDFFCE_PN0P_ -> u_engine.acc_data[52]$_DFFE_PP_

The flow's final-stage pictures of C3 (the spine along the north edge is
the most crowded region, with no global route overflow):

.. image:: images/c3_rme_top_final_all.png
.. image:: images/c3_rme_top_final_congestion.png
.. image:: images/c3_rme_top_final_worst_path.png
.. image:: images/c3_rme_top_narrow_final_all.png
.. image:: images/c3_rme_top_narrow_final_congestion.png
.. image:: images/c3_rme_top_narrow_final_worst_path.png

Not run
-------

On C1 to C3: the pin comparison, scan shift and scan paths, the IR sum and
estimate, the SLVT share, the floorplan checks and the hand-off views, and
every ``-fault`` twin. The tops' figures of those rows in the README still
come from T13 and TN7.
