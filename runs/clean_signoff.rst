Whole sign-off from a clean checkout
====================================

``make THREADS=6 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit e6329b5 with an empty ``build/``. It synthesized and laid out both
levels to GDS, ECO stages included, put the replica and then the top through
a whole run of the sign-off command each, and ran ``make checks`` on the final
layouts. It took 71 minutes and exited 0. The top's layout of this run
is R13.

Verdicts::

   SIGNOFF PASS lpm_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK scan_shift PASS             (both levels, every chain)
   CHECK reset_x PASS
   CHECK flat_timing PASS            insertion 572.0 ps (limit 600), skew 67.6 ps (limit 100)
   CHECK vt_share PASS               SLVT 0.9% of the replica, 0% of the top
   CHECK utilization_channels PASS   replica 53.8%, channels 9.91 um
   CHECK spare_cells PASS            replica 2.26%, top 4.43%, every cell within 25 um
   CHECK ir_sum PASS                 0.291% + 2.002% = 2.294% (limit 3.0%)

The run wrote its figures into ``runs/signoff.csv`` (``--record``), and the
excerpts of both reports are ``signoff_lpm_replica.txt`` and
``signoff_elgafar_lpm.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Replica
     - Top, R11 (e0ffb86)
     - Top, R13
   * - setup slack at SS, both modes
     - +53.2 ps
     - +32.4 ps
     - +45.2 ps
   * - hold slack at SS and FF
     - +8.5 ps
     - +11.7 ps
     - +10.8 ps
   * - static IR drop, worse rail
     - 0.291%
     - 3.94%
     - 2.00%
   * - placed cells (hold cells)
     - 13,962
     - 29,250 (12,895)
     - 17,179 (3,938)
   * - cell area
     - 2,199 um2
     - 3,339 um2
     - 2,410 um2
   * - spare cells, share of cell area
     - 2.26%
     - 1.83%
     - 4.43%
   * - power on the workload
     - 42.2 mW
     - 343.0 mW
     - 343.1 mW

The top's ECO stage took the sign-off command's extraction and found nothing
to repair, so R13 is the routed layout as the route stage left it. The flat
timing across both levels read setup +45.4 ps and hold +9.4 ps, the clock
arrival at the replicas' flops 504.4 to 550.7 ps and at the top's flops 519.5
to 572.0 ps. The eight replica clock pins lie within 7.1 ps of each other at
SS and 5.8 ps at FF.

The 3,938 hold cells of R13, counted by ``tests/hold_buffers.py``: 3,116
give ``pclk`` paths the 300 ps of hold that the ``pclk`` uncertainty asks for
at FF (the mirror's and the APB registers' feedback, the FIFO words and
``prdata``), 786 serve ``clk_core`` paths (key inputs, result ports and
registers), 36 sit on scan hops and none on a crossing. 3,612 of them are
HB4xp67.

Not in this run
---------------

* B0 was not built or put through the sign-off command in this run. The B0
  stages ran afterwards on the same A0 databases (record "B0 ECO on the
  routed A0").
* The strap pairs beside the replica's SRAM halos (record "Top static IR
  drop") are not in the flow of this commit.
* The release bars were run afterwards with ``signoff run --release`` on the
  databases of this run, from a checkout at commit bdfcfe2 whose A0
  configurations, constraints, RTL, bench and pending list equal those of
  e6329b5. Both passed (excerpts ``release_lpm_replica.txt`` and
  ``release_elgafar_lpm.txt``)::

     SIGNOFF PASS lpm_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS elgafar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The top's release run also passed the record check against the figures
  that this run wrote into ``runs/signoff.csv``.
* CI passed on commit 6a6342c in 24 minutes. The later commits change the
  B0 patches, the B0 ECO limits and documents, which CI does not run.
