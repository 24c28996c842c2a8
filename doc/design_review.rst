Design review
=============

This table keeps the failure cases found when the design of Agama-RME was
reviewed, with the fix that the specification now carries and the run that
covers each case. Cases 1 to 10 come from the review of the architecture and
cases 11 to 14 from a second review. Runs named ``+test=...`` are runs of the
top-level bench ``tb/rme_tb.sv``, and the others are flow runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A counter is read two cycles before it is written, but the forwarding
       covered only one update in flight. With rule 7 at 500 and hits on 7,
       9 and 7, the second hit on 7 read 500 and wrote 501. A clear followed
       by hits on two other entries could also bring the old count back.
     - serious
     - Every in-flight sum stays with its entry until it is in the register
       file, and a read takes the youngest matching one. A counter write
       travels the same stages. Our register-file model states what a read
       returns when it meets a write.
     - ``+test=counters``, patterns r, s, r and clear, s, r with exact counts
   * - 2
     - The kit's models of the single-port SRAMs OR the write data into the
       stored word and start from X. A bitmap word written with one rule set
       read X in its other bits, and no rule bit could ever be cleared.
     - serious
     - Our own models of all four macro kinds write plainly and state the
       result of a read that meets a write. RTL and netlist simulation both
       use them.
     - ``+test=edges``, which rewrites a bitmap word with fewer rules set and
       checks the lookups after it
   * - 3
     - The two beats of bitmap writes could interleave. A scrub beat 0 of
       word 17, then a software write of word 90 in the same partition, then
       the scrub beat 1 gave word 17 the low half of word 90, which often
       decodes as corrected with a wrong bitmap.
     - serious
     - Both beats take two idle slots with no other access to the partition
       between them. The partition keeps the index with beat 0 and drops a
       beat 1 that does not match, with ``status_beat_error``. Scrub and
       software commands are arbitrated whole.
     - ``+test=interleave``, software and scrub bitmap writes in alternate
       idle slots
   * - 4
     - A configuration reset while a command waited for its slot cleared the
       busy flag. A command written just after the release could then enter a
       busy engine, or execute with the cleared window registers (a leaf word
       of 0, 0, 0 passes its checks and misclassifies keys).
     - serious
     - The engine latches the whole command when it accepts it. Busy is core
       state and survives a configuration reset, and a command written while
       busy answers SLVERR.
     - ``+test=cfg_reset``, a reset while a command waits and a command in
       the first cycle after the release
   * - 5
     - Registering ``scan_en`` and ``test_mode`` in the partition made its
       chains lag the top's by one bit, and scanning those registers let
       chain data gate the node words' clocks.
     - serious
     - Neither signal is ever registered. Both run from the pin through
       buffers, and ``test_mode`` is a constant in each mode's constraints.
     - Scan shift simulation through every chain of the partition and of the
       top
   * - 6
     - The event drop counter sat on ``cfg_clk`` and saw merged two-cycle
       pulses. Planted errors in the four root words drop three events in
       every core cycle, but they counted as one per configuration cycle.
     - minor
     - ``EV_DROP`` stays in the core domain, adds the number dropped in each
       cycle and is read across as a multi-bit value.
     - ``+test=events``, an overflow with an exact drop count
   * - 7
     - A fallback forced by an uncorrectable action word was counted against
       the matched rule, because the counters read their entry at cycle 15
       and the action decode ends at 16.
     - minor
     - The counters take the final entry from the ``res_*`` registers. They
       read at cycle 17, add at 18 and write at 19.
     - ``+test=errors``, an uncorrectable action word with the counters of
       entry 255 checked
   * - 8
     - An injection mask armed for the next write could be taken by a scrub
       write-back to another word.
     - minor
     - The mask is taken only by a software write command, and the slave
       clears ``INJECT0`` to ``INJECT3`` when it accepts one.
     - ``+test=errors`` with the scrubber enabled
   * - 9
     - The west outputs appeared to miss their 540 ps budget by about 120 ps
       when a 250 ps clock insertion was counted. The budgets count from the
       mean clock arrival, so the insertion cancels, but its on-chip
       variation of about a tenth still counts.
     - minor
     - The port registers stand against the west edge with no logic to the
       pins, their clock arrives within 30 ps of the mean, and the top's
       insertion stays near 250 ps. A spare latency cycle can hold a staging
       register.
     - Placed and routed slack of ``lk_*`` and ``res_*`` at the slow corner,
       with on-chip variation and uncertainty
   * - 10
     - The narrowed revision freed 28.6 um across the partitions and needed
       28.6 um, so at exactly 51% and 56% utilization it had no margin.
     - minor
     - The base floorplan keeps at least 10 um of slack at the east end of
       the spine.
     - Floorplan check of the narrowed revision and its pin comparison
   * - 11
     - A reset of one domain alone left the core's copy of the command
       toggle different from the toggle. The core then executed a command
       that software never wrote, with the old index and new data.
     - serious
     - While either domain is in reset, the core accepts no command and loads
       its copy from the toggle.
     - ``+test=core_reset`` and ``+test=cfg_reset``, each after an odd number
       of commands
   * - 12
     - The assertion of an asynchronous reset reached synchronous reset logic
       untimed. A synchronizer output falls at once and drives the data
       inputs of synchronously reset flops, so some of them see it before an
       edge and others after it.
     - serious
     - Two plain flops follow each synchronizer and drive every synchronous
       reset of the domain, so assertion is launched by the clock and timed
       like release.
     - Static timing of the reset paths and ``+test=core_reset``
   * - 13
     - The top's IR drop check left out the current of the partitions and
       loaded only the top's own SRAMs, so it could pass a grid that fails.
     - serious
     - The top's drop analysis loads each partition instance with its own
       measured power over its M6 supply pins and fails when a partition has
       no load.
     - The top's IR drop run (not run yet)
   * - 14
     - A core reset discarded a table write that the engine had accepted,
       and the command then read as complete.
     - serious
     - A sticky aborted flag in ``STATUS`` bit 1 and ``IRQ_STATUS`` bit 3
       tells software to repeat the command.
     - ``+test=core_reset``, a reset while a command waits and one between
       the beats of a bitmap write
   * - 15
     - A node decode of 55 bits and the three 16-bit compares did not fit one
       833 ps cycle at the slow corner (about 1,074 ps before placement).
     - serious
     - Each tree level takes its syndrome in the select cycle and corrects
       and compares in the next; the root is decoded into a copy whenever it
       is written.
     - Run P1 (placed slack at SS)
   * - 16
     - The bitmap SRAM's output, the 128-bit correction and the wire from
       the macros in the south to the output registers in the north missed
       the cycle by up to 229 ps before placement.
     - serious
     - The leaf compare addresses the bitmap SRAMs directly, and the raw
       words and syndromes are registered beside the macros before they are
       corrected. The partition latency stays at ten edges.
     - The next placement of the partition; the bench at both levels
   * - 17
     - With 830 ps of outside delay on both sides of the AXI ports, a ready
       output that answers a valid input in the same cycle cannot be timed.
     - minor
     - The slave registers its inputs and answers one cycle later; the
       interface states the handshake.
     - ``+test=registers``, which checks the cycle of every handshake
   * - 18
     - The top's event candidates, their count and the 32-bit add of dropped
       events shared one cycle and missed it by 96 ps after placement.
     - minor
     - The number of drops of a cycle is registered before it is added.
     - Run T2; ``+test=events`` with exact drop counts
   * - 19
     - Buffers added by timing repair during placement had no supply
       connections until the final report, so a placed database could carry
       unconnected supply pins.
     - minor
     - The placement step connects supplies after its repair, and CI checks
       every supply pin of the placed partition.
     - ``make part-check-supply`` in CI
   * - 20
     - The specification's example took no boundary at ``lo`` = 0 while its
       rule counted every ``lo``, so interval numbers and the 255 limit
       differed between the two readings.
     - minor
     - Boundaries come from every ``lo`` above 0; a boundary at 0 would only
       make an empty interval.
     - The model's self-check, ``+test=edges``
   * - 21
     - With the priority encoder in the column's north-east corner, the
       whole 240-bit AND result turned from the spine into the column beside
       the keys, the access bus and the column's own traffic, where the top
       has no horizontal layer over P0. Global routing overflowed there by
       3,874 after the clock tree and by 1,285 at placement.
     - major
     - The AND register and the encoder stand in the spine over P0, so only
       the encoded rule turns the corner, and a 10 um channel separates the
       column from P0. A fence over the western half of P0 alone crowded its
       east edge (204 after the tree), so it spans all of P0 less a lane for
       buffers.
     - Runs T3, T4 and T5; ``make top-check``
   * - 22
     - The tree builder put the partitions on a macro tree and delayed the
       whole register tree by 175 ps to match their insertion delay, and
       its branch points over the partitions were legalized up to 120 um off
       their branches, so the top's registers spread over 189 to 220 ps.
     - major
     - The partition clock pins get a trunk of their own sized to their
       views' insertion delay, the branch buffers move back onto their
       branches, and ``cfg_clk`` and the port registers are balanced by
       script after the tree.
     - Runs T3 to T5; the cross-level skew report
   * - 23
     - The partitions' timing views wrote each input's setup and hold check
       as one value, taken with a sharp edge and without derates. The access
       bus reaches P2 and P3 with slews of 0.5 to 1.0 ns, behind which the
       partitions' input hold buffers are up to 310 ps slower, so the top on
       the views saw +58.5 ps where flat timing saw -265.0 ps.
     - serious
     - The views carry derated check tables by input slew and the kit's
       320 ps slew limit on every input, so that repair at the top buffers
       the spine. Their arcs from ``clk`` and their checks are tabled by the
       clock pin's slew as well, since a copy behind a BUFx2 last buffer
       read hold 15 ps better on views written at 12 ps alone (run T8).
     - The comparison in run T6's record; ``make flat-timing``, which
       passes whole on both revisions in run S5; ``make view-agreement`` on
       T8's sign-off outputs with the tabled views (4.67 ps at SS hold,
       limit 8 ps)
   * - 24
     - The action SRAM and counter files were clocked from above a leaf of
       the register tree and arrived 50 ps after the register mean, so the
       counters' read-and-add missed setup by 119 ps.
     - serious
     - The SRAMs get a clock trunk of their own from the pin buffer,
       sized to 50 ps ahead of the register mean.
     - Run T6 (slack at SS, ``top_srams`` in ``make level-skew``)
   * - 25
     - Scan pins on the south edge under each partition joined its north
       pins only across it on M7, where no buffer can stand; one such net had
       a slew of 487 ps.
     - major
     - Every scan pin stands under the column, so its net can be buffered
       in the column and the spine. The paths through the partitions' scan
       pins get two cycles in the functional mode, which ``make scan-paths``
       justifies on the routed partition.
     - Run T6 (electrical check); ``make top-check``, ``make scan-paths``
   * - 26
     - The top's grid with M8 and M9 straps every 10.8 um and 2.7 um M5
       straps over the counter files dropped 4.4% on VDD and 6.0% on VSS at
       the counter files, against a share of 2.0%.
     - serious
     - M8 and M9 straps every 5.4 um, M5 straps every 1.08 um over the
       counter files, and the bump model's feed points taken again from the
       new grid, four along each strap under a pad. Partition and top drop
       are added per rail against 3%.
     - Runs T6 and T8 (ir check: 1.96% VSS in T8); ``make ir-sum``
   * - 27
     - Synthesis inferred the event FIFO's words and the encoder's group
       registers as memories, widened them and named their bits apart from
       the RTL, so the netlist check could not match 72 registers.
     - minor
     - Both arrays are packed, which no synthesis reads as a memory.
     - The ``rtl`` check of sign-off on run T6
   * - 28
     - The port register balance took only the lookup, result and event
       ports, which left a register that sign-off counts as a port register
       63 ps off the mean.
     - minor
     - Every register on a path from an input or to an output is balanced,
       in both clocks, the scan chains' ends included, and ``cfg_clk`` is
       balanced at the bridge registers. No leaf climbs onto a clock gate's
       net (the cause of T7's late command group).
     - Runs T7 and T8 (``clocks`` check: both port skews pass in T8,
       ``cfg_clk`` failed in T7); ``make level-skew``, which passes on the
       base in S3 and on the narrowed top in S4, with the ECO's port step
       in ps (S3 missed there by one ``cfg_clk`` port register, +35.2 ps at
       SS)

Cases 29 to 35 come from a review of the narrowed revision's floorplan
against the requirements and the specification, before its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The plan said the top's drop could only fall in the narrowed die.
       The same current enters a 7.5% smaller die over 7% fewer feed points
       (five M9 straps lie in the strip), and the partition's power sits in a
       5.5% narrower outline, so a base top above 1.87% would fail its share.
     - major
     - The claim is withdrawn. Each narrowed level has its own drop run, and
       the two are added against 3% per rail.
     - The narrowed levels' sign-off runs (``ir``); ``make ir-sum``
   * - 30
     - Sizing the partition trunk aligns the means of the two levels only. A
       level's own spread (133 ps at the top in run T4, before repair) can
       still put flops 66 ps from the mean.
     - major
     - The specification states which figures the 30 ps binds (each copy's
       mean, port registers, bridge registers, at SS and FF) and where each
       level's spread is held.
     - ``make level-skew`` on each revision; sign-off's ``clocks`` check
   * - 31
     - The clock pins were said to lie 14 um west of the narrowed die's
       middle; they lie 14.3 um east of it.
     - minor
     - Corrected, with their place against the partition row.
     - The specification's narrowed revision section
   * - 32
     - The partition's base width was given as 73.98 um core and 76.14 um
       die in one table and 76.032 um in another.
     - minor
     - One figure, 76.032 um, from the outline step.
     - The specification's floorplan table
   * - 33
     - The narrowed revision was said to keep the channels, yet the channels
       between partitions shrink from 10.37 to 10.04 um.
     - minor
     - Corrected: the channel between column and P0 stays at 10.15 um.
     - ``make part-report`` on each revision
   * - 34
     - Bump centres were bounded at 380.4 um, past the narrowed die's edge
       at 380.376 um.
     - minor
     - The easternmost centres, at 380 um, are given.
     - ``make top-bumps REVISION=narrow``
   * - 35
     - The pipeline table still sent the AND into the west column, and the
       spine's shortening was rounded to 28.6 um.
     - minor
     - Corrected: the AND register stands over P0; the spine is 28.67 um
       shorter.
     - The specification's pipeline table

Cases 36 to 42 come from a review of the event offer registers against the
requirements and the plan. Run T9 missed setup by 78.3 ps on the path from
the partitions' event findings to the event FIFO's words, and the offer
registers now hold every finding for one cycle before the FIFO takes it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The floorplan section registered only the partitions' findings, while
       the interface held every finding. With the action stage's finding
       unheld, the events that share a cycle, and so those that the drop
       rule keeps, would change.
     - major
     - Every finding, the action stage's included, is held one cycle. Both
       documents say so.
     - ``+test=events`` with exact event edges (*k* + 14 and *k* + 18 as
       written) and exact drop counts
   * - 37
     - The core reset table did not name the offer registers. A finding
       held over a reset would be written after it.
     - major
     - The offer valid bits are cleared by the core reset, and the reset
       table lists them.
     - ``+test=core_reset``, which fails on any event after the reset that
       no new lookup explains; the four-state check of the own scripts
       (a finding held at the reset edge is not set up on purpose)
   * - 38
     - A ``CTRL`` bit 1 write that meets findings in flight had no defined
       outcome.
     - minor
     - The bit is applied in the cycle in which the FIFO takes a finding.
       A finding made while the bit was set but taken after it was cleared
       is neither written nor counted.
     - ``+test=events`` (``event_enable_cut``): bit 1 cleared and set while
       findings arrive at every other edge, with the stream and
       ``EV_DROP`` matched against the FIFO model
   * - 39
     - The enable must also gate dropped events and the drop interrupt, and
       an offer must never be held while the FIFO is full.
     - minor
     - The FIFO sees only findings with bit 1 set, so gated findings are
       neither written nor dropped. An offer is taken or dropped in its one
       cycle.
     - ``+test=events``, overflow with an exact drop count and the enable
       cut
   * - 40
     - The fix rests on where the placer puts the offer registers. Next to
       their sources, the long wire would still stand in front of the
       FIFO's placement logic.
     - minor
     - Judged on the routed top.
     - Runs T10 and TN4
   * - 41
     - Both revisions carry the same RTL, so the narrowed top must be built
       again from it.
     - minor
     - Both tops are built from this RTL.
     - Runs T10 and TN4; ``make compare-pins``
   * - 42
     - The registers add area and scan length, and the data bits would
       toggle with every slot if loaded without their valid bit.
     - note
     - 68 registers after synthesis (5 valid bits and 63 data bits, the
       constant fields removed). Each data word loads only with its valid
       bit, and only the valid bits are reset.
     - Runs T10 and TN4 (scan shift, power)
   * - 43
     - The engine took its next command in the cycle after a node, leaf or
       bitmap command completed at stage 12, while that command's slot bit
       still moved through stages 13 to 16 and was decoded there with the
       new command's registers. An action write then landed before its own
       slot, a software read returned another slot's word, and a scrub
       write-back went to the next word.
     - serious
     - The slot's bit ends with its command, so a slot acts only for the
       command that issued it.
     - ``+test=handover``: action and counter writes behind a scrub read
       with lookups checked against the command's own slot, 150 software
       reads while the scrubber runs, and a scrub of planted leaf errors
       behind software commands with every word read back; runs S6 and S7
   * - 44
     - A counter write was reported done at stage 16, three edges before
       the register file took it, so a core reset in between kept the old
       value while software saw done.
     - serious
     - The counters report an engine write done in cycle 19, as they do a
       read, and the engine completes counter commands on that signal.
     - ``+test=abort_window``: a core reset 0 to 24 edges after a counter
       write's slot on both ``cfg_clk`` phases, done held to the counter's
       value; runs S6 and S7
   * - 45
     - The slave decided done or aborted at its next ``cfg_clk`` edge from
       the core's busy state and from the core reset as it stood at that
       edge. A core reset that reached the engine between two ``cfg_clk``
       edges let a ``STATUS`` read show a waiting command as neither busy
       nor aborted, and a reset within one ``cfg_clk`` cycle after a
       completion had the completed command reported aborted.
     - serious
     - The engine marks a software command that the core reset finds
       waiting or in progress and keeps the mark until its next command.
       The slave takes the outcome from that mark when busy falls, and
       ``STATUS`` bit 1 reads set from the read that first shows bit 0 clear.
     - ``+test=abort_window``: back-to-back ``STATUS`` reads across a reset
       at six consecutive edges on both phases, and every memory code, read
       and write, with the reset at each edge from *S* + *n* - 3 to
       *S* + *n* + 4; run S10
