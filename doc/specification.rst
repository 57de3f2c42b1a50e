=========================
Elgafar-LPM specification
=========================

Elgafar-LPM is the IPv4 longest-prefix-match engine of an eight-pipeline
switch. It holds eight identical replicas of one routing table, one for each
packet pipeline, and a top level that loads the table over APB, broadcasts
every write to all replicas and collects their error reports. Each replica
takes one 32-bit destination address per clock and returns the next hop of
the longest matching route 13 cycles later, so the block answers 8 G lookups/s
at 1.0 GHz. It is built in ASAP7 for the slow corner (SS, 0.63 V, 100 C).

The ports, the registers and the outcome of every boundary case are given in
the Elgafar-LPM interface. This document describes how the block works and how
it is laid out.

Levels and names
================

The block has two levels, each hardened and checked by the sign-off command
on its own. The replica is hardened once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 12 16 44 28

   * - Level
     - Module
     - Contents
     - Sign-off configuration
   * - replica
     - ``lpm_replica``
     - one lookup pipeline and its 12 SRAMs
     - ``signoff/lpm_replica.toml``
   * - top
     - ``elgafar_lpm``
     - APB registers, command FIFO, bubble sender and broadcast, error
       collector, and the replicas ``u_replica0`` to ``u_replica7``
     - ``signoff/elgafar_lpm.toml``

The B0 stepping has a configuration of its own at each level. The clocks are
``clk_core`` (1.0 GHz) and ``pclk`` (100 MHz, asynchronous to it). The resets
are ``rst_core_n`` and ``presetn``, both active low. The modes are ``func``
and ``shift`` (scan shift at 100 MHz on both clocks). SRAMs, clock gates,
synchronizers and reset synchronizers stand behind wrappers (``lpm_sram_*``,
``lpm_clock_gate``, ``lpm_sync`` and ``lpm_reset_sync``), one module each.
Widths, target numbers, the codes and the hash matrices are defined once, in
the package ``lpm_pkg``. The number of hash ways, ``lpm_pkg::HASH_WAYS``, is
the block's size parameter (planned 4, accepted 3 to 5). It is 5, set at the
first placement as described in `Sizes and margins`_, and the figures below
are for five ways.

Lookup
======

The lookup follows the split routing lookup model of the paper "A
memory-efficient parallel routing lookup model with fast updates" (sections 3
and 4), with the split at bit 16. Routes of length 16 or less form the front
table, which the front trie searches with key bits 31 to 16. A longer route is
cut into its front half (bits 31 to 16) and its back part (length 1 to 16).
The back trie holds the back parts and searches them with key bits 15 to 0,
both tries at once. The leaf that the back trie finds names a group of long
routes. A hash table keyed by the front half and the group tells which route
of the group belongs to the key's front half. A hash hit is longer than any
front route, so it wins, and without one the front result stands.

Each trie has a root node in flops and three levels of stride 4, one SRAM per
level. The tries are leaf-pushed. When the table software pushes one group
into another, it merges them as the paper's section 4.3 describes, dropping
an entry that is a prefix of a longer entry with the same front key. A pending
entry (see `B0 stepping`_) counts as absent in that merge, so the route that
it replaces stays in the group until it is committed.

.. list-table:: Key nibbles
   :header-rows: 1
   :widths: 25 25 25 25

   * - Node
     - Front trie
     - Back trie
     - Memory
   * - root
     - key[31:28]
     - key[15:12]
     - flops
   * - level 1
     - key[27:24]
     - key[11:8]
     - 128 rows
   * - level 2
     - key[23:20]
     - key[7:4]
     - 256 rows
   * - level 3
     - key[19:16]
     - key[3:0]
     - 256 rows

Walk
----

A node holds a child bitmap C, a leaf bitmap L, a child base CB and a leaf
base LB. At each node the walk takes its nibble n and the index c carried
down from the parent, which is 0 at the root, and computes its run index::

    run = LB + popcount(L[n:0]) - 1    if L[n:0] != 0
    run = c                            otherwise

The run index wraps at 256 in the front trie and at 1024 in the back trie. At
the root, level 1 and level 2, a set C[n] sends the walk on to the child row
``CB + popcount(C[n-1:0])``, carrying ``run`` as the child's c. The child
row wraps at the level's rows, so level 1 uses the low 7 bits of the sum and
levels 2 and 3 the low 8 bits. Any other slot ends the walk with ``run``, and
level 3 ignores C. The front walk ends with the next-hop index F (8 bits) and
the back walk with the group G (10 bits). Index 0 means no route, so next-hop
row 0 and group 0 are reserved.

A set leaf bit marks where a run of equal leaves starts, so one index serves
every slot that one route covers, and a slot with no start at or below it
takes the index of its parent. A run that no route covers but that follows a
covered run needs a start of its own. In the back trie it points at a group
with no hash entries. In the front trie it points at a next-hop row with its
route bit clear, which the table builder allocates and may share.

Example
-------

Load 10.1.0.0/16 with next hop 0x000101 and 10.1.128.0/17 with next hop
0x000202 into an empty table. The /16 lies entirely in the front trie. The
/17 has front half 0x0A01 and the back part "1", which covers back root slots
8 to 15. One table that the builder can make is this:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Row
     - Contents
     - Codeword
   * - front root
     - C bit 0, CB 0
     - 0x0E00_0000_0000_0001
   * - front level 1 row 0
     - C bit 10, CB 0
     - 0x4600_0000_0000_0400
   * - front level 2 row 0
     - C bit 0, CB 0
     - 0x0E00_0000_0000_0001
   * - front level 3 row 0
     - L bits 1 and 2, LB 1
     - 0x7000_0100_0006_0000
   * - back root
     - L bit 8, LB 1
     - 0xE800_0100_0100_0000
   * - next-hop row 1
     - route, 0x000101
     - 0x8100_0101
   * - next-hop row 2
     - no route
     - 0x0000_0000
   * - next-hop row 3
     - route, 0x000202
     - 0xA900_0202
   * - hash way 0, row 0x92, entry 0
     - front key 0x0A01, group 1, back length 1, next-hop index 3
     - row 0x5800_0000_0000_0000_0000_0001_8401_0A01

Next-hop row 2 is the empty row that the initialization has already written,
so the builder need not write it.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Key
     - Walks
     - Hash
     - Result
   * - 10.1.0.5
     - front level 3 slot 1 gives F = 1. Back root slot 0 has no start at or
       below it and takes c = 0, so G = 0.
     - not read
     - row 1, hit, 0x000101
   * - 10.1.128.9
     - F = 1. Back root slot 8 gives G = 1.
     - way 0 hits, N = 3
     - row 3, hit, 0x000202
   * - 10.2.0.1
     - front level 3 slot 2 starts the uncovered run, F = 2. G = 0.
     - not read
     - row 2, no hit
   * - 11.1.128.9
     - front level 1 slot 11 is empty, F = 0. G = 1.
     - read, no entry matches
     - N = 0, no hit

The first key is the case that needs the carried index. With one index for
every set leaf bit counted from the base alone, slot 0 of the back root would
take the /17's group and return the /17's next hop.

Hashing and the final index
---------------------------

When G is not 0, each hash way turns the 26-bit vector v = {key[31:16], G}
(front half in bits 25 to 10, group in bits 9 to 0) into an 8-bit row. Bit j
of way w's row is the parity of ``H[w][j] & v``. When G is 0 the ways are not
read. The masks below are fixed in ``lpm_pkg``. All five ways are built.

.. list-table:: Hash masks H[w][j], 26 bits, hexadecimal
   :header-rows: 1
   :widths: 8 11 11 11 11 11 11 11 11

   * - Way
     - j = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 3a3bf14
     - 116bdb2
     - 07ac2fe
     - 3629cac
     - 1685798
     - 1207762
     - 16d81b0
     - 243a7ae
   * - 1
     - 17a50ba
     - 20ed6c8
     - 2871774
     - 1837d12
     - 0ccf6e0
     - 0ca185e
     - 3565c6a
     - 0ff81f8
   * - 2
     - 0031dbe
     - 202d56c
     - 12c57ca
     - 26f5c58
     - 1eba604
     - 3525e70
     - 152b19c
     - 32c477a
   * - 3
     - 0a8ade8
     - 0373aa6
     - 23a9b32
     - 132787e
     - 25dce2c
     - 23dde8a
     - 04cd956
     - 03af4e2
   * - 4
     - 2f190aa
     - 1b98d76
     - 0b557e4
     - 3ca8e50
     - 357554e
     - 2ced768
     - 0d278b2
     - 2ef6c0a

The example's entry hashes to rows 0x92, 0x6C, 0xBF, 0xEB and 0x93 in ways 0 to 4.
An entry hits when its back length is not 0, G is not 0, and its front key and
group equal the key's front half and G. The fifteen entries are compared at
once. The longest hit wins, and equal lengths go to the lower way, then to
the lower entry. The final index N is the winner's next-hop index, or F when
nothing hits. When N is 0 the next-hop table is not read.

A lookup uses both roots, each level row that its walks read, every hash row
when G is not 0, and next-hop row N when N is not 0. It reports an error when
any row that it used was uncorrectable. How that sets the result ports is
given in the interface.

Memories and row formats
========================

.. list-table::
   :header-rows: 1
   :widths: 28 26 12 34

   * - Memory
     - Macro
     - Count
     - Rows x bits
   * - trie level 1
     - ``fakeram7_128x64``
     - 2
     - 128 x 64
   * - trie levels 2 and 3
     - ``fakeram_256x64``
     - 4
     - 256 x 64
   * - next-hop table
     - ``fakeram7_256x32``
     - 1
     - 256 x 32
   * - hash ways
     - ``fakeram_256x128``
     - 5
     - 256 x 128

The target number of each memory is listed in the interface. The macros have
the pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``.
The address is captured at a clock edge, and ``rd_out`` holds that row's data
after the edge until the next edge with ``ce_in`` high. A write replaces the
row. A macro is never read and written in one cycle, and ``ce_in`` is low in
every cycle with neither. The kit has no simulation model of
``fakeram7_128x64``, and its other models merge a write into the old row, so
every simulation uses the project's own models of the four macros. The macros
have a typical Liberty view only, so every SRAM timing figure in this document
is an estimate.

.. list-table:: Node row data (57 bits, roots and levels of both tries)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - child bitmap C, bit n for slot n
   * - [31:16]
     - leaf bitmap L, bit n for slot n
   * - [39:32]
     - child base CB
   * - [49:40]
     - leaf base LB. The front trie uses [47:40] and writes [49:48] as 0,
       which the walk ignores. The back trie uses all 10 bits.
   * - [56:50]
     - 0, ignored

.. list-table:: Next-hop row data (26 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - next hop
   * - [24]
     - route, set when the row holds a route
   * - [25]
     - reserved, written 0

.. list-table:: Hash entry (40 bits, entry e at row data bits [40e+39:40e])
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - front key, the route's address bits 31 to 16
   * - [25:16]
     - group
   * - [30:26]
     - back length, the prefix length minus 16 (1 to 16), 0 for an empty
       entry
   * - [38:31]
     - next-hop index
   * - [39]
     - pending, carried to the compare and unused in A0

A hash row holds three entries in data bits [119:0].

SEC-DED codes
=============

Every row is protected by a Hsiao code that corrects one bit and detects two.
The three codes are used at their exact capacity.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 20 20

   * - Code
     - Data bits
     - Check bits
     - Codeword
     - Data in codeword
     - Check in codeword
   * - node
     - 57
     - 7
     - 64
     - [56:0]
     - [63:57]
   * - next-hop
     - 26
     - 6
     - 32
     - [25:0]
     - [31:26]
   * - hash
     - 120
     - 8
     - 128
     - [119:0]
     - [127:120]

The column of data bit i is the i-th r-bit value in this order: every value of
weight 3 in increasing order, then every value of weight 5, then of weight 7.
That gives 35 + 21 + 1 = 57 columns for r = 7, 20 + 6 = 26 for r = 6 and
56 + 56 + 8 = 120 for r = 8. Check bit j is the XOR of the data bits whose
column has bit j set. Data bit 0 has column 0x07 in every code, and the last
data bit has 0x7F (node), 0x3E (next-hop) and 0xFE (hash). The all-zero
codeword is valid and is the empty row.

The decoder computes the syndrome as the stored check bits XOR the check bits
of the stored data.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Syndrome
     - Outcome
   * - 0
     - clean
   * - equal to the column of data bit i
     - data bit i is flipped, corrected
   * - exactly one bit set
     - a check bit is wrong and the data is good, corrected
   * - any other value
     - uncorrectable

Replica pipeline
================

Every stage is one cycle and is registered at its end. Edge 0 takes the key.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - 0
     - key registered
   * - 1
     - both roots decoded and corrected, bitmap test, popcounts and add; the
       level 1 address is captured by the SRAMs
   * - 2
     - level 1 read and SEC-DED correction, registered
   * - 3
     - level 2 address captured
   * - 4
     - level 2 read and correction
   * - 5
     - level 3 address captured
   * - 6
     - level 3 read and correction
   * - 7
     - F and G registered
   * - 8
     - hash rows computed and captured by the hash SRAMs
   * - 9
     - hash rows read and corrected, registered with the fifteen pending bits
   * - 10
     - fifteen comparisons registered
   * - 11
     - length-priority select, N chosen, next-hop address captured
   * - 12
     - next-hop read and correction
   * - 13
     - result register on the port

Each trie level therefore has two cycles, one for the SRAM access and the
correction and one for the bitmap test, popcount and add. The roots are held
as their 64-bit codewords behind a clock gate. The codewords are decoded and
corrected in every cycle into a register that the root stage reads, because
the decode, the popcounts and the add do not fit in one cycle together. The
bubble therefore writes the roots one edge earlier than the slot's own read,
so the decoded root is new exactly for the key after the slot. An upset in a
root codeword register is corrected in every cycle.

Write bubbles
=============

A write bubble carries a target, a row and a 128-bit row that the top has
already encoded (node rows in bits [63:0], next-hop rows in [31:0], hash rows
in [127:0]). The replica registers a bubble at edge b in one register and
drops ``key_ready`` for one cycle, so edge s = b + 1 takes no key. That empty
slot travels down the pipeline, and the bubble writes its target at the edge
at which the slot would have used that memory.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Written at edge
   * - roots
     - s
   * - level 1
     - s + 1
   * - level 2
     - s + 3
   * - level 3
     - s + 5
   * - hash ways
     - s + 8
   * - next-hop table
     - s + 11

Every key taken before s therefore sees the old row and every key after s the
new one, at every stage, and each SRAM is read or written by one stage only.
The bubble register is free again after edge s + 11, so bubbles 16 cycles
apart never overlap.

Reset and initialization
========================

Each reset is synchronized into both clock domains by ``lpm_reset_sync``.
Its first flop is cleared by the raw reset at once, so that a pulse of any
width is held until the next rising edge, and two plain flops behind it take
both the assertion and the release into the clock. The synchronized reset
therefore falls two or three edges after the raw reset falls, rises three or
four edges after it rises, and always changes just after a rising edge of its
own clock. Every flop behind it uses it synchronously, and no port, register
or gate outside the synchronizers sees the raw reset. In ``shift`` mode,
``test_mode`` hands the raw reset past the synchronizers. The replica's
``rst_core_n`` is the core reset synchronized into ``clk_core`` and delayed
through the same three broadcast stages as the bubbles. Every functional flop
of the replica uses it synchronously, so every flop outside the reset
synchronizers can be a scan flop.

While the replica's reset is low, every pipeline valid bit is cleared, both
roots are set to the empty codeword, and ``key_ready`` and ``init_done`` are 0.
After it rises, a row counter writes the empty codeword into row 0 to 255 of
every SRAM at once (the 128-row SRAMs use the low 7 bits), and the replica then
raises ``init_done`` and ``key_ready``. The table reads as empty, with no ECC
error on any row.

Each key port at the top is gated by an open flag of the broadcast, a
``clk_core`` flop beside the replica that is high only while every reset stage
on the replica's way is high. The flag falls one cycle before the replica's
``rst_core_n`` and two before the replica's flops are cleared. While it is
low, ``keyP_ready`` is 0, ``keyP_valid`` does not reach the replica, and
``resultP_valid`` is held at 0. ``keyP_ready`` is the AND of the replica's
``key_ready`` flop and the flag, so every port changes only just after a
rising edge of ``clk_core``.

With the fall of ``rst_core_n`` between edges e0 and e1, the synchronized
reset is low after e2 (after e3 if its second flop resolved high), the
broadcast root after e3, the flag after e4 and the replica's ``rst_core_n``
after e5, and the replica's flops clear at e6. Keys are taken up to edge e4
(e5) and then dropped by the replica's reset with every other lookup in
flight. Results leave up to edge e4 (e5), and none leaves after it until
initialization is complete, so a result that leaves is always correct. No
key is taken while the logic behind the port is in reset, however short the
pulse. After the release the flag rises one cycle after the replica's reset
and finds ``key_ready`` still 0, and keys are taken once the replica has
initialized.

Either reset clears both sides of the command FIFO. Each side's reset is the
AND of both raw resets, synchronized into its own clock, and the pointer flops
clear synchronously while it is low. The ``clk_core`` side leaves reset about
4 ns after the release, long before the ``pclk`` side has had the three or
four edges that it needs, so it could read a write pointer from before the
reset. To avoid that, the write side raises a flag while it is in reset, and
the read side stays closed until it has seen that flag, through a
synchronizer, rise and fall again. The write side in turn leaves reset only
after three ``pclk`` edges, by which time the read pointer has long been
cleared and passed through its synchronizer. A pulse on one side alone can
therefore neither replay old commands nor lose the pointers' step. This
relies on ``clk_core`` running while the FIFO is reset.

A push is refused with ``pslverr`` while the FIFO's write side is in reset,
whichever reset put it there, while ``STATUS.core_reset`` is set, and while
the FIFO is full. Each of these is a ``pclk`` flop or follows from flops, so
the answer is settled before the access completes and matches what the write
pointer does at that edge. A push that is not refused is therefore always
written into the FIFO. ``pready`` is the AND of the synchronized APB reset and
a flop that follows it by one cycle. It falls with the synchronized reset,
just before the first edge at which the registers clear, and rises one cycle
after the registers leave reset, so no access completes while the logic
behind the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Unit
     - Core reset alone
     - APB reset alone
   * - replicas
     - reset, then initialized, so the table is empty
     - run on with the current table
   * - command FIFO
     - cleared
     - cleared
   * - bubble sender and broadcast
     - reset, and a bubble on its way is lost with the table
     - run on, so a command already sent still reaches every replica
   * - APB registers, error counters, error location and their copies
     - keep their values
     - reset

The error counters and the location sit in the ``clk_core`` domain but are
reset by the APB reset synchronized into ``clk_core``, so that a core reset
leaves what software reads unchanged.

Error reporting
===============

Each memory has its own corrected and uncorrected flag, raised at its own
fixed stage for each valid lookup that used one of its rows, so errors in the
same cycle are all counted. The replica reports one location a cycle by a
fixed priority, and ``err_dropped`` says that another location was lost. A
corrected row is not written back.

The flags return to the top through two register stages (column, then half).
The error collector adds the flags of all replicas into two 32-bit counters
and keeps the first uncorrected location since the last rearm, with the
lowest pipeline first within a cycle. A toggle handshake copies the counters
and the location into ``pclk`` registers continuously, and a rearm crosses
back as a toggle. The registers that software reads are listed in the
interface.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Job
   * - APB registers
     - ``pclk``
     - control, status, error registers, command staging, and encoding of a
       staged command into a bubble row, with a raw bypass
   * - command FIFO
     - both
     - four commands of 140 bits (target 4, row 8, codeword 128), written in
       ``pclk`` flops and read in ``clk_core`` under Gray pointers
   * - bubble sender
     - ``clk_core``
     - pops a command when the FIFO is not empty, every replica has
       ``init_done``, and at least 16 cycles have passed since the last bubble
   * - broadcast
     - ``clk_core``
     - a balanced register tree, three stages to every replica: a root
       register, one for each half (west and east), and one for each column,
       which pipelines P and P + 4 share. The replica reset takes the same
       stages.
   * - error collector
     - ``clk_core``
     - counters and the first uncorrected location, copied to ``pclk``
   * - synchronizers
     - both
     - ``lpm_sync`` (two flops with a synchronous reset) and
       ``lpm_reset_sync``

``init_done`` returns from the replicas through the same two stages as the
error flags.

Every crossing between the two clocks is listed below. Each is constrained by
``set_max_delay -ignore_clock_latency`` of 1 ns (one ``clk_core`` period) and
``set_false_path -hold``, one line for each crossing, so that the data always
settles before the synchronized control that qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Crossing
     - Direction
     - Why it is safe
   * - FIFO write pointer
     - ``pclk`` to ``clk_core``
     - Gray code through ``lpm_sync``. One bit changes for each push, so the
       reader sees the old or the new pointer.
   * - FIFO read pointer
     - ``clk_core`` to ``pclk``
     - Gray code through ``lpm_sync``, for ``fifo_full`` and ``fifo_empty``
   * - FIFO entries
     - ``pclk`` to ``clk_core``
     - An entry is written no later than the write pointer that marks it
       and is not changed until the read pointer has passed it. The pointer
       spends two ``clk_core`` edges in the synchronizer, longer than the
       1 ns bound on the entry's path, so the entry is stable whenever it is
       read.
   * - replicas' ``init_done``
     - ``clk_core`` to ``pclk``
     - The AND of all eight, registered, then ``lpm_sync``. It is a level
       that changes once for each core reset.
   * - error counters and location
     - ``clk_core`` to ``pclk``
     - A toggle handshake. The data is held in a ``clk_core`` register from
       the request toggle until the acknowledge returns.
   * - error location rearm
     - ``pclk`` to ``clk_core``
     - A toggle through ``lpm_sync``, one event for each change
   * - resets
     - raw to both
     - ``lpm_reset_sync`` in each domain, for each reset and for the FIFO's
       combined reset. The raw reset reaches only the synchronizer's first
       flop and its ``test_mode`` bypass. ``STATUS.core_reset`` is
       ``rst_core_n`` synchronized into ``pclk`` this way.

Floorplan
=========

The die is a rectangle of 686 x 358 um. The replicas stand in two rows
of four, pipelines 0 to 3 along the north edge from west to east and 4 to 7
along the south edge, so pipelines P and P + 4 share a column. The south row
is mirrored about the x axis, so every replica has its key and result pins
on the die edge and its other pins on the spine edge. The channels between
replicas are 10 um wide, within the 12 um limit. The spine between the rows
is about 24 um high and holds the top's logic, with the APB block at its west
end.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Pins
     - Count
   * - north
     - key and result ports of pipelines 0 to 3, each group above its
       replica
     - 340
   * - south
     - key and result ports of pipelines 4 to 7
     - 340
   * - west
     - APB ports, ``pclk`` and ``presetn``, with ``clk_core`` and
       ``rst_core_n`` at the southwest corner
     - 86
   * - east
     - ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
     - 14

A replica has 85 pins on its die edge (46 key, 39 result) and 192 on its spine
edge (clock, reset, 141 bubble, 39 error, ``init_done``, ``scan_en`` and
eight scan pins).

Inside a replica (described for the north row), the front trie's three SRAMs
stand in a column on the west side and the back trie's on the east side, level
1 nearest the key pins, with their pins facing the logic between the columns.
The five hash ways stand upright on the spine side as two back-to-back pairs
and one more way, with their pins facing the comparators. The next-hop table stands near the
result pins. No macro is rotated, so that its pins, which lie on one vertical
edge on M4, stay reachable along the horizontal M4 tracks.

Signals use M1 to M5 inside a replica and M1 to M7 at the top, whose M6 and M7
wires run over the replicas. M8 and M9 carry only power.

Clocking
========

``clk_core`` enters at the southwest corner and runs along a placed
double-width trunk to the middle of the spine (about 495 um), then through a
buffered H-tree to the eight replica clock pins (about 252 um to each), so
that every replica pin has the same wire length. Each replica builds its own
tree from its pin, and the eight copies are one layout. The top's own
``clk_core`` flops take their clock from the same H-tree with a latency target
equal to the replica pin's latency plus the replica's internal latency, so
they are balanced with the replicas' flops and the broadcast needs no large
hold repair. ``pclk`` has a small tree at the west end of the spine. Clock
gates are ICG cells behind ``lpm_clock_gate``, with their test enable on
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS
     - Value
   * - top tree, port to each replica pin
     - 290 ps, within 30 ps between replicas
   * - replica tree, pin to every flop and SRAM
     - 230 ps, skew 50 ps
   * - top flops, latency target
     - 520 ps
   * - insertion, port to any sink
     - 600 ps limit
   * - skew across all replicas and the top's flops
     - 100 ps limit

The insertion is 290 + 230 = 520 ps, 546 ps with the 5% derate and about
571 ps with the 25 ps of the port's driver, which leaves 29 ps against the
limit. The skew is at most 30 ps between replica pins plus 50 ps inside a
replica, 80 ps, which leaves 20 ps for the top's flops around their target.

Power
=====

A replica has M1 and M2 rails along its rows and M5 straps, which are its
power pins: VDD and VSS pairs every 10.8 um over its full height. The rails
between a trie column's halo and the first strap beyond it are fed from one
end only. The top has M1 and M2 rails and M5 and M6
straps around the replicas, its own M6 and M7 straps over them, and an M8 and
M9 mesh over the whole die. Each rail has a 16 um bump every 50 um in both
directions, on every fourth M9 strap.

The static IR-drop limit of 3% for each rail is shared between the levels,
because their drops add. A replica's own analysis feeds every M5 strap as an
ideal source and sees only the drop inside the replica, so the replica gets
0.5% and the top, which carries the current of all eight replicas from the
bumps to their straps, gets 2.5%. The analysis runs at the typical corner,
0.7 V, so the shares are 3.5 mV and 17.5 mV.

Currents
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Power
     - Current a rail at 0.7 V
   * - SRAMs of a replica, assumed at 3 mW for each ``fakeram_256x128``
       and 2 mW for each other SRAM (5 x 3 + 7 x 2)
     - 29 mW
     - 41 mA
   * - a replica in its own sign-off run on the workload (35.0 mW of it in
       the SRAMs)
     - 42.2 mW
     - 60 mA
   * - the top's own cells
     - 5.2 mW
     - 7 mA
   * - the block, eight replicas and the top
     - 343 mW
     - 490 mA

The analysis takes each replica at its own run's power, which is above the
SRAM assumption, so the grid is sized on 60 mA a replica. Averaged over the
die (0.246 mm2) that is 2.0 uA/um2.

Bumps and mesh
--------------

A bump serves a 50 x 50 um cell, 5 mA on average and 6 mA over a replica.
The M8 and M9 straps are 1.6 um wide, every 12.19 um on M8 and 12.5 um on M9,
0.25 ohm for each um of strap at 0.4 ohm a square, so the mesh acts as a sheet
of about 3 ohm a square in each direction. Spreading 6 mA from a 16 um pad over a 50 um cell
costs about I R / (2 pi) ln(50 / 8) = 5 mV, under a third of the top's share,
so the 50 um bump pitch stands. The sign-off configuration feeds each bump at
three points 6 um apart along its M9 strap under the pad.

Straps over the replicas
------------------------

The analysis hands a replica's current to the middle of each of its M5 pin
shapes, so 60 mA enters the top along one line across the replica, about
3.5 mA a strap. An M5 strap is 2.14 ohm for each um, and a V5 cut is
11.8 ohm. With plain 0.288 um M6 straps every 5.4 um, the nearest crossings
lie 2.5 to 2.9 um from the middle and hold four cuts each, so a strap reaches
M6 through about 4.3 ohm, 15 mV before the current leaves the replica. The
M6 straps then carry it up to 5.4 um sideways to an M7 strap (1.32 ohm for
each um), and M7 up to 6.25 um to an M8 strap (0.74 ohm for each um). The
top's straps over a replica are therefore placed on that line:

- A 0.6 um M6 pair (the belt) straddles the line. M6 may be at most 0.64 um
  wide. Each crossing with a replica strap holds 27 cuts (0.44 ohm) 0.35 um
  from the middle (0.74 ohm of M5), so a strap reaches M6 through about
  1.2 ohm, and through 0.9 ohm with the plain M6 straps 2.7 um to either side,
  which keep the 5.4 um pitch. That is about 3 mV at 3.5 mA.
- Pairs of 0.544 um M7 straps stand over the replica's M5 pairs, every
  10.8 um, so the current rises from the belt where it enters.
- An M8 pair straddles each row's line, 1.3 um to either side. The two lines
  are 182.8 um apart, and a pitch of 182.8 / 15 = 12.19 um, the nearest to
  the M9 pitch of 12.5 um, puts a pair on both.

The flow finds the line, the replica's strap pitch and the rows by query, so
the grid follows a change of the replica's pins.

.. list-table:: Static IR drop at sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - VDD
     - VSS
     - Share
   * - top, layout R11
     - 3.72%
     - 3.94%
     - 2.5%
   * - top, grid on the line
     - 1.99%
     - 1.78%
     - 2.5%
   * - replica
     - 0.290%
     - 0.291%
     - 0.5%

The grid figures are from the power and IR-drop groups of the sign-off
command on the layouts of the run record "Top static IR drop". The levels add
up to 2.28% against 3%. A strap pair just outside each trie column's halo,
which feeds the one-ended rails from both ends, gave the replica the same
figures in a trial and is not in the flow. Because the SRAMs have only typical views, every drop
figure is an estimate.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path or setting
     - Top
     - Replica
   * - key inputs, input delay against the mean clock arrival
     - 450 ps
     - 500 ps
   * - result outputs and key ready, output delay
     - 500 ps
     - 550 ps
   * - APB inputs and outputs
     - 4 ns
     -
   * - ``clk_core`` uncertainty, setup and hold
     - 30 ps, 10 ps
     - 30 ps, 10 ps
   * - ``pclk`` uncertainty, setup and hold
     - 300 ps, 300 ps
     -
   * - on-chip variation on cells and wires
     - 5%
     - 5%
   * - ``shift`` mode, both clocks
     - 10 ns, 30 ps and 10 ps
     - 10 ns, 30 ps and 10 ps

The top spends at most 50 ps on each key or result wire between its port and
the replica's pin, which gives the replica's budgets. Hold is also checked at
the fast corner. The raw resets reach only the first flop of each reset
synchronizer, whose clear pin is bounded by a 1 ns maximum delay with no hold
check. The key ports' gates are timed from ``clk_core`` like any other output.
The compare-select path keeps at
least 40 ps of setup slack at SS for the B0 gate. Whether an SRAM access and its
correction fit in one cycle rests on the typical-only SRAM model, so that
margin is an estimate.

In the ``func`` mode ``scan_en`` is held at 0, so every scan flop (SDFHx*)
takes D, and nothing that reaches its SI pin is captured. The timer still
checks hold at SI through the cell's unconditional hold arc, and under the
300 ps ``pclk`` uncertainty that check put delay cells on every hop of chain 5.
The ``func`` constraints therefore remove the hold check from ``pclk`` to the
SI pins of the ``pclk`` registers (``set_false_path -hold``), and the
``shift`` mode times the same hops with its own 10 ps. The exception is true
only while ``scan_en`` stays 0 for the whole of functional operation, so the
testbench must check that in every functional run. The ``clk_core`` chains
keep their SI hold check in both modes.

Scan
====

Every flop outside the reset synchronizers is a scan flop. A replica has four
chains, which never leave ``clk_core``. At the top, chains 0 to 3 run through
chain k of replicas 3, 2, 1, 0, 4, 5, 6 and 7, chain 4 holds the top's own
``clk_core`` flops and chain 5 its ``pclk`` flops, so no chain crosses a
clock domain. The chains are stitched by location after the first placement.
``scan_en`` is also the test enable of every clock gate. ``test_mode`` only
bypasses the reset synchronizers, and the replica has no such input, because
its flops use the reset synchronously.

Spare cells
===========

Spare groups are placed by script after global placement. A group holds a
NAND2, a NOR2, two inverters, an AO22 and a scan flop, with a tie cell that
holds their inputs low. The kit has no 2:1 mux cell, so the AO22 with one
inverter serves as the mux. A spare flop has its data input tied, its clock
on its domain's clock net before the tree is built, or on an existing leaf
after it, and its scan input in a chain. The groups in the APB block hold
``pclk`` flops.

Each level holds at least 2% of its cell area in spares, and every cell must
have a full group within 25 um. The replica's groups stand on a grid over its
free core, and it came out at 61 groups and 2.27% of its cell area.

At the top, the groups are placed for the rows, not for the cells of the
moment. Repair, the clock trees and the ECO stage can put a cell on any free
row, including the edge strips and channels that hold no cell at global
placement. Every 2.5 um bin that a row crosses must therefore be reached by a
group, judged from the bin's far corner, with half the group's width and
1 um of legalization taken off the reach. The share is sized on the cell area
that the routed layout will have, which is the placed cell area times
``SPARE_AREA_GROWTH`` (1.4, the growth from global placement to the routed
layout R12). If you change the hold repair, measure the growth again. Each
round of the ECO stage checks the reach and the share again after its repair
and adds groups where either falls short, so a growth set too high costs area
and one set too low costs a round, but neither costs reach.

The top's rows form strips 7 to 24 um wide, so reach rather than area sets
the count. The routed top of the record "Top ECO timing and spare groups"
has 133 groups, 3.21% of its cell area (4.54% at placement), and no cell is
farther than 22.2 um from a spare of each kind.

B0 stepping
===========

A0 ships first, and B0 follows as a metal-only stepping that adds two
functions, each built from at most 30 spare cells. No cell is added, moved or
resized, and every layer below M1 stays as in A0. Each change is a script
on the routed A0 database. Its RTL is a patch in ``eco/`` that make applies to
a copy of the frozen RTL (``make b0-copy``), the changed netlist is proved
equal to that copy, and the result is signed off to the A0 limits with the
base layers frozen, by ``signoff/lpm_replica_b0.toml`` and
``signoff/elgafar_lpm_b0.toml``. The hand-off includes a layout XOR of A0 and
B0, which must show no difference below M1.

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 18 10

   * - Level
     - Change
     - A0 flops and nets it starts from
     - Spare cells
     - Cells
   * - replica
     - a pending hash entry never hits
     - ``u_hash.hash_pending_q[14:0]`` (edge 9) and the pending flops' own
       outputs, and each entry's miss and hit nets ahead of
       ``u_select.hit_q``
     - 15, each a NOR2 or an AO22
     - 15
   * - top
     - ``STATUS[16]``, a sticky write-one-to-clear bit, set by a push that
       finds the command FIFO full
     - ``push_while_full``, ``status_write_strobe`` and
       ``status_read_select`` of ``u_apb``, ``pwdata[16]``, the APB reset,
       ``scan_en``
     - 2 scan flops, 3 AO22, 1 NAND2, 2 NOR2, 3 INV
     - 11

The pending change is the one that the customer must approve together with
its table software. It stands alone: if it is left out, the replica keeps its
A0 layout, the top takes the A0 replica's views, and only the top's change is
made.

The kept flops and nets carry keep attributes through synthesis and layout
(DR-3). The instance names and distances below come from the routed A0
layouts built from commit 702ac44 (``6_final.def`` of each level), and
distances are Manhattan distances between cell centres. A new A0 layout gives
other names, so the ECO script does not take them from here. It finds the
kept nets and flops by name and the spare cells by query on the database that
it is given, and it takes only spare cells that are unused in A0.

ECO rules
---------

The ECO changes connections and nothing else. It runs the router on the nets
that it changed and no other step: no buffer, diode or filler is inserted, no
design-rule or timing repair runs, and antenna violations are fixed by layer
jumps alone. The instance lists of A0 and B0 must therefore be the same, which
the frozen-layout check of the B0 sign-off shows.

Spare cells are chosen where the timing is tightest first. At the replica the
entries are served in the order of their A0 setup slack at SS, lowest first.
Each entry tries the three nearest free NOR2 cells and the three nearest free
AO22 cells, times each on the placement's wire estimate, and keeps the one
that leaves the most setup slack at SS. A spare group can therefore give its
NOR2 to one entry and its AO22 to another. At the top, each cell of the change
takes the free spare of its kind whose new connections are shortest in total.
A connection to an existing net is measured from the spare cell to the
nearest cell on that net, between cell centres.

The ECO stops with an error when a connection of a spare cell is longer than
50 um in the replica (``B0_MAX_JOIN``, twice the 25 um reach of the spare
grid) or 120 um at the top (``B0_TOP_MAX_JOIN``), or when the best spare of a
replica entry leaves less than the 40 ps that the plan reserves for the B0 gate
(``B0_MIN_SLACK``). The top's cells sit on ``pclk`` paths whose inputs arrive
hundreds of ps ahead of the latest input of the same gate, far more than a
120 um wire adds. Distance alone does not hold
that reserve, because a spare cell of the smallest drive slows down sharply on
a long wire: entry 9, whose A0 slack is the lowest, would keep an estimated
9.8 ps with a NOR2 and miss by 40.8 ps with an AO22 if every one of its
connections were 50 um long. The extracted B0 replica is then timed by the
sign-off command, and the run record gives the hit registers' slack.

Pending routes
--------------

In B0 the hit of hash entry e (way e / 3, slot e mod 3), registered at edge
10, is::

    hit_q[e] = used & (length[e] != 0) & (key[e] == front half) & (group[e] == G) & ~pending[e]

where ``pending[e]`` is ``u_hash.hash_pending_q[e]``, bit 39 of the entry after
correction, registered at edge 9. A pending entry therefore takes no part in
the length-priority select at edge 11.

In the A0 netlist each entry's compare ends in an OR4 that gathers the miss
terms (the miss net), and an inverter behind it drives the D pin of
``u_select.hit_q[e]`` (the hit net). The pending flop, a scan flop with only
QN, drives the kept net ``u_hash.hash_pending_q[e]`` through an inverter.
Each entry takes one spare cell in one of two forms:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Form
     - Inputs
     - D pin of ``hit_q[e]``
   * - NOR2
     - the miss net and ``hash_pending_q[e]``
     - moves from the old inverter to the NOR2, and the old inverter stays in
       place with its output open
   * - AO22 as an AND2
     - A1 and B1 on the hit net, A2 and B2 on the pending flop's QN
     - moves from the old inverter to the AO22, and the old inverter drives
       the AO22

Both forms give ``~miss & ~pending``. The NOR2 replaces the inverter on the
path, while the AO22 adds its own delay behind it.

.. list-table:: Spare cell for each entry, distances in um (to the two input
   drivers, then to ``hit_q[e]``), setup slack at SS in ps
   :header-rows: 1
   :widths: 12 24 14 20 14 16

   * - Entry (way, slot)
     - Spare cell
     - Form
     - Distances
     - A0 slack
     - B0 estimate
   * - 0 (0, 0)
     - ``spare_group25_ao224``
     - AO22
     - 11.9, 14.2, 30.5
     - 349.3
     - 249.4
   * - 1 (0, 1)
     - ``spare_group25_nor21``
     - NOR2
     - 7.0, 23.2, 38.2
     - 328.2
     - 283.3
   * - 2 (0, 2)
     - ``spare_group17_nor21``
     - NOR2
     - 11.4, 4.5, 47.5
     - 358.7
     - 261.0
   * - 3 (1, 0)
     - ``spare_group26_ao224``
     - AO22
     - 7.7, 18.2, 20.3
     - 377.2
     - 278.1
   * - 4 (1, 1)
     - ``spare_group34_nor21``
     - NOR2
     - 27.3, 18.7, 24.8
     - 386.9
     - 276.6
   * - 5 (1, 2)
     - ``spare_group26_nor21``
     - NOR2
     - 2.4, 19.0, 20.7
     - 370.4
     - 320.8
   * - 6 (2, 0)
     - ``spare_group19_nor21``
     - NOR2
     - 15.4, 9.5, 24.9
     - 394.0
     - 293.8
   * - 7 (2, 1)
     - ``spare_group27_ao224``
     - AO22
     - 9.8, 22.2, 10.1
     - 229.2
     - 150.1
   * - 8 (2, 2)
     - ``spare_group27_nor21``
     - NOR2
     - 12.6, 23.5, 7.2
     - 242.7
     - 191.0
   * - 9 (3, 0)
     - ``spare_group29_nor21``
     - NOR2
     - 3.1, 20.9, 20.2
     - 191.9
     - 133.1
   * - 10 (3, 1)
     - ``spare_group28_nor21``
     - NOR2
     - 13.7, 18.7, 3.4
     - 211.1
     - 173.0
   * - 11 (3, 2)
     - ``spare_group28_ao224``
     - AO22
     - 18.4, 26.3, 3.1
     - 208.6
     - 131.9
   * - 12 (4, 0)
     - ``spare_group29_ao224``
     - AO22
     - 4.4, 13.7, 19.7
     - 198.2
     - 125.3
   * - 13 (4, 1)
     - ``spare_group30_nor21``
     - NOR2
     - 11.9, 9.5, 32.2
     - 201.8
     - 117.7
   * - 14 (4, 2)
     - ``spare_group30_ao224``
     - AO22
     - 11.9, 8.4, 33.2
     - 198.7
     - 85.1

The spare cell stands at the end of the compare stage (edge 9 to edge 10).
The A0 slacks come from the routed A0 replica (``6_final.v`` with its SS SPEF
and the functional constraints in OpenSTA, whose worst path, 47.7 ps at a back
level 3 SRAM address, equals the flow's own report). The B0 estimate keeps
each entry's A0 arrival at its OR4 input and the A0 clock at its register, and
times the OR4, the inverter where it stays, and the spare cell again from
their SS Liberty with the 5% late derate, each loaded by 0.173 fF/um of wire
over the distances above. It then adds the new wires' Elmore delay
(0.0323 kOhm/um, derated too) and the register's setup time for the new
slew. Entry 14 is the worst:

.. list-table:: Entry 14 at SS, in ps
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - A0
     - B0 estimate
   * - arrival at the OR4 input (C)
     - 836.8
     - 836.8
   * - OR4
     - 67.8
     - 73.2
   * - old inverter
     - 38.2
     - 34.3
   * - spare AO22, 33.2 um to the register
     -
     - 82.8
   * - new wires (11.9 and 33.2 um)
     -
     - 3.7
   * - arrival at D
     - 942.8
     - 1,030.8
   * - clock at ``hit_q[14]`` (edge 10, after uncertainty and pessimism
       removal)
     - 1,177.7
     - 1,177.6
   * - setup time
     - 36.2
     - 61.7
   * - slack
     - 198.7
     - 85.1

The loss of 113.6 ps is mostly the AO22 (82.8 ps) and the slower setup
behind its 95.5 ps output slew (25.5 ps). The OR4 term is timed with the old
inverter's pin on top of the A0 load, a few picoseconds on the safe side.
The select stage behind (edge 10 to edge 11, from ``hit_q`` to the next-hop
SRAM's enable) does not change and keeps 84.4 ps, so both stages stay above
the 40 ps reserve. Hold at FF is met as well: every input of a new cell
changes at 161.4 ps or later (the earliest pending flop output, in the form
that takes it), and the latest hold requirement of a hit register is
147.6 ps, before the spare cell's own delay is counted. These figures are
estimates. The release run's sign-off of the B0 replica gave setup +53.2 ps
and hold +8.5 ps, the same as A0 (record "Release 1.0").

A pending entry counts as absent in the table software's merge of pushed
groups (DR-9), so the route that it replaces stays in the group. A lookup that
meets a pending entry as its longest match then gets the next route down:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Matching routes for the key
     - Result
   * - a pending entry and a shorter committed entry (10.1.130.5/32 pending
       over 10.1.130.0/24)
     - the shorter entry
   * - a pending entry and a covering front route only
     - the front route
   * - a pending entry and no covering route
     - no route (``result_hit = 0``, ``result_error = 0``)
   * - the entry after its pending bit is cleared
     - the entry, when it is the longest match
   * - a committed entry and a second committed entry of the same length,
       as while a route is moved to a new entry and the old one is not yet
       removed
     - the entry in the lower way, and in one way the lower slot

A move keeps the old entry and the new one in the table at once, so the new
entry needs a free slot in its row of some way until the old one is removed.
The capacity model fills the ways to 97 to 100% (Sizes and margins), and a
table loaded that far may have no slot free for a move.

FIFO overflow bit
-----------------

``STATUS[16]`` (``push_while_full``) is set by a push that finds the command
FIFO full. The set term is the kept A0 strobe::

    push_while_full = psel & penable & pready & pwrite & (paddr[11:2] == CMD_PUSH) & fifo_full

where ``fifo_full`` is the FIFO write side's full flag, which ``STATUS[2]``
reads. It does not look at the core reset, so a push that finds the FIFO full
sets the bit even when the core reset refuses it as well, and a push that
only the core reset refuses leaves the bit. ``pready`` is 0 during the APB
reset, so no push sets the bit then. A write to ``STATUS`` with bit 16 set
clears it. Its reset value is 0, the APB reset clears it, and a core reset
alone leaves it, like the other APB registers. A push and a write to
``STATUS`` never complete in the same ``pclk`` cycle, so the bit is never set
and cleared at once. The logic gives the set priority all the same, as for
bits 8 and 9. The bit does not drive ``irq``.

While the replicas run, the sender takes a command every 16 ns and a push
takes at least two ``pclk`` cycles (20 ns), so the FIFO fills only while the
replicas initialize after a core reset. A second core reset can then meet the
full FIFO. The FIFO's write side enters reset through its own synchronizer,
two or three ``pclk`` edges after ``rst_core_n`` falls, and its full flag
clears at the next edge. A push into the full FIFO that completes at one of
the first three ``pclk`` edges after the fall therefore sets the bit, one at
the fourth edge may or may not, and a later one finds the FIFO empty and
leaves the bit. The order is free only at the fourth edge. An APB reset that
meets a push can let the push set the bit, but the reset then clears it, so
the bit reads 0 after every APB reset.

A sticky bit in one rising-edge flop cannot be built from spares, because of
hold. Every ``pclk`` path that starts and ends on the rising edge must hold
for the 300 ps ``pclk`` uncertainty, and A0 meets that with hold buffers on
every such path (four HB4 cells on the D path of ``STATUS[8]``). In the
routed A0 top of commit 702ac44 at FF (OpenSTA with its FF SPEF),
``push_while_full`` changes from 178 ps, ``pwdata[16]`` from 119 ps, and a
flop's own output from about 106 ps, against a hold requirement of 377 ps at
the spare flop. That is 200 to 270 ps of delay to add on each of
these paths, while a spare inverter gives 5 to 15 ps at FF. The B0 bit is
therefore taken on the falling edge, and a rising-edge copy closes its loop:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Flop (in ``u_apb``)
     - Edge
     - Next state
   * - ``push_while_full_q``
     - falling
     - ``push_while_full | (rst_n & push_while_full_copy & ~(status_write_strobe & pwdata[16]))``
   * - ``push_while_full_copy``
     - rising
     - ``push_while_full_q``

The next state is written in the form that the spare gates build, with the
APB reset in the hold term and none on the set term, so the RTL and the
gates agree for every input without relying on ``pready``. Every path into
either flop starts on the other edge and has half a period of hold margin.
The bit takes a push at the falling edge inside its access phase, half a
cycle before the rising edge that completes it, so the APB inputs must be
settled by then, which the 4 ns input budget gives.

``STATUS[16]`` reads ``push_while_full_copy``. Reads see the same value as
they would from ``push_while_full_q``, because that flop changes only at a
falling edge inside the access phase of a push or a ``STATUS`` write, and the
copy takes it at the rising edge that completes that transfer, before any
later read. The path to ``prdata[16]`` then starts on the rising edge and
takes a full cycle like bits 8 and 9, whose A0 path from ``sticky[0]`` to
``prdata[8]`` has 4,736.5 ps of setup slack at SS.

The falling edge comes from the clock wrapper ``lpm_clock_invert``
(``u_apb.u_overflow_clock``), whose output is
``(pclk & scan_en) | (~pclk & ~scan_en)``, the function of the spare AO22
and its two inverters. The functional constraints hold ``scan_en`` at 0 and
the shift constraints hold it at 1 by case analysis, so the timer sees the
inverted ``pclk`` in the ``func`` mode and ``pclk`` itself in the ``shift``
mode, and the clock through the AO22 is unate in each. Equivalence holds
``scan_en`` at 0 as in A0, which both B0 configurations set, and it compares
``push_while_full_q`` as a flop on the falling edge of ``pclk``. The ECO
names the two spare flops after these registers, so that the equivalence
check pairs them by name.

.. list-table:: Top cells, distances in um
   :header-rows: 1
   :widths: 20 24 56

   * - Cell
     - Spare instance
     - Connections
   * - falling-edge flop
     - ``spare_84_sdfhx1_6``
     - ``clknet_leaf_0_pclk`` in A0, scan chain 5. D from the next-state
       AO22 (28.9), clock from the clock AO22 (0.9), QN to both inputs of
       the copy NOR2 (1.6)
   * - next-state AO22
     - ``spare_5_ao22x1_5``
     - A1 hold, A2 clear_n (46.0), B1 and B2 ``push_while_full`` (17.0 from
       its driver)
   * - clear NAND2
     - ``spare_4_nand2x1_1``
     - clear_n = NAND2 of ``status_write_strobe`` (43.3 from its driver) and
       ``pwdata[16]`` after its input buffer (29.1), to the AO22 (46.0)
   * - hold NOR2
     - ``spare_5_nor2x1_2``
     - hold = NOR2 of the copy's QN (1.6) and the APB block's active-high
       reset (4.2), the complement of ``u_apb``'s ``rst_n``, which A0 builds
       from ``bypass_n`` and ``synchronized_n`` of ``u_apb_reset_pclk`` and
       buffers to every APB register
   * - copy flop
     - ``spare_5_sdfhx1_6``
     - ``clknet_leaf_1_pclk``, scan chain 5, unchanged. D from the copy NOR2
       (31.5), QN to the hold NOR2 and the output inverter (0.8)
   * - copy NOR2
     - ``spare_84_nor2x1_2``
     - both inputs on the falling-edge flop's QN, an inverter that does not
       depend on the level of its group's tie cell
   * - output inverter
     - ``spare_6_invx1_3``
     - the bit from the copy's QN (42.8), to the read AO22 (35.6)
   * - read AO22
     - ``spare_15_ao22x1_5``
     - A1 ``status_read_select``, A2 the bit, B1 and B2 the net that drives
       the first hold buffer of ``prdata[16]`` (11.4), whose input it then
       drives (12.4)
   * - clock AO22 and two inverters
     - ``spare_84_ao22x1_5``, ``spare_84_invx1_4``, ``spare_84_invx1_3``
     - clock = ``pclk`` XNOR ``scan_en``, from ``clknet_leaf_0_pclk`` (0.3
       from a sink of that leaf) and the falling-edge flop's own ``scan_en``
       net

In the ``shift`` mode ``scan_en`` is 1, the clock AO22 passes ``pclk``
itself, and the falling-edge flop shifts on the rising edge like the rest of
chain 5, whose length does not change. The AO22 delays that flop's clock by
about 33 ps at FF, and the chain hop into the flop loses that much hold
slack. The ECO script therefore times the hop into each free ``pclk`` spare
flop in the ``shift`` mode at FF, on the sign-off parasitics of the routed A0
top, and takes the falling-edge flop only from those with 45 ps or more. On
the A0 of the clean run of commit e6329b5 the five hops had 23.9 to 79.9 ps,
and ``spare_84_sdfhx1_6`` alone qualified. The cells above are that run's
choice, with their joins in um from its ECO log. The sink moves from its leaf
to the AO22, so the frozen clock tree check must list it as an exception.

The read AO22 stands at the head of the four hold buffers that A0 put on
``prdata[16]``, so every A0 path to that port keeps them and gains the AO22's
delay, about 50 ps at SS against 207.7 ps of A0 setup slack at the port (the
same layout at SS, timed in the layout tool). The setup path into the
falling-edge flop is the tightest new one: with the A0 top's SS arrivals
(``status_write_strobe`` at 4,609 ps and ``push_while_full`` at 4,571 ps), the
NAND2 and the AO22 from their SS Liberty, the 46 ps of the clock AO22 and the
300 ps uncertainty, its setup slack is an estimated 95 ps.

Tests
-----

The bench changes for B0 are the patch ``eco/bench_b0.patch``, and ``make
bench-b0`` runs both benches on the B0 copy. The reference walk skips pending
entries, and the bench models ``STATUS[16]``, leaving the bit out of its
checks only after a refused push whose cause it cannot tell. The APB driver
changes its inputs 4 ns after a rising edge of ``pclk``, the end of the input
budget, so the falling-edge flop is tested with the least margin that a
master may give. The A0 tests that drive an access of their own still change
the inputs at a falling edge, and a setup phase that follows one of them
starts there. None of those accesses is a push or a write to ``STATUS``, and
``penable`` is low in a setup phase, so the falling-edge flop takes nothing
from them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Cases
   * - ``pending`` (both benches)
     - A pending /32 over its /24, over the /16 front route and over no
       route, and the commit of each. A route moved to an entry of the same
       length in a higher way and then in a lower way, checked while pending,
       after the commit and after the old entry is removed. Then a key with
       fifteen entries, one in each way and slot with mixed lengths, which are
       made pending from the longest down and committed again from the
       shortest up. Every result is checked against its expected next hop on
       every pipeline.
   * - ``overflow`` (top bench)
     - The bit after an APB reset, after a push that the core reset refuses
       with the FIFO not full, after accepted pushes, after the FIFO is
       filled while the replicas initialize (``STATUS[0]`` still 0), after a
       push into the full FIFO and after the FIFO drains. A write of 0 and a
       write of 1 to bit 16. A read in the transfer right after the setting
       push, a clear in the transfer right after the setting push, and a push
       into the full FIFO in the transfer right after a clear. A push into the
       full FIFO that completes two or three ``pclk`` edges after a second
       ``rst_core_n`` falls, which must set the bit. A core reset alone and an
       APB reset alone. ``irq`` stays low throughout.

.. list-table:: Results on the patched copy of the RTL and bench of commit b514ca6
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Result
   * - ``make bench-b0``, top bench, 12 runs
     - all pass, 8.000 lookups a cycle, latency 13. The second-reset push
       completes 3 ``pclk`` edges after ``rst_core_n`` falls.
   * - ``make bench-b0``, replica bench, 6 runs
     - all pass
   * - the same 18 runs in the four-state simulator (its rule is in
       ``tools/``)
     - all pass
   * - the four-state reset check (``make check-reset-x``) on the B0 RTL
     - pass, no unknown output after reset, ``STATUS`` reads 0x0000_0009
   * - the B0 bench on the A0 RTL, runs ``pending`` and ``overflow``
     - all three fail, as they must (the /32 answers while pending, and
       ``STATUS[16]`` reads 0)
   * - sign-off of ``lpm_replica_b0``, groups lock, design, bench, mutants
     - pass, 30 of 30 mutants and 20 of 20 in control logic caught
   * - sign-off of ``elgafar_lpm_b0``, groups lock, design, bench, mutants
     - pass, 30 of 30 mutants and 20 of 20 in control logic caught
   * - layout, equivalence and timing of both B0 configurations
     - not yet run, because the B0 layouts are still to be made

Sizes and margins
=================

The replica outline is set by 54% utilization, counted as cells, taps and
macros over the core. With five ways the twelve macros' LEF outlines, which
placement counts, cover 10,905 um2 (their Liberty areas add up to 10,664
um2). The plan's figure of 24,000 cells at about 0.11 um2 gives 2,650 um2 of
cells and taps, and (10,905 + 2,650) / 0.54 = 25,100 um2, a core of about
158 um square.

The number of hash ways was set at the first placement, because hold repair,
spares and the tree add cells that synthesis does not show. The replica placed
9,998 cells with three ways, 11,633 with four and 13,324 with five (the
record of that run is in ``runs/hash_ways.rst``). Five ways come nearest the
planned 24,000, so ``HASH_WAYS`` is 5. The placed count is about 55% of the
plan's estimate, so the planned size of a replica is corrected to the
measured 13,400 cells, and the block's total to about 123,000 placed cells.

.. list-table:: Replica outline by hash ways
   :header-rows: 1
   :widths: 25 25 25 25

   * - Hash ways
     - Macro outlines
     - Placed cells
     - Replica side
   * - 3
     - 8,096 um2
     - 9,998
     - 140 um
   * - 4
     - 9,500 um2
     - 11,633
     - 148 um
   * - 5
     - 10,905 um2
     - 13,390
     - 159 um

With five ways the replica is 159 x 159 um and places at 53.6% utilization
(2,154 um2 of cells, 114 um2 of taps and 10,905 um2 of macros over a core of
24,557 um2). The die width is 4 x 159 + 3 x 10 = 666 um plus the pin margins,
686 um in all, and its height 2 x 159 + 24 = 342 um plus the margins, 358 um.
The spine offers about 16,000 um2. The top places 15,638 cells (the synthesis
gave 6,959), of which about 2,700 are hold buffers on ``pclk`` paths, where
the 300 ps hold uncertainty applies, about 700 are the key and result port
gates and buffers beside the replicas, and 525 are spares. The routed top
of the clean sign-off run (layout R13) holds 17,179 cells, of which 3,938 are
hold cells and 931 are spares. The clock and IR-drop margins are derived in
`Clocking`_ and `Power`_.

Each hash way holds 256 rows of three entries, 768 entries in all, which
bounds the long routes that a way can hold. The reference model's capacity
estimate (``python3 -m model.capacity``, generator seed 7, long routes only,
400 front keys in 12 /8 regions) fills the ways until a placement fails:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Long-route mix
     - 3 ways
     - 4 ways
     - 5 ways
   * - /24 only
     - 766 a way
     - 767 a way
     - 767 a way
   * - switch (/24 mostly, some /23, /27, /30, /32)
     - 423 a way
     - 392 a way
     - 361 a way
   * - spread from /17 to /32, mostly /24 and /32
     - 87 a way
     - 85 a way
     - 80 a way

The ways are 97% to 100% full in every case. The planned figure of about 770
long routes a way holds only when every long route has the same length. A
shorter long route is copied into every group that a longer route splits off
below it, and a run that returns to its parent's group after a covered run
needs a group of its own with a copy of that group's entries, so a /32 under
busy /24s costs about 13 entries.

The next-hop table's 255 usable rows serve the front runs, the rows without a
route and the next hops of long routes together. With short routes alone the
model fits 220, 198 and 187 routes of /16 or shorter with 16, 64 and 256
different next hops, and the next-hop table is always the first to fill. These
figures are estimates from the model and are the table software's limits as
well as the hardware's.

Estimates
=========

The figures below are planned estimates until they are measured. Each
measured figure is entered with the run that made it. The number of hash ways
is set between 3 and 5 at the first placement to bring the placed cell count
nearest the planned size, and if it is still far from it, the planned size is
corrected here.

.. list-table::
   :header-rows: 1
   :widths: 34 18 28 20

   * - Figure
     - Planned estimate
     - Measured
     - Run
   * - cells a replica (synthesis, then first placement), five ways
     - 24,000
     - 11,803, then 13,390; the planned size is corrected to 13,400
     - replica placement at commit 2ac1bb3
   * - cells at the top (synthesis, then placement)
     - 12,000
     - 6,959, then 15,638
     - top placement at commit 5c06937
   * - placed cells in all
     - 204,000
     - 122,758
     - the two placements above
   * - long routes a hash way (the model's capacity estimate)
     - about 770
     - 767 (/24 only), 361 (switch mix), 80 (spread mix)
     - ``python3 -m model.capacity``, seed 7
   * - long routes a replica with five ways
     - about 3,800
     - 3,838 (/24 only), 1,809 (switch mix), 402 (spread mix)
     - ``python3 -m model.capacity``, seed 7
   * - replica outline at 54% utilization
     - 159 x 159 um with five ways
     - 159 x 159 um, 53.6%
     - replica placement at commit 2ac1bb3
   * - die
     - about 686 x 358 um
     - 686.0 x 358.3 um, channels 10.02 um, spine 24.06 um
     - top placement at commit 5c06937
   * - functional setup slack at SS after placement, before the tree
     - at least 0 ps
     - replica +43.4 ps, top +75.4 ps
     - the two placements above
   * - clock insertion, port to any sink
     - about 571 ps
     - 603.4 ps with the 5% derate, skew 105.5 ps
     - ``make check-flat-timing`` on the final layouts of ea98b46
   * - replica tree, pin to flops and SRAMs at SS
     - 230 ps, skew 50 ps
     - mean 224.1 ps, latest 246.8 ps, spread 37.4 ps
     - replica clock tree at ea98b46
   * - top tree, port to each replica pin at SS
     - 290 ps within 30 ps
     - 259.3 to 289.8 ps, spread 30.5 ps
     - top R10 at ea98b46
   * - compare-select setup slack at SS
     - at least 40 ps
     - A0: 191.9 ps compare (entry 9), 84.4 ps select. B0: an estimated
       85.1 ps compare (entry 14), select unchanged
     - routed A0 replica of commit 702ac44 in OpenSTA, and the B0 estimate
       in `Pending routes`_

Every timing figure that involves an SRAM rests on a typical-only model and
stays an estimate after it is measured.
