Top ECO timing and spare groups
===============================

The top's ECO stage timed the routed layout on the flow's own extraction and
repaired every end to 30 ps of setup slack, a margin meant to cover the
difference to the sign-off command. That margin was not a proof, because the
sign-off command had read a scan hop of R11 65 ps worse than the flow. The
top also held 1.83% of its cell area in spare groups, and two buffers that
the ECO stage added had no group within reach. This record covers both
fixes. The run before is layout R11, built again from commit 702ac44
(6 threads). The run after is the same commit with the changes below,
rebuilt from the floorplan on the same replica views (4 threads). It does not
hold the hold repair changes of R12.

Cause of the timing difference
------------------------------

On the routed top of the run before, the flow's slack minus the sign-off
command's ranged from -78.7 to +58.1 ps for setup at SS. The worst end in
sign-off, ``u_broadcast.column_row[0]``, is a run of 14 repair buffers along
the spine from replica 0's ``err_row[0]``. The flow read it 8.6 ps
optimistic, and a scan hop into ``spare_28_sdfhx1_6/SI`` 58.1 ps optimistic::

   sign-off   u_broadcast.column_row[0]$_DFF_P_/D   slack  32.4 ps
   flow       u_broadcast.column_row[0]$_DFF_P_/D   slack  41.0 ps

Derates, corners and mode settings were not the cause. Both timers read the
5% derates from the same constraints, and the kit has one set of RC rules,
so both time SS and FF on one extraction. With the sign-off command's SPEF
read into the flow's own session, the 20 worst setup ends at SS agreed
within 0.1 ps, apart from the key inputs. The cause is the extraction. The
sign-off command extracts with OpenROAD and sets the kit's via resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and
V9), which the technology LEF lacks. The flow extracts in the layout tool,
whose SPEF of the same layout held 82.44 pF against 77.73 pF, in 331,648
resistor segments against 228,957, and setting the same via resistances
there did not change it. Short nets, where capacitance counts most, come out
slower in the flow, and long nets through via stacks, such as the repair
buffers' hops on M6 and M7, slower in sign-off.

A smaller difference remained at the ports. The port budgets count from the
register whose clock arrival is nearest the mean when the constraints are
read. The flow read the constraints before the parasitics, and once per mode
for both corners, while the sign-off command reads the parasitics first and
times each mode and corner in a session of its own. With the sign-off SPEF
read after the constraints, the replicas' key and scan inputs read up to
6.3 ps optimistic in setup at SS. With the SPEF read first but one mode for
both corners, they read up to 11.2 ps optimistic in hold at FF
(``u_replica6/key_tag[11]``, 40.5 ps against 29.4 ps). With a mode for each
corner and the SPEF first, the difference on those ends fell to 1.3 ps or
less.

The fix
-------

Each ECO round now times the layout on the sign-off command's own
parasitics. Round 0 writes the routed layout's DEF again. Each later round
runs ``signoff run --only parasitics`` with its own output folder
(``build/elgafar_lpm/7_eco_signoff_N``), reads its ``SS.spef`` and
``FF.spef`` by scene, and repairs what misses. A failed extraction fails the
stage. Each mode at each corner is a mode of its own in the round's session,
with its SPEF read ahead of its constraints, as the sign-off command reads
them. The SPEF files that the stage writes for the hand-off are the sign-off
command's. The setup margin is now 10 ps (``ECO_SETUP_MARGIN``). The hold
repair uses the hold cells of ``HOLD_BUFFER_CELLS``, as the route stage does,
and runs only when an end misses hold.

In the run after, the two timers differ by at most 0.3 ps in setup at SS
over the ends within 200 ps of failing, and by at most 5.3 ps in hold at FF
(``u_mirror.compare``, at 38.1 ps of slack). Over all ends the flow is at
most 8.3 ps optimistic, on a ``pclk`` path with nanoseconds to spare. The
first round found nothing under the margin, so the layout was not changed::

   eco: round 1 starts with 0 setup ends, 0 hold ends and 0 limits missing,
     0 cells out of reach of a spare group, spares 3.21% of cell area
   eco: nothing left to repair, so the routed layout stays as it is

.. list-table:: Worst slack of the routed top, flow and sign-off command
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at SS, flow
     - +35.0 ps after two ECO rounds
     - +41.7 ps, no ECO round
   * - setup at SS, sign-off
     - +32.4 ps
     - +41.7 ps
   * - hold at FF, flow
     - +12.9 ps
     - +10.9 ps
   * - hold at FF, sign-off
     - +11.7 ps
     - +10.9 ps
   * - flow minus sign-off, setup at SS, all ends
     - -78.7 to +58.1 ps
     - -60.8 to +3.2 ps
   * - flow minus sign-off, hold at FF, all ends
     - -45.3 to +19.6 ps
     - -38.4 to +5.3 ps

The ends that the flow reads worse than sign-off are the output ports, by
up to 60.8 ps in setup at SS and 38.4 ps in hold at FF, and the recovery of
the raw resets. Their budgets count from a reference register that each
session picks for itself, and why the flow's choice costs this much was not
found. The flow reads them worse, so the stage can repair them too early but
never pass one that sign-off fails.

Each extraction runs the sign-off command's timing sessions too, which took
5 to 6 minutes on a quiet machine and 35 minutes under full load.

The repair path was run once on a layout of the same scripts, with the
margin raised to 45 ps, one round and a share of 3.3%, so that the round had
work to do. Round 1 found 109 setup ends under 45 ps, resized 771 cells,
added 101 buffers and 3 spare groups for the share, and routed 1,219 nets
again to 0 violations. Round 2, on a new extraction, found 2 ends under
45 ps (the worst at +31.0 ps), no hold end, every cell within reach and a
share of 3.31%. An earlier try of that round showed two faults, both mended.
Hold repair padded 350 ends that met hold narrowly in a round that repaired
setup alone, and a spare flop added after the hold repair took over a
``pclk`` chain hop without its hold cells, which read -237.4 ps of hold at
SS in the functional mode. A round now repairs hold only where an end
misses it, and once more after it adds spare groups if hold then misses.

Spare groups
------------

The groups were chosen at global placement to reach every cell placed at
that time, and sized on the placed cell area. Repair then doubled the cell
area (1,638 um2 at global placement, 3,278 um2 routed without spares), and
the ECO stage's repair put ``load_slew23926`` and ``load_slew24019`` in the
south edge strip (y = 3.5 um), where no cell stood at global placement. The
groups now reach every row, including the edge strips and channels, and the
share is sized on the placed area times ``SPARE_AREA_GROWTH``. Each ECO
round checks the reach and the share again after its repair and adds groups
where either falls short. The run after used a growth of 2.0, that of R11.
The setting is now 1.4, that of R12, which gives the same groups, because
reach sets the count.

.. list-table:: Spare groups of the routed top (``make check-spares``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - groups
     - 76 (51 at global placement)
     - 133 (all at global placement)
   * - share of cell area, placed / routed
     - 2.4% / 1.83%
     - 4.54% / 3.21%
   * - cells without a full group within 25 um
     - 2
     - 0
   * - farthest cell from a spare of each kind
     - 24.9 um
     - 22.2 um
   * - spare flops on a clock leaf and a chain, data tied
     - 76 of 76
     - 133 of 133

Reach, not area, sets the count. The rows form strips 7 to 24 um wide, and
all 133 groups are needed to reach them, against 82 for the share. The later
stages added no group. The floorplan check at placement now allows up to 6%
(``SPARE_EXCESS``), because reach sets about 130 groups whatever the cell
area, and R12's placement holds fewer hold cells than R11's.

Not checked
-----------

The run after was not taken through the whole sign-off command. DRC, LVS,
equivalence, clocks, scan shift and IR drop of the new layout were not run,
and its GDS was not written. 95 of the 133 spare flops hang on clock leaves
that hold spare flops alone.

Flat timing of the run after passed, with insertion 590.6 ps and skew
76.9 ps, against 559.9 ps and 63.0 ps for R11. The check now reads the
sign-off command's SPEF, which alone takes R11's insertion to 581.9 ps
(skew 63.5 ps). The other 8.7 ps came with the new layout and were not
analysed. The insertion is now 9.4 ps under its limit, and the figures of
earlier records, taken on the flow's own extraction, read about 22 ps low.

The floorplan check fails on the runs before and after alike, because five
of the six reset synchronizer flops that stay off the chains are counted as
flops without scan. The hold repair after new spare groups was not
exercised, because the three groups of the trial took ``clk_core`` leaves.
Share groups go to the tile with the most cells for each group, which in the
spine left no free place nearby, and one of the trial's flops was legalized
24.2 um from its spot.

Twenty worst ends
-----------------

The tables give the 20 worst ends of each check in the sign-off command's
timing, before and after, with the flow's slack on the same end. The flow's
figures before are its own extraction, and after are the ECO stage's
session on the sign-off command's parasitics.

.. csv-table:: Setup, func mode, SS (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_broadcast.column_row[0]$_DFF_P_/D``, 41.0, 32.4, ``u_mirror.mirror_location[4]$_DFFE_PP_/D``, 41.6, 41.7
   2, ``u_replica0/rst_core_n``, 44.6, 44.2, ``u_mirror.mirror_location[7]$_DFFE_PP_/D``, 41.9, 42.0
   3, ``u_mirror.mirror_location[15]$_DFFE_PP_/D``, 35.0, 47.1, ``u_mirror.mirror_location[9]$_DFFE_PP_/D``, 43.3, 43.4
   4, ``u_replica4/rst_core_n``, 49.3, 49.0, ``u_mirror.mirror_location[6]$_DFFE_PP_/D``, 54.4, 54.5
   5, ``u_mirror.mirror_location[1]$_DFFE_PP_/D``, 37.0, 49.3, ``u_replica4/rst_core_n``, 67.3, 67.2
   6, ``u_mirror.mirror_location[4]$_DFFE_PP_/D``, 40.0, 50.1, ``u_replica0/rst_core_n``, 71.1, 71.0
   7, ``u_broadcast.column_uncorrected[68]$_DFF_P_/D``, 56.0, 52.4, ``u_replica1/key_addr[31]``, 72.4, 72.4
   8, ``u_mirror.mirror_location[6]$_DFFE_PP_/D``, 50.6, 60.4, ``u_replica1/key_valid``, 74.2, 74.3
   9, ``u_mirror.mirror_location[11]$_DFFE_PP_/D``, 49.0, 62.9, ``u_replica1/key_addr[15]``, 76.0, 76.0
   10, ``u_broadcast.column_uncorrected[62]$_DFF_P_/D``, 62.4, 65.6, ``u_replica5/key_addr[15]``, 76.7, 76.7
   11, ``u_mirror.mirror_location[3]$_DFFE_PP_/D``, 55.0, 66.3, ``u_mirror.mirror_location[1]$_DFFE_PP_/D``, 79.1, 79.1
   12, ``u_replica4/key_addr[25]``, 81.5, 72.5, ``u_replica5/key_addr[25]``, 79.2, 79.2
   13, ``u_replica0/key_addr[6]``, 81.5, 73.0, ``u_replica1/key_tag[5]``, 82.9, 82.9
   14, ``u_replica4/key_addr[7]``, 83.1, 74.2, ``u_replica1/key_tag[2]``, 83.2, 83.2
   15, ``u_mirror.mirror_uncorrected[14]$_DFFE_PP_/D``, 62.0, 74.4, ``u_replica1/key_tag[10]``, 83.4, 83.4
   16, ``u_replica4/key_addr[6]``, 83.7, 74.6, ``u_replica5/key_tag[10]``, 83.4, 83.4
   17, ``u_replica0/key_addr[11]``, 83.8, 74.8, ``u_replica5/key_tag[9]``, 83.4, 83.4
   18, ``u_mirror.mirror_corrected[27]$_DFFE_PP_/D``, 66.7, 74.8, ``u_replica1/key_tag[8]``, 83.4, 83.5
   19, ``u_replica0/key_addr[5]``, 83.4, 74.9, ``u_replica1/key_tag[9]``, 83.5, 83.5
   20, ``u_replica0/key_addr[7]``, 83.6, 75.0, ``u_replica1/key_addr[7]``, 83.9, 84.0

.. csv-table:: Hold, func mode, SS (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_broadcast.root_word[110]$_DFFE_PP_/SI``, 47.7, 45.2, ``u_mirror.held_corrected[0]$_DFFE_PP_/SI``, 46.8, 46.8
   2, ``u_errors.uncorrected_flags_q[5]$_DFF_P_/SI``, 49.7, 47.2, ``u_fifo.read_gray[1]$_DFFE_PP_/SI``, 47.0, 47.0
   3, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 49.9, 48.8, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 47.6, 47.6
   4, ``u_fifo_reset_core.released$_DFF_P_/D``, 49.2, 49.0, ``u_broadcast.column_uncorrected[72]$_DFF_P_/SI``, 48.2, 48.3
   5, ``u_broadcast.root_word[1]$_DFFE_PP_/SI``, 53.0, 50.4, ``u_broadcast.column_target[26]$_DFF_P_/SI``, 49.5, 49.5
   6, ``u_broadcast.root_word[27]$_DFFE_PP_/SI``, 52.9, 50.7, ``u_fifo_reset_core.released$_DFF_P_/D``, 49.5, 49.5
   7, ``u_broadcast.column_uncorrected[1]$_DFF_P_/SI``, 52.1, 50.9, ``u_broadcast.column_word[27]$_DFF_P_/SI``, 49.7, 49.6
   8, ``u_broadcast.column_uncorrected[66]$_DFF_P_/SI``, 51.6, 51.0, ``u_core_reset_core.capture$_DFF_P_/D``, 50.3, 50.3
   9, ``u_core_reset_core.released$_DFF_P_/D``, 51.7, 51.1, ``u_broadcast.column_word[233]$_DFF_P_/SI``, 50.5, 50.5
   10, ``u_mirror.held_corrected[0]$_DFFE_PP_/SI``, 51.6, 51.2, ``u_broadcast.root_word[123]$_DFFE_PP_/SI``, 50.6, 50.5
   11, ``u_broadcast.half_word[27]$_DFF_P_/SI``, 53.7, 51.4, ``u_broadcast.half_word[77]$_DFF_P_/SI``, 50.8, 50.8
   12, ``u_broadcast.column_target[4]$_DFF_P_/SI``, 49.9, 51.6, ``u_broadcast.column_word[225]$_DFF_P_/SI``, 51.0, 50.9
   13, ``u_broadcast.column_uncorrected[82]$_DFF_P_/SI``, 53.5, 52.1, ``u_errors.uncorrected_count[1]$_DFF_P_/SI``, 51.0, 51.0
   14, ``u_broadcast.column_row[42]$_DFF_P_/SI``, 52.6, 52.6, ``u_broadcast.column_word[181]$_DFF_P_/SI``, 51.1, 51.1
   15, ``u_broadcast.column_row[4]$_DFF_P_/SI``, 54.0, 52.7, ``u_errors.uncorrected_flags_q[5]$_DFF_P_/SI``, 51.6, 51.6
   16, ``u_broadcast.half_word[62]$_DFF_P_/SI``, 53.3, 53.0, ``u_broadcast.half_word[94]$_DFF_P_/SI``, 51.7, 51.7
   17, ``u_broadcast.column_word[465]$_DFF_P_/SI``, 53.9, 53.2, ``u_broadcast.root_word[108]$_DFFE_PP_/SI``, 51.9, 51.8
   18, ``u_broadcast.column_word[402]$_DFF_P_/SI``, 53.9, 53.4, ``spare_129_sdfhx1_6/SI``, 51.9, 51.9
   19, ``u_broadcast.column_init_done[5]$_SDFF_PP0_/SI``, 54.2, 53.5, ``u_broadcast.column_uncorrected[97]$_DFF_P_/SI``, 52.1, 52.1
   20, ``u_broadcast.half_word[239]$_DFF_P_/SI``, 54.9, 53.6, ``u_broadcast.half_word[125]$_DFF_P_/SI``, 52.2, 52.1

.. csv-table:: Setup, func mode, FF (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_replica6/key_valid``, 301.4, 298.5, ``u_replica1/key_valid``, 293.0, 293.5
   2, ``u_replica2/key_valid``, 301.9, 299.0, ``u_replica1/key_addr[31]``, 301.9, 302.4
   3, ``result3_next_hop[21]``, 279.4, 300.5, ``u_replica0/key_valid``, 302.4, 302.9
   4, ``result7_next_hop[21]``, 279.7, 300.9, ``u_replica4/key_valid``, 302.7, 303.2
   5, ``result3_valid``, 279.8, 301.0, ``u_replica1/key_addr[15]``, 303.6, 304.0
   6, ``result7_next_hop[15]``, 280.1, 301.0, ``u_replica5/key_addr[15]``, 303.9, 304.3
   7, ``result3_next_hop[4]``, 279.8, 301.3, ``u_replica5/key_addr[25]``, 305.0, 305.4
   8, ``result3_next_hop[19]``, 280.4, 301.5, ``u_replica1/key_tag[5]``, 305.6, 306.0
   9, ``u_replica4/key_addr[20]``, 306.0, 301.7, ``u_replica1/key_tag[2]``, 305.7, 306.2
   10, ``u_replica4/key_addr[7]``, 306.4, 301.9, ``u_replica1/key_tag[10]``, 305.8, 306.2
   11, ``u_replica0/key_valid``, 306.2, 302.0, ``u_replica5/key_tag[9]``, 305.8, 306.3
   12, ``result7_tag[0]``, 280.9, 302.1, ``u_replica5/key_tag[10]``, 305.8, 306.3
   13, ``result7_next_hop[0]``, 281.3, 302.3, ``u_replica1/key_tag[8]``, 305.8, 306.3
   14, ``u_replica0/key_addr[7]``, 306.6, 302.3, ``u_replica1/key_tag[9]``, 305.8, 306.3
   15, ``result7_next_hop[3]``, 281.0, 302.3, ``u_replica5/key_valid``, 305.8, 306.3
   16, ``result3_next_hop[3]``, 281.4, 302.3, ``u_replica5/key_tag[8]``, 306.0, 306.5
   17, ``result3_next_hop[0]``, 281.3, 302.4, ``u_replica1/key_tag[6]``, 306.0, 306.5
   18, ``result2_next_hop[17]``, 276.4, 302.5, ``u_replica4/key_addr[30]``, 306.7, 307.2
   19, ``result6_next_hop[22]``, 276.3, 302.5, ``u_replica3/key_addr[26]``, 306.7, 307.2
   20, ``u_replica4/key_valid``, 307.1, 302.5, ``u_replica7/key_addr[26]``, 307.0, 307.5

.. csv-table:: Hold, func mode, FF (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_broadcast.root_word[110]$_DFFE_PP_/SI``, 12.9, 11.7, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 10.9, 10.9
   2, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 13.4, 12.8, ``u_broadcast.column_uncorrected[72]$_DFF_P_/SI``, 12.2, 12.2
   3, ``u_broadcast.root_word[1]$_DFFE_PP_/SI``, 16.1, 14.8, ``u_broadcast.column_word[225]$_DFF_P_/SI``, 12.3, 12.3
   4, ``u_broadcast.root_word[27]$_DFFE_PP_/SI``, 16.0, 14.9, ``u_broadcast.half_word[94]$_DFF_P_/SI``, 13.0, 13.0
   5, ``u_broadcast.half_word[62]$_DFF_P_/SI``, 15.1, 14.9, ``u_broadcast.root_word[108]$_DFFE_PP_/SI``, 13.0, 13.0
   6, ``u_broadcast.column_uncorrected[1]$_DFF_P_/SI``, 15.6, 15.1, ``spare_129_sdfhx1_6/SI``, 13.2, 13.2
   7, ``u_broadcast.column_uncorrected[66]$_DFF_P_/SI``, 15.4, 15.1, ``u_broadcast.column_target[26]$_DFF_P_/SI``, 13.4, 13.4
   8, ``u_broadcast.half_word[27]$_DFF_P_/SI``, 16.6, 15.4, ``u_broadcast.root_word[127]$_DFFE_PP_/SI``, 13.8, 13.8
   9, ``u_mirror.held_uncorrected[18]$_DFFE_PP_/SI``, 16.6, 15.7, ``u_broadcast.column_word[181]$_DFF_P_/SI``, 13.8, 13.8
   10, ``u_broadcast.column_word[465]$_DFF_P_/SI``, 16.1, 15.8, ``u_broadcast.column_word[233]$_DFF_P_/SI``, 14.1, 14.1
   11, ``u_broadcast.column_uncorrected[82]$_DFF_P_/SI``, 16.4, 15.9, ``u_broadcast.column_corrected[55]$_DFF_P_/SI``, 14.5, 14.5
   12, ``u_broadcast.column_row[42]$_DFF_P_/SI``, 15.9, 15.9, ``u_broadcast.column_word[394]$_DFF_P_/SI``, 14.5, 14.5
   13, ``u_broadcast.column_row[4]$_DFF_P_/SI``, 16.5, 15.9, ``u_broadcast.half_word[118]$_DFF_P_/SI``, 14.5, 14.5
   14, ``u_broadcast.half_word[153]$_DFF_P_/SI``, 19.2, 16.0, ``u_errors.location_target[1]$_DFFE_PP_/SI``, 14.6, 14.6
   15, ``u_broadcast.root_word[115]$_DFFE_PP_/SI``, 16.4, 16.0, ``u_broadcast.half_word[77]$_DFF_P_/SI``, 14.7, 14.7
   16, ``u_broadcast.column_corrected[107]$_DFF_P_/SI``, 16.1, 16.0, ``u_broadcast.root_word[123]$_DFFE_PP_/SI``, 14.7, 14.7
   17, ``u_errors.corrected_sum_q[0]$_DFF_P_/SI``, 16.8, 16.0, ``u_broadcast.column_word[75]$_DFF_P_/SI``, 14.9, 14.8
   18, ``u_broadcast.column_word[362]$_DFF_P_/SI``, 18.5, 16.1, ``u_broadcast.root_word[117]$_DFFE_PP_/SI``, 14.8, 14.9
   19, ``u_broadcast.column_init_done[5]$_SDFF_PP0_/SI``, 16.4, 16.2, ``u_broadcast.root_word[75]$_DFFE_PP_/SI``, 14.9, 14.9
   20, ``u_broadcast.column_word[527]$_DFF_P_/SI``, 18.2, 16.2, ``u_broadcast.column_word[350]$_DFF_P_/SI``, 15.0, 15.0

.. csv-table:: Setup, shift mode, SS (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_mirror.mirror_location[15]$_DFFE_PP_/D``, 35.0, 47.1, ``u_mirror.mirror_location[4]$_DFFE_PP_/D``, 42.0, 41.7
   2, ``u_mirror.mirror_location[1]$_DFFE_PP_/D``, 37.0, 49.3, ``u_mirror.mirror_location[7]$_DFFE_PP_/D``, 42.2, 42.0
   3, ``u_mirror.mirror_location[4]$_DFFE_PP_/D``, 40.0, 50.1, ``u_mirror.mirror_location[9]$_DFFE_PP_/D``, 43.4, 43.4
   4, ``u_mirror.mirror_location[6]$_DFFE_PP_/D``, 50.6, 60.4, ``u_mirror.mirror_location[6]$_DFFE_PP_/D``, 54.6, 54.5
   5, ``u_mirror.mirror_location[11]$_DFFE_PP_/D``, 49.0, 62.9, ``u_mirror.mirror_location[1]$_DFFE_PP_/D``, 79.1, 79.1
   6, ``u_mirror.mirror_location[3]$_DFFE_PP_/D``, 55.0, 66.3, ``u_mirror.mirror_location[0]$_DFFE_PP_/D``, 87.5, 87.5
   7, ``u_mirror.mirror_uncorrected[14]$_DFFE_PP_/D``, 62.0, 74.4, ``u_mirror.mirror_location[13]$_DFFE_PP_/D``, 98.9, 98.8
   8, ``u_mirror.mirror_corrected[27]$_DFFE_PP_/D``, 66.7, 74.8, ``u_mirror.mirror_uncorrected[0]$_DFFE_PP_/D``, 101.3, 101.4
   9, ``u_mirror.mirror_uncorrected[12]$_DFFE_PP_/D``, 61.8, 75.1, ``u_mirror.mirror_location[11]$_DFFE_PP_/D``, 122.4, 122.5
   10, ``u_mirror.mirror_corrected[11]$_DFFE_PP_/D``, 101.8, 108.8, ``u_mirror.mirror_uncorrected[5]$_DFFE_PP_/D``, 132.5, 132.6
   11, ``u_mirror.mirror_location[16]$_DFFE_PP_/D``, 98.7, 109.0, ``u_mirror.mirror_corrected[6]$_DFFE_PP_/D``, 137.9, 138.0
   12, ``u_mirror.mirror_uncorrected[4]$_DFFE_PP_/D``, 101.1, 117.0, ``u_mirror.mirror_corrected[9]$_DFFE_PP_/D``, 142.6, 142.7
   13, ``u_mirror.mirror_uncorrected[22]$_DFFE_PP_/D``, 130.7, 138.3, ``u_mirror.u_acknowledge_sync.capture$_DFF_P_/D``, 172.9, 172.8
   14, ``u_mirror.mirror_corrected[16]$_DFFE_PP_/D``, 218.6, 227.0, ``u_mirror.mirror_corrected[3]$_DFFE_PP_/D``, 185.2, 185.2
   15, ``u_mirror.mirror_corrected[18]$_DFFE_PP_/D``, 233.4, 241.9, ``u_mirror.mirror_corrected[5]$_DFFE_PP_/D``, 213.1, 213.1
   16, ``u_mirror.mirror_corrected[26]$_DFFE_PP_/D``, 230.5, 243.2, ``u_mirror.mirror_corrected[8]$_DFFE_PP_/D``, 257.0, 257.0
   17, ``u_mirror.mirror_location[2]$_DFFE_PP_/D``, 242.9, 250.7, ``u_mirror.mirror_uncorrected[28]$_DFFE_PP_/D``, 257.6, 257.7
   18, ``u_fifo.u_write_gray_sync.capture[2]$_DFF_P_/D``, 249.7, 252.8, ``u_mirror.mirror_location[8]$_DFFE_PP_/D``, 258.6, 258.5
   19, ``u_mirror.mirror_uncorrected[18]$_DFFE_PP_/D``, 253.5, 260.6, ``u_mirror.mirror_location[2]$_DFFE_PP_/D``, 271.2, 271.3
   20, ``u_mirror.mirror_corrected[3]$_DFFE_PP_/D``, 261.5, 269.7, ``u_mirror.mirror_corrected[11]$_DFFE_PP_/D``, 272.6, 272.7

.. csv-table:: Hold, shift mode, SS (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_broadcast.root_word[110]$_DFFE_PP_/SI``, 47.7, 45.2, ``u_mirror.held_corrected[0]$_DFFE_PP_/SI``, 46.8, 46.8
   2, ``u_errors.uncorrected_flags_q[5]$_DFF_P_/SI``, 49.7, 47.2, ``u_fifo.read_gray[1]$_DFFE_PP_/SI``, 47.0, 47.0
   3, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 49.9, 48.8, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 47.6, 47.6
   4, ``u_fifo_reset_core.released$_DFF_P_/D``, 49.2, 49.0, ``u_broadcast.column_uncorrected[72]$_DFF_P_/SI``, 48.2, 48.3
   5, ``u_broadcast.root_word[1]$_DFFE_PP_/SI``, 53.0, 50.4, ``u_broadcast.column_target[26]$_DFF_P_/SI``, 49.5, 49.5
   6, ``u_broadcast.root_word[27]$_DFFE_PP_/SI``, 52.9, 50.7, ``u_fifo_reset_core.released$_DFF_P_/D``, 49.5, 49.5
   7, ``u_broadcast.column_uncorrected[1]$_DFF_P_/SI``, 52.1, 50.9, ``u_broadcast.column_word[27]$_DFF_P_/SI``, 49.7, 49.6
   8, ``u_broadcast.column_uncorrected[66]$_DFF_P_/SI``, 51.6, 51.0, ``u_core_reset_core.capture$_DFF_P_/D``, 50.3, 50.3
   9, ``u_core_reset_core.released$_DFF_P_/D``, 51.7, 51.1, ``u_broadcast.column_word[233]$_DFF_P_/SI``, 50.5, 50.5
   10, ``u_mirror.held_corrected[0]$_DFFE_PP_/SI``, 51.6, 51.2, ``u_broadcast.root_word[123]$_DFFE_PP_/SI``, 50.6, 50.5
   11, ``u_broadcast.half_word[27]$_DFF_P_/SI``, 53.7, 51.4, ``u_broadcast.half_word[77]$_DFF_P_/SI``, 50.8, 50.8
   12, ``u_broadcast.column_target[4]$_DFF_P_/SI``, 49.9, 51.6, ``u_broadcast.column_word[225]$_DFF_P_/SI``, 51.0, 50.9
   13, ``u_broadcast.column_uncorrected[82]$_DFF_P_/SI``, 53.5, 52.1, ``u_errors.uncorrected_count[1]$_DFF_P_/SI``, 51.0, 51.0
   14, ``u_broadcast.column_row[42]$_DFF_P_/SI``, 52.6, 52.6, ``u_broadcast.column_word[181]$_DFF_P_/SI``, 51.1, 51.1
   15, ``u_broadcast.column_row[4]$_DFF_P_/SI``, 54.0, 52.7, ``u_errors.uncorrected_flags_q[5]$_DFF_P_/SI``, 51.6, 51.6
   16, ``u_broadcast.half_word[62]$_DFF_P_/SI``, 53.3, 53.0, ``u_broadcast.half_word[94]$_DFF_P_/SI``, 51.7, 51.7
   17, ``u_broadcast.column_word[465]$_DFF_P_/SI``, 53.9, 53.2, ``u_broadcast.root_word[108]$_DFFE_PP_/SI``, 51.9, 51.8
   18, ``u_broadcast.column_word[402]$_DFF_P_/SI``, 53.9, 53.4, ``spare_129_sdfhx1_6/SI``, 51.9, 51.9
   19, ``u_broadcast.column_init_done[5]$_SDFF_PP0_/SI``, 54.2, 53.5, ``u_broadcast.column_uncorrected[97]$_DFF_P_/SI``, 52.1, 52.1
   20, ``u_broadcast.half_word[239]$_DFF_P_/SI``, 54.9, 53.6, ``u_broadcast.half_word[125]$_DFF_P_/SI``, 52.2, 52.1

.. csv-table:: Setup, shift mode, FF (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_mirror.mirror_location[15]$_DFFE_PP_/D``, 557.5, 562.8, ``u_mirror.mirror_location[7]$_DFFE_PP_/D``, 563.3, 563.2
   2, ``u_mirror.mirror_location[1]$_DFFE_PP_/D``, 558.9, 564.6, ``u_mirror.mirror_location[9]$_DFFE_PP_/D``, 563.3, 563.3
   3, ``u_mirror.mirror_location[4]$_DFFE_PP_/D``, 562.9, 567.4, ``u_mirror.mirror_location[4]$_DFFE_PP_/D``, 563.4, 563.3
   4, ``u_mirror.mirror_location[6]$_DFFE_PP_/D``, 565.0, 569.6, ``u_mirror.mirror_location[6]$_DFFE_PP_/D``, 569.3, 569.2
   5, ``u_mirror.mirror_location[3]$_DFFE_PP_/D``, 566.2, 571.4, ``u_mirror.mirror_location[1]$_DFFE_PP_/D``, 580.5, 580.5
   6, ``u_mirror.mirror_location[11]$_DFFE_PP_/D``, 565.4, 571.8, ``u_mirror.mirror_location[0]$_DFFE_PP_/D``, 581.9, 582.0
   7, ``u_mirror.mirror_corrected[27]$_DFFE_PP_/D``, 570.1, 573.9, ``u_mirror.mirror_uncorrected[0]$_DFFE_PP_/D``, 589.7, 589.7
   8, ``u_mirror.mirror_uncorrected[12]$_DFFE_PP_/D``, 570.6, 576.7, ``u_mirror.mirror_location[13]$_DFFE_PP_/D``, 590.3, 590.3
   9, ``u_mirror.mirror_uncorrected[14]$_DFFE_PP_/D``, 571.8, 577.3, ``u_mirror.mirror_location[11]$_DFFE_PP_/D``, 600.8, 600.9
   10, ``u_mirror.mirror_location[16]$_DFFE_PP_/D``, 586.7, 591.4, ``u_mirror.mirror_uncorrected[5]$_DFFE_PP_/D``, 605.4, 605.5
   11, ``u_mirror.mirror_corrected[11]$_DFFE_PP_/D``, 590.7, 593.8, ``u_mirror.mirror_corrected[6]$_DFFE_PP_/D``, 608.1, 608.1
   12, ``u_mirror.mirror_uncorrected[4]$_DFFE_PP_/D``, 591.2, 598.3, ``u_mirror.mirror_corrected[9]$_DFFE_PP_/D``, 610.0, 610.0
   13, ``u_mirror.mirror_uncorrected[22]$_DFFE_PP_/D``, 604.2, 607.6, ``u_mirror.u_acknowledge_sync.capture$_DFF_P_/D``, 622.6, 622.6
   14, ``u_mirror.mirror_corrected[16]$_DFFE_PP_/D``, 643.2, 646.9, ``u_mirror.mirror_corrected[3]$_DFFE_PP_/D``, 629.7, 629.7
   15, ``u_mirror.mirror_corrected[18]$_DFFE_PP_/D``, 650.1, 653.8, ``u_mirror.mirror_corrected[5]$_DFFE_PP_/D``, 641.2, 641.1
   16, ``u_mirror.mirror_corrected[26]$_DFFE_PP_/D``, 649.1, 654.9, ``u_mirror.mirror_uncorrected[28]$_DFFE_PP_/D``, 660.7, 660.7
   17, ``u_mirror.mirror_location[2]$_DFFE_PP_/D``, 654.4, 657.9, ``u_mirror.mirror_corrected[8]$_DFFE_PP_/D``, 661.2, 661.3
   18, ``u_fifo.u_write_gray_sync.capture[2]$_DFF_P_/D``, 657.5, 658.9, ``u_mirror.mirror_location[8]$_DFFE_PP_/D``, 661.9, 661.8
   19, ``u_mirror.mirror_uncorrected[18]$_DFFE_PP_/D``, 659.1, 662.2, ``u_mirror.mirror_location[2]$_DFFE_PP_/D``, 667.7, 667.7
   20, ``u_mirror.mirror_corrected[3]$_DFFE_PP_/D``, 663.4, 667.1, ``u_mirror.mirror_corrected[11]$_DFFE_PP_/D``, 667.7, 667.7

.. csv-table:: Hold, shift mode, FF (ps)
   :header: "#", "End, before", "Flow", "Sign-off", "End, after", "Flow", "Sign-off"
   :widths: 3, 34, 8, 8, 34, 8, 8

   1, ``u_broadcast.root_word[110]$_DFFE_PP_/SI``, 12.9, 11.7, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 10.9, 10.9
   2, ``u_broadcast.column_word[97]$_DFF_P_/SI``, 13.4, 12.8, ``u_broadcast.column_uncorrected[72]$_DFF_P_/SI``, 12.2, 12.2
   3, ``u_broadcast.root_word[1]$_DFFE_PP_/SI``, 16.1, 14.8, ``u_broadcast.column_word[225]$_DFF_P_/SI``, 12.3, 12.3
   4, ``u_broadcast.root_word[27]$_DFFE_PP_/SI``, 16.0, 14.9, ``u_broadcast.half_word[94]$_DFF_P_/SI``, 13.0, 13.0
   5, ``u_broadcast.half_word[62]$_DFF_P_/SI``, 15.1, 14.9, ``u_broadcast.root_word[108]$_DFFE_PP_/SI``, 13.0, 13.0
   6, ``u_broadcast.column_uncorrected[1]$_DFF_P_/SI``, 15.6, 15.1, ``spare_129_sdfhx1_6/SI``, 13.2, 13.2
   7, ``u_broadcast.column_uncorrected[66]$_DFF_P_/SI``, 15.4, 15.1, ``u_broadcast.column_target[26]$_DFF_P_/SI``, 13.4, 13.4
   8, ``u_broadcast.half_word[27]$_DFF_P_/SI``, 16.6, 15.4, ``u_broadcast.root_word[127]$_DFFE_PP_/SI``, 13.8, 13.8
   9, ``u_mirror.held_uncorrected[18]$_DFFE_PP_/SI``, 16.6, 15.7, ``u_broadcast.column_word[181]$_DFF_P_/SI``, 13.8, 13.8
   10, ``u_broadcast.column_word[465]$_DFF_P_/SI``, 16.1, 15.8, ``u_broadcast.column_word[233]$_DFF_P_/SI``, 14.1, 14.1
   11, ``u_broadcast.column_uncorrected[82]$_DFF_P_/SI``, 16.4, 15.9, ``u_broadcast.column_corrected[55]$_DFF_P_/SI``, 14.5, 14.5
   12, ``u_broadcast.column_row[42]$_DFF_P_/SI``, 15.9, 15.9, ``u_broadcast.column_word[394]$_DFF_P_/SI``, 14.5, 14.5
   13, ``u_broadcast.column_row[4]$_DFF_P_/SI``, 16.5, 15.9, ``u_broadcast.half_word[118]$_DFF_P_/SI``, 14.5, 14.5
   14, ``u_broadcast.half_word[153]$_DFF_P_/SI``, 19.2, 16.0, ``u_errors.location_target[1]$_DFFE_PP_/SI``, 14.6, 14.6
   15, ``u_broadcast.root_word[115]$_DFFE_PP_/SI``, 16.4, 16.0, ``u_broadcast.half_word[77]$_DFF_P_/SI``, 14.7, 14.7
   16, ``u_broadcast.column_corrected[107]$_DFF_P_/SI``, 16.1, 16.0, ``u_broadcast.root_word[123]$_DFFE_PP_/SI``, 14.7, 14.7
   17, ``u_errors.corrected_sum_q[0]$_DFF_P_/SI``, 16.8, 16.0, ``u_broadcast.column_word[75]$_DFF_P_/SI``, 14.9, 14.8
   18, ``u_broadcast.column_word[362]$_DFF_P_/SI``, 18.5, 16.1, ``u_broadcast.root_word[117]$_DFFE_PP_/SI``, 14.8, 14.9
   19, ``u_broadcast.column_init_done[5]$_SDFF_PP0_/SI``, 16.4, 16.2, ``u_broadcast.root_word[75]$_DFFE_PP_/SI``, 14.9, 14.9
   20, ``u_broadcast.column_word[527]$_DFF_P_/SI``, 18.2, 16.2, ``u_broadcast.column_word[350]$_DFF_P_/SI``, 15.0, 15.0

