=========================
Elgafar-LPM design review
=========================

The architecture was reviewed before any design work, from the requirements
and the architecture alone, by working concrete cases through it and
recomputing its budgets. Every finding came with a failing case, and the
specification contains its fix. A later change to the architecture is
reviewed the same way.

The status column gives the result of the covering test or run, with the
commit it ran on, or says that it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 24 18 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1, FIFO pointers after a short reset
     - A 5 ns ``rst_core_n`` pulse with the FIFO empty at pointer 2. The core
       side clears its read pointer and leaves reset while it still sees
       write pointer 2, so old commands are sent again and the pointers lose
       step. A 3 ns ``presetn`` pulse fails the same way.
     - serious
     - Either reset clears both sides of the FIFO, and the read side stays
       closed until it has seen, through a synchronizer, the write side in
       reset and out of it again.
     - ``+test=core_reset`` and ``+test=apb_reset``, with a 3-cycle core
       reset and a 1-cycle APB reset in mid-traffic and commands queued, and
       a 3 ns APB reset (``+seed=2``)
     - pass at 5c06937
   * - DR-2, empty back nibble takes a longer route's group
     - With 10.1.0.0/16 and 10.1.128.0/17 loaded, key 10.1.0.5 finds back
       nibble 0 empty, yet base plus popcount gives the /17's group, which
       hits and returns the /17's next hop.
     - serious
     - Run-start leaf encoding with a carried index. Group 0 and next-hop
       row 0 mean no route, and group 0 never hits.
     - ``+test=routes``, with /0, /16 and /17 routes at empty back nibbles
     - pass at 5c06937
   * - DR-3, synthesis removes the B0 inputs
     - A0 synthesis removes the unloaded pending flops and their correction
       and folds the reserved status bit, so B0 needs 60 to 100 spare cells
       against 30.
     - serious
     - The fifteen corrected pending flops, the push-while-full strobe and the
       status read select and write strobe are kept through synthesis and
       layout. The compare-select path keeps 40 ps of setup slack.
     - ``tests/check_kept.py`` in CI on the synthesized and placed replica and
       the synthesized top, and the B0 run
     - check passes at 5c06937 (15 flops, 3 nets); B0 not yet run
   * - DR-4, errors in two memories in one cycle
     - A 1-bit error in front level 1 and a 2-bit error in back level 1, read
       by one key. With one event a cycle, a count or the location is lost.
     - serious
     - One corrected and one uncorrected flag for each memory, one location
       by fixed priority with a dropped bit, and every flag added at the top.
     - ``+test=ecc``, with simultaneous errors written through the encoder
       bypass
     - pass at 5c06937
   * - DR-5, key taken as the core reset asserts
     - ``keyP_valid`` is held high and ``rst_core_n`` falls between edges.
       ``key_ready`` is still 1 at the next edge, so a key is taken while the
       logic goes into reset and never returns.
     - serious
     - Each key port is closed by a registered open flag one cycle before the
       replica's reset asserts. A key taken after the fall of ``rst_core_n``
       and before the port closes is dropped with the lookups in flight, and
       no result leaves once the port is closed. The first fix closed the
       port with the raw reset, which DR-16 showed to be unsafe.
     - ``+test=core_reset`` and ``+test=apb_reset``, each with a key in the
       first cycle after the reset ends
     - pass at 5c06937
   * - DR-6, a /32 stored as an empty entry
     - Prefix lengths 17 to 32 in 5 bits store /32 as 0, the empty code, so
       10.1.130.5/32 never hits.
     - serious
     - Hash entries hold the back length (prefix length minus 16, 1 to 16),
       and 0 marks an empty entry.
     - ``+test=routes``, with /17 and /32 routes
     - pass at 5c06937
   * - DR-7, per-slot leaf indices waste rows
     - Four long routes take 53 groups and 84 hash entries, and a default, a
       /8 and a /16 take 61 of 256 next-hop rows, far from about 770 routes
       a way.
     - serious
     - A set leaf bit starts a run of equal leaves. A slot takes the nearest
       start at or below it, or else the index carried from its parent.
     - the model's table-builder tests and its capacity estimate on a
       generated route set
     - tests pass at 352df91; 767 routes a way with /24 routes only, but 361
       with a switch mix (see the specification's capacity estimate)
   * - DR-8, random SRAM contents after reset
     - The SRAMs power up with random rows, so about 94% of lookups on an
       empty table meet an uncorrectable hash row and return an error.
     - serious
     - After a core reset the replica writes the empty row into every SRAM
       row (256 cycles, ``key_ready`` low). Hash ways are not read for group
       0, and errors count only on rows that a lookup uses.
     - ``+test=empty``, lookups on an empty table after reset
     - pass at 5c06937
   * - DR-9, pending entry in the group merge
     - In a B0 make-before-break move of 10.1.130.5/32 over 10.1.130.0/24,
       the merge drops the /24 from the group while the new /32 is pending,
       so 10.1.130.5 returns the /16 during the move.
     - serious
     - The table software treats a pending entry as absent in the merge.
     - the model's table-builder test of a route move, and a B0 testbench
       case
     - model test passes at 352df91; B0 bench case not yet written
   * - DR-10, top flops clocked ahead of replica flops
     - The H-tree reaches the top's flops and the replica pins at about
       330 ps and the replica flops at 580 ps. Broadcast bits launch 250 ps
       early and need about 8,000 hold buffers at FF.
     - serious
     - The top's flops get a latency target equal to the replica pin's
       latency plus the replica's internal latency.
     - the flat timing run and the skew script over all flops
       (``make check-flat-timing``)
     - pass on the final layouts of e0ffb86: skew 63.0 ps over 21,756 sinks
   * - DR-11, clock insertion over 600 ps
     - 330 ps plus 250 ps is 580 ps, 609 ps with the 5% derate and 634 ps
       with the port's driver, against 600 ps.
     - serious
     - A 290 ps top tree on a double-width trunk and a 230 ps replica tree,
       about 571 ps in all.
     - the flat timing run and the insertion script
       (``make check-flat-timing``)
     - pass on the final layouts of e0ffb86: 559.9 ps
   * - DR-12, cell count taken at synthesis
     - Choosing the hash ways at synthesis misses about 5,000 hold buffers on
       1,047 SRAM inputs and the growth in repair, so about 260,000 cells
       would be placed against 204,000.
     - serious
     - Cells are counted at synthesis and at the first placement, and the
       number of ways is chosen on the placed count.
     - the cell-count record at the first placement (``runs/hash_ways.rst``)
     - done at 6ecfa6e: five ways, 13,324 placed cells against 24,000
   * - DR-13, IR-drop share between levels
     - The replica's own run feeds every M5 strap and reads about 0.2%
       against a 1.0% share, while the top reads about 2.0% from the SRAMs
       alone against its 2.0% share.
     - serious
     - 0.5% in the replica and 2.5% at the top, pad-sized bump sources, and
       M6 straps that cross the replicas' M5 straps often.
     - the sign-off IR check at both levels, and ``make check-ir``
     - replica pass at d83fe28 (0.291%); top open, 3.94% on VSS in its run on layout R11
   * - DR-14, replica outline too large for 54%
     - 160 x 160 um with four ways gives 47% utilization, not 54%.
     - minor
     - The replica outline and the die are derived from the number of ways:
       159 x 159 um and 686 x 358 um with five ways.
     - the utilization check of the floorplan script at placement
     - pass at 2ac1bb3: 53.6%
   * - DR-15, front trie returns a route for an uncovered run
     - Only 10.1.0.0/16 is loaded, with no default route. Key 10.2.0.1 reads
       slot 2 of the /16's level 3 node. Without a leaf bit there it takes
       the /16's index, and with one it takes the next index, so either way
       ``result_hit`` is 1. Index 0 is reached only by wrapping at 255.
     - serious
     - The next-hop row has a route bit, and ``result_hit`` is taken from it.
       A run that no route covers after a covered run starts a run of its own
       whose row has the route bit clear.
     - ``+test=empty:no_route:core_push`` (the /16 alone on every pipeline,
       and a raw level 3 node whose leaf base wraps to 0), and the model test
       ``test_no_route_after_prefix``
     - pass at cd624ca
   * - DR-16, key port gated by the raw core reset
     - ``keyP_ready`` is high and ``rst_core_n`` falls 500 ps before an edge.
       The raw reset passes through the port's gate to ``keyP_ready``, which
       changes inside the setup window of the parser's flops, so the parser
       can see the key as both taken and not taken. Zero-delay simulation
       passes, and the output budget does not time a path from an
       asynchronous input.
     - serious
     - Every reset synchronizer takes the assertion into its clock as well as
       the release, behind a first flop that holds a pulse of any width. The
       key ports are gated by a ``clk_core`` flag that falls one cycle before
       the replica's reset, so they change only just after an edge.
     - ``+test=core_reset:reset_phases:reset_bypass`` (two seeds), with the
       reset falling 950 to 50 ps before an edge in full traffic and the
       close counted at each fall, and a check in every run that the key and
       result ports change only just after an edge
     - pass at cd624ca (close at 4 edges on every fall)
   * - DR-17, APB transfers accepted just after a reset and lost
     - A 5 ns core reset ends, the core side runs again, and the FIFO's
       ``pclk`` side is still in reset. A push gets no PSLVERR and is lost.
       In a second case ``presetn`` rises just after a ``pclk`` edge with
       ``psel`` high, and a zero-wait slave completes the write at an edge
       at which its registers still see the reset.
     - serious
     - A push is refused with PSLVERR while the FIFO's write side is in
       reset, whichever reset caused it. ``pready`` is 0 while the
       synchronized APB reset is active and for one cycle after it.
     - ``+test=fifo:core_push`` and ``+test=empty:no_route:core_push``, with
       pushes back to back after 5 ns core resets, and
       ``+test=apb_reset:apb_access:rearm_reset`` (two seeds), with writes
       waiting in their access phase as ``presetn`` rises and ``pready`` timed
       at every edge of ``presetn``
     - pass at cd624ca
