T4: top floorplan and clock tree rebuilt
========================================

``rme_top`` with the floorplan and clock changes that run T3 called for,
placed again (``make top-place``) and taken through the clock tree and
routing with ``make top-cts top-route`` on the views of the routed partition
of run P4. The placement reads the partition's placed views as before.

.. image:: images/t4_rme_top_3_place.png
   :width: 100%

Floorplan
---------

A channel of 10.15 um now separates the west column from P0, and the
die keeps its outline (409.05 x 163.62 um), so the slack east of P3 fell from
25.87 to 15.71 um. That alone did not clear the corner where the column
meets the spine. Global routing of the placed top, before any clock buffer:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Where
   * - encoder in the column's north-east corner, channel west of P0
     - 1,285 in 765 gcells
     - x 40 to 80 um, y 120 to 170 um, nearly all horizontal
   * - encoder over the western half of P0, in the spine
     - 13 in 10 gcells
     - two small spots in the spine

With the encoder in the corner, the whole 240-bit AND result turned from the
spine into the column there, beside the keys, the access bus and the
column's own traffic, in 22 um of spine with no horizontal layer over P0.
Fenced over P0, the encoder takes the AND chain where it ends, and only the
encoded rule turns the corner. Placement slack at SS with the flow's
constraints, which leave the scan controls free, was -47.5 ps.

Clock tree
----------

Run T3 showed the tree builder putting the partitions on a macro tree and
delaying the whole register tree by 175 ps to match them. The partitions'
clock pins now leave the net before the tree is built and get a trunk of
their own from a BUFx24 under the ``clk`` pin. The trunk's last buffers
are sized so that each pin sees the register tree's mean less the
partition's insertion delay from its view (157 to 229 ps at SS). One BUFx4
stage at the register tree's root then brought the partitions' flops within
1 to 13 ps of the top's mean.

The tree builder's own tree was unbalanced before any of our edits: leaves
from 232 to 452 ps at SS. Its branch point for the north-west quarter had
been legalized at the column's south end (32.8, 22.7 um), 120 um off its
branch, because the H-tree's points fall over the partitions. Moving each
register-tree buffer to the median of its driver and loads (17 moved) cut
the leaves' spread to 124.6 ps.

``cfg_clk`` gets three BUFx2 stages after its pin, which put its mean within
6 ps of the ``clk`` mean at SS. Each SRAM now gets a BUFx8 of its own beside
its clock pins, fed from the net above its nearest leaf. Hung on leaf
outputs, one pin a leaf, the far counter files had been clocked 60 to 80 ps
late, which failed the counters' read-and-add path by 50 ps.

Port registers whose leaf sits more than 8 ps from 10 ps ahead of the mean
are moved: a late leaf climbs its branch, an early one gets BUFx2 stages, and
registers on a branch buffer get a leaf of their own. A first version ran
once, after the repair. A climbing leaf loads the net above it and delays
its siblings there, which left ``lk_field_q[15]`` 83 ps after the mean (late
arrival, derated); the step now makes two passes.

After the tree, its repair and the port step, with the flow's constraints,
setup WNS was -73.9 ps (TNS -3,680 ps) and hold WNS -37.3 ps at the
flow's corners: the port step adds clock buffers after the repair, and the
route stage's repair was to take up what it moved. Clock figures:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - T3
     - T4
   * - ``clk`` mean insertion
     - 501.6 ps
     - 370.6 ps
   * - register spread
     - 189 ps
     - 169.8 ps (124.6 ps before the SRAM and port steps)
   * - ``cfg_clk`` against ``clk``
     - 188 ps early
     - 18.3 ps late
   * - worst port register against the mean (late arrival)
     - +126.5 ps
     - +16.4 ps
   * - partition flops against the ``clk`` mean
     - -61 to -24 ps
     - -12.2 to +1.7 ps

Two faults of our own scripts cost reruns of the tree, and are fixed in
them: a port path that ends on a clock gate moved the gate's whole branch;
and ``scan_en`` and ``test_mode`` got a multicycle into every register,
which, written into the placed stage's constraints, timed hold into the
``cfg_clk`` registers against the wrong edge (800 ps misses). The exception
now reaches only the partitions' scan pins, and the top was placed again
without it.

Routing
-------

Global routing of the clocked top did not converge. A probe on the clocked
database (five rounds) left an overflow of 204 in 120 gcells, all at x 90 to
100 um in the spine, on the east edge of the encoder's fence over the
western half of P0. The nets there are P0's bitmap outputs, the AND chain's
buffered nets, the access data and clock leaves, which all entered the fence
over its east edge. The flow's global route ran three rounds of 30
iterations, giving up a non-default rule on one clock net each time, and
was stopped after 25 minutes. No detailed route or GDS came out of this run.
The fence now spans the whole width of P0 (run T5).
