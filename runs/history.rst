Release history
===============

Each release is the routed layout of the commit named with it, and its
figures come from the runs named here. The run records in this folder give
the report lines and what failed on the way.

Release 1.0
-----------

Release 1.0 is the routed layout of commit 7335dae, whose layout inputs are
those of commit b84a9b4. ``make signoff SIGNOFF_FLAGS=--record`` ran once on
a clean checkout of b84a9b4 with an empty build folder, from synthesis to GDS,
through a whole sign-off run in both modes at every corner, the project's own
checks and the hand-off set, in 79 minutes. Its sign-off run passed 28 checks
and failed ``faults`` alone, because the pin fault's check did not pass on a
clean copy once the floorplan check listed its open utilization item. Commit
7335dae mends that fault's command and holds the record that the run wrote.
The release bars (``signoff run --release``) then ran on the same layout and
ended in ``SIGNOFF PASS braeburn_pi: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, in 71 minutes. The record "Closure and release
1.0" gives the figures beside those of the pass before.

The RTL was frozen at commit d9d851c, and the outline derived from its
netlist is a die of 302.022 x 188.730 um (57,000.6 um2), now a locked goal.
The changes after the freeze each answer a finding of the Braeburn-PI design
review (rows V1 to V9).

Closed in this release: the verdict bound holds for every arrival order, bank
contention included (Braeburn-PI specification, Latency), the lane queue is
sized to one hold register, the clock trees are designed from the floorplan
(Braeburn-PI floorplan, Clocking), the flow adds 16,514 cells to the
synthesized netlist where it added 30,326, the shift mode times ``scan_en``,
the planned size is corrected (Braeburn-PI specification, Size), and each of
the project's own checks has a sign-off fault.

Since then the review of release 1.0 (Braeburn-PI design review, rows W1 to
W4) added directed cases of the reachable worst-case verdict latency (16
cycles after a data beat, 14 after a PI), a run of one-sector writes at line
rate with its own throughput figure, a refusal of any ``LANES`` other than 1
at elaboration and a floorplan check that holds the die to the frozen
outline, so ``signoff/pending`` holds no row for release 1.0. None of these
changes the released netlist or layout. ``make signoff`` on a clean checkout
of commit f069c96 with an empty build folder rebuilt the released layout
byte for byte and signed it off again (``SIGNOFF PASS braeburn_pi: 30
passed``, 83 minutes, ``record`` 19 of 19 against ``runs/signoff.csv``)
before the run of release 1.1 below.

Release 1.1
-----------

Release 1.1 adds the escape values of NVMe end-to-end data protection
(Braeburn-PI interface, "Escape values") as a functional ECO on the routed
database of release 1.0. The RTL and testbench changes were the patches in
``eco/``, which ``make eco-src`` applied to a copy, and ``make eco``
synthesized the copy, brought the changed cones into the released layout and
wrote its GDS (run record "Release 1.1: the protection-type escape as an
ECO", How the ECO is made). The change is 178 gates and 21 registers, and the
ECO added 420 cells with its repair, moved none of the released cells and
rerouted 1,200 nets.

Its whole sign-off run (``signoff run signoff/braeburn_pi_escape.toml
--record``, both modes, every corner, on the layout of commit 2dada58, 87
minutes) passed 29 checks, ``frozen`` among them, and failed ``equiv`` alone,
which leaves 42 lane CRC registers undecided between the ECO's netlist and
the resynthesized patched RTL. That item stood in ``signoff/pending`` as a
fault of the command (its reason starts with "tool:"), and ``make
eco-equivalence``, which proves the same two netlists equal register by
register and the resynthesized netlist equal to the patched RTL, stood in for
it. Release 1.1 is therefore not signed off.

The same ``make signoff`` on a clean checkout of commit f069c96 built the
ECO's layout byte for byte again and ran its whole sign-off with the row (62
minutes): ``SIGNOFF OPEN braeburn_pi_escape: 30 passed; open: equiv``, with
``frozen``, the goals and ``record`` (19 of 19) passing. The record "Release
1.1: the protection-type escape as an ECO" gives the runs, the figures before
and after and what failed on the way. Its own sign-off configuration,
``signoff/braeburn_pi_escape.toml``, held the released ports, pins, pin
order, outline, placement and clock tree in a ``[frozen]`` table, with the
added registers and the one removed tie cell excepted. The views of release
1.1 differ from those of release 1.0 only inside the block: its pins,
outline, supply pins and feedthrough tracks are those of release 1.0, which
the ECO's frozen check held. The Braeburn-PI integration notes served as the
reference manual for chip integration for both releases.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run)
     - Release 1.1 (ECO run)
   * - Setup at SS, both modes
     - +63.2 ps
     - +37.3 ps (the escape's own path into its new register, record
       "Release 1.1: the protection-type escape as an ECO")
   * - Hold at FF
     - +5.8 ps
     - +7.5 ps
   * - Cells added, moved, resized, removed by the ECO
     -
     - 420, 0, 0, 1 (goals at most 500 added and 0 moved)
   * - Nets rerouted by the ECO
     -
     - 1,200 (goal at most 3,000)
   * - New registers, each on a scan chain and the clock tree
     -
     - 21, six ``core_clk`` chains of 3,848 flops
   * - Insertion delay at SS, ``core_clk``
     - 277.7 ps max
     - 277.9 ps max (limit 380), registers' skew 27.1 ps
   * - Sign-off clock skew, port skew, clock slew
     - 24.7 ps, 16.2 ps, 43.5 ps
     - 24.7 ps, 16.2 ps, 43.6 ps
   * - Power, IR drop
     - 232.1 mW, 2.67 %
     - 232.2 mW, 2.67 %
   * - SLVT share
     - 7.4 %
     - 7.6 %
   * - DRC, LVS, router violations
     - 0 markers, 7 of 7, 0
     - 0 markers, 7 of 7, 0
   * - Equivalence
     - final netlist proved equal to the RTL
     - patched synthesized netlist proved equal to the patched RTL, and the
       ECO's netlist to that netlist register by register
   * - Testbench, coverage, mutants
     - 12 runs pass, 100 % lines, 99.76 % branches, mutants 100 % and 90 %
     - 12 runs pass, 100 % lines, 99.76 % branches, mutants 96.7 % and
       90 %, and 14 of 14 mutants of the escape logic caught

The ECO's figures come from its whole run of commit 2dada58's layout and from
the project's own checks on it (``make eco-checks``), and the whole runs of
both releases by ``make signoff`` from a clean checkout of commit f069c96
gave the same figures. The testbench patch of commit ab8d8a9 adds protection
types and escape values to the random run, and the function checks of release
1.1 (lock, design, bench, coverage, mutants and gate simulation) passed on it
after those runs, with the figures in the table. Release 1.0's figures come
from the closure run.

Targets of the tree of both releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While release 1.1 was kept as an ECO, ``make ci`` also ran, after the
checks of release 1.0, the function sign-off of the patched copy, the ECO to
its final database, its setup, hold, router and rule checks, its two-step
equivalence proof and the mutation test of the escape logic. ``make signoff``
built the whole level to GDS and the ECO of release 1.1, ran a whole sign-off
run of each, the project's own checks and both hand-off sets, in 173 minutes
from a clean checkout with eight threads and ``SIGNOFF_JOBS=6``. ``make eco``
built the ECO's layout, ``make eco-checks`` ran the project's own checks on
it and ``make handoff-escape`` wrote its hand-off set into
``build/handoff_escape``. ``make handoff`` wrote the hand-off sets of both
releases, into ``build/handoff`` for release 1.0 (``make handoff-release``
alone) and ``build/handoff_escape`` for release 1.1.

Latency figures
~~~~~~~~~~~~~~~

The README gives the verdict latency as the sign-off figures
``bench_worst_latency_data`` and ``bench_worst_latency_pi`` of the workload
run: the worst verdict whose last beat was read alone, counted in core cycles
from the FIFO read of that beat, which the testbench estimates. Release 1.0
gave 14 after a data beat and 8 after a PI, and releases 2.0 and 2.1 give the
same. The directed cases of the latency run reach more: 16 after a data read
(``data_worst``, judged by the testbench) and 14 after the PI read
(``pi_worst``, with beats queued), which a copy of the verdict monitor that
reports every verdict saw, while the testbench counts 15 from the earliest
allowed read and does not judge it (``make model-bound``, commit e513ede).
The limit is 16 cycles for a data-last and for a PI-last sector in every
arrival order (Braeburn-PI specification, Latency).
