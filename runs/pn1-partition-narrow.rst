PN1: narrowed partition, 72.04 um wide, routed and judged whole
===============================================================

``rme_part`` of the narrowed revision, built from synthesis to GDS with
``make part-final part-abstract REVISION=narrow NUM_CORES=4`` in its own
folder (``build/rme_part_narrow``) and judged whole with ``signoff run
signoff/rme_part_narrow.toml``. RTL, bench, constraints, pin order, core
height and macro placement are those of run P5. Only the core width is
fixed, in place of the width that P5 took from its 51% target, and the
flow repairs to a setup margin of 25 ps in place of 10 ps.

.. image:: images/pn1_rme_part_6_final.png
   :width: 30%

Outline
-------

The narrowed top gives its east neighbour 7% of the base die width
(0.07 x 409.05 um = 28.63 um) and keeps its column, its 10 um channels and
its margins. The partition width follows from the top's die arithmetic, in
which the partition pitch is the partition width plus the channel, rounded
up to 0.432 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - top die, at most 409.05 - 28.63, down to the 0.054 um site grid
     - 380.376
   * - top core, less 2 x 1.08 margin
     - 378.216
   * - west column and first channel (45.792 + 10)
     - 55.792
   * - left for three pitches, one partition and the east end
     - 322.424
   * - partition die, 2 x 1.08 + 647 x 0.108
     - 72.036
   * - pitch, 82.036 rounded up to 190 x 0.432
     - 82.080
   * - three pitches and one partition
     - 318.276
   * - east end of the top's core
     - 4.148

The next partition width on the 0.108 um grid (72.144 um) moves the pitch
up to 82.512 um and leaves an east end of 2.74 um, so 72.036 um is the widest
die that keeps a few microns there. The channels come out at 10.04 um. The
synthesized area with the scan flops counted (2,122.2 um2 of cells and
3,043.0 um2 of macros) fills 53.9% of the 69.876 x 137.16 um core, under the
56% allowed. The outline step logs::

    Core 69.876 x 137.160 um for 2122.2 um2 of cells and 3043.0 um2 of macros at 53.9%

Note that the narrowed top itself must give ``TOP_EAST_SLACK`` at most
4.148 um and drop the 2.5 to 1 aspect, which alone would set its die back to
409.05 um.

Placement and clock tree
------------------------

The placed check passed at 54.7% utilization with all 358 pins on the north
edge, and global placement ended with about the same routability figure as
P5 (final weighted congestion 1.150 against 1.157).

The first pass through the clock tree and global routing kept P5's setup
margin of 10 ps. The flow saw +11.4 ps after the global route's repair, but
the sign-off constraints at SS alone gave -6.8 ps on 29 endpoints::

    31 failing setup endpoints
          -6.8 ps    29  acc_data -> data_c
    ...
         1    1.0   38.8  109.5  920.4 v hold2094/Y (HB4xp67_ASAP7_75t_R)
         1    1.4   13.5   32.2  952.6 v input85/Y (BUFx2_ASAP7_75t_L)
         1    1.0   39.0  109.8 1062.4 v hold2095/Y (HB4xp67_ASAP7_75t_R)

The hold repair after the tree had put two delay cells on 52 of the 94 key and
access inputs (P5 has one on each), and at FF those paths kept 67 ps of hold
slack in the sign-off view. The flow times both corners in one session, in
which ``at_mean_arrival`` picks ``data_c[543]`` as the reference, with a late
arrival of 288.2 ps at SS. Sign-off's SS session picks ``index_c[39]`` at
298.7 ps, and the launch of every input moves by about that difference (13.6
ps on the path above, 806.4 ps against 792.8 ps). The narrowed revision
therefore repairs to a setup margin of 25 ps, the 10 ps of P5 plus that
difference. The second pass left one delay cell on 92 of the inputs and two on
the other two. The worst SS path at global routing was then ``rst_n`` to the
low SRAM's write enable (+3.0 ps), through the buffer that the macro hold hook
puts there.

Routing
-------

Global routing had no overflow at 21.0% of the resources (P5 19.9%).
Detailed routing went from 4,369 violations to 0 in seven rounds, the same
number as P5, and took 84 minutes on four threads::

    [INFO DRT-0199]   Number of violations = 4369.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:14:34, elapsed time = 01:23:40, memory = 6727.85 (MB), peak = 7788.55 (MB)

Each corner in its own session, with the sign-off constraints of ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - placement, ideal clocks
     - +42.3
     - +11.6
     - +142.6
     - -4.3
   * - after the clock tree and repair
     - +3.8
     - +14.9
     - +126.5
     - +1.7
   * - global route
     - +3.0
     - +30.8
     - +109.6
     - +14.5
   * - final, extracted
     - +15.5
     - +29.0
     - +114.5
     - +12.7

The views for the top (``make part-abstract REVISION=narrow``) give a LEF of
72.036 x 139.32 um with the same 358 signal pins on the north edge, spread
over the western 90% of the narrower edge.

Sign-off
--------

Sign-off's figures against P5's:

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - PN1
   * - die area
     - 10,592.8 um2
     - 10,036.1 um2
   * - static drop, VDD
     - 0.61%, at the register file's clock buffers
     - 0.52%, at the register file
   * - static drop, VSS
     - 0.50%, at the register file
     - 0.50%, at the register file
   * - worst clock slew at TT
     - 35.2 ps, none over
     - 39.2 ps, none over
   * - setup slack, func, SS / TT / FF
     - +13.2 / +86.9 / +116.9 ps
     - +21.5 / +87.7 / +123.8 ps
   * - hold slack, func, SS / TT / FF
     - +25.8 / +17.5 / +12.7 ps
     - +29.0 / +19.5 / +6.0 ps
   * - power on the workload
     - 30.89 mW
     - 30.87 mW
   * - placed cells, utilization of the final database
     - 15,732, 54.5%
     - 15,742, 57.6%

The worst SS setup path is now an input, ``acc_data[63]`` to ``data_c[63]``.
The worst FF hold path is ``rst_n`` to the high SRAM's write enable, which the
macro hold hook buffered at global routing (hold -5.1 ps, setup 54.7 ps in the
flow's view) and which ends at +6.0 ps. P5's two write enables ended at +16.1
and +22.1 ps. Port registers lie within 9.2 ps of the mean clock arrival at SS
(limit 41.7 ps). The scan shift through all three chains passed on the final
netlist (``make scan-shift REVISION=narrow SCAN_PART_STAGE=6_final``).

A first whole run failed only on ``record``, since ``runs/signoff.csv`` had
no rows for ``rme_part_narrow``. The run with ``--record`` wrote 14 figures,
and the last run, on the same databases, compared its figures with them::

    SIGNOFF PASS rme_part_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open points
-----------

The outline fills 53.9% of the core, by the same measure that gave P5 its
51%, and the placed database passes the floorplan check at 54.7%. The final
database holds 57.6%, because the clock tree and the hold repair add about
three points, as they did in P5 (51.8% placed, 54.5% final). If the 56%
bound of the narrowed revision applies to the final database, no width
fits. With the same cell area it would need a core of 71.93 um, a die of
74.09 um and a pitch of 84.24 um, which overruns the narrowed top by 4.4 um.

The wider setup margin covers a difference between the flow's view and
sign-off's, and does not remove it. The reference register that the port
budgets count from is picked over both corners in the flow and per corner
in sign-off, so the same layout can gain or lose about 14 ps on every input
between the two. The top has not yet been placed on these views, and the
pin comparison between the base and the narrowed top (``make
compare-pins``) waits for that top. It was run only on the base top against
itself and its DEF, where it passed, and on copies with one pin moved
(``make compare-pins-fault``), where it failed as it should.
