Top hold cells by cause
=======================

The release 1.1 top holds 4,299 hold cells. This record counts them by the
path that each one serves, and tries two cures: the hold of the replicas' key
inputs repaired in the replica, where it arises, and a later clock on the
``pclk`` registers that launch one-way paths alone.

Counting
--------

You can count the hold cells of any top layout with ``make check-hold``
(``CHECK_STAGE`` names the stage, 6_final by default) or::

   python3 tests/hold_buffers.py --build BUILD --stage 6_final --launchers FILE

The script follows each repair cell (``hold*``) back to the registers and
ports that start paths through it and forward to the endpoints that it
reaches. It also joins every ``pclk`` register to the ``pclk`` registers whose
D pins it reaches through logic, and finds the loops of that graph as its
strongly connected components. The first of these rules that holds names the
cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
   * - crossing
     - a path from one clock ends at a register of the other
   * - scan hop
     - every endpoint is a scan input or a scan output
   * - key input
     - an endpoint is a replica's ``key_*`` pin
   * - ``pclk`` loop
     - a launching and a capturing register lie in one component, or are the
       same register
   * - APB port
     - a path starts at an APB input or ends at an APB output
   * - ``pclk`` one-way
     - the other ``pclk`` paths between registers and into clock gates
   * - ``clk_core`` port or register
     - the rest

``--launchers`` writes the ``pclk`` registers that launch one-way paths with
hold cells and lie on no loop and no APB port path. The script fails when the
DEF declares more components or nets than it read, when a net has no
connection that it could read, when a register's clock leads to no clock port
and when a hold cell is not a connected buffer. ``make check-hold-bad`` cuts
the outputs of every hold cell whose name ends in 7, then ends the layout
halfway through its nets, and passes because both runs failed::

   CHECK hold_buffers FAIL: hold2867 (BUFx4_ASAP7_75t_R) is not a connected buffer
   CHECK hold_buffers FAIL: .../elgafar_lpm_hold_cut.def declares 18028 nets, 9015 were read

It was run on the release 1.1 top with ``BAD_STAGE=6_final``.

On the release 1.1 layout the ``pclk`` register graph has 889 registers and
6,886 paths, and 158 registers lie on loops in 153 components, almost all of
them registers that hold their own value. The 1,390 one-way cells serve 6,115
register pairs launched by 161 registers. 147 of these lie on APB port paths,
and the APB data word, target and row registers among them launch about 1,260
of the one-way cells. Only 12 lie on no loop and no APB port path: the
reset synchronizers of ``pclk`` and the capture flops of the crossings into
``pclk``. They launch 110 of the one-way cells, 68 of them from these
registers alone.

Key inputs
----------

Every one of the 360 key pins (45 on each replica) had one hold cell at the
top in release 1.1. The replica's FF view asks for 83.5 ps of hold at
``key_addr[15]`` at the slew that the top gives it. Inside the replica the
path runs through the port buffer and two hold buffers (50.3 ps) to
``back_key_q[15]``, whose clock arrives at 126.3 ps late, and its own
constraints launch the key from the replica's reference register at 113.3 ps
early (``-min 0`` against the mean arrival), which leaves 19.0 ps of slack
over a repair margin of 10 ps and an ECO margin of 5 ps. At the top the same
key is launched from the top's reference register at 298.6 ps early, while the
replica's clock pin arrives at 230.6 ps late::

   key5_addr[15] to u_replica5/key_addr[15], func FF, release 1.1 (layout tool on sign-off's SPEF)
     298.6  u_broadcast.column_corrected[41]$_DFF_P_/CLK
     311.5  input232/Y (BUFx2)
     353.9  hold6432/Y (HB4xp67)                            arrival
     230.6  u_replica5/clk_core, uncertainty 10.0, library hold time 83.5   required 324.0
      29.9  slack (MET)

The top therefore delivers the key 45.3 ps earlier, against the replica's
clock pin, than the replica's own constraints assume. About 28 ps of it is the
trunk that both clock paths share (109.3 ps early against 137.6 ps late at
FF), for which a launch from a reference pin gets no reconvergence credit. The
rest comes from the tree's balance at FF. In the ECO stage's clock report the
top's flops are balanced with the replicas' at SS (491.4 against 493.6 ps) but
arrive 18.4 ps ahead of them at FF (333.5 against 351.9 ps), because the top's
LVT delay chains speed up by half from SS to FF (18.8 to 9.2 ps a buffer) and
the replica's SLVT tree by a third (230.9 to 149.6 ps). Without its hold cell
the worst key pin would miss the top's 10 ps margin by about 27 ps.

A trial made the replica repair its key inputs as if they arrived
``KEY_HOLD_ALLOWANCE`` (40 ps) ahead of their budget, after the clock tree, on
global routes and in the ECO round. The constraints are read again after each
repair, so the reports and the timing views keep the budget as written. The
allowance is the 45.3 ps less the 12.9 ps that the top's input buffer and
wire add, with room for the 8.5 ps spread of the replica pins. The view's
hold at ``key_addr[15]`` at FF (zero slews) fell from 73.1 to 32.5 ps.

Both levels were built from the release 1.1 layouts with 4 threads
(``make THREADS=4 build/lpm_replica/7_eco.odb replica-views
build/elgafar_lpm/6_final.odb``), which ran the replica from its floorplan and
the top from synthesis. A second build with the same change gave the same
cell counts. The top's ECO stage, which runs the sign-off extraction, was not run,
so the top's figures are those of its final stage on its own extraction, as
are the release 1.1 figures beside them (the release's ECO round found nothing
to repair).

.. list-table:: Hold cells of the top by cause, final stage
   :header-rows: 1

   * - Cause
     - Release 1.1
     - Key allowance 40 ps (trial)
     - Key allowance 25 ps (trial)
     - Launch delay trial
   * - ``pclk`` loop
     - 1,257
     - 1,180
     - 1,174
     - 1,189
   * - ``pclk`` one-way
     - 1,390
     - 1,165
     - 1,119
     - 1,121
   * - APB port
     - 781
     - 660
     - 798
     - 721
   * - key input
     - 360
     - 0
     - 0
     - 0
   * - ``clk_core`` port or register
     - 451
     - 383
     - 588
     - 369
   * - scan hop
     - 60
     - 47
     - 51
     - 90
   * - crossing
     - 0
     - 0
     - 0
     - 0
   * - all hold cells
     - 4,299
     - 3,435
     - 3,730
     - 3,490, and 28 clock delay cells

Only the key inputs moved because of the change. The top was synthesized
again on each new replica view, and the other causes moved with each new
synthesis and placement by up to about 200 cells either way. Most of that
movement is on the result outputs (312 to 541 cells).

.. list-table:: Timing and size, flow reports
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Key allowance 40 ps (trial)
     - Source
   * - top setup, hold, func SS
     - +39.6 ps, +34.2 ps
     - +52.3 ps, +41.2 ps
     - ``6_final_func_SS.txt``
   * - top setup, hold, func FF
     - +245.6 ps, +10.6 ps
     - +253.7 ps, +11.3 ps
     - ``6_final_func_FF.txt``
   * - top setup, hold, shift SS and FF
     - +345.4 ps, +10.6 ps
     - +434.7 ps, +11.3 ps
     - ``6_final_shift_*.txt``
   * - top setup on global routes, func SS
     - +11.6 ps
     - +44.4 ps
     - ``5_1_grt_func_SS.txt``
   * - worst key pin at the top, hold FF, setup SS
     - +25.8 ps, +50.7 ps (on sign-off's SPEF, after the ECO stage)
     - +28.8 ps, +77.9 ps (own extraction)
     - layout tool, every ``u_replica*/key_*`` pin
   * - replica setup, hold, func SS
     - +78.1 ps, +41.4 ps
     - +94.2 ps, +40.1 ps
     - ``7_eco_func_SS.txt``
   * - replica setup, hold, func FF
     - +300.6 ps, +12.3 ps
     - +302.4 ps, +12.2 ps
     - ``7_eco_func_FF.txt``
   * - replica cells, hold cells, cell area
     - 13,781, 421, 2,182.9 um2
     - 13,916, 556, 2,195.5 um2
     - ``6_final_count.txt``, DEF
   * - top cells, cell area
     - 17,105, 2,396.4 um2
     - 16,245, 2,331.5 um2
     - final stage log, DEF
   * - replica and top flops at FF
     - 343.0 and 324.4 ps
     - 342.6 and 324.7 ps
     - ``6_final_clock.txt``

The key inputs no longer set the top's worst setup paths, and the replica
pays for the move with 135 cells and 12.7 um2 a copy, 1,080 cells and
101 um2 over the eight copies, against 360 HB4xp67 (36.7 um2) at the top.
The replica's small buffers give about 11 ps each at FF, so the 26 ps or so
that a key path lacks takes three of them.

A trial with ``KEY_HOLD_ALLOWANCE`` at 25 ps, with the replica built
again from its clock tree, also left no hold cell on a key pin
at the top. The worst key pin kept +16.6 ps of hold at FF and +104.4 ps of
setup at SS, and the replica grew by 70 cells and 7.6 um2 a copy. The
derivation above leaves only 2.6 ps over the top's repair margin at 25 ps, so
the trial's room came from the steps of the buffers and may not last in
another build. The top's worst setup end in that build was
``result7_next_hop[11]`` at +32.2 ps.

A trial repaired the allowance with HB4xp67 alone, after the usual repair.
The replica grew by 67 cells a copy, but the cells that the clock tree stage
and the route stage each added stacked up: the port buffer and five hold cells
of ``key_addr[29]`` took 360 ps at SS, and the top's final stage missed setup
at SS by 8.4 ps over 16 ends, all of them key pins. It was not kept.

Launch delay on ``pclk`` leaves
-------------------------------

The trial put a chain of seven HB4xp67 ahead of the clock pins of the 12
registers of the launcher list, one chain for each of their four leaves, after
the top's taps were delayed and before hold repair. Their clock came 272 ps
later at FF and 552 ps later at SS, so the latest ``pclk`` insertion at SS rose
from 156 to 629 ps on the probe's extraction (709 ps on the final stage's),
over the 600 ps insertion limit that the specification gives with the
``clk_core`` budgets. The mean ``pclk`` arrival moved 7.3 ps at SS and 3.5 ps
at FF, and the APB port registers, whose clocks stayed as they were, moved by
the same against it. The one-way cells launched by these registers alone fell
from 67 to 42, but the synchronizers sit in chain 5, and the scan hops into
them took 44 hold cells. The trial ended with 55 more hold cells and 28 delay
cells than the build before it. Its flow change was not kept.

Release 1.2
-----------

Neither trial went into the flow. The release 1.2 flow builds the replica's
tree in LVT and the top's delay chains in RVT, leaves the router's noise
cures out and gives the hold cells their master again in the leakage stage.
``make check-hold`` on the release run's top (commit 9aeaf7e, record
"Release 1.2") counts the same as on the whole run of commit 8e248d0:

.. list-table:: Hold cells of the top by cause, release runs
   :header-rows: 1

   * - Cause
     - Release 1.1 (c81731e)
     - Release 1.2 (9aeaf7e)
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
   * - crossing
     - 0
     - 0
   * - all hold cells
     - 4,299
     - 3,809: 3,806 HB4xp67 and 3 BUFx2

The 5,963 one-way ``pclk`` paths with hold cells start at 161 registers, 12
of them on no loop and no APB port path, as in release 1.1. Each cause that
the targets name stays, for these reasons:

* Key inputs, 360 cells. The hold that the replica views ask for arises in
  the replica's key budget, which counts the launch from the replica's own
  reference register, while the top launches the key from its register
  about 45 ps earlier against the replica's clock pin at FF. Curing it in
  the replica took 1,080 cells and 101 um2 over the eight copies, against
  360 HB4xp67 of 36.7 um2 at the top, so the cure at the top is the cheaper
  in area and in leakage, and it stays there.
* One-way ``pclk`` paths, 1,155 cells. Most are launched by the APB data
  word, target and row registers, whose clock the APB port budgets hold near
  the mean ``pclk`` arrival. A later clock on the other 12 launching
  registers took the ``pclk`` insertion over 600 ps and added more hold cells
  on the scan hops into them than it saved.

What stays
----------

* The loops (1,180 to 1,257 cells) need the full 300 ps at FF, and no clock
  offset helps them.
* Most one-way cells (1,121 to 1,390) are launched by the APB data word,
  target and row registers, which lie on APB port paths and so must stay
  within 30 ps of the mean ``pclk`` arrival. A 30 ps offset at SS gives about 15 ps at FF, under
  half of one HB4xp67.
* The APB port cells are on the ports' own 4 ns budgets.
* The result outputs carry 312 to 541 hold cells at the top in these builds,
  and their paths set the top's worst setup in both builds with the
  allowance (``result0_tag[8]`` at +52.3 ps at 40 ps). Their budget counts
  from the same reference register as the keys'. They were not studied.
* 18.4 ps of the key inputs' 45.3 ps is the top's balance at FF, which the
  top's tree could remove with delay chains that scale like the replica's
  tree. That was not tried.

Not checked
-----------

* No sign-off run was made. The top's ECO stage, hand-off views, B0 and the
  design's other checks were not run on these builds.
* The top's figures are its final stage's, on its own extraction, against
  the same stage of release 1.1. Sign-off chooses its own reference register,
  and its key-input slacks differed from the layout tool's by up to tens of
  picoseconds in release 1.1.
* The skew figures of the launch delay trial come from a probe session that
  extracted the layout again, and they do not reproduce sign-off's clock
  checks.
