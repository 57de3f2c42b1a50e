Lookups in flight at a core reset
=================================

The specification's Reset and initialization section says that a core reset
drops every lookup in flight, and that a core reset leaves the error
counters as they are. No test looked at the counters across a core reset
while the walks read rows with errors, so a trie level that kept reading
after the reset could not be seen. ``make check-reset-walk`` runs
``tests/reset_walk_tb.sv`` on the top RTL in the four-state simulator:

* both resets, initialization, then an APB reset alone, so that the counters
  start at 0 whatever power-up left in them;
* a front walk written as root, level 1 row 0, level 2 row 5 and level 3
  row 9, with one data bit flipped in rows 5 and 9, so that each lookup
  counts two corrected errors;
* the same key on every pipeline, every cycle, for 200 cycles, then
  ``rst_core_n`` low for 400 cycles with the keys still offered for the
  first 200;
* the counters read twice while the reset is held, then again once the
  replicas have initialized. All three must agree, with no uncorrected error
  and no result after the counters have settled.

Runs on commit c48bd47
----------------------

================================================  ======================================================
Run                                               Result
================================================  ======================================================
``make check-reset-walk``                         PASS on A0: 3,136 corrected errors during the reset and
                                                  after initialization, 0 uncorrected, 1,520 results
``make check-reset-walk CHECK_STEPPING=B0``       PASS on B0, the same figures
``make check-reset-x`` (A0 and B0)                PASS on both
``make check-reset-walk-bad``                     fails as it must: ``CHECK reset_walk FAIL on A0: 16
                                                  corrected errors counted after the core reset ended``
``make check-reset-x-bad``                        fails as it must: 36 unknown control outputs (``irq``)
``make check-reset-x`` with the same fault        fails: 289 unknown control outputs, ``STATUS`` reads
                                                  0x0000_0X09 after the lookups
================================================  ======================================================

The bad input of ``check-reset-walk-bad`` deletes ``used_q <= 1'b0;`` from
the reset branch of ``lpm_replica_trie_level``. The used flag then keeps the
value of the last lookup through the reset. By the RTL, level 1's flag lets
level 2 read row 5 at the first edge after the release, and level 2's flag
lets level 3 read row 9, both before initialization writes those rows, which
gives the 16 errors counted: two in each of the eight replicas. The figure
of 16 was measured; the split into two reads was reasoned from the RTL and
not traced in a waveform. ``check-reset-x`` fails on the same fault because
the flag is unknown until the first edge after the release, and the unknown
reaches the counters and ``STATUS[8]``. Before commit c48bd47,
``check-reset-x`` ran only in ``make checks``, not in CI, so the fault passed
CI. CI now runs both checks, which take under a second each.

Limits of the test
------------------

Only the front trie's levels carry the walk; the back trie's levels are the
same module and are not exercised by this bench. Level 3's used flag steers
only the final index into the next-hop read, which the pipeline's valid bit
gates, and that bit is reset, so a fault in level 3's instance alone would
show at no output. This was found by reading the RTL, not by a run.
