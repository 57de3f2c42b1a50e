Release 1.0
===========

The release run built both steppings of both levels from a fresh clone of
commit b21817f with an empty ``build/``, put each of the four through
a whole run of the sign-off command, and ran the design's own checks, the XOR
of the base layers and the hand-off views of A0 and B0. Every step passed.

It took two calls of ``make THREADS=6 signoff``. The first, with
``SIGNOFF_FLAGS="--record --release"``, built A0 and B0 of both levels to GDS
in 11 minutes and then stopped at each sign-off run, because the command
refuses ``--record`` in a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call was stopped during the hand-off views. The second, with
``SIGNOFF_FLAGS=--record``, found every database up to date, ran the four
sign-off runs, the checks, the XOR and both hand-off folders, and exited 0
after 103 minutes::

   SIGNOFF PASS lpm_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK b0_gates PASS               replica 15 spare cells, top 11 (limit 30)
   SIGNOFF PASS lpm_replica_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECK scan_shift PASS             (both levels, every chain)
   CHECK reset_x PASS
   CHECK flat_timing PASS            insertion 572.0 ps (limit 600), skew 67.6 ps (limit 100)
   CHECK vt_share PASS               SLVT 0.9% of the replica, 0% of the top
   CHECK utilization_channels PASS
   CHECK spare_cells PASS            replica 2.26%, top 4.43%
   CHECK ir_sum PASS                 0.291% + 2.002% = 2.294% (limit 3.0%)
   CHECK xor_base_layers PASS        16 layers, 0 differences, replica and merged top

The runs wrote their figures into ``runs/signoff.csv``, the B0 rows for the
first time. The excerpts of the four reports are ``signoff_lpm_replica.txt``,
``signoff_elgafar_lpm.txt``, ``signoff_lpm_replica_b0.txt`` and
``signoff_elgafar_lpm_b0.txt``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Replica A0
     - Replica B0
     - Top A0
     - Top B0
   * - setup slack at SS, both modes
     - +53.2 ps
     - +53.2 ps
     - +45.2 ps
     - +45.2 ps
   * - hold slack at SS and FF
     - +8.5 ps
     - +8.5 ps
     - +10.8 ps
     - +10.8 ps
   * - static IR drop, worse rail
     - 0.291%
     - 0.291%
     - 2.002%
     - 2.003%
   * - placed cells
     - 13,962
     - 13,962
     - 17,179
     - 17,179
   * - power on the workload
     - 42.22 mW
     - 42.22 mW
     - 343.08 mW
     - 343.11 mW
   * - bench lines and branches covered
     - 100%
     - 100%
     - 100%
     - 100%
   * - mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The A0 figures equal those of the clean run of commit e6329b5 (record "Whole
sign-off from a clean checkout"), whose A0 flow this commit keeps: the merge
of the two levels' repeated flow code changed no DEF, netlist, SPEF or GDS
record, and the A0 rows of ``runs/signoff.csv`` were rewritten with the same
values.

B0
--

The top's ECO script took ``spare_84_sdfhx1_6`` as the falling-edge flop,
the only free ``pclk`` spare flop whose scan hop had the 45 ps of hold slack
that it asks for (79.9 ps; the others had 23.9 to 43.1 ps). Its longest join
was 59.3 um. Both B0 levels passed ``frozen`` (base layers, placement, pins
and outline kept from A0), ``equiv`` against the synthesized B0 RTL, and the
goals of 0 cells added, removed, moved and resized.

The XOR compared the 16 layers below M1 of the kit's layer map (well, fin,
P_SUB, gate, dummy, gate cut, active, selects, LIG, LISD, V0, SDT, SLVT, LVT
and the cell boundary) and found no difference: 9.0 million polygons of the
replica in 20.3 s, and 100.5 million of the merged top in 80.4 s.

Hand-off
--------

``build/handoff/A0`` and ``build/handoff/B0`` each hold the merged GDS, the
LEF, Liberty abstracts at SS, TT and FF, the netlists, SPEF and the SDC of
both modes, with a README of sources and checksums. Their clock figures, from
the abstracts at a 20 ps input slew:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - ``clk_core`` minimum period
     - 955.5 ps
     - 523.8 ps
     - 960.6 ps
     - 514.9 ps
   * - ``clk_core`` clock tree path
     - 433.4 to 539.3 ps
     - 308.2 to 367.9 ps
     - 417.9 to 522.9 ps
     - 296.6 to 354.9 ps
   * - ``pclk`` clock tree path
     - 91.5 to 229.5 ps
     - 58.6 to 140.4 ps
     - 87.9 to 226.0 ps
     - 57.1 to 137.9 ps

The B0 abstracts and SPEF files of the top come from the layout tool's own
extraction, because B0 skips the ECO stage that puts the sign-off command's
SPEF in place for A0. That extraction is the likely cause of the B0 clock
tree paths being about 15 ps shorter, since the change moves only one
``pclk`` sink, but it was not traced further. The B0 sign-off runs extract
the layout themselves and read none of these files.

Not in this run
---------------

* The design's own checks (scan shift, four-state reset, flat timing, SLVT
  share, utilization, spares and the summed drop) ran on the A0 layouts only.
  B0 had its spare count, its sign-off runs and the XOR.

Release bars
------------

``signoff run --release`` then ran at every level on the databases of the
release run, in the same clone, one run at a time with its own ``--out``.
Each compared its figures with the rows that the release run had just
written, and each passed (excerpts ``release_*.txt``)::

   SIGNOFF PASS lpm_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elgafar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_replica_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elgafar_lpm_b0: 31 passed; not applicable: antenna, rebuilt, faults

They took 5, 36, 7 and 45 minutes. ``signoff/pending`` was empty.

CI
--

``.ci/run`` passed in 19 minutes in a fresh clone of commit b21817f, with an
empty environment (``env -i`` with ``PATH`` and an empty ``HOME``), once it
had been given default flow and kit folders (commit 589ac43). Without them it
stopped at the replica's placement: make found no flow scripts.
