C4 to C6: the ECO's port step in ps, and flat timing's reference at the inputs
===============================================================================

Three runs on scratch copies. C4 and C5 start from C3E's router databases
(``5_3_fillcell.odb`` and its extraction), which are identical to those of
run S3, so that only the ECO and the stages after it differ. C6 starts from
the tree step. None is a ``make signoff`` from a clean checkout.

* **C4**, both tops: the ECO of commit b1aad13, then the final stage,
  ``signoff run`` on each top, and ``make level-skew``, ``make flat-timing``
  and ``make view-agreement``. The ECO ran at 3 threads (``TOP_ECO_CORES=3``)
  beside run S3, where the flow gives it 8 and 6. Its decisions come from
  the timer's path searches, which we expect not to depend on the thread
  count, but C4 has not been repeated at 8 and 6.
* **C5**, base top only: C4's ECO with a further change to its hold step,
  stopped once the ECO's own log showed what it gained. Not adopted.
* **C6**, base top only: S3's tree-step database (identical to C3's) with
  SL delay cells in place of R on the input paths at global route, routed
  at 6 threads, then the ECO of b1aad13. Stopped after the ECO. Not
  adopted.

Causes
------

Narrowed level skew. ``make level-skew`` holds the port registers of both
clocks to 30 ps of their clock's mean. The ECO's port step moved a port
register only when it lay more than 4.2% of its clock's period from the
mean: 35 ps for ``clk``, but 70 ps for ``cfg_clk``, whose period is
1666.7 ps. So ``u_cfg.g_word[0].inject_word[17]`` (``cfg_clk``) was never
tried, and stayed at +35.2 ps at SS (C3E). The step now takes a limit in ps
for both clocks, ``TOP_ECO_PORT_SKEW`` = 25 ps, 5 ps inside the check's
limit, and it may climb through a clock gate that feeds only the leaf.

Base flat timing. The ECO estimates the mean clock arrival that flat timing
sees: the top's 1,958 registers at their own arrival, and each copy's 3,082
at its clock pin's arrival plus the mean latency of the partition's
registers, which ``flow/scripts/part_clock_mean.tcl`` reads from the
partition's sign-off netlist and parasitics (199.07 ps at SS, 120.67 ps at
FF; the view's middle clock path is 122.6 ps at FF). The constraints'
reference register in the ECO's session then lies this much after flat
timing's, and the input hold step adds it to its margin.

.. code-block:: text

   C4 base:   ECO flat reference at fast: top mean 271.7 ps over 1958 registers, flat mean 263.7 ps over 14286, this session's reference 273.9 ps, +10.2 ps from the flat mean
   C4 base:   ECO flat reference at slow: top mean 442.0 ps over 1958 registers, flat mean 441.9 ps over 14286, this session's reference 445.5 ps, +3.6 ps from the flat mean
   C4 narrow: ECO flat reference at fast: top mean 229.9 ps over 1958 registers, flat mean 228.9 ps over 14286, this session's reference 228.5 ps, -0.4 ps from the flat mean

Flat timing of C3E had the reference 9.4 ps earlier at FF (top mean 277.7 ps,
all registers 268.3 ps), so the estimate comes within 1 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - C3E base
     - C4 base
     - C3E narrowed
     - C4 narrowed
   * - ECO swaps (setup, hold, SRAM clock, leaf, port leaf, level, input
       leaf, slew)
     - 110, 3, 0, 0, 3, 9, 0, 2
     - 110, 3, 0, 0, 8, 9, 6, 2
     - 47, 14, 1, 0, 0, 8, 0, 0
     - 47, 14, 1, 0, 13, 8, 0, 0
   * - sign-off setup at SS, hold at FF
     - +10.3 ps, +3.0 ps
     - +10.3 ps, +3.0 ps
     - +2.6 ps, +7.4 ps
     - +2.5 ps, +7.4 ps
   * - sign-off's ``port_skew_ns``, ``clock_slew_ps``
     - 31.0 ps, 35.2 ps
     - 27.9 ps, 35.2 ps
     - 35.2 ps, 37.9 ps
     - 29.4 ps, 37.9 ps
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - ``make level-skew``: worst port register
     - -29.5 ps at SS, pass
     - -27.9 ps at SS (``u_action.res_rule[0]``), pass
     - +35.2 ps at SS (``inject_word[17]``), fails
     - +29.4 ps at SS (``u_events.ev_data[17]``), pass; ``inject_word[17]``
       +17.1 ps at FF
   * - ``make flat-timing``: func FF hold; func SS setup
     - -6.4 ps, 31 endpoints; +10.0 ps
     - -6.1 ps, 19 endpoints; +10.0 ps
     - +0.9 ps; +3.5 ps
     - +0.9 ps; +3.1 ps
   * - ``make view-agreement``
     - pass
     - pass (SS within 5.4 ps, FF within 2.2 ps)
     - pass
     - pass (SS within 4.4 ps, FF within 2.8 ps)

.. code-block:: text

   C4: SIGNOFF PASS rme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C4: SIGNOFF PASS rme_top_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   C4: level_clock_skew SS port registers 604 worst u_events.ev_data[17]$_DFFE_PP_ offset 0.0294 ns limit 0.0300 ns PASS   (narrowed)
   C4: level_clock_skew SS port registers 604 worst u_action.res_rule[0]$_SDFFCE_PP1P_ offset -0.0279 ns limit 0.0300 ns PASS   (base)
   C4: flat_timing func FF hold wns -0.0061 ns tns -0.0568 ns failing 19 of 31748 partition 0.0127 top -0.0061 boundary 0.0261 FAIL   (base)
   C4: flat_timing func FF hold wns 0.0009 ns tns 0.0000 ns failing 0 of 31748 partition 0.0127 top 0.0053 boundary 0.0009 PASS   (narrowed)

On the narrowed top the port step swapped the leaf behind word 0's clock
gate to SL (``inject_word[17]`` 35.2 to 27.6 ps by the ECO's reading), and
eleven other ``cfg_clk`` and ``clk`` port leaves. No clock gate was swapped:
each move ended at a buffer. All own timing scripts now pass on the
narrowed top, with 0.6 ps to spare on the port registers at SS.

On the base the input hold step held the inputs to 15.2 ps by the ECO's
reading and gained little. A faster leaf clocks its whole row of
``lk_field`` registers earlier, and on leaves 39 and 40 each step took the
design's setup from 10.0 ps to between -1.2 and 7.8 ps, so it was left out;
six swaps stood on other leaves. Flat timing of C4 gives the worst input
path, ``lk_field[3]`` to ``lk_field_q[3]``, 38.5 ps of setup at SS and
-6.1 ps of hold at FF. Its register is clocked 3.5 ps after the top's mean
at SS and 10.8 ps after it at FF. Flat timing's reference at FF is a
partition register (``u_part1/bitmap[36]``, 250.5 ps), and the data path
(two buffers and three R-flavour delay cells) takes 149.4 ps at SS, late,
and 63.7 ps at FF, early.

C5: the hold step on the input paths' data cells
-------------------------------------------------

The ECO's hold step was given the same margin for paths from inputs, so that
their data cells take a slower flavour too, while each keeps 30 ps of
setup. It runs before the level step, and the estimate there read +15.6 ps
at FF and +17.6 ps at SS, since the copies had not yet been moved. It made
10 swaps: six ``lk_field`` input buffers from SL to L, each +1.1 ps of hold
at FF, after which the setup guard refused the next step. That is about a
sixth of the 6.1 ps missing, so the run was stopped after the ECO and the
change was not kept.

C6: SL delay cells on the input paths at global route
------------------------------------------------------

The global route stage places delay cells on input paths until a pin
would keep less than 10 ps of setup in its own reading. With SL cells,
which cost less setup at SS for each ps of hold at FF, it placed 244 cells
on input paths in six rounds, against 134 in four with R cells (C3). Global
route had no overflow, and detailed routing reached 0 violations in eight
rounds (five in C3, from 7,926 and 7,874 after the first). The ECO's reading
of the routed top then showed the cost on the same paths:

.. code-block:: text

   C3: ECO router's database, extracted   slow: setup WNS -18.7 ps   fast: hold WNS 2.1 ps
   C6: ECO router's database, extracted   slow: setup WNS -36.3 ps   fast: hold WNS 2.0 ps
   C6: ECO setup: input297 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, WNS -36.3 to -32.9 ps
   C6: ECO input hold: lk_field_q[3]$_DFF_P_/D at 12.7 ps

The worst setup paths were now the ``lk_field`` inputs themselves. After
84 setup swaps the ECO still read -13.6 ps at SS, while the inputs' hold at
FF had risen to 12.7 ps, which would cover flat timing's 8.6 ps shift.
Because setup at SS failed, the run was stopped before sign-off. The
global route stage had kept every cell only where its pin still had 10 ps
of setup in its own reading, so that reading was at least 46 ps above the
routed one on these paths. We have not found why.

What stays open
---------------

Base flat timing stays in ``signoff/pending`` with C4's -6.1 ps. A flavour
step trades more setup at SS than it gains hold at FF on these paths. For
the hold cells, R flavour costs 1.91 ps at SS for each ps at FF, and SL 1.69
(``HB1xp67``, the kit's tables). SL cells at global route (C6) bought the
hold, but the routed paths then missed setup. A next attempt would need the
global route stage to judge these paths' setup as the routed top does, or
fewer cells spread wider from the west pins.

The clean ``make signoff`` of run S3 was started on commit beba812, before
these changes, so C4 is the only run of the new ECO so far.
