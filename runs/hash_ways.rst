Hash ways from the placed cell count
====================================

The number of hash ways is the replica's size parameter, accepted from 3 to 5.
It is set at the first placement to bring the placed cell count nearest the
planned 24,000 cells a replica, because hold repair, spares and the tree add
cells that synthesis does not show.

The replica was synthesized and placed at each count with the same RTL
(commit 6ecfa6e with ``HASH_WAYS`` changed in a copy of the package) and the
same flow, at 1.0 GHz at SS. The outline was scaled with the ways (140, 148
and 159 um) to stay near 54% utilization. Cells exclude taps, end caps and
macros.

.. list-table::
   :header-rows: 1

   * - Ways
     - Cells at synthesis
     - Cells at placement
     - Cell area at placement
     - Utilization
     - Setup slack at SS, placed
   * - 3
     - 9,110
     - 9,998
     - 1,614 um2
     - 51.6%
     - not recorded
   * - 4
     - 10,509
     - 11,633
     - 1,879 um2
     - 54.0%
     - +58.6 ps
   * - 5
     - 11,803
     - 13,324
     - 2,140 um2
     - 53.6%
     - +28.2 ps

Each way adds about 1,650 placed cells. Five ways come nearest the plan, so
``HASH_WAYS`` is 5 from commit 352df91 on. The placed count is still about 55%
of the planned size, so the specification's planned size is corrected to the
measured count (see the specification's sections "Sizes and margins" and
"Estimates"). No logic was added to reach a size.

The 3-way and 5-way placements were made outside the committed flow, in a copy
of the checkout, and were not kept. The setup slack of those runs comes from
the placement stage's own report before the clock tree, with ideal clocks.
