=========================
Elgafar-LPM design review
=========================

The architecture was reviewed before any design work, from the requirements
and the architecture alone, by working concrete cases through it and
recomputing its budgets. Every finding came with a failing case, and the
specification contains its fix. A later change to the architecture is
reviewed the same way, and DR-18 to DR-29 come from the review of the B0
stepping's plan. P12-1 to P12-5 come from the review of the plan for release
1.2, the recovery of power and area.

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
   * - DR-18, ``STATUS[16]`` read from the falling-edge flop
     - The path from the falling-edge flop to ``prdata[16]`` starts at 5 ns
       and must arrive by 5.7 ns (10 ns less the 4 ns output budget and the
       300 ps uncertainty). About 650 ps, less the clock AO22 and the leaf
       latency, must cover the flop, a 72 um wire from its output inverter,
       the read AO22 and the four A0 hold buffers on ``prdata[16]``. B0 timing
       was planned without this path.
     - serious
     - ``STATUS[16]`` reads the rising-edge copy through one spare inverter,
       which takes the place of the falling-edge flop's output inverter, so
       the top still takes 11 cells. Reads return the same value, and the
       path takes a full cycle like bits 8 and 9.
     - the B0 top's sign-off timing (``func``, SS, SPEF), and the
       ``overflow`` test's reads right after a set and after a clear
     - test pass on the B0 copy of b514ca6; sign-off timing not yet run
   * - DR-19, ``STATUS[16]`` as a core reset sets in
     - ``STATUS.core_reset`` and the FIFO's write-side reset come from
       separate synchronizers, and one can lead by an edge. A push into the
       full FIFO in that window had no stated outcome, and
       ``push_while_full`` was not defined.
     - moderate
     - ``push_while_full`` is defined as the A0 strobe, which ignores the
       core reset. A push into the full FIFO sets the bit at the first three
       ``pclk`` edges after ``rst_core_n`` falls, may at the fourth, and
       cannot later, because the FIFO is then empty. The FIFO fills only
       while the replicas initialize.
     - the ``overflow`` test, with the FIFO filled during initialization
       and a push into the full FIFO as a second core reset sets in
     - pass on the B0 copy of b514ca6
   * - DR-20, spare cells beyond the 25 um reach
     - Only entries 4, 6, 8 and 10 had every connection within 25 um. Entry
       14's NOR2 stood 48.8 um from ``hit_q[14]``, and the top's output
       inverter 72.0 um from the read AO22.
     - moderate
     - Each entry can also use its group's AO22 as an AND2 of the hit net
       and the pending flop's QN. Entries are served lowest slack first, and
       no new connection may exceed 50 um in the replica or 120 um at the
       top. The longest on the layouts of 702ac44 are 47.5 um and 117.6 um.
       The ECO also stops if a hit register keeps less than 40 ps after
       extraction.
     - the ECO script's distance report, and the B0 replica's sign-off
       timing at SS and FF
     - not yet run
   * - DR-21, compare-stage estimate not traceable
     - The B0 slacks could not be derived again from the plan, the losses
       did not follow wire length, and the Estimates table gave the
       compare-select slack as not measured.
     - moderate
     - The worst entry is worked term by term with the 5% derate (85.1 ps,
       entry 14), and the Estimates table gives the A0 figures, 191.9 ps
       compare and 84.4 ps select.
     - the B0 replica's sign-off timing
     - not yet run
   * - DR-22, hold of the scan hop into the falling-edge flop
     - In the ``shift`` mode the clock AO22 delays the falling-edge flop's
       clock by about 25 ps at FF, and the hold of its chain 5 hop was not
       shown.
     - moderate
     - The hop from ``u_apb.g_data[0].stored[9]`` has 338.4 ps of A0 hold
       slack in the ``shift`` mode at FF, so it is kept.
     - the B0 top's sign-off timing in ``shift`` at FF, and the scan shift
       simulation of chain 5
     - A0 figure measured; B0 not yet run
   * - DR-23, inverted clock and ``scan_en`` in the B0 RTL
     - A bare negative edge in the RTL differs from the netlist when
       ``scan_en`` is 1, clock logic stood outside a wrapper, and the next
       state relied on ``push_while_full`` implying the reset.
     - moderate
     - The inverted clock comes from the wrapper ``lpm_clock_invert`` in the
       gate form of the AO22, and the next state is written as the gates
       compute it. Both modes' constraints fix ``scan_en`` by case analysis,
       and equivalence holds it at 0.
     - equivalence of the B0 top with the B0 copy, and its sign-off timing
       with no unclocked or non-unate sink
     - not yet run
   * - DR-24, APB driver outside the input budget
     - The B0 bench changed the APB inputs 1 ps before the falling edge,
       4,999 ps after the rising edge, against the 4 ns input budget.
     - moderate
     - The B0 bench drives the APB inputs 4 ns after the rising edge.
     - ``make bench-b0``, on the RTL and on the B0 netlists
     - RTL pass on the B0 copy of b514ca6; netlists not yet run
   * - DR-25, copy NOR2 depends on its tie
     - The copy NOR2 acts as an inverter only while its own tie input is
       low, and the tie level was not stated.
     - minor
     - Both inputs of the copy NOR2 take the falling-edge flop's QN.
     - equivalence of the B0 top
     - not yet run
   * - DR-26, spare choice not reproducible
     - "Only groups whose cells are all unused" contradicted taking several
       cells from one group, and nearest-first choice need not give the
       planned table.
     - minor
     - The ECO takes cells unused in A0, serves entries by A0 slack, and
       stops beyond the distance limits or below 40 ps after extraction.
     - the ECO script's report
     - not yet run
   * - DR-27, router steps that add cells
     - The plan did not say that the ECO turns off antenna diodes and
       buffering.
     - minor
     - The ECO runs routing alone, and antennas are fixed by layer jumps.
     - the frozen-layout check of the B0 sign-off (no cell added) and the
       layout XOR below M1
     - not yet run
   * - DR-28, entries of equal length during a move
     - A moved route's new entry and the old one, of the same length in
       different ways, both hit after the commit, which the interface did
       not describe.
     - minor
     - The interface gives the lower way and slot as the winner, and the
       ``pending`` test moves a route both ways.
     - ``+test=routes:pending`` and the replica's ``+test=pending``
     - pass on the B0 copy of b514ca6
   * - DR-29, pending-bit wording
     - "On A0 parts write the bit as 0" cannot be acted on, since software
       cannot tell the steppings apart. Neither document said that the
       pending change can be left out, nor that a move needs a free slot.
     - minor
     - The interface says that the same sequence works on A0, that the B0
       of this release has the pending change, and that moves need room in
       the hash ways.
     - review of the documents
     - done
   * - P12-1, no room left for B0's gate
     - Cells moved to the lowest-leakage flavor wherever slack allows leave
       the compare-select path near zero slack, so B0's gate no longer fits
       and B0 can't be made from spares alone.
     - serious
     - The paths that B0's changes take keep the 40 ps of setup slack at SS
       that the specification reserves: the replica's leakage stage leaves
       the cells on the paths into and out of the hit registers as they
       are, and the top's B0 change lands on ``pclk`` paths.
     - the B0 ECO run on the new A0, and sign-off of B0
     - B0 made from 26 spare cells, SIGNOFF PASS at both levels at 1a0529d;
       the replica keeps the hit registers' paths, and the top's B0 paths
       keep +79.8 and +76.1 ps, done (``runs/status_init_done.rst``)
   * - P12-2, loops need their hold cells
     - Register feedback loops on ``pclk`` need the full 300 ps of hold and
       can't be helped by clock skew, so halving the top's hold cells is out
       of reach.
     - serious
     - Hold cells are counted by cause; only one-way paths and the key inputs
       are targets, and the loops stay.
     - the hold-cell count by cause before and after, in the release record
     - counted at c81731e and 9aeaf7e (``runs/hold_causes.rst``); the
       one-way and key-input cells stay, each with its reason
   * - P12-3, latency in the constraints
     - A later launching clock written as a latency in the constraints would
       ease hold without changing the layout.
     - serious
     - Any offset is delay built into the tree on the launching leaves; the
       constraints stay as they are.
     - sign-off's clocks and timing groups; a diff of the constraints
     - the constraints under ``flow/sdc`` and ``signoff/`` are unchanged from
       c81731e to 9aeaf7e; the launch delay trial built its delay into the
       tree and was not kept; clocks and slack pass at 9aeaf7e
   * - P12-4, power corner and IR drop
     - Setting sign-off's power corner to SS to read leakage there would also
       raise the power that the IR drop check uses, with the top at 1.99% of
       its 2.5%.
     - serious
     - Sign-off's power corner stays typical; leakage at SS comes from an own
       script over the SS Liberty views.
     - the own leakage script, seen to fail once on a bad input
     - ``make check-leakage-bad`` passed at 9aeaf7e; the power corner is
       typical
   * - P12-5, one session is too short
     - Baseline, recovery stages and a release run with its bars take more
       than one session's six hours.
     - serious
     - Each lands separately; the release bars may run in a later session on
       the same build.
     - the release record's run times
     - the baseline, each recovery stage and the release run landed in
       commits of their own; the release run took 113 minutes and its
       release bars 78 minutes, landed after the run's record
