Release 2.0
===========

Release 2.0 is the next revision of ``braeburn_pi`` in the same outline,
ports, clocks, modes, macros, power grid and limits. Its pins keep their
edges, layers and order, but 248 of the 797 moved inside their edge regions
(see "What failed or went unchecked" below). Three changes make it, so that
the fixes after it can be made in metal and signed off:

#. The escape values of the protection type, which release 1.1 added as an
   ECO, are part of the RTL and the testbench (commit 99c843f), and the ECO
   flow of release 1.1 left the tree (commit b70b7ee). Commit 111061a is the
   last that rebuilds releases 1.0 and 1.1 with ``make signoff``.
#. The lane XOR datapath stands in modules of its own (commit 6d0221e) and is
   synthesized apart from the rest, then joined into the flat netlist
   (commit c4dc865).
#. Placement adds spare cells in clusters at the likely fix sites
   (commit a43833a).

The RTL is frozen again at commit 99c843f (Braeburn-PI specification, RTL
freeze). Layouts were built with eight threads unless a row says otherwise.

Datapath synthesis and its cost
-------------------------------

The granule matrix and each shift stage's matrix are kept modules with the
times at their ports fixed by a committed border file, and everything else is
synthesized flat as before. Both syntheses below are of the RTL of commit
99c843f; the flat one is a scratch copy of the synthesis script without the
kept modules. Each was placed from a clean clone of commit c4dc865 (before
the spares) with four threads, in scratch build folders that were not kept.

.. list-table:: Flat and separate synthesis of the lane datapath, same RTL
   :header-rows: 1

   * - Figure
     - Flat
     - Datapath apart
   * - Synthesized cells
     - 108,171
     - 105,564
   * - Cell area (um2)
     - 27,818.0
     - 27,627.1
   * - Clock miss by the synthesis estimate
     - 22 ps
     - 7 ps
   * - Placed cells after setup repair
     - 125,355
     - 115,647
   * - Placed utilization
     - 58 %
     - 57 %
   * - ``core_clk`` setup after placement, SS, ideal clocks
     - +42.7 ps
     - +57.5 ps
   * - ``core_clk`` hold after placement
     - +12.4 ps
     - +11.5 ps

Synthesis builds each matrix once for the times at its ports and maps the XOR
trees into 11,079 cells (1,920 of them registers, 2,744 XOR2 and 2,714 FAx1).
The flat synthesis gave 2,607 more cells, and its placement needed 6,928
cells of setup repair where the separate one needed 347. Placement alone varies by several thousand repair cells between runs of
nearly the same netlist (see the spares below), so the difference in placed
cells is an upper bound on what the separate synthesis saves. Nothing was
given up at placement: the separate synthesis is smaller and faster there.
Routed without spares, the separate synthesis ended at +54.6 ps setup and
+6.8 ps hold by the flow's timer, with no router violation.

Datapath comparison (design review row X1)
------------------------------------------

``make datapath-compare`` on commit c4dc865 synthesized the RTL of commit
6d0221e, which is release 1.0's function in the datapath modules of release
2.0, and this checkout's RTL, each at 4 and 8 threads, by the committed script
and border file (74 s). ``scripts/datapath_cells.py`` then compared every
cell whose instance path lies in a matrix, master and nets, against the first
netlist::

    datapath: 11079 cells in build/datapath_compare/this_4/braeburn_pi.v, 1920 of them registers
    pass  all 11079 datapath cells are the same, gate for gate and net for net
    this_4: cells 105564
    this_8: cells 105564
    other_4: cells 104877
    other_8: cells 104877

The 687 cells by which the netlists differ all lie in the flat part, where
the escape logic is. The comparison failed, as it must, on a copy of one
netlist with a single XOR2 of the granule matrix turned into an XNOR2
(``FAIL  0 cells only in the first, 0 only in the second, 1 with other masters
or nets``). The synthesis of the RTL of commit 99c843f without a border file
at 8 threads and with the committed border file at 4 threads gave the same
netlist byte for byte.

Spare cells
-----------

The plan and the table of spares by site and kind are in the Braeburn-PI
floorplan, "Spare cells". The stage took three forms on the way, each placed
from the same netlist:

.. list-table:: Placement with spares
   :header-rows: 1

   * - Form
     - Placed cells
     - Setup at placement
     - Result
   * - no spares (datapath apart, four threads)
     - 115,647
     - +57.5 ps
     - routed +54.6 ps, +6.8 ps
   * - one cluster a site (five clusters, 2,038 cells), four threads
     - 123,826
     - +46.6 ps
     - clock tree stage only (+11.4 ps setup, +5.1 ps hold at FF); a tie
       drove up to about 1,000 pins
   * - clusters by k-means over all registers of a site (77 clusters)
     - 124,129
     - +23.3 ps
     - routed +62.4 ps, +7.7 ps; the review found clusters away from the fix
       logic
   * - clusters by k-means over the fix logic, fixed cluster of 23 spares
       (74 clusters and 60 cells at the memories), released form
     - 123,494
     - +41.8 ps
     - routed +49.8 ps, +6.3 ps

A second placement without spares at a density of 0.601 (scratch run, four
threads) ended with 121,798 cells and +57.1 ps, so setup repair after
placement moves by about 6,000 cells between runs of nearly the same netlist,
and the spares' own cost lies within that spread. The independent review of
the spare plan (Braeburn-PI design review, rows R1 to R8) led to the released
form.

Layout and sign-off
-------------------

The layout of commit a43833a was built with eight threads. The continuous
integration command (``.ci/run`` with an empty ``HOME`` on a clean clone of
that commit) passed in 16 minutes and built the same ``6_final.def`` byte for
byte. Sign-off ran twice on it:

#. ``signoff run signoff/braeburn_pi.toml --record -j 4`` in the build
   folder of the checkout (76 minutes), to renew the record (commit 9c216eb)::

       SIGNOFF PASS braeburn_pi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

#. ``make signoff THREADS=8 SIGNOFF_JOBS=6`` on a clean checkout of commit
   9c216eb with an empty build folder, whose sign-off run is the release run
   (``--release``), followed by the project's own checks and the hand-off
   set. It took 77 minutes from synthesis to the hand-off set, 69 of them in
   the sign-off run, and built the same ``6_final.def`` byte for byte::

       SIGNOFF PASS braeburn_pi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   The run's figures equal those of the record (``PASS record 19 of 19
   items``), and its faults caught 8 of 8, the new ``spare_moved`` among them.
   The own checks that ``make signoff`` runs after it passed: flow slack
   (+49.8 ps setup, +6.3 ps hold at the final stage), router 0 violations,
   SLVT 6.7 %, rules 7 of 7, floorplan and scan 28 of 28, spare table (1,844
   cells in 74 clusters, 60 at 10 memories), clock report 13 of 13, ``SCAN
   PASS`` on eight chains, ``XCHECK PASS``, equivalence ``EQUIVALENT``. The
   hand-off set holds 18 files in its manifest, which names that release run,
   and its view check gave ``1172 of 1172 arcs within 25 ps``.

.. list-table:: Release 1.0 and release 2.0, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure layout)
     - Release 2.0
   * - Setup slack, SS, both modes
     - +63.2 ps, a flag memory path (estimate)
     - +46.7 ps
   * - Setup slack, SS, worst path at a memory (estimate)
     - the same path
     - +54.8 ps
   * - Hold slack, FF, both modes
     - +5.8 ps
     - +4.8 ps
   * - Flow timer at the final stage, setup and hold
     - +59.7 ps, +6.6 ps
     - +49.8 ps, +6.3 ps
   * - Synthesized cells (sign-off count)
     - 107,939
     - 105,536
   * - Placed cells
     - 124,453
     - 123,269, the 1,904 spares among them
   * - Utilization at the floorplan, placed
     - 54.3 %, 57.4 %
     - 53.9 %, 57.3 %
   * - Wire length
     - 1,551,945 um
     - 1,526,223 um
   * - Power at the signed-off period
     - 232.07 mW
     - 231.93 mW
   * - IR drop, VDD and VSS
     - 2.67 %, 2.45 %
     - 2.65 %, 2.47 %
   * - Insertion delay, ``core_clk`` and ``host_clk`` maximum
     - 277.7 ps, 147.1 ps
     - 280.2 ps, 131.8 ps
   * - Registers' skew, ``core_clk`` and ``host_clk``
     - 26.9 ps, 4.9 ps
     - 21.5 ps, 6.7 ps
   * - Worst slew
     - 0.2348 ns
     - 0.225 ns
   * - SLVT share
     - 7.4 %
     - 6.7 %
   * - DRC, LVS, router violations, global route overflow
     - 0, 7 of 7, 0, 0
     - 0, 7 of 7, 0, 0
   * - Rules, scan chains flushed, four-state reset check, equivalence
     - 7 of 7, 8 of 8, pass, equivalent
     - 7 of 7, 8 of 8, pass, equivalent

Release 2.0 gives up 16.5 ps of setup margin. Its worst path in the sign-off
report runs from the input ``cmd_valid`` into the command port's entry count
(``u_tracker.u_command_port.used[2]``)::

    0.3000    0.5648 v input external delay
    0.0055    0.5703 v cmd_valid (in)
    0.0253    0.5956 v hold122909/Y (BUFx2_ASAP7_75t_L)
    0.0178    0.6134 v input95863/Y (BUFx6f_ASAP7_75t_SL)
    0.0301    0.6435 v hold120326/Y (BUFx4_ASAP7_75t_L)
    0.0258    0.6694 v hold120327/Y (BUFx2_ASAP7_75t_L)
    ...
    0.0467   slack (MET)

The hold repair put three buffers (81 ps) on ``cmd_valid`` ahead of all of
its loads to meet hold at the port's minimum input delay of zero, so every
setup path from the port carries them. In release 1.0 the
port drove its input buffer directly and no ``cmd_valid`` path was among the
15 worst. The logic of the count did not change with the escape. The next
worst paths (+53.8 ps to +54.9 ps) are the same port's packet registers, a
bank's flag memory read into the verdict compare (+54.8 ps, an estimate like
every memory path, in the slack run of the record "Release 2.1"), and the tag
port. The hold
margin is set by the same kind of path as in release 1.0, the ``cpl_data``
inputs into the host side's write data registers (+4.8 ps at ``cpl_data[405]``
against +5.8 ps at ``cpl_data[5]``). Neither figure was tuned further, because
a change of the hold repair's buffer places would mean another layout and two
more whole sign-off runs.

Commits 7224c18 and cfc7e54, after the release run, only share the layout
scripts' cell-centre and clock-root procedures and rewrite the synthesis
script's call. A layout built from empty with eight threads at those scripts
gave the synthesized netlist and the placed, clock tree and final DEF and
netlist of the release run byte for byte. No sign-off run was made on them.

What failed or went unchecked
-----------------------------

- ``signoff run --release --record`` stopped at once with ``SIGNOFF ERROR:
  CI and releases compare figures with the record; write it in a run of its
  own``, as at the closure of release 1.0. The record was written by a run of
  its own before the release run.
- The first spare plan tied every spare of a site to one tie pair, which
  loaded a tie cell with up to about 1,000 pins.
- The sign-off draw of mutants put none of its 56 mutants in the escape
  logic, and the fixed escape mutation test of release 1.1 left the tree with
  the ECO flow (Braeburn-PI verification, "Not covered").
- The spare table checks each spare against its cluster's centre, not
  against the logic that placed the cluster. A spare that the final spread
  left far from its logic is not found by it.
- The pins keep their edges, layers and order, but the pin placement,
  which places pins by the logic that they meet, chose new places for 248 of
  the 797 pins inside the same edge regions: the ``cmd_`` bus by up to
  82.8 um, the ``vrd_`` and ``sts_`` pins by up to 39.1 um, the rest by at
  most 4.4 um (final DEFs of release 1.0 and of commit a43833a compared pin
  by pin). Placing the pins at the places of the release before would keep
  the top level's routes; that needs another layout and its two whole
  sign-off runs, and was left for the next revision.
- No metal-only change was made on this layout. The spares are checked for
  place, ties, clocks and chains only.
