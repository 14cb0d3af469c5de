Cell growth in the layout flow
==============================

The synthesized netlist of the frozen RTL has 113,215 cells, macros left out,
and the routed database of commit 02bfac8 has 143,541, so the layout flow
added 30,326 cells. ``scripts/cell_growth.py`` sorts the instances of the
synthesized netlist and of each stage DEF by the names that the steps give
them and prints the logic cells of each kind after each stage::

    python3 scripts/cell_growth.py build/synth/braeburn_pi.v \
      build/layout/3_place.def build/layout/4_cts.def build/layout/5_route.def \
      build/layout/5_eco.def build/layout/6_final.def

The script stops with exit 1 on an instance of no known kind, a DEF without a
complete ``COMPONENTS`` section, a component count that differs from the one
read, or a missing file. Each of these was seen to stop it, on copies of the
stage DEFs with one instance renamed, the file cut after 5 MB and the
declared count raised by one. Cells of the placer's own timing repairs and of
setup repair carry the same names, so the ``place:`` lines of the stage log
separate them.

Before
------

The layout of commit 02bfac8, that of "Second whole sign-off run", counted by
the script:

.. list-table:: Logic cells by kind after each stage, before
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placed
     - Clock trees
     - Global route
     - ECO
     - Final
   * - From synthesis
     - 113,215
     - 112,563
     - 111,571
     - 111,558
     - 111,558
     - 111,558
   * - Tie cell copies
     -
     - 692
     - 691
     - 691
     - 691
     - 691
   * - Port buffers
     -
     - 774
     - 770
     - 770
     - 770
     - 770
   * - Scan enable tree
     -
     - 2,341
     - 2,341
     - 2,341
     - 2,341
     - 2,341
   * - Clock tree
     -
     -
     - 753
     - 753
     - 753
     - 753
   * - Setup repair
     -
     - 12,925
     - 17,853
     - 18,399
     - 18,399
     - 18,399
   * - Slew and load repair
     -
     - 3,093
     - 3,995
     - 3,983
     - 3,983
     - 3,983
   * - Hold
     -
     -
     - 2,651
     - 4,908
     - 5,046
     - 5,046
   * - Placed cells
     - 113,215
     - 132,388
     - 140,625
     - 143,403
     - 143,541
     - 143,541

Setup repair made 18,399 cells, 61 % of the growth. Three causes add up. The
timing-driven placer kept the buffers of its own repairs (2.5 % of the cell
area). Setup repair at placement then ran with a fixed list of moves that
leaves out cell moves and most rebuilds. Its sizing pass first made the 26
failing endpoints worse (-77.6 ps became -106.9 ps on 159 endpoints), and its
buffering pass then inserted 8,897 buffers and removed 4,593. Last, the clock
tree stage spread the placement again with room for routes, so the paths that
placement had repaired changed. Setup was -100.4 ps after the tree, and repair
behind the tree added 4,928 cells more.

Slew and load repair made 3,983 cells: 5,399 buffers at placement for 1,990
slew violations, less those that setup repair took out, and 902 more after
the second spread, which stretched the nets again (1,056 slew violations).

Hold made 5,046 cells. Behind the tree 960 endpoints missed hold at FF by up to
27.1 ps and took 2,651 buffers. This share follows the skew (50.8 ps on
``core_clk``) against the hold uncertainty of 8 ps, so it depends on the
clock trees. On the global routes only 40 endpoints missed hold, by 7.4 ps at
worst and 40 ps in total, yet repair with a margin of 2 ps inserted 2,223
buffers, because it also pads endpoints that meet the margin narrowly. The ECO
added 138 in the same way with no endpoint failing. The flow's hold at FF
ended at +8.4 ps on this layout and sign-off's at +4.5 ps.

The scan enable tree had 2,341 buffers, leaves of 16 loads, because it was
built on one placement and used on another. Every port has a buffer (770),
which sign-off's electrical check asks for. Slew repair gives each load of a
tie cell that is far from it a copy of the tie cell (691). These two were left
as they are.

Fixes
-----

Each fix is made where its share arises:

- The placement stage now leaves room for routes itself. A rough placement
  for wire length gives the chains their order, and the final spread is then
  driven by timing and routes with the chain and ``scan_en`` wires in the
  netlist. The clock tree stage no longer spreads the placement, so setup
  repair works on the places that the tree sees.
- The placer's own timing repairs are dropped in the final spread, and slew,
  load and setup are repaired once on the final places.
- Setup repair at placement uses the repair's whole set of moves in place of
  the fixed list.
- The ``scan_en`` tree is built on the final places with leaves of at most 32
  loads under ``BUFx6f``, 1,171 buffers in place of 2,341, and its slews are
  repaired at placement with the case analysis lifted.

The target density stays at 0.60. With the chain wires counted, the placer
raised it to 0.71 as its routing estimate asked, and its last estimate put
the top 1 % of gcells at 1.19 of capacity, against 1.23 after the spread that
the clock tree stage used to make. On the global routes 33 % of the die asks for more than detailed routing can fill, against 40 %
before, and no gcell edge is short of tracks.

Hold margins are unchanged. The padding of endpoints that meet hold narrowly
costs about 2,000 cells at the global route, and a margin just under zero
would end it. The flow's hold at FF would then end near 0 ps, while on the
layout before sign-off read hold 3.9 ps below the flow, so the padding stays
until a layout without it has been timed by sign-off.

After
-----

The layout was rebuilt from the floorplan with the frozen RTL's synthesized
netlist, in ``build/integ3``, by this command on the scripts of commit
a2401a1 (their ``flow/place.tcl`` differed from the one run in two comments
only)::

    make final BUILD=build/integ3 THREADS=4 -o build/integ3/synth/braeburn_pi.v

The ``-o`` keeps the netlist, because the change of the shift constraints
makes synthesis stale for make. The netlist is byte for byte that of the
frozen RTL.

.. list-table:: Logic cells by kind after each stage, after
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placed
     - Clock trees
     - Global route
     - ECO
     - Final
   * - From synthesis
     - 113,215
     - 112,210
     - 111,339
     - 111,330
     - 111,330
     - 111,330
   * - Tie cell copies
     -
     - 693
     - 693
     - 693
     - 693
     - 693
   * - Port buffers
     -
     - 780
     - 780
     - 780
     - 780
     - 780
   * - Scan enable tree
     -
     - 1,171
     - 1,171
     - 1,171
     - 1,171
     - 1,171
   * - Clock tree
     -
     -
     - 822
     - 822
     - 822
     - 822
   * - Setup repair
     -
     - 9,409
     - 10,571
     - 12,253
     - 12,253
     - 12,253
   * - Slew and load repair
     -
     - 6,444
     - 6,076
     - 6,000
     - 6,000
     - 6,000
   * - Hold
     -
     -
     - 3,160
     - 5,114
     - 5,315
     - 5,315
   * - Placed cells
     - 113,215
     - 130,707
     - 134,612
     - 138,163
     - 138,364
     - 138,364

.. list-table:: Final figures, flow timer, before and after
   :header-rows: 1

   * - Figure
     - Commit 02bfac8
     - After
   * - Placed cells
     - 143,541
     - 138,364
   * - Cells added by the flow
     - 30,326
     - 25,149
   * - Cell area, utilization
     - 33,523 um2, 61 %
     - 33,300 um2, 61 %
   * - Setup at SS after the tree, before repair
     - -100.4 ps
     - +29.4 ps
   * - Setup at SS on the global routes, before repair
     - -75.5 ps
     - -134.8 ps
   * - Setup at SS, final
     - +28.1 ps
     - +19.0 ps
   * - Hold at FF, final
     - +8.4 ps
     - +4.9 ps
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

The flow now adds 5,177 cells fewer. Setup repair and slew repair together
made 18,253 cells in place of 22,382, and the scan enable tree 1,170 fewer.
The split between the two repairs moved, because slew repair now buffers the
nets that the placer's own repairs used to buffer. Hold grew by 269 cells.
Behind the tree 1,168 endpoints missed hold by up to 28.6 ps and took 3,128
buffers, 477 more than before. The unchanged tree settings gave a skew of
62.1 ps on ``core_clk`` on the new placement (``make clock-report``, routed
and extracted at SS), against 50.8 ps, and 308.4 ps of mean insertion
against 262.8 ps. The hold figures follow that skew and are to be judged
again with the reworked trees.

Setup on the global routes reads 148 ps worse than after the repair behind
the tree, against 95 ps before, and its repair made 1,608 cells in place of
555. The estimate of placed wires is the first suspect and was not changed
here. Why the step grew was not found.

The final netlist was proved equal to the RTL by ``make equivalence``
(``-o`` on the final database and the synthesized netlist, so that make did
not rebuild them), which passed with exit 0 in under a minute, although setup
repair now rebuilds cones of logic at placement too.

Timing of scan_en in the shift mode
-----------------------------------

The shift mode now leaves ``scan_en`` free, with an input delay of 2.0 ns
against both shift clocks. The sign-off checks of the constraints were run on
this layout::

    signoff run signoff/braeburn_pi.toml --only sdc,constrained,exceptions \
      --out build/so_sdc -D build=build/integ3 -j 4

All three checks passed (``sdc`` 23 of 23 items, ``constrained`` 19 of 19,
``exceptions`` 3 of 3). The run counts 129,780 timed endpoints, against
104,540 in "Second whole sign-off run", and seven exceptions in place of
eight, since the case analysis of the shift mode is gone. The ``scan_en``
paths to the other clock's scan enables (24,636 from ``host_clk`` and 619
from ``core_clk``) are timed as one 5 ns cycle, without an exception.

Its timing tables hold a setup and a hold path from ``scan_en`` to each of
the 25,239 scan enable pins (25,229 scan flops and the test enables of the
clock gates):

.. list-table:: Paths from scan_en in the shift mode, 5 ns clocks
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - SS
     - +2.341 ns
     - +57.6 ps
   * - TT
     - +2.471 ns
     - +37.2 ps
   * - FF
     - +2.544 ns
     - +25.8 ps

The same tables give the functional mode +24.2 ps of setup at SS and +6.1 ps
of hold at FF, against +19.0 ps and +4.9 ps by the flow's timer.

Failed or not checked
---------------------

- ``make check-rules`` on the final DEF fails ``clock_trunk_spacing``::

      FAIL clock_trunk_spacing: 12 places where another net comes closer than 2 x the LEF spacing, first clknet_3_3_0_core_clk and _069321_ on M6, 0.032 um at (213.740 44.864); ...

  The route stage found ``clknet_3_3_0_core_clk`` and
  ``clknet_4_9_0_core_clk`` tapered in both of its rounds and routed them
  again each time, and it checks no third time. The other six items pass.
  The layout was not routed again for lack of time, so this layout is not
  ready for sign-off.
- Hold grew by 269 cells and is left to the reworked clock trees. Every hold
  figure here depends on their skew.
- The scan shift simulation and the GDS were not run on this layout. SLVT
  cells are 6.0 % of the cells (``make slvt-share``), against 4.5 %.
- Of sign-off, only ``sdc``, ``constrained`` and ``exceptions`` were run
  (all passed, in 68 minutes on the shared machine). Slack, electrical,
  crossings and the rest were not run on this layout.
- A first rebuild with the placer's repairs kept and leaves of 16 was stopped
  in its detailed route to make room for the second. It had 136,870 cells
  placed and 139,699 behind the tree, with setup +2.3 ps after the tree.
- "Braeburn-PI floorplan" (Scan chains, Placement) and "Braeburn-PI layout
  flow" (Clock trees) still describe the spread behind the tree and leaves of
  16. They are not changed here.

Scan chains ordered by clock leaf
---------------------------------

Of the 5,082 hold buffers in the layout of ``build/m20`` (branch h-scan at
fbec766, ``THREADS=8``), 2,952 fed a scan input when traced back through
hold buffers from each ``SI`` pin of the final DEF. Of these, 2,802 sat on
hops between flops of different clock leaves and none on a hop inside one
leaf, and the trace reached no flop for the rest. This trace was a one-off
script and is not part of the project. The chains are now ordered by clock
leaf after the trees and before any repair. The tree stage, global route,
ECO, final database and GDS were run again in the same folder with
``make gds BUILD=build/m20 THREADS=8``, on the same placement::

    scan: chain 0, 3845 flops, leaf changes 2842 before and 146 after
    scan: 20579 scan inputs rewired, 3164 repeaters removed
    cts: before repair, slow setup -103.0 ps (tns -567), hold -22.3 ps (tns -4654)
    cts: 1600 hold buffers, 53 of them in front of memory inputs

Over all eight chains the hops that change leaf fell from 17,935 to 1,034 of
23,670. The hold buffers that feed a scan input fell from 2,952 to 237.

.. list-table:: Scan chains ordered by clock leaf, build/m20, before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers after the tree stage
     - 2,349
     - 1,621
   * - Hold buffers, final
     - 5,082
     - 2,125
   * - Setup and slew repair cells, final
     - 15,649
     - 12,663
   * - Placed cells, final
     - 131,546
     - 124,453
   * - Setup at SS after the tree, before repair
     - +4.9 ps
     - -103.0 ps
   * - Setup at SS, final
     - +36.9 ps
     - +59.7 ps
   * - Hold at FF, final
     - +6.4 ps
     - +6.6 ps
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

The 3,164 repeaters removed had driven only scan inputs. The cells from
synthesis fell by 1,124 at the tree stage, where they fell by none before. A
moved scan input now loads the ``QN`` net of its new predecessor directly,
which cost setup after the tree. Setup repair there brought the slow corner
back to +20.4 ps, against +23.0 ps before.

``make scan-sim`` on the new final database passed with all eight chains
shifting, and ``make equivalence`` proved its netlist equal to the RTL with
``scan_en`` held at 0 (exit 0). ``make check-floorplan`` reads only the
placed DEF, which this change leaves as it was, and gives 24 of 28 on it. It
fails ``utilization`` (54.27 % against 56.0 % within 1.5) and
``scan_chain_1``, ``scan_chain_5`` and ``scan_balance``, because its trace
stops at a ``CKINVDCx20`` that placement repair put on a chain net. Sign-off
and the pictures were not run on this layout.
