Runs C12 to C18, S8 and S9: the tops after the command outcome mend
===================================================================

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

.. image:: images/c18_rme_top_final.png
   :alt: Routed base top of trial run C18

What was not run
----------------

No ``make signoff`` of the present flow (351473a) ran to the end, so the
present RTL is not signed off, and ``signoff/pending`` holds the narrowed
top's setup miss of C14. The trial runs used S6's partitions, which S9 had
rebuilt and signed off from the same sources before it was stopped. The own
scripts (flat timing, level skew, scan shift, view agreement, IR sum and
estimate, SLVT share, floorplan checks, pin comparison) and the hand-off
views were not run on any of the trial tops. The four-state simulation and
its fault twin were run by hand on the present RTL and passed.
