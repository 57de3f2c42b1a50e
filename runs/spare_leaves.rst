Spare flops on functional clock leaves
======================================

The requirements put every spare flop on an existing clock leaf, so that an
ECO finds it clocked like its neighbours and no leaf buffer runs for spare
flops alone. In release 1.0 the spare flops stood on the clock nets when the
tree builder ran, and it gave those far from any register leaves of their own.
``make check-spares`` now fails on any spare flop whose clock net drives no
functional register. On the release 1.0 layouts (the release run's build,
commit b21817f) it failed as it should::

   spares: lpm_replica: 43 of 62 spare flops hang on a clock leaf that drives a functional register, 19 on a leaf of spare flops alone
   spares: elgafar_lpm: 37 of 133 spare flops hang on a clock leaf that drives a functional register, 96 on a leaf of spare flops alone
   CHECK spare_cells FAIL: 19 lpm_replica spare flops hang on clock leaves that drive no functional register; 96 elgafar_lpm spare flops hang on clock leaves that drive no functional register

The cause is the reach rule. Every cell must have a spare scan flop within
25 um, and at the top 610 cells (repeaters, port buffers and ``pclk`` hold
cells in the channels and edge strips) lie more than 50 um from any register,
84 more than 75 um. A spare flop that serves them stands far from every
functional leaf. The wire from a shared leaf to such a flop is what limits the
fix: at TT sign-off allows 60 ps of clock slew, and about 80 um of wire from a
BUFx12 leaf in the replica gave 60 ps at the flop.

Each attempt below was built from the floorplan with both levels to their
final databases (attempt 3 is the flow of the release 1.1 run, whose figures
it gives) (``make replica-final replica-views top-final``) and timed by
``signoff run signoff/LEVEL.toml --only parasitics,slack,clocks,electrical``.
The first two used the flow's wire prices of release 1.0 and the halo straps,
the last two the new prices as well.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Rule
     - Replica flops alone
     - Top flops alone
     - Replica clock slew at TT
     - Top clock slew at TT
     - Sign-off clocks check
   * - 1.0: spare flops clustered by the tree builder
     - 19 of 62
     - 96 of 133
     - 46.6 ps
     - 25.2 ps
     - pass
   * - 1: every spare flop on the leaf of its nearest register
     - 0
     - 0
     - 105.3 ps, 184 pins over 60 ps
     - 150.4 ps, 60 pins over
     - fail
   * - 2: as 1, three a leaf at most, overloaded leaves driven by the strongest buffer
     - 0
     - 0
     - 96.1 ps, 8 pins over
     - 222.8 ps, 55 pins over
     - fail
   * - 3: as 2, but a flop with no register within 70 um keeps its own leaf
     - 5 of 62
     - 51 of 133
     - 48.6 ps
     - 34.4 ps
     - pass
   * - 4: as 3, far flops first pulled toward the registers as far as reach allows
     - 1 of 62
     - 19 of 143
     - 48.2 ps
     - not timed
     - replica pass, top not run
   * - 5: as 4 at the top only, the replica as in 3
     - 5 of 62
     - 19 of 142
     - 48.6 ps
     - 68.9 ps, 5 pins over
     - top fail
   * - 6: as 4 at both levels, late groups' flops stepped toward their leaf
     - 1 of 62
     - 18 of 139
     - 58.1 ps
     - 45.0 ps
     - pass

Attempt 1 put the replica's south-west flops ten to a leaf, and the long wires
overloaded those leaves. Attempt 2 spread them, but at the top the far flops
then went to leaves up to 294 um away, the layout tool's insertion rose to
617 ps and its spread to 94 ps. Attempt 3 keeps the slew and every timing
figure; its flops alone are those with no register of their clock within
70 um. Attempt 4 moves each such flop, one at a time, toward the nearest
register until it lies within 60 um of one, as long as every cell that no
other spare flop serves stays 5 um inside its reach. In the replica it moved
four flops and left one beyond reach, and every sign-off group above passed
(setup +55.6 ps, hold +11.2 ps). At the top it moved 54 flops and left 19
beyond reach, but the cells that repair added later fell out of reach of the
moved flops, so the flow added ten spare groups (143 in all, 4.7% of cell
area). The top's own count of cells out of reach had to judge each kind of
spare apart, since a pulled flop leaves its group. The routed top then missed
setup by 102 ps before its ECO stage, on a replica output path
(``u_replica0/err_row[2]`` to ``u_broadcast.column_row[2]``), and the ECO
stage left four ends failing after three rounds. The cause was not traced:
the replica views changed with the pulled replica too. Attempt 4 is therefore
not in the flow.

In the replica a gated leaf may serve, at 20 um of extra distance, which
brought most of the south-west flops within reach. The five left stand on
the core's south edge. At the top the ``pclk`` spare flops
keep to free-running leaves, because the B0 status bit needs one.

Attempt 5 pulled the top's far flops only, on the replica of attempt 3
(commit 2c771a6 with the pull, in a copy of the checkout). The top then
routed and passed its ECO stage with nothing to repair, and sign-off's
setup, hold and electrical groups passed (setup +42.9 ps, hold +9.4 ps), so
the setup miss of attempt 4 came with the pulled replica's views. Its clocks
group failed on the nine spare groups that the flow added for cells that
repair had put out of the pulled flops' reach: their flops take the leaf of
the nearest functional scan flop, and ``spare_leaf4_sdfhx1_6`` sat far enough
out on its leaf for 68.9 ps of slew at TT.

Release 1.1 kept attempt 3. Attempts 4 and 5 showed that most of the far
flops can be pulled within reach of a leaf, and that the groups which later
stages add must then hang their flops within reach of a leaf as well.

Attempt 6 is the flow of release 1.2 (commits b529027, 7387bef and 0cfba7a),
and its figures are those of the release 1.2 run (``runs/release12.rst``),
which built both levels from the floorplan and put both through whole runs
of the sign-off command. It
pulls the far flops at both levels as attempt 4 did. A group that a later top
stage adds steps its flop toward the scan flop whose leaf it takes, and gets
a leaf of its own only where it still can't reach one, so no spare flop hangs
at the end of a long wire from a shared leaf. A flop that already stands on a
leaf without registers moves, where the cells that it alone serves allow, to
a group that lacks one, ahead of any new group. Both levels got SIGNOFF PASS
whole, the clocks group included. The replica's worst clock slew at TT rose
from 48.6 to 58.1 ps, within the 60 ps limit, and the top's farthest cell
from a spare scan flop lies 24.9 um away, within the 25 um reach. The top
now has 139 spare groups, 5.15% of its cell area, against 133 and 4.45%.

The flops that still keep a leaf of their own, 1 in the replica and 18 at
the top, stand in ``signoff/pending`` with this count. They lie more than
70 um from every register of their clock, because the cells that they serve
lie that far out.
