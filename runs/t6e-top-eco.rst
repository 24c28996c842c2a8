T6E: post-route ECO trials on run T6's routed top
==================================================

``flow/scripts/top_eco.tcl`` on ``5_3_fillcell.odb`` of run T6 (the router's
output), six threads, both corners loaded, the flow constraints of commit
38959d7 (with the scan multicycle). The stage extracts the routed top with
the kit's extraction rules and the platform's via resistances, and times it
on that extraction. Three versions were run; the committed one is the third.
No finish stage or sign-off run followed, since none of them left a database
that closes a miss.

Correlation
-----------

On its own extraction the stage reads the T6 database exactly as sign-off
did: setup WNS -42.4 ps and TNS -2,651.0 ps at SS (sign-off: -42.4 ps,
118 endpoints), the same 48 slew misses with the same worst pin
(``u_part3/acc_data[25]``, 564.57 ps). An ECO judged on this extraction
therefore needs no margin for the extraction.

Trials
------

.. list-table::
   :header-rows: 1

   * - Version
     - Edits
     - Result
   * - 1: repair and reroute
     - ``repair_design`` (11 buffers), ``repair_timing -setup``
       (27 resized, 6 pin swaps), BUFx2 delay stages on six cfg_clk port
       registers 30 to 34 ps early, 101 nets' wires removed, incremental
       global route, ``detailed_route``
     - Setup WNS +5.8 ps on the extraction before rerouting. Detailed
       routing stood at 377,311 violations at 30% of its first pass after
       ten minutes and was stopped. Legalization first failed on three repair
       buffers placed over a partition (DPL-0036); moving them to the nearest
       row, as the clock stage does, cured that.
   * - 2: all registers more than 30 ps early
     - as 1, with delay stages on every register more than 30 ps from the
       mean: 698 of 2,484
     - Stopped before routing: two stages each on hundreds of registers is a
       clock-tree rebuild, not an ECO.
   * - 3: threshold-voltage swaps only (committed)
     - ``repair_timing -setup -sequence vt_swap -skip_pin_swap
       -match_cell_footprint``; each change is checked against the old cell's
       outline and pin shapes, and the net pins against the old connectivity
     - 48 changes proposed, 34 of them size changes (undone by the check),
       14 swaps from R or L to SL kept. Setup WNS -42.4 ps unchanged,
       TNS -2,651.0 to -2,575.5 ps; hold unchanged (+27.8 ps SS, +11.2 ps FF).

The third version's guard was seen to fail on a real change: before size
changes were undone it stopped with FLW-0932 on ``_11747_``, INVx2 to INVx5
(another outline). ``swapMaster`` crashed in the global router's
``addDirtyNet`` (signal 11) until the router was started with
``global_route -start_incremental``; nothing is routed by it.

Why the swaps cannot close setup
--------------------------------

Every cell on the worst path (``lookup_stage_q[12]`` to
``u_events.words[144]``) is already SLVT; what the path needs is a size-up of
the long-wire drivers (``place4373``, ``place4185``, the OR4x1 ``_12490_``)
or a buffer, which changes outlines and wires. Version 1 shows that those
edits reach +5.8 ps. The slew misses likewise need buffers on the access bus.

Open
----

* A rerouting ECO that converges. Version 1's router started from the
  incremental global route's guides for the touched nets only; the next
  attempt keeps the full guide set (a global route of the whole top before
  ``-start_incremental``), and destroys no wire of an untouched net.
* Port skew (``u_engine.hold_q[63]``, 54.3 ps): the register set that this
  stage and the clock stage take as port registers (553, from paths to and
  from the non-scan ports) does not include it, while sign-off counts it
  among its 139. The register's own ports relation is not yet traced.
* The stage is a make target (``make top-eco``) that writes
  ``5_4_eco.odb``; the finish stage still reads ``5_route.odb``.

Own scripts on run T6's sign-off outputs
----------------------------------------

Run at commit 4887d8a on ``build/signoff/rme_top`` (run T6) and
``build/signoff/rme_part`` (run P5, judged again), four threads each::

    ir_sum VDD partition 0.607 % top 1.868 % sum 2.475 % (at most 3.0) PASS
    ir_sum VSS partition 0.502 % top 2.465 % sum 2.967 % (at most 3.0) PASS
    view_agreement SS setup 380 pins, ... worst u_part0/key_field[13] +0.58 ps, 0 failing (limit 8 ps) PASS
    view_agreement SS hold 380 pins, ... worst u_part1/key_field[9] +6.90 ps, 0 failing (limit 8 ps) PASS
    view_agreement FF setup 380 pins, ... worst u_part0/acc_data[2] +1.54 ps, 0 failing (limit 8 ps) PASS
    view_agreement FF hold 380 pins, ... worst u_part3/acc_data[25] +2.64 ps, 0 failing (limit 8 ps) PASS
    level_clock_skew SS group u_part0 ... offset 0.0337 ns limit 0.0300 ns FAIL
    level_clock_skew SS group u_part1 ... offset 0.0322 ns limit 0.0300 ns FAIL
    level_clock_skew SS bridge cfg_clk ... offset 0.0241 ns limit 0.0300 ns PASS
    level_clock_skew SS port registers 604 worst u_cfg.irq$_SDFF_PN0_ offset -0.0720 ns limit 0.0300 ns FAIL
    level_clock_skew FF port registers 604 worst u_cfg.irq$_SDFF_PN0_ offset -0.0341 ns limit 0.0300 ns FAIL
    flat_timing func SS setup wns -0.1041 ns ... partition 0.0132 top -0.0424 boundary -0.1041 FAIL
    flat_timing func SS hold wns 0.0278 ns ... PASS
    flat_timing func FF setup wns 0.0781 ns ... PASS;  hold wns 0.0124 ns ... PASS
    flat_timing shift SS setup 3.3169 ns PASS, hold 0.0278 ns PASS
    flat_timing shift FF setup 3.4958 ns PASS, hold 0.0126 ns PASS

The IR sum's earlier figure of 3.07% on VSS had added the partition's VDD
drop; per rail it is 2.97%. The view agreement that run T5 left at 7.8 ps
holds on T6 at 6.9 ps. Flat timing's three worst functional paths at SS
(-104.1, -90.1 and -44.9 ps) run from ``scan_in[9]``, ``[11]`` and ``[10]`` to
scan flops in ``u_part3``; the functional constraints give these two cycles
through the partition's scan pins (``scan_func.sdc``), and the flat script's
constraints do not carry that multicycle yet, so they are timed at one
cycle. Without them the functional miss is the top's own -42.4 ps. Each
script's fault target was not run again in this session.
