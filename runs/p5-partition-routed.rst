P5: partition routed with its own register file grid and split gated leaves
===========================================================================

``rme_part`` at commit 21d59ff, rebuilt from the power grid after run P4 with
the two fixes that run called for, then routed, given its views for the top
(``make part-final part-abstract``) and judged whole with ``signoff run
signoff/rme_part.toml``. RTL, pins, outline and port budgets are those of P4,
and the abstract LEF came out identical to P4's.

.. image:: images/rme_part_6_final.png
   :width: 30%

The register file now has a grid of its own (``PDN_MACRO_STRAPS``). The
core's M5 straps at 5.4 um crossed its M4 supply bars once for VSS and twice
for VDD, so the 9.6 mW that the workload's power run gives the macro came in
over very few vias. Its own M5 straps every 1.08 um, eight a supply, replace
the core's over the macro and join its bars to the M6 pin straps. Measured on
the placed database in the same way as sign-off, the drop went from 1.56% to
0.52% on VDD and from 2.05% to 0.50% on VSS.

After the tree is built, a leaf of a gated branch whose flops span more than
25 um is halved along its longer side until no part does, and each new part
gets a twin of the leaf fed from the leaf's input (``CTS_LEAF_SPAN``). This
split 67 of the 92 gated leaves with 114 twins. The worst clock slew at the
typical corner went from 62.3 ps to 35.2 ps.

The port budgets count from the register nearest the mean clock arrival,
which at SS now lies on a gated branch, and two hold misses on rst_n came
with that. The hold repair after the tree puts its delay cell, about 100 ps
at the slow corner, on the first net of the path that seems to have room,
and takes it out again when the worst setup slack falls under the margin.
From rst_n that first net also feeds the SRAM write enables, so the cell
went in and out again and ``lookup_c[1]`` kept -14 ps of hold. A second pass
with no margin now buffers that register alone. After global routing both
write enables were short of hold at the fast corner (-0.4 ps), since the
route's setup repair had moved their AND gates to SLVT. A hook after the
global route's repair puts plain buffers in front of such macro inputs while
their setup slack allows, which added three buffers. Once extracted, the
write enables have +16.1 and +22.1 ps of hold at FF and +54.2 and +43.6 ps
of setup at SS.

.. list-table::
   :header-rows: 1

   * - Stage, each corner in its own session
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - placement, ideal clocks
     - +29.3
     - +11.6
     - +136.5
     - -6.8
   * - after the clock tree and repair
     - +22.6
     - +28.1
     - +125.0
     - +10.8
   * - global route
     - +18.9
     - +28.0
     - +111.8
     - +15.1
   * - final, extracted
     - +13.2
     - +25.8
     - +116.6
     - +12.7

Sign-off's figures against P4's:

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - static drop, VDD
     - 1.56%, at the register file
     - 0.61%, at its clock buffers
   * - static drop, VSS
     - 2.05%, at the register file
     - 0.50%, at the register file
   * - worst clock slew at TT
     - 62.3 ps, 3 pins over 60
     - 35.2 ps, none over
   * - clock skew
     - 63.9 ps
     - 35.8 ps
   * - setup slack, func, SS / TT / FF
     - +15.6 / +103.9 / +135.1 ps
     - +13.2 / +86.9 / +116.9 ps
   * - hold slack, func, SS / TT / FF
     - +28.8 / +20.6 / +9.0 ps
     - +25.8 / +17.5 / +12.7 ps
   * - power on the workload
     - 30.88 mW
     - 30.89 mW
   * - placed cells, utilization
     - 15,596, 54.3%
     - 15,732, 54.5%

Global routing had no overflow at 19.9% of the resources. Detailed routing
went from 4,971 violations to 0 in seven rounds and took 75 minutes on four
threads. An earlier attempt was ended by a termination signal after about 40
minutes and was started again. Register clock arrivals spread over 39 ps at
SS, against 70 ps in P4, and the macro clocks arrive 27 to 31 ps after the
register mean. The views for the top put the insertion delay from the clock
pin at 168 to 236 ps at SS, 125 to 175 ps at TT and 100 to 142 ps at FF.
The clock-to-output of ``bitmap[0]`` is 389 ps in the slow view, 289 ps in
the new typical view and 229 ps in the fast one.

Sign-off's verdict was SIGNOFF FAIL, with 25 checks passed::

    FAIL  clocks       10 of 11 items passed
        fail pending/slew/*/TT: nothing fails under the pending row rme_part:clocks:slew/*/TT: remove the row
    FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row rme_part:ir: remove the row
    OPEN  record       0 of 1 items passed
    figures: power_mw=30.889 setup_slack_ns=0.013202 hold_slack_ns=0.012655

Both failures are the pending rows of P4's two misses, which the run no
longer shows, and both rows are gone from ``signoff/pending``. The run was
not repeated after that, so its next verdict should be SIGNOFF OPEN, with the
record row alone left. The drop items read::

    drop/VDD  0.60729 % (at most 1), 4.25 mV at u_leaf.u_macro_rclk_buffer (30.402, 110.97)
    drop/VSS  0.50214 % (at most 1), 3.51 mV at u_leaf.u_macro (38.016, 99.024)

The worst VDD point is now the register file's two clock buffers west of it,
where the rows end at the macro's halo and one M5 strap feeds their rails.
The top has not yet been run on the new views.

With the two stale rows gone, the run was repeated with ``--record``, which
wrote the partition's figures to ``runs/signoff.csv`` and failed only on the
pending row that asked for them. The last run, on the same databases, then
compared its figures with that file::

    SIGNOFF PASS rme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
