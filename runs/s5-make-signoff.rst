S5: ``make signoff`` from a clean checkout with the ECO's input pass
====================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit f83ddff, whose flow differs from S4's only in the post-route ECO
(the input pass of runs C7 to C11), with ``build/`` a link to an empty
folder and the thread counts of runs S3 and S4. It started at 03:42. Both
partitions and both tops were built and signed off, and every level passed
the installed command:

.. code-block:: text

   SIGNOFF PASS rme_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_part_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rme_top_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` wrote the figures to the clone's ``runs/signoff.csv``, which is
now the committed file.

They differ from S4's only in the base top's hold slack (+6.0 ps) and in
the last digits of its setup slack and power. All 51 recorded steps ended
with exit status 0, the fault twins included. The hand-off step then
wrote the twelve views of each level and revision (GDS, LEF, netlist,
Liberty and SPEF at three corners, SDC of both modes and the pin table),
and ``make signoff`` ended with exit status 0 at 07:04.

Repeatability
-------------

The base top's router database (``5_3_fillcell.odb``) has the SHA-1 of
S4's, and its ECO log agrees line for line with that of scratch run C11.
The narrowed top's ECO log is S4's with the input pass's lines added, and
that pass made no swap there. So C11's figures are those of this run's
base top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rme_top``
     - ``rme_top_narrow``
   * - sign-off setup at SS, hold at FF
     - +10.3 ps, +6.0 ps (S4: +10.3 ps, +3.0 ps)
     - +2.5 ps, +7.4 ps
   * - power
     - 174.2 mW
     - 173.8 mW
   * - ``make flat-timing``
     - pass: FF hold +0.3 ps (func, ``lk_field[12]``) and +0.6 ps
       (shift), SS setup +5.4 ps
     - pass: FF hold +0.9 ps, SS setup +3.1 ps
   * - ``make level-skew``
     - pass: worst port register ``u_action.res_rule[0]`` -28.0 ps at SS
     - pass: worst port register ``u_events.ev_data[17]`` +29.4 ps at SS

.. code-block:: text

   flat_timing func FF hold wns 0.0003 ns tns 0.0000 ns failing 0 of 31748 partition 0.0127 top 0.0003 boundary 0.0261 PASS   (base)
   flat_timing shift FF hold wns 0.0006 ns tns 0.0000 ns failing 0 of 18651 partition 0.0127 top 0.0006 boundary 0.0261 PASS   (base)
   flat_timing func SS setup wns 0.0054 ns tns 0.0000 ns failing 0 of 31752 partition 0.0132 top 0.0054 boundary 0.074 PASS   (base)
   level_clock_skew SS port registers 604 worst u_events.ev_data[17]$_DFFE_PP_ offset 0.0294 ns limit 0.0300 ns PASS   (narrowed)

With every level signed off and every own script passing in one run, the
last row of ``signoff/pending`` is removed.

The ECO's input pass made 127 flavour swaps on the base top's input
paths: slower data cells, then the capture register in R or SL. Flat
setup at SS on those paths fell from 10.0 ps to 5.4 ps. Hold at FF is
met by 0.3 ps on ``lk_field[12]``, which leaves no margin to speak of.
Every ``lk_field`` data cell on the worst paths is already in R, so a
later change that moves the west leaves' clock or the flat reference
can undo it.
