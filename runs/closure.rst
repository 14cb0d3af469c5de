Closure and release 1.0
=======================

The closure changes the accumulator's scheduling, the clock trees, placement,
the scan chain order, the route and ECO repairs and the shift-mode
constraints, and relays the block out from the new RTL in an empty build
folder. Its layout is that of commit b84a9b4. ``make signoff`` on a clean
checkout built it from synthesis to GDS and ran the whole sign-off with
``--record``, the project's own checks and the hand-off set, and the release
bars then ran on the same layout.

Runs
----

#. The release bars were first run on the layout before, that of commit
   02bfac8, with the configuration of commit 2663e88 (the locked outline goal
   copied in): ``signoff run signoff/braeburn_pi.toml --release -D
   build=<layout of 02bfac8> -j 4`` took 101 minutes and ended
   ``SIGNOFF PASS braeburn_pi: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults``, with the release flag set in its report. That
   configuration had no faults yet, and its pending list held the two rows of
   the project's own that the closure then removed.
#. ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean checkout
   built the layout and then stopped at the sign-off run's first line::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

#. ``signoff run signoff/braeburn_pi.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record -j 4``
   on that layout, to write the record ahead of a release run, passed bench,
   size, placement, power and slack (42 of 42) in 38 minutes and was stopped
   in its routing check, because that check alone would have pushed a
   following whole run past the time of the session. It wrote no record.
#. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on a new clean
   checkout of commit b84a9b4, with an empty build folder, took
   79 minutes from synthesis to the hand-off set, 68 of them in
   the whole sign-off run. Its layout equals that of the run before (same
   slack, cell count and router figures). The sign-off run ended::

       SIGNOFF FAIL braeburn_pi (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

   The one failed item was the fault ``pin_wrong_edge``, whose command
   (``make check-floorplan``) failed on the clean copy as well, because the
   floorplan check fails its listed utilization item. Commit 7335dae runs
   that command through ``scripts/with_pending.sh`` like every other use of
   the check, and a run of the faults check alone then caught all seven
   (``PASS faults 7 of 7 items passed``). The project's own checks after the
   run passed, and the hand-off set was written, its view check giving
   ``1172 of 1172 arcs within 25 ps``.

   It wrote ``runs/signoff.csv``, against which later runs are held.
#. ``signoff run signoff/braeburn_pi.toml --release -j 8`` on the same layout
   at commit 7335dae, with that record, took 71 minutes and ended::

       SIGNOFF PASS braeburn_pi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before and after
----------------

"Before" is the layout of commit 02bfac8 and its whole sign-off runs (record
"Second whole sign-off run"); "after" is the closure layout and its run.

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Before
     - After
   * - Timing
     - setup at SS, sign-off, both modes
     - +30.9 ps
     - +63.2 ps
   * - 
     - hold at FF, sign-off
     - +4.5 ps
     - +5.8 ps
   * - 
     - setup at SS and hold at FF, flow's timer
     - +28.1 ps, +8.4 ps
     - +59.7 ps, +6.6 ps
   * - 
     - setup at SS in mode shift
     - +466.4 ps, ``scan_en`` held
     - +372.8 ps, ``scan_en`` timed
   * - Function
     - verdict latency bound
     - 16 cycles without bank contention only
     - 16 cycles for every arrival order, derived
   * - 
     - worst verdict latency judged by the testbench
     - not measured
     - 14 cycles after data, 8 after a PI
   * - 
     - throughput (``bench_ingress_gbps``)
     - 32.00 GB/s
     - 32.00 GB/s
   * - 
     - coverage, lines and branches
     - 100 %, 100 %, 7 points left out
     - 100 %, 99.76 %, 1 point left out
   * - 
     - mutants, all and control logic
     - 90 %, 85 %
     - 100 %, 90 %
   * - Size
     - synthesized cells, registers
     - 113,215, 25,236
     - 107,939, 23,685
   * - 
     - placed cells
     - 143,541
     - 124,453
   * - 
     - hold buffers
     - 5,046
     - 2,125
   * - 
     - setup repair cells
     - 18,399
     - 10,011
   * - 
     - scan enable tree buffers
     - 2,341
     - 1,171
   * - 
     - cell area, utilization
     - 20,875 um2, 61.1 %
     - 18,873 um2, 57.4 %
   * - Clocks
     - ``core_clk`` insertion max and skew at SS (clock report)
     - 273.3 ps, 50.8 ps
     - 277.7 ps, 58.3 ps (registers 26.9 ps)
   * - 
     - ``host_clk`` insertion max and skew at SS (clock report)
     - 141.2 ps, 49.7 ps
     - 147.1 ps, 48.4 ps (registers 4.9 ps)
   * - 
     - sign-off clock skew, port skew, clock slew
     - 25.3 ps, 11.0 ps, 33.9 ps
     - 24.7 ps, 16.2 ps, 43.5 ps
   * - Electrical
     - worst slew at SS
     - 0.2875 ns
     - 0.2348 ns
   * - Power
     - power at TT, workload
     - 239.3 mW
     - 232.1 mW
   * - 
     - IR drop, VDD and VSS
     - 2.65 %, 2.47 %
     - 2.67 %, 2.45 %
   * - Layout
     - wire length
     - 2,361,881 um
     - 1,551,945 um
   * - 
     - DRC, LVS
     - 0 markers of 258 rules, 7 of 7
     - 0 markers of 258 rules, 7 of 7
   * - 
     - manufacturability rules, SLVT share
     - 7 of 7, 4.5 %
     - 7 of 7, 7.4 %
   * - 
     - supply pins
     - M9
     - M8 and M9
   * - Checks
     - sign-off faults
     - none listed
     - 7 of 7 caught

.. image:: braeburn_pi_routed.png
   :width: 480
   :alt: routed closure layout, register files along the north edge, bank columns on the east side

Report lines of the closure run (report.json, items)::

    setup/func/SS        0.063186 ns, u_accumulator.g_bank[2].u_bank.u_flags.u_ram/rd_out[0] to .../wd_in[12]
    hold/func/FF         0.005842 ns, cpl_data[5] to u_ingress.u_host.write_data[5]$_DFF_P_/D
    output_hold/func/FF  0.054779 ns, u_accumulator.u_verdict.vrd_slot[1]$_DFF_P_/QN to vrd_slot[1]
    port_skew/func/SS/core_clk  0.014947 ns (at most 0.037035), 0 of 813 port registers over
    slew/func/SS         0 pins over; worst _154809_/E 0.2348 ns (at most 0.32)
    drop/VDD             2.6651 % (at most 3), 18.7 mV at u_ingress.g_data[2].u_file.u_file
    deck                 ran 258 rules
    routing rules        0 violations

Causes and fixes
----------------

The verdict bound holds for every arrival order because a beat is read only
into an empty beat register, the lanes offer each update a cycle early, an
aged lane update goes before the PIs and a fresh one yields to them, and
metadata beats are admitted by the count of data beats still in the lanes
(Braeburn-PI specification, Latency). The lane queue became one hold
register, which removed 1,551 registers. The design review of the change found
one fault (V1-1, a metadata beat that waited for quiet lanes cost the port
rate), fixed before the layout.

Setup and hold are held by margins at the two repairs that see real wires:
20 ps on the global routes and 30 ps for setup and 6 ps for hold in the ECO on
the extracted wires, because the global routes misjudged the detailed ones by
up to 45 ps (slack +30.7 ps on the global routes and -15.0 ps routed, first closure layout) and sign-off had read hold 4 ps below the flow before.

The hold buffers fell from 5,046 to 2,125. Of the 5,082 hold buffers of the
first closure layout, 2,938 fed a scan input: the chains were stitched at
placement, before the tree, and 17,935 of the 23,670 hops joined flops on
different clock leaves. The tree stage now orders each chain along the
leaves, which leaves 1,034 such hops (run record "Cell growth in the layout
flow").

Two checks of the project's were corrected on the way. The rule check failed
``clock_trunk_layers`` and ``clock_trunk_spacing`` on the first closure
layout, because the route stage routed tapered trunks again without checking
them afterwards and the ECO never checked them. Both stages now route a trunk
again while it is tapered or leaves M5 and M6, up to three rounds, and the
closure layout passes every rule item. The floorplan check's chain trace
stopped at a ``CKINVDCx20`` that setup repair had put on a chain net, and
now follows clock inverters as well.

Left open
---------

The starting utilization of the locked outline is 54.3 % with the closure
netlist, against 56 % at RTL freeze. The outline stays as locked, and the
item is listed in ``signoff/pending``. No testbench run reaches the derived
worst cases of 16 cycles after a data beat and 16 after a PI. The worst
seen is 14 cycles after a data beat and 8 after a PI in the closure run's testbench, and 16 and 13 in scratch runs of random and contended traffic made while the RTL was written. The PI-last derivation holds for one lane only.
The throughput case of review row V1-1 (one-sector writes with separate PI at
line rate) was run in scratch copies of the testbench only, and no run of the
testbench keeps it.
