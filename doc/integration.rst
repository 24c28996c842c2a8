Agama-RME integration notes
===========================

Agama-RME is delivered as one hard block, ``rme_top``, built in ASAP7 for a
1.2 GHz core clock. It holds the search partition ``rme_part``, hardened once
and placed four times in orientation R0 in a row along the south edge, under
a spine along the north edge and beside a column along the west edge. The
chip instantiates only ``rme_top``, whose GDS already contains the
partitions' layout.

The block comes in two revisions. The base revision is the outline frozen
with the RTL. In the narrowed revision the east neighbour gets a strip along
the east edge as wide as 7% of the base die, and the height stays. Every
west, north and south pin keeps exactly the base's layer, location and size,
and the east pins keep their order on the new east edge. Both revisions
share the RTL, the ports, the constraints and the scripts, and the narrowed
one is built with ``REVISION=narrow``. Where this page names no revision,
what it says holds for both.

Every level of both revisions is signed off, by one ``make signoff`` of
commit 351473a from an empty build folder (run S10). Figures on this page
that name runs S6 and S7 were taken on the RTL before commit d803575, which
changed the top's command outcome logic by one register and a few gates;
S10's own figures are in its run record and the README.

Outline
-------

The core lies 1.08 um inside each edge of the die at both levels. The
narrowed top's die is the base width less the strip (0.07 x 409.05 um =
28.63 um), rounded down to the 0.054 um site grid.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Die (um)
     - Core (um)
     - Source
   * - ``rme_top``, base
     - 409.05 x 163.62 (66,929 um2)
     - 406.89 x 161.46
     - run T4, specification (Floorplan)
   * - ``rme_top``, narrowed
     - 380.376 x 163.62 (62,237 um2)
     - 378.216 x 161.46
     - specification (Narrowed revision), run PN1
   * - ``rme_part``, base
     - 76.032 x 139.32
     - 73.872 x 137.16
     - run P1, routed in run P5
   * - ``rme_part``, narrowed
     - 72.036 x 139.32
     - 69.876 x 137.16
     - run PN1

Both revisions keep the west column (45.79 um), the spine (22.14 um) and the
channel of 10.15 um between the column and P0 (run T4). In the narrowed top
the partition pitch goes from 86.40 to 82.08 um, the channels between the
partitions from 10.37 to 10.04 um, and the core left east of P3 from
15.71 um to about 4.1 um (runs T4 and PN1).

Signals are routed on M2 to M7, and M8 and M9 carry only power. Over the
partitions the top routes on M7 alone. The abstract LEF blocks every layer
that the block uses over its whole outline, so the chip must not route
across the block.

Pins
----

The pins of ``rme_top`` are listed below, grouped by bus, from the RTL and
the floorplan script. Pins on the west and east edges are on M4, and pins on
the north and south edges on M5. Apart from the two clocks, the pin placer
chooses each position inside the region that the floorplan gives its group.
The regions count from the die's south-west corner and are the same in both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 7 6 36 15

   * - Ports
     - Width
     - Dir
     - Edge
     - Layer
     - Placement
     - Clock
   * - ``clk``
     - 1
     - in
     - north
     - M5
     - fixed at x = 204.54 um, 0.024 x 0.36 um
     -
   * - ``cfg_clk``
     - 1
     - in
     - north
     - M5
     - fixed 1.92 um west of ``clk`` (x = 202.62 um), same size
     -
   * - ``rst_n``, ``cfg_rst_n``
     - 1, 1
     - in
     - north
     - M5
     - with the AXI pins
     - asynchronous
   * - ``lk_valid``, ``lk_field``, ``lk_length``
     - 1, 64, 14
     - in
     - west
     - M4
     - y = 115.6 to 161.5 um, north of the action SRAM, order left to the
       placer
     - ``clk``
   * - ``res_valid``, ``res_rule``, ``res_action``, ``res_fallback``
     - 1, 8, 27, 1
     - out
     - west
     - M4
     - y = 62.6 to 114.6 um, beside the action SRAM, order left to the
       placer
     - ``clk``
   * - ``s_axi_awaddr``, ``awvalid``, ``wdata``, ``wstrb``, ``wvalid``,
       ``bready``, ``araddr``, ``arvalid``, ``rready``
     - 16, 1, 32, 4, 1, 1, 16, 1, 1
     - in
     - north
     - M5
     - x = 2.08 to 33.75 um, over the AXI slave, order left to the placer
     - ``cfg_clk``
   * - ``s_axi_awready``, ``wready``, ``bresp``, ``bvalid``, ``arready``,
       ``rdata``, ``rresp``, ``rvalid``, and ``irq``
     - 1, 1, 2, 1, 1, 32, 2, 1, 1
     - out
     - north
     - M5
     - as the AXI inputs
     - ``cfg_clk``
   * - ``ev_valid``, ``ev_data``
     - 1, 32
     - out
     - east
     - M4
     - y = 142.4 to 161.5 um, along the spine, one group in bit order
       (``ev_valid``, then ``ev_data[0]`` to ``ev_data[31]``)
     - ``clk``
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - south
     - M5
     - x = 2.08 to 45.87 um, under the west column
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - south
     - M5
     - as ``scan_en``
     - bits 14:0 ``clk``, bit 15 ``cfg_clk``

That makes 116 west, 119 north, 33 east and 34 south pins, 302 in all. Every
west, north and south pin lies in the western 90% of its edge, which is why
the narrowed die can keep them. The narrowed floorplan does not place these
269 pins again. It reads them from a table written from the base's placed
database and puts each one at the same layer, location and size. Each east
pin keeps its height and size and moves onto the new east edge at
x = 380.376 um, so the order holds. The clock pins are therefore 14.3 um east
of the narrowed die's middle.

The exact placement of each revision is written by ``make handoff`` as a
table (pin, edge, layer, centre x and y, width and height in um), into
``build/handoff/base/rme_top/rme_top_pins.tsv`` and
``build/handoff/narrow/rme_top/rme_top_pins.tsv``, and likewise
``rme_part_pins.tsv`` for the partitions. ``make compare-pins`` reads both
routed tops and fails if a west, north or south pin differs from the base in
layer, location or size, or if an east pin leaves the new east edge or the
base's order. So far it has been run only on the base against itself and its
own DEF, where it passed, and on copies with one pin moved, where it failed
as it should (run PN1). The comparison of the two revisions waits for the
narrowed top's routed database.

The 358 signal pins of ``rme_part`` are all on its north edge, facing the
spine, from west to east in a fixed order (``clk`` and ``rst_n`` first, then
the slot inputs, the bitmap and status outputs, and the scan pins last). They
are spread evenly over the western 90% of the edge, alternately on M3 and M5
and clear of the M5 straps. The narrowed partition has the same pins in the
same order over its narrower edge (run PN1).

Port budgets
------------

The port budgets are the specification's and are the same in both
revisions. Each one is the delay outside the block, counted from the mean
clock arrival at the block's registers rather than from the clock pin. The
constraints do this with ``at_mean_arrival``, which names the register
nearest the mean arrival of the clock at every corner as the reference pin
of each delay. For an input, the chip's data must therefore reach the pin at
most 540 ps (for example) after the edge that clocks the block's registers,
and the block keeps the rest of the period. For the lookup link that leaves
about 268 ps inside the block after the 25 ps setup uncertainty. A minimum
delay of 0 means that the chip's data must not change before that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max, min delay outside, ``func``
     - In ``shift``
   * - ``lk_*`` (inputs)
     - ``clk``
     - 540 ps, 0
     - the same delays against the 10 ns clocks
   * - ``res_*`` (outputs)
     - ``clk``
     - 540 ps, 0
     - as ``func``
   * - ``s_axi_*`` inputs and outputs, ``irq``
     - ``cfg_clk``
     - 830 ps, 0
     - as ``func``
   * - ``ev_*`` (outputs)
     - ``clk``
     - 330 ps, 0
     - as ``func``
   * - ``scan_in``, ``scan_out``, bits 14:0
     - ``clk``
     - 30% of the period (250 ps), 0
     - 60% of the period (6 ns), 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 30% of the period (500 ps), 0
     - 60% of the period (6 ns), 0
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0
     - held at 1
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asynchronous, see below
     - reach no register

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded
with 5 fF. The clocks carry 25 ps of setup and 8 ps of hold uncertainty.
Cell and net delays are derated by 5% early and late, and the macros by 10%.
The reset pins are asserted asynchronously and released through two-stage
synchronizers, so the chip need not time them to either clock. Inside the
block, the path from a reset pin to its synchronizer's clear pins is held to
one core cycle (833.333 ps), with no hold check.

Clocks
------

``clk`` (833.333 ps) and ``cfg_clk`` (1666.667 ps) come from the chip's clock
unit, which divides ``clk`` by two to make ``cfg_clk``. Every rising edge of
``cfg_clk`` must be aligned with a rising edge of ``clk``. Both clocks start
at zero in the constraints, and paths between them are timed as synchronous
paths, so no signal has a synchronizer between the domains. In ``shift``,
both pins get the tester's 10 ns clocks.

The two pins are 1.92 um apart near the middle of the base's north edge, at
the same place in both revisions. Inside the block, a BUFx24 under the
``clk`` pin drives the top's register tree, a trunk to the four partition
clock pins and a trunk to the top's SRAMs, which are clocked 50 ps ahead of
the register mean. ``cfg_clk`` has a small tree over the AXI slave whose
bridge registers are balanced to those of ``clk``. The chip must therefore
deliver both pins with the same latency. It should also clock its own
registers at the link together with the block's registers, which means
delivering ``clk`` to the pin earlier than to its own flops by the block's
insertion delay. The budgets above then hold as stated.

The committed run records give only these insertion figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Value
     - Run
   * - ``rme_part`` clock pin to its registers, from its views
     - SS / TT / FF
     - 168 to 236 / 125 to 175 / 100 to 142 ps
     - P5
   * - ``rme_top`` ``clk`` pin to the mean of the top's registers, after the
       clock tree with placement parasitics
     - SS
     - 357 ps
     - T6
   * - ``rme_top`` ``clk`` pin to the SRAM clock pins, same stage
     - SS
     - 287 to 309 ps
     - T6
   * - ``cfg_clk`` bridge registers against those of ``clk``, routed
     - SS, FF
     - +16.6 ps, -10.1 ps (limit 30); narrowed +15.8 ps, -3.3 ps
     - S10, level skew; balanced again after global routing

The routed insertion delay of each clock pin at each corner is given by the
hand-off Liberty of each revision, and the step that writes each view also
reports both clocks' latency at its corner. Routed and extracted, the base
top of run S7 clocks its ``clk`` registers at a mean of 424.2 ps at SS and
268.8 ps at FF and its ``cfg_clk`` registers at 435.6 and 251.4 ps (sign-off's
clock arrival figures), and its SRAMs 37.2 and 12.5 ps ahead of the ``clk``
mean (``make level-skew``). The narrowed top of run S7 clocks them at 388.8
and 240.8 ps, 424.3 and 245.9 ps, and 58.8 and 25.4 ps ahead.
The narrowed partition's record (PN1) does not state its insertion delay.

Scan
----

The block has 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
11 run through the partitions, three per copy, and chain 3p + j is chain j of
partition copy p. The top wires them in its RTL, and each partition stitches
its own three chains in its layout. Chains 12 to 14 hold the top's ``clk``
flops and chain 15 its ``cfg_clk`` flops, stitched by location after
placement. Each chain holds the flops of one clock, so there are no lockup
latches, and no chain ends on a reset synchronizer. The split is the same in
both revisions.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Run
   * - 0 to 11, per partition copy
     - ``clk``
     - 1,027, 1,027 and 1,028
     - T11 and TN5, routed
   * - 12, 13, 14
     - ``clk``
     - 652 each
     - T11 and TN5, routed
   * - 15
     - ``cfg_clk``
     - 593
     - T11 and TN5, routed

The lengths are those that ``make scan-shift-top`` shifted through on the
routed tops of both revisions. The top's ``clk`` chains grew from 628 flops
(T2) with the event offer registers.

In ``shift``, ``scan_en`` and ``test_mode`` are both held high and both
clocks run at 10 ns from the tester. ``test_mode`` opens every clock gate and
holds both reset synchronizers released, so the reset pins reach no register.
Neither control is registered inside the block, and both may change only
between shift and capture, with the clocks stopped. The chain ports get
60% of the period of their chain's clock. In ``func`` both controls are held
low, the chain ports get 30% of the period, and the paths through the
partitions' chain pins get two core cycles. A scan shift simulation through
all 16 chains of the routed top passed in run T5 and through the three
chains of the narrowed partition in run PN1. It was not run on T6.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide and running north to
south over the whole die. The straps of each net repeat every 5.4 um, and
VDD and VSS alternate 2.7 um apart. M8 has straps of the same size, M7 joins
the partitions' M6 supply pins to the top's grid, and the partitions use M1
to M6. The narrowed revision keeps the base's grid counted from the die's
origin, so its M9 straps over the kept area lie exactly where they were.

The drop analysis feeds the block at a model of the chip's power bumps. They
stand on a 40 um grid from the die's south-west corner, in a checkerboard of
VDD and VSS, and each bump is a 16 um pad that feeds the M9 straps of its net
passing under it along the pad's whole width. Each such strap gets a feed
point at the middle of every 4 um of that width. ``make top-bumps`` generates
the feed points from the top's floorplan database into
``signoff/rme_top.bumps.toml`` and, with ``REVISION=narrow``, into
``signoff/rme_top_narrow.bumps.toml``. The narrowed model keeps the feed
points over the kept area and drops those on the straps in the strip, which
leaves 224 on each net against 232 on VDD and 240 on VSS in the base. With
one point a strap at the bump's centre, run T7 dropped 2.46% on VSS at the
counter files in the column's south-west corner, 40 um from the nearest VSS
bump. Fed along the pad, the same layout drops 1.96% (``signoff run --only
ir`` on run T7's database). If the chip's bump map differs from this model, the drop figures
below do not apply.

The static drop of 3% per rail is shared between the levels, 1.0% inside
the partition and 2.0% in the top, and ``make ir-sum`` adds both levels' drops
per rail. The 3% covers the block from the bumps to its cells, so the chip's
own grid and package must keep their drop apart. The top's analysis loads
each partition copy with the partition run's own measured power.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - VDD
     - VSS
     - Limit
     - Run
   * - ``rme_part``, base
     - 0.61%
     - 0.50%
     - 1.0%
     - P5
   * - ``rme_part``, narrowed
     - 0.52%
     - 0.50%
     - 1.0%
     - PN1
   * - ``rme_top``, base
     - 1.49%
     - 1.96%
     - 2.0%
     - S10
   * - both levels, base
     - 2.09%
     - 2.46%
     - 3.0%
     - IR sum on S10
   * - ``rme_top``, narrowed
     - 1.49%
     - 1.97%
     - 2.0%
     - S10
   * - both levels, narrowed
     - 2.01%
     - 2.47%
     - 3.0%
     - IR sum on S10

At the requirements' macro powers, ``make ir-estimate`` puts the top's drop
at 0.74% VDD and 0.77% VSS in the base and 0.69% VDD and 0.76% VSS in the
narrowed top (run S10). Its calibration at sign-off's powers reads within 7%
of sign-off (1.38% and 2.00% against 1.49% and 1.96% on the base). These are
estimates, beside the signed-off figures above.

Every figure in this table rests on the SRAM powers below and is an
estimate. The top's worst drop lies at the counter files in the column's
south-west corner, 40 um from the nearest VSS bump, in both revisions.

SRAM power
~~~~~~~~~~

The specification gives each 256x128 SRAM 4 mW, each two-port macro 3 mW
and the 256x34 SRAM 2 mW. The locked limits add those figures to the power
that each macro's Liberty gives on the workload, so sign-off's power run
gives each 256x128 SRAM about 7.4 mW (3.37 mW from Liberty), each
two-port register file about 9.6 mW (6.59 to 6.60 mW from Liberty) and the
action SRAM about 5.4 mW (``power/instances.tsv`` of runs P5 and T7). The
signed-off drop figures are computed with these higher powers, and the top
sees the partitions' through each copy's load. The drop at the
specification's powers is the estimate of ``make ir-estimate`` given above.

Estimates and the partition abstract
------------------------------------

All four macro kinds (``fakeram_256x128``, ``fakeregfile_64x64``,
``fakeram7_256x34`` and ``fakeregfile_128x64``) have typical-only Liberty
views. The slow and fast corners use the same typical view, derated by 10%.
Every slack at SS or FF on a path into or out of a macro, every macro power
and every drop figure in this page therefore rests on those views and is an
estimate.

The top sees each partition copy only through the partition's abstract, a
LEF and a Liberty view at SS, TT and FF written from the routed partition
and its extracted parasitics, each corner in a session of its own. With both
corners loaded, the fast view would take the slow clock-to-output and hide
hold misses. The views' input checks are tabulated by input slew, and their
inputs carry the kit's 320 ps slew limit. Flat checks cover the gap between
the views and the partition's own netlist. Every arc from ``clk`` and every
input check of the views is tabled by the slew at the partition's ``clk``
pin as well, at 6, 12, 24, 48 and 96 ps; the clock tree path stays a scalar
at 12 ps. Views written at 12 ps alone read hold at SS up to 15.0 ps better
than flat timing at P0 and P1 of run T8, whose BUFx2 last buffers drive the
pin more slowly; with the tabled views, ``make view-agreement`` on T8's
sign-off outputs read 4.67 ps for hold and 3.77 ps for setup at SS, and
2.91 ps and 2.62 ps at FF (limit 8 ps). Flat timing of T8 passes every
partition and boundary path and fails only on the top's own paths. On the
tops of run S10, ``make view-agreement`` reads the views optimistic by at
most 4.53 ps for hold and 3.68 ps for setup at SS on the base, and 5.29 ps
and 2.18 ps on the narrowed top. Flat timing passes whole on both, with the
top's own paths the nearest: hold at FF +4.8 ps on the base, and setup at
SS +0.1 ps on the narrowed top's drop counter. Each revision uses its
own partition's views, base from P5 and narrowed from PN1, and they are not
interchangeable.

For the chip owner this means the following:

* The top's hand-off Liberty is built the same way, one corner a session on
  the partitions' views of that corner, so each corner's view must be used
  only at its own corner, the fast one for hold.
* The views are written from constraints without port drivers, uncertainty
  or port budgets, so the chip adds its own.
* The views leave ``scan_en`` and ``test_mode`` free to keep the scan arcs,
  and the chip sets both by case analysis in each mode.
* The top's timing figures rest on the partition views. ``make
  flat-timing`` and ``make view-agreement`` check them against the flat
  netlists and parasitics of both levels.

Hand-off views
--------------

``make handoff`` builds the views of both levels for each revision, the base
into ``build/handoff/base/`` and the narrowed one into
``build/handoff/narrow/``, each with the folders ``rme_part`` and ``rme_top``.
Every file is made by committed scripts from that revision's routed
databases and sign-off runs, and none of them is committed. ``make signoff``
rebuilds everything from a clean checkout and ends with this step. It has
not yet been run from a clean checkout, and the narrowed revision's views
cannot be built until its top is routed.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``rme_top`` (and likewise ``rme_part``)
     - Made from
   * - GDS
     - ``rme_top.gds``, the top's with the partitions' layout merged in
     - the final stage
   * - abstract LEF
     - ``rme_top.lef``
     - the routed database, in the slow session
   * - Liberty at SS, TT and FF
     - ``rme_top_slow.lib``, ``rme_top_typ.lib``, ``rme_top_fast.lib``
     - the routed database and its parasitics, one corner a session
   * - netlist
     - ``rme_top.v``
     - the final database, after any ECO on it
   * - SPEF at each corner
     - ``rme_top_SS.spef``, ``rme_top_TT.spef``, ``rme_top_FF.spef``
     - the sign-off run's extraction
   * - SDC by mode
     - ``rme_top_func.sdc``, ``rme_top_shift.sdc``
     - the mode's constraints as the routed database reads them, with
       propagated clocks and the reference registers resolved
   * - pin placement
     - ``rme_top_pins.tsv``
     - the routed database
