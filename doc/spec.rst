Agama-RME specification
=======================

Agama-RME is the range-match ACL engine of one ingress pipe. Every core cycle
it can take one packet header with four 16-bit range fields and a 14-bit frame
length, and 17 cycles later it returns the first of up to 240 rules whose four
ranges all contain the header's fields, with that rule's action. It runs at
1.2 GHz, so one lookup per cycle serves 800 Gb/s of minimum-size frames
(1.19 G lookups per second), and about one slot in 120 is left for table
writes and scrubbing.

The design is hardened in two levels. The search partition ``rme_part``
searches one field and is placed four times. The top ``rme_top`` holds the
four partitions, combines their bitmaps, reads the action, counts packets and
bytes per rule, scrubs the memories and carries the AXI4-Lite control port.
Ports, registers and word formats are in the interface page
(``interface.rst``); this page explains how the design works and how it is
laid out.

Function
--------

Each rule has one range ``[lo, hi]`` per field, and rule 0 has the highest
priority. Software turns the ranges of one field into sorted boundaries: every
``lo`` above 0 and every ``hi + 1`` below 65536, with duplicates removed. With *n*
boundaries *B*\ :sub:`0` <= ... <= *B*\ :sub:`n-1`, the key space splits into
intervals, and interval *i* holds the keys with exactly *i* boundaries at or
below them. A field may have at most 255 boundaries; software pads a shorter
list to 255 with copies of its largest boundary (or of 0 for a field with
none), so the intervals above the real ones are empty. Each interval lies
wholly inside or outside each rule's range, so a 240-bit bitmap per interval
says which rules cover it.

For example, take two rules on field 0, rule 0 covering 80 to 80 and rule 1
covering 0 to 1023. The boundaries are 80, 81 and 1024, padded with 1024. Key
80 has one boundary at or below it and lies in interval 1, whose bitmap holds
rules 0 and 1. Key 81 lies in interval 2, with rule 1 only, and key 5000 has
all 255 boundaries below it and lies in interval 255, whose bitmap is empty.

A lookup finds the interval of each field, ANDs the four bitmaps, and the
lowest set bit names the first matching rule. No bit set is a miss.

The search tree
~~~~~~~~~~~~~~~

The 255 boundaries of a field form a complete four-way search tree of 85
nodes in four levels: the root (level 0), 4 nodes at level 1, 16 at level 2 and
64 leaves at level 3. A node holds three boundaries. In-order layout puts
boundary *B*\ :sub:`64a+16b+4c+j` in leaf *16a + 4b + c* (*j* = 0 to 2), the
boundaries *B*\ :sub:`64a+16b+4j+3` in level-2 node *4a + b*, the boundaries
*B*\ :sub:`64a+16j+15` in level-1 node *a*, and *B*\ :sub:`64j+63` in the
root.

At each level the key is compared with the node's three boundaries at once,
and the child index *d* (0 to 3) is the number of boundaries at or below the
key. The four child indices from the root down make the interval index
*64d*\ :sub:`0` + *16d*\ :sub:`1` + *4d*\ :sub:`2` + *d*\ :sub:`3`, which is
exactly the number of boundaries at or below the key.

Each level also checks its node. The boundaries must not decrease
(*b0* <= *b1* <= *b2*), and they must lie within the bounds that the path
gives: *lo* <= *b0* and *b2* <= *hi*, where the root has *lo* = 0 and
*hi* = 65535, and the child *d* of a node gets *lo* = *b*\ :sub:`d-1`
(the parent's *lo* for *d* = 0) and *hi* = *b*\ :sub:`d` (the parent's *hi*
for *d* = 3). Equal boundaries pass. A node that fails either rule is an order
violation, and the lookup returns the fallback entry.

Node words 0 to 20 (root 0, level 1 nodes 1 to 4, level 2 nodes 5 to 20) are
kept in flops, one clock gate per word. The leaves are the 64 words of a
64x64 register file. All node words carry SEC-DED check bits and are corrected
on every read.

Bitmaps and combine
~~~~~~~~~~~~~~~~~~~

The interval index addresses two 256x128 SRAMs per partition. One holds rules
0 to 119 and the other rules 120 to 239, each as 120 data bits and 8 check
bits. The partition corrects single-bit errors in both words and flags
uncorrectable ones. ``RULES`` (240, and at least 176) sets how many bitmap
bits are used, so the high word's bits above ``RULES`` - 121 are stored but
ignored.

The top ANDs the four partitions' bitmaps in a chain along the spine, from
partition 3 westward, and a two-stage priority encoder finds the lowest set
bit. Its first stage finds the lowest set bit within each group of 16 bits
and which groups are not empty; its second stage picks the first non-empty
group.

Actions and fallback
~~~~~~~~~~~~~~~~~~~~

The action table is a 256x34 SRAM with 27 action bits and 7 check bits per
entry. Entries 0 to 239 belong to the rules, 254 is the miss entry and 255 the
fallback entry. An uncorrectable word anywhere on a lookup's path, or an order
violation in any tree, forces entry 255 and sets ``res_fallback``. The fallback
action is also kept in a register, written with entry 255, and every fallback
result takes its action from that register, so an uncorrectable action word
is replaced in the same cycle. Software must keep the fallback action no more
permissive than any rule it could shadow.

Counters
~~~~~~~~

Every result counts one packet and its frame length against its final entry,
so misses and fallbacks are counted too. The packet and byte counters of the
256 entries are 64 bits wide and sit in four 128x64 register files, split by
bit 7 of the entry.

A result's counters are read two cycles before they are written, so two
updates of one entry can be in flight when a later result reads it. We keep
every in-flight sum with its entry until it reaches the register file, and a
read takes the youngest matching one ahead of the register file's data. The
add and the forwarding close in one cycle. For example, with rule 7 at 500
packets and hits on 7, 9, 7 in three consecutive cycles, the first hit writes
501, and the second hit on 7 reads 501 from the forwarding stage and writes
502. A counter write (a clear, usually) enters the same stages as a sum, so
older updates still in flight cannot bring the old value back. Counters carry
no check bits, since every hit rewrites them.

Pipeline
--------

A lookup is accepted in every cycle with ``lk_valid`` high. A cycle with
``lk_valid`` low is an idle slot, and the access engine may put one table
access into it. The access travels down the pipeline in the bubble's place,
so it never meets a lookup at a memory port. Cycle 0 is the cycle after the
edge at which the port registers capture the key.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - 0
     - top
     - ``lk_*`` in the west port registers; the engine fills an idle slot
   * - 1
     - partition
     - field, slot and access captured at the partition's north edge
   * - 2
     - partition
     - level 0 compare and check, against a copy of the root word that is
       decoded whenever the root is written
   * - 3
     - partition
     - level 1 select of one of 4 words, and its syndrome
   * - 4
     - partition
     - level 1 correction, compare and check
   * - 5
     - partition
     - level 2 select of one of 16 words, and its syndrome
   * - 6
     - partition
     - level 2 correction, compare and check
   * - 7
     - partition
     - leaf register file read
   * - 8
     - partition
     - leaf syndrome
   * - 9
     - partition
     - leaf correction, compare and check; the interval addresses both
       bitmap SRAMs
   * - 10
     - partition
     - bitmap SRAM read, raw words and syndromes registered beside the macros
   * - 11
     - partition
     - bitmap correction into the output register
   * - 12
     - top
     - AND of the four bitmaps along the spine, into the AND register over P0
   * - 13, 14
     - top
     - priority encoder, two stages
   * - 15
     - top
     - action SRAM read
   * - 16
     - top
     - action decode and fallback select into the ``res_*`` registers
   * - 17 to 19
     - top
     - counters: read, add and forward, write

Each decode is split over two cycles, syndrome first and correction with
the compare second, because a 55-bit decode and three 16-bit compares do not
fit one 833 ps cycle at the slow corner. For the same reason the bitmap SRAMs
are addressed straight from the leaf compare, and their 128-bit words are
registered before they are corrected. A node write takes effect in the cycle
in which its own level is read, so lookups in earlier slots see the old word
at every level and lookups in later slots the new one.

Results leave the port registers 16 cycles after their keys entered them, so
the match-action stage takes each one 17 cycles after presenting the key. The
requirement allows 20, and the three spare cycles are kept for a spine stage
or a staging register next to the west port registers, should placed timing
need one. The counter stages are off the result path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Wrapper
   * - leaf nodes
     - ``fakeregfile_64x64``
     - 1 per partition
     - partition
     - ``rme_rf_64x64``
   * - bitmaps, rules 0 to 119 and 120 to 239
     - ``fakeram_256x128``
     - 2 per partition
     - partition
     - ``rme_sram_256x128``
   * - actions
     - ``fakeram7_256x34``
     - 1
     - top
     - ``rme_sram_256x34``
   * - packet and byte counters
     - ``fakeregfile_128x64``
     - 4
     - top
     - ``rme_rf_128x64``

That is 17 macros. Each wrapper holds one macro and nothing else. Our own
simulation models of the four macros are used for RTL and netlist simulation
alike. They write plainly (the kit's single-port models OR the data into the
stored word, and its register-file models have other ports). A read of an
address that is written at the same edge returns the old word, and a read
with the read or chip enable low leaves the output unchanged. The design never
depends on either case. The macros' Liberty views are typical only, so every
figure that depends on them is an estimate, and timing carries a 10% derate on
them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 833.333 ps
     - the core: partitions, all SRAMs, the pipeline, engine, scrubber,
       counters and events
   * - ``cfg_clk``
     - 1666.667 ps
     - the AXI4-Lite slave, its registers and the interrupt

The chip's clock unit makes ``cfg_clk`` by dividing ``clk`` by two, and every
rising edge of ``cfg_clk`` is aligned with one of ``clk``. The constraints say
so, paths between the domains are timed as synchronous paths, and the two
trees are balanced at the bridge registers. No signal needs a synchronizer
between them. A command from ``cfg_clk`` to ``clk`` is a toggle, which the
core sees exactly once although it samples it at two edges. A pulse from
``clk`` to ``cfg_clk`` is held for two core cycles, so exactly one
``cfg_clk`` edge sees it. Multi-bit values kept in the core (``EV_DROP``,
``SCRUB_PASSES``, ``RDATA``, the status bits) are read across directly.

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer. Two plain flops follow the synchronizer, and every synchronous
reset of the domain is driven from the second. Assertion is therefore launched
by the clock too and timed like release. An asynchronous reset edge that
reached the data inputs of reset logic directly could clear some flops of a
table write and not others. Flops that hold table contents have no reset, like
the SRAMs, so either reset alone keeps every table, counter and action.

A core reset alone drops the lookups in flight, holds ``res_valid`` and
``ev_valid`` low and ignores ``lk_valid``. A configuration reset alone keeps
lookups running, drops the AXI transaction in flight and holds the ready
outputs low. The engine latches a whole command (memory, partition, index,
data and mask) when it accepts it, and its busy state is core state, so a
command that has reached the core completes even if the configuration domain
is reset. A command that a core reset cuts off is reported as aborted, so
that software repeats it. The slave samples the core only at ``cfg_clk``
edges, and a completion and a core reset can both fall between two of them.
The engine therefore marks a software command that the core reset finds
waiting or in progress, and keeps the mark through the reset until it takes
the next command. The slave decides done or aborted from that mark when it
sees busy fall. The exact cycles are in the interface page.

The command toggle needs care with one reset alone. Software's toggle lives in
the configuration domain, and the core keeps a copy of its last accepted
value. While either domain is in reset the core accepts no command and loads
its copy from the toggle, so after either reset the two agree and no command
is executed with stale fields.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``, ``cfg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 833.333 ps, 1666.667 ps
     - 0
     - 0
   * - ``shift``
     - 10 ns each, from the tester
     - 1
     - 1

In ``shift`` each chain holds the flops of one clock domain, so no lockup
latches are needed. ``test_mode`` enables every clock gate and holds both
reset synchronizers released. Neither ``scan_en`` nor ``test_mode`` is ever
registered: both run from their pins through buffers to the scan multiplexers
and the clock gates' test inputs. The synchronizers' first stages end no
chain, and their asynchronously reset flops are not scanned. The partition has
three chains on its ports; the top has 16, of which 12 are the partitions'.

Floorplan
---------

Data enter and leave on the west edge, the four partitions stand in one row,
and their bitmaps meet at one AND. Over a partition the top has only M7, which
runs north to south, so east-west traffic cannot cross a partition. The top
therefore has two regions.

* A west column holds the port registers against the west edge, the action
  SRAM, the counter register files, the event logic's west end and the AXI
  slave at its north end.
* A spine along the north edge runs over all four partitions. It carries the
  keys and the access bus east and the bitmaps west as an AND chain, which
  ends at the AND register and the priority encoder over P0. Only the encoded rule then turns the corner into the column. The event
  FIFO is placed by the placer near its candidates in the spine, and its head
  register drives the east pins across the rest of the spine within the
  330 ps budget (191 ps of slack in run T2). Every event finding, the action
  stage's as well as the partitions', is registered in an offer register
  before the FIFO takes it. In run T9
  the finding of P0, made over the west end of the spine, reached the FIFO's
  places 160 um east in the same cycle and missed setup by 78.3 ps on 118
  endpoints of the FIFO (``lookup_stage_q[12]`` to ``u_events.words``), after
  ten attempts at placement, clock and repair. The offer registers split
  that path, and the events leave one cycle later (see the event stream in
  the interface document); the result latency is unchanged.

The encoder first stood in the column's north-east corner, where the whole
240-bit AND result had to turn from the spine into the column. Global routing
overflowed there by 3,874 in run T3 and by 1,285 in run T4's first placement,
and by 13 once the encoder stood over P0 (run T4).

The partitions are placed P0 a channel away from the west column and P3 at
the east end, all in orientation R0, with plain channels of 10 um between
the column and P0 and between the partitions. All partition pins are
on its north edge, facing the spine. Inside a partition the two bitmap SRAMs
stand against its west and east edges in the southern part with their pins
facing inward, the leaf register file sits between them and the flop levels,
and the node flops and output registers are near the north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Source
   * - partition macros
     - 2 x 16.72 x 84 + 8.36 x 28 = 3,043 um2
     - macro LEFs
   * - partition standard cells
     - 2,126 um2 synthesized, every flop counted as its scan version
     - run P1
   * - partition core at 51%
     - (2,124 + 3,043) / 0.51 / 137.16 = 73.87 um, rounded up to whole
       site pairs: a core of 73.872 um by 137.16 um, die 76.032 um by
       139.32 um
     - run P1; the height is fixed by the 84 um SRAMs, the leaf register
       file and the flop levels above them
   * - spine height
     - 22.14 um
     - about 500 signals at about 29 tracks per um on M4 and M6
   * - west column width
     - 45.79 um
     - port registers, action SRAM (8.93 x 42 um), four counter files
       (8.36 x 33.6 um) in two columns, AXI slave
   * - channels
     - 10.15 um between the column and P0, 10.37 um between partitions at
       a partition pitch of 86.40 um
     - run T4
   * - die
     - 409.05 um by 163.62 um, 2.50 to 1, with 15.71 um of slack at the east
       end of the spine
     - run T4

The port budgets of the west edge leave about 268 ps between a pin and its
register after the setup uncertainty, so no logic stands between them, the
port registers sit against the west edge and their clock arrives within 30 ps
of the mean.

Narrowed revision
~~~~~~~~~~~~~~~~~

The narrowed revision gives the east neighbour a strip of 7% of the base
die's width along the east edge, and keeps the height, the RTL, the column,
the spine's height and the channel between the column and P0. The same scripts build it with ``REVISION=narrow``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Narrowed
   * - strip
     -
     - 0.07 x 409.05 = 28.63 um
   * - die
     - 409.05 x 163.62 um
     - 409.05 - 28.63 = 380.42 um, on the 0.054 um site grid 380.376 x
       163.62 um (62,237 um2)
   * - partition die
     - 76.032 x 139.32 um, 51%
     - 72.036 x 139.32 um (core 69.876 um), 53.9% of the same cell and
       macro area, within the 56% allowed
   * - partition pitch
     - 86.400 um
     - snap(72.036 + 10, 0.432) = 82.080 um
   * - channels
     - 10.15 um (column to P0), 10.37 um
     - 10.15 um, 10.04 um
   * - east of P3
     - 15.71 um
     - 378.216 - (45.792 + 10.15 + 3 x 82.08 + 72.036) = about 4.0 um
       of core, enough for the event pins' buffers

The partitions stay in one row in R0 with the column's width and the spine's
height unchanged. The spine is 28.67 um shorter and carries the same signals,
so its track use per micron is unchanged, and the far partitions stand up to
13 um closer to the column, which shortens the AND chain and the access bus.

Every west, north and south pin keeps the base's layer, position and size:
the narrowed floorplan places them from a table written from the base's
placed database (``scripts/write_pin_table.tcl``), so they cannot drift.
North pins lie west of x = 205 um (the AXI pins over the slave and the
clock pins at x = 202.6 and 204.5 um), south pins under the column, and west pins on the west edge, so all of them stay inside the
narrowed die. The 33 east pins keep their heights, and so their order, on the
new east edge. ``make compare-pins`` checks both rules on the routed
databases.

The clock pins stay where they were, at the base die's middle, which is now
14.3 um east of the narrowed die's middle and 10.6 um west of the middle of
the partition row. The partition trunk is placed by query from the partition pins, so its
branch buffers move with the partitions, and its last buffers are sized to
the narrowed partition's own views. The power grid and its straps are the
base's, counted from the die's origin, so the M9 straps over the kept area
lie where they were. The bump model keeps the base's bumps, whose
easternmost centres lie at x = 380 um, and loses the feed points on the five
M9 straps in the strip (76 straps become 71). The same current then enters
a 7.5% smaller die over 7% fewer feed points, and the partition's own power
sits in a 5.5% narrower outline, so both levels' drops can rise. Each level of
the narrowed revision therefore has its own drop run against its share, and
the two are added against 3% per rail (``make ir-sum``).

Clocks in the layout
--------------------

The ``clk`` pin sits on the north edge near the middle of the spine. A
BUFx24 under the pin feeds two things: the register tree, which the tree
builder makes for the top's registers alone, and a trunk of our own to the
four partition clock pins (a root buffer, a branch buffer between each pair of
partitions and a last buffer over each pin). The last buffers are sized so
that each pin sees the register tree's mean arrival less the partition's own
insertion delay (the middle of its view's shortest and longest clock path),
so that the flops of both levels meet within 30 ps: the mean arrival at each
partition copy's flops lies within 30 ps of the mean at the top's registers,
and so does every port register and each clock's bridge registers, at SS and
FF (``make level-skew``). Sizing aligns means only, so each level's own
spread is held apart: the partition's by its own sign-off run (39 ps at SS
in run P5), the top's by the clock tree and the port register balance below,
and both by sign-off's clock checks. Where the trunk cannot be
that early, BUFx4 stages at the register tree's root delay the whole tree
alike. The tree builder's macro tree gave the register tree 175 ps of delay
buffers in run T3, which this layout avoids.

Once routed, run T6's partition copies came out 22 to 34 ps after the top's
registers at SS and 10 to 20 ps after them at FF. With the last buffers aimed
15 ps earlier, the register tree took three BUFx4 root stages of about 20 ps
each in runs T7 and TN1. The base's copies came out 17 to 29 ps early at SS,
the narrowed top's 30 to 43 ps early, since the strongest last buffer had
left the east pair 16 ps ahead of the west pair. The trunk now aims 5 ps
early (``TOP_PARTITION_CLOCK_LEAD``). Root stages are added until no copy is
late, and each copy then gets up to two BUFx2 stages in front of its last
buffer and a size for that buffer, chosen together, since a last buffer's
size alone moves its pin by a few ps. The search chose BUFx2 last buffers
for P0 and P1 in run T8, whose slew at the pin made views written at 12 ps
alone read hold at SS 15 ps better than flat timing. The views are
therefore tabled by the clock pin's slew (``flow/rme_part/abstract.tcl``),
and the top reads each copy at the slew that its last buffer gives.

Leaves that span more than 30 um (``TOP_LEAF_SPAN``, width and height
together) are cut along their longer side, and each part gets a twin of the
leaf at its centre. The port register balance below can hang registers of
a whole branch on one leaf, and a BUFx8 leaf over 52 um of the spine gave
73 ps of clock slew at TT in run TN1, against 60 ps allowed.

The tree builder's branch points fall over the partitions, where no cell can
stand, and legalizing moved one of them to the column's south end. After the
tree is built, each buffer of the register tree is therefore moved to the
median of its driver and its loads, which took the register spread from 220
to 133 ps before repair in run T4. The clock net repair's buffers are added
after the tree and moved off the partitions before they are legalized.

In the narrowed revision the register trees' branches are then equalized
(``flow/scripts/top_clock_equalize.tcl``, ``TOP_EQUALIZE``). The tree
builder balances its branches on its own estimate, and the long wires to the
west strip get their buffers only after it: in run TN2 the ``clk``
registers' arrivals at placement fell in three groups about 60 ps apart and
spread over 173 ps at SS. Each branch point is taken from the root down,
and every child whose registers' mean lies more than half a stage ahead of
the latest child's gets BUFx2 stages under its input; children with fewer
than 5% of the branch's registers set no target. In the narrowed top this
took the ``clk`` registers from 234 to 339 ps to 325 to 375 ps at placement
(91 stages), and global route after the repair read -30.6 ps of setup
(TNS -0.58 ns) against -88.2 ps (TNS -8.1 ns) with the tree step alone. In
the base the same step set the launch leaf of the event words 52 ps after
their capture leaf, and global route read -129.0 ps against -106.1 ps, so
the base keeps the tree step alone.

SRAM clock pins are taken off before the tree is built. Hung on the register
tree above its nearest leaf, they arrived 50 ps after the register mean in
run T5, behind the long branch nets over the column, and the counters'
read-and-add missed setup by 119 ps. They now get a trunk of their own from
the pin buffer: a driver beside the pin, a root buffer among the macros and a
buffer beside each macro, sized so that the macro is clocked 50 ps before the
register mean (``TOP_SRAM_CLOCK_LEAD``). Reads then launch early, and the
macros' inputs get more hold time.

``cfg_clk`` has a small tree over the AXI slave. BUFx2 stages after its pin
bring the mean arrival of its bridge registers (those at either end of a path
between the clocks) to that of ``clk``'s bridge registers. Balanced on each
clock's whole mean instead, the ``cfg_clk`` bridge registers came out 37 ps
late at SS once routed (run T5). Balanced on placement estimates alone, they
came out 34 to 46 ps early once routed (run T12), so the global route step
adds stages again on its own wires, as many as bring the larger of the SS
and FF offsets lowest (run T13: +22.8 ps at SS, -15.3 ps at FF). Every register at the end of a path from
an input or to an output is a port register, in both clocks, the heads and
tails of the top's scan chains included, since sign-off counts those in
shift mode; only ``scan_en`` and ``test_mode``, which reach every scan flop,
are left out. Those whose leaf is more than 8 ps from 10 ps ahead of their
clock's mean are fed from further up their branch when late and from BUFx2
stages when early, on a leaf of their own where their leaf also drives other
branches. An early register behind a clock gate gets a leaf of its own after
the gate, and a late one there stays. No leaf climbs onto the net of a
clock gate or of the clock pin: in run T7 the command group's leaves had
climbed onto the output of its ICGx1, which then drove 17 loads at a slew of
425 ps.
A register's offset is the mean of its offsets at SS and FF (run T13; on SS
alone, T12's west port registers came out 15 ps later at FF, where input
hold binds). The flow reads its port budgets after these edits, so that the
reference register that ``at_mean_arrival`` chooses stays where it was
chosen. The layout flow repairs input hold 40 ps early (``input_hold_margin``
in its constraints, zero in sign-off's). Once routed, the port registers' clock in
run T7 came down its long branch to the west strip up to 40 ps after the mean
at FF, where the flow had placed it 10 ps ahead, and ``lk_field[35]`` missed
hold by 29.9 ps.
Leaving out the scan ports and the gated registers left ``u_engine.hold_q[63]``
54.3 ps and ``u_cfg.irq`` 72 ps early at SS in run T6.
Clock gates, behind one wrapper, gate the node words of each partition one word
at a time, the counter forwarding registers and the AXI register groups.

Power
-----

Partitions use M1 to M6: M1 and M2 rails, M5 and M6 straps, with the M6 straps
as their supply pins. The top adds M7 straps that join those pins and its own
grid to M8 and M9, which carry power only. The top is fed at bump sites of
the chip grid, modelled as feed points on the M9 straps. Every upper layer
has 0.4 ohm a square, so M8 and M9 straps stand every 5.4 um, 1.6 um wide,
as close as their spacing rule allows; at 10.8 um the column dropped 4 to 6%
(run T5). The counter files get M5 straps every 1.08 um over their M4 supply
bars, like the partition's leaf register file. The static drop of
3% per rail is shared, 1.0% inside the partition and 2.0% in the top. Each
SRAM instance adds the power that the requirements give (4 mW per 256x128,
3 mW per two-port macro and 2 mW for the 256x34). The top's drop analysis
loads each partition instance with its own measured power, macros and cells,
over its M6 supply pins, and fails if a partition has no load.
