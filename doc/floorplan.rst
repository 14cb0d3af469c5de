Braeburn-PI floorplan
=====================

``braeburn_pi`` is laid out as one flat block with its 28 memories placed by
unit around the data flow. Completions enter on the north edge and are written
into a row of register files under their own pins. The tag map sits in the
north-west corner beside the row, the command contexts below it on the west
edge, the four accumulator banks in columns on the east side and the status
ring on the south edge. The CRC lanes and the rest of the logic fill the
space between them.

The layout scripts are ``flow/floorplan.tcl`` (with ``macros.tcl``,
``pins.tcl`` and ``pdn.tcl``), ``flow/scan_swap.tcl`` and ``flow/place.tcl``
(with ``scan_stitch.tcl``). ``make floorplan``, ``make scan`` and ``make place``
run them, each stage reading the database of the one before.
``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the placed
DEF to the numbers on this page, and ``make picture`` draws
``runs/braeburn_pi_placed.png``.

Outline
-------

The outline is a 1.6:1 rectangle whose core holds the synthesized cells, scan
flops included, and the macros at 56 % utilization. Tap cells, repair buffers
and the clock tree come on top of that figure.

.. list-table:: Area at the floorplan
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - ``fakeram_256x64`` (16.72 x 42.00 um)
     - 10
     - 7,022.4
   * - ``fakeram7_256x32`` (8.36 x 42.00 um)
     - 5
     - 1,755.6
   * - ``fakeram7_256x34`` (8.93 x 42.00 um)
     - 4
     - 1,500.2
   * - ``fakeregfile_64x64`` (8.36 x 28.00 um)
     - 9
     - 2,106.7
   * - Standard cells after the scan swap
     - 113,215
     - 18,362
   * - Total
     -
     - 30,747

Macro areas are those of the LEF views. The cell figure is the area of the
scan database (``2_scan.def``) of the netlist that placement run 13 of the
record "Placement timing at the slow corner" was made from, 113,243 instances
with ``LANES`` = 1. The swap replaces every ``DFFHQN`` flop by the ``SDFH``
flop of the same drive, which is five sites wider. The plan before synthesis
estimated 11,600 um2 of cells and a core of about 262 x 164 um. The measured
area is 58 % larger, so the outline grew with it.

The core is 30,747 / 0.56 = 54,905 um2. The core sits 2.16 um inside the
die on every side (eight rows, a multiple of the M4 and M5 pitches), so a die
of 1.6 H by H gives (1.6 H - 4.32)(H - 4.32) = 54,905, and H = 188.76 um. The
core height is rounded to whole rows and its width to whole sites.

.. list-table:: Outline
   :header-rows: 1

   * - Box
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die, (0, 0) to (302.022, 188.73)
     - 302.022
     - 188.730
     - 57,000.6
   * - Core, (2.16, 2.16) to (299.862, 186.57)
     - 297.702 (5,513 sites)
     - 184.410 (683 rows)
     - 54,899.2

The die aspect ratio is 1.600 and the utilization at the floorplan is
56.01 %. ``DIE_AREA`` and ``CORE_AREA`` in ``flow/flow.mk`` hold the outline.
An earlier outline of 294.57 x 184.14 um was sized from a two-lane netlist of
105,966 instances before the timing changes of the placement record, which
filled it to 58.9 %. The outline is fixed at RTL freeze from the netlist of
that day, with a new table above.

Macro placement
---------------

Every fakeram and fakeregfile has all of its signal pins on the west edge in
R0, on M4. A macro in MY has them on its east edge. Macros are found by master
and instance name, placed with x on the site grid of the core and y on the
48 nm M4 grid, so that each pin lies on a track.

.. list-table:: Macros
   :header-rows: 1

   * - Unit
     - Macros
     - Place
     - Orientation
   * - Tag map
     - four ``fakeram7_256x34``
     - north-west corner, top edges on the core edge, in two facing pairs
     - MY, R0, MY, R0 from west to east
   * - Completion FIFO
     - sideband file and eight data files, ``fakeregfile_64x64``
     - one row along the north edge from the tag map eastward, sideband file
       first, then the data files in bit order in four facing pairs
     - sideband R0, data files MY, R0, MY, R0, and so on
   * - Command contexts
     - two ``fakeram_256x64``
     - west edge, stacked under the tag map
     - MY, pins east
   * - Accumulator banks
     - per bank a partial CRC and a received guard ``fakeram_256x64`` and a
       count/flag ``fakeram7_256x32``
     - four columns in bank order against the east edge, flags at the bottom,
       guard above it, partial CRC on top, each column's logic channel on its
       west side
     - R0, pins west
   * - Status ring
     - one ``fakeram7_256x32``
     - south edge, 10 % of the core width east of the contexts
     - MY, pins east

In both runs the tag map ends at x = 52.94 um, the FIFO row runs from there to
x = 168.85 um (a row of 116 um), and the bank columns take x = 188.81 um to the
east edge of the core and y up to 132.48 um. The row therefore needs no room
above the bank columns, and the north-east corner above them is free for logic.

Channels and keep-outs
----------------------

.. list-table:: Gaps between macros
   :header-rows: 1

   * - Gap
     - Width (um)
     - Holds
   * - Pin channel of a facing pair (tag map, data files)
     - 6.48
     - the two macros' input registers, read logic and hold buffers
   * - Pin channel of the sideband file, against the back of the tag map
     - 6.48
     - the same, for the sideband file
   * - Logic channel west of each bank column
     - 9.18
     - the bank's read, merge and write logic
   * - Back to back, and between stacked macros
     - 2.16
     - no cells, since the rows there are cut away

Each macro keeps at least 5 um clear on its pin side. Rows are cut 1.08 um
(20 sites, four rows) around every macro, so no cell lies within that
distance, and the memories' grid keeps the same halo.

Pins
----

Signal pins sit on M4 on the west and east edges and on M5 on the north and
south edges.

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``cpl_data``
     - north
     - 64 bits over each data file, from its outer edge to the middle of its
       pin channel, in bit order from west to east
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_tag``, ``cpl_offset``,
       ``cpl_first_byte``, ``cpl_last_byte``, ``cpl_last``, ``cpl_error``
     - north
     - over the sideband file and its pin channel
   * - ``host_clk``, ``host_rst_n``
     - north
     - in the middle of the FIFO row, between data files 3 and 4
   * - ``tag_*``
     - west
     - along the tag map
   * - ``cmd_*``
     - west
     - along the command contexts
   * - ``vrd_*``, ``sts_*``
     - east
     - 40 um around the middle height of the bank columns
   * - ``core_clk``
     - south
     - within 1 um of the middle of the edge
   * - ``core_rst_n``, ``scan_en``
     - south
     - 2 to 6 um east of ``core_clk``
   * - ``scan_in[n]``, ``scan_out[n]``
     - south
     - together, chains 0 to 5 spread from west to east, chains 6 and 7 under
       the FIFO row

Power grid
----------

Signals route on M2 to M7. M8 and M9 carry only the grid, and their straps
run from edge to edge and are the block's supply pins, so that the chip's
grid can join the block from either layer. The blocked tracks of M6 and M7 (see below) decide the
width of the straps on those layers. A strap wider than the minimum width
of 0.032 um needs 0.072 um to its neighbour by the spacing table, and the
width table allows 0.032, 0.16 and 0.288 um. A 0.16 um strap between two
blocked tracks, which leave 0.224 um free, would need 0.304 um. It was tried
and the router's checker found 370 spacing markers against the blocked
tracks, so the M6 and M7 straps have the minimum width and run on the middle
free track. The only via between a 0.032 um M6 strap and M5 takes an M5 wire
of exactly 0.024 um, so the M5 straps have that width too.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.024
     - 2.40
     - straps, VSS 1.2 um from VDD
   * - M6
     - horizontal
     - 0.032
     - 2.56
     - straps on the middle free track of a blocked group
   * - M7
     - vertical
     - 0.032
     - 2.56
     - straps on the middle free track of a blocked group
   * - M8
     - horizontal
     - 1.60
     - 10.0
     - straps and supply pins
   * - M9
     - vertical
     - 1.60
     - 10.0
     - straps and supply pins

Rails join M5 through stacked vias. The grid builder makes no via between the
minimum-width M5 and M6 straps, so ``flow/pdn.tcl`` places the technology's
``VIA56`` at each crossing of two straps of one net (16,437 of them). The
M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, as
the kit's V6 and V8 spacing rules need. The M7 straps run to the die's edge.
Where an M7 strap stopped at the last M8 strap of its net, the end cut of the
V7 array lay 4 nm inside the M7 end, and the sign-off DRC deck reported 24
markers of V7.M7.EN.1 (11 nm on two opposite sides) along the north edge of
the core. Each memory's M4 supply rails join the M5 straps that cross it. The
router's checker, run on the floorplan database, finds no violation in the
grid, the blocked tracks and the taps.

Manufacturability rules
-----------------------

``flow/make_rules.tcl`` writes the rules into ``build/rules/`` at build time
from the installed kit's technology LEF, cell LEFs and track definitions, so
they follow the kit and the outline. ``make rules`` runs it.

.. list-table:: Rules
   :header-rows: 1

   * - Rule
     - Generated
     - Applied
   * - Clock nets above the leaf buffers route on M5 and M6 at double spacing
     - ``clock_ndr.tcl``: rule ``clock_trunk`` with 0.048 um spacing on M5 and
       0.064 um on M6, LEF widths on every layer
     - created in the floorplan database, assigned at the clock tree stage
   * - One site of padding on each side of scan flops and of every cell whose
       LEF has five or more pins, supplies counted
     - ``padding.tcl`` and ``padded_masters.txt``: 326 masters, 163 of the 212
       in each of the LVT and SLVT libraries, every ``SDFH`` among them
     - before global and detailed placement
   * - Every fourth M6 and M7 track, counted from the core origin, blocked
     - ``blocked_tracks.tcl`` and ``blocked_tracks.txt``: an obstruction of the
       track's width over the whole die on the first track at or above the
       core origin (2.192 um on both layers) and every 0.256 um from it, 719
       on M6 and 1,151 on M7
     - in the floorplan database

The padding rule takes in NAND2, XOR2 and most other logic cells, and leaves
out inverters, buffers, ties, taps and fillers. Two padded neighbours stand at
least two sites apart.

.. list-table:: Cost of the padding in the 107,003-instance run
   :header-rows: 1

   * - Item
     - Sites
     - Share of the row sites
   * - Row sites of the core, after the cuts around the macros
     - 2,546,313
     - 100 %
   * - Synthesized cells with scan flops (16,986 um2)
     - 1,165,035
     - 45.8 %
   * - Tap and end cells (8,805)
     - 17,610
     - 0.7 %
   * - Padding of 87,340 cells, two sites each
     - 174,680
     - 6.9 %

The padding costs 174,680 sites, or 2,547 um2, which is 4.9 % of the core and
takes the rows from 46.4 % to 53.3 % full before placement adds its buffers.
Global placement then sees 20,114 um2 of cells, padding and timing buffers in
36,868 um2 of free core, a density of 0.55 against its target of 0.60, so the
outline has room for the padding.

For the netlist of RTL freeze (113,243 instances, 18,362 um2 of cells with
scan flops) the rule pads 90,209 cells, 180,418 sites or 2,630 um2, which is
4.8 % of the 54,899 um2 core. Cells and padding then take 21,000 um2, about
50 % of the 42,514 um2 of core left beside the macros, before placement adds
its buffers, so the outline has room for the padding. The padded count is that
of the floorplan check on the placed database.

Scan chains
-----------

Scan is inserted by the flow. After the floorplan, every ``DFFHQN`` flop
becomes the ``SDFH`` flop of the same drive with ``scan_en`` on its SE pin.
The reset synchronizers and the ready registers are cleared asynchronously,
have no scan twin and stay off the chains. After global placement the chains
are stitched by location, and ``scan_out`` is driven by the last flop of its
chain in place of the tie cell of the RTL.

.. list-table:: Chains in the 107,003-instance run
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 5
     - ``core_clk``
     - 3,263 or 3,264
   * - 6 and 7
     - ``host_clk``
     - 306 and 305

The flops of one clock are cut into strips of equal count from west to east,
one strip a chain. A chain walks its strip north on the west half and back
south on the east half, so that both its ends lie near its pins on the south
edge. The two stages of each ``pi_sync`` bit stay next to each other, first
stage then second, so no chain ends on a first stage and a first stage feeds
only its own second stage. ``scan_en`` drives its loads (23,688 in the
closure layout, the scan flops and the clock gates' test enables) through a
tree built over clusters of nearby loads, with leaves of at most 32 loads on
``BUFx6f`` and the root buffer beside the pin, which placement builds on its
final spread, as the layout flow describes. Once the clock trees stand, the
tree stage orders each chain along the clock leaves, keeping its first and
last flop, so that few hops join flops on different leaves.

Placement
---------

Placement runs in two passes, as the Braeburn-PI layout flow describes. A
first global placement gives rough places, on which the spare cells are placed
and the scan chains stitched. The second pass, driven by timing and by room
for routes at a target density of 0.60, spreads the cells with the chain and
``scan_en`` wires in the netlist. Design repair, setup repair and detailed
placement follow.

.. list-table:: Placement of the 107,003-instance netlist
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization, placed (cells, taps, buffers and macros over the core)
     - 58.7 %
   * - Worst setup slack, ``core_clk``, at SS with ideal clocks
     - -350.4 ps (4,623 failing endpoints)
   * - Worst setup slack, ``host_clk``
     - +847.8 ps
   * - Worst hold slack, ``core_clk`` and ``host_clk``
     - -1.3 ps and -7.3 ps, before the clock tree and hold repair

Setup on ``core_clk`` misses by far. The worst paths run from the
accumulator's scheduler through a bank's read, merge and write logic to the
bank macros (-350 ps) and to the verdict compare registers (-341 ps). The
worst of them has 25 levels of logic that take 889 ps, and 130 ps of wire over
548 um, since it crosses four times between the middle of the core and the
bank columns. The lane queue (-205 ps into the status ring, -199 ps into the
scheduler) and the tracker's slot counters (-222 ps, 1,022 endpoints) follow.
The logic alone is longer than the period, so these paths need shorter logic
in the RTL.

Spare cells
-----------

Release 2.0 carries spare cells, so that the change after it can be made in
the metal layers alone. ``flow/spares.tcl``, which placement runs after its
first global placement and before the scan chains are stitched, makes them in
small clusters where a fix is likely, ties their inputs off and fixes them in
place. A spare is named ``spare_<site>_<cluster>_<kind>_<n>`` (for example
``spare_tracker_7_nand_2``), and a memory's delay buffers
``spare_<unit>_memory_<kind>_<n>``.

Count and mix
~~~~~~~~~~~~~

The one change measured on this block is the functional ECO of release 1.1
(Release history). Its edit list added 178 gates and 21 registers. Built from
spares, each gate takes the spares below, since an AND or OR gate is a NAND2
or NOR2 and an inverter and a wide or compound gate takes several.

.. list-table:: Release 1.1's change rebuilt from spares
   :header-rows: 1

   * - Masters of the change
     - Cells
     - Spares for each
   * - ``INVx1``
     - 75
     - INV
   * - ``AND2``, ``AND3``, ``AND4``, ``AND5``
     - 7, 9, 13, 10
     - NAND2 and INV; NAND2, NOR2 and INV; two NAND2 and NOR2; two NAND2,
       NOR2 and two INV
   * - ``OR2``, ``OR3``, ``OR4``, ``OR5``
     - 12, 5, 5, 5
     - the same with NAND2 and NOR2 swapped
   * - ``NOR2``
     - 2
     - NOR2
   * - ``AO21``, ``AO32``, ``AO33``
     - 3, 9, 11
     - AOI21 and INV; AOI22, NAND2 and two INV; AOI22, two NAND2 and three
       INV
   * - ``OA21``, ``OA22``, ``OA211``, ``OA332``
     - 3, 4, 1, 4
     - OAI21 and INV; OAI22 and INV; OAI21, NAND2 and two INV; OAI22, two
       NOR2 and three INV
   * - ``DFFHQNx1``
     - 21
     - scan flop

The change takes 457 spares: 213 INV (47 %), 109 NAND2 (24 %), 79 NOR2
(17 %), 21 flops (5 %), 35 AOI and OAI cells (8 %). A cluster holds 23 spares
in about these shares, with at least one cell of each kind, so that every
cluster can build every form: eight INV, four NAND2, three NOR2, one each of
AOI21, AOI22, OAI21 and OAI22, one flop, and one each of three kinds that
release 1.1 did not use but a datapath or select fix needs (BUF, XOR2 and
AO22). The kit has no two-input multiplexer, so a multiplexer is an AO22 spare
and an inverter. The spares hold about four changes of release 1.1's size.
The clusters hold 1,844 cells, ties included, 1.5 % of the 124,453 cells that
release 1.0 placed. Every spare is an LVT cell at the drive that synthesis
uses, outside the platform's dont-use list, except the scan flop.

.. list-table:: Spare masters
   :header-rows: 1

   * - Kind
     - Master
   * - Inverter, buffer
     - ``INVx1``, ``BUFx2``
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
   * - AOI21, AOI22, OAI21, OAI22
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``
   * - XOR2, AO22
     - ``XOR2x2``, ``AO22x1``
   * - Scan flop
     - ``SDFHx1``, the master of the scan swap, which the dont-use list
       keeps from synthesis and repair
   * - Ties
     - ``TIEHIx1``, ``TIELOx1``
   * - Memory delay buffer
     - ``BUFx2``

Sites and clusters
~~~~~~~~~~~~~~~~~~

Release 1.1 changed 98 cells in the accumulator's unpack and check logic and
101 in the tracker's command port and context, counted by the register that
each cone of the edit list ends on. The tag map and the ingress control had no
change, and each is counted as half a changed unit. The clusters are shared
among the four sites in about that ratio. A site's clusters are centred by
k-means over the registers of its likely fix logic after the first global
placement, so that they follow that logic across the die. The per-slot
counters of the tracker, the per-tag state of the tag map and the wide data
registers of the tag map and the ingress are left out, because a fix there
would be a change of the unit's control or datapath logic elsewhere.

.. list-table:: Sites
   :header-rows: 1

   * - Site
     - Registers that place the clusters
     - Clusters
   * - Accumulator
     - ``u_accumulator.*``, the unpacker and its checks included
     - 24
   * - Tracker
     - ``u_tracker.*`` without ``u_counters``
     - 25
   * - Tag map
     - ``u_tag_map.*`` without ``u_state``, ``beat_data`` and
       ``request_tag_halves``
     - 12
   * - Ingress control, ``core_clk``
     - ``u_ingress.u_core.*`` without ``tagged_halves``, and the read pointer
       and request synchronizers
     - 10
   * - Ingress control, ``host_clk``
     - ``u_ingress.u_host.*`` without ``write_data``, and the write pointer
       synchronizer
     - 2
   * - Lanes
     - lane control (``stage_*``, ``side_*``, ``early_*``, ``second``,
       ``ready``)
     - 1

The lanes get one cluster of ten inverters and seven buffers beside their
control registers. A fix of the lanes' byte masks, shift control or format
selects is synthesized flat and can use any spare, so it takes the nearest
clusters of the accumulator, the tag map or the ingress. More spares among
the lanes would add padded cells to the congestion of the ingress and the
shift network, and a fix inside the XOR matrices would change logic that
synthesis builds apart.

Every cluster shares one ``TIELOx1`` and one ``TIEHIx1``, which count in the
budget. Each input of a spare gate and the D input of each spare flop are tied
to the cluster's tie-low, 44 pins in a cluster of a few micrometres. The
tie-high drives nothing and stands ready for a change that needs a constant
one. A tie for every tied input would have taken 3,279 tie cells (3,229 spare
inputs and 50 delay buffers, in the layout of the table below) in place of the
84 tie-lows. Spare
outputs are left open. The spare gates, the ties and the tie nets are
dont_touch, so that design repair and setup repair neither size, buffer nor
remove them.

Spare flops
~~~~~~~~~~~

A spare flop takes the clock of most of the site's registers within 20 um of
its cluster's centre. Each register's clock is traced back through the clock
gates and buffers to its port, as the scan stitching does. The two clusters
at the host side of the ingress hold three ``host_clk`` flops each, in place
of two inverters, and every other cluster one ``core_clk`` flop. A spare
flop's CLK is on the clock port's net before the tree is built, so the tree
builder balances it as a sink like any register. SE is on ``scan_en``, and SI
and QN are left to the stitching, which takes the spares into the chains by
location. The tree stage later reorders them with the other flops. The flops
are not dont_touch, because the tree builder must reconnect their clock pins.
Repair cannot resize them, since every ``SDF`` master is on its dont-use list.

Placement of the spares
~~~~~~~~~~~~~~~~~~~~~~~

The spares are placed FIRM on the site grid before the final spread. A cluster
fills every other row outwards from its centre, its cells two sites apart, so
ordinary cells and routes pass through it and every spare keeps the free site
of the padding rule against its neighbours. The final global placement, the
repairs and every later legalization move the logic around the spares and
leave them where they are. The DEF writes them as FIXED. The logic that placed
a cluster can move away from it in the final spread, by up to a few tens of
micrometres. Placed as movable cells instead, the final spread scattered
spares over up to 158 um from their centres (scratch run, not kept). ``make
spare-table`` writes the table below from the placed or final DEF. It fails
when a DEF has no spares, when a spare lies more than 8 um from its cluster's
centre, when a delay buffer lies more than 6 um from its memory, or when a
memory keeps other than five delay buffers and one tie.

.. include:: spare_table.rst

Memory delay buffers
~~~~~~~~~~~~~~~~~~~~

A memory whose data bits are partly tied today (``wd_in`` or ``wdata_in``
driven by a tie cell) keeps five ``BUFx2`` delay buffers and a ``TIELOx1`` of
its own in its pin channel, about 2 um from the pin edge, beside those bits.
Ten of the 28 memories have such bits. The others use every data bit, so no
new bit can be stored in them. A data bit that a change connects to a memory
needs a hold chain at the fast corner, and a spare flop alone is about 20 ps
short of the memory's hold time there. ``BUFx2`` is the buffer that release
1.0's hold repair put in front of the memories. Its routed layout (commit
b84a9b4) has such chains in front of 95 memory inputs: 71 of one buffer, 18
of two, 5 of three and one of four. Five buffers cover the longest chain with
one to spare. They are counted apart from the clusters.

Using a spare
~~~~~~~~~~~~~

A metal-only change takes the spares nearest to the logic it fixes. The
spare's dont_touch is cleared, each input that the fix needs is cut from the
tie net and wired to its driver, and the output is wired to the loads. Unused
inputs stay tied. A spare flop keeps its clock leaf, its scan enable and its
place in the chain. Only D is cut from the tie, and QN takes the new loads
beside the next flop's scan input. A new memory bit takes the memory's delay
buffers in a chain between its driver and the pin, and the pin is cut from its
tie. Only the changed nets are routed again.

Clocking
--------

Each clock has one tree, built from its pin after placement by the tree
builder. ``core_clk`` enters in the middle of the south edge and ``host_clk``
on the north edge over the middle of the FIFO row, between data files 3 and
4. ``flow/cts.tcl`` finds the sinks by query, prints where they lie and
builds the trees, and ``scripts/clock_report.tcl`` (``make clock-report``)
measures them by sink group.

.. list-table:: Clock entry points and sinks
   :header-rows: 1

   * - Clock
     - Pin at (um)
     - Sinks
   * - ``core_clk``
     - (150.1, 0.0)
     - 24,622 registers and clock gates, the ``clk`` pins of the 19 RAMs and
       the ``rclk`` pins of the nine register files
   * - ``host_clk``
     - (118.5, 188.7)
     - 614 registers, the ``wclk`` pins of the nine register files

.. list-table:: Register regions of ``core_clk``, by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Memories
     - Box of its registers and memories (um)
   * - ``u_tracker``
     - 12,758
     - 3 (two contexts, status ring)
     - (2.2, 2.2) to (299.7, 169.6)
   * - ``u_accumulator``
     - 4,762
     - 12 (four bank columns)
     - (74.8, 2.2) to (299.8, 179.6)
   * - ``u_tag_map``
     - 4,043
     - 4
     - (2.2, 11.3) to (247.2, 186.5)
   * - ``u_lanes``
     - 2,703
     -
     - (92.4, 7.0) to (299.7, 186.6)
   * - ``u_ingress`` (read side)
     - 352
     - 9 (register file read ports)
     - (12.7, 64.5) to (168.8, 186.5)

The tracker's slot counters and the tag map's state spread over most of the
core, so the tree has no unit of its own to aim at and is built over clusters
of nearby sinks. The 612 ``host_clk`` registers of ``u_ingress`` and the two
of its reset synchronizer lie along the FIFO row, between y = 156.6 um and
the core's top edge, so the ``host_clk`` tree has only that band to reach.

Tree
~~~~

The tree builder forms leaf clusters of at most 64 sinks within 60 um and
drives each from one leaf buffer. It joins the clusters upward, with no wire
longer than 100 um between two tree cells, to a ``BUFx24`` root beside the
pin. Every tree cell is an SLVT buffer (``BUFx4f``, ``BUFx6f``, ``BUFx8``,
``BUFx12f`` and ``BUFx16f``), so that all branches scale alike from SS to FF,
and no inverter is used. Each memory clock pin is a branch of its own, a
buffer whose net has only the memory's pin as load, because one memory clock
pin (25 fF) loads like 50 flop clock pins (0.46 fF each). The nets above the leaf buffers carry the
rule ``clock_trunk`` and route on M5 and M6 (Manufacturability rules).

.. list-table:: Trees of the layout of commit 82e780b
   :header-rows: 1

   * - Clock
     - Leaf buffers
     - Levels, pin to register
     - Builder's estimate at SS
   * - ``core_clk``
     - 841
     - 7 to 9
     - 217.1 to 274.1 ps, 34,748 um of wire
   * - ``host_clk``
     - 38
     - 3 to 5
     - 93.3 to 139.4 ps, 889 um of wire

The two trees have 126 trunk nets and 879 leaf nets.

Insertion delay and skew targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 380 ps of insertion delay at SS on both clocks. The farthest
``core_clk`` sinks are at the tag map in the north-west corner, 148 um west
and 187 um north of the pin, which is 335 um of wire. With tree cells at
most 100 um apart that path holds at least four trunk cells before the
cluster levels, and the builder makes 7 to 9 levels in all at about 30 ps
each. The target is 300 ps at SS, which leaves 80 ps (21 % of the limit) for
the difference between the builder's estimate and the routed wires and for
later changes to the tree's loads. ``host_clk`` reaches no sink more than
140 um from its pin, and its target is 160 ps.

Skew has three targets, one for each kind of sink, because the whole
clock's figure is set by the memories, which the builder clocks ahead of the
registers.

.. list-table:: Skew targets at SS
   :header-rows: 1

   * - Sinks
     - Target
     - Reason
   * - All registers of one clock
     - 30 ps
     - skew of this size left the registers' data pins clear of hold misses
   * - Port registers
     - every one within 15 ps of the registers' mean arrival
     - half of the 30 ps that sign-off allows, since port budgets count from
       that mean
   * - Memory clock pins
     - none later than the latest register, none more than 50 ps ahead of
       the registers' mean
     - the memories need 50 ps of hold at their inputs, and an early clock
       gives it, while the same offset comes off the setup of the paths into
       the memories

In the tree-stage trial with clusters of 64 sinks (25.0 ps of register
skew), 926 endpoints were within 5 ps of a hold miss at FF before repair.
Of these, 599 were port inputs, 316 scan inputs fed from a flop on another
leaf and 11 memory inputs, and none was a register's data pin. Hold buffers
are therefore spent at the ports and on scan hops between leaves, and a
register skew up to 30 ps costs little more.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay itself is not charged to them. A port register that is
clocked d ps after the mean takes d ps from its output paths, and the
tightest inside budget is 348.7 ps on ``vrd_`` and ``sts_``. The port target
keeps that loss under 15 ps, or 4 % of the budget.

Measured trees
~~~~~~~~~~~~~~

The figures come from ``make clock-report`` on the routed and extracted
``6_final.def``, at SS with the constraints' derates. The frozen layout is
that of commit 2663e88 rebuilt from the frozen netlist, which repeats the
figures of the layout of 02bfac8. The designed trees are the layout of
commit 82e780b built the same way (``make final`` from the frozen netlist,
four threads).

.. list-table:: Insertion (min to max) and skew at SS, routed
   :header-rows: 1

   * - Sinks
     - Frozen layout, 2663e88
     - Designed trees, 82e780b
   * - ``core_clk``, all sinks
     - 222.4 to 273.3 ps, 50.8 ps
     - 230.3 to 290.9 ps, 60.5 ps
   * - ``core_clk`` registers
     - 251.4 to 273.3 ps, 21.9 ps
     - 265.5 to 290.9 ps, 25.4 ps
   * - ``core_clk`` memory pins
     - 222.4 to 268.2 ps, 45.8 ps
     - 230.3 to 279.8 ps, 49.5 ps
   * - ``core_clk`` port registers
     - 252.9 to 271.8 ps, 18.9 ps
     - 266.5 to 284.7 ps, 18.2 ps
   * - ``u_accumulator``
     - 15.8 ps
     - 24.4 ps
   * - ``u_tracker``
     - 17.4 ps
     - 24.5 ps
   * - ``u_tag_map``
     - 19.2 ps
     - 25.3 ps
   * - ``u_lanes``
     - 14.5 ps
     - 25.0 ps
   * - ``u_ingress``, ``core_clk``
     - 16.6 ps
     - 17.6 ps
   * - ``host_clk``, all sinks
     - 91.5 to 141.2 ps, 49.7 ps
     - 93.8 to 143.7 ps, 49.8 ps
   * - ``host_clk`` registers
     - 129.2 to 141.2 ps, 12.0 ps
     - 134.8 to 143.7 ps, 8.8 ps
   * - ``host_clk`` register file ``wclk`` pins
     - 91.5 to 99.5 ps, 8.0 ps
     - 93.8 to 100.9 ps, 7.1 ps
   * - ``host_clk`` port registers
     - 129.3 to 141.2 ps, 11.9 ps
     - 135.0 to 143.7 ps, 8.7 ps

.. list-table:: Layout results of the same two runs
   :header-rows: 1

   * - Figure
     - Frozen layout, 2663e88
     - Designed trees, 82e780b
   * - Hold buffers at the tree stage (before memory inputs)
     - 2,628 (37)
     - 2,537 (58)
   * - Hold buffers on the global routes
     - 2,223
     - 1,619
   * - Cells added by the ECO
     - 138
     - 59
   * - Setup and hold at the end, by the flow's timer
     - +28.1 ps at SS, +8.4 ps at FF
     - +36.3 ps at SS, +5.9 ps at FF
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

Both trees meet the insertion targets and the limit. The designed trees take
15 % fewer hold cells, 4,215 against 4,989, and end with 8 ps more setup
slack. The register skew of ``core_clk`` grew from 21.9 to 25.4 ps, within
its target, because the larger leaf clusters span more of the core, and the
whole clock's skew grew with it to 60.5 ps. The memory pins of ``core_clk``
arrive between 3.1 ps after and 46.4 ps before the registers' mean of
276.7 ps, and the ``wclk`` pins 38.9 to 46.0 ps before the ``host_clk`` mean
of 139.8 ps, so the memory target holds. The port registers meet theirs on
both clocks.

The closure layout (the RTL that bounds the verdict latency under bank
contention, with the scan chains ordered along the clock leaves after the
tree, built by ``make gds`` with eight threads) has the same trees. Its clock
report on the routed and extracted database gives these figures, and the
targets hold.

.. list-table:: Insertion (min to max) and skew at SS, closure layout
   :header-rows: 1

   * - Sinks
     - ``core_clk``
     - ``host_clk``
   * - all sinks
     - 219.3 to 277.7 ps, 58.3 ps
     - 98.7 to 147.1 ps, 48.4 ps
   * - registers
     - 250.8 to 277.7 ps, 26.9 ps
     - 142.2 to 147.1 ps, 4.9 ps
   * - memory clock pins
     - 219.3 to 271.8 ps, 52.4 ps
     - 98.7 to 101.2 ps, 2.4 ps
   * - port registers
     - 252.3 to 275.0 ps, 22.7 ps
     - 142.2 to 147.1 ps, 4.9 ps
   * - ``u_accumulator``, ``u_tracker``, ``u_tag_map``, ``u_lanes``,
       ``u_ingress``
     - skew 26.6, 26.9, 18.5, 24.7 and 12.3 ps
     - ``u_ingress`` 4.9 ps

The registers' mean arrival on ``core_clk`` is 260.2 ps at SS, so the memory
pins arrive at most 40.9 ps before it and the port registers lie within
15 ps of it at both ends (252.3 and 275.0 ps). The tree stage added 1,621
hold buffers and the whole flow 2,125, against 4,215 with the designed trees
alone, because the scan hops no longer cross leaves (run record "Cell growth
in the layout flow").

The settings were chosen by trials of the tree stage alone, each from the
same spread placement of the frozen netlist, with the stage's own setup and
hold repair and ``make clock-report`` on its ``4_cts.def``. The scripts that
ran them are not kept. The first setting of the table was also taken through
routing with the flow (uncommitted): its tree stage added 2,879 hold buffers
against 2,599 in the trial, and it ended with 5,088 hold cells in all, setup
+30.6 ps, hold +3.6 ps and 25.8 ps of ``core_clk`` register skew. A trial
and a flow run with the same settings can therefore differ by about 10 % in
the hold count, while a second flow run of commit 82e780b repeated its
figures.

.. list-table:: Tree-stage trials
   :header-rows: 1

   * - Tree
     - Hold buffers
     - ``core_clk`` registers, insertion and skew
   * - SLVT, clusters of 48 within 40 um, 80 um wires
     - 2,599
     - 258.1 to 272.8 ps, 14.7 ps
   * - the same in LVT
     - 3,311
     - 298.8 to 318.1 ps, 19.4 ps
   * - SLVT, clusters of 64 within 60 um, 100 um wires
     - 2,350
     - 256.9 to 281.9 ps, 25.0 ps
   * - the same, memory pins on own buffers two levels above the nearest
       register leaf
     - 3,117
     - 257.2 to 287.8 ps, 30.6 ps
   * - SLVT, clusters of 24 within 25 um, 60 um wires, clock wires priced as
       M5, memory pins one level above the nearest leaf
     - 3,916
     - 272.3 to 296.1 ps, 23.8 ps
   * - SLVT, clusters of 64 within 60 um, 100 um wires, only the nine
       ``wclk`` pins on own buffers two levels above the nearest leaf, in a
       whole flow run stopped after the tree stage
     - 3,197
     - not measured

Moving the memory pins closed the memories' offset (``host_clk`` skew 22.5 ps
at the tree stage), but the hold buffers rose by a third. On ``core_clk`` the
new buffers loaded the trunk nets that fed them. With only the ``wclk`` pins
moved, the total hold miss at FF before repair grew from 6,629 to 9,500 ps.
The memories therefore stay on the builder's own branches.
