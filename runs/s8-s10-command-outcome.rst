Runs C12 to C18 and S8 to S10: the tops after the command outcome mend
======================================================================

Commit d803575 changed the top's RTL (``rme_engine``, ``rme_cfg``,
``rme_top``). The engine now marks a software command that the core reset
abandons, and the slave takes done or aborted from that mark. The change
adds one flop and a few gates to the top, and the partitions' sources are
unchanged. Both tops of both revisions were therefore built again and signed
off by one ``make signoff`` from a clean checkout.

C12: the base top of d803575 on S6's partitions
-----------------------------------------------

Ahead of the clean run, the base top of d803575 was built from synthesis in
a scratch clone with S6's partitions and sign-off outputs linked in, and
signed off. It failed sign-off's routing check on one wire. The ``levels``
failure is the scratch clone's own, since S6's partition report predates the
new RTL.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 402 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: net6555 and obstruction: ... at 57.017 121.995 um
   SIGNOFF FAIL rme_top (not signed off): 27 passed; failed: routing, levels

The router's own count stood at one violation from round 6 to round 20.
Net ``net6555`` runs from the hold buffer ``hold6557`` in the spine down the
channel west of P0 on the M3 track at x = 56.997 um, 27 nm from the
partition's edge, and turns west on M2 at y = 121.995 um. The V2 there ends
its M2 at 57.011 um, 13 nm from the partition's M2 blockage, where the rule
asks for 18 nm. Every turn to M2 along that track is as close, and the
router kept the wire. The remaining figures of C12 passed: setup +6.7 ps at
SS, hold +8.0 ps at FF.

S8: ``make signoff`` of 3963065, stopped
----------------------------------------

S8 ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
3963065 (the RTL of d803575), from an empty build folder. It was stopped in
the tops' tree step once C12 had failed, since the base top that it was
building is C12's. Its partitions were not used further.

Fix and C13
-----------

Commit 76872d9 widens the blockages of the horizontal layers (M2, M4, M6) by
0.1 um at each partition's west and east sides while the detailed router
runs (``flow/scripts/top_drt_margin.tcl``), and removes the margins before
the route database is written. Run C13 repeated the route step with the
margins on C12's global route, and the rest of the top flow and sign-off
after it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.    (after round 7)
   PASS  routing      6 of 6 items passed, 382 s
   SIGNOFF FAIL rme_top (not signed off): 28 passed; failed: levels

Only the scratch clone's ``levels`` failure was left. Setup came to +5.5 ps at
SS and hold to +7.9 ps at FF.

S9: ``make signoff`` of 47c121b, stopped
----------------------------------------

S9 ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
47c121b, the flow with the router's margins, from an empty build folder.
Both partitions were built and signed off, as in S5 and S6:

.. code-block:: text

   signoff_rme_part: exit 0
   signoff_rme_part_narrow: exit 0

It was stopped in the tops' tree step once run C14 had shown that its
narrowed top would miss setup.

C14: the narrowed top of 47c121b on S6's narrowed partition
-----------------------------------------------------------

The narrowed top was built from synthesis in the scratch clone with the
router's margins and S6's narrowed partition. The router ended clean after
6 rounds, and sign-off failed on setup at SS:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 277 s
           fail setup/func/SS: -0.00856 ns (at least 0), u_events.dropped_q[1]$_SDFF_PN0_/QN to u_events.drop_count[31]$_SDFF_PN0_/D; 4 of 5874 endpoints miss, by 0.0216 ns in all

The path is the event drop counter's sum: 0.74 ns of SL cells from
``dropped_q[1]`` through two buffers, a chain of twelve OR gates and an XOR to
``drop_count[31]``. Its launch leaf (``clkbuf_leaf_84_clk_regs``) clocks the
register 48 ps after the mean at SS and its capture leaf
(``clkbuf_leaf_44_clk_regs``) 30 ps before it. The ECO's reading matched
sign-off's (-8.6 ps). Its setup step had already taken every cell on the
path to SL, and its capture leaf step took only the worst path's leaf. By
then that was another path at the same slack, whose leaf could not help, and
the step stopped.

Fix, C15 to C18
---------------

Commit 351473a lets the ECO's capture leaf step walk the leaves of every
register-to-register endpoint short of the setup margin, and the
single-fanout stages in front of each, and keep a slower flavour where the
worst setup slack rises and the leaf's hold stays above the margin. The ECO
was run again on the routed trial tops:

* C15 (the step tried for failing endpoints only, kept where total negative
  slack rose): the narrowed top's ECO reading went from -8.6 to +0.1 ps,
  with ``clkbuf_leaf_44_clk_regs`` taken from L to R.
* C16: the same on the base, -6.7 to +2.0 ps at the step.
* C17 (kept only where the summed shortfall under the 10 ps margin shrank):
  the narrowed top refused the swap, since the registers on leaf 44 then
  launch later and the shortfall grew from 61.6 to 143.8 ps while every path
  still met setup.
* C18, the step as committed: the narrowed top as in C15, the base with
  ``clkbuf_leaf_44_clk_regs`` and ``clkbuf_leaf_45_clk_regs`` to R. Both tops
  were then finished and signed off.

.. code-block:: text

   SIGNOFF FAIL rme_top (not signed off): 28 passed; failed: levels
   SIGNOFF FAIL rme_top_narrow (not signed off): 28 passed; failed: levels

Every check passed but ``levels``, the scratch clone's own failure, and
mutants and DRC among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - C12 base
     - C13 base
     - C14 narrowed
     - C18 base
     - C18 narrowed
   * - sign-off setup at SS
     - +6.7 ps
     - +5.5 ps
     - -8.6 ps
     - +16.4 ps
     - +0.1 ps
   * - sign-off hold at FF
     - +8.0 ps
     - +7.9 ps
     - not read
     - +8.5 ps
     - +7.9 ps
   * - router's violations
     - 1
     - 0
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 2,203.9
     - 2,203.9
     - not read
     - 2,203.9
     - 2,212.0
   * - power, ``test=workload``
     - 174.0 mW
     - 174.0 mW
     - not read
     - 174.0 mW
     - 174.1 mW

The narrowed top's +0.1 ps leaves no margin: the next stage that could
help is the drop counter's sum itself, which takes the whole cycle.

S10: ``make signoff`` of 351473a
--------------------------------

S10 ran ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
351473a, with both fixes, from an empty build folder, at the thread counts
of runs S3 to S9. It gave SIGNOFF PASS at all four levels, and all 51
recorded steps, own scripts and fault twins included, ended with exit
status 0. The hand-off target then wrote the views of each level and
revision.

.. code-block:: text

   SIGNOFF PASS rme_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_part_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rme_top_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PIN COMPARISON PASSED: 269 west, north and south pins in place, 33 east pins in order

The partitions came out as in S5, S6 and S9, and the tops as in C18: the
base's global route read the same slacks as C12's to the last digit, and its
ECO made the same 93 setup, 2 leaf, 17 port leaf and 11 level swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 base
     - S10 base
     - S7 narrowed
     - S10 narrowed
   * - sign-off setup at SS, hold at FF
     - +9.2 ps, +9.1 ps
     - +16.4 ps, +8.5 ps
     - +10.6 ps, +4.9 ps
     - +0.1 ps, +7.9 ps
   * - worst slew, data (limit 320 ps at SS)
     - 273.6 ps
     - 265.5 ps
     - 295.7 ps
     - 277.7 ps
   * - worst clock slew at TT (limit 60 ps)
     - 35.0 ps
     - 42.4 ps
     - 33.1 ps
     - 36.3 ps
   * - port skew at SS, ``clk`` and ``cfg_clk``
     - 24.4 ps, 24.3 ps
     - 24.3 ps, 21.3 ps
     - 24.8 ps, 20.9 ps
     - 25.2 ps, 24.5 ps
   * - ``make flat-timing``: FF hold, SS setup
     - +3.8 ps; +4.5 ps
     - +4.8 ps; +13.2 ps
     - +4.9 ps; +10.6 ps
     - +7.9 ps; +0.1 ps
   * - cell area (um2), power
     - 2,236.5, 174.2 mW
     - 2,203.9, 174.0 mW
     - 2,210, 174.0 mW
     - 2,212.0, 174.1 mW

.. code-block:: text

   flat_timing func FF hold wns 0.0048 ns tns 0.0000 ns failing 0 of 31752 partition 0.0127 top 0.0048 boundary 0.0519 PASS   (base)
   flat_timing func SS setup wns 0.0001 ns tns 0.0000 ns failing 0 of 31756 partition 0.0321 top 0.0001 boundary 0.0421 PASS   (narrowed)
   level_clock_skew SS port registers 604 worst u_events.ev_valid$_SDFF_PN0_ offset 0.0243 ns limit 0.0300 ns PASS   (base)
   ir_sum VSS partition 0.502 % top 1.958 % sum 2.460 % (at most 3.0) PASS   (base)

``runs/signoff.csv`` holds S10's figures of all four levels, from its
``--record``. The narrowed top's setup margin is the 0.1 ps that the ECO's
leaf step left on the drop counter: it passes sign-off, and it has nothing
to spare.

.. image:: images/s10_rme_top_final.png
   :alt: Routed base top of run S10

Noticed and left alone
----------------------

* The ECO log of both tops ends with a setup reading at SS of about -1.1 ns
  after its last step (-1134.8 ps on the base in S10), where every step
  before it and sign-off read the database as passing. The cause was not
  looked for.
