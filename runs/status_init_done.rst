STATUS.init_done across an APB reset
====================================

A ``STATUS`` read held in its access phase through ``presetn`` alone
completed with 0x0000_0008 (``init_done`` 0, ``fifo_empty`` 1) on a core
that was never reset and had long initialized. Reads from the next edge on
gave 0x0000_0009. The testbench's ``read_status_across_apb_reset``, called
from ``test_apb_access``, failed so on the RTL of commit c572d78::

   BENCH FAIL apb_reset:apb_access:rearm_reset cycle 18620 (18620300): STATUS read held through presetn: pready 1, pslverr 0, prdata 00000008, expected 00000009

Cause and repair
----------------

``lpm_top_apb`` brings the replicas' ``init_done`` into ``pclk`` through a
two-flop synchronizer, and the synchronized APB reset cleared it. ``pready``
rises one ``pclk`` edge after that reset ends, but the synchronizer needs two
edges to pass ``init_done`` again, so the first access with ``pready`` high
read its cleared output. Nothing of the core is reset by ``presetn``. Commit
ec9c4b9 clears the synchronizer with the core reset synchronized into
``pclk``, the signal behind ``STATUS.core_reset``, so the APB reset leaves
it. The other ``pclk`` registers and outputs that show core state were
checked for the same fault: ``STATUS.core_reset`` comes from the core reset's
own synchronizer, and the FIFO flags follow the FIFO, which either reset
clears as the interface says.

With the repair the same run passes, and the read completes 5 ``pclk`` edges
after ``presetn`` rises. All twelve runs of ``make bench`` pass, and on the
B0 copy (``make bench-b0`` with that run and the replica's ``walk`` and
``pending`` runs) the read passes as well.

First layout of the new RTL
---------------------------

The replica's RTL did not change, and its final DEF, netlist and views came
out the same as release 1.2's, byte for byte. The top was synthesized and
laid out again. Its standard cells then leaked 29,747.1 nW at SS, over the
limit of 28,491 nW::

   CHECK leakage FAIL on A0: elgafar_lpm leaks 29747.1 nW at SS, above the limit of 28491.0 nW

Against the release 1.2 layout (28,138.3 nW, rebuilt from commit c572d78 for
the comparison), 87 more ``BUFx3_ASAP7_75t_L`` made up 1,682 nW of the
1,609 nW rise. The top's ECO round had put them in: sign-off's extraction
of the layout left 16 result ports 3.2 to 10 ps short of the round's 10 ps
setup margin, and the repair put a buffer ahead of each of 86 result ports,
in LVT::

   eco: round 1 starts with 16 setup ends, 0 hold ends and 0 limits missing, 0 cells out of reach of a spare group, spares 5.01% of cell area
   [INFO RSZ-0040] Inserted 175 buffers.

Each of those ports is driven by a port buffer that the leakage stage had
turned into ``HB4xp67_ASAP7_75t_R`` and a hold cell of the same master, 117.8
and 161.1 ps at SS. The stage picks the slowest delay cell that keeps its
30 ps margin by the flow's own parasitics, and sign-off's extraction left the
worst of these ports 3.2 ps. In release 1.2 the stage had given the same port
buffer ``HB3xp67_ASAP7_75t_R``, and only 2 ends fell short in the ECO.

Fix
---

Commit 6d0eea4 makes the top's ECO round repair setup with the LVT cells
barred first, then once more with them for what is left, and lets the repair
size the delay cells that the leakage stage placed. Run by hand on the same
layout and parasitics, the first repair alone took 177 RVT buffers and left
5 ends between 6.9 and 10 ps; the leakage rose from 27,708.5 to 28,100.5 nW.
In the flow the second repair then downsized 4 cells, one round closed every
end, and the top leaks 28,140.8 nW at SS, 2.5 nW more than release 1.2's
layout and 350 nW under the limit.

Allowing the delay cells alone, with LVT free, was tried first on the same
layout: the repair sized none of them and again put in 176 buffers, so that
change was not kept on its own.

Electrical failure of the first whole run
-----------------------------------------

The whole run of commit 6d0eea4 (``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` from a fresh clone) passed the replica and failed the
top on one check, 28 passed::

   SIGNOFF FAIL elgafar_lpm (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   slew/func/SS fail: 30 pins over; worst spare_27_sdfhx1_6/SE 0.3951 ns (at most 0.32), u_errors.corrected_flags_q[13]$_DFF_P_/SE 0.3903 ns (at most 0.32)

The same 30 pins failed in the ``shift`` mode at SS. The worst eight hang on
``load_slew2729``, a ``BUFx2_ASAP7_75t_R`` at the west edge that drives the SE
pins of eight spare flops spread over 230 um of the edge strip, a net of
40.3 fF of wire. The clock tree stage had sized that buffer down from
``BUFx6f``. Case analysis holds ``scan_en`` and ``test_mode`` in both modes,
so the layout tool carries no slew along their trees (it gave 0 ps at that
buffer's output), and the ECO rounds had counted no miss there. Only the
route stage repairs these trees, once, with the constants lifted, on global
routes and with 15% of the limit in hand, and sign-off's extraction of this
layout read far more.

Commit 445fc1b lifts the two constants in the top's ECO rounds while they
count the limits and while ``repair_design`` runs, on sign-off's extraction.
On the same layout, round 1 then counted the same 30 misses, resized 3 cells
and added 2 buffers, round 2 counted none, and the leakage rose to
28,177.6 nW. The other checks of that top passed, among them slack (setup
+31.5 ps, hold +10.9 ps) and mutants (30 of 30, 20 of 20 in control). The
run was stopped during B0's sign-off, since B0 is built on that A0.

B0 failure of the second whole run
----------------------------------

The whole run of commit 445fc1b passed the replica and the top of A0 and B0's
replica, and failed B0's top on one path, by 41.1 ps at SS::

   SIGNOFF FAIL elgafar_lpm_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
   setup/func/SS fail: -0.041064 ns (at least 0), paddr[9] to spare_84_sdfhx1_6/D; 1 of 7317 endpoints miss, by 0.04106 ns in all

The path runs from ``paddr[9]`` through the APB decode and the write strobe
(an ``AND3x1``) into the clear NAND2, the next-state AO22 and the status
bit's falling-edge flop, half a cycle. The B0 script had taken the clear
gate among three points, the next-state gate and the nearest pins of the
strobe and of ``pwdata[16]``, which put it 84 um west of the strobe's driver,
and the strobe took 140 ps into a 252 ps slew. The strobe leaves the decode
about 0.35 ns after ``pwdata[16]`` reaches the gate, so commit 1a0529d takes
the gate by the next-state gate and the strobe's driver alone. On the same
A0, the B0 layout's own timing then gave that flop +71.6 ps at SS (-47.8 ps
before) and the ``pwdata[16]`` path +321.9 ps, with 11 spare cells and the
longest join unchanged at 99.1 um. That run went on through the checks, the
XOR and the hand-off, and the run below started from a fresh clone.

The run of commit 1a0529d
-------------------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 1a0529d with an empty ``build/`` took 80 minutes and exited 2 only
because the spare check failed on both steppings, as its rows in
``signoff/pending`` say it would::

   CHECK b0_gates PASS
   SIGNOFF PASS lpm_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK b0_gates PASS
   SIGNOFF PASS lpm_replica_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elgafar_lpm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECK spare_cells FAIL on A0: 1 lpm_replica spare flops hang on clock leaves that drive no functional register; 20 elgafar_lpm spare flops hang on clock leaves that drive no functional register
   CHECK xor_base_layers PASS

Every other check of ``make checks`` passed on both steppings (scan shift,
four-state reset, flat timing, SLVT share, utilization and channels, summed
IR drop, leakage), and both hand-off folders were built. The runs wrote their
figures into ``runs/signoff.csv``, and the excerpts of the four reports are
``init_done_signoff_*.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, A0 unless named
     - Release 1.2 (9aeaf7e)
     - This run (1a0529d)
   * - setup, hold at sign-off
     - +23.2 ps, +8.9 ps
     - +31.5 ps, +10.9 ps
   * - B0: ``paddr`` to ``prdata[16]``, to the status flop
     - +11.4 ps, +19.1 ps
     - +79.8 ps, +76.1 ps
   * - flat setup, hold, A0 and B0
     - +25.9 ps, +8.9 ps; +11.4 ps, +8.9 ps
     - +25.9 ps, +10.9 ps; +25.9 ps, +10.9 ps
   * - insertion, skew, replica entries
     - 591.6 ps, 71.7 ps, 9.8 ps
     - 596.4 ps, 74.5 ps, 11.3 ps
   * - cells, of them hold and spare
     - 14,947; 3,809 and 973
     - 15,585; 4,248 and 966
   * - cell area
     - 2,165.4 um2
     - 2,224.0 um2
   * - standard cell leakage at SS (limit 28,491 nW)
     - 28,138 nW
     - 28,178 nW
   * - power on the workload at TT, clock trees
     - 341.61 mW, 2.020 mW
     - 341.63 mW, 2.011 mW
   * - spare groups, flops on a leaf of their own
     - 139, 18
     - 138, 20
   * - IR drop
     - 1.987%
     - 1.987%

The replica's figures are release 1.2's, since its layout is the same. The
top's sign-off setup slack rose, and the B0 paths now keep more than the
40 ps that the release 1.2 plan reserves for them, so that row left
``signoff/pending``. The hold cells rose by 439, 271 of them on one-way
``pclk`` paths (``make check-hold``: loop 1,200, one-way 1,426, APB port 761,
key input 361, ``clk_core`` port or register 417, scan hop 83); their cause
was not traced. The insertion stands 3.6 ps under its 600 ps limit, and the
top's leakage 313 nW under its limit.

Not run or not checked
----------------------

* The release bars (``signoff run --release``) ran on this run's tops alone
  and passed, A0 in 30 minutes (30 checks, ``init_done_bars_elgafar_lpm.txt``)
  and B0 in 28 (31 checks, ``init_done_bars_elgafar_lpm_b0.txt``). The
  replica's layout is release 1.2's, whose bars passed, and they were not run
  on it again.
* ``make check-route-slack`` was not run on them.
* The hold cells' rise against release 1.2 was not traced to a cause.
* CI (``.ci/run``) passed in 16 minutes on a fresh clone of commit 8c9c5b9,
  with an empty environment and home, beside a sign-off run.

