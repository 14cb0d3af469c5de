Runs
====

Each run that decided something has a record in this folder. The releases,
the runs that signed them off and the figures of release 1.1 beside those of
release 1.0 are gathered in the record "Release history", and those of
release 2.0 in the record "Release 2.0".
The runs of release 2.1, the ECO on release 2.0's routed database, are in the
record "Release 2.1". The size check of both levels against the requirements'
planned 80,000 instances is in the record "Size against the planned 80,000
instances". ``signoff.csv`` holds the main figures of both levels,
``braeburn_pi`` (release 2.0) and ``braeburn_pi_escape_off`` (release 2.1),
written by ``signoff run --record``, against which the sign-off check
``record`` holds later runs. Setup slack is
at the SS corner, hold at the FF corner once the clock tree is built (before
it, with ideal clocks, hold is not judged). Overflow is that of global
routing, DRC the router's own count of violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - first synthesis, ``LANES`` = 1 ("First synthesis and the choice of LANES")
     - synthesis
     - -8.5 (estimate)
     -
     -
     -
     -
     - 96,840, 26,134 um2
   * - first synthesis, ``LANES`` = 2
     - synthesis
     - -4.2 (estimate)
     -
     -
     -
     -
     - 107,878, 27,659 um2
   * - placement run 1 ("Placement timing at the slow corner")
     - placement
     - -261.0
     - -218.07
     -
     -
     -
     - 95,475, 28,905 um2
   * - placement run 13
     - placement
     - -29.4
     - -0.10
     -
     -
     -
     - 113,243, 32,081 um2
   * - first route ("First route to GDS"), earlier outline and netlist
     - GDS
     - -29.0
     - -0.535
     - +5.1
     - 0
     - 0
     - 61 % utilization
   * - new outline, repaired ("New outline and setup repair at placement")
     - placement
     - +17.3
     - 0
     -
     -
     -
     - 113,243, 32,325 um2
   * - same database, routed
     - GDS
     - +1.6
     - 0
     - +2.8
     - 0
     - 0
     - 146,469 cells, 33,764 um2, 62 %
   * - frozen RTL, routed ("Routed layout of the frozen RTL")
     - GDS
     - +31.7
     - 0
     - +5.3
     - 0
     - 0
     - 142,502 cells, 33,515 um2, 61 %
   * - frozen RTL, scan enable tree rebuilt, port buffers, M7 to the edge
       ("Second whole sign-off run"; SIGNOFF PASS in its run without the
       stale rows)
     - GDS, whole sign-off
     - +28.1 (sign-off +30.9)
     - 0
     - +8.4 (sign-off +4.5)
     - 0
     - 0 (sign-off deck 0)
     - 143,541 cells, 33,523 um2, 61 %
   * - same layout, release bars (``signoff run --release``, "Closure and
       release 1.0", Runs)
     - whole sign-off, release
     - sign-off +30.9
     - 0
     - sign-off +4.5
     - 0
     - 0
     - SIGNOFF PASS, release bars met
   * - frozen RTL, designed clock trees ("Cell growth in the layout flow" and
       Braeburn-PI floorplan, Clocking)
     - GDS
     - +36.3
     - 0
     - +5.9
     - 0
     - 0
     - 4,215 hold cells
   * - frozen RTL, placement with room for routes, scan enable leaves of 32
       ("Cell growth in the layout flow")
     - GDS
     - +19.0
     - 0
     - +4.9
     - 0
     - 0
     - 138,364 cells, rule check failed ``clock_trunk_spacing``
   * - closure RTL, both flow changes and the route and ECO margins
       ("Closure and release 1.0")
     - GDS
     - +36.9
     - 0
     - +6.4
     - 0
     - 0
     - 131,546 cells, rule check failed two trunk items
   * - closure layout, scan chains ordered along the clock leaves, trunks
       routed again after the route and the ECO ("Closure and release 1.0")
     - GDS, whole sign-off, release bars
     - +59.7 (sign-off +63.2)
     - 0
     - +6.6 (sign-off +5.8)
     - 0
     - 0 (sign-off deck 0)
     - 124,453 cells, 18,873 um2, 57 %
   * - release 1.1, first ECO script, escape masked ahead of the check
       registers ("Release 1.1: the protection-type escape as an ECO")
     - ECO stage
     - -82.4
     - -0.3
     - +6.6
     - 0
     - 0
     - 239 cells added
   * - release 1.1, escape registered, check registers masked in place, three
       repair rounds, a false match left in (same record)
     - GDS, equivalence
     - +23.6
     - 0
     - +6.6
     - 0
     - 0
     - 395 cells added, the strict proof found the false match
   * - release 1.1, released nets taken only within the new net's support,
       released cells locked through repair (same record)
     - GDS, whole sign-off
     - +28.9 (sign-off +37.3)
     - 0
     - +8.2 (sign-off +7.5)
     - 0
     - 0 (sign-off deck 0)
     - 124,872 cells, 420 added, 0 moved, 18,917 um2, 57 %
   * - both releases by ``make signoff`` from a clean checkout of f069c96
       (same record, "Both releases by make signoff from a clean checkout")
     - GDS of both, whole sign-off of both
     - +59.7 and +28.9 (sign-off +63.2 and +37.3)
     - 0
     - +6.6 and +8.2 (sign-off +5.8 and +7.5)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS for release 1.0; SIGNOFF OPEN for release 1.1 (``equiv``)
   * - release 2.0 RTL, flat synthesis, four threads ("Release 2.0",
       datapath synthesis)
     - placement
     - +42.7
     - 0
     - +12.4 (ideal clocks)
     -
     -
     - 108,171 synthesized, 125,355 placed
   * - release 2.0 RTL, lane datapath synthesized apart, no spares, four
       threads (same record)
     - GDS
     - +54.6
     - 0
     - +6.8
     - 0
     - 0
     - 105,564 synthesized, 115,647 placed
   * - release 2.0, layout of a43833a with spares (same record, "Layout and
       sign-off")
     - GDS, whole sign-off with ``--record``, release bars by ``make
       signoff`` from a clean checkout of 9c216eb
     - +49.8 (sign-off +46.7)
     - 0
     - +6.3 (sign-off +4.8)
     - 0
     - 0 (sign-off deck 0)
     - 105,536 synthesized (sign-off count), 123,269 placed; SIGNOFF PASS

In the routed database of the earlier run (the row before the last): insertion delay at SS 271.8 ps mean and 304.2 ps
max on ``core_clk`` (skew 74.7 ps), 130.9 ps mean and 135.0 ps max on
``host_clk`` (skew 43.1 ps); SLVT 5.5 % of cells; 2,348 hold buffers at
global route; the rule check clean but for 12 shapes of one trunk net on M3
and M4.
