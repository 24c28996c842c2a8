Agama-RME integration notes
===========================

Agama-RME is delivered as one hard block, ``rme_top``, with the search
partition ``rme_part`` placed four times inside it. The chip sees only
``rme_top``. This page gives what the chip's floorplan, clock, power and
timing owners need, and how the hand-off views are built.

Outline and pins
----------------

The die is 409.05 um by 163.62 um (2.50 to 1), with the core 1.08 um inside
each edge. The lookup link and its results use the west edge, the AXI4-Lite
slave, the interrupt and both clocks the north edge, the event stream the
east edge in bit order, and the scan ports the south edge. West, north and
south pins sit in the western 90% of their edges, so that the narrowed
revision can keep them exactly where they are. The narrowed revision keeps
the order of the east pins on its new east edge.

Signal routing uses M1 to M7. M8 and M9 carry power only, and over the
partitions the block uses only M7 for signals.

Clocks
------

``clk`` and ``cfg_clk`` come from the chip's clock unit, ``cfg_clk`` divided
from ``clk`` by two with every rising edge aligned to one of ``clk``. Both
enter on M5 near the middle of the north edge and are timed as synchronous
clocks. The block's own trees balance ``cfg_clk`` to ``clk`` inside the
block, so the chip delivers the two pins with the same latency. The hand-off
Liberty view gives each clock's insertion delay at each corner.

Power
-----

The block's supply pins are the M9 straps, 1.6 um wide at a pitch of
10.8 um, VDD and VSS alternating. The chip's power bumps are modelled on a
40 um grid from the die's south-west corner, in a checkerboard of VDD and
VSS, each bump a 16 um pad that feeds the M9 straps of its net passing
under it. The feed points that the drop analysis uses are generated from the
database by ``scripts/bump_sources.tcl`` into ``signoff/rme_top.bumps.toml``.
The static drop of 3% per rail is shared, 1.0% inside the partition and 2.0%
in the top, so the chip's own grid has to keep its drop to the bumps apart.

Timing budgets
--------------

The port budgets are the specification's, counted from the mean clock
arrival at the block's registers: 540 ps on the lookup link and its results,
830 ps of the ``cfg_clk`` period on the AXI4-Lite slave and the interrupt,
and 330 ps on the event stream. Each port is driven by a BUFx2 and loaded
with 5 fF in the block's analysis. Constraints are given for two modes,
``func`` and ``shift`` (scan shift at 10 ns, ``scan_en`` and ``test_mode``
high).

Hand-off views
--------------

``make handoff`` writes, for both levels, into ``build/handoff``: the GDS,
the abstract LEF, Liberty at the slow, typical and fast corners (each written
in a session of its own, from constraints without port drivers), the
netlist, the extracted SPEF at the three corners and the constraints of both
modes as the routed database reads them. ``make signoff`` rebuilds both
levels from a clean checkout and includes this step.
