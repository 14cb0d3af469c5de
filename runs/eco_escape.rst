Release 1.1: the protection-type escape as an ECO
=================================================

Release 1.1 adds the escape values of NVMe end-to-end data protection
(Braeburn-PI interface, "Escape values") to the routed layout of release 1.0.
The released RTL and scripts stay as they are, so ``make`` still builds the
1.0 database. The RTL and testbench changes are the patches in ``eco/``, which
``make eco-src`` applies to a copy, and ``make eco`` synthesizes the copy,
brings the changed cones into the released routed database and writes the
GDS. This record covers the layout of commit 2dada58 (layout inputs), built
from the released layout of this session's build (commit d602756 and later,
with the same synthesized netlist byte for byte) with eight threads.

The change
----------

The namespace table gains one bit for each namespace, set when the
configuration packet's type field is 3, because types 1 and 2 escape on the
same value. A command carries the bit in bit 105 of its context word, one of
the 23 bits that release 1.0 wrote as zero, so no register is added for each
of the 256 command slots and the per-command format flops stay as they are.
The tracker's context read register gains bit 105 (synthesis had removed it
while it was constant), the unpacker keeps the bit for each of its two
context entries, and the escape of each of the two PI candidates is
registered beside its checks. That is 21 new registers, the fewest that hold
the type where the checks need it: the 16 of the table, one at the context
read and two at the context capture carry state that the block did not have,
and the two escape registers stand where the check results were registered
too far from the compares (see below).

.. list-table:: The change in cells
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Cells of the patched synthesized netlist
     - 108,012 (107,967 released)
     - ``make eco-synth``, ``counts.txt``
   * - Changed endpoints after the register substitutions
     - 43 (24 more handled by masking 6 check registers in place)
     - ``make eco-cones``, ``cones.txt``
   * - Cells of the edits
     - 178 gates and 21 registers, 1 tie cell removed
     - same
   * - Buffers for released nets tapped far from their driver
     - 56
     - ``5_patch.log``
   * - Cells added by repair, four rounds
     - 165
     - same
   * - Sign-off ``frozen`` figures
     - cells added 420, removed 1, resized 0, moved 0, nets rerouted 1,200
     - sign-off run of release 1.1

How the ECO is made
-------------------

``scripts/eco_cones.py`` simulates the released routed netlist and the
patched synthesized netlist bit-parallel over 3,072 patterns that both share.
Registers, memories and ports keep their names, so they take the same values
in both, and each block of 256 patterns sets them to 1 with its own
probability, so that wide AND terms such as a tag of all ones take both
values. An endpoint (register input, memory pin or output port) whose value
differs is changed. Where the loads of a released register now want its
output ORed or ANDed with a new register of its unit, the register gets one
gate at its output and its loads move to it, if every endpoint that it
reaches then comes out exactly. The rest is copied gate by gate from the
patched netlist, taking every net whose value the released layout already
has (or its complement, through one inverter). ``flow/functional_eco.tcl``
applies the edits to the released ``6_final.odb``, sweeps cells that drive
nothing, places each new cell beside the cells that it connects to with every
released cell locked, puts each new register on a clock leaf of its own unit
and into the shortest scan chain, routes incrementally and repairs setup and
hold in three rounds on the extracted wires, sizing only new cells.

Timing
------

.. list-table:: Flow timer, SS setup and FF hold
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
   * - Release 1.0, closure layout
     - +59.7
     - +6.6
   * - ECO, edits placed, changed nets estimated
     - -361.0
     - +0.4
   * - ECO, first repair, changed nets estimated
     - -200.8
     - +8.2
   * - ECO, routed, before the first repair on extracted wires
     - -130.4
     - +8.2
   * - ECO, after the second and third rounds
     - -13.9, then +28.9
     - +8.2

The worst path after the ECO is the escape itself. The PI's tag fields leave
the released field select at about 630 ps, and six levels of new gates bring
the escape of the second candidate to its register at 906 ps::

  263.4   ^ u_accumulator.u_unpack.pick_guard_64[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  669.7   v eco_tap_41/Y (BUFx2_ASAP7_75t_L)
  727.7   ^ eco_199300/Y (AND4x1_ASAP7_75t_SL)
  766.5   ^ eco_199302/Y (AND5x1_ASAP7_75t_SL)
  833.8   ^ eco_199557/Y (OA211x2_ASAP7_75t_SL)
  903.6   ^ eco_199576/Y (OA21x2_ASAP7_75t_SL)
  906.1   ^ u_accumulator.u_unpack.escapes[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
  967.8     clock network delay at the capture (227.1 ps)
   28.9   slack (MET)

Its capture clock arrives 36 ps before the launch clock, because the
unpacker's leaves near the compares are early ones, and the next path, from
an escape register through the OR gate that masks ``checks[5]`` to the
verdict compare register, has 35.9 ps. These two paths give away the 31 ps
against release 1.0 on setup. Hold at FF is 1.6 ps better than release 1.0's,
because the repair padded one of the released worst hold paths where it now
feeds a new gate. The sign-off figures are in the section below.

Sign-off
--------

``signoff run signoff/braeburn_pi_escape.toml --record -j 6`` ran whole on
the layout of commit 2dada58 (87 minutes), with the testbench patch before its
near-escape cases. Its summary lines::

  PASS  frozen       7 of 7 items passed, 718 s
  ERROR equiv        5 of 6 items passed, 770 s
        error registers: 42 of 23706 registers' next states are undecided:
        u_lanes.g_lane[0].u_granule.out_crc[0], ... and 37 more
  PASS  gatesim      24 of 24 items passed, 1354 s
  PASS  rtl          7 of 7 items passed, 1458 s
  PASS  slack        42 of 42 items passed, 2051 s
  PASS  drc          3 of 3 items passed, 2451 s
  PASS  routing      6 of 6 items passed, 4196 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF FAIL braeburn_pi_escape (not signed off): 29 passed; failed: equiv;
  not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run)
     - Release 1.1
   * - Setup slack, SS
     - +63.2 ps
     - +37.3 ps
   * - Hold slack, FF
     - +5.8 ps
     - +7.5 ps
   * - Power, IR drop
     - 232.1 mW, 2.67 %
     - 232.2 mW, 2.67 %
   * - Clock skew, port skew, clock slew
     - 24.7, 16.2, 43.5 ps
     - 24.7, 16.2, 43.6 ps
   * - Wire length
     - 1,551,945 um
     - 1,563,737 um
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 420, 1, 0, 0; 1,200

The ``equiv`` check compares the ECO's netlist with ``files.synth``, the
patched RTL resynthesized, and its solver stops at its conflict limit on the
XOR trees of the 42 lane CRC registers, which the ECO keeps as the released
synthesis built them and the new synthesis builds anew. A run of that check
alone with ``patience`` raised from 3 to 12 left the same 42, and so did a
run of it alone at commit f069c96 (342 s, same command version). A scratch
synthesis of the patched copy that followed the released synthesis's choice
of operators (all 300 of them built alike, the released netlist byte for byte
unchanged by the report that records them) still mapped those XOR trees
differently, and the check left the same 42 undecided on it (239 s). That
synthesis was not kept, because it also changed four gates of the edit list.
The project's
own proof (``make eco-equivalence``) takes the same two netlists register by
register in about 10 s, and the patched synthesized netlist against the
patched RTL in about 40 s, and the ``rtl`` check of the same run passes. The
item stands in ``signoff/pending`` with a reason that starts with "tool:", so
release 1.1 is not signed off.

After the whole run, the function checks ran again on the final testbench
patch of commit 051746b (``--only lock,design,bench,coverage,mutants,gatesim``):
all six passed, with 12 runs in 31.1 s, 100 % of lines and 99.76 % of
branches, mutants 96.7 % and control mutants 90 %.

The testbench patch of commit ab8d8a9 lets the random run draw the protection
type and escape values (Braeburn-PI verification, "Release 1.1: escape
values"). The same six
checks on it (``--only lock,design,bench,coverage,mutants,gatesim -j 4``, 19
minutes) all passed, with 12 runs in 34.2 s, 100 % of lines and 99.76 % of
branches, mutants 96.7 % and control mutants 90 %. Its random run escaped 48
of 176 checked sectors at type 1, 23 of 91 at type 2 and 21 of 85 at type 3.

What failed on the way
----------------------

- A structural comparison of the two netlists (each net's driving function
  and its inputs, down to registers) found 17,412 changed endpoints, because
  synthesis restructured logic far from the change. The comparison by
  simulated value found the 41 to 67 that the RTL change touches.
- The first RTL patch cleared the three check results before their
  registers. The check registers of release 1.0 lie up to 200 um from the
  compares, near the banks that write them, and the escape's six levels plus
  that wire left -82 to -96 ps after repair. The escape is now registered
  beside the compares and applied where the check results are written.
- Copying the write-record cones of the 24 bank endpoints with the new mask
  took about 110 gates and left the flags memories' write data at +7 ps.
  Masking the six check registers in place took 12 gates and took those
  endpoints off the worst paths.
- The scan chain trace stopped at a chain that runs through a deep inverter
  tree of its flop's functional fan-out, and the masking first moved a chain
  buffer behind the OR gate. The trace is breadth-first and the chain's
  successor keeps the register's output.
- New registers on the nearest register's leaf launched 37 ps early; they
  now take the latest leaf among the nearest registers of their unit, and a
  scan flop of double drive, because repair may not size scan flops.
- The floorplan check crashed on a routed DEF (it asked a wire for shapes)
  and counted fill cells as neighbours in the padding test; both are mended,
  and it passes 28 of 28 on the ECO's and on the released final DEF.
- The first ``frozen`` run failed placement on the removed tie cell and the
  clock tree on the 21 added registers, which ``[frozen] except`` now lists.
- The first whole run was stopped when its ``frozen`` item failed on a
  pattern that did not match the added context read register, and a second
  when the strict proof below found a false match.
- A single equivalence job of the ECO's netlist against the patched RTL ended
  inconclusive after its 1,800 s with the stages of either synthesis as
  hints. The strict proof of the routed netlist against the patched
  synthesized netlist then found the namespace table's registers different:
  the ECO script had taken a released net that matched the new one over all
  3,072 patterns but read the tag map's pending tag registers. A released net
  now stands in only where it reads no register that the new one does not
  read.
- The first mutation test of the escape logic caught 12 of its 14 mutants.
  The testbench patch gained tags one bit short of an escape value, and it
  catches all 14.

Checks on the ECO layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_slack.sh`` on ``6_final.log``
     - setup +28.9 ps (SS), hold +8.2 ps (FF)
   * - Router violations
     - 0
   * - Manufacturability rules
     - 7 of 7 at zero
   * - Floorplan and scan check on the final DEF
     - 28 of 28; six ``core_clk`` chains of 3,848 flops, 23,699 scan flops on a
       chain
   * - Scan shift simulation of the final netlist
     - SCAN PASS
   * - Four-state reset check of the patched RTL
     - XCHECK PASS
   * - SLVT share
     - 7.6 % (9,457 of 124,872 cells)
   * - Clock report
     - ``core_clk`` insertion 219.4 to 277.9 ps (limit 380), registers' skew
       27.1 ps; ``host_clk`` 98.7 to 147.0 ps
   * - Simulated comparison of the final netlist with the patched
       synthesized netlist
     - 0 changed endpoints
   * - Equivalence, two steps (``make eco-equivalence``)
     - patched synthesized netlist equal to the patched RTL; ECO netlist equal
       to it register by register. A copy with ``sts_valid``'s driver swapped
       fails as intended
   * - Mutation test of the escape logic (``make eco-mutants``)
     - 14 of 14 caught
   * - Hand-off set of release 1.1 (``make handoff-escape``)
     - written from the ECO's layout and its whole run; 1,172 of 1,172 view
       arcs within 25 ps of sign-off at SS
   * - CI on a clean clone of commit d06b9ac
     - passed in 47 minutes, the ECO's DEF byte for byte that of this build

Release 1.0 rebuilt
-------------------

The released layout was rebuilt from an empty build folder by ``make gds``
(eight threads, 5.5 minutes) and gave the closure's figures by the flow's
timer (setup +59.7 ps, hold +6.6 ps). The elaboration check of ``LANES`` left
the synthesized netlist byte for byte the same, so the layout was kept. A
whole run of ``signoff run signoff/braeburn_pi.toml -j 6`` on it at commit
2cb78b5 took 80 minutes::

  PASS  slack        42 of 42 items passed, 2200 s
  PASS  routing      6 of 6 items passed, 4767 s
  PASS  faults       7 of 7 items passed, 32 s
  FAIL  record       17 of 18 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes
        them): bench_one_sector_gbps
  SIGNOFF FAIL braeburn_pi (not signed off): 29 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels

The 17 recorded figures matched (setup +63.2 ps, hold +5.8 ps, 232.1 mW,
107,939 synthesized cells). The one-sector throughput figure is new with the
testbench run of finding W2, and ``signoff run --only bench --record`` wrote
it (32 GB/s). The run from a clean checkout below repeated it.

Both releases by ``make signoff`` from a clean checkout
-------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran on a clean clone of commit
f069c96 with an empty build folder, one whole run after the other. Synthesis,
the released layout, the ECO and both GDS took 15 minutes, and the released
DEF, the ECO's DEF, its edit list and both synthesized netlists came out byte
for byte those of the build above. The whole run of release 1.0 took 83
minutes and the one of release 1.1 62 minutes::

  SIGNOFF PASS braeburn_pi: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels
  PASS  record       19 of 19 items passed, 0 s

  OPEN  equiv        5 of 6 items passed, 485 s
  PASS  frozen       7 of 7 items passed, 500 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN braeburn_pi_escape (not signed off): 30 passed; open: equiv;
  not applicable: antenna, rebuilt, levels

Every recorded figure of both runs matched ``runs/signoff.csv``: setup
+63.2 ps and +37.3 ps at SS, hold +5.8 ps and +7.5 ps at FF, 232.1 mW and
232.2 mW, 107,939 and 108,143 synthesized cells. The ECO's run left the same
42 lane CRC registers undecided, so its verdict is SIGNOFF OPEN by the
pending row. The project's own checks that the target runs after each whole
run passed on both layouts (slack, router, SLVT share, rules, floorplan and
scan, clock report, scan shift, four-state reset, equivalence, and for the
ECO its two-step equivalence and the 14 of 14 escape mutants), and both
hand-off sets were written with 1,172 of 1,172 view arcs within 25 ps. The
target ended with exit 0 after 173 minutes.
