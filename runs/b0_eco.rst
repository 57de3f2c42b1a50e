B0 metal-only ECO
=================

The B0 stepping is made by one script a level on the routed A0 database
(``flow/lpm_replica/b0_eco.tcl`` and ``flow/elgafar_lpm/b0_eco.tcl``). Each
script finds the kept nets and flops by name and the spare cells by query,
rewires only spare cells and the pins that they take over, and routes the
changed nets again from fresh guides, with every other wire left in place.
No step of the script adds, moves or resizes a cell. The B0 database then
goes through the A0 final, views and GDS stages into ``$(BUILD)/b0/LEVEL/``
under the A0 file names. The ECO round of A0 is not run on B0, because its
timing repair adds cells. You can build both levels and count the spare cells
that each change takes with::

   make b0-layout
   make b0-signoff B0_SIGNOFF_ONLY=frozen,equiv,slack,routing,goals

The patched RTL is synthesized with the A0 rule and settings into
``$(BUILD)/b0/LEVEL/1_synth.v``, which is the netlist that equivalence is
checked against.

All figures below come from the A0 layouts of commit 702ac44, the same
databases as the specification's B0 tables, on 4 threads.

Replica
-------

The script finds the 15 hit registers ``u_select.hit_q[e]``, the inverter on
each D pin and the compare's miss net behind it, and checks that each kept net
``u_hash.hash_pending_q[e]`` is the inverse of its flop's QN. 62 spare groups
were free. The entries are taken from the least A0 slack up, and each tries
the three nearest free NOR2 and the three nearest free AO22 cells (the AO22 as
an AND2 of the old inverter's output and the not-pending QN net). The spare
with the most setup slack at SS on the placement's wire estimate is kept. The
script stops when that slack is below the flow's setup margin (10 ps, 40 ps since the plan's review) or when
a join is longer than 50 um, twice the spare reach.

.. list-table:: Spares of the replica change, joins in um, setup slack at SS
   in ps
   :header-rows: 1

   * - Entry
     - Spare
     - Joins
     - A0, extracted
     - B0 estimate
     - B0, extracted
   * - 0
     - ``spare_group25_nor21``
     - 7.8, 12.6, 30.9
     - 349.1
     - 317.5
     - 330.7
   * - 1
     - ``spare_group26_nor21``
     - 22.6, 39.8, 21.6
     - 327.9
     - 324.3
     - 333.9
   * - 2
     - ``spare_group26_ao224``
     - 13.0, 37.5, 15.2
     - 358.3
     - 302.5
     - 313.2
   * - 3
     - ``spare_group19_nor21``
     - 30.5, 12.3, 24.2
     - 376.8
     - 296.1
     - 284.8
   * - 4
     - ``spare_group19_ao224``
     - 20.5, 30.2, 23.7
     - 386.6
     - 287.8
     - 279.2
   * - 5
     - ``spare_group34_nor21``
     - 17.8, 34.4, 23.1
     - 370.0
     - 320.0
     - 336.8
   * - 6
     - ``spare_group18_nor21``
     - 26.5, 20.5, 38.6
     - 393.6
     - 277.1
     - 285.8
   * - 7
     - ``spare_group27_nor21``
     - 11.4, 22.7, 10.3
     - 228.8
     - 215.3
     - 189.3
   * - 8
     - ``spare_group27_ao224``
     - 10.9, 23.0, 7.5
     - 242.3
     - 195.2
     - 170.4
   * - 9
     - ``spare_group28_nor21``
     - 20.1, 37.9, 3.8
     - 191.5
     - 193.6
     - 169.4
   * - 10
     - ``spare_group35_nor21``
     - 29.1, 34.1, 12.9
     - 210.7
     - 166.9
     - 169.7
   * - 11
     - ``spare_group28_ao224``
     - 18.4, 26.3, 3.1
     - 208.2
     - 166.3
     - 150.5
   * - 12
     - ``spare_group29_nor21``
     - 6.8, 13.7, 19.4
     - 197.8
     - 194.3
     - 176.3
   * - 13
     - ``spare_group30_nor21``
     - 11.9, 9.5, 32.2
     - 201.4
     - 165.1
     - 154.7
   * - 14
     - ``spare_group29_ao224``
     - 4.6, 22.1, 17.2
     - 198.2
     - 173.3
     - 157.1

A NOR2's joins go to the OR4 that drives the miss net, the pending inverter
and the hit register. An AO22's go to the old inverter, the pending flop and
the hit register. The change takes 10 NOR2 and 5 AO22 cells from 12 groups.
65 nets were routed again, and the router ended with no violation. The
extracted slacks were read on the final database with its SS parasitics.
Hold at FF on the hit registers went from at least 68.6 ps in A0 to at least
49.5 ps, because the pending flop now reaches the register through one gate.
The replica's worst paths lie elsewhere and did not move. The B0 abstract is
byte for byte the A0 abstract.

``make b0-gates`` compares the A0 and B0 netlists of each level, fails on any
cell added, removed or of another cell, and counts the spare cells whose
connections changed against the limit of 30. It was seen to fail on a copy
of the A0 replica netlist in which every spare NOR2 had its A input moved
(``make b0-gates-bad``)::

   CHECK b0_gates FAIL: lpm_replica takes 62 spare cells, above 30

.. list-table:: Replica, A0 and B0 sign-off
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup slack
     - +53.24 ps
     - +53.21 ps
   * - hold slack
     - +8.49 ps
     - +8.49 ps
   * - signal wire length
     - 202,980 um
     - 203,607 um
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 65
   * - spare cells taken (``make b0-gates``)
     -
     - 15
   * - router violations
     - 0
     - 0
   * - base-layer XOR, 16 layers
     -
     - 0 differences
   * - static IR drop, worse rail
     -
     - 0.291%

The A0 column comes from runs of the A0 configuration on the same A0 database
with only the slack and routing checks, and the B0 column from the third whole
B0 run.

The first two whole B0 runs of the replica failed on checks outside the
layout. Both read a static drop of 1.181% on VDD and 0.898% on VSS against
0.5%::

   FAIL  ir           0 of 2 items passed, 676 s
         fail drop/VDD: 1.1807 % (at most 0.5), 8.26 mV at input1940 (138.402, 1.35)
         fail drop/VSS: 0.89757 % (at most 0.5), 6.28 mV at input1910 (19.683, 1.62)

The A0 configuration, run with only the power and IR checks on the A0
database, read the same two figures at the same time, so the drop did not
come from the B0 change. It came from the activity of the replica's workload
run, whose idle bubble fields toggled. Once the bench held them still, the
third whole run read 0.291% at 42.2 mW. The second run also failed its
``pending`` bench run, on a B0 copy made while the bench patch was being
reworked. The third run, on the current patches, passed every check but one::

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for lpm_replica_b0: run once with --record, and commit it
   SIGNOFF FAIL lpm_replica_b0 (not signed off): 29 passed; failed: record

The record check needs a first run with ``--record``, which was not made.

Top
---

The script finds the kept nets ``u_apb.push_while_full``,
``u_apb.status_write_strobe`` and ``u_apb.status_read_select``, follows
``pwdata[16]`` through its input buffers (to ``net381``), and follows
``prdata[16]`` back through every buffer on its path to the read logic's own
output (``net428``, ahead of ``rebuffer2137``). The read AO22 goes in there,
so every A0 path to the port keeps all of its buffers. The active-high APB
reset is found as the NOR of the two kept branches of the APB reset
synchronizer (``u_apb_reset_pclk.bypass_n`` and ``synchronized_n``), which
synthesis built as the AND of their inverses. The two flops are free spare
flops on ``pclk`` leaves, found by tracing their clock nets to the port. The
gates are first taken nearest what they join. Then each gate is swapped for a
free spare of the same cell, or exchanged with another gate of the change,
while that shortens the longest join, which the script stops on beyond 50 um.
The nearest choice had a longest join of 50.5 um (the clear NAND2 to the
next-state AO22). The swaps brought it to 49.8 um.

.. list-table:: Spares of the top change, A0 layout of commit 702ac44
   :header-rows: 1

   * - Cell
     - Spare
     - Joins (um)
   * - falling-edge flop
     - ``spare_6_sdfhx1_6``
     - CLK 0.9, D 19.0, QN 1.6
   * - copy flop
     - ``spare_25_sdfhx1_6``
     - D 19.1, QN 1.8
   * - next-state AO22
     - ``spare_25_ao22x1_5``
     - A1 49.8, A2 33.5, B 37.1, Y 19.0
   * - clear NAND2
     - ``spare_tree2_nand2x1_1``
     - A 34.8, B 39.3, Y 33.5
   * - hold NOR2
     - ``spare_15_nor2x1_2``
     - A 0.2, B 15.1, Y 49.8
   * - copy NOR2
     - ``spare_6_nor2x1_2``
     - A and B 1.6, Y 19.1
   * - output inverter
     - ``spare_15_invx1_3``
     - A 0.2, Y 27.7
   * - read AO22
     - ``spare_7_ao22x1_5``
     - A1 9.8, A2 27.7, B 11.2, Y 12.2
   * - clock AO22
     - ``spare_6_ao22x1_5``
     - A1 15.3, A2 0.9, B1 18.7, B2 19.1, Y 0.9
   * - clock inverters
     - ``spare_25_invx1_3``, ``spare_25_invx1_4``
     - 1.8 and 18.7, 0.8 and 19.1

A join is the distance from the spare to the nearest other cell on one of its
nets. The change takes 11 spare cells and moves one A0 pin, the input of
``rebuffer2137``. 24 nets were routed again, and the router ended with no
violation. The spare flops keep their names: equivalence paired them with the
registers of the B0 RTL without a rename.

The B0 top was checked with the frozen, equivalence, slack, routing and goals
checks on the B0 replica's views. All four checks passed, and the goals on
cells added, removed, moved and resized were met (each 0). The three goals of
the limits file that need the bench and placement checks had no figure in
that run. The new paths read, from the sign-off's own timing:

.. list-table:: New top paths, sign-off timing
   :header-rows: 1

   * - Path
     - Mode and corner
     - Slack
   * - ``penable`` to the falling-edge flop's D, setup
     - func SS
     - +101.7 ps
   * - ``paddr[8]`` to ``prdata[16]``, setup
     - func SS
     - +166.6 ps
   * - falling-edge flop to the copy's D, hold
     - shift FF
     - +71.6 ps
   * - chain 5 hop into the falling-edge flop's SI, hold
     - shift FF
     - +319.8 ps
   * - ``pwdata[16]`` to the falling-edge flop's D, hold
     - shift FF
     - +110.0 ps

.. list-table:: Top, A0 and B0
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup slack, final stage, func SS
     - +35.0 ps
     - +35.0 ps
   * - hold slack, final stage, FF
     - +12.9 ps
     - +12.9 ps
   * - setup and hold slack, sign-off
     - +32.4 ps, +11.7 ps
     - +31.7 ps, +11.7 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     -
     - 29
   * - spare cells taken (``make b0-gates``)
     -
     - 11
   * - router violations
     -
     - 0
   * - base-layer XOR, 16 layers
     -
     - 0 differences

The A0 sign-off figures come from the A0 configuration run with only the slack
check on the same database. The worst setup path is the same in both, from
``u_replica0/err_row[0]`` to ``u_broadcast.column_row[0]``, and starts at the
replica's clock-to-output, which the rebuilt B0 timing views give 0.8 ps
later.

Not run
-------

The whole B0 sign-off of the top was not run. Its levels check would also
need a passing replica run, which the missing record row prevents. The scan
shift and the other checks of ``make checks`` were not run on the B0 layouts.
The A0 databases used here are older than the top's M6 supply belt (commit
3694440), so B0 must be made again from the A0 layouts of the commit that
ships. The scripts find every net, flop and spare on the database that they
are given, and a new A0 layout may give other spares and figures.

On the A0 of the clean run
--------------------------

After the clean ``make signoff`` run of commit e6329b5 (record "Whole
sign-off from a clean checkout"), the B0 stages ran on its A0 databases at
commit 28e62c3, which holds the reviewed plan (replica spares must leave
40 ps, the top's joins may reach 120 um)::

   make THREADS=6 b0-layout b0-gates
   make THREADS=6 b0-signoff B0_SIGNOFF_ONLY=lock,frozen,equiv,slack,routing,goals
   make xor-base-layers
   make THREADS=6 handoff HANDOFF_STEPPING=B0

The first try at commit bdfcfe2 stopped at the top, whose longest join came
to 59.3 um against the 50 um then set for both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Replica
     - Top
   * - spare cells taken (``make b0-gates``, limit 30)
     - 15 (10 NOR2, 5 AO22)
     - 11
   * - nets routed again
     - 65
     - 25
   * - frozen (ports, logic, placement, base layers)
     - pass
     - pass
   * - equivalence with the synthesized B0 RTL
     - pass
     - pass
   * - setup slack at SS, sign-off
     - +53.2 ps (A0 +53.2)
     - +45.2 ps (A0 +45.2)
   * - hold slack, sign-off
     - +8.5 ps (A0 +8.5)
     - -8.2 ps in ``shift`` at FF (A0 +10.8)
   * - routing
     - pass
     - pass
   * - goals of 0 cells added, removed, moved and resized
     - pass
     - pass
   * - XOR below M1 against A0, 16 layers
     - 0 differences (9.0 million polygons)
     - 0 differences, merged top (100.5 million polygons)

The hit registers of the replica keep at least 165.1 ps of estimated setup
slack (entry 13); the script's table for the fifteen entries is in
``build/b0/lpm_replica/b0_eco.log``. The goals group also reported the
locked goals on die area and bench figures as not measured, because those
figures come from groups that the partial run left out.

The top misses hold in the ``shift`` mode by 0.4 ps at SS, 3.1 ps at TT and
8.2 ps at FF, on the chain 5 hop from ``u_apb.u_init_done_sync.capture`` into
the falling-edge spare flop (``spare_5_sdfhx1_6/SI``). The clock AO22 of the
change delays that flop's clock by about 25 ps at FF, and on this A0 the hop
had less hold slack than that, where the A0 of commit 702ac44 gave the hop
into its flop 338.4 ps. The script picks the falling-edge flop by distance and
does not yet weigh the hold slack of its chain hop, so this miss stands in
``signoff/pending``. Neither B0 level had a whole sign-off run on this A0.

Scan hop hold of the falling-edge flop
--------------------------------------

The top's ECO script now times the chain 5 hop into each free ``pclk`` spare
flop in the ``shift`` mode at FF, on the sign-off parasitics of the routed A0
top (``6_final_FF.spef``), and takes the falling-edge flop only from hops
with 45 ps or more (``B0_SCAN_HOLD_MIN``). The miss above showed what the
clock AO22 costs: the hop into ``spare_5_sdfhx1_6`` went from +24.7 ps in A0
to -8.2 ps in B0, 32.9 ps. On the same A0 (the clean run of commit e6329b5)
the script printed::

   b0: spare_0_sdfhx1_6       scan input hold 28.7 ps at FF
   b0: spare_5_sdfhx1_6       scan input hold 24.7 ps at FF
   b0: spare_83_sdfhx1_6      scan input hold 23.9 ps at FF
   b0: spare_84_sdfhx1_6      scan input hold 79.9 ps at FF
   b0: spare_131_sdfhx1_6     scan input hold 43.1 ps at FF

It took ``spare_84_sdfhx1_6`` as the falling-edge flop and
``spare_5_sdfhx1_6`` as the copy, with a longest join of 59.3 um and 11 spare
cells (``make b0-gates``). ``make THREADS=6 b0-top b0-gates`` and then
``signoff run signoff/elgafar_lpm_b0.toml -D b0=build/b0`` with ``--only
slack`` gave::

   PASS  slack        39 of 39 items passed, 257 s
   figures: period_ns=1 setup_slack_ns=0.045228 hold_slack_ns=0.010827

The B0 top's sign-off setup and hold slack are now those of A0 (+45.2 ps and
+10.8 ps), and the pending row of the hold miss is removed.
