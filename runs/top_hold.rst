Top hold buffers
================

Layout R11 of the top held 29,250 cells, and 12,895 of them were hold cells
that the repair had added. The ``pclk`` hold uncertainty of 300 ps at FF sets
most of them, and it stays as specified. This record counts the hold cells by
cause, removes the causes that were not real, and compares the rebuilt layout
(R12) with R11.

You can count the hold cells of any top layout with::

   python3 tests/hold_buffers.py --build BUILD --stage 6_final

The script follows each repair cell (``hold*``) forward to the endpoints it
reaches, and back to the clocks that start paths through it. A cell on a path
from one clock into a register of the other counts as a crossing's, a cell
that reaches scan inputs alone counts as a scan hop's, and the others count by
the clock of their endpoints. It fails on a layout with no hold cells or with
one that is not a connected buffer. It was seen to fail on a copy of the R11
DEF in which the outputs of every hold cell ending in 7 were cut::

   CHECK hold_buffers FAIL: hold10007 (HB4xp67_ASAP7_75t_R) is not a connected buffer

Causes
------

**Scan hops in the functional mode.** 6,980 cells sat on hops of chain 5
between ``pclk`` flops. In SDFHx1 the next state is D when SE is 0, and the
Liberty conditions its SI hold arcs on SE, but it also has an unconditional SI
hold arc, which the timer uses whatever the case analysis on ``scan_en``. The
functional constraints now remove hold from the ``pclk`` registers to the SI
pins of the ``pclk`` registers, with the reason beside the line and in the
specification's section "Timing budgets". ``scan_in[5]`` keeps its own hold
check, which the sign-off check of clocked ports asks for. The shift mode
times the same hops with 10 ps.

**Chain order.** The stitch script sorted the flops by height first, because
the last of three stable sorts takes the first key, so chain 5 zigzagged
across the spine (877 hops, 32.5 mm in all, 37 um on average). The sort now
takes half, column and height in that order, in 4 um columns. Chain 5 also
runs through the flops of one clock gate before the next: each FIFO entry and
each APB data word has its own gate, and in the shift mode a hop between two
gated branches saw about 20 ps of skew, which took 507 hold cells in a trial
build that ordered chain 5 by place alone.

**Crossings.** Each mirror register loads its ``clk_core`` word through an
AO32 whose output also carries the register's own feedback. The feedback
needs 300 ps at FF, and the repair put its delay cells on the AO32 output,
which the crossing shares. On R11 this made the mirror the worst setup path
of both modes (record "Top clock tree, routing and GDS")::

   u_mirror.held_location[2] to u_mirror.mirror_location[2], func SS, R11
     _10232_/Y (AO32x1)       167.7
     hold6136 ... hold23706   736.6   (seven hold cells)
     max_delay 1000, slack    242.9   worst endpoint mirror_location[15]: 35.0

The clock tree stage now finds every net that paths from both clocks pass on
their way to a ``pclk`` register's D pin (88 nets on R12, the mirror's and the
synchronizers' inputs), takes placement's hold cells off them (173) and marks
them dont_touch, so that every later repair puts its cells on the ``pclk``
legs. On R12 the same crossing arrives at 166.8 ps, and the feedback leg
carries seven HB4xp67 cells.

**Cell choice.** Hold repair after the tree uses only the cells listed in
``HOLD_BUFFER_CELLS``, now HB4xp67 (about 37 ps at FF), where R11 used a mix
of BUF and HB cells from 15 to 37 ps.

Results
-------

R12 was built from commit 702ac44 with these changes, from global placement
on a copy of that commit's build (whose top is R11), with the replica and its
views unchanged, on 4 threads.
A first build of R12 cut the hold check of ``scan_in[5]`` too. Its sign-off
read setup +53.2 ps and hold +12.5 ps, but the check of constrained ports
failed::

   fail port_hold: 1 ports are timed against a clock for setup, with hold cut
   (give an asynchronous one a set_max_delay): scan_in[5]

The exception now starts from the ``pclk`` registers' clock pins, and the
figures below are from the build that followed. The cell choice was checked
on the same placement with ``HOLD_BUFFER_CELLS`` set to all four HB cells,
which gave 5,301 hold cells (1,867 of them HB1xp67) against 4,186.

.. list-table:: R11 against R12, figures of the flow unless marked
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - cells of the top, cell area
     - 29,250, 3,338.7 um2
     - 17,308, 2,385.8 um2
   * - hold cells
     - 12,895
     - 4,186
   * - on scan hops, chain 5 and chain 4
     - 6,980 and 136
     - 13 and 116
   * - on ``pclk`` paths (registers, APB outputs, clock gates)
     - 3,523
     - 3,130
   * - on crossings
     - 352
     - 0
   * - on ``clk_core`` paths (replica key pins, result ports, registers)
     - 1,904
     - 927
   * - chain 5 hops, mean and longest
     - 37.1 and 160.5 um
     - 3.6 and 158.2 um
   * - worst mirror crossing, func SS
     - 946.8 ps, 35.0 ps to spare
     - 204.7 ps, 762.5 ps to spare
   * - setup func SS, hold FF
     - +35.0 ps, +12.9 ps
     - +23.2 ps, +15.3 ps
   * - setup and hold, sign-off (slack), both modes, SS, TT and FF
     - +32.4 ps, +11.7 ps
     - +3.2 ps, +14.7 ps
   * - flat timing, setup and hold
     - +35.1 ps, +9.4 ps
     - +31.6 ps, +9.4 ps
   * - replica pin spread, SS
     - 8.6 ps
     - 5.7 ps
   * - insertion and skew, flat timing
     - 559.9 ps, 63.0 ps
     - 547.9 ps, 55.9 ps
   * - spare share of cell area
     - 1.87%
     - 2.49%, every cell within reach
   * - first global route, wire length
     - 465,854 um
     - 305,456 um
   * - detailed route violations
     - 0
     - 0

The remaining ``pclk`` cells are real, and all of them serve the 300 ps at
FF. Each mirror register carries about seven HB4xp67 on its feedback and each
``previous_*`` register about eight, each FIFO data bit about eight on the
staging net that its four entries share (1,093 cells), and the ``prdata``
paths to the ports take 272.

Setup of R12 is thinner than R11's, but not on a path that this change
touched. R12's global route read -191.0 ps on
``u_broadcast.column_row[32]`` (an error return from replica 4 across the
spine), and the ECO stage used its three rounds and ended with six ends
under its 30 ps margin. Sign-off's worst setup path is a scan hop between
replicas in the functional mode::

   setup/func/SS 0.0032 ns (at least 0), u_replica3/scan_out[1] to u_replica2/scan_in[1]

The flow reads +33.9 ps on the same path. The first build of R12, which
differed only in the ``scan_in[5]`` hold check, read +27.0 ps on global
routes, needed no ECO round and read +53.2 ps in sign-off, so these paths move
from build to build by tens of picoseconds.

Open and unchecked
------------------

- Only the sign-off groups slack, sdc, constrained, exceptions, electrical
  and equiv were run on R12, and ``make check-scan-top`` and
  ``make check-flat-timing``. DRC, LVS, IR drop and the rest were not run.
- The SI exception is true only while ``scan_en`` is 0 in every functional
  run. The testbench does not check that yet. The sign-off check of
  exceptions lists the line as a false path inside one clock that needs the
  project's proof.
- Placement's hold repair and the ECO stage's still choose from all HB cells
  (644 and 96 cells on R12) and do not read ``HOLD_BUFFER_CELLS``.
- The route stage added 918 hold cells after the clock tree stage had
  repaired hold, 553 of them on ``clk_core`` ports and replica pins.
