Top clock tree, routing and GDS
===============================

The top was taken from placement through its clock trees, routing, the ECO
stage and a GDS with the routed replica merged into each instance. Two builds
decided the state: R9 on the replica views of the first routed replica, and
R10 on the views written after the replica's last routing. Figures are the
flow's own reports at SS and FF unless marked as the sign-off command's.

Clock tree
----------

``clk_core`` enters at the southwest corner and runs up the west strip and
along the spine to the centre of a buffered H-tree, which gives every replica
clock pin the same wire length. The repeaters are inverters about every
120 um, an even number to each pin. The top's own flops hang on twelve taps
(for each column: spine, north edge, south edge), and each tap is delayed
until its flops' mean latency is within half a buffer of the replica pin's
latency plus the replica's own 235 ps. The trunk's non-default rule doubles
the spacing only: M6 and M7 have no legal width at twice the minimum, and the
next legal width, 0.16 um, made the tree about 55 ps slower.

.. list-table:: Clock at SS, routed and extracted
   :header-rows: 1

   * - Figure
     - R9
     - R10
     - Limit
   * - replica pins
     - 296.9 to 301.8 ps
     - 259.3 to 289.8 ps
     - about 290 ps
   * - spread between replica pins
     - 4.9 ps
     - 30.5 ps
     - 30 ps
   * - top flops
     - 510 to 551 ps
     - 465 to 552 ps
     -
   * - skew over replica and top flops (SS / FF)
     - 40.9 / 22.8 ps
     - 87.3 / 53.5 ps
     - 100 ps
   * - latest insertion with 5% derate
     - 605.3 ps
     - 603.6 ps
     - 600 ps

In R10 the west replicas' branches detour through a dense cluster of hold
buffers around the ``pclk`` registers at x = 150 to 200 um, which spreads the
pins by 30.5 ps. The tap delays are set on the tree's estimates and are not
tuned again after routing, which leaves the top's flops spread and the
insertion 3.6 ps over its limit.

Timing and routing
------------------

.. list-table:: R10, setup / hold in ps
   :header-rows: 1

   * - Stage
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clock tree
     - -3.8 / 43.0
     - 290.5 / 11.2
     - -3.8 / 45.6
     - 547.5 / 11.2
   * - global route
     - 10.5 / 47.5
     - 247.8 / 6.8
     - 18.9 / 47.5
     - 552.0 / 6.8
   * - final, after the ECO stage
     - 29.2 / 46.7
     - 258.6 / 12.2
     - 29.2 / 46.7
     - 557.3 / 12.2

The first global route of R10 had no overflow, but the setup repair on global
routes resized broadly, and the incremental re-route was left with 1,347
tracks over. Detailed routing still closed at 0 violations, in 23 minutes
against 2 for R9. The ECO stage found nothing left to repair.

The top holds 28,253 cells: 15,335 of logic, 12,038 hold buffers, 552 in
spare groups and 328 in the clock trees. The hold buffers come from the 300 ps
hold uncertainty on ``pclk`` at FF. About half of them sit on scan-chain hops
between ``pclk`` flops, which the timer checks in the functional mode because
it ignores the scan flop's scan-enable condition. No exception was added for
them.

Sign-off on R9
--------------

``signoff run --only`` on R9 passed slack, clocks, electrical, constrained,
sdc, exceptions, corners, parasitics, placement, grid and routing (setup
+14.3 ps, hold +15.1 ps). ``macros`` failed because the replica's LEF changed
after R9 was built, and ``crossings`` failed on 531 unlisted crossings from the
raw resets. R10 was not run through sign-off, because the replica's whole run
held the machine. Equivalence of the final netlist, power, IR drop, DRC and
LVS of the top were not run.

Whole sign-off on R10
---------------------

The first whole run of the top (excerpt in ``signoff_elgafar_lpm.txt``)
ended FAIL with 25 checks passed. Setup was +29.1 ps and hold +11.7 ps over
both modes and corners, LVS, equivalence, gate simulation and the clock
checks passed. It failed crossings (531 reset crossings without an entry at
the time), IR drop (3.72% on VDD and 3.94% on VSS against 2.5%), DRC (7,050
markers of rule M4.W.3 in 497 of the die's 2,484 windows, which were not
analysed), levels (the replica's own run is FAIL) and record (no row in
``runs/signoff.csv``).

R11: the new reset scheme
-------------------------

The top was synthesized and laid out again after the reset change (every
reset synchronizer takes the assertion into its clock, and the key ports are
gated by the broadcast's open flag). The replica and its views did not
change. With the new netlist the placer left the column stage of the error
return in the middle of the spine, 300 um from replica 0's error pins, and
the routed layout missed setup on ``u_broadcast.column_row[0]``::

   u_replica0/err_row[0] (lpm_replica)        564.5  858.4
   ... 16 repair buffers along the spine ...
   u_broadcast.column_row[0]$_DFF_P_/D               1420.6
   slack (VIOLATED)                                    -5.3   after one ECO round

Global placement now puts each pipeline's column stage beside its replica's
error pins, and the ECO stage repeats its repair on the extracted layout until
nothing misses, at most three times. That build (on the replica of run 4, 8
threads) met the flow's own setup by 10.4 ps without an ECO round, but the
whole sign-off run found two ends short::

   fail setup/func/SS: -0.015764 ns (at least 0),
     u_broadcast.column_uncorrected[98]$_DFF_P_/QN to spare_route2_sdfhx1_6/SI

This is a scan hop into a spare flop that the route stage added for reach,
which the command times in the functional mode. The ECO stage now counts an
end as missing when its setup slack is under 30 ps and repairs to that
margin, but a build with that margin (6 threads, the Makefile's default)
still failed on the same hop by 15.8 ps in its sign-off run, where the flow
read +49.1 ps: the command's delays on that 950 ps path of repair buffers
came out 65 ps longer. The cause was the splice of a later spare flop. It
took the end of its nearest chain flop's hop, next to the following chain
flop, so both of its hops ran across the spine. The spare flop now takes its
neighbour's output, and the old hop with its hold buffers starts at the
spare flop. A first version of that splice took the first buffer on the
neighbour's output even where it also fed functional logic, and the
sign-off command's equivalence check found 712 registers and two outputs
changed, so the hop now starts only at the next SI pin or at a run of
buffers that each drive one pin and end there. The final R11 is equivalent
to its synthesized netlist, and its worst scan hop in the functional mode
had 158.6 ps to spare in the flow's report of the build before that
correction.

.. list-table:: Routed top at SS (setup) and FF (hold), functional mode
   :header-rows: 1

   * - Figure
     - R10
     - R11, first build
     - R11, 8 threads
     - R11, final
   * - setup, flow
     - +29.2 ps
     - -131.2 ps (-5.3 ps after ECO)
     - +10.4 ps
     - +35.0 ps after two ECO rounds
   * - setup, sign-off
     - +29.1 ps
     - not run
     - -15.8 ps
     - +32.4 ps
   * - hold, sign-off
     - +11.7 ps
     - not run
     - not finished
     - +11.7 ps
   * - replica pin spread at SS
     - 30.5 ps
     - 5.0 ps
     - 5.9 ps
     - 8.6 ps
   * - cells (hold buffers)
     - 28,253 (12,038)
     - 28,648
     - 29,070 (12,682)
     - 29,250 (12,895)

The worst setup path of the 8-thread build in the flow's report is the
mirror's copy of the error location into ``pclk``
(``u_mirror.held_location[2]`` to ``mirror_location[2]``), a crossing bounded
at 1 ns, on which the hold repair of the ``pclk`` feedback path has put
800 ps of delay cells. A run of the sign-off command on the first layout of
this build, on the replica views of run 3, with every check but the bench
passed crossings (the raw resets now reach only the synchronizers' first
flops and the kept bypass), slack, clocks, electrical, LVS and equivalence.
IR drop read 3.72% on VDD and 3.94% on VSS as before, and DRC found 6,982
markers of rule M4.W.3, all in the replica's SRAM supply vias
(``runs/replica_backend.rst``, run 4).

A build that sized the spare groups on twice the placed cell area reached
2.80% of cell area, left one repair buffer out of reach of a spare flop and
met setup by only 4.2 ps, so it was not kept. The final R11 has 1.87%, and
every cell has a full group within reach.

The whole sign-off run of the final R11 (excerpt in
``signoff_elgafar_lpm.txt``, recorded in ``signoff.csv``) ended SIGNOFF OPEN:
28 checks passed, DRC and LVS among them, with setup +32.4 ps and hold
+11.7 ps, and the only open check is IR drop, 3.72% on VDD and 3.94% on VSS
against 2.5%, as before. The levels check passed on the replica's run 4.
