Braeburn-PI integration
=======================

Braeburn-PI (``braeburn_pi``) is one flat hard block in ASAP7. Its die is
302.022 x 188.730 um and holds 123,269 placed cells besides taps and
fillers, and 28 memory macros. ``core_clk`` runs at 1.35 GHz (740.7 ps) and
``host_clk`` at 500 MHz (2.000 ns), and the two are asynchronous. Signals
route on M2 to M7 inside the block. M8 and M9 carry its power grid, and the
straps of both layers are its supply pins. The block is delivered as the set
of views that ``make handoff`` writes into ``build/handoff`` for release 2.0
and ``build/handoff_escape_off`` for release 2.1, described under `Views`_.

Unless a figure names another run, the figures here are those of release
2.0, the layout of commit a43833a (``make gds``, eight threads), with the
project's own checks on that layout and the timing views and standalone SDC
files written from it with the scripts of ``make handoff``. The figures that
only a sign-off run gives come from the whole sign-off run with ``--record``
on that layout, whose record is committed at 9c216eb (run record "Release
2.0"). These figures are the clock arrival by corner, the IR drop, sign-off's
own slack, parasitics and rule-check markers, and the check of the views
against sign-off. The run ended in ``SIGNOFF PASS braeburn_pi: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record``. The release run of
``make signoff`` on a clean checkout of commit 9c216eb then built the same
layout byte for byte and gave the same figures (``SIGNOFF PASS braeburn_pi:
30 passed``, its record check 19 of 19), and its hand-off set is the one that
the chip takes.

Pins
----

Every signal pin sits on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. Each port group keeps to one edge, as
the Braeburn-PI floorplan places them. The table below gives each bus with its
span along its edge, measured from the die's south-west corner along x for
the north and south edges and along y for the west and east edges. The
abstract LEF holds the exact shape of every pin.

.. include:: pin_table.rst

``make pin-table`` writes the table above from the final DEF.

Release 2.0 keeps every pin on the edge, layer and order of release 1.0, but
the pin placement chose new places inside the same edge regions for 248 of
the 797 pins, because it places them by the logic that they meet. The
``cmd_`` pins moved by up to 82.8 um along the west edge and the ``vrd_`` and
``sts_`` pins by up to 39.1 um along the east edge, and every other pin by at
most 4.4 um (the final DEFs of release 1.0 and of commit a43833a compared pin
by pin). The top level's routes to these pins change with the new abstract.

Clocks
------

``core_clk`` enters on M5 at x = 150.060 um on the south edge, and
``host_clk`` on M5 at x = 118.476 um on the north edge. Each drives its own
tree of SLVT buffers from a ``BUFx24`` root near its pin, built as the
Braeburn-PI floorplan describes under "Clocking". The timing views carry the
insertion delay of each tree as the minimum and maximum clock tree path of
its clock pin. The port budgets count from the mean arrival at the
registers, so a neighbouring block balances its own registers to that mean.

.. list-table:: Insertion delay in the timing views, rising edge, 16 ps slew at the clock pin
   :header-rows: 1

   * - Corner
     - ``core_clk`` min (ps)
     - ``core_clk`` max (ps)
     - ``host_clk`` min (ps)
     - ``host_clk`` max (ps)
   * - SS
     - 199.5
     - 258.2
     - 99.9
     - 111.2
   * - TT
     - 158.5
     - 204.0
     - 78.9
     - 87.8
   * - FF
     - 136.7
     - 178.3
     - 66.9
     - 75.2

These values are nominal, without the on-chip derates (see `Views against
sign-off`_), so the chip derates them like its own clock cells.

``make clock-report`` measures the routed and extracted trees at SS. It takes
the late arrival of the rising edge at every register and memory clock pin,
with the constraints' derates and the ``BUFx2_ASAP7_75t_L`` driver at the
clock pin.

.. list-table:: Clock arrival at SS, ``make clock-report`` on the final DEF
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``core_clk`` registers
     - 23,163
     - 258.7
     - 280.2
     - 21.5
   * - ``core_clk`` port registers
     - 815
     - 260.1
     - 277.5
     - 17.4
   * - ``core_clk`` memory clock pins
     - 28
     - 224.9
     - 275.3
     - 50.4
   * - ``host_clk`` registers
     - 620
     - 125.2
     - 131.8
     - 6.7
   * - ``host_clk`` port registers
     - 547
     - 125.3
     - 131.8
     - 6.6
   * - ``host_clk`` register file ``wclk`` pins
     - 9
     - 94.3
     - 100.0
     - 5.7

The registers' mean arrival is 268.2 ps on ``core_clk`` and 128.5 ps on
``host_clk``. No port register lies more than 9.3 ps from that mean on
``core_clk``, or more than 3.3 ps on ``host_clk``. The memory clock pins of
``core_clk`` arrive between 43.3 ps before and 7.2 ps after the register
mean, and the ``wclk`` pins 28.6 to 34.2 ps before it, within the targets of
the Braeburn-PI floorplan, "Clocking".

The sign-off run measured the arrival at each register midway between its
early and late arrival, with the port's driver counted and the memories left
out. Its mean is the reference of the port budgets.

.. list-table:: Clock arrival at the registers, sign-off run, functional mode
   :header-rows: 1

   * - Clock, corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Skew of the port registers (ps)
   * - ``core_clk``, SS
     - 236.4
     - 246.0
     - 257.9
     - 21.5
     - 8.5
   * - ``core_clk``, TT
     - 184.2
     - 193.5
     - 202.4
     - 18.2
     - 7.8
   * - ``core_clk``, FF
     - 155.5
     - 166.0
     - 176.5
     - 21.0
     - 9.0
   * - ``host_clk``, SS
     - 114.9
     - 117.6
     - 120.6
     - 5.8
     - 3.0
   * - ``host_clk``, TT
     - 88.2
     - 90.3
     - 93.3
     - 5.1
     - 3.0
   * - ``host_clk``, FF
     - 73.1
     - 75.5
     - 78.5
     - 5.4
     - 3.0

The skew of the port registers is the largest distance of a register on a
port path from the mean, taken over 813 such registers on ``core_clk`` and
545 on ``host_clk``. Sign-off allows 37.0 ps on ``core_clk`` and 100 ps on
``host_clk`` in the functional mode, and no port register of the sign-off run
exceeds its allowance.

Resets
------

``core_rst_n`` and ``host_rst_n`` are asynchronous and active low. Each
passes a two-stage synchronizer that captures a pulse of any length and is
released on its second clock edge. The synchronized reset acts as a
synchronous reset in its own domain. The ready outputs are the exception.
``cpl_ready`` is cleared at once by ``host_rst_n``, and ``cmd_ready`` and
``tag_ready`` by ``core_rst_n``. Either reset pin is timed only by a
``set_max_delay`` of one core period (740.7 ps) to the synchronizers and the
ready registers, and it has no hold check.

At power-on both resets must be asserted together for at least four cycles of
each clock, with both clocks running. They may then be released in either
order. Only this clears the per-tag state from an unknown start. After
power-on, either reset can be asserted alone.

.. list-table:: A reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
     - First transfer afterwards
   * - ``core_rst_n`` alone
     - Every command, its context and status are discarded, and the tags in
       flight become discard tags. The completion FIFO keeps its beats and
       keeps taking beats. A verdict can still leave at the first two core
       edges after the fall, and a status at the first.
     - ``cmd_ready`` rises on the 260th core edge after ``core_rst_n`` rises,
       once the tables have been swept, and a command presented in that cycle
       is taken. ``tag_ready`` stays low through the sweep, and no
       allocation is taken for a command of *N* sectors before *N* + 9
       cycles after its command packet.
   * - ``host_rst_n`` alone
     - ``cpl_ready`` falls at once and the FIFO is emptied. ``tag_ready``
       falls within 2.0 ns plus four core cycles (about 5.0 ns). Every tag in
       flight whose last beat has not left the FIFO is ended as if with
       ``cpl_error``.
     - ``cpl_ready`` and ``tag_ready`` rise once every such tag has ended
       and the reset handshake between the domains is closed. A beat
       presented in the first cycle in which ``cpl_ready`` is high is taken.

A core reset during the tag ending of a host reset frees every tag, and
``cpl_ready`` rises once the ending is done. The sequencing of both cases and
the obligations of the DMA engine are given in the Braeburn-PI interface,
"Reset of one domain".

Port timing
-----------

Every input is registered at its pin, and every output comes from a
register. The budgets below are the time outside the block, counted from the
mean clock arrival at the registers (see `Clocks`_) in the SDC by a reference
register. They apply at every corner, with 5 % on-chip variation on cells
and wires and 10 % on the memories. With them the flow's timer finds
+49.8 ps of setup slack at SS and +6.3 ps of hold slack at FF on the final
database.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Load (fF)
   * - ``cpl_`` inputs
     - ``host_clk``
     - 900
     - 0
     -
   * - ``cpl_ready``
     - ``host_clk``
     - 900
     - 0
     - 4
   * - ``cmd_`` and ``tag_`` inputs
     - ``core_clk``
     - 300
     - 0
     -
   * - ``cmd_ready``, ``tag_ready``
     - ``core_clk``
     - 300
     - 0
     - 4
   * - ``vrd_`` and ``sts_`` outputs
     - ``core_clk``
     - 370
     - 0
     - 10
   * - ``scan_`` ports of ``core_clk`` chains and ``scan_en``
     - ``core_clk``
     - 296.3
     - 0
     - 4
   * - ``scan_`` ports of ``host_clk`` chains
     - ``host_clk``
     - 800
     - 0
     - 4

Sign-off assumes a ``BUFx2_ASAP7_75t_L`` driving every input, clocks
included. The timing views leave these drivers out, so the chip counts its
own drivers once. Setup uncertainty is 22 ps on ``core_clk`` and 60 ps on
``host_clk``, and hold uncertainty 8 ps on both. ``cmd_packet[127:116]`` are
not read by the block and have no timing.

Verdicts and status
-------------------

Neither output port has a ready. The write buffer must take up to two
verdicts in every core cycle (lanes 0 and 1 of ``vrd_``), and the completion
queue logic one status a cycle on ``sts_``. A sector's verdict leaves at most
16 core cycles after the completion FIFO read of the beat that completes the
sector. The bound holds for every arrival order that the interface allows,
including sectors whose updates meet in one accumulator bank. Statuses leave
in submission order, at least 12 core cycles after the command's last
verdict. The Braeburn-PI specification derives the bound under "Latency" for
the delivered build with one CRC lane (``LANES`` = 1).

Protection type
~~~~~~~~~~~~~~~

The configuration packet sets each namespace's protection type beside its
sector size and guard format (Braeburn-PI interface, Command port). A sector
whose PI carries an escape value of its command's type is not checked
(Braeburn-PI interface, "Escape values"), but a transfer error still fails it.

.. list-table:: Protection type field of the configuration packet
   :header-rows: 1

   * - Bits
     - Value
     - Type of the namespace
   * - 8:7
     - 0
     - 1
   * -
     - 1
     - 1
   * -
     - 2
     - 2
   * -
     - 3
     - 3

Every namespace resets to type 1 with the rest of the namespace table on a
core reset. A host reset leaves the table as it is. A command keeps the type
that its namespace had when the command was accepted.

Firmware must write the type of every namespace. A namespace left at 0 is
type 1, so an application tag of 0xFFFF disables its checks, and a namespace
formatted with type 3 must be written as 3. Firmware that sends 0 in these
bits, as it could for release 1.0, where they were reserved, therefore gets
namespaces that escape on an application tag of 0xFFFF.

Escape off (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 gives bit 9 of the configuration packet a meaning: at 1 it turns
the escape values off for the whole block, so that every enabled check applies
to every sector, as SBC-4 has it (Braeburn-PI interface, "Escape off").
Release 2.0 ignores the bit, and release 2.1 with the bit at 0 behaves as
release 2.0.

.. list-table:: Escape off
   :header-rows: 1

   * - Event
     - Escape off
   * - Any configuration packet
     - Takes the packet's bit 9, whatever its namespace
   * - Core reset
     - 0
   * - Host reset
     - Kept

The register is one for the block, so every configuration packet writes it.
Firmware that sets escape off must set bit 9 in every configuration packet
that it sends afterwards, and must change the bit's value only while no
command is active (every accepted command has given its status). A command
that is active across a change may have each of its sectors judged either
way.

Release 2.1 is a metal-only change of release 2.0 (see `Spare cells`_). Its
base layers, placement, pins and abstract are release 2.0's. The ECO changes
the masks of M1 to M4 and of the vias V1 to V3 only: its new wires lie on M2
to M4, and M1 changes only where the old wiring of a changed net reached a
pin. The layers from V4 up to M9 are those of release 2.0, which sign-off's
``frozen`` check proves for level ``braeburn_pi_escape_off``. Its views are
written by ``make handoff-escape-off`` into ``build/handoff_escape_off`` from
the level's own release run (``build/signoff/escape_off``).

Scan
----

The flow replaces every ``DFFHQN`` flop with the ``SDFH`` scan flop of the
same drive and stitches eight chains by location after global placement.
Once the clock trees are built, each chain is ordered again by clock leaf.
It keeps its flops, its end flops and its ports, and consecutive flops then
mostly share a leaf buffer. The reset synchronizers and the ready registers
are not on a chain. The ``SDFH`` flops have only an inverted output and the
chains hold no inverter, so a chain of an odd number of flops inverts. The
chain lengths and polarities below were traced on the final netlist, and
every chain was flushed by the shift simulation (``make scan-sim``).

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` position (um)
     - ``scan_out`` position (um)
     - ``scan_out`` polarity
   * - 0
     - ``core_clk``
     - 3,860
     - 16.140
     - 19.980
     - true
   * - 1
     - ``core_clk``
     - 3,860
     - 52.428
     - 56.268
     - true
   * - 2
     - ``core_clk``
     - 3,860
     - 88.716
     - 88.620
     - true
   * - 3
     - ``core_clk``
     - 3,859
     - 179.244
     - 183.180
     - inverted
   * - 4
     - ``core_clk``
     - 3,860
     - 224.556
     - 225.036
     - true
   * - 5
     - ``core_clk``
     - 3,860
     - 269.868
     - 270.444
     - true
   * - 6
     - ``host_clk``
     - 309
     - 118.956
     - 118.860
     - inverted
   * - 7
     - ``host_clk``
     - 308
     - 133.932
     - 137.868
     - true

All 23,776 scan flops, the spare flops among them, are on a chain. All scan ports are on the south edge,
with ``scan_en`` at 156.972 um. In the shift mode both clocks run at 200 MHz
(5.0 ns) and every port has 2000 ps (40 % of the period) outside, counted
from the mean register arrival as in the functional mode. ``scan_en`` must
be 0 in functional operation, and the functional constraints hold it there
by case analysis. It drives 23,786 loads (the scan flops and the test
enables of the ten clock gates) through a buffer tree whose root sits beside
the pin, with six or seven buffers between the pin and each load.

The shift mode leaves ``scan_en`` free, so its switch between shift and
capture is timed through the tree to every scan enable. Its input delay of
2000 ps is given against both shift clocks, because the tree reaches the
chains of both domains. The clean read of the standalone shift SDC at SS
(see `Views`_) gives these worst paths from ``scan_en``:

.. list-table:: ``scan_en`` in the shift mode, SS
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Endpoint
     - Delay from the pin (ps)
   * - setup
     - 2328.4
     - ``u_ingress.u_host.write_data[468]$_DFF_P_`` (``host_clk``), SE pin
     - 410.9
   * - hold
     - 89.6
     - ``u_tracker.u_counters.g_slot[33].u_slot.active$_SDFF_PP0_`` (``core_clk``), SE pin
     - 273.7

Power
-----

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - In the abstract
   * - M8
     - horizontal
     - 1.6
     - 10.0
     - supply pins
   * - M9
     - vertical
     - 1.6
     - 10.0
     - supply pins

Every strap of both layers runs from die edge to die edge and is a pin of its
net. On M9, ``VDD`` and ``VSS`` each have 30 straps from y = 0 to 188.730 um.
The ``VDD`` straps are centred at x = 299.16 um and every 10 um westward, and
the ``VSS`` straps 5 um west of each. On M8, ``VSS`` has 19 straps and ``VDD``
18, from x = 0 to 302.022 um. The ``VSS`` straps are centred at y = 4.16 um
and every 10 um northward, and the ``VDD`` straps 5 um north of each. The
chip's grid can join the block on M8, on M9 or on both. The abstract also
holds a 0.032 um square pin shape on M7 at the north and south end of each
M7 strap of the inner grid, which joins M8 inside the block.

The IR drop limit is 3 % of the 0.7 V supply on each rail, shared by the block
and the chip, because their drops add. The sign-off run found a static drop of
2.65 % (18.6 mV) on ``VDD`` and 2.47 % (17.3 mV) on ``VSS`` inside the block.
That leaves 0.35 % (2.4 mV) on ``VDD`` and 0.53 % (3.7 mV) on ``VSS`` to the
chip's grid up to the block's pins. The analysis placed ideal supplies on the
90 pin shapes of each net on M9 and none on the M8 pins, so a chip that joins
the block on M8 alone was not analysed. The memories' power in that analysis
is only what their Liberty and the sign-off configuration (1.5 mW each)
state, so the block's drop is an estimate.

Routing over the block
----------------------

The chip may route across the block only on M6 and M7, and only on the
tracks that the block leaves free. Every fourth track of each layer is free,
at block coordinates 0.144 + 0.256 *k* um: y on M6 (horizontal, *k* = 0 to
736) and x on M7 (vertical, *k* = 0 to 1179). Each is a track of the layer's
0.064 um pitch for a 0.032 um wire. The abstract's obstructions on M6 and M7
leave a 0.096 um slot open around each of these tracks, so that a wire on the
track keeps the minimum spacing to the block's wires on the next tracks. The
rest of M1 to M9 is obstructed over the whole die.

The block must be placed so that these tracks fall on the chip's own M6 and
M7 tracks, that is, with its origin on the chip's 0.064 um track grid in the
phase that puts a chip track at 0.144 um. The manufacturability check of the
routed DEF (``make check-rules``) finds no wire, via or pin of the block on
these tracks. It checks the track's own width, not the margin of the open
slot beside it.

Views
-----

``make handoff`` writes both sets, release 2.0's into ``build/handoff`` (``make
handoff-release`` alone) and release 2.1's into ``build/handoff_escape_off``
(``make handoff-escape-off`` alone), each from its final layout as it
stands, and never starts a layout stage. It takes the cited sign-off run from the make variables ``SIGNOFF_RUN`` (the run folder) and ``SIGNOFF_LOG``
(its console output), and the layout's commit from ``LAYOUT_COMMIT``. It
fails when any of them is missing, and when the cited run is not a passing
run of the release bars.

.. list-table:: Hand-off set
   :header-rows: 1

   * - File
     - Contents
     - What it leaves out
   * - ``braeburn_pi.odb``, ``braeburn_pi.def``
     - routed database and its DEF
     -
   * - ``braeburn_pi.gds``
     - merged GDS of the cells and the routing
     - the memories, which have no layout in the PDK and stay empty cells
   * - ``braeburn_pi.lef``
     - abstract with signal pins on the edges and supply pins on M8 and M9
     - every inner shape, replaced by obstructions that leave the feedthrough
       tracks free
   * - ``braeburn_pi_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, each written in a session of its own corner, with the
       clock tree paths
     - path exceptions with ``-to`` or ``-through`` (the synchronizer
       bounds), the ports' drivers, and memory delays other than typical
   * - ``braeburn_pi.v``
     - final netlist, fill and tap cells included
     -
   * - ``braeburn_pi_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed wires, to ground
     - coupling capacitance
   * - ``braeburn_pi.func.sdc``, ``braeburn_pi.shift.sdc``
     - constraints of each mode with every value expanded
     - ``set_propagated_clock``, which the reader sets after the clock tree
   * - ``braeburn_pi.model.sdc``
     - the functional constraints without the drivers, from which the timing
       views were written
     -
   * - ``signoff_summary.txt``, ``signoff_report.json``
     - verdict and report of the cited sign-off run
     -
   * - ``signoff_drc_markers.txt``
     - every marker of that run's rule check
     -
   * - ``clock_insertion.txt``, ``manifest.tsv``
     - insertion delays of the views, and each file's size, SHA-256,
       commit and run
     -

The PDK has one set of RC rules, so a single extraction serves every corner
and the three SPEF files are equal (one file with two links). Sign-off
extracts its own parasitics, with coupling, and the sign-off run found
258.7 pF of wire capacitance at every corner.

The views of release 2.0 quoted here were written from the layout and the
sign-off run with ``--record``. ``make handoff`` writes a manifest only for a
passing release run, so the set that the chip takes is the one that ``make
signoff`` wrote with the release run at commit 9c216eb. Its manifest names
that run, and its views gave the same clock insertion and the same view
check (1172 of 1172 arcs within 25 ps).

The standalone SDC files are written by ``scripts/write_sdc.tcl``, which
reads the mode's constraints on the final database with the SS, TT and FF
libraries loaded and records every constraint with its values and object
names. The reference register of each clock is the one nearest the mean
arrival at all three corners at once. Sign-off chooses it again at each corner,
so its reference register differs from the file's. ``scripts/read_sdc.tcl``
then reads each file in a session that holds only the PDK's SS libraries, the
hand-off netlist and the SS parasitics, and fails on any warning or error
after the read. Both files of this layout read cleanly. The timer's
``check_setup`` still reports the two reset pins, which have only a
``set_max_delay``, and ``cmd_packet[127:116]``, which reach no register.

.. list-table:: Clean read of the standalone SDC at SS
   :header-rows: 1

   * - Mode
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``func``
     - 44.9
     - 25.7
   * - ``shift``
     - 534.4
     - 25.7

On its own parasitics, the sign-off run found 46.7 ps of setup and 25.2 ps of
hold slack at SS in the functional mode, and its worst hold slack is 4.8 ps
at FF. Its shift mode leaves ``scan_en`` free, as the standalone shift SDC
does. The least setup slack of that mode at SS is 529.9 ps, a recovery
check on the ``set_max_delay`` path from ``core_rst_n`` to the reset pin of
the ``cmd_ready`` register. The worst register setup path of the shift mode
has 590.9 ps.

The rule-check markers are those of the sign-off DRC deck. In the sign-off
run the deck ran on 118 of the die's 589 windows. Of its 258 rules, the judged
ones have no marker. The file also holds the 75,051 markers of ten rules
that stock blocks break too, which the run does not judge.

Views against sign-off
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` (run by ``make handoff`` and ``make check-views``)
compares the port arcs of the SS view with the port timing of the sign-off
run's functional mode at SS. For each port it turns the worst sign-off slack
into the arc that the view should hold, using the run's period, uncertainty,
budget and reference arrival, with the reference register's early or late
arrival taken as the mean times the SDC's cell derate. The view's table is
read at 16 ps slew on the clock and data pins (the slew of the
``BUFx2_ASAP7_75t_L`` driver at a port at SS), and an output's at its load
plus the capacitance of its own wire, which the view gives as the pin's
capacitance. An arc passes within 25 ps. The check covers every output and
the inputs ``cpl_data``, ``cmd_valid`` and ``tag_valid``, 1172 arcs. On the
views of release 2.0 against its sign-off run with ``--record`` (``make
check-views SIGNOFF_RUN=build/signoff/record``), all 1172 pass.
``make check-views-broken`` moves the ``cmd_valid`` setup arc of a copy by
60 ps and passes only because the check then fails. On the views of commit
02bfac8, the check's first version read the output tables at the external
load alone, which put ``scan_out[7]`` 211 ps below sign-off.

.. list-table:: Views against sign-off, release 2.0, SS, functional mode
   :header-rows: 1

   * - Port
     - Arc
     - View (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - ``cpl_data[0]``
     - setup
     - 11.6
     - 8.0
     - +3.7
   * - ``cpl_data[0]``
     - hold
     - 37.8
     - 53.3
     - -15.5
   * - ``cmd_valid``
     - setup
     - 106.7
     - 113.7
     - -7.1
   * - ``cmd_valid``
     - hold
     - 151.2
     - 152.0
     - -0.8
   * - ``tag_valid``
     - setup
     - 85.2
     - 92.6
     - -7.4
   * - ``tag_valid``
     - hold
     - 145.7
     - 150.0
     - -4.2
   * - ``vrd_valid[0]``
     - clock to output, max
     - 392.6
     - 382.9
     - +9.7
   * - ``vrd_valid[0]``
     - clock to output, min
     - 370.9
     - 383.7
     - -12.8
   * - ``vrd_valid[1]``
     - clock to output, max
     - 397.8
     - 389.3
     - +8.5
   * - ``vrd_valid[1]``
     - clock to output, min
     - 371.5
     - 384.9
     - -13.4
   * - ``sts_valid``
     - clock to output, max
     - 457.9
     - 458.4
     - -0.4
   * - ``sts_valid``
     - clock to output, min
     - 432.6
     - 447.2
     - -14.6

The differences are computed from the unrounded values, so a row can differ
by 0.1 ps from its own columns.

.. list-table:: Spread of the differences over the compared arcs, release 2.0
   :header-rows: 1

   * - Arc
     - Arcs
     - Least (ps)
     - Median (ps)
     - Largest (ps)
   * - input setup
     - 514
     - -7.4 (``tag_valid``)
     - +3.7
     - +7.7
   * - input hold
     - 514
     - -19.3 (``cpl_data[313]``)
     - -16.3
     - -0.8
   * - clock to output, max
     - 72
     - -16.5 (``scan_out[7]``)
     - +7.3
     - +16.8
   * - clock to output, min
     - 72
     - -16.4 (``vrd_slot[1]``)
     - -14.1
     - -2.2

The differences were traced on release 1.0's hand-off (the closure layout of
commit 2ba7d74 and its sign-off run) in a flat session of its netlist, SS
parasitics and functional SDC with the ports' drivers (``make port-paths``,
which writes ``handoff_port_paths.rpt`` in the build folder). The same
session was read a second time with ``braeburn_pi.model.sdc`` and a 16 ps
transition on every input, which is how the view is read. The figures below
are release 1.0's. The trace was not repeated for release 2.0, whose medians
above lie within 2 ps of release 1.0's. Three causes were seen:

- Sign-off drives each input, clocks included, with ``BUFx2_ASAP7_75t_L``,
  which the views leave out. At SS the clock ports' drivers add 5.7 to
  7.9 ps on ``core_clk`` and 8.9 to 11.2 ps on ``host_clk``, and the data
  ports' drivers 3.9 ps (``cpl_data[308]``) to 11.5 ps (``cmd_valid``). A
  later clock makes a hold arc larger and a setup arc smaller. At
  ``cpl_data[308]`` the session with drivers gives a hold arc of 61.5 ps
  against the view's 50.5 ps, so about 11 ps of the 15.1 ps hold difference
  is the drivers'.
- Sign-off gives clock reconvergence credit between its reference register
  and the port's register, which the check does not model. It was 12.2 ps on
  the ``vrd_valid[1]`` and ``sts_valid`` paths with the file's reference
  register.
- The view's clock-to-output and clock tree path arcs are nominal, while its
  setup and hold arcs hold the block's derates. With the drivers taken out,
  the flat session's output paths divided by the derate match the view
  within 0.5 ps, and its input setup and hold paths match it within 0.4 ps
  without dividing.

.. list-table:: View against the flat session without drivers, release 1.0 hand-off, SS
   :header-rows: 1

   * - Port
     - Arc
     - View (ps)
     - Flat (ps)
   * - ``cmd_valid``
     - setup
     - 72.2
     - 72.6
   * - ``cmd_valid``
     - hold
     - 167.9
     - 167.8
   * - ``tag_valid``
     - setup
     - 47.1
     - 47.3
   * - ``tag_valid``
     - hold
     - 168.3
     - 168.3
   * - ``cpl_data[308]``
     - setup
     - 1.0
     - 1.2
   * - ``cpl_data[308]``
     - hold
     - 50.5
     - 50.6
   * - ``vrd_valid[1]``
     - clock to output, max, nominal
     - 399.7
     - 399.4
   * - ``vrd_valid[1]``
     - clock to output, min, nominal
     - 373.1
     - 373.6
   * - ``sts_valid``
     - clock to output, max, nominal
     - 443.4
     - 443.3
   * - ``sts_valid``
     - clock to output, min, nominal
     - 418.3
     - 418.4

The chip must therefore derate the block's clock tree path and
clock-to-output arcs like its own cell delays (5 % early and late), and
must not derate the block's setup and hold arcs again. The share of each
cause in every arc was not separated, and the flat session was made on the
hand-off's own parasitics, not on sign-off's.

Spare cells
-----------

The block holds clusters of spare cells so that a fix can be made in the
metal layers alone. Where the clusters stand and which cells they hold is
given in the Braeburn-PI floorplan, "Spare cells", with a table of them by
site and kind. In short, 73 clusters of 23 spares and a shared tie pair stand
among the accumulator, the tracker, the tag map and the ingress control, and
one cluster of inverters and buffers among the lanes. A cluster holds
inverters, buffers, NAND2, NOR2, AOI21, AOI22, OAI21, OAI22, XOR2 and AO22
cells and a scan flop (``SDFHx1``). A multiplexer is an AO22 and an inverter,
because the kit has none. Every spare flop is a sink of its clock tree
(``host_clk`` at the host side of the ingress, ``core_clk`` elsewhere) and a
member of a scan chain. The ten memories whose data bits are partly tied keep
five ``BUFx2`` delay buffers each in their pin channels. Every input of a
spare is tied to one of its cluster's tie cells, and its output drives
nothing. Spares, ties and tie nets are marked don't-touch in the database.

A metal-only change clears the don't-touch mark of the spares that it uses,
cuts their inputs from the tie cells and wires them into the logic on the
metal layers. A spare flop keeps its clock leaf, its scan enable and its place
in the chain, and only its D input is cut from the tie. A new memory data bit
takes the memory's delay buffers in a chain in front of the pin, which is cut
from its tie, because a spare flop alone misses the memory's hold time at
the fast corner. The base
layers, the placement and every other cell stay as they are, so only the
metal and via masks change. The new wires keep to the block's own tracks and
leave the feedthrough tracks of `Routing over the block`_ free, so the pins,
the outline and the abstract stay valid.

Open items
----------

Release 2.0 has no open item: ``signoff/pending`` holds none, and the
floorplan check holds the die to the outline fixed at the first RTL freeze
and gives today's starting utilization as a figure. Release 1.1, the escape
as an ECO on release 1.0, was not signed off, because the sign-off check left
42 lane CRC registers undecided between its netlist and its resynthesized RTL
(Release history). Release 2.0 holds the escape in its RTL and synthesizes the
lane XOR datapath apart, so that a later ECO's netlist can be decided against
a new synthesis.
