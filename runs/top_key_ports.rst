Top placement and the key port reset
====================================

The first placement of the top at 1.0 GHz missed the functional setup target
on the paths that close the key ports at a core reset. Each port's
``keyP_ready``, ``resultP_valid`` and the replica's ``key_valid`` were gated
by ``rst_core_n`` AND a flag formed in the spine from the reset synchronizer
and the three broadcast stages.

.. code-block:: text

   3_place func SS (placement estimate)   worst -87.8 ps, TNS -780.5 ps
   result3_valid, key0_ready, result7_valid, result0_valid, key4_ready  -79 to -88 ps
   same placement on global routes        worst +4.2 ps

The flag reached 24 port gates at the die edges over wires of up to 650 um.
Two changes followed. Each key port got a reset synchronizer of its own
(``g_key_reset[p]``), asserted by the raw reset and placed by script beside
its replica's port gates, and the broadcast flag became a register beside the
replica (commit a22a5a4). The flow-only ``scan_en`` timing, which had put a
1 GHz setup path from ``scan_en`` to every scan flop into the same reports,
was replaced by hold repair with the shift-mode constraints loaded (commit
2ac1bb3).

The raw reset still crosses the die to the farthest key port. With the bound
from ``rst_core_n`` to the key ports at 1.0 ns, of which the port's output
delay takes 500 ps, the placement read -51.6 ps on ``rst_core_n`` to
``key3_ready``. The interface now gives the key ports 1.5 ns to close after
the reset falls, which the specification states, and the bound is 1.5 ns.

A last path showed on global routes in shift mode: the error mirror compared
``clk_core`` words with ``pclk`` flops, so the crossing ran through a
comparator that ``pclk`` hold repair had padded (-19.6 ps against its 1 ns
bound). The comparison now uses ``pclk`` flops alone (commit 5c06937).

.. list-table::
   :header-rows: 1

   * - Placement
     - func setup, placement estimate
     - func setup, global routes
     - shift setup, global routes
     - func hold
   * - first RTL, spine flag
     - -87.8 ps
     - +4.2 ps
     - not recorded
     - not recorded
   * - port synchronizers, 1.0 ns bound
     - -51.6 ps
     - +32.2 ps
     - +32.2 ps
     - +10.7 ps
   * - 1.5 ns bound
     - +72.9 ps
     - -38.0 ps
     - -19.6 ps
     - +10.7 ps
   * - mirror compared in pclk (commit 5c06937)
     - +75.4 ps
     - +34.1 ps
     - +311.9 ps
     - +10.9 ps

The -38.0 ps on global routes in the third row was the mirror path of the
same run timed in the functional mode. The figures on global routes have also
moved between runs of the same placement (+53.6 and +32.2 ps), and the cause
is not known. Hold was checked at SS only, before the clock tree. In the run with the 1.0 ns bound,
the path through a synchronizer's asynchronous clear arc, which the timer
skips by default, read 945 ps from ``rst_core_n`` to ``key3_ready``. That is
inside the 1,000 ps that the 1.5 ns bound leaves the top, but it was not timed
again after the last placement.
