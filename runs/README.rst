Runs
====

Each row is one run of the layout flow at 1.0 GHz, timed at SS in the
functional mode with the committed constraints, OCV and uncertainty. Until
the clock tree exists every figure is taken with ideal clocks, and hold is
checked at SS only. Overflow is that of the global route made at the end of
placement. No run has reached detailed routing, so no DRC count exists yet.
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

Cell area counts placed standard cells without taps, end caps and macros.
The "copy" rows ran the committed flow in a copy of the checkout with
``HASH_WAYS`` changed, and were not kept.
