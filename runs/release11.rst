Release 1.1
===========

Release 1.1 is the RTL and bench of release 1.0 on a new layout of both
levels. The release run built both steppings of both levels from a fresh
clone of commit c81731e with an empty ``build/``, put each of the four
through a whole run of the sign-off command, and ran the design's own checks on
both steppings, the XOR of the base layers and the hand-off views of A0 and
B0. It was one call of ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``,
which took 94 minutes and exited 2 because the spare check failed on both
steppings, as its open rows in ``signoff/pending`` say it would::

   SIGNOFF PASS lpm_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK b0_gates PASS
   SIGNOFF PASS lpm_replica_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECK scan_shift PASS on A0
   CHECK reset_x PASS on A0
   CHECK flat_timing PASS on A0
   CHECK vt_share PASS on A0
   CHECK utilization_channels PASS on A0
   CHECK spare_cells FAIL on A0: 5 lpm_replica spare flops hang on clock leaves that drive no functional register; 51 elgafar_lpm spare flops hang on clock leaves that drive no functional register
   CHECK ir_sum PASS on A0
   CHECK scan_shift PASS on B0
   CHECK reset_x PASS on B0
   CHECK flat_timing PASS on B0
   CHECK vt_share PASS on B0
   CHECK utilization_channels PASS on B0
   CHECK spare_cells FAIL on B0: 5 lpm_replica spare flops hang on clock leaves that drive no functional register; 51 elgafar_lpm spare flops hang on clock leaves that drive no functional register
   CHECK ir_sum PASS on B0
   CHECK xor_base_layers PASS

Both hand-off folders were built. The runs wrote their figures into
``runs/signoff.csv``, whose release 1.0 rows they replaced, and the excerpts
of the four reports are ``release11_signoff_*.txt``.

What changed from 1.0
---------------------

* Spare flops hang on the clock leaves of functional registers. They are
  taken off the clock while the tree builder runs and hung afterwards on the
  leaf whose nearest register lies closest, a few to a leaf, and an
  overloaded leaf gets the strongest tree buffer. A flop with no register of
  its clock within 70 um keeps its own leaf, because a longer wire from a
  shared leaf broke the clock slew limit. Five rules were tried
  (``runs/spare_leaves.rst``), and ``make check-spares`` now fails on a
  spare flop whose clock net drives no functional register.
* The layout stages price wires and cuts as sign-off extracts them
  (``flow/parasitics.tcl``, ``runs/parasitics.rst``), and the replica keeps
  its port buffers through repair, which setup repair had removed from one
  bubble input with the new prices.
* The replica's rails beside the trie columns' halos are fed from both ends
  by a strap pair outside each halo, taken from the trial of release 1.0's
  side branch, which is removed. Its drop stayed at 0.291% and its DRC and
  LVS are clean, so nothing argued against it.
* Every hand-off SPEF and Liberty view comes from sign-off's extraction at its
  own corner, for both levels and both steppings.
* The design's own checks run on B0 too, inside ``make signoff``. B0's scan
  shift also checks that each chain keeps A0's flops, length and polarity,
  and flat timing reads sign-off's extraction at both steppings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source
   * - replica setup, hold at sign-off
     - +53.2 ps, +8.5 ps
     - +82.9 ps, +11.2 ps
     - sign-off
   * - top setup, hold at sign-off
     - +45.2 ps, +10.8 ps
     - +25.6 ps, +10.4 ps
     - sign-off
   * - flat setup, hold, A0 and B0
     - A0 +45.4, +9.4 ps; B0 not run
     - A0 +40.7, +10.4 ps; B0 +40.6, +10.4 ps
     - ``make check-flat-timing``
   * - insertion, skew
     - 572.0 ps, 67.6 ps (A0)
     - 553.6 ps, 65.9 ps (A0), 553.6 ps, 65.8 ps (B0)
     - ``make check-flat-timing``
   * - replica clock pin spread at SS
     - 7.1 ps
     - 10.9 ps
     - the top's ECO stage's clock report
   * - clock slew at TT, replica and top
     - 46.6 ps, 25.2 ps
     - 48.6 ps, 34.4 ps
     - sign-off clocks
   * - spare flops on a leaf of their own
     - replica 19, top 96
     - replica 5, top 51
     - ``make check-spares``
   * - spare share of cell area
     - 2.26%, 4.43%
     - 2.28%, 4.45%
     - ``make check-spares``
   * - IR drop, replica and top
     - 0.291%, 2.002%
     - 0.291%, 1.991%
     - sign-off ir
   * - placed cells, replica and top
     - 13,962, 17,179
     - 13,781, 17,245
     - sign-off
   * - top power on the workload
     - 343.08 mW
     - 342.49 mW
     - sign-off power
   * - hand-off SPEF and abstracts
     - top TT copied from SS; B0 top and both replicas from the layout tool
     - sign-off's extraction at each corner, both levels and steppings
     - ``make handoff``
   * - B0's own checks
     - not run
     - all pass but the spare leaves
     - ``make checks CHECK_STEPPING=B0``

The top's setup slack fell because its worst ends are now the replicas' key
inputs, whose paths carry the hold cells that the new replica views ask for
(``runs/parasitics.rst``). It stays positive at both steppings.

B0
--

The top's ECO script had two free ``pclk`` spare flops whose scan hop kept
45 ps of hold slack, ``spare_83_sdfhx1_6`` (108.1 ps) and
``spare_84_sdfhx1_6`` (64.7 ps), and took ``spare_84_sdfhx1_6``, the one
nearer the drivers of the status bit's next state, with
``spare_5_sdfhx1_6`` as its copy. Both B0 levels passed ``frozen``, ``equiv`` and the
goals of 0 cells added, removed, moved and resized, with 15 spare cells taken
in the replica and 11 at the top. The XOR found no difference on the 16
layers below M1: 9.0 million polygons of the replica in 20.2 s, 100.5 million
of the merged top in 92.5 s.

B0's own checks gave its chains A0's flops, lengths and polarity (the top's
chain 4 with 2,067 flops, inverted, and chain 5 with 880, as sent), no
unknown control output after reset on the B0 RTL, and the flat figures in
the table. After B0's change the spare pool still takes 2.21% of the
replica's cell area and 4.39% of the top's. Reach is not judged on it: 93
replica cells then lack a spare NOR2 within 25 um, and at the top 522 lack
a NOR2, 1,002 an AO22 and 654 a scan flop.

Hand-off
--------

The abstracts of both steppings were written on sign-off's parasitics. Their
clock figures, at a 20 ps input slew, agree within 0.2 ps but for ``pclk``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - ``clk_core`` minimum period
     - 962.0 ps
     - 527.4 ps
     - 962.1 ps
     - 527.6 ps
   * - ``clk_core`` clock tree path
     - 415.8 to 521.8 ps
     - 298.1 to 364.9 ps
     - 415.9 to 521.8 ps
     - 298.1 to 365.0 ps
   * - ``pclk`` clock tree path
     - 109.1 to 243.8 ps
     - 69.8 to 147.7 ps
     - 109.2 to 243.8 ps
     - 69.8 to 147.8 ps
   * - ``pclk`` minimum period
     - 3,107.2 ps
     - 1,607.5 ps
     - 4,084.2 ps
     - 2,226.5 ps

B0's ``pclk`` minimum period is set by a half-cycle path from the APB reset
synchronizer through its hold cells and the status bit's next-state gates
into the falling-edge flop, which the 10 ns period meets with wide margin.
Its falling-edge sink has a clock tree path of its own, 164.0 to 179.0 ps at
SS. In release 1.0 the B0 top's clock tree paths read about 15 ps shorter
than A0's, because they came from the layout tool's extraction.

Release bars
------------

``signoff run --release`` then ran at every level on the databases of the
release run, in the same clone, one run at a time with its own ``--out``.
Each compared its figures with the rows that the release run had just
written, and each passed (excerpts ``release11_bars_*.txt``)::

   SIGNOFF PASS lpm_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elgafar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_replica_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elgafar_lpm_b0: 31 passed; not applicable: antenna, rebuilt, faults

They took 6, 34, 7 and 38 minutes. The open spare-leaf rows are the design's
own and name no sign-off check, so the command judged none of them.

CI
--

``.ci/run`` passed in 17 minutes in a fresh clone of commit c81731e, with an
empty environment (``env -i`` with ``PATH`` and an empty ``HOME``).
