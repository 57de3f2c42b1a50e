Parasitics of the layout stages
===============================

The replica's whole flow, and the top's stages up to its ECO stage, time on the
layout tool's own parasitics. Placement, the clock tree and the route stage's
repair use estimates from per-layer and per-wire values, and the final stage
extracts with the kit's rules. In release 1.0 these values were the
platform's, and the two timers read tens of ps apart. The values now come
from a comparison with the sign-off command's extraction of the release 1.0
layouts, and ``flow/parasitics.tcl`` holds them for both levels.

The "before" figures below are the release 1.0 build (commit b21817f, A0) and
its sign-off runs. The "after" figures are commit 6bb226a with this change,
built with 4 threads (``make replica-final replica-views``, then the top to
``build/elgafar_lpm/6_final.odb``), each level checked with
``signoff run signoff/LEVEL.toml --only parasitics,slack``. As a control,
both levels of commit 6bb226a without this change were built and checked
the same way.

Comparison with sign-off's extraction
-------------------------------------

Each net's routed length on each layer and its cuts on each cut layer were
read from the routed DEF, and its total capacitance and resistance from the
sign-off command's ``parasitics/SS.spef`` of the same layout. The per-layer
figures are least-squares fits over all signal and clock nets. The length
that the global-route estimate gives each layer was measured by estimating
the routed database, whose guides are kept, with a unit value on one layer
at a time. The Steiner length of the placement estimate was measured the
same way, and resistance there is taken from the driver to each sink.

The wire resistance per micron is the same in both extractions, because both
take it from the rules. The kit's estimate values price M2 and M3 well above
it. The kit's capacitance put the global-route estimate of the release
layouts 15.5% (replica) and 21.7% (top) above sign-off's total, and the
fitted values put it 0.9% and 1.6% above.

======  ==============  ==================  ==============  ========================
Layer   Kit, ohm/um     Sign-off, ohm/um    Kit, fF/um      Sign-off on routes, fF/um
======  ==============  ==================  ==============  ========================
M2      46.2            29.7                0.185           0.152
M3      36.3            31.3                0.154           0.153
M4      20.3            18.0                0.189           0.150
M5      19.3            19.0                0.172           0.143
M6      11.86           11.87               0.176           0.151
M7      12.53           12.51               0.147           0.132
======  ==============  ==================  ==============  ========================

The sign-off command sets 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7 and 6.3 on V8 and V9, and the layout database already held the same
values from the platform's script, apart from V9. Yet a cut adds more than
that to sign-off's net resistance, and a little less to the layout tool's.
The ohms that a cut adds were fitted to each net's resistance less that of
the same net extracted with no cut resistance. Over all nets, the final
extraction's resistance was 1.2% (replica) and 1.0% (top) below sign-off's.
With the cut resistances below, the two totals agree within 0.03%.

===  ==========  ====================  ====================  ==========================
Cut  Sign-off    Sign-off adds,        Layout adds,          Layout adds, replica and
     sets        replica and top       release               top, at the set value
===  ==========  ====================  ====================  ==========================
V1   17.2        17.88, 17.91          17.44, 17.44          17.89, 17.89 (set 17.65)
V2   17.2        18.07, 18.04          17.31, 17.30          18.06, 18.05 (set 17.95)
V3   17.2        17.92, 17.81          17.25, 17.21          17.88, 17.84 (set 17.83)
V4   11.8        12.42, 12.39          11.80, 11.78          12.41, 12.39 (set 12.41)
V5   11.8        top 12.29             top 11.78             top 12.30 (set 12.32)
V6   8.2         top 8.85, clock 8.41  top 8.22, clock 8.12  top 8.72, clock 8.62 (8.7)
===  ==========  ====================  ====================  ==========================

All figures are in ohms. The top's V6 is given for signal and clock nets
apart, because they differ.

Net by net, the final extraction's capacitance is the larger difference, and
the cut resistances do not touch it.

===============  ===============  ==================  ===============  ======================
Layout           Total C, layout  Median of each      Total R, layout  Each net's R ratio,
                 over sign-off    net's C ratio       over sign-off    1st to 99th percentile
===============  ===============  ==================  ===============  ======================
replica, before  1.060            1.10                0.988            0.963 to 0.997
replica, after   1.061            1.10                1.000            0.986 to 1.018
top, before      1.064            1.12                0.990            0.967 to 0.999
top, after       1.065            1.12                1.000            0.989 to 1.013
===============  ===============  ==================  ===============  ======================

The layout tool keeps more of each net's capacitance to ground and less as
coupling (48% coupled in the replica, against 63% in sign-off's), most of it
on M2 (0.145 against 0.116 fF per micron of routed wire) and 4 to 5% more
on M3 to M5. The extraction command's coupling reach and context depth moved
the total by 3% at most, and the layout tool's other extraction engines by
under 2%. A trial with a copy of the rules whose capacitance tables were
scaled per layer brought the per-layer fits of the replica within 4%, but
left its setup ends further from sign-off's (a median of 7.0 ps optimistic
over sign-off's 200 worst, against 2.8 ps with the kit's rules), so the
trial was not kept. The final extraction's capacitance therefore stays as
the layout tool computes it.

With sign-off's own SPEF read into the final stage's session, the layout
tool's timer agrees with sign-off's within 0.1 ps at most ends. The rest is
the session, not the parasitics. The final stage reads both corners in one
mode and its constraints before the parasitics, as the record "Top ECO
timing and spare groups" describes, which moves the replica's port and SRAM
paths by up to 8 ps, the replicas' key inputs at the top by -5.5 to +8.1 ps
depending on the replica views, and the top's output ports by 61 to 67 ps
(pessimistic). The tables give this figure as "On sign-off SPEF".

At placement and after the clock tree, the layout tool prices a clock net by
the values of the layers that the tree is routed on, not by
``set_wire_rc -clock``. With five times the new clock value, the replica's mean
clock arrival at its flops stayed at 225.6 ps, and ten times M5's resistance
moved it to 343.3 ps. The replica's former clock price on M5 therefore did
nothing in this tool. With the new layer values, the clock tree stage
estimates the replica's flop clock latency at 225.7 ps on average, against
223.2 ps after extraction (release 1.0, 244.6 ps against 224.4 ps).

Values
------

``flow/parasitics.tcl`` gives each value with the comparison that it comes
from. Every stage sources it where the platform's ``setRC.tcl`` was sourced
before (the constraint reading and both scene definitions in
``flow/common.tcl``). It holds:

* ``set_layer_rc`` for M1 to M7 as in the first table, M1 unchanged because
  no signal is routed on it, and M8 and M9 at the values that the top's drop
  estimate used at placement.
* ``set_layer_rc -via`` for V1 to V6 at the ohms that a cut adds in
  sign-off's SPEF (17.9, 18.05, 17.85, 12.4, 12.3 and 8.75), and V7 and V8
  at the values that sign-off sets.
* ``set_wire_rc`` for placement estimates by level, from sign-off's totals
  over the Steiner length of the same nets. The clock values serve other
  tools, since the layout tool prices clock nets by layer.
* ``set_cut_resistances``, which the final extraction of both levels calls
  (and the replica's ECO stage, which extracts again), with the set values
  of the second table.

=======  ============  =============  ============  ===================
Level    Signal now    Signal before  Clock now     Clock before
=======  ============  =============  ============  ===================
replica  32.8, 0.168   32.3, 0.173    41.1, 0.132   19.3, 0.172 (M5's)
top      29.4, 0.150   32.3, 0.173    34.8, 0.121   51.4, 0.145
=======  ============  =============  ============  ===================

The figures are ohm/um and fF/um.

The top's ECO stage times sign-off's own SPEF, and the nets that it changes
are priced by the same file, as are the hand-off views' unannotated nets.

Timing after routing
--------------------

``make check-route-slack`` writes every endpoint's slack in the layout tool,
on the final stage's own SPEF (the replica after its ECO stage, the top
before its ECO stage, which replaces that SPEF with sign-off's), and again on
sign-off's SPEF of the same layout, and prints the 20 ends that sign-off
finds worst. Setup is at SS and hold at FF in the functional mode, over every
check of each side (registers, SRAM pins, outputs and recovery).
``ROUTE_SLACK_SIGNOFF_LEVEL`` names the sign-off run (by default
``build/signoff_LEVEL``), and ``ROUTE_SLACK_DB_LEVEL`` and
``ROUTE_SLACK_SPEF_LEVEL`` a layout of another build. For the release top,
whose own SPEF the ECO stage had replaced, its ``7_eco.odb`` was extracted
in the final stage's session of commit 6bb226a without this change, on the
release replica views.

Each row below compares the layout tool with sign-off on one layout. The
worst slacks are in ps. The share within 5 ps, its median and the range are
those of the difference (layout tool less sign-off) over the 200 ends that
sign-off finds worst. The last column is the same share with the layout tool
on sign-off's SPEF.

==============  ===================  ===========  ========  ===========  ==============  ================
Level, check    Layout               Layout tool  Sign-off  Within 5 ps  Range           On sign-off SPEF
==============  ===================  ===========  ========  ===========  ==============  ================
replica, setup  release 1.0          47.7         53.2      78% (+2.9)   -11.7 to +8.5   91% (-0.1)
replica, setup  6bb226a, old values  52.4         59.8      43% (+5.4)   -7.7 to +10.5   97% (-0.2)
replica, setup  new values           54.9         62.0      62% (+3.7)   -7.8 to +8.5    96% (-0.4)
replica, hold   release 1.0          9.4          8.5       100% (+0.4)  -3.0 to +2.5    100% (0.0)
replica, hold   6bb226a, old values  7.2          2.6       96% (+0.6)   -2.1 to +6.2    100% (0.0)
replica, hold   new values           9.9          9.6       97% (+0.6)   -0.7 to +7.0    100% (0.0)
top, setup      release 1.0          24.7         45.2      5% (+7.4)    -67.2 to +24.6  8% (+8.1)
top, setup      6bb226a, old values  -6.8         -28.9     92% (-2.8)   -61.8 to +22.1  6% (-5.5)
top, setup      new values           20.3         18.0      90% (+2.3)   -62.9 to +15.7  96% (+2.0)
top, hold       release 1.0          11.3         10.8      100% (+0.4)  -1.0 to +3.2    100% (0.0)
top, hold       6bb226a, old values  10.9         10.3      100% (+0.6)  -0.1 to +4.6    100% (0.0)
top, hold       new values           11.0         10.4      100% (+0.5)  -0.4 to +2.5    100% (0.0)
==============  ===================  ===========  ========  ===========  ==============  ================

Hold agrees within a few ps at both levels, before and after. The top's
setup agrees within 5 ps at 90% of its 200 worst ends. Its largest
difference, -62.9 ps, is at the output ports and belongs to the session
(-61.7 ps on sign-off's SPEF). At commit 6bb226a with the old values, the
top's final stage read its worst end, ``u_broadcast.column_row[32]``, at
-6.8 ps against sign-off's -28.9 ps, 22.1 ps optimistic. With the new values
the top's worst ends differ by +2.1 to +3.4 ps, 2.0 ps of it the session. In
release 1.0 most of the top's 200 worst ends were the replicas' key inputs,
which the session read 8.1 ps optimistic.

The replica's setup agrees within 5 ps at 62% of its 200 worst ends, against
43% for the same commit with the old values and 78% for the release layout.
The differences that remain (-7.8 to +8.5 ps) come from the extraction's
capacitance, since the same layout on sign-off's SPEF agrees at 96%. The aim
of a few ps at most ends is therefore met for hold at both levels and for
the top's setup, and not for the replica's setup.

Sign-off reads +18.0 ps of setup slack on the new top before its ECO stage,
against +45.2 ps in release 1.0. Its worst ends are the replicas' key
inputs, whose paths carry the hold cells that the replica views ask for. The
view asks 90.7 ps of hold at ``key_addr[15]`` in release 1.0, 138.7 ps for the
replica of commit 6bb226a with the old values and 115.6 ps with the new ones,
so the rise came before this change. The top of commit 6bb226a with the old
values missed setup by 28.9 ps at sign-off before its ECO stage. The ECO
stage then ran on the new top (``make top-final``) and found nothing to
repair::

   eco: round 1 starts with 0 setup ends, 0 hold ends and 0 limits missing,
     0 cells out of reach of a spare group, spares 4.50% of cell area
   eco: nothing left to repair, so the routed layout stays as it is

The 20 worst ends of each layout follow, in ps.

Replica, release 1.0, setup at SS:

========================================================  ===========  ========  ==========  ================
Endpoint                                                  Layout tool  Sign-off  Difference  On sign-off SPEF
========================================================  ===========  ========  ==========  ================
``u_back.u_level3.g_rows256.u_sram.u_macro/addr_in[7]``   47.7         53.2      -5.5        -0.0
``u_hash.entry_key_q[131]$_DFF_P_/D``                     73.4         70.1      +3.3        -0.1
``u_front.u_level3.g_rows256.u_sram.u_macro/addr_in[7]``  59.0         70.4      -11.5       -4.1
``u_back.u_level3.read_carry_q[9]$_DFF_P_/D``             66.0         71.7      -5.7        -0.7
``u_hash.entry_next_hop_q[66]$_DFF_P_/D``                 68.8         72.7      -3.9        -7.0
``u_hash.entry_next_hop_q[62]$_DFF_P_/D``                 70.5         74.5      -4.0        -7.0
``u_back.u_level1.read_carry_q[9]$_SDFF_PP0_/D``          70.0         76.1      -6.1        -1.0
``u_hash.entry_key_q[132]$_DFF_P_/D``                     80.0         77.2      +2.8        -0.2
``u_hash.entry_group_q[76]$_DFF_P_/D``                    73.8         77.5      -3.6        -7.0
``u_hash.entry_key_q[202]$_DFF_P_/D``                     77.8         77.9      -0.1        -8.0
``u_hash.entry_key_q[117]$_DFF_P_/D``                     81.2         78.2      +3.0        -0.2
``u_back.u_level2.read_carry_q[9]$_DFF_P_/D``             72.6         79.5      -6.9        -0.7
``u_hash.entry_key_q[34]$_DFF_P_/D``                      75.8         80.5      -4.6        -0.1
``u_hash.entry_next_hop_q[67]$_DFF_P_/D``                 84.7         80.7      +4.0        -0.1
``u_front.u_level1.read_carry_q[7]$_SDFF_PP0_/D``         72.6         81.3      -8.6        -0.7
``u_hash.entry_group_q[86]$_DFF_P_/D``                    84.8         81.9      +2.9        -0.1
``u_hash.entry_next_hop_q[52]$_DFF_P_/D``                 85.0         81.9      +3.1        -0.1
``u_hash.hash_pending_q[7]$_DFF_P_/D``                    85.3         82.4      +2.9        -0.1
``u_hash.entry_next_hop_q[56]$_DFF_P_/D``                 86.0         82.7      +3.2        -0.1
``u_hash.entry_next_hop_q[69]$_DFF_P_/D``                 86.5         82.7      +3.7        -0.2
========================================================  ===========  ========  ==========  ================

Replica, release 1.0, hold at FF:

========================================================  ===========  ========  ==========  ================
Endpoint                                                  Layout tool  Sign-off  Difference  On sign-off SPEF
========================================================  ===========  ========  ==========  ================
``u_back.u_root.child_bitmap_q[12]$_DFF_P_/SI``           9.4          8.5       +0.9        -0.0
``u_front.u_level2.g_rows256.u_sram.u_macro/addr_in[7]``  13.9         12.0      +1.8        +0.9
``u_select.ahead_q[20]$_DFF_P_/SI``                       12.9         12.1      +0.8        +0.0
``u_back.u_level3.leaf_base_q[6]$_DFF_P_/SI``             13.6         12.6      +1.1        -0.0
``back_key1_q[2]$_DFF_P_/SI``                             12.9         12.6      +0.3        +0.0
``front_key_q[2][0]$_DFF_P_/SI``                          14.0         12.9      +1.1        -0.0
``tag_q[3][1]$_DFF_P_/SI``                                13.7         13.2      +0.5        -0.0
``error_q[2]$_SDFF_PP0_/SI``                              13.2         13.2      -0.1        -0.0
``u_select.front_index_q[4]$_DFF_P_/SI``                  14.1         13.3      +0.8        +0.0
``u_select.next_hop_q[64]$_DFF_P_/SI``                    13.1         13.4      -0.3        +0.0
``u_back.u_root.child_bitmap_q[6]$_DFF_P_/SI``            13.8         13.6      +0.2        -0.0
``u_hash.entry_key_q[31]$_DFF_P_/SI``                     14.7         13.7      +1.0        +0.0
``u_hash.entry_length_q[55]$_DFF_P_/SI``                  13.2         13.7      -0.6        +0.0
``u_hash.entry_key_q[88]$_DFF_P_/SI``                     14.2         13.9      +0.4        -0.0
``front_key_q[9][6]$_DFF_P_/SI``                          14.5         13.9      +0.6        +0.0
``u_hash.entry_next_hop_q[14]$_DFF_P_/SI``                14.3         14.0      +0.3        +0.0
``back_key1_q[5]$_DFF_P_/SI``                             14.0         14.0      +0.0        +0.0
``u_hash.entry_group_q[10]$_DFF_P_/SI``                   14.8         14.1      +0.7        +0.0
``u_bubble.data_q[74]$_SDFF_PP0_/SI``                     12.6         14.1      -1.5        +0.0
``u_select.next_hop_q[1]$_DFF_P_/SI``                     14.9         14.2      +0.7        -0.0
========================================================  ===========  ========  ==========  ================

Replica, new values, setup at SS:

=======================================================  ===========  ========  ==========  ================
Endpoint                                                 Layout tool  Sign-off  Difference  On sign-off SPEF
=======================================================  ===========  ========  ==========  ================
``u_back.u_level2.read_carry_q[9]$_DFF_P_/D``            54.9         62.0      -7.2        -0.9
``u_back.u_level1.read_carry_q[9]$_SDFF_PP0_/D``         57.4         62.5      -5.2        -1.0
``u_hash.entry_next_hop_q[100]$_DFF_P_/D``               66.7         62.8      +3.9        -0.6
``u_back.u_level2.g_rows256.u_sram.u_macro/addr_in[7]``  57.7         64.8      -7.1        -0.2
``u_back.u_level3.g_rows256.u_sram.u_macro/addr_in[7]``  58.4         65.5      -7.1        -0.3
``u_hash.entry_next_hop_q[15]$_DFF_P_/D``                69.5         65.8      +3.7        -0.1
``u_hash.entry_key_q[202]$_DFF_P_/D``                    70.1         66.7      +3.4        -3.1
``u_hash.entry_length_q[64]$_DFF_P_/D``                  71.4         67.2      +4.2        -3.1
``u_hash.entry_next_hop_q[97]$_DFF_P_/D``                70.9         67.5      +3.4        -3.2
``u_hash.entry_length_q[71]$_DFF_P_/D``                  69.3         68.0      +1.3        -4.3
``u_hash.entry_next_hop_q[109]$_DFF_P_/D``               70.5         69.1      +1.4        -4.3
``u_hash.entry_next_hop_q[87]$_DFF_P_/D``                75.0         69.7      +5.3        -0.1
``u_hash.hash_pending_q[1]$_DFF_P_/D``                   72.2         69.7      +2.6        -0.1
``u_hash.entry_key_q[35]$_DFF_P_/D``                     73.5         69.8      +3.7        -0.0
``u_hash.entry_key_q[36]$_DFF_P_/D``                     73.9         70.1      +3.8        -0.0
``u_hash.entry_next_hop_q[96]$_DFF_P_/D``                73.3         70.2      +3.1        -3.2
``u_hash.entry_key_q[228]$_DFF_P_/D``                    72.8         70.5      +2.4        -4.8
``u_hash.entry_key_q[99]$_DFF_P_/D``                     75.3         70.6      +4.7        -0.0
``u_hash.entry_key_q[32]$_DFF_P_/D``                     74.8         71.1      +3.7        -0.1
``u_hash.entry_next_hop_q[14]$_DFF_P_/D``                75.3         71.4      +3.8        -0.8
=======================================================  ===========  ========  ==========  ================

Replica, new values, hold at FF:

=================================================  ===========  ========  ==========  ================
Endpoint                                           Layout tool  Sign-off  Difference  On sign-off SPEF
=================================================  ===========  ========  ==========  ================
``u_front.u_root.leaf_bitmap_q[2]$_DFF_P_/SI``     9.9          9.6       +0.4        +0.0
``u_front.index_q[1]$_DFF_P_/SI``                  11.4         10.3      +1.1        +0.0
``u_front.u_level2.child_base_q[7]$_DFF_P_/SI``    11.3         10.8      +0.5        +0.0
``front_key_q[3][5]$_DFF_P_/SI``                   11.7         11.1      +0.6        +0.0
``u_bubble.data_q[79]$_SDFF_PP0_/D``               18.0         11.2      +6.8        +2.7
``front_key_q[5][15]$_DFF_P_/SI``                  12.3         11.4      +0.9        +0.0
``valid_q[0]$_SDFF_PP0_/D``                        14.3         11.5      +2.8        +2.6
``u_back.u_level2.read_row_q[5]$_DFF_P_/SI``       12.5         12.0      +0.6        -0.0
``u_front.index_q[7]$_DFF_P_/SI``                  12.4         12.2      +0.2        -0.0
``back_key_q[15]$_DFF_P_/D``                       15.6         12.4      +3.2        +2.6
``front_key_q[0][14]$_DFF_P_/D``                   16.9         12.5      +4.4        +2.7
``u_hash.entry_next_hop_q[110]$_DFF_P_/SI``        13.1         12.7      +0.4        -0.0
``tag_q[0][1]$_DFF_P_/D``                          16.0         12.7      +3.3        +2.7
``u_bubble.data_q[36]$_SDFF_PP0_/D``               19.3         12.7      +6.6        +2.7
``front_key_q[5][8]$_DFF_P_/SI``                   13.4         12.9      +0.6        +0.0
``front_key_q[5][12]$_DFF_P_/SI``                  13.7         12.9      +0.8        +0.0
``u_front.u_level3.leaf_bitmap_q[11]$_DFF_P_/SI``  13.2         12.9      +0.3        +0.0
``tag_q[6][3]$_DFF_P_/SI``                         13.0         13.0      +0.0        +0.0
``u_select.hit_q[6]$_SDFF_PP0_/SI``                13.3         13.0      +0.3        -0.0
``u_select.next_hop_q[3]$_DFF_P_/SI``              14.0         13.0      +1.0        +0.0
=================================================  ===========  ========  ==========  ================

Top, release 1.0, setup at SS:

============================================  ===========  ========  ==========  ================
Endpoint                                      Layout tool  Sign-off  Difference  On sign-off SPEF
============================================  ===========  ========  ==========  ================
``u_replica3/key_valid``                      52.9         45.2      +7.7        +8.1
``u_errors.corrected_count[31]$_DFF_P_/D``    39.4         45.4      -6.0        -0.9
``u_replica6/key_valid``                      52.5         45.5      +7.1        +8.1
``u_replica2/key_valid``                      52.6         45.6      +7.0        +8.1
``u_replica7/key_valid``                      53.6         45.7      +7.9        +8.1
``u_replica0/key_valid``                      57.6         49.8      +7.8        +8.2
``u_replica4/key_valid``                      58.0         50.1      +7.8        +8.2
``u_replica1/key_valid``                      57.9         51.6      +6.2        +8.2
``u_errors.corrected_count[30]$_DFF_P_/D``    46.8         52.1      -5.3        -0.1
``u_replica5/key_valid``                      58.5         52.3      +6.2        +8.2
``u_errors.uncorrected_count[30]$_DFF_P_/D``  49.9         57.6      -7.7        -0.1
``u_errors.uncorrected_count[29]$_DFF_P_/D``  54.3         62.5      -8.1        -0.1
``u_broadcast.column_row[34]$_DFF_P_/D``      88.7         64.1      +24.6       +0.0
``u_errors.corrected_sum_q[5]$_DFF_P_/D``     58.0         65.8      -7.9        -0.1
``u_errors.uncorrected_count[31]$_DFF_P_/D``  57.6         66.4      -8.7        -0.7
``u_broadcast.column_row[2]$_DFF_P_/D``       86.7         68.1      +18.6       -0.1
``u_broadcast.column_row[0]$_DFF_P_/D``       79.4         69.9      +9.6        +0.0
``u_replica7/key_addr[0]``                    78.4         70.4      +8.1        +8.2
``u_replica7/key_addr[3]``                    78.9         70.8      +8.1        +8.2
``u_replica3/key_addr[3]``                    79.1         71.0      +8.1        +8.2
============================================  ===========  ========  ==========  ================

Top, release 1.0, hold at FF:

=================================================  ===========  ========  ==========  ================
Endpoint                                           Layout tool  Sign-off  Difference  On sign-off SPEF
=================================================  ===========  ========  ==========  ================
``u_broadcast.column_word[547]$_DFF_P_/SI``        11.6         10.8      +0.8        +0.0
``spare_122_sdfhx1_6/SI``                          11.3         11.0      +0.3        -0.0
``u_broadcast.column_word[274]$_DFF_P_/SI``        11.5         11.5      -0.0        +0.0
``u_broadcast.column_word[180]$_DFF_P_/SI``        12.1         12.1      +0.0        +0.0
``u_broadcast.column_word[311]$_DFF_P_/SI``        12.7         12.2      +0.5        +0.0
``u_broadcast.column_uncorrected[42]$_DFF_P_/SI``  12.4         12.5      -0.1        +0.0
``u_broadcast.column_word[303]$_DFF_P_/SI``        12.8         12.5      +0.3        +0.0
``u_broadcast.half_word[69]$_DFF_P_/SI``           13.1         12.9      +0.2        +0.0
``u_broadcast.return_row[18]$_DFF_P_/SI``          14.5         13.0      +1.5        -0.0
``u_broadcast.root_word[132]$_DFFE_PP_/SI``        13.2         13.0      +0.1        +0.0
``u_broadcast.column_word[326]$_DFF_P_/SI``        13.3         13.1      +0.2        -0.0
``u_broadcast.column_word[63]$_DFF_P_/SI``         15.6         13.3      +2.4        +0.1
``u_broadcast.root_word[57]$_DFFE_PP_/SI``         14.6         13.5      +1.1        +0.0
``u_broadcast.column_target[15]$_DFF_P_/SI``       14.7         13.6      +1.1        -0.0
``u_broadcast.return_row[34]$_DFF_P_/SI``          13.7         13.7      +0.0        +0.0
``u_broadcast.half_word[228]$_DFF_P_/SI``          13.9         13.8      +0.1        -0.0
``u_broadcast.return_target[25]$_DFF_P_/SI``       14.3         13.9      +0.4        +0.0
``u_broadcast.return_row[16]$_DFF_P_/SI``          15.3         13.9      +1.4        -0.0
``u_broadcast.column_word[342]$_DFF_P_/SI``        14.1         13.9      +0.2        -0.0
``u_broadcast.column_word[296]$_DFF_P_/SI``        14.3         13.9      +0.4        -0.0
=================================================  ===========  ========  ==========  ================

Top, new values, setup at SS:

===========================================  ===========  ========  ==========  ================
Endpoint                                     Layout tool  Sign-off  Difference  On sign-off SPEF
===========================================  ===========  ========  ==========  ================
``u_replica5/key_addr[15]``                  20.3         18.0      +2.4        +2.0
``u_replica4/key_addr[28]``                  22.9         19.4      +3.4        +2.0
``u_replica0/key_addr[28]``                  22.6         19.5      +3.1        +2.0
``u_replica1/key_addr[28]``                  22.6         20.5      +2.1        +2.0
``u_replica5/key_addr[28]``                  23.1         20.7      +2.5        +2.0
``u_replica4/key_addr[30]``                  23.9         20.7      +3.2        +2.0
``u_replica0/key_addr[30]``                  23.6         20.7      +2.9        +2.0
``u_replica1/key_addr[30]``                  24.5         22.3      +2.3        +2.0
``u_replica5/key_addr[30]``                  24.9         22.4      +2.5        +2.0
``u_errors.uncorrected_sum_q[5]$_DFF_P_/D``  39.7         46.4      -6.7        +0.1
``u_errors.corrected_sum_q[5]$_DFF_P_/D``    44.9         52.9      -8.0        -0.1
``u_replica1/scan_in[1]``                    64.0         55.3      +8.6        -0.0
``u_replica0/scan_in[3]``                    52.6         59.1      -6.5        +0.0
``u_errors.uncorrected_sum_q[6]$_DFF_P_/D``  58.7         62.2      -3.5        +0.1
``u_errors.corrected_count[31]$_DFF_P_/D``   60.8         63.2      -2.4        -0.6
``u_replica1/scan_in[3]``                    58.7         63.4      -4.7        +0.2
``u_broadcast.column_row[34]$_DFF_P_/D``     73.4         63.9      +9.5        +0.0
``u_errors.corrected_sum_q[4]$_DFF_P_/D``    55.3         64.5      -9.2        -0.1
``u_replica1/scan_in[2]``                    75.3         71.4      +3.9        +0.0
``u_replica2/scan_in[1]``                    88.7         73.0      +15.7       +0.0
===========================================  ===========  ========  ==========  ================

Top, new values, hold at FF:

=================================================  ===========  ========  ==========  ================
Endpoint                                           Layout tool  Sign-off  Difference  On sign-off SPEF
=================================================  ===========  ========  ==========  ================
``u_broadcast.column_uncorrected[31]$_DFF_P_/SI``  11.1         10.4      +0.6        -0.0
``u_broadcast.return_corrected[102]$_DFF_P_/SI``   11.0         10.9      +0.0        +0.0
``u_broadcast.column_word[360]$_DFF_P_/SI``        12.8         12.0      +0.8        +0.0
``u_broadcast.return_uncorrected[38]$_DFF_P_/SI``  12.7         12.7      -0.0        -0.0
``u_broadcast.column_word[471]$_DFF_P_/SI``        13.5         12.8      +0.7        -0.0
``u_broadcast.column_word[507]$_DFF_P_/SI``        13.8         13.0      +0.9        +0.0
``u_broadcast.root_word[50]$_DFFE_PP_/SI``         13.3         13.3      -0.0        +0.0
``u_broadcast.column_word[544]$_DFF_P_/SI``        13.8         13.4      +0.4        -0.0
``u_broadcast.column_word[429]$_DFF_P_/SI``        14.0         13.4      +0.7        +0.0
``u_broadcast.root_word[7]$_DFFE_PP_/SI``          15.3         13.9      +1.3        +0.0
``u_broadcast.column_word[289]$_DFF_P_/SI``        14.1         14.0      +0.1        -0.0
``u_broadcast.column_word[364]$_DFF_P_/SI``        14.3         14.0      +0.3        -0.0
``u_broadcast.return_dropped[3]$_SDFF_PP0_/SI``    14.3         14.1      +0.3        -0.0
``u_broadcast.column_word[462]$_DFF_P_/SI``        14.6         14.1      +0.5        -0.0
``u_errors.uncorrected_sum_q[3]$_DFF_P_/SI``       14.8         14.3      +0.5        -0.0
``u_broadcast.half_word[118]$_DFF_P_/SI``          15.1         14.3      +0.8        +0.0
``u_broadcast.half_word[204]$_DFF_P_/SI``          14.4         14.3      +0.1        -0.0
``u_broadcast.half_word[256]$_DFF_P_/SI``          14.4         14.3      +0.0        +0.0
``u_broadcast.column_word[233]$_DFF_P_/SI``        14.9         14.4      +0.5        +0.0
``u_broadcast.column_uncorrected[33]$_DFF_P_/SI``  15.3         14.5      +0.8        -0.0
=================================================  ===========  ========  ==========  ================

Estimates against routed sign-off
---------------------------------

Each stage's worst setup slack at SS, from the flow's own reports, is given
below beside the sign-off figure of the routed layout. The global-route
estimate moved closer at both levels, from 21.6 to 9.9 ps under sign-off at
the replica and from 70.3 to 15.1 ps at the top (11.4 and 93.7 ps at commit
6bb226a with the old values). The figures of placement
and the clock tree are followed by the route stage's repairs, such as the
top's hold cells at the key inputs, so they are not a measure of the
estimates alone.

=================================  =======  =======  =======  =======  =======  =======
Stage                              Replica  Replica  Replica  Top      Top      Top
                                   1.0      6bb226a  new      1.0      6bb226a  new
=================================  =======  =======  =======  =======  =======  =======
Placement, ideal clocks            38.5     70.2     83.4     133.2    102.4    83.3
Clock tree                         28.9     44.5     34.4     31.8     9.0      75.5
Global routes                      31.6     48.4     52.1     -25.1    -122.6   2.9
Final stage, own extraction        47.7     52.4     54.9     24.7     -6.8     20.3
Sign-off                           53.2     59.8     62.0     45.2     -28.9    18.0
=================================  =======  =======  =======  =======  =======  =======

To judge the estimates alone, each routed layout was timed on its own
estimates (``ROUTE_SLACK_ESTIMATE``) and compared with its sign-off run, end
by end. The global-route estimate now agrees within 5 ps at about two thirds
of all ends, and the placement estimate moved closer at the top and stayed
where it was at the replica, whose signal values barely changed.

=======  =============  =========  ===========  ==========
Level    Estimate       Ends       Release 1.0  New values
=======  =============  =========  ===========  ==========
replica  placement      all        57% (-2.3)   59% (-1.9)
replica  placement      200 worst  73% (+0.6)   66% (+0.6)
replica  global routes  all        48% (-5.3)   70% (-1.3)
replica  global routes  200 worst  37% (-8.3)   73% (-0.4)
top      placement      all        46% (-4.5)   56% (+0.1)
top      placement      200 worst  50% (-5.0)   76% (-2.6)
top      global routes  all        42% (-7.7)   64% (-1.0)
top      global routes  200 worst  72% (-3.7)   86% (-0.6)
=======  =============  =========  ===========  ==========

Each figure is the share of ends within 5 ps of sign-off, with the median
difference in ps.

Not checked
-----------

* Only the ``parasitics`` and ``slack`` groups of the sign-off command ran on
  the new layouts, and only in the functional mode at SS for setup and FF
  for hold. No whole sign-off run, B0 layout, hand-off view, flat timing
  check or CI run was made with the new values.
* The values come from one layout of each level. A changed floorplan or
  routing adjustment can move the capacitance fits.
* The scripts that fitted the values are not in the project. The method
  above is what they did.
* ``make check-flat-timing-estimate`` still prices its estimate with the
  platform's values and the clock on one layer.
* The final extraction's capacitance, which the layout tool computes 6%
  above sign-off's, was not corrected.

The check must fail on a bad input. ``make check-route-slack-bad`` cuts the
replica's setup report after its first half and expects the comparison to
fail, which it did::

   CHECK route_slack FAIL: 3046 of sign-off's 6087 setup endpoints are missing
     from the layout tool's report, first front_key_q[5][7]$_DFF_P_/D

A sign-off folder without timing fails too
(``sign-off setup table .../timing/func/SS/sta.tsv is missing``).
