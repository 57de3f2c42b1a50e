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

Change after the freeze
-----------------------

The top's reset scheme changed after the freeze, because a review of the plan
showed that the raw ``rst_core_n`` reached ``keyP_ready`` through the key
port's gate and could change it inside a parser's setup window. Every reset
synchronizer now takes the assertion into its clock as well as the release,
and the key ports are gated by a registered flag of the broadcast. The
replica's RTL did not change, so its layout and views stand. The top was
synthesized and laid out again from the new RTL, with the same outlines.

The synchronizer that brings the replicas' ``init_done`` into ``pclk`` took
the APB reset, so the first ``STATUS`` read after an APB reset alone showed
an initialized core as not initialized. Commit ec9c4b9 clears it with the
core reset instead (``runs/status_init_done.rst``). The replica's RTL did not
change, and the top was synthesized and laid out again.
