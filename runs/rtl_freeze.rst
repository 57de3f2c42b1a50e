RTL freeze
==========

The RTL is frozen as it stands at commit 5c06937. Both levels have since been
taken to GDS without an RTL change, the bench passes with coverage of 100% of
lines and over 99% of branches, and the mutation check passes at both levels.
From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - hash ways
     - 5
     - ``runs/hash_ways.rst``
   * - replica outline
     - 159.000 x 159.000 um (25,281 um2), core 156.816 x 156.600 um
     - replica sign-off run 3, 53.9% utilization
   * - die
     - 686.016 x 358.290 um (245,793 um2, 0.246 mm2)
     - top R10 final layout
   * - channels between replicas
     - 10.02 um
     - top placement
   * - spine
     - 24.06 um
     - top placement
