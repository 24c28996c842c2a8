S3: one ``make signoff`` from a clean checkout, SIGNOFF PASS at all four levels
================================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit beba812, with ``build/`` a link to an empty folder. The partitions
ran the flow at four threads, the tops at eight for the tree step and at
eight and six for routing and the ECO, and ``signoff run`` at ``-j 8``. The
run started at 19:14. Both partitions were signed off by 20:21, both tops
built by 21:27 and signed off by 21:44, and the own scripts and hand-off
views followed until 22:03, 2 hours 50 minutes in all. The run's summary
lists 51 steps: 49 ended with exit status 0, and ``flat_timing`` and
``level_clock_skew_narrow`` with 2, so ``make`` itself failed, as it must
while an own script misses. The hand-off views (GDS, LEF, Liberty and SPEF
at three corners, netlist, SDC by mode and pin table) were written for all
four levels. Every level passed the installed command:

.. code-block:: text

   SIGNOFF PASS rme_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_part_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rme_top_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's folder, where
the command finds no locked limits to compare. Run on the working copy of
the same files, ``signoff run --only lock`` passes at all four levels.
``record`` wrote each level's figures to the clone's ``runs/signoff.csv``,
which is now the committed file. Its tops' rows replace those of T13 and
TN7 (base setup +10.3 ps against +7.9 ps, for example), and the
partitions' rows are unchanged.

The design is still not signed off, because two own scripts miss (below).

Repeatability
-------------

S3 rebuilt the scratch runs of the same flow exactly. Both partitions'
databases from placement to ``6_final.odb`` have the SHA-1 of S1's build,
and their timing views and LEF the same MD5 sums. Both tops' placements,
tree-step databases and router databases (``5_3_fillcell.odb``) have the
SHA-1 of run C3's, and the ECO's log agrees with C3E's line for line. Only
the global route databases differ in their hash, while their logs agree
but for run times. The tops' layouts are therefore those of C3, and their
pictures stand in that record (``runs/images/c3_rme_top_final_all.png``,
``..._final_congestion.png`` and ``..._final_worst_path.png`` for each top,
byte for byte the same as S3's).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rme_part``
     - ``rme_part_narrow``
     - ``rme_top``
     - ``rme_top_narrow``
   * - setup at SS, worst path
     - +13.2 ps
     - +21.5 ps
     - +10.3 ps, ``u_cfg.cmd_mask[80]`` to ``u_engine.hold_q[16]``
     - +2.6 ps, ``lk_field[56]`` to ``lk_field_q[56]``
   * - hold at FF, worst path
     - +12.7 ps
     - +6.0 ps
     - +3.0 ps, ``lk_field[3]`` to ``lk_field_q[3]``
     - +7.4 ps, ``u_engine.hold_q[54]`` to ``u_engine.acc_data[52]``
   * - port skew ``clk``, ``cfg_clk`` (sign-off)
     - 7.2 ps
     - 9.2 ps
     - 31.0 ps, 25.5 ps
     - 32.2 ps, 35.2 ps
   * - clock slew at TT
     - 35.2 ps
     - 39.2 ps
     - 35.2 ps
     - 37.9 ps
   * - IR drop (sign-off)
     - 0.61%
     - 0.52%
     - 1.96%
     - 1.97%
   * - power, ``test=workload``
     - 30.9 mW
     - 30.9 mW
     - 174.2 mW
     - 173.8 mW
   * - cell area
     - 2,431.9 um2
     - 2,428.7 um2
     - 2,274.8 um2
     - 2,134.4 um2
   * - global route overflow; detailed route violations
     - 0; 0
     - 0; 0
     - 0; 0 (7,874 after the first of five rounds)
     - 0; 0 (7,158 after the first of seven rounds)

The own scripts on both revisions:

.. list-table::
   :header-rows: 1

   * - Script
     - Base
     - Narrowed
   * - ``make level-skew``
     - pass: copies -10.1 to -11.6 ps at FF and +3.3 to +5.2 ps at SS,
       bridge +13.3 and -16.4 ps, port registers within 29.5 ps
     - **fails**: ``u_cfg.g_word[0].inject_word[17]`` +35.2 ps at SS;
       copies within 9.9 ps, bridge +9.6 and -9.0 ps
   * - ``make flat-timing``
     - **fails**: FF hold -6.4 ps on 31 ``lk_field`` inputs (func), -6.0
       ps on 28 (shift); SS setup +10.0 ps
     - pass: FF hold +0.9 ps, SS setup +3.5 ps
   * - ``make view-agreement`` (limit 8 ps)
     - pass, SS hold 5.40 ps, setup 2.41 ps
     - pass, SS hold 4.41 ps, setup 3.57 ps
   * - ``make ir-sum`` (3% per rail)
     - pass, 2.10% VDD, 2.46% VSS
     - pass, 2.01% VDD, 2.47% VSS
   * - ``make ir-estimate`` (top, at the requirements' macro powers)
     - 0.74% VDD, 0.81% VSS, estimate
     - 0.67% VDD, 0.84% VSS, estimate
   * - ``make vt-check`` (35%)
     - pass, partition 11.7%, top 13.8%
     - pass, partition 11.6%, top 10.0%
   * - ``make scan-shift``, ``scan-shift-top``, ``scan-paths``
     - pass
     - pass
   * - floorplan checks of both levels
     - pass
     - pass
   * - ``make compare-pins``
     - 269 west, north and south pins in place, 33 east pins in order
     -
   * - ``make four-state`` (shared RTL)
     - pass
     -

Each of the 18 ``-fault`` steps ended with exit status 0, that is, each
check failed on its damaged input as its twin requires. These are the
twins of beba812. Those that commit 6fd141d made stricter (exit status 1
and the line that names the damage) were run on the builds before S3, on
both revisions, and the floorplan and supply twins also run in CI.

.. code-block:: text

   flat_timing func FF hold wns -0.0064 ns tns -0.0894 ns failing 31 of 31748 partition 0.0127 top -0.0064 boundary 0.0261 FAIL
   flat_timing shift FF hold wns -0.0060 ns tns -0.0774 ns failing 28 of 18651 partition 0.0127 top -0.006 boundary 0.0261 FAIL
   level_clock_skew SS port registers 604 worst u_cfg.g_word[0].inject_word[17]$_DFF_P_ offset 0.0352 ns limit 0.0300 ns FAIL

Both misses are those that scratch run C3E had found, with the same
figures, and both stand in ``signoff/pending``. The ECO of commit
b1aad13, written while S3 ran, clears the narrowed level skew in scratch
run C4 from router databases identical to S3's and improves the base's
flat hold to -6.1 ps (``runs/c4-c5-scratch-eco.rst``). No ``make signoff``
of that commit has been run.
