S6 and S7: both tops rebuilt after the access engine's repair
=============================================================

Commit 8573fd8 changed the top's RTL (``rme_engine``, ``rme_counters``,
``rme_top``): a slot's bit now ends with its command, and a counter write
completes once the register file has taken it. The partitions' sources are
unchanged, so both tops of both revisions were rebuilt from synthesis and
signed off again.

S6: ``make signoff`` of 8573fd8
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 8573fd8
with ``build/`` a link to an empty folder, at the thread counts of runs S3
to S5. The partitions' stages through placement came from a launch of the
same partition sources in that clone seven minutes earlier, which was
stopped in the tree step. Both partitions came out as in S5, to the last
digit of their slacks and power.

.. code-block:: text

   SIGNOFF PASS rme_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_part_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rme_top (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rme_top_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The base top failed on two slews:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst combined_q[203]$_DFF_P_/D 0.3247 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 66.179 ps (at most 60), beat_error_q[0]$_DFF_P_/CLK; 4 of 2554 pins over

* The clock leaf ``clkbuf_leaf_82_clk_regs`` (BUFx8) drove 12 flops spread
  over 56 um, with 18.2 fF of wire. The leaf split of the tree step halves
  every leaf whose flops span more than 30 um, but it took a leaf for
  whole once any of its loads was not a flop, and the tree builder had
  hung a dummy load (``clkload9``, an inverter with its output open) on
  this one. With the same wires, a BUFx16f there reads 58.3 ps in place of
  66.2 ps, so sizing alone leaves no margin. The split now passes over
  dummy loads.
* The AND4x1 that drives ``combined_q[203]`` sits 26 fF of wire away from
  the flop. The route stage's repair read the net on global route
  parasitics as 20.1 fF and 253.8 ps at SS, inside its 20% margin under
  320 ps, and the routed extraction read 25.7 fF and 324.7 ps. The ECO
  could not help, since the gate was already SL. The route stage's repair
  now aims 30% under the limit.

The ECO's reading of the base also put four port registers more than
30 ps from the mean at SS (``u_events.ev_data[17]`` +31.0 ps, after every
stage of its leaf had taken SL), which the own level skew script would
have failed. Sign-off's port skew (41.7 ps) passed.

S6 was stopped after the pin comparison, which passed, and before the own
scripts and hand-off views, since the base top needed a new tree. The
fix is commit 80b51e2. S6's bench was that of 8573fd8, ten runs.

S7: both tops again from the tree step
--------------------------------------

S7 ran the flow of commit 80b51e2 on copies of S6's two top folders, with
S6's partitions and partition sign-off outputs, from the tree step on. The
flow differs from 8573fd8's only in the leaf split and the route stage's
slew margin, so S6's databases through placement are those that a clean
``make signoff`` of 80b51e2 builds. Both tops were then signed off, and the
pin comparison and every own script of ``make signoff`` that reads a top
ran on them with each revision's partition. The partitions' floorplan
checks were not run again, since the partitions are those of S5. S7's bench is
that of 80b51e2, twelve runs.

.. code-block:: text

   SIGNOFF PASS rme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rme_top_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PIN COMPARISON PASSED: 269 west, north and south pins in place, 33 east pins in order

The split now halves 16 leaves of the base top and 15 of the narrowed one,
against 12 and 13 in S6, ``clkbuf_leaf_82_clk_regs`` among them (12 flops
over 58.7 um, in four parts).

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 base
     - S7 base
     - S7 narrowed
   * - sign-off setup at SS, hold at FF
     - +9.1 ps, +5.4 ps
     - +9.2 ps, +9.1 ps
     - +10.6 ps, +4.9 ps
   * - worst slew, data (limit 320 ps at SS)
     - 324.7 ps, ``combined_q[203]``
     - 273.6 ps
     - 295.7 ps
   * - worst clock slew at TT (limit 60 ps)
     - 66.2 ps, ``beat_error_q[0]``
     - 35.0 ps
     - 33.1 ps
   * - port skew at SS, ``clk`` and ``cfg_clk`` (41.7 and 83.3 ps)
     -
     - 24.4 ps, 24.3 ps
     - 24.8 ps, 20.9 ps
   * - ``make flat-timing``: FF hold, SS setup
     - not run
     - +3.8 ps (func), +2.8 ps (shift); +4.5 ps
     - +4.9 ps; +10.6 ps
   * - ``make level-skew``: copies, bridge at SS and FF, port registers
     - not run
     - within 10.3 ps; +18.3 ps, -11.5 ps; 24.4 ps
     - within 7.0 ps; +12.8 ps, -4.2 ps; 24.8 ps
   * - power, ``test=workload``
     - 174.1 mW
     - 174.2 mW
     - 174.0 mW

Every own script passed on both revisions, each fault twin with it. All 48
recorded steps, the builds and sign-off runs included, ended with exit
status 0, and the hand-off targets wrote the twelve
views of each level and revision from S7's tops and S6's partitions.

.. code-block:: text

   flat_timing func FF hold wns 0.0038 ns tns 0.0000 ns failing 0 of 31750 partition 0.0127 top 0.0038 boundary 0.0265 PASS   (base)
   flat_timing func SS setup wns 0.0045 ns tns 0.0000 ns failing 0 of 31754 partition 0.0132 top 0.0045 boundary 0.0342 PASS   (base)
   flat_timing func FF hold wns 0.0049 ns tns 0.0000 ns failing 0 of 31750 partition 0.0127 top 0.0049 boundary 0.0071 PASS   (narrowed)
   level_clock_skew SS port registers 604 worst u_events.ev_data[27]$_DFFE_PP_ offset 0.0244 ns limit 0.0300 ns PASS   (base)
   level_clock_skew SS port registers 604 worst lk_field_q[10]$_DFF_P_ offset -0.0248 ns limit 0.0300 ns PASS   (narrowed)
   ir_sum VSS partition 0.502 % top 1.959 % sum 2.461 % (at most 3.0) PASS   (base)
   slvt_share: 10.9% SLVT, 36.0% LVT, 53.1% RVT of 15245 cells (limit 35%)   (base top)

``runs/signoff.csv`` holds the partitions' figures of S6, which equal S5's,
and the tops' figures of S7's ``--record``.

.. image:: images/s7_rme_top_final.png
   :alt: Routed base top of run S7


Noticed and left alone
----------------------

* The narrowed top's ECO log ends, in both S6 and S7, with a reading of
  -1107.6 ps and -1580.4 ps of setup slack at SS after its last step,
  although every step before it reads +10.6 ps and sign-off reads
  +9.5 ps and +10.6 ps on the same database. The base's log does not show
  it. The cause was not looked for.
* The mend slowed the scrubber: one pass with no lookups takes 38,040
  cycles (14 a partition word, 18 an action entry), against 35,736 before,
  when scrub reads completed early on another slot. The documents give
  no figure for it.
