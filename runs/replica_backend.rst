Replica clock tree, routing and sign-off
========================================

The replica was taken from placement through its clock tree, routing,
extraction, the ECO stage and GDS, and the sign-off command was run on it in
full three times. The floorplan had to change on the way, so the placed
replica of the earlier records was rebuilt.

Routing
-------

With equal 10 um channels between the hash ways, global routing failed:

.. code-block:: text

   690 nets must cross the edge (60.4,0)-(71.2,84.4), router counts 411 tracks
   68,061 tracks of overflow on the first routes

About 413 SRAM pin nets face each channel, and placement had also filled the
channels with logic. Soft blockages alone still left 640 nets against 430
tracks. The hash-way band is now blocked during global placement only, and
each channel's width follows the number of SRAM pins that face it (10.77,
11.80, 11.80 and 5.40 um). Detailed routing then stopped on 1,966 SRAM pins
without an access point (DRT-0073), because the row grid put the macros half
an M4 track off: the macros are now placed with their pins on M4 tracks.
Back-to-back ways 0.020 um apart broke M4's wide-metal spacing (111
violations), so a pair now stands 0.074 um apart. The final route has 0
violations, and one gcell edge of the global route is one track over its
adjusted capacity.

Clock tree
----------

An LVT tree gave about 290 ps of insertion against 230. The tree now uses
``BUFx12`` SLVT buffers (113 cells), and each SRAM is clocked by a buffer of
its own copied from a nearby leaf that is not behind a clock gate. In the
first sign-off run two SRAMs had hung on leaves behind a clock gate, which
failed equivalence, gate simulation, power and IR drop.

.. list-table:: Clock latency from the pin, late derate, in ps
   :header-rows: 1

   * - Sinks
     - min
     - max
     - mean
     - spread
   * - SS, flops, with the port driver
     - 209.4
     - 246.8
     - 224.1
     - 37.4
   * - SS, SRAMs
     - 216.2
     - 239.4
     - 228.4
     - 23.2
   * - FF, flops
     - 130.7
     - 153.8
     - 141.2
     - 23.1

The mean meets the 230 ps budget and the spread the 50 ps, but the latest
flop is 17 ps past 230 ps.

Timing
------

.. list-table:: Functional mode, ps; TNS is 0 at every stage
   :header-rows: 1

   * - Stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - placement (SS only)
     - +38.5
     - +17.4
     -
     -
   * - clock tree
     - +28.4
     - +39.7
     - +257.1
     - +10.0
   * - global route
     - +58.6
     - +43.8
     - +283.6
     - +10.6
   * - final, extracted
     - +66.6
     - +33.0
     - +307.5
     - +8.2
   * - ECO stage (nothing to repair)
     - +66.6
     - +33.0
     - +307.5
     - +8.2
   * - sign-off run 3
     - +73.2
     -
     -
     - +10.9

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed checks and cause
   * - 1
     - FAIL
     - electrical (137 input ports without a buffer); equiv, rtl, gatesim,
       power and ir (two SRAMs clocked behind a clock gate); mutants (80%,
       before the replica bench)
   * - 2
     - FAIL
     - record only, IR drop 0.487%; the north pins sat over the back level
       1 SRAM through a fault in the channel script, so the layout was
       rebuilt
   * - 3
     - FAIL
     - ir (VSS 0.532% against 0.5%); record (no row in
       ``runs/signoff.csv``)
   * - 4
     - PASS
     - none; recorded in ``runs/signoff.csv``

Run 3 passed the other 26 checks, DRC and LVS among them. Its figures:
setup +73.2 ps, hold +10.9 ps, clock latency 210.8 ps, skew 35.6 ps, port skew
21.8 ps, clock slew 42.1 ps at TT, 14,018 placed cells, 53.9% utilization,
42.2 mW on the workload. The VSS drop peaks at 3.72 mV under
``clkbuf_sram_1``, the buffer that clocks the back level 2 SRAM, in the strip
beside the back trie's column, where no M5 strap runs. Run 2's layout read
0.487%, so the drop follows where that buffer lands. No fix was tried.
``runs/signoff.csv`` needs a whole run with ``--record``, which was not made.

Run 4: IR drop and the SRAM supply vias
---------------------------------------

The drop of run 3 was not a missing strap. The rails beside each SRAM
column's pin edge end at the macro halo, 5.1 to 5.6 um from the last strap
and fed from one end only, and the tree builder puts each SRAM clock buffer
midway between its leaf buffer and the SRAM's clock pin, which is in that
dead end. ``clkbuf_sram_1`` drew about 45 uA through a via 4.5 um away. The
clock tree stage now moves each clock buffer onto the nearest strap pair of
its row (125 buffers, at most 5.48 um) and legalizes again.

The top's DRC found about 7,000 markers of rule M4.W.3 in the replicas. They
were the M4 of the vias between the M5 straps and the SRAMs' 96 nm M4 supply
bars, which the power grid generator draws over the whole bar. The SRAMs'
layouts are empty, so that M4 stands alone in the merged GDS, 96 nm high, an
even multiple of the 24 nm width. No option of the generator avoided it
(fixed vias, one row, cut pitch, split cuts), so the floorplan script
replaces each of the 2,857 vias by one via per cut row with M4 only as high
as the cut. The cuts and their area are unchanged. The replica's own DRC run
does not judge shapes over its SRAMs, which is why it passed before.

.. list-table:: Run 3 against run 4, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - IR drop, VDD / VSS
     - 0.485% / 0.532%
     - 0.290% / 0.291%
   * - worst drop
     - 3.72 mV at ``clkbuf_sram_1``
     - 2.04 mV at the back level 1 SRAM
   * - M4.W.3 in the replica's GDS, kit deck (V3 to V9 sections)
     - 5,714 marker edges
     - 0
   * - setup at SS / hold at FF
     - +73.2 ps / +10.9 ps
     - +53.2 ps / +8.5 ps
   * - placed cells
     - 14,018
     - 13,962

The setup path that now binds runs into the back level 3 SRAM's address.
The rails beside the halos are still dead ends, so a later high-current
cell there could raise the drop again. The full kit deck did not finish in
two hours on the replica's GDS, so the M4.W.3 count above comes from its
via and upper metal sections, and the sign-off command's DRC passed on the
windows that it drew.
