Release 1.2
===========

Release 1.2 is the RTL and bench of release 1.1 on a layout of both levels
that recovers power and area. The release run built both steppings of both
levels from a fresh clone of commit 9aeaf7e with an empty ``build/``, put
each of the four through a whole run of the sign-off command, and ran the
design's own checks on both steppings, the XOR of the base layers and the
hand-off views of A0 and B0. It was one call of ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record``, which took 113 minutes and exited 2
because the spare check failed on both steppings, as its open rows in
``signoff/pending`` say it would::

   CHECK b0_gates PASS
   SIGNOFF PASS lpm_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK b0_gates PASS
   SIGNOFF PASS lpm_replica_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECK scan_shift PASS on A0
   CHECK scan_shift PASS on A0
   CHECK reset_x PASS on A0
   CHECK flat_timing PASS on A0
   CHECK vt_share PASS on A0
   CHECK utilization_channels PASS on A0
   CHECK spare_cells FAIL on A0: 1 lpm_replica spare flops hang on clock leaves that drive no functional register; 18 elgafar_lpm spare flops hang on clock leaves that drive no functional register
   CHECK ir_sum PASS on A0
   CHECK leakage PASS on A0
   CHECK scan_shift PASS on B0
   CHECK scan_shift PASS on B0
   CHECK reset_x PASS on B0
   CHECK flat_timing PASS on B0
   CHECK vt_share PASS on B0
   CHECK utilization_channels PASS on B0
   CHECK spare_cells FAIL on B0: 1 lpm_replica spare flops hang on clock leaves that drive no functional register; 18 elgafar_lpm spare flops hang on clock leaves that drive no functional register
   CHECK ir_sum PASS on B0
   CHECK leakage PASS on B0
   CHECK xor_base_layers PASS

Both hand-off folders were built. The runs wrote their figures into
``runs/signoff.csv``, whose release 1.1 rows they replaced, and the excerpts
of the four reports are ``release12_signoff_*.txt``. The baseline that this
record compares with is ``runs/release12_baseline.rst``, made from the release
1.1 run's layouts.

What changed from 1.1
---------------------

* A leakage stage runs on each routed level, between its final stage and its
  ECO round (``flow/leakage.tcl``). It moves cells to RVT and downsizes them,
  best slack first, wherever every path through a cell keeps 30 ps of setup
  and the nets that it drives stay under 250 ps of slew. At the top it steps a
  cell down up to three sizes, into the drives below 1 that synthesis and
  repair leave out, and gives buffers with slack a delay cell's master. A
  change of flavor keeps the footprint and its wires; only the nets of cells
  that changed footprint are routed again. Clock tree cells, spares, held
  cells and the replica's paths into and out of the hit registers keep their
  masters, and so do the top's cells on the paths that B0's change takes,
  so the stage takes no slack from those paths.
  ``runs/leakage_recovery.rst`` gives each attempt, among them the whole run
  of commit fa6da60, whose B0 top failed sign-off on two such
  paths.
* The replica's clock tree is built of LVT buffers of BUFx12 and smaller, not
  SLVT. The top's leaf and ``pclk`` trees take RVT where their taps allow, and
  its delay chains RVT; the trunk and H-tree stay LVT.
* The router's crosstalk repair is left out of repair at the top, which had
  put about 1,900 buffers on the nets into and over the replicas, where no
  limit asks for them.
* Far spare flops are pulled toward the registers of their clock at both
  levels, and the groups that later stages add step their flop toward a leaf
  (``runs/spare_leaves.rst``, sixth rule).
* The top's hold cells are counted by cause (``make check-hold``,
  ``runs/hold_causes.rst``), and hold cells that setup repair had sized up
  get HB4xp67 back where their paths keep the margin.
* The repeaters of the scan enable and test mode keep their cells in the
  leakage stage, and the top's scan trees are repaired with 15% of the slew
  limit in hand, because case analysis hides their slew from every later
  stage.
* B0's status bit takes ``pwdata[16]`` ahead of the port's hold cells, whose
  delay took the setup room of its half-cycle path.
* ``make checks`` holds each level's standard cell leakage at SS to half of
  release 1.1's (``make check-leakage``).

The constraints under ``flow/sdc`` and the sign-off configuration under
``signoff/`` are unchanged from commit c81731e.

Figures before and after
------------------------

Release 1.1 is the release 1.1 run (commit c81731e), read by the baseline
record; release 1.2 is this run. Power is sign-off's, at TT in the functional
mode on the testbench's workload; leakage at SS and the cell mix are ``make
report-power`` on the release run's layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Replica 1.1
     - Replica 1.2
     - Top 1.1
     - Top 1.2
   * - total power
     - 42.17 mW
     - 42.09 mW
     - 342.49 mW
     - 341.61 mW
   * - internal
     - 37.08 mW
     - 37.04 mW
     - 3.63 mW
     - 3.39 mW
   * - switching
     - 3.53 mW
     - 3.50 mW
     - 1.49 mW
     - 1.49 mW
   * - leakage
     - 1.553 mW
     - 1.549 mW
     - 0.004 mW
     - 0.002 mW
   * - clock
     - 1.372 mW
     - 1.318 mW
     - 2.188 mW
     - 2.020 mW
   * - sequential
     - 3.66 mW
     - 3.67 mW
     - 2.54 mW
     - 2.54 mW
   * - combinational
     - 2.16 mW
     - 2.15 mW
     - 0.39 mW
     - 0.32 mW
   * - macro
     - 34.98 mW
     - 34.96 mW
     - 337.37 mW
     - 336.73 mW
   * - standard cell leakage at SS, 100 C
     - 84.2 uW
     - 42.0 uW
     - 57.0 uW
     - 28.1 uW
   * - standard cell leakage at TT, 25 C
     - 9.80 uW
     - 3.33 uW
     - 4.93 uW
     - 2.16 uW
   * - standard cells, cell area
     - 13,781, 2,182.9 um2
     - 13,861, 2,175.4 um2
     - 17,245, 2,396.4 um2
     - 14,947, 2,165.4 um2
   * - RVT, LVT, SLVT cells
     - 12,357, 1,254, 170
     - 13,511, 350, 0
     - 16,081, 1,164, 0
     - 14,858, 89, 0
   * - logic, clock tree, hold, port, spare cells
     - 12,628, 112, 421, 186, 434
     - 12,675, 98, 468, 186, 434
     - 10,946, 331, 4,299, 738, 931
     - 9,107, 286, 3,809, 772, 973
   * - clock tree cells, area
     - 112, 20.05 um2
     - 98, 20.21 um2
     - 331, 57.37 um2
     - 286, 51.55 um2
   * - clock tree power: internal, switching
     - 0.409, 0.960 mW
     - 0.353, 0.964 mW
     - 0.894, 1.293 mW
     - 0.730, 1.290 mW
   * - clock tree leakage at SS
     - 30.8 uW
     - 5.3 uW
     - 14.6 uW
     - 4.3 uW
   * - ``clk_core`` leaves (gated)
     - 80 (16)
     - 79 (18)
     - 136 (0)
     - 117 (0)
   * - ``pclk`` leaves (gated)
     -
     -
     - 50 (36)
     - 48 (37)
   * - registers behind a clock gate
     - 268 of 2,381
     - 268 of 2,381
     - ``pclk`` 701 of 882
     - ``pclk`` 701 of 882
   * - setup, hold at sign-off
     - +82.9 ps, +11.2 ps
     - +25.9 ps, +11.9 ps
     - +25.6 ps, +10.4 ps
     - +23.2 ps, +8.9 ps
   * - latency, clock slew at TT
     - not recorded, 48.6 ps
     - 223.2 ps, 58.1 ps
     - not recorded, 34.4 ps
     - 521.2 ps, 45.0 ps
   * - IR drop
     - 0.291%
     - 0.291%
     - 1.991%
     - 1.987%

The whole design's standard cells leak 364.1 uW at SS, eight replicas and
the top, against 730.7 uW, and the whole design has 125,835 placed cells
against 127,493. The power of the SRAMs, which have typical views only,
dominates every total, so the totals move little: the top's own cells draw
4.88 mW against 5.12 mW, and the clock trees of the whole design 12.56 mW
against 13.16 mW.

Each level's setup slack fell because the leakage stage spends the slack
above its 30 ps margin, in the layout tool's timing, on leakage, and
sign-off's extraction reads a few picoseconds less. The replica's hold cells
rose by 47, 33 of them put in by its ECO round, which found 22 hold ends
short after the leakage stage, and its LVT clock tree has 14 cells fewer.
The top has 2,298 cells fewer: 1,839 logic cells and 490 hold cells fewer,
and 42 spare cells more, since its spare groups rose from 133 to 139 with
the pulled flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat timing, ``make check-flat-timing``
     - Release 1.1
     - Release 1.2
   * - setup, hold, A0
     - +40.7 ps, +10.4 ps
     - +25.9 ps, +8.9 ps
   * - setup, hold, B0
     - +40.6 ps, +10.4 ps
     - +11.4 ps, +8.9 ps
   * - insertion, port to any sink, 5% derate
     - 553.6 ps
     - 591.6 ps (A0), 591.7 ps (B0)
   * - skew over all replicas and the top's flops
     - 65.9 ps (A0), 65.8 ps (B0)
     - 71.7 ps (A0), 71.5 ps (B0)
   * - replica clock entries
     - within 11.7 ps
     - within 9.8 ps

The insertion rose by 38 ps, because the replica's tree is LVT rather than
SLVT and the top's leaf trees are RVT where their taps allow, and it now
stands 8.4 ps under the 600 ps limit. B0's flat setup is its worst path into
``prdata[16]`` (below).

Hold cells at the top
---------------------

``make check-hold`` on the release run's top:

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.1
     - Release 1.2
   * - ``pclk`` loop
     - 1,257
     - 1,195
   * - ``pclk`` one-way
     - 1,390
     - 1,155
   * - APB port
     - 781
     - 634
   * - key input
     - 360
     - 360
   * - ``clk_core`` port or register
     - 451
     - 367
   * - scan hop
     - 60
     - 98
   * - all hold cells
     - 4,299
     - 3,809

The loops stay, as they need 300 ps at FF. The one-way and key-input cells
stay for the reasons in ``runs/hold_causes.rst``: the APB port budgets hold
the clock of most one-way launching registers, a later clock on the others
took the ``pclk`` insertion over 600 ps, and curing the key inputs in the
replica cost more cells and leakage than the top's one HB4xp67 a pin.

Targets of the recovery
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 25 15

   * - Target
     - Measure
     - Release run
     - State
   * - standard cell leakage at SS at least halved
     - ``make check-leakage``: 42,107 nW replica, 28,491 nW top
     - 41,998 nW, 28,138 nW
     - met
   * - B0 paths keep 40 ps of setup at SS
     - B0 from spares alone, sign-off of B0
     - replica: 306.7 ps or more on each entry's compare path, the ECO's estimate; top: +11.4 ps and +19.1 ps on B0's paths
     - met in the replica; open at the top, in ``signoff/pending``
   * - clock tree: insertion, skew, pin spread, slew
     - 600 ps, 100 ps, sign-off's clocks group
     - insertion 591.6 ps, skew 71.7 ps; clocks group passes at every level, the replica's clock slew 58.1 ps at TT against 60
     - met
   * - spare flops on functional leaves
     - ``make check-spares``
     - replica 61 of 62, top 121 of 139
     - open, in ``signoff/pending``
   * - hold cells of one-way paths and key inputs
     - removed, or the reason each stays
     - 1,155 one-way and 360 key-input cells stay, each with its reason
     - reasons recorded

The leakage target is met with 109 nW of room in the replica and 353 nW at
the top, so a later change that adds cells to either level can break it;
``make checks`` runs the check. ``make check-leakage-bad`` passed on the
release run's build, because each of its four bad inputs failed the
script::

   CHECK leakage FAIL on A0: 2433 lpm_replica cells have no Liberty view at SS, such as back_key1_q[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
   CHECK leakage FAIL on A0: build/checks/bad/sequential_rvt.lib line 169: unparsed attribute mode in a leakage_power group
   CHECK leakage FAIL on A0: Liberty file build/checks/bad/missing.lib is missing
   CHECK leakage FAIL on A0: lpm_replica leaks 40086.2 nW at SS, above the limit of 1000.0 nW

B0
--

B0 was made on the new A0 from spares alone: 15 spare cells in the replica
(4 AO22 and 11 NOR2) and 11 at the top, with no cell added, removed, moved
or resized at either level, as sign-off's ``frozen`` group and ``make
b0-gates`` found. Both B0 levels got SIGNOFF PASS whole, and B0's own checks
passed but for the spare leaves. The XOR found no difference on the 15
layers below M1: 9.0 million polygons of the replica in 18.6 s and 100.4
million of the merged top in 75.9 s.

The top's paths that B0's change takes keep +11.4 ps (``paddr[10]`` to
``prdata[16]``, through the new read gate) and +19.1 ps (``penable`` to the
status bit's falling-edge flop) in B0's sign-off at SS, under the 40 ps that
the plan reserves for them. Their cells keep the masters of the top's final
stage, since the leakage stage leaves the paths into the kept APB nets and
``prdata[16]`` alone, and in the whole run of commit 8e248d0 the same paths
had +11.9 and +43.4 ps. The read path carries seven hold cells after the
port's buffer (0.90 ns at SS), which the 0 ps minimum output delay asks
for. What took the slack below 40 ps before the leakage stage was not traced,
and the item stands in ``signoff/pending``. In the fa6da60 run, before the
leakage stage kept those cells, the same paths missed by 38.7 and 233.9 ps
(``runs/leakage_recovery.rst``).

Hand-off
--------

The abstracts of both steppings were written on sign-off's parasitics, one
session a corner. Their clock figures, at a 20 ps input slew:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - A0 SS, 1.1
     - A0 SS, 1.2
     - A0 FF, 1.2
     - B0 SS, 1.2
   * - ``clk_core`` minimum period
     - 962.0 ps
     - 963.3 ps
     - 508.4 ps
     - 963.3 ps
   * - ``clk_core`` clock tree path
     - 415.8 to 521.8 ps
     - 449.6 to 558.0 ps
     - 309.8 to 373.4 ps
     - 449.9 to 558.1 ps
   * - ``pclk`` clock tree path
     - 109.1 to 243.8 ps
     - 137.1 to 309.9 ps
     - 82.2 to 171.2 ps
     - 137.1 to 310.0 ps
   * - ``pclk`` minimum period
     - 3,107.2 ps
     - 4,025.4 ps
     - 2,024.5 ps
     - 5,429.1 ps

The clock tree paths are longer by about 35 ps on ``clk_core`` and up to
66 ps on ``pclk``, because of the slower flavors in the trees. B0's falling-edge
sink has a clock tree path of its own (203.7 to 222.0 ps at SS), and the
half-cycle paths into it set B0's ``pclk`` minimum period, well inside the
10 ns period.

Release bars
------------

``signoff run --release`` then ran on the databases of the release run, in
the same clone, one run at a time with its own ``--out``. Each compared its
figures with the rows that the release run had just written, and each
passed (excerpts ``release12_bars_*.txt``)::

   SIGNOFF PASS lpm_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elgafar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_replica_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elgafar_lpm_b0: 31 passed; not applicable: antenna, rebuilt, faults

They took 5, 33, 5 and 35 minutes. The project's own rows in
``signoff/pending`` name no sign-off check, so the command judged none of
them.

Not measured
------------

* Leakage at SS is the Liberty figure of the placed cells alone; the SRAMs
  have typical views only, and no other power was computed at SS or FF.
* The activity of the workload was not measured again; sign-off computes it
  in each run from the same bench.
* ``make check-route-slack`` was not run on this layout.
