Release 1.2 baseline
====================

The power target of release 1.2 is measured as the standard cells' leakage
at SS (100 C, 0.63 V) of each level, which must come to at most half of
release 1.1's. This record gives that figure and the rest of the power
picture for the layouts of release 1.1
(``runs/release11.rst``), before any change: the A0 and B0 layouts that the
release run built from commit c81731e, and the sign-off runs that it made of
them. Nothing was built again. The figures below come from one call, in a
clone at the commit that adds the scripts::

   make report-power BUILD=<release 1.1 build> POWER_DIR=build/checks/power CHECK_THREADS=2

and the same call with ``CHECK_STEPPING=B0``. You point ``BUILD`` at the
release run's build folder and ``POWER_DIR`` at a folder of your own, because
the target only reads the layouts and the sign-off runs. It writes the
leakage at SS and TT, the cell mix, the clock trees and a table of each
level's clock leaves, and took under a minute a stepping on two threads.

How the figures are made
------------------------

``tests/leakage.py`` reads the placed cells of the final DEF and the kit's
NLDM Liberty files of one corner, in all three flavors. ASAP7's Liberty has
no ``cell_leakage_power``, so a cell's leakage is the sum of its
``leakage_power`` groups without a ``when`` condition, one for each supply
pin. That value is the mean of the cell's state-dependent groups. The script
fails on a cell without a view, on a group that it can't parse and on a
missing file. Taps and fillers have no view and are counted apart, and the
SRAMs and the replica macro are listed apart, so the top's figure is the
top's own standard cells alone.

``tests/cell_mix.py`` gives every cell a role. It traces each clock from its
port through buffers, inverters and clock gates, and every cell so reached is
a clock tree cell. Spare cells, hold cells and port buffers are found by the
names that the flow gives them (``spare_*``, ``hold<n>``, ``input<n>``,
``output<n>`` and ``scan_in_<n>_buffer``), and a port buffer must reach its
port through repeaters. All other cells are logic. No cell of either A0
level was left unclassified. The clock trees are priced from sign-off's
power table (``power/instances.tsv`` of each sign-off run), and their sum
equals sign-off's own clock figure at both levels, so the trace finds the
same clock network as sign-off.

Sign-off's power
----------------

Sign-off times power at TT in the functional mode, on the testbench's
sustained workload (2,000 ns of it), with activity from a run without cell
delays, so glitch power is left out. The SRAMs have typical Liberty views
only, so every figure that contains them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure at TT
     - Replica
     - Top
     - Whole design
   * - total
     - 42.17 mW
     - 342.49 mW
     - 342.49 mW
   * - internal
     - 37.08 mW
     - 3.63 mW
     -
   * - switching
     - 3.53 mW
     - 1.49 mW
     -
   * - leakage
     - 1.553 mW
     - 0.004 mW
     -
   * - clock
     - 1.372 mW
     - 2.188 mW
     - 13.16 mW
   * - sequential
     - 3.66 mW
     - 2.54 mW
     -
   * - combinational
     - 2.16 mW
     - 0.39 mW
     -
   * - macro
     - 34.98 mW
     - 337.37 mW
     -

The top's figures are not a flat analysis. Its power table lists each
replica with no power, and the command adds 42.17 mW for each of the eight
from the replica's own run, as the report says ("each lpm_replica counts with
the 42.17 mW of its own run"). The top's macro figure is those eight replicas,
and its other figures are its own cells alone (5.12 mW). The replica's macro
figure is its twelve SRAMs. Of its 1.553 mW of leakage, 1.547 mW is the SRAMs'
and 6.5 uW its standard cells'. The whole design's clock power is eight
replica trees and the top's.

Leakage of the standard cells
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cell leakage
     - Replica
     - Top
     - Whole design
   * - SS, 100 C, 0.63 V (the measure)
     - 84.2 uW
     - 57.0 uW
     - 730.7 uW
   * - TT, 25 C, 0.7 V
     - 9.80 uW
     - 4.93 uW
     - 83.3 uW
   * - sign-off's power table at TT
     - 6.53 uW
     - 4.22 uW
     - 56.4 uW

The whole design counts eight replicas and the top. Sign-off's table gives
less than the Liberty groups do. It gives 23.8 nW for a ``BUFx8_ASAP7_75t_SL``
at TT, where the cell's group without a condition gives 47.7 nW on VDD.
``make check-leakage`` holds each level to half of its SS figure (42,107 nW in
the replica, 28,491 nW at the top), so it fails on release 1.1::

   leakage: lpm_replica: total 84214.5 nW at SS, limit 42107.0 nW
   leakage: elgafar_lpm: total 56982.6 nW at SS, limit 28491.0 nW

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Role at SS
     - Replica cells
     - Replica area
     - Replica leakage
     - Top cells
     - Top area
     - Top leakage
   * - logic
     - 12,628
     - 2,065.6 um2
     - 51.5 uW
     - 10,946
     - 1,751.2 um2
     - 35.5 uW
   * - clock tree
     - 112
     - 20.1 um2
     - 30.8 uW
     - 331
     - 57.4 um2
     - 14.6 uW
   * - hold
     - 421
     - 34.0 um2
     - 0.95 uW
     - 4,299
     - 425.0 um2
     - 4.14 uW
   * - port
     - 186
     - 13.6 um2
     - 0.35 uW
     - 738
     - 56.2 um2
     - 1.57 uW
   * - spare
     - 434
     - 49.7 um2
     - 0.56 uW
     - 931
     - 106.7 um2
     - 1.20 uW
   * - all standard cells
     - 13,781
     - 2,182.9 um2
     - 84.2 uW
     - 17,245
     - 2,396.4 um2
     - 57.0 uW
   * - taps, apart
     - 3,995
     - 116.5 um2
     - no view
     - 13,959
     - 407.0 um2
     - no view
   * - fillers, apart
     - 319,916
     - 9,248.7 um2
     - no view
     - 1,133,089
     - 32,880.5 um2
     - no view

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Flavor at SS
     - Replica cells
     - Replica area
     - Replica leakage
     - Top cells
     - Top area
     - Top leakage
   * - RVT
     - 12,357
     - 1,989.0 um2
     - 30.7 uW
     - 16,081
     - 2,271.0 um2
     - 31.8 uW
   * - LVT
     - 1,254
     - 172.7 um2
     - 20.7 uW
     - 1,164
     - 125.4 um2
     - 25.2 uW
   * - SLVT
     - 170
     - 21.3 um2
     - 32.9 uW
     - 0
     - 0
     - 0

The leakage sits in few cells. In the replica the 170 SLVT cells, 1.2% of
the cells, give 39% of the leakage, and 109 of them are the clock tree's
buffers, which give 30.6 uW. The other 61 SLVT cells are logic (2.3 uW). The
1,254 LVT cells give 25%. At the top the 1,164 LVT cells give 44%, and 322 of
them are clock tree cells (14.6 uW in all). The macros counted apart are the
replica's 12 SRAMs (2 ``fakeram7_128x64``, 4 ``fakeram_256x64``, 1
``fakeram7_256x32`` and 5 ``fakeram_256x128``) and the top's 8 replicas.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock tree
     - Replica
     - Top
   * - cells
     - 112: 58 BUFx8, 22 BUFx6f, 15 BUFx4f and 14 BUFx12 in SLVT, 2
       ICGx8DC and 1 ICGx2 in LVT
     - 331: 129 BUFx8, 82 BUFx12f, 66 BUFx2, 32 BUFx4 and 13 INVx13 in LVT,
       9 ICGx1 in RVT
   * - area
     - 20.05 um2
     - 57.37 um2
   * - ``clk_core`` leaves
     - 80 (16 behind a clock gate)
     - 136 (none gated)
   * - ``clk_core`` sinks
     - 2,381 registers, 62 spare flops, 12 SRAM clock pins; 1 to 52 a leaf,
       median 41
     - 1,950 registers, 126 spare flops, 8 replica clock pins; 1 to 25 a
       leaf, median 21
   * - ``pclk`` leaves and sinks
     -
     - 50 leaves (36 gated), 882 registers and 7 spare flops; 10 to 24 a
       leaf, median 18
   * - power at TT, from sign-off's table
     - 1.372 mW: internal 0.409, switching 0.960, leakage 0.003 mW
     - 2.188 mW: internal 0.894, switching 1.293, leakage 0.001 mW
   * - leakage at SS
     - 30.8 uW
     - 14.6 uW

The tree's switching power is that of its own output nets, the flops' clock
pins included, and the flops' internal clock power is in the sequential
figure. The leaves are listed by net in ``<level>_clock_leaves.tsv`` beside
the report.

Registers behind a clock gate
-----------------------------

Spare flops are not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level and clock
     - Registers
     - Behind a clock gate
     - Clock gates
   * - replica, ``clk_core``
     - 2,381
     - 268 (11.3%)
     - 3
   * - top, ``clk_core``
     - 1,950
     - 0
     - 0
   * - top, ``pclk``
     - 882
     - 701 (79.5%)
     - 9

B0
--

B0 has A0's cells, so its leakage is A0's at both corners. With the spare
cells that its change took counted as logic (15 in the replica and 11 at the
top), the spare role loses them and logic gains them. Its clock trees draw
1.372 mW and 2.188 mW in its own sign-off runs. At the top the trace leaves
two cells of the change open, because B0's falling-edge clock is made by a
spare AO22 from ``pclk``, which the trace does not pass::

   cell_mix: elgafar_lpm: not fully classified: spare_84_ao22x1_5 takes pclk on its pin A1; takes pclk on its pin B1
   cell_mix: elgafar_lpm: not fully classified: spare_84_sdfhx1_6 is a register on no traced clock

What was not measured
---------------------

Leakage at SS is the Liberty figure of the placed cells alone. It has no
SRAM leakage, because the SRAMs have typical views only, and no power at SS
of any other kind. The activity of the workload was not measured again, and
no power was computed at FF.
