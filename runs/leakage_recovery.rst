Leakage recovery
================

Release 1.2 asks for the standard cells' leakage at SS (100 C, 0.63 V) of
each level to come to at most half of release 1.1's: 42,107 nW in the
replica and 28,491 nW at the top (``runs/release12_baseline.rst``). ``make
check-leakage`` holds both levels to these limits, and ``make checks`` runs
it. This record gives each attempt, the figure that it reached and why the
top needed more than the replica.

Each figure below is ``tests/leakage.py`` at SS on the final DEF of the
build named, the same sum as ``make check-leakage``. The figures of the
commits up to bbf7af3 come from a build of both levels at that commit, as its
commit message gives them. Commits 8e248d0 and fa6da60 and the release run
(commit 9aeaf7e, record "Release 1.2", ``runs/release12.rst``) are each one
whole ``make THREADS=8 signoff`` from a fresh clone with an empty
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Attempt
     - Commit
     - Replica
     - Top
     - What moved
   * - release 1.1
     - c81731e
     - 84.2 uW
     - 57.0 uW
     - the baseline
   * - 1: leakage stage on the routed layout
     - d9d39e6
     - 68.3 uW
     - 47.1 uW
     - logic to RVT and one size down where 30 ps of setup stays
   * - 2: clock trees for leakage
     - 1292cb7, 8a80ef7, 8505728
     - 41.95 uW
     - 41.3 uW
     - the replica's tree from SLVT to LVT; the top's leaf and ``pclk``
       trees RVT where their taps allow
   * - 3: no crosstalk repair
     - cdf9857
     - 41.95 uW
     - 32.5 uW
     - about 1,900 repeaters that the router had put on the nets into and
       over the replicas against crosstalk, which no limit asks for
   * - 4: hold cells and delay chains
     - fb25e6d, bbf7af3
     - 41.95 uW
     - 29.6 uW
     - hold cells sized up by setup repair get HB4xp67 back; the top's
       clock delay chains in RVT; leaf trees RVT up to 70 ps of pin slew
   * - whole run
     - 8e248d0
     - 41,998 nW
     - 30,549 nW
     - the scan enable and test mode repeaters keep their cells, and the
       scan trees are repaired with 15% of the slew limit in hand
   * - 5: small drives and delay cells
     - fa6da60
     - 41,998 nW
     - 28,103 nW
     - top cells down up to three sizes, into the drives below 1; buffers
       with slack take a delay cell; B0's top failed sign-off
   * - 5, with B0's paths kept, the release run
     - 9aeaf7e
     - 41,998 nW
     - 28,138 nW
     - the cells on the paths that B0's change takes keep their masters

The build of attempt 4 failed sign-off's electrical check at the top on 57
scan enable pins (0.335 ns against 0.32), because case analysis hid their
slew from every stage after the scan tree's repair. Commit 7223d2a mends
that, for 1.0 uW of leakage, and the run of commit 8e248d0 got SIGNOFF PASS at
every level with the top 7.2% over its limit. Attempt 5 met it.

Where the top's leakage sat
---------------------------

In the run of commit 8e248d0, by role and flavor, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16

   * - Top cells
     - Cells
     - Leakage
     - Share
   * - scan flops, ``SDFHx1_ASAP7_75t_R``
     - 2,814
     - 10,448 nW
     - 34%
   * - other logic, RVT
     - 6,248
     - 10,360 nW
     - 34%
   * - logic kept in LVT
     - 45
     - 765 nW
     - 3%
   * - clock tree cells in LVT: the trunk, the H-tree and leaf cells
       whose pins would pass 70 ps in RVT
     - 43
     - 2,734 nW
     - 9%
   * - clock leaves, delay chains and gates, RVT
     - 243
     - 1,559 nW
     - 5%
   * - hold cells, ``HB4xp67`` but 3
     - 3,809
     - 1,961 nW
     - 6%
   * - port buffers, ``BUFx2`` and ``BUFx3``
     - 772
     - 1,470 nW
     - 5%
   * - spare cells, their own RVT
     - 973
     - 1,253 nW
     - 4%
   * - all standard cells
     - 14,947
     - 30,549 nW
     -

Four parts, 16.4 uW in all, are out of the stage's reach:

* The scan flops are the kit's smallest scan flop in its lowest-leakage
  flavor, and the RTL sets their number.
* The trunk and H-tree take ``clk_core`` to the eight replicas' clock pins.
  The latest sink's insertion was 590.3 ps against the 600 ps limit, so the
  trunk can't take the slower RVT cells, and the LVT leaf cells keep the
  clock pin slew.
* The hold cells are HB4xp67, the lowest-leakage delay cell, and their
  number follows the hold that each path needs (``runs/hold_causes.rst``).
* The spare cells keep their own flavor, as the requirements ask.

The logic and the port buffers (12.6 uW) are what the stage works on. At a
margin of 30 ps it moved 116 of the 160 LVT cells that it could change to
RVT and downsized 1,751 of 1,872 cells, and the 45 LVT logic cells left lie
on paths that lose more than their slack in RVT. Slack was therefore not
what held the top back; the cells that the stage could take were. Two kinds
of cell leak less than the smallest that synthesis and repair use:

* The drives below 1 (``NOR2xp33``, ``OAI21xp33``, ``XOR2xp5`` and the like),
  which the flow keeps out of synthesis and repair. ``NOR2xp33`` leaks
  0.45 nW at SS against 1.35 nW for ``NOR2x1``, and the top had 402
  ``NOR2x1`` among its logic.
* The delay cells, which are buffers with slow stages. ``HB4xp67`` leaks
  0.51 nW at SS and ``HB1xp67`` 0.71 nW, against 1.89 nW for ``BUFx2``, the
  smallest buffer.

Attempt 5: small drives and delay cells
---------------------------------------

The top's leakage stage may now take the drives below 1 (``LEAKAGE_DONT_USE``
leaves them out of the cells that it may not take), steps a cell down up to
three sizes (``LEAKAGE_DOWNSIZE_PASSES``), and then gives every buffer that is
not a hold cell, a clock cell or a held port's repeater the first of
HB4xp67, HB3xp67, HB2xp67 and HB1xp67 that keeps its paths' margin and its
nets' slew (``LEAKAGE_DELAY_CELLS``). The replica keeps its stage as it was,
since it met its limit.

Before it went into the flow, the change ran the top's leakage stage alone in
copies of the build of commit 8e248d0, one step at a time, and its figures
are the stage's own:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top's leakage stage
     - Leakage at SS
     - Setup after the stage, func SS
     - Cells changed
   * - commit 8e248d0, margin 30 ps
     - 30,549 nW
     - +29.4 ps
     - 116 flavors, 1,751 sizes
   * - delay cells only, margin 30 ps
     - 29,311 nW
     - +21.8 ps
     - and 910 of 1,862 buffers
   * - delay cells only, margin 20 ps
     - 29,255 nW
     - +13.9 ps
     - and 912 buffers
   * - delay cells only, margin 15 ps
     - 29,222 nW
     - +6.9 ps
     - not recorded
   * - delay cells and small drives, three steps, margin 30 ps
     - 28,087 nW
     - +23.2 ps
     - 2,413, 370 and 143 sizes, and 921 buffers

A lower margin gained 89 nW between 30 and 15 ps, so the margin stays at
30 ps. In the whole run of commit fa6da60 the stage made the same changes as
the last trial, and its ECO round then mended one setup end and two limits
in one round. The top's leakage at SS came to 28,103 nW, 1.4% under the
limit, and A0 got SIGNOFF PASS at both levels, the top with setup at
+19.4 ps and hold at +8.8 ps.

B0's top then failed sign-off on two paths that exist only in B0::

   setup/func/SS -0.23391 ns (at least 0), penable to spare_84_sdfhx1_6/D; 1 of 7318 endpoints miss
   output_setup/func/SS -0.038741 ns (at least 0), paddr[11] to prdata[16]; 1 of 361 endpoints miss

The first is the half-cycle path from the APB strobe to the status bit's
falling-edge flop. Its input buffer (``input371``) and a repeater after it
had taken HB4xp67 and gave 177 and 179 ps at SS, where a ``BUFx2`` gives
about 40. The second is the combinational path from ``paddr`` to
``prdata[16]``, which gains B0's read gate; its input buffer had taken
HB1xp67 and a NAND2 the ``xp33`` drive. A0's slack can't see either path,
since B0 adds their last cells, so the paths that B0's change takes lost the
reserve that the specification keeps for them. Commit 9aeaf7e keeps the
cells on the paths into the three kept APB nets (``push_while_full``,
``status_write_strobe`` and ``status_read_select``) and ``prdata[16]``, and out
of ``pwdata[16]``, at their masters, as the replica keeps the hit registers'
paths: 147 cells. Run alone on the top of the fa6da60 build, the stage then
left 28,134 nW. In the release run the top came to 28,138 nW, 1.2% under the
limit, with sign-off's setup at +23.2 ps and hold at +8.9 ps, and every level
of A0 and B0 got SIGNOFF PASS. B0's two paths then kept +11.4 ps and +19.1 ps,
as the cells of the final stage give them (``runs/release12.rst``).

In the release run's final layout, 394 of the top's 411 input port buffers
and 320 of its 359 output port buffers are delay cells. An output port is then
driven by a delay cell, a third of a ``BUFx2``'s drive (0.67 against 2). The
constraints give each output a 5 fF load and the ports' budgets, which
sign-off met, and the top's timing views carry the new drive; the chip's
wire at an output must stay within that load (``doc/integration.rst``).

What is left
------------

The top meets its limit with 353 nW of room and the replica with 109 nW.
The replica's stage still keeps the flow's cells and one size step; its
small drives and delay cells were not tried. The stage takes a size only
where its area is smaller, so ``INVxp33``, which has the outline of
``INVx1`` and leaks a third as much, was not taken: the release run's top
has 2,276 ``INVx1`` among its logic, which leak 1.61 uW at SS.
