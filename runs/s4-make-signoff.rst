S4: ``make signoff`` from a clean checkout with the ECO of b1aad13
===================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit ef1d351, whose flow is that of b1aad13 (the ECO's port step in ps
and the flat-aware input hold), with ``build/`` a link to an empty folder
and the thread counts of run S3. It started at 22:07. Both partitions were
signed off by 23:14 and both tops by 01:04. Every level passed the
installed command:

.. code-block:: text

   SIGNOFF PASS rme_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_part_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rme_top_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` wrote the figures to the clone's ``runs/signoff.csv``, which is
now the committed file. They differ from S3's only in the tops' power, in
the narrowed top's slacks (setup +2.5 ps, hold +7.4 ps at FF) and in
rounding. All 51 recorded steps had ended by 01:21: 50 with exit status 0,
and ``flat_timing`` (base) with 2. The hand-off step that follows was
stopped at 01:21 when the working session ended: it had written the base
partition's views and the base top's LEF and SS and TT Liberty, and was
not run again. S3's hand-off step was complete.

Repeatability
-------------

The partitions' views and LEF have the MD5 sums of S3's, and their sign-off
figures are the same. The narrowed partition's databases differ from S3's
in their hash from global route on, while the router's logs agree but for
run times. Both tops' tree-step and router databases (``4_cts.odb``,
``5_3_fillcell.odb``) have the SHA-1 of S3's and C3's. Each top's ECO log
agrees line for line with that of scratch run C4, which ran the ECO at
3 threads where S4 gives it 8 and 6. So C4's figures are those of a clean
run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rme_top``
     - ``rme_top_narrow``
   * - sign-off setup at SS, hold at FF
     - +10.3 ps, +3.0 ps
     - +2.5 ps, +7.4 ps
   * - sign-off port skew ``clk``, ``cfg_clk``
     - 27.9 ps, 25.5 ps
     - 29.4 ps, 28.8 ps
   * - clock slew at TT, IR drop, power
     - 35.2 ps, 1.96%, 174.2 mW
     - 37.9 ps, 1.97%, 173.8 mW
   * - ``make level-skew``
     - pass: worst port register ``u_action.res_rule[0]`` -27.9 ps at SS
     - pass: worst port register ``u_events.ev_data[17]`` +29.4 ps at
       SS, ``inject_word[17]`` +17.1 ps at FF
   * - ``make flat-timing``
     - **fails**: FF hold -6.1 ps on 19 ``lk_field`` inputs (func), -5.5
       ps on 17 (shift)
     - pass: FF hold +0.9 ps, SS setup +3.1 ps
   * - scan shift and paths, IR sum, SLVT share, floorplan, view
       agreement, four-state, every ``-fault`` twin
     - pass (IR sum 2.10% VDD, 2.46% VSS; SLVT top 13.8%)
     - pass

.. code-block:: text

   level_clock_skew SS port registers 604 worst u_events.ev_data[17]$_DFFE_PP_ offset 0.0294 ns limit 0.0300 ns PASS   (narrowed)
   flat_timing func FF hold wns -0.0061 ns tns -0.0568 ns failing 19 of 31748 partition 0.0127 top -0.0061 boundary 0.0261 FAIL   (base)

The narrowed top's level skew, which failed in S3, passes from a clean
checkout. Its row leaves ``signoff/pending``. Base flat timing stays
there with -6.1 ps. The design is therefore still not signed off, because
that own script misses.
