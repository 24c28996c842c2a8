Agama-RME interface
===================

Agama-RME is seen from outside through four groups of ports: the lookup link
and its results on the west edge, the AXI4-Lite slave and the interrupt on the
north edge, the event stream on the east edge, and the scan ports on the south
edge. This page gives every port and register of ``rme_top`` and of the search
partition ``rme_part``, with the cycle on which each result appears and the
outcome wherever two requests can meet on one address or resource.

Cycles are counted in ``clk`` periods. "Edge *k*" is a rising edge of ``clk``.
A value "presented for edge *k*" is stable across that edge and is sampled by
it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 833.333 ps.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, ``clk`` divided by two, rising edges aligned with
       rising edges of ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Configuration reset, active low, asserted asynchronously.
   * - ``lk_valid``
     - in
     - 1
     - ``clk``
     - A lookup is presented in this cycle. There is no back-pressure.
   * - ``lk_field``
     - in
     - 64
     - ``clk``
     - Four 16-bit keys. Field *i* is ``lk_field[16i+15:16i]`` and is searched
       by partition *i*.
   * - ``lk_length``
     - in
     - 14
     - ``clk``
     - Frame length in bytes, added to the byte counter of the result.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result is presented in this cycle.
   * - ``res_rule``
     - out
     - 8
     - ``clk``
     - Entry of the result: the first matching rule (0 to ``RULES``-1), 254
       for a miss, 255 for the fallback.
   * - ``res_action``
     - out
     - 27
     - ``clk``
     - Action word of that entry, corrected.
   * - ``res_fallback``
     - out
     - 1
     - ``clk``
     - The fallback entry was forced. ``res_rule`` is then 255.
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``cfg_clk``
     - AXI4-Lite write address. Bits 1:0 are ignored.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Byte strobes. Only ``4'hf`` writes a register.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - ``2'b00`` OKAY or ``2'b10`` SLVERR.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - Write response handshake.
   * - ``s_axi_araddr``
     - in
     - 16
     - ``cfg_clk``
     - Read address. Bits 1:0 are ignored.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``cfg_clk``
     - ``2'b00`` OKAY or ``2'b10`` SLVERR.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - Read data handshake.
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - Level interrupt from a register, high from the ``cfg_clk`` cycle after
       an enabled bit of ``IRQ_STATUS`` is set until the cycle after none is.
   * - ``ev_valid``
     - out
     - 1
     - ``clk``
     - An event word is presented in this cycle. There is no back-pressure.
   * - ``ev_data``
     - out
     - 32
     - ``clk``
     - Event word, format below.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable. Never registered.
   * - ``test_mode``
     - in
     - 1
     - shift
     - Enables every clock gate and holds both reset synchronizers released.
       Never registered.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - Scan chains. Chain 3p+j (p = 0 to 3, j = 0 to 2) is chain j of
       partition p. Chains 12 to 14 hold the top's ``clk`` flops and chain 15
       its ``cfg_clk`` flops. The RTL drives ``scan_out`` low in the
       top-level chains; the chains are stitched in the layout.

Lookups and results
-------------------

A lookup presented for edge *k* (``lk_valid`` high) gives exactly one result,
presented for edge *k* + 17, with ``res_valid`` high. The latency is the same
for every lookup, and results leave in the order of their keys. In a cycle with
no result, ``res_valid`` is low and ``res_rule``, ``res_action`` and
``res_fallback`` hold their last values. Their value across a core reset is
undefined.

The result is computed as follows.

1. Each partition *i* finds the interval of ``lk_field[16i+15:16i]`` and reads
   its bitmap. The bitmap bit *r* is set when rule *r* covers that interval of
   field *i*.
2. The four bitmaps are ANDed. The lowest set bit is the first matching rule
   *r*, and the entry is *r*. With no bit set, the entry is 254 (miss).
3. If any partition saw an uncorrectable word or an order or bound violation
   on this lookup, the entry is 255 and ``res_fallback`` is 1.
4. The action word of the entry is read and corrected, entry 255's too when
   the fallback was forced in step 3. If it is uncorrectable, the entry becomes
   255 and ``res_fallback`` is 1. Either way its check can send an event.
5. When ``res_fallback`` is 1, ``res_action`` is the fallback register, else
   the corrected action word.

Every result then adds 1 to the packet counter and ``lk_length`` to the byte
counter of ``res_rule``.

Partition access port
---------------------

``rme_part`` sees one slot per cycle. A slot is a lookup (``key_valid``), an
access (``acc_valid``) or empty; the top never raises both in one slot. Every
input is registered at the partition's edge, and ``bitmap`` and ``status_*``
are register outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the top's synchronized core reset (active low,
       synchronous).
   * - ``key_valid``
     - in
     - 1
     - The slot is a lookup.
   * - ``key_field``
     - in
     - 16
     - The partition's key.
   * - ``acc_valid``
     - in
     - 1
     - The slot is an access to this partition.
   * - ``acc_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``acc_mem``
     - in
     - 2
     - 0 node word in flops (index 0 to 20), 1 leaf word (0 to 63), 2 bitmap
       word of rules 0 to 119 (0 to 255), 3 bitmap word of rules 120 to 239.
   * - ``acc_index``
     - in
     - 8
     - Word index.
   * - ``acc_beat``
     - in
     - 1
     - Beat of a bitmap word: 0 carries codeword bits 63:0, 1 bits 127:64.
       Node and leaf accesses use beat 0 only.
   * - ``acc_data``
     - in
     - 64
     - Write data, a whole codeword or one half of one.
   * - ``bitmap``
     - out
     - ``RULES``
     - Corrected bitmap of a lookup, or read data of an access.
   * - ``status_corrected``
     - out
     - 1
     - A word read for this slot had one bit corrected.
   * - ``status_uncorrectable``
     - out
     - 1
     - A word read for this slot was uncorrectable.
   * - ``status_order``
     - out
     - 1
     - A node of this lookup broke the order or bound rule.
   * - ``status_beat_error``
     - out
     - 1
     - A beat 1 was dropped because no matching beat 0 preceded it.
   * - ``status_mem``, ``status_index``
     - out
     - 2, 8
     - Location of the reported word, coded as ``acc_mem`` and
       ``acc_index``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top. Never registered.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - Three ``clk`` chains, stitched in the layout; the RTL drives
       ``scan_out`` low.

A slot registered at edge *k* shows its ``bitmap`` and ``status_*`` after edge
*k* + 10, until edge *k* + 11. For a lookup, ``bitmap`` holds the corrected
bits of the interval's two bitmap words. For a read, ``bitmap[127:0]`` holds
the corrected codeword (node and leaf words in bits 54:0, zeros in 127:55) and
every other bit is 1. In an empty slot, a write, or an access for another
partition, every bit of ``bitmap`` is 1, so the top's AND chain passes the
addressed partition's word.

When a slot has several findings, the partition reports one: an uncorrectable
word before an order violation before a corrected word, and within a kind the
earlier level (flop levels 0 to 2, then the leaf, then the bitmap word of
rules 0 to 119, then that of rules 120 to 239). The location of an order
violation is the node that broke the rule. Each of the three ``status`` flags
is set for its own finding, so a slot can raise several flags while the
location follows the order above.

A write of a node or leaf word stores the codeword at once. A bitmap write
takes two consecutive accesses to the partition: beat 0 keeps ``acc_data``,
``acc_mem`` and ``acc_index``, and beat 1 with the same memory and index
writes the 128-bit word. Only accesses to this partition count: lookups,
empty slots and accesses for other partitions between the two beats keep
beat 0, while a read, a node or leaf write or another beat 0 replaces it (a
second beat 0 is kept in place of the first, with no error). A beat 1 whose
memory or index differs, or that follows anything but its beat 0, is dropped
with ``status_beat_error``, and the location fields then give the dropped
beat's memory and index. A core reset discards a kept beat 0.

Memory words
------------

Every stored word is a codeword of an extended Hamming code. For *k* data bits
and *r* Hamming check bits, the codeword positions 1 to *k*+*r* are numbered
from 1. Check bit *c_j* sits at position 2\ :sup:`j`, and the data bits fill
the other positions in increasing order, data bit 0 at position 3. Check bit
*c_j* is the XOR of the data bits whose position has bit *j* set. The overall
parity bit *p* is the XOR of all data and check bits. The stored layout is
data bits first, then *c*\ :sub:`0` to *c*\ :sub:`r-1`, then *p*.

.. list-table::
   :header-rows: 1

   * - Word
     - Data bits
     - Check bits
     - Stored layout
   * - Node (flops and leaf SRAM)
     - 48: boundaries *b0* [15:0], *b1* [31:16], *b2* [47:32]
     - 6 + 1
     - [47:0] data, [53:48] *c*, [54] *p*, [63:55] zero
   * - Bitmap word
     - 120: rule *r* at bit *r* (low word) or *r* - 120 (high word)
     - 7 + 1
     - [119:0] data, [126:120] *c*, [127] *p*
   * - Action entry
     - 27
     - 6 + 1
     - [26:0] data, [32:27] *c*, [33] *p*

On a read the syndrome *s* (the recomputed check bits XOR the stored ones) and
the parity mismatch *q* (the XOR of all stored bits) decide the outcome.

.. list-table::
   :header-rows: 1

   * - *s*
     - *q*
     - Outcome
   * - 0
     - 0
     - No error.
   * - any
     - 1
     - One bit in error: position *s*, or the parity bit when *s* = 0. It is
       corrected and ``corrected`` is reported. If *s* names no position of
       the code, the word is uncorrectable.
   * - not 0
     - 0
     - Two bits in error: ``uncorrectable``. The data are passed on
       unchanged.

Bits 63:55 of a node word are not part of the code. The flops do not store
them, the leaf SRAM stores what the engine writes (zero), and every read
returns zero there.

Registers
---------

The slave decodes ``s_axi_awaddr[15:0]`` and ``s_axi_araddr[15:0]`` with bits
1:0 ignored. An address outside the table below answers SLVERR, and a read of
one returns zero. A write with ``s_axi_wstrb`` other than ``4'hf`` changes
nothing and answers SLVERR. Writes to read-only registers answer SLVERR, except a write to ``STATUS``,
which clears bit 1 where the data has a 1 and answers OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x524d4501
     - Design identification.
   * - 0x04
     - ``CONFIG``
     - RO
     - see fields
     - [7:0] ``RULES``, [11:8] partitions (4), [19:16] event FIFO size (8, as in the drop rule of the event stream).
   * - 0x08
     - ``CTRL``
     - RW
     - 0x2
     - [0] scrubber enable, [1] event enable.
   * - 0x0c
     - ``STATUS``
     - RO, W1C on bit 1
     - 0
     - [0] busy, [1] aborted, [2] last read corrected, [3] last read
       uncorrectable, [4] last command dropped a beat.
   * - 0x10
     - ``IRQ_STATUS``
     - RO
     - 0
     - [0] scrubber found an uncorrectable word, [1] an event was dropped,
       [2] command done, [3] command aborted.
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``.
   * - 0x18
     - ``IRQ_CLEAR``
     - WO
     -
     - Writing 1 clears the ``IRQ_STATUS`` bit. Reads return zero.
   * - 0x1c
     - ``EV_DROP``
     - RO
     - 0
     - Events dropped, 32 bits, wrapping. Kept in the core domain.
   * - 0x20
     - ``SCRUB_PASSES``
     - RO
     - 0
     - [15:0] completed scrubber passes, wrapping. Core domain.
   * - 0x24
     - ``CMD``
     - WO
     -
     - [2:0] memory, [5:4] partition, [15:8] index, [31] write. Other bits
       are ignored. Reads return zero.
   * - 0x30 to 0x3c
     - ``DATA0`` to ``DATA3``
     - RW
     - 0
     - Write data, bit *n* of the word in ``DATA``\ *n*/32.
   * - 0x40 to 0x4c
     - ``INJECT0`` to ``INJECT3``
     - RW
     - 0
     - Error mask over the stored codeword, bit *n* in ``INJECT``\ *n*/32.
   * - 0x50 to 0x5c
     - ``RDATA0`` to ``RDATA3``
     - RO
     - 0
     - Read data of the last software read command: the corrected codeword,
       or the counter value. Kept through a core reset, cleared by a
       configuration reset.

Bits outside the listed fields read zero and are ignored on write.

Table commands
--------------

Software loads ``DATA0`` to ``DATA3`` (and ``INJECT0`` to ``INJECT3`` if it
wants to plant an error) and then writes ``CMD``. The memory codes are:

.. list-table::
   :header-rows: 1

   * - Code
     - Memory
     - Index
     - Data
   * - 0
     - node word in flops of partition *p*
     - 0 to 20 (0 root, 1 to 4 level 1, 5 to 20 level 2)
     - *b0*, *b1*, *b2* in data bits 47:0
   * - 1
     - leaf word of partition *p*
     - 0 to 63
     - as code 0
   * - 2
     - bitmap word of rules 0 to 119, partition *p*
     - 0 to 255 (interval)
     - bits 119:0
   * - 3
     - bitmap word of rules 120 to 239, partition *p*
     - 0 to 255
     - bits 119:0
   * - 4
     - action entry
     - 0 to 255
     - bits 26:0
   * - 5
     - packet counter
     - 0 to 255
     - 64-bit value in ``DATA1``:``DATA0``
   * - 6
     - byte counter
     - 0 to 255
     - as code 5

A write of a table word stores the data with check bits computed by the
engine, XORed with the ``INJECT`` mask. The mask is taken by this command only:
the slave clears ``INJECT0`` to ``INJECT3`` when it accepts a write command,
and scrub write-backs never use it. A write of action entry 255 also loads the
fallback register with the data bits (without the mask). A read returns the
corrected codeword in ``RDATA`` (the stored word unchanged when it is
uncorrectable) and sets ``STATUS`` bits 2 and 3 from its check. Only software
commands set ``IRQ_STATUS`` bit 2; scrubber commands never do. Scrub commands
change neither ``RDATA`` nor ``STATUS`` bits 2 to 4. A counter write sets the
counter to the given value, and a counter read returns a 64-bit snapshot in
``RDATA1``:``RDATA0``. A counter read sets ``RDATA3``, ``RDATA2`` and
``STATUS`` bits 2 and 3 to zero.

The ``CMD`` write answers SLVERR and starts nothing when the engine is busy,
the core domain is in reset, the memory code is 7, or the index is out of
range for the memory. Otherwise it answers OKAY, ``STATUS`` bit 0 reads 1 from
the next cycle, and it reads 0 once the command has completed; ``IRQ_STATUS``
bit 2 is then set. Only software commands make the engine busy for ``CMD``
and ``STATUS`` bit 0. A ``CMD`` is accepted while a scrub command runs.

The engine holds one command at a time and issues it into the next idle
slots. A software command waits for a scrub command that the engine already
holds, and goes ahead of the scrubber's next one. A node, leaf, action or
counter command takes one slot, and a bitmap write takes the next two idle
slots, with no other access to that partition between them. Lookups may pass
between the two beats.

A command completes once its write is in its memory (the register file, for
a counter) or its read data are in ``RDATA``. When its last slot is the idle
slot presented for edge *S* (``lk_valid`` low at that edge), ``STATUS`` bit 0
falls at edge *S* + *n*.

.. list-table::
   :header-rows: 1

   * - Code
     - *n*, read
     - *n*, write
   * - 0 to 3 (partition words)
     - 13
     - 13
   * - 4 (action entry)
     - 17
     - 17
   * - 5, 6 (counters)
     - 20
     - 20

The scrubber
------------

With ``CTRL`` bit 0 set, the scrubber reads every stored word in turn in idle
slots: for partitions 0 to 3, node words 0 to 20, leaf words 0 to 63, then
bitmap words 0 to 255 of rules 0 to 119 and of rules 120 to 239; then action
entries 0 to 255. After the last word it adds 1 to ``SCRUB_PASSES`` and starts
again. It has one read in flight at a time.

A word with a corrected error is written back with its corrected data and
fresh check bits, unless a software write to that word has completed since the
scrubber read it. An uncorrectable word is left as it is, sets
``IRQ_STATUS`` bit 0 and sends an event. Each scrub read and write-back is a
command of its own to the engine's arbiter, in the order given under Table
commands. The two beats of a bitmap write-back are never split by a
software access to the same partition. Counters are not scrubbed.

Event stream
------------

Events are written into a FIFO in the core domain whose head is the
``ev_data`` register. The FIFO sends one word per cycle on ``ev_valid`` and
``ev_data`` while it holds any. Up to five events can arrive in one cycle: one
from the action stage and one from each partition. In a cycle that begins with
*n* words (the one on ``ev_data`` included), the head leaves and the first
8 - *n* events of that cycle are written, in the order action stage, then
partitions 0 to 3. The rest are dropped and added to ``EV_DROP``. A cycle
therefore never begins with more than seven words. A word written in a cycle
leaves on ``ev_data`` at the earliest in the next cycle. A lookup or scrub
read presented for edge *k* finds its partition events in the cycle after
edge *k* + 12 and its action-stage event in the cycle after edge *k* + 16.
Each finding is held for one cycle in an offer register, so the FIFO takes
the partition events in the cycle after edge *k* + 13 and the action-stage
event in the cycle after edge *k* + 17, and the events of one cycle come from
different slots. ``CTRL`` bit 1 is applied in the cycle in which the FIFO
takes an event. A drop sets ``IRQ_STATUS`` bit 1. A core reset that takes
effect at the edge ending the drop's cycle, or at one of the next two edges,
may clear the drop before it is counted or reaches ``IRQ_STATUS``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:28
     - kind
     - 1 lookup corrected, 2 lookup uncorrectable, 3 order or bound violation,
       4 scrubber corrected, 5 scrubber uncorrectable
   * - 27:25
     - unit
     - 0 to 3 partition, 4 action table
   * - 24:23
     - memory
     - as ``acc_mem`` for a partition, 0 for the action table
   * - 22:15
     - index
     - word index
   * - 14:0
     - reserved
     - zero

A lookup sends at most one event per partition and one from the action stage.
A finding of kind 3 is sent as kind 3 even when the same partition also
corrected a word on that lookup. Software reads send no events. With ``CTRL``
bit 1 clear, no new events are written and none are counted as dropped, while
words already in the FIFO still leave.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer, followed by two plain flops from which every synchronous reset
of the domain is driven. The domain's logic therefore enters reset at the
third rising edge of its clock after the reset pin falls, and leaves it so
that the first rising edge at which ``lk_valid`` is accepted, or at which the
slave sees an AXI request, is the fourth after the first edge that samples the
pin high. The handshake then follows as under AXI4-Lite behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``rst_n`` alone
     - Lookups in flight, ``res_valid`` and ``ev_valid`` low, the event FIFO
       and the findings in its offer registers, ``EV_DROP``, the scrubber's
       position and ``SCRUB_PASSES``, the engine's command and busy state, a
       kept bitmap beat 0, the counters' forwarding state, and the counter
       updates of results presented for the edge at which the reset takes
       effect and for the two edges before it.
     - Every table, counter, action entry and the fallback register; all
       configuration registers, ``RDATA`` and ``STATUS`` bits 2 to 4.
   * - ``cfg_rst_n`` alone
     - The AXI transaction in flight, all ``cfg_clk`` registers (``CTRL``,
       ``IRQ_STATUS``, ``IRQ_ENABLE``, ``DATA``, ``INJECT``, ``STATUS`` bit 1),
       ``RDATA`` and ``STATUS`` bits 2 to 4. The ready and valid outputs are
       low as given under AXI4-Lite behaviour.
     - Lookups, results and events; a command that the core has accepted,
       which completes in full; every table.

While the core domain is in reset, ``lk_valid`` is ignored and ``CMD`` writes
answer SLVERR. Call *R* the ``clk`` edge at which the core domain enters
reset, the third after ``rst_n`` falls. A command that is waiting or in
progress at edge *R* is abandoned: ``STATUS`` bit 0 falls at edge *R*, bit 1
(aborted) and ``IRQ_STATUS`` bit 3 are set, and software must repeat it.
Every ``STATUS`` read that returns bit 0 clear for an abandoned command also
returns bit 1 set, so a read never shows such a command as neither busy nor
aborted. A command whose ``STATUS`` bit 0 fell at an edge before *R* has
completed: it is reported done, with ``IRQ_STATUS`` bit 2, and its write is in
place. With its last slot presented for edge *S*, a command is therefore done
when *S* + *n* < *R* (*n* as in the completion table) and abandoned otherwise,
in either ``cfg_clk`` phase.

An abandoned write leaves the memory word or counter with either its old or
its new value. A bitmap write cut between its beats leaves the old word in
place, since the partition discards the kept beat 0. An abandoned read may or
may not have loaded ``RDATA`` and ``STATUS`` bits 2 to 4.

While either domain is in reset, no new command is accepted and the core's
copy of the command toggle is loaded from the configuration side, so that
neither reset alone can make the core see a command that software did not
write.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and a lookup on one word
     - The write uses an idle slot and travels down the pipeline with it.
       Lookups in earlier slots see the old word at every level, lookups in
       later slots the new one. A lookup never sees half of a bitmap word,
       because the word is written at beat 1.
   * - Scrub write-back and a software write to the same word
     - Commands are whole and ordered. If the software write completes between
       the scrub read and its write-back, the write-back is cancelled.
   * - Software and scrub bitmap writes in alternate slots
     - Never interleaved within one partition: each bitmap write holds the
       partition for both beats.
   * - Counter write or read and results in flight
     - The counter access takes the place of a result in the counter pipeline.
       Results presented before the access's slot are in the old value (and
       are overwritten by a write); results after it count on top of the
       written value. Updates in flight never bring a cleared value back.
   * - Action write and lookups
     - As a table write. Entry 255 and the fallback register change in the
       same slot.
   * - ``CMD`` while busy
     - SLVERR, nothing starts, the pending command is unaffected.
   * - ``CMD`` in the first cycle after either reset
     - After ``cfg_rst_n``: accepted once the slave leaves reset if the engine
       is idle, else SLVERR. After ``rst_n``: accepted if the core has left
       reset, else SLVERR.
   * - Lookup in the first cycle after ``rst_n`` rises
     - Ignored until the fourth edge, as given under Resets, then accepted.
   * - Read of ``EV_DROP``, ``SCRUB_PASSES``, ``RDATA``, ``STATUS`` while the
       core updates them
     - The read returns the value at the ``cfg_clk`` edge that samples it.
       The domains are synchronous, so no value is torn.
   * - Two AXI requests at once
     - A write and a read are served independently. Each channel takes one
       transfer at a time.

AXI4-Lite behaviour
-------------------

The slave registers every input and answers from registers, because the
830 ps budgets on both sides leave no time for a handshake within one cycle.
It asserts ``s_axi_awready`` and ``s_axi_wready`` together, for one cycle, in
the cycle after it has seen ``s_axi_awvalid`` and ``s_axi_wvalid`` both high
with no write response waiting. The response follows with ``s_axi_bvalid`` in
the next cycle and is held until ``s_axi_bready``. A read is accepted with
``s_axi_arready`` in the cycle after ``s_axi_arvalid`` is seen high with no
read data waiting, and ``s_axi_rvalid`` follows in the next cycle. Each
channel thus takes at most one transfer every three ``cfg_clk`` cycles. Every
ready and valid output is low from the third ``cfg_clk`` edge after
``cfg_rst_n`` falls until the domain leaves reset.
