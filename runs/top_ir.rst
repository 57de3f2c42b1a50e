Top static IR drop
==================

The sign-off run of layout R11 read a static drop of 3.72% on VDD and 3.94%
on VSS against the top's 2.5%, and ``make check-ir`` summed 4.23% with the
replica's 0.291%. Both peaks were reported at a replica's own node::

   drop/VDD  3.72% (at most 2.5), 26 mV at u_replica2 (431.7, 269.7)
   drop/VSS  3.94% (at most 2.5), 27.6 mV at u_replica5 (262.4, 88.5)

Cause
-----

The analysis gives each replica the 42.2 mW of its own sign-off run and
hands that current to the middle of each of the replica's M5 pin shapes. The
replica's node is tied to those middles, so the current divides between them
by the resistance that each path offers. On the A0 grid every middle lay 2.5
to 2.9 um from the nearest M6 strap, and each M5 to M6 crossing had four V5
cuts. The current file of the analysis, repeated on the A0 layout with each
replica at 42.2 mW (3.92% on VSS, the same as sign-off), shows it::

   M5 (215.460, 87.718) -> M5 (215.460, 90.240)   2.029 mA
   M5 (215.460, 87.718) -> M5 (215.460, 84.840)   1.896 mA
   M5 (318.060, 100.680) -> M5 (318.060, 101.040) 5.325 mA   short strap, 0.36 um from an M6 strap

Following the largest current from a strap's middle to a bump, about 11 mV
fell in the 2.7 um of M5, 4 mV in the V5 cuts, 6 mV in the M6 straps on their
way to the nearest M7 strap, up to 5 mV in M7 and the rest in the mesh. Only
the mesh part depends on the bump pitch, so the bumps stay as they are, and
the sources in the sign-off configuration are unchanged.

The placement stage's own drop estimate read 0.88% on the A0 layout (each
replica at 50 mW), and a sign-off run without the replica's own run at hand
gave the replicas no power and read 0.48%. Neither shows the problem, so the
grid was judged on the sign-off analysis alone.

Fix
---

The grid over the replicas now follows the line of pin middles
(``flow/elgafar_lpm/pdn.tcl``, derived in the specification, section Power):
a 0.6 um M6 pair straddles the line with 27 V5 cuts at each crossing, M7 pairs
stand over the replica's M5 pairs, and an M8 pair straddles each row's line,
which sets the M8 pitch to 12.188 um. Candidates were compared in the same
analysis on the floorplan, VSS only, each replica at 42.2 mW and the top's
own cells left out:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Grid
     - VSS drop
   * - A0 grid
     - 3.92%
   * - M6 belt and M7 over the replica's straps, M8 as before
     - 2.62%
   * - M6 and M8 pitches set to put a pair on both lines, no belt
     - 2.62%
   * - belt, M7 over the replica's straps and M8 pairs on the lines
     - 1.69%

The first build had a 0.7 um belt. A check of the upper layers with the kit
deck's rules, on a clip across one belt, found two markers of M6.W.2 (M6 at
most 0.64 um high), so the belt is 0.6 um wide. The same clip of the final
layout shows only the marker classes that the same clip of the A0 layout shows
as well (V5, V6 and V7 ``AUX.2``, and V8 widths cut by the clip).

The replica's rails beside its two trie columns end at the SRAM halos, fed
from one end only. In a trial, a full-height strap pair stood 0.1 um outside
each column's halo, which also took the place of the short strap that the
grid generator adds beside the back trie. Every replica pin was then full
height, with its middle on the belt. The replica's own drop stayed at 0.291%,
since its worst points are the nodes of the two level 1 SRAMs (2.04 mV), and
no cell read more than 1.41 mV. The change was built after the whole run of
both levels had started, so it is kept on the branch ``replica-halo-rails``
and is not in the flow; the figures below that name the new replica come
from that trial.

Results
-------

The A0 build is the top and replica built from the scripts of layout R11, on
which the repeated analysis read the same 3.92% on VSS as R11's sign-off run,
so its column gives R11's sign-off drop. The middle column keeps the A0
replica under the new grid, and the last one is the replica with the strap
pairs beside its trie columns under the new grid, which is the state of the
scripts. Each top was built from the floorplan on, with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0 build
     - new grid
     - new grid and replica
   * - top drop, VDD / VSS (sign-off)
     - 3.72% / 3.94%
     - 2.00% / 1.79%
     - 1.99% / 1.78%
   * - replica drop, VDD / VSS (sign-off)
     - 0.290% / 0.291%
     - 0.290% / 0.291%
     - 0.290% / 0.291%
   * - sum, as ``make check-ir`` adds it
     - 4.23%
     - 2.29%
     - 2.28%
   * - top power with the replicas (sign-off)
     - not run
     - 342.9 mW
     - 342.8 mW
   * - global route overflow, M6 / M7 use
     - 0, 3.13% / 0.68%
     - 0, 3.13% / 0.68%
     - 0, 3.02% / 0.58%
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS / hold at FF (flow)
     - +35.0 / +12.9 ps
     - +64.8 / +12.0 ps
     - +27.9 / +14.6 ps
   * - replica setup at SS / hold at FF (flow)
     - +47.7 / +9.4 ps
     - +47.7 / +9.4 ps
     - +52.4 / +7.2 ps

.. image:: elgafar_lpm_ir_VSS.png
   :width: 480
   :alt: VSS drop over the die before and after, same colour scale

The picture shows the VSS drop of the A0 layout (upper half, the analysis
repeated with each replica at 42.2 mW) and of the new replica and grid
(lower half, sign-off), on one scale from 0 (dark) to 28 mV (red). Each
replica is drawn at the drop of its own node, and the top's cells at the drop
of their pins.

Not checked
-----------

Of the sign-off command only these groups were run on the new layouts: power
and IR drop at both levels, grid and routing at both levels (all passed), and
the replica's LVS and DRC (passed, the deck on 52 of its 256 windows). The top
of the A0 build took its replica's power from that replica's whole sign-off
run on the same GDS. The top's DRC and LVS, timing and the other groups, the
design's own checks and flat timing were not run, and the full kit deck was
not run. The replica's hold at FF came down from +9.4 ps to +7.2 ps in the
flow, which leaves less room for the few ps that flat timing loses inside a
block. The rows for the top's IR drop and for ``check-ir`` in
``signoff/pending`` no longer fail and must be removed, or the IR check
reports them.
