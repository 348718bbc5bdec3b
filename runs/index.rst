Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner in ps, hold at the fast corner; area is the core's.

.. list-table::
   :header-rows: 1

   * - Run
     - Engines
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - r01
     - 3 to 6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r01_sizing.rst``
   * - r02
     - 6
     - placement
     - +73.2
     - 0
     - not run
     - not run
     - not run
     - 135,304
     - ``r02_six_engines_placed.rst``
   * - r03
     - 3
     - GDS, whole sign-off run
     - +25.3 (flow), met (sign-off)
     - 0
     - +2.0 fast (flow); -8.6 slow (sign-off)
     - 0
     - 32 (V8, power grid)
     - 77,484
     - ``r03_three_engines_routed.rst``, ``r04_signoff.rst``
   * - r05
     - 3
     - GDS (trial from the clock tree)
     - +31.4 (flow)
     - 0
     - +3.3 fast (flow)
     - 0
     - 32 (V8, power grid)
     - 77,484
     - ``r05_hold_and_clocks.rst``
   * - r06a, r06b
     - 3
     - GDS, partial sign-off
     - +25.2, +9.4 (flow); +20.4 (sign-off, r06b)
     - 0
     - +2.1, +1.5 fast (flow); -1.3 shift (sign-off, r06b)
     - 0
     - 42 (V8), 0
     - 77,484
     - ``r06_closure.rst``
   * - r06c
     - 3
     - GDS
     - +44.0 (flow)
     - 0
     - +2.9 fast (flow)
     - 0
     - 0
     - 77,484
     - ``r06_closure.rst``
   * - r06d, r06e
     - 3
     - global route (failed); GDS with partial sign-off
     - -0.4 (flow, r06e)
     - 
     - +4.6 fast (flow, r06e)
     - 1,700 (r06d)
     - 
     - 77,484
     - ``r08_release.rst`` (drop attempts)
   * - r07
     - 3, ECO
     - ECO on the r06c database, GDS
     - +11.6 (flow)
     - 0
     - +2.9 fast (flow)
     - 
     - 0
     - 77,484
     - ``r07_eco.rst``
   * - r08
     - 3, base and ECO
     - whole sign-off runs from clean checkouts
     - met (sign-off, base)
     - 0
     - met (sign-off, base)
     - 
     - see the record
     - 77,484
     - ``r08_release.rst``
   * - r09a
     - 3
     - GDS (grid with wide M8), flow check failed
     - -38.3 (flow, scan inputs)
     - -284.2
     - +4.9 fast (flow)
     - 859 over the adjusted capacity, none over the tracks
     - 0 (router)
     - 77,484
     - ``r09_grid.rst``
   * - r09b
     - 3
     - whole sign-off run of the base from a clean checkout
     - +18.6 (flow)
     - 0
     - +4.9 fast (flow)
     - 859 over the adjusted capacity, none over the tracks
     - 0 (router)
     - 77,484
     - ``r09_grid.rst``
   * - r09c
     - 3, ECO
     - ECO on the r09b database, whole sign-off run from a clean checkout
     - -32.1 (flow, engine 1's loop)
     - -480.5
     - +4.8 fast (flow)
     - 
     - 0 (router)
     - 77,484
     - ``r09_grid.rst``
   * - r10a
     - 3
     - release run of the base from a clean checkout (equal to r09b)
     - +18.6 (flow)
     - 0
     - +4.9 fast (flow)
     - 859 over the adjusted capacity, none over the tracks
     - 0 (router)
     - 77,484
     - ``r10_eco.rst``
   * - r10b
     - 3, ECO
     - ECO on the r10a database, release run from a clean checkout
     - +14.4 (flow, engine 1's loop)
     - 0
     - +4.8 fast (flow)
     - 
     - 0 (router)
     - 77,484
     - ``r10_eco.rst``
   * - r11a
     - 3
     - release 1.1 RTL to the final layout, outline sized from the synthesized area
     - -3.7 (flow)
     - -3.7
     - +2.3 fast (flow)
     - 1,966 over the adjusted capacity
     - 0 (router)
     - 80,496
     - ``r11_landing.rst``
   * - r11c
     - 3
     - closing stage with threshold swaps and hold repair; sign-off's timing and electrical groups
     - +23.2 (sign-off), +11.3 (flow)
     - 0
     - +9.6 fast (sign-off)
     - 1,966 over the adjusted capacity
     - 0 (router); 13 slew pins over in sign-off
     - 80,496
     - ``r11_landing.rst``
   * - r11d
     - 3, ECO
     - ECO on the r11c database
     - +6.3 (flow); sign-off's timing group +16.3
     - 0
     - +9.6 fast (sign-off)
     - 
     - 0 (router)
     - 80,496
     - ``r11_landing.rst``
   * - r11e
     - 3
     - a second slew repair with a 25 ps margin
     - +11.2 (flow)
     - 0
     - +5.9 fast (flow)
     - 1,966 over the adjusted capacity
     - 0 (router); 10 slew pins over (flow)
     - 80,496
     - ``r11_landing.rst``
   * - r11g
     - 3
     - floorplan held to the freeze's outline, slew rounds; stopped in routing
     - +28.6 (global route)
     - 0
     - +5.7 fast (global route)
     - 3,481 over the adjusted capacity
     - 
     - 77,484
     - ``r11_landing.rst``
   * - r12a
     - 3
     - release 1.1 base from a clean checkout; sign-off's figure groups with --record
     - +31.0 (sign-off), +41.5 (flow)
     - 0
     - +9.5 fast (sign-off)
     - 3,481 over the adjusted capacity
     - 0 (router); routing group passes
     - 77,484
     - ``r12_release.rst``
   * - r12b
     - 3, ECO
     - ECO on the r12a database; sign-off's figure groups with --record
     - +31.2 (sign-off timing report), +19.3 (flow)
     - 0
     - +9.5 fast (sign-off timing report)
     - 
     - 0 (router)
     - 77,484
     - ``r12_release.rst``
   * - r13a
     - 3
     - release 1.1 base from a clean checkout of fd52837; whole sign-off run with --record: SIGNOFF PASS, 29 checks
     - +31.0 (sign-off), +41.5 (flow)
     - 0
     - +2.6 fast, shift mode (sign-off)
     - 3,481 over the adjusted capacity
     - 0 (router); routing, LVS and DRC pass
     - 77,484
     - ``r13_release.rst``
   * - r13b
     - 3, ECO
     - ECO on r13a's database; whole sign-off run with --record: SIGNOFF PASS, 30 checks
     - +16.6 (sign-off), +19.3 (flow)
     - 0
     - +2.4 fast, shift mode (sign-off)
     - 
     - 0 (router); routing, LVS and DRC pass
     - 77,484
     - ``r13_release.rst``
   * - r13c
     - 3
     - release run of the base on r13a's build (--release, from 58cd6d4): SIGNOFF PASS, 30 checks, record 22 of 22
     - +31.0 (sign-off)
     - 0
     - +2.6 fast, shift mode (sign-off)
     - 3,481 over the adjusted capacity
     - 0 (router); routing, LVS and DRC pass
     - 77,484
     - ``r13_release.rst``
   * - r14a, r14b
     - 3
     - current sources (flit grants, handshakes in core reset, crossing skew); stopped in detailed routing
     - -6.3 (global route)
     - -14.7
     - -2.8 fast (global route)
     - 3,092 over the adjusted capacity
     - 24 (router, over engine 1's high landing SRAM)
     - 77,484
     - ``r14_grants.rst``
   * - r14c
     - 3
     - SRAM grid's M5 straps 1.2 um from each pin edge; GDS
     - +14.3 (flow check); +4.4 (sign-off's slack group)
     - 0
     - +9.1 fast (flow check); +0.5 (sign-off's slack group)
     - 2,184 over the adjusted capacity
     - 0 (router)
     - 77,484
     - ``r14_grants.rst``
   * - r14d
     - 3
     - release 1.2 base from a clean checkout of ae95b51; whole sign-off run with --record: SIGNOFF PASS, 29 checks
     - +4.4 (sign-off), +14.3 (flow check)
     - 0
     - +0.5 fast, both modes (sign-off)
     - 2,184 over the adjusted capacity
     - 0 (router); routing, LVS and DRC pass
     - 77,484
     - ``r14_grants.rst``
   * - r14e
     - 3, ECO
     - ECO on r14d's database; whole sign-off run with --record: SIGNOFF PASS, 30 checks
     - +10.1 (sign-off), +7.4 (flow)
     - 0
     - +0.4 fast, both modes (sign-off)
     - 
     - 0 (router); routing, LVS and DRC pass
     - 77,484
     - ``r14_grants.rst``
   * - r14f, r14g
     - 3, base and ECO
     - release runs (--release) on r14d's and r14e's builds from 4388fc0: SIGNOFF PASS, 30 and 31 checks, record 22 of 22 and 25 of 25
     - +4.4 and +10.1 (sign-off)
     - 0
     - +0.5 and +0.4 fast (sign-off)
     - 2,184 over the adjusted capacity (base)
     - 0 (router); routing, LVS and DRC pass
     - 77,484
     - ``r14_grants.rst``
