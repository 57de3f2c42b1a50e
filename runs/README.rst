Runs
====

Each row is one run of the layout flow at 1.0 GHz, timed at SS in the
functional mode with the committed constraints, OCV and uncertainty. Before
the clock tree every figure is taken with ideal clocks and hold at SS; after
it, hold is the worse of SS and FF. Overflow is that of the last global route
of the run, and DRC counts the router's violations after detailed routing.
The records beside this table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - replica, 4 ways
     - 6ecfa6e
     - placement
     - +58.6 ps
     - 0
     - -8.7 ps, not repaired
     - not run
     - not run
     - 1,879 um2
     - ``hash_ways.rst``
   * - replica, 3 ways (copy)
     - 6ecfa6e
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 1,614 um2
     - ``hash_ways.rst``
   * - replica, 5 ways (copy)
     - 6ecfa6e
     - placement
     - +28.2 ps
     - 0
     - -6.9 ps, not repaired
     - not run
     - not run
     - 2,140 um2
     - ``hash_ways.rst``
   * - top, spine flag
     - a682f89 with the first key gating
     - placement
     - -87.8 ps
     - -780.5 ps
     - not recorded
     - 0
     - not run
     - 1,827 um2
     - ``top_key_ports.rst``
   * - replica, 5 ways
     - 2ac1bb3
     - placement
     - +43.4 ps
     - 0
     - +9.1 ps
     - not run
     - not run
     - 2,154 um2
     -
   * - top, port synchronizers, 1.0 ns reset bound
     - 2ac1bb3 with a 1.0 ns bound
     - placement
     - -51.6 ps
     - -503.6 ps
     - +10.7 ps
     - 0
     - not run
     - not recorded
     - ``top_key_ports.rst``
   * - top
     - 5c06937
     - placement
     - +75.4 ps
     - 0
     - +10.9 ps
     - 0
     - not run
     - 2,224 um2
     - ``top_key_ports.rst``

   * - replica, final (sign-off run 3)
     - ea98b46
     - GDS, sign-off
     - +73.2 ps
     - 0
     - +10.9 ps (FF)
     - 1 track on 1 edge
     - 0
     - 2,206 um2
     - ``replica_backend.rst``
   * - top R9
     - before ea98b46
     - GDS, sign-off groups
     - +28.2 ps
     - 0
     - +15.8 ps (FF)
     - 19 tracks
     - 0
     - not recorded
     - ``top_backend.rst``
   * - top R10
     - ea98b46
     - GDS
     - +29.2 ps
     - 0
     - +12.2 ps (FF)
     - 1,347 tracks after repair
     - 0
     - not recorded
     - ``top_backend.rst``
   * - replica, final (sign-off run 4)
     - d83fe28
     - GDS, sign-off PASS
     - +53.2 ps
     - 0
     - +8.5 ps (FF)
     - not recorded
     - 0
     - 2,199 um2
     - ``replica_backend.rst``
   * - top R11, first build
     - c849668
     - GDS
     - -131.2 ps (-5.3 ps after one ECO round)
     - -336.0 ps
     - +12.7 ps (FF)
     - not recorded
     - 0
     - not recorded
     - ``top_backend.rst``
   * - top R11, 8 threads
     - d83fe28
     - GDS, sign-off (slack failed)
     - +10.4 ps
     - 0
     - +13.1 ps (FF)
     - not recorded
     - 0
     - 3,350 um2
     - ``top_backend.rst``
   * - top R11, final
     - e0ffb86
     - GDS, sign-off
     - +35.0 ps
     - 0
     - +12.9 ps (FF)
     - not recorded
     - 0
     - 3,339 um2
     - ``top_backend.rst``
   * - top R12, hold repair at its causes (trial)
     - 1934973
     - GDS, sign-off slack group
     - +23.2 ps (+3.2 ps in sign-off)
     - 0
     - +15.3 ps (FF), +14.7 ps in sign-off
     - 0
     - 0
     - 2,386 um2
     - ``top_hold.rst``
   * - top, ECO on sign-off parasitics and spare groups for every row (trial)
     - c6c5ece
     - GDS, sign-off slack group
     - +41.7 ps (the same in sign-off)
     - 0
     - +10.9 ps (FF), the same in sign-off
     - not recorded
     - 0
     - not recorded
     - ``top_eco_timing.rst``
   * - top, supply belts over the replicas (trial)
     - 3694440
     - GDS, sign-off power and IR groups
     - +27.9 ps
     - 0
     - +14.6 ps (FF)
     - 0
     - 0
     - not recorded
     - ``top_ir.rst``
   * - replica, clean run
     - e6329b5
     - GDS, sign-off PASS
     - +53.2 ps
     - 0
     - +8.5 ps (FF)
     - not recorded
     - 0
     - 2,199 um2
     - ``clean_signoff.rst``
   * - top R13, clean run
     - e6329b5
     - GDS, sign-off PASS
     - +45.2 ps
     - 0
     - +10.8 ps (FF)
     - not recorded
     - 0
     - 2,410 um2
     - ``clean_signoff.rst``
   * - replica A0, release run
     - b21817f
     - GDS, sign-off PASS
     - +53.2 ps
     - 0
     - +8.5 ps (FF)
     - not recorded
     - 0
     - 2,199 um2
     - ``release.rst``
   * - replica B0, release run
     - b21817f
     - GDS, sign-off PASS
     - +53.2 ps
     - 0
     - +8.5 ps (FF)
     - not recorded
     - 0
     - 2,199 um2
     - ``release.rst``
   * - top R13 A0, release run
     - b21817f
     - GDS, sign-off PASS
     - +45.2 ps
     - 0
     - +10.8 ps (FF)
     - not recorded
     - 0
     - 2,410 um2
     - ``release.rst``
   * - top B0, release run
     - b21817f
     - GDS, sign-off PASS
     - +45.2 ps
     - 0
     - +10.8 ps (FF)
     - not recorded
     - 0
     - 2,410 um2
     - ``release.rst``
   * - replica A0, release 1.1 run
     - c81731e
     - GDS, sign-off PASS
     - +82.9 ps
     - 0
     - +11.2 ps (FF)
     - not recorded
     - 0
     - 2,183 um2
     - ``release11.rst``
   * - replica B0, release 1.1 run
     - c81731e
     - GDS, sign-off PASS
     - +82.9 ps
     - 0
     - +11.2 ps (FF)
     - not recorded
     - 0
     - 2,183 um2
     - ``release11.rst``
   * - top A0, release 1.1 run
     - c81731e
     - GDS, sign-off PASS
     - +25.6 ps
     - 0
     - +10.4 ps (FF)
     - not recorded
     - 0
     - 2,396 um2
     - ``release11.rst``
   * - top B0, release 1.1 run
     - c81731e
     - GDS, sign-off PASS
     - +25.5 ps
     - 0
     - +10.4 ps (FF)
     - not recorded
     - 0
     - 2,396 um2
     - ``release11.rst``
   * - replica, key allowance
     - not kept
     - ECO round
     - +94.2 ps
     - 0
     - +12.2 ps (FF)
     - not recorded
     - 0
     - 2,196 um2
     - ``hold_causes.rst``
   * - top A0, key allowance
     - not kept
     - final stage, no ECO stage
     - +52.3 ps
     - 0
     - +11.3 ps (FF)
     - not recorded
     - 0
     - 2,332 um2
     - ``hold_causes.rst``
   * - replica, key allowance 25 ps (trial)
     - not kept
     - ECO round
     - +87.7 ps
     - 0
     - +12.9 ps (FF)
     - not recorded
     - 0
     - 2,190 um2
     - ``hold_causes.rst``
   * - top A0 on that replica (trial)
     - not kept
     - final stage, no ECO stage
     - +32.2 ps
     - 0
     - +11.4 ps (FF)
     - not recorded
     - 0
     - 2,365 um2
     - ``hold_causes.rst``
   * - replica, key allowance with HB4xp67 (trial)
     - not kept
     - ECO round
     - +59.2 ps
     - 0
     - +12.4 ps (FF)
     - not recorded
     - 0
     - 2,191 um2
     - ``hold_causes.rst``
   * - top A0 on that replica (trial)
     - not kept
     - final stage, no ECO stage
     - -8.4 ps
     - -76.3 ps
     - +11.3 ps (FF)
     - not recorded
     - not recorded
     - not recorded
     - ``hold_causes.rst``
   * - top A0, pclk launch delay (trial)
     - not kept
     - final stage, no ECO stage
     - +43.0 ps
     - 0
     - +10.8 ps (FF)
     - not recorded
     - 0
     - 2,330 um2
     - ``hold_causes.rst``
   * - replica A0, whole run before the last leakage step
     - 8e248d0
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``leakage_recovery.rst``
   * - top A0, whole run before the last leakage step
     - 8e248d0
     - GDS, sign-off PASS
     - +44.6 ps
     - 0
     - +8.9 ps (FF)
     - not recorded
     - 0
     - 2,179 um2
     - ``leakage_recovery.rst``
   * - top A0, delay cells and small drives, leakage stage alone (trial)
     - 8e248d0
     - leakage stage
     - +23.2 ps
     - 0
     - +9.3 ps (FF)
     - not recorded
     - not recorded
     - not recorded
     - ``leakage_recovery.rst``
   * - replica A0, whole run with small drives and delay cells
     - fa6da60
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``leakage_recovery.rst``
   * - replica B0, whole run with small drives and delay cells
     - fa6da60
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``leakage_recovery.rst``
   * - top A0, whole run with small drives and delay cells
     - fa6da60
     - GDS, sign-off PASS
     - +19.4 ps
     - 0
     - +8.8 ps (FF)
     - not recorded
     - 0
     - 2,165 um2
     - ``leakage_recovery.rst``
   * - top B0, whole run with small drives and delay cells
     - fa6da60
     - GDS, sign-off FAIL (slack)
     - -233.9 ps
     - -272.6 ps
     - +8.8 ps (FF)
     - not recorded
     - 0
     - 2,165 um2
     - ``leakage_recovery.rst``
   * - replica A0, release 1.2 run
     - 9aeaf7e
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``release12.rst``
   * - replica B0, release 1.2 run
     - 9aeaf7e
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``release12.rst``
   * - top A0, release 1.2 run
     - 9aeaf7e
     - GDS, sign-off PASS
     - +23.2 ps
     - 0
     - +8.9 ps (FF)
     - not recorded
     - 0
     - 2,165 um2
     - ``release12.rst``
   * - top B0, release 1.2 run
     - 9aeaf7e
     - GDS, sign-off PASS
     - +11.4 ps
     - 0
     - +8.9 ps (FF)
     - not recorded
     - 0
     - 2,165 um2
     - ``release12.rst``
   * - top A0, first layout of the ``init_done`` repair
     - ec9c4b9
     - GDS, ``make check-leakage`` FAIL (29,747 nW)
     - not signed off
     - not signed off
     - not signed off
     - not recorded
     - not recorded
     - 2,225 um2
     - ``status_init_done.rst``
   * - top A0, whole run with RVT-first ECO repair
     - 6d0eea4
     - GDS, sign-off FAIL (electrical)
     - +31.5 ps
     - 0
     - +10.9 ps (FF)
     - not recorded
     - 0
     - 2,224 um2
     - ``status_init_done.rst``
   * - top A0, whole run with the test ports' trees in the ECO
     - 445fc1b
     - GDS, sign-off PASS
     - +31.5 ps
     - 0
     - +10.9 ps (FF)
     - not recorded
     - 0
     - 2,224 um2
     - ``status_init_done.rst``
   * - top B0, whole run with the test ports' trees in the ECO
     - 445fc1b
     - GDS, sign-off FAIL (slack)
     - -41.1 ps
     - -41.1 ps
     - +10.9 ps (FF)
     - not recorded
     - 0
     - 2,224 um2
     - ``status_init_done.rst``
   * - replica A0, ``init_done`` repair run
     - 1a0529d
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``status_init_done.rst``
   * - replica B0, ``init_done`` repair run
     - 1a0529d
     - GDS, sign-off PASS
     - +25.9 ps
     - 0
     - +11.9 ps (FF)
     - not recorded
     - 0
     - 2,175 um2
     - ``status_init_done.rst``
   * - top A0, ``init_done`` repair run
     - 1a0529d
     - GDS, sign-off PASS
     - +31.5 ps
     - 0
     - +10.9 ps (FF)
     - not recorded
     - 0
     - 2,224 um2
     - ``status_init_done.rst``
   * - top B0, ``init_done`` repair run
     - 1a0529d
     - GDS, sign-off PASS
     - +31.5 ps
     - 0
     - +10.9 ps (FF)
     - not recorded
     - 0
     - 2,224 um2
     - ``status_init_done.rst``

Cell area counts placed standard cells without taps, end caps and macros.
The "copy" rows ran the committed flow in a copy of the checkout with
``HASH_WAYS`` changed, and were not kept. The "trial" rows ran their change in
a copy of the checkout before the commit named, which holds it. The clean-run
and release-run rows give the sign-off command's slacks. The rows of
``hold_causes.rst`` whose commit is "not kept" ran a flow change that the
record describes and that no commit holds; the flow was left without it.
