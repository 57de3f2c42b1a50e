=============================
Elgafar-LPM integration notes
=============================

Elgafar-LPM is delivered as one hard block, ``elgafar_lpm``, of 686.016 x
358.290 um in ASAP7. It contains eight copies of the lookup block
``lpm_replica`` in two rows of four, with the APB registers, the command FIFO
and the broadcast tree on the spine between the rows. It is closed for
``clk_core`` at 1.0 GHz and ``pclk`` at 100 MHz at the slow corner (SS,
0.63 V, 100 C). Signals use M1 to M7, and M8 and M9 carry only power. What
you see at the ports and registers is given in the Elgafar-LPM interface.

The block is not signed off, because spare flops keep clock leaves of their
own. The run of commit 1a0529d (``make signoff`` from a clean checkout) ended
SIGNOFF PASS at the replica and the top of A0 and of B0, and the design's own
checks passed on both steppings but for those spare flops (record
"STATUS.init_done across an APB reset"). The hand-off files of A0 and B0 were
built by that run, and the chain lengths, clock and abstract figures below
are from it.
What changed since release 1.2 is listed under `Changes since release 1.2`_,
since release 1.1 under `Changes since release 1.1`_, and since release 1.0
under `Changes since release 1.0`_.

Pins
====

Every signal pin lies on the die edge, as the abstract places it. The
key and result pins of each
pipeline stand on the edge beside its replica, so pipeline P and pipeline
P + 4 have their pins at the same x, one on the north edge and one on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Pins
     - Layer
     - Place
   * - north
     - key and result ports of pipelines 0 to 3
     - M5
     - above replicas 0 to 3, west to east
   * - south
     - key and result ports of pipelines 4 to 7
     - M5
     - below replicas 4 to 7, west to east
   * - south
     - ``clk_core``
     - M5
     - x = 5.53 um
   * - south
     - ``rst_core_n``
     - M5
     - x = 7.55 um
   * - west
     - APB ports, ``pclk``, ``presetn``, ``irq``
     - M4
     - y = 167.2 to 191.1 um
   * - east
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M4
     - y = 167.2 to 191.2 um

Supplies
========

The block has two supplies, ``VDD`` at 0.63 V and ``VSS``. Their pins are the
vertical M9 straps of the block's mesh, 1.6 um wide and running the full
height of the die, one ``VDD`` and one ``VSS`` strap in every 12.5 um (55
straps of each rail). Below the mesh, M8 runs at the same pitch, M7 straps
at 10.8 um and M6 straps at 5.4 um reach down to the replicas' M5 straps.

The block was analysed with each rail fed by 16 um bumps on every fourth of
its M9 straps, 50 um apart along the strap, 98 bumps a rail. You must place
the chip's bumps on these sites, or on a denser grid, because the drop was
only analysed for them. Coordinates are the bump centres, in um from the
die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x
     - y
   * - ``VDD``
     - 13.58 + 50k, for k = 0 to 13
     - 26.071 + 50j, for j = 0 to 6
   * - ``VSS``
     - 19.83 + 50k, for k = 0 to 13
     - 26.071 + 50j, for j = 0 to 6

The block drew 342.5 mW in the top's whole sign-off run of release 1.1, from
the activity of the sustained-workload testbench run, of which the SRAMs are
assumed to draw 232 mW. The static drop allowed is 3% for each rail, shared
as 0.5% inside a replica and 2.5% from the bumps to the replicas. The chip's
own drop above the bumps is not part of that budget.

Clocks
======

``clk_core`` enters at the southwest corner, where the chip's clock spine
ends. A double-width trunk takes it along the spine to a buffered H-tree,
which gives every replica clock pin the same wire length, and each replica
builds its own tree from its pin. The top's own ``clk_core`` flops hang on
taps delayed to the replicas' flop latency. ``pclk`` has a small tree at the
west end of the spine. The block assumes a ``BUFx8_ASAP7_75t_L`` driving each
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 24

   * - Figure at SS
     - Measured
     - Limit or budget
     - Run
   * - ``clk_core`` insertion, port to any sink, with 5% derate and the
       port's driver
     - 596.4 ps
     - 600 ps
     - ``make check-flat-timing`` in the run of commit 1a0529d
   * - skew over the replicas' and the top's flops
     - 74.5 ps
     - 100 ps
     - the same
   * - spread between the eight replicas' clock entries
     - 11.3 ps
     - 30 ps
     - the same

The registers therefore see ``clk_core`` about 450 to 565 ps after it reaches
the pin at SS (the abstracts' clock tree paths under `Using the abstracts`_),
and the port budgets below count from that arrival. The chip's clock
tree must balance the block's pin against the pipelines' own flops with this
insertion, so that the neighbouring pipelines' registers and the block's
registers take the same edge within the chip's skew budget.

Port budgets
============

The table gives the maximum delay outside the block in each mode. Every
budget is counted from the mean clock arrival at the block's registers of the
port's clock, not from the clock pin, and the minimum delay of every port is
0. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and each
output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``keyP_valid``, ``keyP_addr``, ``keyP_tag`` (inputs)
     - ``clk_core``
     - 450 ps
     - 450 ps
   * - ``keyP_ready``, ``resultP_*`` (outputs)
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (inputs)
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq`` (outputs)
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk_core``
     - 200 ps
     - 4 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``pclk``
     - 200 ps
     - 4 ns

``prdata`` and ``pslverr`` are combinational from ``paddr``, ``psel``,
``pwrite`` and ``penable`` inside the block, so the chip's APB bridge sees a
path from its own outputs back to its inputs within one ``pclk`` cycle. The
4 ns budgets on each side hold that path inside the 10 ns period. Every other
output changes only just after a rising edge of its clock.

Resets
======

Both resets are active low and asynchronous. Each raw reset reaches only the
first flop of its reset synchronizers, so the block bounds its wire inside the
block by 1 ns and checks no removal on it. You need not time the resets to a
clock, but you must keep them free of glitches, because a pulse of any width
is taken as a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rule
     - ``rst_core_n``
     - ``presetn``
   * - ports closed
     - ``keyP_ready`` and ``resultP_valid`` fall four or five ``clk_core``
       edges after the fall, and lookups in flight are dropped
     - ``pready`` falls two or three ``pclk`` edges after the fall
   * - after the release
     - the table is emptied, and ``keyP_ready`` rises about 264 ``clk_core``
       cycles later. Wait for ``keyP_ready`` or ``STATUS.init_done`` rather
       than counting.
     - ``pready`` rises four or five ``pclk`` edges after the release
   * - clocks needed
     - ``clk_core`` and ``pclk`` must both run during and after the pulse,
       because the command FIFO leaves reset by a handshake between its two
       sides
     - the same
   * - kept
     - APB registers, counters and ``ERR_LOCATION``
     - the table, and lookups go on

The full behaviour of each reset alone, and at its edges, is given in the
Elgafar-LPM interface, sections Resets and Where requests meet.

Scan
====

The block is full scan, with six chains. Every flop except the reset
synchronizers' is a scan flop, and no chain crosses a clock domain. In
``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1 and
both resets are held high. ``test_mode`` only hands the raw resets past the
synchronizers, so a reset pulse in test mode must span a rising edge of both
clocks.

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

The chain lengths below are from ``make check-scan-top`` in the release 1.1
run, which shifted every chain clean at both steppings. A chain inverts when it holds an odd
number of flops, because the kit's scan flop has only an inverting output.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 44

   * - Chain
     - Clock
     - Flops
     - Output
     - Path
   * - 0
     - ``clk_core``
     - 4,880
     - as sent
     - ``scan_in[0]``, chain 0 of replicas 3, 2, 1, 0, 4, 5, 6 and 7,
       ``scan_out[0]``
   * - 1 to 3
     - ``clk_core``
     - 4,888 each
     - as sent
     - the same for chain k
   * - 4
     - ``clk_core``
     - 2,074
     - inverted
     - the top's own ``clk_core`` flops
   * - 5
     - ``pclk``
     - 878
     - as sent
     - the top's ``pclk`` flops

Hand-off
========

``make handoff`` packs the routed A0 databases into ``build/handoff/A0/``.
Build both levels to GDS and the replica's views first (``make
replica-final replica-views top-final``), because the hand-off runs no flow
stage and stops on an input that is missing or older than its level's final
DEF. ``make handoff HANDOFF_STEPPING=B0`` does the same for the databases
that the B0 ECO stage writes under ``build/b0/``, into ``build/handoff/B0/``.
Each folder holds a ``README.rst`` with the corner, source and checksum of
each file. Every SPEF file and every Liberty view in both folders comes from
the sign-off command's own extraction of its level and stepping, at its own
corner (``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of
``build/signoff_LEVEL``, or of ``build/b0/signoff_LEVEL`` for B0), so run
``make signoff`` first. The replica's views in a hand-off folder are written
anew on that extraction, apart from the views that the top's layout read.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``elgafar_lpm.gds``
     - layout with the eight replicas merged (the SRAM macros are empty
       cells, as the kit gives no layout for them)
   * - ``elgafar_lpm.lef``
     - abstract, every used layer blocked over the die
   * - ``elgafar_lpm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing abstracts of the whole block
   * - ``elgafar_lpm.v``, ``lpm_replica.v``
     - netlists of both levels, without taps and fillers
   * - ``elgafar_lpm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top, the replicas being blocks
   * - ``lpm_replica_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the replica
   * - ``lpm_replica.lef``, ``lpm_replica_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the replica's own views, which the top's abstracts and netlist use
   * - ``elgafar_lpm_func.sdc``, ``elgafar_lpm_shift.sdc``
     - constraints of each mode as read on the final layout

Using the abstracts
-------------------

Read ``elgafar_lpm.lef`` with the kit's technology LEF, and time the chip
with ``elgafar_lpm_SS.lib`` for setup and ``elgafar_lpm_FF.lib`` for hold.
Each abstract was written in a session of its own, with the cells and the
replicas' view of its corner and sign-off's parasitics of the top, from the
``func`` constraints without port drivers, so the chip's own drivers and
loads apply.
The abstracts carry the ``func`` mode only. Time scan shift on the netlists
with the SPEF files and ``elgafar_lpm_shift.sdc``, reading each replica's
parasitics into its instance (``read_spef -path u_replicaP``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure of the A0 abstracts
     - SS
     - TT
     - FF
   * - ``clk_core`` minimum period
     - 968.5 ps
     - 668.8 ps
     - 511.3 ps
   * - ``pclk`` minimum period
     - 3,926.0 ps
     - 2,654.9 ps
     - 1,963.9 ps
   * - ``clk_core`` clock tree path, rising, 20 ps input slew, min to max
     - 451.9 to 562.5 ps
     - 363.3 to 446.7 ps
     - 312.1 to 383.5 ps
   * - ``pclk`` clock tree path, the same
     - 132.2 to 300.6 ps
     - 99.0 to 215.7 ps
     - 78.2 to 166.2 ps

The minimum and maximum clock tree paths are the early and late arrivals with
the 5% derate applied. The ``README.rst`` of each hand-off folder gives the
same figures for its stepping.

Note these limits of the abstracts:

* The model leaves out exceptions given with ``-to`` or ``-through``, so it
  drops the 1 ns bound on the raw resets. ``rst_core_n`` and ``presetn`` then
  carry ordinary setup and hold arcs against both clocks. Constrain them in the
  chip as the block does (a 1 ns maximum delay from their source that
  ignores clock latency, and no hold check), not by those arcs.
* The SRAMs inside each replica have a typical Liberty view only, which the
  views read at every corner. Every SRAM figure is therefore an estimate, and
  so is the part of each clock tree path that the SRAM clock pins load. No
  port arc passes through an SRAM.
* The kit has one set of extraction rules, so the SPEF files of one level
  hold the same extraction at every corner, and the abstracts of the three
  corners differ only in the cells' and the replicas' Liberty.
* The B0 abstracts give the A0 figures within 0.4 ps but for ``pclk``. The
  falling-edge flop of the B0 status bit has a clock tree path of its own
  (182.3 to 200.1 ps at SS), and a half-cycle path into it sets the ``pclk``
  minimum period at 4,206.2 ps at SS, well inside the 10 ns period.
* The SDC files name the register clock pin nearest the mean arrival as the
  reference of each port budget, so they fit only the netlists of their own
  folder.

Base-layer XOR
--------------

``make xor-base-layers`` XORs the A0 and B0 GDS of the replica and of the
merged top on every layer below M1, and fails on any difference, with its
count for each layer. The layers come from the kit's layer map: every layer
except M1 to M9 and V1 to V9, which covers the wells, fins, active, gate,
gate cut, selects, local interconnect, V0, SDT, the threshold-voltage layers
and the cell boundary. The four paths are the variables ``XOR_A0_REPLICA``,
``XOR_B0_REPLICA``, ``XOR_A0_TOP`` and ``XOR_B0_TOP``, and the log is written
to ``build/handoff/xor_base_layers.log``.

In the run of commit 1a0529d, A0 against B0 passed with no difference, in
15.1 s for the replica (9.0 million polygons below M1) and 74.8 s for the
merged top (100.4 million polygons). ``make
xor-base-layers-bad`` moves one NAND2 of the replica by a site in a copy of
its GDS and passes only when the XOR fails on it, as it did on the databases
of commit 702ac44 with 55 differences on twelve layers.

B0 for software
===============

B0 is a metal-only stepping with the same pins, the same layout below M1 and
the same timing budgets as A0. It adds two functions that software sees. A
hash entry with its pending bit (bit 39) set never hits, so your table
software can move routes make-before-break, and it must write the bit as 0 on
A0 parts.
``STATUS[16]`` becomes a sticky, write-one-to-clear bit that records a push
lost to a full command FIFO. ``INFO`` reads the same in both steppings, so
software cannot tell them apart from the registers. Both functions are
specified in the Elgafar-LPM interface, section B0 stepping.

Changes since release 1.2
=========================

This delivery repairs one fault of the top's RTL and lays the top out again.
The replica's layout and views, the pins, the outline, the power bumps, the
port budgets and the constraints are unchanged. What changed for you:

* ``STATUS.init_done``. An APB reset alone no longer clears it, so the first
  access that completes after ``presetn`` reads an initialized core as
  initialized (0x0000_0009). In release 1.2 that access read 0x0000_0008.
* The top's layout. It has 15,585 cells, against 14,947, and its standard
  cells leak 28.2 uW at SS, against 28.1 uW. Sign-off's setup slack at the
  top is +31.5 ps and hold +10.9 ps.
* Clock and abstracts. The ``clk_core`` insertion is 596.4 ps, against
  591.6 ps. The abstracts' clock tree paths moved by up to 10 ps, and their
  ``pclk`` minimum period at SS fell from 4,025.4 to 3,926.0 ps
  (see `Using the abstracts`_). Chain 4 holds 2,074 flops.
* Output drive. 274 of the top's 361 output ports are driven by a delay
  cell (``HB4xp67``) and 82 result ports by an RVT ``BUFx3``. Their timing
  holds for the 5 fF that the constraints put on each output.
* Spare cells. The top has 138 spare groups, and 20 of its spare flops keep
  a clock leaf of their own, against 18. B0's change takes 11 spare cells at
  the top, as before.

Changes since release 1.1
=========================

Release 1.2 is the same RTL and bench as release 1.1, on a new layout of
both levels that recovers power and area. The pins, the outline, the power
bumps, the port budgets and the constraints are unchanged. What changed for
you:

* Power. The block draws 341.61 mW on the workload at TT, against
  342.49 mW. The eight replicas' SRAMs, which have typical views only, are
  most of it; the top's own cells draw 4.88 mW against 5.12 mW, and the
  clock trees of the whole block 12.56 mW against 13.16 mW.
* Leakage. The standard cells leak 364.1 uW at SS (100 C), eight replicas
  and the top, against 730.7 uW, and 28.8 uW at TT against 83.3 uW. If you
  budget leakage at SS, use these figures, since sign-off's power figures
  are at TT.
* Cell flavors. No cell is SLVT any more. LVT holds 350 of a replica's
  13,861 cells, its clock tree among them, and 90 of the top's 14,947, its
  clock trunk and H-tree among them; all other cells are RVT. The top also
  uses the kit's drives below 1 (such as ``NOR2xp33``) and its delay cells
  (``HB1xp67`` to ``HB4xp67``) as buffers where slack allows.
* Output drive. 320 of the top's 359 output ports are driven by a delay cell
  of drive 0.67, not a ``BUFx2``. Their timing holds for the 5 fF that the
  constraints put on each output, and the timing views carry the new drive
  strength, so keep the chip's wire at each output within that load.
* Clock tree. The replica's tree is LVT, not SLVT, and the top's leaf and
  ``pclk`` trees are RVT where their taps allow. The insertion rose from
  553.6 to 591.6 ps, and the abstracts' clock tree paths grew by about
  35 ps on ``clk_core`` (449.6 to 558.0 ps at SS) and up to 66 ps on
  ``pclk`` (137.1 to 309.9 ps), so the chip's tree must allow for the longer
  insertion.
* Timing. The leakage recovery spends slack: sign-off's setup slack is
  +25.9 ps in the replica (+82.9 ps before) and +23.2 ps at the top
  (+25.6 ps), and hold +11.9 ps and +8.9 ps. The top's chain 4 now holds
  2,075 flops and chain 5 878.
* Spare cells. The top has 139 spare groups (133 before), and most far
  spare flops were pulled to functional clock leaves: 1 spare flop in each
  replica and 18 at the top keep a leaf of their own, against 5 and 51.

Changes since release 1.0
=========================

Release 1.1 is the same RTL and bench as release 1.0, on a new layout of both
levels. The pins, the outline, the power bumps, the port budgets and the
constraints are unchanged. What changed for you:

* Every SPEF file and Liberty view in the hand-off folders now comes from the
  sign-off command's extraction at its own corner, for both levels and both
  steppings. Before, the top's TT SPEF was a copy of its SS file, the B0
  top's files came from the layout tool's extraction, and the replica's
  files came from the layout tool's extraction at both steppings. A0's and
  B0's abstracts now agree but for the one moved ``pclk`` sink.
* Most spare flops now hang on the clock leaves of functional registers, so
  an ECO finds them clocked like their neighbours: 57 of 62 in each replica
  and 82 of 133 at the top. The rest stand where no register lies within
  70 um and keep a leaf of their own. In the replica a spare flop may sit on
  a gated leaf and then runs only when its neighbours do.
* The layout stages price wires as sign-off extracts them, which moved
  repair and the clock trees. The top's ``clk_core`` insertion fell from
  572.0 to 553.6 ps and its clock tree paths in the abstracts by about
  17 ps, and the ``pclk`` paths grew by about 15 ps.
* The replica's rails beside its SRAM halos are fed from both ends. The
  replica's drop stays at 0.291%.
* The chains hold the same flops per replica; the top's chain 4 has 2,067
  flops and chain 5 880, against 2,069 and 878 in release 1.0.

