Braeburn-PI integration
=======================

Braeburn-PI (``braeburn_pi``) is one flat hard block in ASAP7. Its die is
302.022 x 188.730 um and holds 143,541 placed cells and 28 memory
macros. ``core_clk`` runs at 1.35 GHz (740.7 ps) and ``host_clk`` at
500 MHz (2.000 ns), and the two are asynchronous. Signals route on M2 to M7
inside the block, M8 and M9 carry its power grid, and M9 holds its supply
pins. The block is delivered as the set of views that ``make handoff`` writes
into ``build/handoff``, described under `Views`_.

Unless a figure names another run, the figures here come from the layout of
commit 02bfac8 (hand-off set and checks under ``build/integ3``) and from a
whole sign-off run on that layout that passed with the figures of the run
record "Second whole sign-off run".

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

Clocks
------

``core_clk`` enters on M5 at x = 150.060 um on the south edge, and
``host_clk`` on M5 at x = 118.476 um on the north edge. Each drives its own
tree of buffers, which starts at the pin. The timing views carry the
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
     - 197.8
     - 251.8
     - 105.4
     - 121.6
   * - TT
     - 157.3
     - 199.1
     - 81.0
     - 93.1
   * - FF
     - 135.7
     - 173.2
     - 66.4
     - 77.3

These values are nominal, without the on-chip derates (see `Views against
sign-off`_), so the chip derates them like its own clock cells.

The sign-off run measured the arrival at each register, midway between its
early and late arrival, with the port's ``BUFx2_ASAP7_75t_L`` driver counted
and the memories left out. Its mean is the reference of the port budgets.

.. list-table:: Clock arrival at the registers, sign-off run
   :header-rows: 1

   * - Clock, corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Skew of the port registers (ps)
   * - ``core_clk``, SS
     - 229.8
     - 241.5
     - 253.4
     - 23.6
     - 10.5
   * - ``core_clk``, TT
     - 180.5
     - 190.5
     - 202.8
     - 22.3
     - 10.3
   * - ``core_clk``, FF
     - 151.7
     - 163.8
     - 177.0
     - 25.3
     - 11.0
   * - ``host_clk``, SS
     - 119.2
     - 122.7
     - 129.9
     - 10.7
     - 7.2
   * - ``host_clk``, TT
     - 89.8
     - 92.6
     - 98.2
     - 8.3
     - 5.6
   * - ``host_clk``, FF
     - 72.2
     - 75.8
     - 80.5
     - 8.3
     - 4.7

The skew of the port registers is the largest distance of a register on a
port path from the mean. Sign-off allows 37.0 ps on ``core_clk`` and 100 ps
on ``host_clk`` in the functional mode.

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
each clock, with both clocks running. Only this clears the per-tag state from
an unknown start. After power-on, either reset can be asserted alone.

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
       falls within six core cycles. Every tag in flight whose last beat has
       not left the FIFO is ended as if with ``cpl_error``.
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
register. They hold at every corner, with 5 % on-chip variation on cells and
wires and 10 % on the memories.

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
sector, provided no other sector's data is being written into the same bank
(slot mod 4). Under such bank contention the bound does not hold, and the
specification derives a case in which a verdict leaves after 17 cycles. Statuses leave in
submission order, at least 12 core cycles after the command's last verdict.
The Braeburn-PI specification derives the bound under "Latency".

Scan
----

The flow replaces every ``DFFHQN`` flop with the ``SDFH`` scan flop of the
same drive and stitches eight chains by location. The reset synchronizers and
the ready registers are not on a chain. ``SDFHx1`` has only an inverted
output, so most chains invert. The chain lengths and polarities below were
traced on the final netlist, and every chain was flushed by the shift
simulation (``make scan-sim``).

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
     - 4,103
     - 16.140
     - 20.076
     - inverted
   * - 1
     - ``core_clk``
     - 4,103
     - 52.428
     - 56.268
     - inverted
   * - 2
     - ``core_clk``
     - 4,103
     - 88.620
     - 88.812
     - inverted
   * - 3
     - ``core_clk``
     - 4,103
     - 179.244
     - 183.180
     - inverted
   * - 4
     - ``core_clk``
     - 4,103
     - 224.556
     - 224.844
     - inverted
   * - 5
     - ``core_clk``
     - 4,103
     - 269.868
     - 270.444
     - inverted
   * - 6
     - ``host_clk``
     - 306
     - 118.956
     - 118.860
     - true
   * - 7
     - ``host_clk``
     - 305
     - 133.932
     - 136.620
     - inverted

All scan ports are on the south edge, with ``scan_en`` at 156.972 um. In the
shift mode both clocks run at 200 MHz (5.0 ns) and every port has 2000 ps
(40 % of the period) outside. ``scan_en`` must be 0 in functional operation.
It drives 25,239 loads (the scan flops and the clock gates' test enables)
through a buffer tree of five levels whose root sits beside the pin.

Note that each mode holds ``scan_en`` at a constant by case analysis (0 in
the functional mode and 1 in the shift mode), so the switch of ``scan_en``
between shift and capture is not timed in this release, and the delay of its
tree was not measured. The standalone SDC of the shift mode holds the values
that the shift mode uses.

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
     - obstruction
   * - M9
     - vertical
     - 1.6
     - 10.0
     - supply pins

``VDD`` and ``VSS`` each have 30 pin shapes on M9, 1.6 um wide, running from
y = 2.151 um to 186.579 um. The ``VDD`` straps are centred at x = 299.16 um
and every 10 um westward, and the ``VSS`` straps 5 um west of each. The chip's
grid must connect to every M9 strap of both nets. The M8 straps run from
x = 3.573 um to 299.960 um, inside the die, and are not pins.

The IR drop limit is 3 % of the 0.7 V supply on each rail, shared by the
block and the chip, because their drops add. The sign-off run found a static
drop of 2.65 % (18.6 mV) on ``VDD`` and 2.47 % (17.3 mV) on ``VSS`` inside the
block, with ideal supplies on the M9 pins. That leaves 0.35 % (2.4 mV) on
``VDD`` and 0.53 % (3.7 mV) on ``VSS`` to the chip's grid up to the block's
pins. The memories' power in that analysis is only what their Liberty and the
sign-off configuration (1.5 mW each) state, so the block's drop is an
estimate.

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

``make handoff`` writes the set from the final layout as it stands and never
starts a layout stage. It takes the cited sign-off run from the make
variables ``SIGNOFF_RUN`` (the run folder) and ``SIGNOFF_LOG`` (its console
output), and the layout's commit from ``LAYOUT_COMMIT``, and it fails when any
of them is missing.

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
     - abstract with signal pins on the edges and supply pins on M9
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
and the three SPEF files are equal (the manifest shows one checksum). The
sign-off run extracted its own parasitics, with coupling, and found 465.8 pF of
wire capacitance at every corner.

The standalone SDC files are written by ``scripts/write_sdc.tcl``, which
reads the mode's constraints on the final database with the SS, TT and FF
libraries loaded and records every constraint with its values and object
names. The reference register of each clock is the one nearest the mean
arrival at all three corners at once. Sign-off chooses it again at each corner,
so its reference register differs from the file's. ``scripts/read_sdc.tcl``
then reads each file in a session that holds only the PDK's SS libraries, the
hand-off netlist and the SS parasitics, and fails on any warning or error
after the read. Both files read cleanly. The timer's ``check_setup`` still
reports the two reset pins, which have only a ``set_max_delay``, and
``cmd_packet[127:116]``, which reach no register.

.. list-table:: Clean read of the standalone SDC at SS
   :header-rows: 1

   * - Mode
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``func``
     - 28.1
     - 19.7
   * - ``shift``
     - 462.6
     - 19.7

Sign-off found 30.9 ps of setup and 19.6 ps of hold slack at SS in the
functional mode, and 466.4 ps of setup in the shift mode, on its own
parasitics.

The rule-check markers are those of the sign-off DRC deck, which ran on 118
of the die's 589 windows. Of its 258 rules, the judged ones have no marker.
The file also holds the 90,813 markers of ten rules that stock blocks break
too, which the run does not judge.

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
the inputs ``cpl_data``, ``cmd_valid`` and ``tag_valid``, 1172 arcs, and all
pass. ``make check-views-broken`` moves the ``cmd_valid`` setup arc of a copy
by 60 ps and passes only because the check then fails. The check's first
version read the output tables at the external load alone, which put
``scan_out[7]`` 211 ps below sign-off.

.. list-table:: Views against sign-off, SS, functional mode
   :header-rows: 1

   * - Port
     - Arc
     - View (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - ``cpl_data[0]``
     - setup
     - -20.2
     - -20.9
     - +0.7
   * - ``cpl_data[0]``
     - hold
     - 69.1
     - 81.8
     - -12.7
   * - ``cmd_valid``
     - setup
     - 105.7
     - 118.6
     - -13.0
   * - ``cmd_valid``
     - hold
     - 134.1
     - 135.6
     - -1.5
   * - ``tag_valid``
     - setup
     - 92.4
     - 99.6
     - -7.2
   * - ``tag_valid``
     - hold
     - 139.6
     - 140.5
     - -0.9
   * - ``vrd_valid[0]``
     - clock to output, max
     - 438.6
     - 425.4
     - +13.2
   * - ``vrd_valid[0]``
     - clock to output, min
     - 415.7
     - 421.0
     - -5.3
   * - ``vrd_valid[1]``
     - clock to output, max
     - 400.8
     - 391.6
     - +9.1
   * - ``vrd_valid[1]``
     - clock to output, min
     - 375.8
     - 387.7
     - -11.9
   * - ``sts_valid``
     - clock to output, max
     - 419.1
     - 413.4
     - +5.6
   * - ``sts_valid``
     - clock to output, min
     - 400.0
     - 413.2
     - -13.1

.. list-table:: Spread of the differences over the compared arcs
   :header-rows: 1

   * - Arc
     - Arcs
     - Least (ps)
     - Median (ps)
     - Largest (ps)
   * - input setup
     - 514
     - -13.0
     - +3.6
     - +7.3
   * - input hold
     - 514
     - -17.7
     - -15.0
     - -0.9
   * - clock to output, max
     - 72
     - -16.5
     - +9.0
     - +20.2
   * - clock to output, min
     - 72
     - -24.2 (``vrd_slot[6]``)
     - -12.7
     - -0.1

The differences were traced in a flat session of the hand-off netlist,
parasitics and functional SDC with the ports' drivers (``make port-paths``,
which writes ``handoff_port_paths.rpt`` in the build folder). Three causes
were seen:

- Sign-off drives each input, clocks included, with ``BUFx2_ASAP7_75t_L``,
  which the views leave out. At SS the clock ports' drivers add 5.8 to
  7.9 ps on ``core_clk`` and 9.2 to 11.4 ps on ``host_clk``, and the data
  ports' drivers 1.6 ps (``cpl_data[308]``) to 11.5 ps (``cmd_valid``). A
  later clock makes a hold arc larger and a setup arc smaller, so at
  ``cpl_data[308]`` about 10 ps of the 17.7 ps hold difference is the
  drivers'.
- Sign-off gives clock reconvergence credit between its reference register
  and the port's register, which the check does not model. It was 9.7 ps on
  the ``vrd_valid[1]`` and ``sts_valid`` paths with the file's reference
  register.
- The view's clock-to-output and clock tree path arcs are nominal, while its
  setup and hold arcs hold the block's derates. With the drivers taken out,
  the flat session's output paths divided by the derate match the view within
  0.6 ps, and its input setup and hold paths match it within 4.4 ps without
  dividing.

.. list-table:: View against the flat session without drivers, SS
   :header-rows: 1

   * - Port
     - Arc
     - View (ps)
     - Flat (ps)
   * - ``cmd_valid``
     - setup
     - 105.7
     - 108.2
   * - ``cmd_valid``
     - hold
     - 134.1
     - 132.5
   * - ``tag_valid``
     - setup
     - 92.4
     - 92.7
   * - ``tag_valid``
     - hold
     - 139.6
     - 140.0
   * - ``cpl_data[308]``
     - setup
     - -9.7
     - -13.1
   * - ``cpl_data[308]``
     - hold
     - 58.8
     - 63.2
   * - ``vrd_valid[1]``
     - clock to output, max, nominal
     - 400.8
     - 401.4
   * - ``vrd_valid[1]``
     - clock to output, min, nominal
     - 375.8
     - 376.4
   * - ``sts_valid``
     - clock to output, max, nominal
     - 419.1
     - 419.6
   * - ``sts_valid``
     - clock to output, min, nominal
     - 400.0
     - 400.5

The chip must therefore derate the block's clock tree path and
clock-to-output arcs like its own cell delays (5 % early and late), and
must not derate the block's setup and hold arcs again. The share of each
cause in every arc was not separated, and the flat session was made on the
hand-off's own parasitics, not on sign-off's.

Open items
----------

The project's own list ``signoff/pending`` holds two items at this layout:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Verdict bound of 16 cycles
     - met without bank contention, in every testbench run and random seeds
       3 to 40, and not bounded under contention (a case of 17 cycles
       derived)
   * - Instances against the estimate of 80,000
     - 113,215 cells after synthesis and 143,541 placed
