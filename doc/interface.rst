=====================
Elgafar-LPM interface
=====================

Elgafar-LPM answers IPv4 longest-prefix-match lookups for the eight packet
pipelines of a switch. The top level, ``elgafar_lpm``, contains eight copies
of the lookup block ``lpm_replica`` (instances ``u_replica0`` to
``u_replica7``), all holding the same routing table, and loads that table from
APB. Pipeline P (0 to 7) is served by ``u_replicaP`` alone. The lookup, the
row formats and the error-correcting codes are described in the Elgafar-LPM
specification. What you can see at the ports and registers of both levels is
given here.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - Level
     - Description
   * - ``clk_core``
     - both
     - 1.0 GHz. Every key, result, bubble, error and ``init_done`` port is
       sampled or driven on its rising edge.
   * - ``pclk``
     - top
     - 100 MHz, asynchronous to ``clk_core``. The APB ports and ``irq`` belong
       to it.
   * - ``rst_core_n``
     - top
     - Core reset, active low, asynchronous. A pulse of any width is seen.
   * - ``rst_core_n``
     - replica
     - Core reset, active low, synchronous to ``clk_core``. The top drives it
       from its own synchronizer.
   * - ``presetn``
     - top
     - APB reset, active low, asynchronous. A pulse of any width is seen.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` at 1.0 GHz, ``pclk`` at 100 MHz
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

Top-level ports
===============

The ports are listed in declaration order. The nine key and result ports
repeat for P = 0 to 7 before the APB ports.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     -
     - APB reset
   * - ``keyP_valid``
     - in
     - 1
     - ``clk_core``
     - a key is offered
   * - ``keyP_ready``
     - out
     - 1
     - ``clk_core``
     - the replica's ``key_ready`` AND the top's open flag, two ``clk_core``
       flops, so it changes only just after a rising edge
   * - ``keyP_addr``
     - in
     - 32
     - ``clk_core``
     - destination address
   * - ``keyP_tag``
     - in
     - 12
     - ``clk_core``
     - returned unchanged with the result
   * - ``resultP_valid``
     - out
     - 1
     - ``clk_core``
     - high for one cycle for each result
   * - ``resultP_tag``
     - out
     - 12
     - ``clk_core``
     - tag of the key
   * - ``resultP_hit``
     - out
     - 1
     - ``clk_core``
     - a route was found
   * - ``resultP_error``
     - out
     - 1
     - ``clk_core``
     - the lookup met an uncorrectable row
   * - ``resultP_next_hop``
     - out
     - 24
     - ``clk_core``
     - next hop of the route, 0 without a hit
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - from two ``pclk`` flops, 0 while the logic behind the port is in the
       APB reset and 1 otherwise
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - set only for a refused push
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, a level from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, nothing else
   * - ``scan_in``
     - in
     - 6
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     -
     - scan chain outputs

The key and result ports are wired straight to the replica, with no register
at the top.

Replica ports
=============

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous core reset, active low
   * - ``key_valid``, ``key_ready``
     - in, out
     - 1, 1
     - key handshake, ``key_ready`` from a flop
   * - ``key_addr``, ``key_tag``
     - in
     - 32, 12
     - as at the top
   * - ``result_valid``, ``result_tag``, ``result_hit``, ``result_error``,
       ``result_next_hop``
     - out
     - 1, 12, 1, 1, 24
     - as at the top, all from flops
   * - ``bubble_valid``
     - in
     - 1
     - high for one cycle for each table write
   * - ``bubble_target``
     - in
     - 4
     - memory to write (see `Memory targets`_)
   * - ``bubble_row``
     - in
     - 8
     - row to write
   * - ``bubble_data``
     - in
     - 128
     - the encoded row
   * - ``err_corrected``
     - out
     - 14
     - bit m pulses when a lookup used a corrected row of memory m
   * - ``err_uncorrected``
     - out
     - 14
     - bit m pulses when a lookup used an uncorrectable row of memory m
   * - ``err_target``, ``err_row``
     - out
     - 4, 8
     - one flagged location of this cycle
   * - ``err_dropped``
     - out
     - 1
     - more than one flag is set in this cycle
   * - ``init_done``
     - out
     - 1
     - the table is initialized and lookups are taken
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains 0 to 3

The widths of ``err_corrected`` and ``err_uncorrected`` are the number of
memories, 9 plus the number of hash ways (5). All error outputs come from
flops, and ``err_target``, ``err_row`` and ``err_dropped`` are 0 in a cycle
with no flag set.

Memory targets
==============

A table write names one of the replica's memories by its target number. The
same numbers are used by ``bubble_target``, ``err_target``, the bit index of
the error flags, ``CMD_TARGET`` and ``ERR_LOCATION``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 12 36

   * - Target
     - Memory
     - Rows
     - Row bits
     - Code
   * - 0
     - front root (flops)
     - 1
     - 64
     - node
   * - 1
     - back root (flops)
     - 1
     - 64
     - node
   * - 2, 3, 4
     - front levels 1, 2, 3
     - 128, 256, 256
     - 64
     - node
   * - 5, 6, 7
     - back levels 1, 2, 3
     - 128, 256, 256
     - 64
     - node
   * - 8
     - next-hop table
     - 256
     - 32
     - next-hop
   * - 9 to 13
     - hash ways 0 to 4
     - 256
     - 128
     - hash

Targets 14 and 15 name no memory. A write to them takes its slot and changes
nothing. The root targets ignore the row, and the 128-row memories use row
bits [6:0] and ignore bit 7. The row sits in the low bits of ``bubble_data``
(and of the command data words at the top), and the bits above the row are
ignored.

Lookups
=======

A key moves at a rising edge of ``clk_core`` at which ``keyP_valid`` and
``keyP_ready`` are both high. ``keyP_ready`` does not depend on
``keyP_valid``, and the block places no rule on ``keyP_valid``. You may raise,
hold or drop it in any cycle. ``keyP_ready`` is high in every cycle except
during a core reset and the table initialization that follows it, and in the
one slot that each table write takes. Without table writes, each pipeline
takes one key in every cycle.

A key taken at edge t has its result on the result ports in the cycle that
follows edge t + 13, so the latency is exactly 13 cycles for every key.
Results leave in key order, one per cycle, with ``resultP_valid`` high for
one cycle. There is no back-pressure, and the receiver must accept every
result. The other
result ports carry meaning only while ``resultP_valid`` is high.

The result is set by the rows that the lookup used and by its final index N,
which is the next-hop index of the longest matching hash entry or, when no
entry matches, the front trie's next-hop index (see the specification, section
Lookup).

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 28

   * - Case
     - ``hit``
     - ``error``
     - ``next_hop``
   * - a row that the lookup used was uncorrectable
     - 0
     - 1
     - 0
   * - N is 0
     - 0
     - 0
     - 0
   * - next-hop row N has its route bit clear
     - 0
     - 0
     - 0
   * - next-hop row N has its route bit set
     - 1
     - 0
     - row N bits [23:0]

Table writes
============

At the top, you write the table through the APB command registers (see
`Command staging`_). Each pushed command becomes one write bubble, which the
top sends to all eight replicas at the same edge. Commands take effect in the
order in which they were pushed, and the top sends them at least 16
``clk_core`` cycles apart. The only sign of a bubble at the key ports is that
``keyP_ready`` is low for exactly one cycle, in all eight pipelines at once.
Every key taken before that slot is looked up on the old row, and every key
taken after it on the new row.

At the functional clocks, once a read of ``STATUS`` that follows a push
returns ``fifo_empty = 1``, and no reset came between the push and the read,
every command pushed before has reached every replica, and every key taken
after that read completes sees the new rows.

At the replica, ``bubble_valid`` is high for one cycle before the edge b that
registers the bubble. ``key_ready`` is 0 in the cycle after edge b, so edge
b + 1 takes no key. That edge is the bubble's slot.

Errors
======

A row is corrected on its way through the pipeline, and the stored row stays
as it is. Every lookup that uses a faulty row therefore raises that memory's
flag again. Rows that a lookup does not use raise no flag, and neither do the
initialization and the bubble slots.

In the replica, ``err_corrected[m]`` or ``err_uncorrected[m]`` is high for one
cycle for each valid lookup that used a row of memory m that needed
correction or could not be corrected. Each memory raises its flag at its own
fixed stage, in the cycle after the edge given below, counted from the edge
that took the key.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Memories
     - Flag after edge
   * - roots
     - 2
   * - level 1
     - 3
   * - level 2
     - 5
   * - level 3
     - 7
   * - hash ways
     - 10
   * - next-hop table
     - 13

The memories in one row of this table raise their flags in the same cycle for
one lookup. ``err_row`` is 0 for the roots. After an uncorrectable row the
walk goes on with the row's data as stored, so the rows that it reads next are
used and flagged as usual.

At the top, the error collector adds the flags of all replicas into
``CORRECTED_COUNT`` and ``UNCORRECTED_COUNT`` and keeps the first uncorrected
location in ``ERR_LOCATION``. The two counters wrap around at 2\ :sup:`32`.
These three registers are copies, in the ``pclk`` domain, of registers in the
``clk_core`` domain. The ``clk_core`` counters include a flag five cycles
after the replica raises it, and the location three. The copies follow them
within 8 ``pclk`` cycles at the functional clocks, and a rearm shows in
``ERR_LOCATION`` within the same time.

Initialization
==============

While the replica's ``rst_core_n`` is low, every lookup in flight is dropped,
both roots are cleared, and ``key_ready`` and ``init_done`` are 0. After it
rises, the replica writes the empty row (all zeros) into every row of every
SRAM, which takes 256 cycles, and then raises ``init_done`` and ``key_ready``
together, after the 257th edge with ``rst_core_n`` high. The table then reads as empty, and every lookup misses with no
error until you load routes. ``init_done`` stays high until the next core
reset.

At the top, ``keyP_ready`` therefore rises about 264 ``clk_core`` cycles after
``rst_core_n`` rises: three or four cycles in the reset synchronizer, four in
the broadcast stages and the open flag, and 256 of initialization. The exact count is not part
of the interface, so wait for ``keyP_ready`` instead of counting.
``STATUS.init_done`` shows that every replica has finished.

Resets
======

Each reset can be asserted alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - ``rst_core_n`` alone
     - ``presetn`` alone
   * - lookups
     - ``keyP_ready`` and ``resultP_valid`` fall four or five ``clk_core``
       edges after ``rst_core_n`` falls, and lookups in flight then end
       without a result
     - go on with the current table
   * - table
     - emptied by the initialization
     - kept
   * - command FIFO
     - cleared, and the queued commands are lost
     - cleared, and the queued commands are lost
   * - APB registers, counters and ``ERR_LOCATION``
     - keep their values
     - return to their reset values
   * - APB port
     - works throughout, but refuses a push with ``pslverr`` while the
       FIFO's write side is in reset
     - ``pready`` falls two or three ``pclk`` edges after ``presetn`` falls
       and rises four or five edges after it rises

The cases at the edges of each reset are in `Where requests meet`_.

Scan
====

In ``shift`` mode both clocks run at 100 MHz, and every chain shifts on the
clock of its own flops. No chain crosses a clock domain, and the reset
synchronizers are on no chain. The chains are stitched in layout, so in the
RTL the replica's ``scan_out`` is 0, and so are all six top-level scan outputs.

With ``test_mode`` high the logic behind every port sees the raw resets, with
no synchronizer in between. ``pready`` then falls as soon as ``presetn``
falls and rises one ``pclk`` edge after it rises, and the key ports close two
``clk_core`` edges after ``rst_core_n`` falls. A reset pulse in this mode must
span a rising edge of both clocks, because the command FIFO's read side
opens only after its write side has been seen in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Chain
     - Clock
     - Path
   * - 0 to 3
     - ``clk_core``
     - ``scan_in[k]``, then chain k of replicas 3, 2, 1, 0, 4, 5, 6 and 7 in
       that order, then ``scan_out[k]``
   * - 4
     - ``clk_core``
     - the top's own ``clk_core`` flops
   * - 5
     - ``pclk``
     - the top's ``pclk`` flops

APB registers
=============

The APB port follows APB3. ``paddr`` is a byte address, accesses are word
aligned, and ``paddr[1:0]`` are not decoded. Because ``pready`` is 1 whenever
the APB reset has ended, every access completes in its access phase. Offsets
that are not listed read 0 and ignore writes, and so do the bits of a
register that are not listed. No access other than a refused push sets
``pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 14 38

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``INFO``
     - RO
     - 0x0000_0805
     - [3:0] hash ways, [11:8] pipelines
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - see below
     - state of the block, sticky error bits
   * - 0x08
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [8] corrected, [9] uncorrected
   * - 0x10
     - ``CMD_DATA0``
     - RW
     - 0
     - row bits [31:0]
   * - 0x14
     - ``CMD_DATA1``
     - RW
     - 0
     - row bits [63:32]
   * - 0x18
     - ``CMD_DATA2``
     - RW
     - 0
     - row bits [95:64]
   * - 0x1C
     - ``CMD_DATA3``
     - RW
     - 0
     - row bits [127:96]
   * - 0x20
     - ``CMD_TARGET``
     - RW
     - 0
     - [3:0] target, [15:8] row, [31] raw
   * - 0x24
     - ``CMD_PUSH``
     - WO, reads 0
     - 0
     - any write pushes the staged command
   * - 0x30
     - ``CORRECTED_COUNT``
     - RO
     - 0
     - corrected errors, 32 bits
   * - 0x34
     - ``UNCORRECTED_COUNT``
     - RO
     - 0
     - uncorrectable errors, 32 bits
   * - 0x38
     - ``ERR_LOCATION``
     - RO, a write rearms
     - 0
     - first uncorrected location

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``init_done``
     - RO
     - core
     - every replica has finished its initialization (synchronized)
   * - 1
     - ``core_reset``
     - RO
     - core
     - the core is in reset (synchronized)
   * - 2
     - ``fifo_full``
     - RO
     - 0
     - the command FIFO holds four commands
   * - 3
     - ``fifo_empty``
     - RO
     - 1
     - the command FIFO is empty
   * - 8
     - ``corrected``
     - W1C
     - 0
     - sticky, set when ``CORRECTED_COUNT`` changes
   * - 9
     - ``uncorrected``
     - W1C
     - 0
     - sticky, set when ``UNCORRECTED_COUNT`` changes
   * - 16
     - ``push_while_full``
     - W1C, B0 only (reads 0 in A0)
     - 0
     - sticky, set by a push that finds the FIFO full (see `B0 stepping`_)

Bits 0 and 1 of ``STATUS`` reflect the core's state after an APB reset, so
``STATUS`` reads 0x0000_0009 after both resets have ended and the replicas
have initialized. They follow the core within five ``pclk`` cycles. A change
of a counter caused by the first copy after an APB reset does not set bit 8
or 9. ``irq`` is registered in ``pclk`` and is high while any of
``STATUS[9:8]`` is set with its bit of ``IRQ_ENABLE``.

.. list-table:: ERR_LOCATION fields
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``row``
     - row of the recorded error, 0 for a root
   * - [11:8]
     - ``target``
     - memory of the recorded error
   * - [14:12]
     - ``pipeline``
     - replica of the recorded error
   * - 30
     - ``dropped``
     - an error was not recorded (see `Where requests meet`_)
   * - 31
     - ``valid``
     - an uncorrected error has been recorded since the last rearm

Any write to ``ERR_LOCATION`` rearms it. The location, ``dropped`` and
``valid`` clear, and the next uncorrected error is recorded.

Command staging
---------------

To write one row into every replica, write ``CMD_DATA0`` to ``CMD_DATA3`` and
``CMD_TARGET``, then write any value to ``CMD_PUSH``. The staged registers
keep their values after a push, so you can push the same command again or
change only some words.

With ``CMD_TARGET.raw`` clear, the top encodes the row. The data words supply
the data bits of the target's code (node for targets 0 to 7, next-hop for
target 8, hash for targets 9 and up), the top computes the check bits into
their places, and every bit above the codeword is 0. The data bits used are
[56:0] for a node row, [25:0] for a next-hop row and [119:0] for a hash row.
With ``raw`` set, the four data words are sent as written, check bits
included. That is how you write a row with chosen errors.

An accepted push enters a FIFO of four commands. The top sends a command as
a bubble once every replica has ``init_done``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A bubble and a key in one slot
     - They never meet. The bubble's slot has ``key_ready`` low, and a key
       held valid moves at the next edge.
   * - Two bubbles at the replica less than 16 cycles apart
     - Not allowed. A second bubble must not be registered before edge
       b + 16, and the top never sends one earlier.
   * - A bubble at the replica while ``init_done`` is 0
     - Ignored, and nothing is written.
   * - A push with the FIFO full
     - Dropped, and answered with ``pslverr = 1`` in that access. The FIFO
       and the staged registers are unchanged. In B0, ``STATUS[16]`` is set.
   * - A push while the core is in reset (``STATUS.core_reset`` set), or
       while the FIFO's write side is in reset, whichever reset put it there
     - Dropped, and answered with ``pslverr = 1``. The write side leaves reset
       three or four ``pclk`` edges after both resets are high, so a push
       right after a short core reset can still be refused. A push that is
       not refused is always written into the FIFO.
   * - A push while the replicas initialize
     - Accepted while the FIFO has room. The command waits in the FIFO until
       every replica has ``init_done``, and keys taken before its slot see the
       empty table.
   * - A push in the two or three ``pclk`` cycles after ``rst_core_n``
       falls
     - The order is free. The push is either refused with ``pslverr = 1`` or
       accepted and then cleared with the FIFO. The command is lost either
       way. A push into the full FIFO is always refused, and what it does to
       ``STATUS[16]`` in B0 is given in `Command FIFO overflow bit (B0
       only)`_.
   * - A W1C write to ``STATUS[9:8]`` in the ``pclk`` cycle in which the bit
       is set
     - The set wins, and the bit stays 1.
   * - A rearm and an uncorrected error in the same ``clk_core`` cycle
     - The error is recorded, and ``ERR_LOCATION.valid`` is 1 after the
       rearm.
   * - An APB access during ``presetn``, or in the first cycles after it
     - ``pready`` is 0 from the second or third ``pclk`` edge after the fall
       of ``presetn``, so the access waits. It completes when ``pready``
       rises, four or five ``pclk`` edges after ``presetn`` rises, and then
       acts on the reset values like any other access. An access that
       completes before ``pready`` falls acts as usual, and the reset then
       clears what it wrote.
   * - A key in the first edges after ``rst_core_n`` falls
     - ``rst_core_n`` is asynchronous, and the key ports close four or five
       ``clk_core`` edges after its fall, always just after a rising edge. A
       key taken until then is dropped without a result, like a key in
       flight.
   * - Keys in flight when ``rst_core_n`` falls
     - Dropped. ``resultP_valid`` falls with ``keyP_ready``, one cycle before
       the replica's reset, and stays 0 until the replica has initialized
       again. A result that leaves before then is correct.
   * - A key in the first cycle after ``rst_core_n`` rises
     - Not taken, because ``keyP_ready`` stays 0 from its fall until the
       initialization ends, however short the reset pulse. A key still held
       valid then is taken at the first edge with ``keyP_ready`` high.
   * - A key during ``presetn`` or in the first cycle after it
     - Taken and looked up as usual.
   * - Errors in several memories of one replica in one cycle
     - Every flag is set. ``err_target`` and ``err_row`` give the lowest
       target with an uncorrected flag, or, when there is none, the lowest
       target with a corrected flag. ``err_dropped`` is 1.
   * - Errors in several replicas in one cycle
     - Both counters add every flag of every replica. ``ERR_LOCATION``
       records the lowest pipeline that reports an uncorrected error.
   * - An uncorrected error that ``ERR_LOCATION`` does not record
     - ``ERR_LOCATION.dropped`` is set. That happens when the location is
       already valid, when another uncorrected error arrives in the same
       cycle, and when the recorded replica also raises ``err_dropped``.

B0 stepping
===========

B0 is a metal-only stepping of A0 that adds two functions, described here.
Everything else that you can see at the ports and registers is the same in
both steppings: the ports and their timing, the latency, the row formats, the
target numbers and every other register and bit. ``INFO`` reads the same in
both, so software cannot tell the steppings apart from the registers.

Pending hash entries (B0 only)
------------------------------

Bit 39 of a hash entry is its pending bit. A0 stores it and ignores it, so in
A0 an entry hits whatever the bit holds. In B0 an entry with the bit set never
hits, and the lookup goes on as if the entry were not there:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Matching entries for the key
     - Result in B0
   * - a pending entry and a shorter committed entry
     - the shorter entry's next hop
   * - a pending entry and a front route that covers it, no committed entry
     - the front route's next hop
   * - a pending entry, and no other route covers the key
     - no route (``resultP_hit = 0``, ``resultP_error = 0``)
   * - the same entry after you clear its pending bit
     - that entry, when it is the longest match
   * - two committed entries of the same length, such as a moved route's new
       entry and the old one that you have not yet removed
     - the entry in the lower way, and within one way the lower slot, as for
       any two hits of equal length

The pending bit is covered by the row's check bits like any other data bit,
so an error in it is corrected or reported in the usual way. You move a route
without a gap by writing the new entries with the bit set, then rewriting each
row with the bit clear, and only then removing the route that they replace.
Each row write is one command, so lookups see each entry either pending or
committed, never half written. Your table software must treat a pending entry
as absent when it merges pushed groups, so that the route it replaces stays in
the group until the entry is committed.

When the new entry has the same length as the old one, both hit between the
commit and the removal, and the one in the lower way and slot answers. The
new next hop therefore takes effect at the commit if the new entry is in the
lower place, and at the removal otherwise.

The same sequence works on A0 parts, where each new entry takes effect as soon
as it is written and the pending bit changes nothing, so your software does
not need to know the stepping. A move holds the old and the new entry in the
table at once, so it needs a free slot in the new entry's row of some way.
Keep some room in the hash ways for that, because a table loaded near the
capacity that the specification gives may have no slot free.

The B0 of this release has both functions.

Command FIFO overflow bit (B0 only)
-----------------------------------

``STATUS[16]`` (``push_while_full``) records that a push was lost because the
command FIFO was full. It is set by a write to ``CMD_PUSH`` that completes
while ``STATUS.fifo_full`` is 1, whether or not a core reset also refuses it.
While the replicas run, the top sends a command every 16 ns, faster than you
can push one, so the FIFO fills only while the replicas initialize after a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - ``STATUS[16]``
   * - a write to ``CMD_PUSH`` that finds the FIFO full
     - set to 1, and the push is refused with ``pslverr = 1`` as in A0
   * - a write to ``STATUS`` with bit 16 set
     - cleared to 0
   * - a write to ``STATUS`` with bit 16 clear, a read, an accepted push
     - unchanged
   * - a push refused only because of a core reset (``STATUS.core_reset``
       set, or the FIFO's write side in reset, with the FIFO not full)
     - unchanged
   * - ``presetn`` alone
     - cleared to 0, its reset value
   * - ``rst_core_n`` alone
     - unchanged
   * - a clear in the transfer right after the push that set the bit
     - 0
   * - a push into the full FIFO in the transfer right after a clear
     - 1
   * - a push into the full FIFO that completes at one of the first three
       ``pclk`` edges after ``rst_core_n`` falls
     - set to 1, and the push is refused
   * - the same push at the fourth edge
     - the order is free, so the bit is either set or unchanged
   * - a push from the fifth edge on, while the core is in reset
     - unchanged, because the reset has emptied the FIFO
   * - a push that ``presetn`` meets
     - 0 once the APB reset has acted, whether or not the push set it

A push and a write to ``STATUS`` never complete in the same ``pclk`` cycle,
because the APB port completes one transfer at a time. Should a set and a
clear ever meet, the set wins, as it does for bits 8 and 9. The bit does not
drive ``irq``, and ``IRQ_ENABLE`` has no bit for it.

The bit takes the APB inputs of a push or a clear at the falling edge of
``pclk`` inside the access phase, half a cycle before the rising edge that
completes the transfer. Those inputs must therefore be settled by that falling
edge, which the 4 ns APB input budget (Elgafar-LPM specification, section
Timing budgets) already requires.
