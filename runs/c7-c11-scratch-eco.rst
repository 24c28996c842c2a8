C7 to C11: the ECO's input pass against flat timing's reference
=================================================================

Five runs on scratch copies of run S4's base top. Each starts from S4's
router database (``5_3_fillcell.odb``) and its extraction, with S4's
partitions, and runs only the ECO and the stages after it at S4's thread
count (8), so a clean ``make signoff`` of the same flow gives the same
top. C7 also ran the narrowed top. Flat timing was run on each top's
sign-off netlist and parasitics.

Where the hold goes
-------------------

Run S4's base missed flat hold at FF by 6.1 ps on ``lk_field[3]``, whose
path kept 38.5 ps of setup at SS. Two readings explain why the flow left
it there.

The register's clock comes from ``clkbuf_1_0_0_clk_regs`` in the spine,
128 um east of its leaf, over one net that feeds 13 leaves. The wire to
the leaf's first delay stage takes 66 to 78 ps at SS and 77 ps at FF. That
part does not scale with the corner as the cells do, so the west port
registers sit 3.5 ps after the top's mean at SS and 10.8 ps after it at FF.

The global route stage places the input hold cells. Read again on S4's
``5_1_grt.odb`` with global route parasitics, it gives ``lk_field[3]``
15.2 ps of setup at SS, where the routed top has 38.5 ps, so the stage's
20 ps guard refused it a cell. At that stage the top's mean clock arrival
at SS is 482.5 ps, 40 ps after the routed top's, and the reference
register that the constraints chose at the tree step
(``u_engine.hold_q[50]``) lies 35.7 ps after that mean.

.. code-block:: text

   GRT replay slow: bit 3 setup 15.2 hold 24.4
   GRT replay fast: bit 3 setup 134.1 hold -28.1    (flow margin of 40 ps on input hold)
   GRTREF slow top mean 482.5 (1958) flat mean 443.6 ref hold_q50 518.2 lk3 511.8

A global route fix would need that stage to read the routed tree, which
it can not. The ECO reads the routed top on the sign-off extraction, and
on these paths came within 1 ps of flat timing's shift (C4), so the fix
went there. Its flavour swaps move no cell and no wire.

The ECO's input pass
--------------------

After the level step, the ECO now holds each input path to
``TOP_ECO_HOLD_MARGIN`` plus flat timing's reference shift at FF (15.2 ps
on the base, 5.0 ps on the narrowed top). Each path's data cells take
slower flavours first, then its capture register. The register's flavour
matters for both checks. ``SDFHx1`` needs 3.7 to 4.8 ps of hold at FF on a
falling D in L, 0.7 to 1.8 ps in R and 0.8 to 2.2 ps in SL, and at SS up
to 25.8 ps of setup in L, 36.5 ps in R and 23.0 ps in SL.

.. list-table::
   :header-rows: 1

   * - Run
     - Input pass
     - Flat, func FF hold
     - Flat, func SS setup
   * - S4
     - none
     - -6.1 ps, 19 endpoints
     - +10.0 ps
   * - C7
     - data cells and the capture register to R in one round, setup guard
       10 ps
     - -1.2 ps, 4 (shift -0.9 ps, 4)
     - +9.8 ps
   * - C8
     - the capture register to SL
     - -1.1 ps, 2
     - not run
   * - C9
     - data cells first, then the register to R where the guard allows,
       else SL
     - -0.5 ps, 1 (``lk_field[5]``; shift -0.2 ps)
     - +9.8 ps
   * - C10
     - C9 with a 5 ps guard
     - not run (stopped)
     - not run
   * - C11
     - C9, then a last pass after the final setup pass with a 5 ps guard
       (commit f83ddff)
     - +0.3 ps, pass (shift +0.6 ps)
     - +5.4 ps, pass

The swaps per run: C7 85, C9 111 and C11 127 on input paths. In C9 the
register of ``lk_field[5]`` stayed at SL, since R would have left its
path under the 10 ps guard. Swapped to R in the flat session of C9, it
reads:

.. code-block:: text

   BIT5 FF SL setup 163.04 hold -0.53     BIT5 SS SL setup 18.85 hold 75.35
   BIT5 FF R  setup 157.01 hold 0.74      BIT5 SS R  setup 9.82  hold 78.30

C10 lowered the guard of the same pass to 5 ps. The ECO's second setup
pass, which aims at 10 ps, then made 36 swaps back towards faster
flavours on those paths (``hold5427`` R to L on ``lk_field[5]``, for
example), so the run was stopped after the ECO. C11 therefore keeps the
10 ps guard in the pass after the level step and runs the 5 ps pass once
more after the last setup pass, where nothing takes the setup back. The
ECO reads setup at SS within 0.3 ps of sign-off on this top (C7: 10.0 ps
against sign-off's 10.3 ps).

.. code-block:: text

   C11: ECO hold: lk_field_q[1]$_DFF_P_ SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_R, lk_field_q[1]$_DFF_P_/D 12.3 to 13.8 ps
   C11: ECO after 111 setup, 3 hold, 0 SRAM clock, 0 leaf, 8 port leaf, 9 level, 127 input path, 0 input leaf and 2 slew flavour swaps
   C11: flat_timing func FF hold wns 0.0003 ns tns 0.0000 ns failing 0 of 31748 partition 0.0127 top 0.0003 boundary 0.0261 PASS
   C11: flat_timing func SS setup wns 0.0054 ns tns 0.0000 ns failing 0 of 31752 partition 0.0132 top 0.0054 boundary 0.074 PASS
   C11: flat_timing shift FF hold wns 0.0006 ns tns 0.0000 ns failing 0 of 18651 partition 0.0127 top 0.0006 boundary 0.0261 PASS

Other checks
------------

C7 ran sign-off on both tops and every own timing script. ``SIGNOFF PASS
rme_top`` (29 passed, setup +10.3 ps, hold +6.0 ps) and ``SIGNOFF PASS
rme_top_narrow``. Level skew and view agreement passed on both, and flat
timing passed on the narrowed top, whose input paths met their 5.0 ps
margin before the pass and took no swap. C11 ran the same checks on the
base top: ``SIGNOFF PASS rme_top`` (29 passed, setup +10.3 ps, hold
+6.0 ps), and level skew (copies within 11.6 ps at FF), view agreement
(SS hold 5.40 ps, setup 2.41 ps) and flat timing in both modes at both
corners all passed. C8 and C9 were judged by flat timing alone, C8 in the
func mode at FF only, and C10 not at all.

What it leaves
--------------

Flat hold at FF passes by 0.3 ps, and the input paths' setup at SS in
flat timing falls from 10.0 ps to 5.4 ps. On the worst paths
(``lk_field[12]``, ``[5]``, ``[3]``) every data cell is now R and the
register R or SL, so a further miss there needs the clock or the layout. The global route stage's reading of these
paths and the non-scaling wire to the west leaves are left as they are.
