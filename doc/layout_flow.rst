Braeburn-PI layout flow
=======================

The layout flow takes the scan netlist of the floorplan
(``build/layout/2_scan.odb``) through placement, the clock trees, timing
repair, global and detailed routing and the final database to a GDS file.
Each stage reads the database of the one before and writes its own into
``build/layout``. The tools that run each step are named in ``tools/``.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
   * - ``make place``
     - ``flow/place.tcl``
     - ``2_scan.odb``
     - ``3_place.odb``, ``3_place.def``
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``3_place.odb``
     - ``4_cts.odb``, ``4_cts.def``
   * - ``make route``
     - ``flow/route.tcl``
     - ``4_cts.odb``
     - ``5_route.odb``, ``5_route.def``
   * - ``make eco``
     - ``flow/eco.tcl``
     - ``5_route.odb``
     - ``5_eco.odb``, ``5_eco.def``
   * - ``make final``
     - ``flow/final.tcl``
     - ``5_eco.odb``, or ``5_route.odb`` with ``ROUTED_STAGE=5_route``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.sdc``,
       ``6_final.spef``
   * - ``make gds``
     - ``flow/gds.py``
     - ``6_final.def``
     - ``6_final.gds``
   * - ``make layout``
     -
     - ``2_scan.odb``
     - all of the above

Every stage runs with ``THREADS`` threads (eight by default) and
prints its results on lines that begin with the stage's name, which make
repeats at the end of the stage. The checks ``make check-rules``,
``make clock-report`` and ``make slvt-share`` are described at the end.

Placement
---------

Placement runs in two passes. A first global placement for wire length alone
gives the scan flops rough places. The spare cells are placed on them
(``flow/spares.tcl``, Braeburn-PI floorplan, "Spare cells"), and then the
chains are stitched, the spare flops among them, and the ``scan_en`` tree is
built. The second pass starts from those places and is
driven by timing and by room for routes, with the chain nets and the tree
already in the netlist, so that the placer counts their wires. It starts at
the target density of 0.60 and raises it where its routing estimate is
congested. The timing repairs that the placer makes while it spreads are
dropped, because the repairs after it are made on the final places.

The ``scan_en`` tree is then built again on the final places by
``flow/scan_enable_tree.tcl``, which takes out the tree that is there, returns
its loads to the ``scan_en`` net and splits them by halving the longer side of
their bounding box until each cluster holds at most 32 scan enables. Each
cluster gets a ``BUFx6f`` at its centre. These buffers are clustered again in
groups of at most eight under ``BUFx12f`` buffers, and the root buffer stands
just inside the core beside the ``scan_en`` pin.

Every port then gets a buffer of its own, and slew, capacitance and fanout
are repaired with the case analysis on ``scan_en`` lifted. The functional mode
holds ``scan_en`` at 0, so without that the timer computes no slew on the tree
while sign-off checks the slew at every scan enable. The tree's buffers and
nets are marked don't-touch after this pass, so that no later repair resizes
or removes them. Setup is repaired last, at the slow scene with ideal clocks,
and the cells are legalized. Each step prints the count of logic cells after
it on a ``place:`` line.

In the shift mode ``scan_en`` is not held. It has an input delay of 2.0 ns
(40 % of the 5 ns shift period) against both shift clocks, so sign-off times
the tree to every scan enable pin, the clock gates' test enables included.
The layout flow times the functional mode only.

Corners
-------

Timing after placement uses two scenes. The slow scene takes the SS Liberty
of the LVT and SLVT cells and the LVT registers, the fast scene their FF
Liberty. The memories have a single typical view, which both scenes take and
the constraints derate by 10 %. Setup is repaired and reported at the slow
scene and hold at the fast one, so each repair sees the corner that binds it.
``flow/corners.tcl`` reads the fast libraries beside the slow ones that
``flow/common.tcl`` reads and defines the two scenes.

Clock trees
-----------

The placement is first spread again by the placer, starting from the placed
database, with timing and room for routes at the same target density of 0.60
(see Congestion below).

The scan enable tree is then built again on the spread placement by
``flow/scan_enable_tree.tcl``, which the stitching also uses. It takes out
the tree that is there, returns its loads to the ``scan_en`` net and splits
them by halving the longer side of their bounding box until each cluster
holds at most 16 scan enables. Each cluster gets a ``BUFx4`` at its centre.
The buffers are clustered again in groups of at most eight under ``BUFx6f``
and then ``BUFx12f`` buffers, and the root buffer stands just inside the
core beside the ``scan_en`` pin. The functional mode holds ``scan_en`` by
case analysis, so the timer of the flow, which runs that mode, computes no
slew on the tree and repair never sees it, while sign-off checks the slew at
every scan enable. The shift mode times ``scan_en`` against the shift clocks. The case analysis is
therefore lifted for one ``repair_design`` pass, which fixes the long upper
nets, and the tree's buffers and nets are then marked don't-touch so that no
later repair resizes or removes them. On the placement that the tree of the
stitching was built for, leaves of 24 loads reached 0.397 ns at SS after the
spreading moved their loads, against a limit of 0.32 ns.

The stage then finds the clocks' objects by query and prints them: where each
clock enters, the memory clock pins on each clock, the clock gates and the
region of each unit's registers and memories. The tree builder builds both
trees from their pins with the settings below (derived in Braeburn-PI
floorplan, Clocking). The memories' clock pins (``clk``, ``rclk``
and the register files' ``wclk``) are sinks of the same trees. The builder
applies no rule of its own. A clock net that reaches a register, a clock gate
or a macro is a leaf net. Every other net of the clock network, from the clock
pin down to the inputs of the leaf buffers, is a trunk net and gets the rule
``clock_trunk`` that ``flow/make_rules.tcl`` generates and the floorplan
creates.

.. list-table:: Tree builder settings
   :header-rows: 1

   * - Setting
     - Value
   * - Tree cells
     - ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f``, SLVT
       only, no inverters
   * - Root cell
     - ``BUFx24``, SLVT
   * - Leaf clusters
     - at most 64 sinks within 60 um
   * - Longest wire between two tree cells
     - 100 um
   * - Non-default rule
     - none from the builder, ``clock_trunk`` on the trunk nets afterwards

The routing layers are set as below for every
stage after placement. The global router takes the clock range of
``set_routing_layers`` for the clock nets above the leaf buffers only, so the
trunk nets route on M5 and M6 and the leaf nets with the signals.

.. list-table:: Routing layers
   :header-rows: 1

   * - Nets
     - Layers
     - Rule
   * - Signals and leaf clock nets
     - M2 to M7
     - default
   * - Clock nets above the leaf buffers
     - M5 and M6
     - ``clock_trunk``, twice the minimum spacing on M5 and M6
   * - Supplies
     - M1, M2 and M5 to M9
     - grid of ``flow/pdn.tcl``

M1 carries a supply rail along every row, so a signal wire on M1 could not
cross a row. Signals therefore use M1 only inside the cells' pins and route on
M2 to M7, as in the floorplan.

The scan chains are then ordered again by clock leaf, ahead of any timing
repair, by ``flow/scan_reorder.tcl``. The stitching orders them by location
before the trees exist, so most hops join flops under different leaf
buffers, and the skew between leaves is larger than the clock-to-output and
wire delay of a hop. Hold in the shift mode must be met, so each such hop
would be padded by hold repair. The script traces the eight chains from their
``scan_in`` ports through buffers and inverters and keeps the first and last
flop of every chain, its ports and its clock domain. A synchronizer's two
stages stay together as one unit, because the first stage's output must
reach nothing but the second stage. The other flops are grouped by the net
on their ``CLK`` pin and keep their chain order inside a group. The group of
the first flop's leaf comes first and that of the last flop's leaf last. The
remaining groups follow nearest first, each walked backwards where its far
end is the nearer. A scan input whose predecessor changes is moved to the ``QN`` net of
the new predecessor, and buffers and inverters left without a load are
removed. The stage prints, on ``scan:`` lines, the hops of each chain that
change leaf before and after the new order.

After the trees, ``::clock_tree_built`` is set and the functional constraints
are read again, so that the port budgets count from the mean clock arrival.
Setup is repaired first, then hold with a margin of 5 ps.

Routing
-------

Global routing must end without overflow. The stage stops with an error
otherwise, and no detailed routing is started on an overflowing global route.
Every fourth track of M6 and M7 is blocked by obstructions that the floorplan
placed, so the global router counts those tracks as used. After the global
route the parasitics are estimated from it, setup is repaired without pin
swaps and hold with a margin of 2 ps, inside one incremental session whose
routes are updated at its end.

The detailed router takes the guides of the global router and may leave them
where it finds no other way. On this block it did so for trunk nets, with
short jogs on M4 and stretches on M7 (170 shapes in the first clean route),
and it wrote the trunk rule as a taper on two nets near the memories' pins.
The route stage therefore sources the hook named by ``ROUTE_HOOK``, in which
the tools hold the trunk nets, passed as ``::clock_trunks``, to M5 and M6 by a
command of their own. Without the hook the stage still runs, and
``make check-rules`` then fails on the trunk layers. After the detailed route,
every trunk net that carries a wire without its rule more than 1 um from its
own cells is routed again on its own, with the rest of the wiring standing, up
to twice.

Congestion
----------

The first route, on the placed database with its clock trees and repairs, did
not converge. Global routing kept 11 gcell edges in overflow after 36 rounds,
all on the west edge of the bank 0 column, and estimated that 35 % of the die
asked for more than detailed routing can fill. An annealing pass of the
placer brought the overflow down to one edge but left 34 % of the die above
that limit. A detailed route started on it against that advice had 458,214
violations after its first pass and still 13,641 when it was stopped at 25
minutes. A map of the global routes' demand over each layer's tracks showed a
band about 60 um high across the middle of the core, from the tag map to the
bank columns, at or above capacity on most gcells, while the north-east corner
and the south edge stayed below half. The cause is the placement, which packs
the lanes' XOR trees and the accumulator at the target density and leaves no
room for their wires.

Spreading the placement again with room for routes removed it. The global
route then ends without overflow in seconds, and the detailed route converges
to no violation. The clock tree stage did this at first, so the setup repair
of the placement stage worked on places that changed afterwards, and setup was
-100.4 ps after the tree. The placement stage now leaves that room itself (see
Placement), and the clock tree stage starts from its places.

.. list-table:: Congestion before and after the spreading
   :header-rows: 1

   * - Figure
     - As placed, with the annealing pass
     - Spread again
   * - Gcells whose busiest layer is above its tracks
     - 17 %
     - 2.3 %
   * - Global route overflow
     - 11 gcell edges
     - none
   * - Detailed route violations
     - 13,641 after 25 minutes, stopped
     - 0 after about 70 s
   * - Setup at SS after the tree and repair
     - -80.9 ps
     - -29.7 ps

Final database and GDS
----------------------

The final stage fills every free site with LVT and SLVT filler cells, so that
every row is filled and the taps stay, and writes the database, the DEF, the
netlist and the constraints before it extracts parasitics, since extraction
drops the router's patches. The extracted parasitics go to ``6_final.spef``
and are read back, so that the final slack is that of the routed wires at
each corner.

``flow/gds.py`` merges the final DEF with the kit's cell GDS in KLayout. It
names the LEF files itself, because the kit's technology file counts them
from the DEF's folder. The kit ships no layout for the memories, so the four
memory cells stay empty and the merge accepts only those (``fakeram*`` and
``fakeregfile*``). Any other cell without layout, or an orphan cell, fails the
merge. Given the LVT cell layouts alone, it named 86 SLVT cells and the four
memories as missing and failed.

ECO stage
---------

``make eco`` repairs the routed database on extracted parasitics. It opens an
incremental global route, extracts the parasitics and reads them back as
SPEF, repairs slew and load with a margin of 5 %, then hold with a margin of
2 ps and then setup if it still fails,
legalizes the new cells, closes the incremental route and routes in detail
what changed. The trunk nets keep their layers through the same hook as in the
route stage. The router's own check finds no violation on its result. The
final stage takes the ECO's database unless ``ROUTED_STAGE=5_route`` is
given.

Hand-off views
--------------

``make handoff-release`` writes release 2.0's set that chip integration takes
into ``build/handoff`` from the final layout as it stands and from a passing run
of the release bars (``build/signoff/full``), which ``make signoff`` makes. It
never starts a layout stage, so ``make gds`` comes first. The set and its use are described
in the Braeburn-PI integration, "Views".

The constraints of each mode are written again by ``scripts/write_sdc.tcl``
with every value expanded, because the committed ones compute their port
budgets in a procedure that the hand-off does not carry. It reads the mode's SDC on the final database with
the SS, TT and FF libraries in three scenes, so that the reference register
that each port budget counts from is the one nearest the mean arrival at
every corner, and records each constraint with its values and object names.
``scripts/read_sdc.tcl`` then reads each file in a session that holds only
the PDK's libraries, the hand-off netlist and its parasitics, and the target
fails on any warning or error after the read.

Each timing view is written in a session that has read only its own corner's
libraries, since with several corners loaded a view takes delays from the
wrong one. The views are written from the functional constraints without the
ports' driving cells (``braeburn_pi.model.sdc``), so that the integrating
level does not count its own drivers twice. Between the two SDC files the SS
view did not change. The memories keep their typical view at every corner, so
the memory paths in the SS and FF views are estimates. The view writer leaves
out the path exceptions that end on the synchronizers' first stages and warns
that the views may then be too tight there.

The abstract is written with every occupied layer obstructed over the whole
die. ``scripts/feedthrough_lef.py`` then opens the blocked tracks of M6 and
M7 (737 and 1,180 of them) in those obstructions, with room for a
minimum-width wire at minimum spacing on each, because the chip routes its
feedthroughs there. Written without this step, the abstract closed every
track.

``scripts/check_views.py`` compares the SS view's port arcs with the port
timing of the sign-off run named by ``SIGNOFF_RUN``, within 25 ps, and
``make check-views-broken`` and ``make check-sdc-broken`` show that the two
checks fail on a damaged view and a damaged SDC. ``make pin-table`` writes
the pin table of the integration notes from the final DEF.

Checks
------

Each check prints one line for each item, ``PASS`` or ``FAIL``, and a count at
the end, and exits non-zero when an item fails or cannot be measured. The DEF
that a check reads can be given on the command line (``RULES_DEF``,
``CLOCK_DEF``, ``SLVT_DEF``), which is how each was seen to fail.

``scripts/check_rules.tcl`` reads the routed DEF and the kit's LEF files as
text, so it depends on no layout tool. Its items are these:

.. list-table:: Manufacturability rules on the routed DEF
   :header-rows: 1

   * - Item
     - What is measured
   * - ``clock_trunk_rule``
     - every clock net that reaches no register, clock gate or macro carries
       the rule ``clock_trunk``
   * - ``clock_trunk_layers``
     - every wire and via of those nets lies on M5 or M6, except pin access,
       which is wire and vias below M5 that lie within 1 um of the outline of
       one of the net's own cells or of its port pin; nothing of these nets may
       lie on M7 or above, and an unrouted trunk net fails
   * - ``clock_trunk_spacing``
     - on M5 and M6, the distance from each shape of a trunk net (wires and
       via pads) to every shape of another net (wires, vias, supply straps and
       port pins) is at least twice the LEF minimum spacing, 0.048 um on M5
       and 0.064 um on M6; obstructions are not metal and do not count
   * - ``padding``
     - every cell of class CORE whose LEF has five or more pins, supplies
       counted, and every scan flop has at least one free site to its nearest
       cell on each side in its row; filler cells count as free, taps and end
       caps as cells
   * - ``blocked_tracks_M6``, ``blocked_tracks_M7``
     - no wire, via or port pin overlaps a blocked track, which is every
       fourth track of the DEF's own track grid, counted from the first track
       at or above the lowest row
   * - ``via_definitions``
     - every via named in a route is defined in the LEF or the DEF

``scripts/clock_report.tcl`` times the DEF at the slow corner, with the
functional constraints and clocks propagated. A routed DEF is extracted, a
placed one is estimated with the trunk nets priced on M5 and M6. For every
sink it takes the late arrival of the rising clock edge, with the constraints'
derates. Sinks are the clock pins of the edge-triggered registers and the
memories' clock pins. For each clock it reports the mean and largest
insertion delay, which must not exceed 380 ps, the smallest, and the skew as
the largest minus the smallest. Item ``sinks`` fails if a register or memory
clock pin has no arrival from either clock. It then gives the smallest and
largest insertion and the skew of each sink group on each clock: all
registers, the memories' clock pins, the port registers and the registers of
each unit. Port registers are those at which the timed paths from the data
inputs (every input but the clock pins) end, and those from which the paths
to the outputs start. A unit is the first part of an instance name (``u_accumulator``,
``u_tracker``, ``u_ingress``, ``u_tag_map``, ``u_lanes``,
``u_core_reset_sync`` and ``u_host_reset_sync``), and registers outside them
are listed as other registers. A group without a sink fails. ``CLOCK_SINKS``
names a table of every sink, which ``make clock-report`` writes to
``build/layout/clock_sinks.tsv``.

``scripts/slvt_share.tcl`` counts the logic and tie cells of the DEF by
threshold flavour, leaving out macros, taps and fillers, and fails when more
than 35 % of them are SLVT.

.. list-table:: Checks seen to fail on broken inputs
   :header-rows: 1

   * - Broken input (from ``6_final.def``)
     - Result
   * - one M5 segment of ``clknet_0_core_clk`` moved to M3
     - ``FAIL clock_trunk_layers: 1 shapes of 1 nets``
   * - one scan flop moved against its neighbour scan flop
     - ``FAIL padding: 2 sides of 87961 padded cells without a free site``
   * - one M6 signal wire moved onto a blocked track
     - ``FAIL blocked_tracks_M6: 1 wires, vias or pins on blocked tracks``
   * - the driver of one leaf clock net removed
     - ``FAIL sinks: 1 of 20237 register and macro clock pins without a clock
       arrival``
   * - every ``u_lanes`` instance renamed, in ``4_cts.def`` of commit 82e780b
     - ``FAIL group u_lanes: no sink found``
   * - every LVT cell renamed to its SLVT twin
     - ``FAIL slvt_share: 134624 of 134624 cells are SLVT``

Results
-------

The figures below come from the closure layout, built by ``make signoff`` on
a clean checkout with eight threads (run record "Closure and release 1.0").
Times are those between the stages' logs, and peak memory is the largest that
a stage's commands reported.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - ``place``
     - 46 s
     - 1.6 GB
     - 780 port buffers, 1,176 scan enable buffers, 125,560 logic cells
   * - ``cts``
     - 37 s
     - 2.5 GB
     - 116 trunk nets, 798 leaf nets, scan chains ordered along the leaves,
       1,600 hold buffers (53 before memory inputs)
   * - ``route``
     - 139 s
     - 3.9 GB
     - no overflow, 458 setup and 385 hold cells on the global routes, two
       tapered trunks routed again, 0 violations
   * - ``eco``
     - 20 s
     - 3.3 GB
     - 113 cells, 0 trunks off their layers, 0 violations
   * - ``final``
     - 11 s
     - 2.4 GB
     - 124,453 logic cells

.. list-table:: Worst slack and total negative slack (ps)
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - Placed, ideal clocks
     - 47.4 (0)
     -
   * - After the tree, before repair
     - -103.0 (-567)
     - -21.9 (-7,310)
   * - After repair behind the tree
     - 20.4 (0)
     - 5.0 (0)
   * - On the global routes, before repair
     - -54.4 (-623)
     - -0.6 (-1)
   * - On the global routes, after repair
     - 49.4 (0)
     - 7.3 (0)
   * - Routed and extracted
     - 59.7 (0)
     - 6.0 (0)
   * - After the ECO, extracted
     - 59.7 (0)
     - 6.6 (0)

.. list-table:: Clock trees at SS, routed and extracted
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion mean
     - Insertion max
     - Skew
   * - ``core_clk``
     - 23,071 registers, 28 memory pins
     - 260.2 ps
     - 277.7 ps
     - 58.3 ps
   * - ``host_clk``
     - 614 registers, 9 register file write clocks
     - 144.1 ps
     - 147.1 ps
     - 48.4 ps

SLVT cells are 7.4 % of the 124,453 logic cells. The limits report of the
final stage, taken with ``scan_en`` free, lists no slew, load or fanout
violation at SS. ``make check-rules`` passes
all seven items, and ``make check-floorplan`` passes every item but the
starting utilization, which ``signoff/pending`` lists.
