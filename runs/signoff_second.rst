Second whole sign-off run
=========================

The first whole run failed on the slew of the held scan enable tree, on 25
command inputs without a buffer and on 24 DRC markers of V7.M7.EN.1. Three
changes to the layout scripts followed, with the RTL of the freeze unchanged:

- The scan enable tree is built again after the placement is spread for
  routing, with leaves of at most 16 loads and the root buffer beside the
  pin, and repaired once with the case analysis on ``scan_en`` lifted, since
  the timer computes no slew on a held net while sign-off checks it.
- Every port gets a buffer of its own after global placement (702 inputs, 72
  outputs).
- The M7 straps run to the die's edge. A VSS strap that stopped at the top
  edge of its last M8 strap left the end cut of the V7 array 4 nm inside the
  M7 end.

The layout (the last row of the run table) was built
from a clean folder with eight threads and signed off with
``signoff run signoff/braeburn_pi.toml -D build=build/integ3 -j 4 --record``
on commit 02bfac8. It ran in both modes at the SS, TT and FF corners with
parasitics extracted by the command, took 88 minutes and wrote
``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - This run
   * - electrical
     - fail: 165 scan enables over 0.32 ns (worst 0.397 ns), 25 ports
       without a buffer
     - pass: worst slew 0.2875 ns at SS, 0 ports without a buffer
   * - drc
     - fail: 24 markers of V7.M7.EN.1
     - pass: 258 rules, 0 markers
   * - structure
     - fail: 12 reserved inputs unread
     - pass, with the reserved bits allowed
   * - slack (42 items)
     - pass, setup +13.1 ps, hold +3.2 ps
     - pass, setup +30.9 ps at SS, hold +4.5 ps at FF
   * - ir
     - pass, 2.65 %
     - pass, 2.65 % (VDD), 2.47 % (VSS)
   * - clocks
     - pass, skew 44.9 ps
     - pass, skew 25.3 ps, latency 241.5 ps
   * - goals
     - pass (throughput)
     - pass (throughput and the three outline goals)
   * - record
     - error, no ``runs/signoff.csv``
     - the figures recorded by this run
   * - every other check
     - pass or not applicable
     - pass or not applicable

The run still ended in SIGNOFF FAIL, because the pending rows of the three
checks that now pass (``braeburn_pi:electrical``, ``braeburn_pi:drc`` and
``braeburn_pi:record``) were still listed, and a row under which nothing fails
must be removed. They were removed after the run.

Lines from the report::

    PASS  slack        42 of 42 items passed, 2417 s
    FAIL  electrical   13 of 14 items passed, 2402 s
            fail pending/*: nothing fails under the pending row braeburn_pi:electrical: remove the row
    FAIL  drc          3 of 4 items passed, 3466 s
            fail pending/*: nothing fails under the pending row braeburn_pi:drc: remove the row
    PASS  routing      6 of 6 items passed, 5246 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row braeburn_pi:record: remove the row
    SIGNOFF FAIL braeburn_pi (not signed off): 26 passed; failed: drc, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Worst items at each corner of the functional mode:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - setup (ns)
     - 0.0309, bank 3 flags memory read to its write data
     - 0.1459
     - 0.2088
   * - hold (ns)
     - 0.0196
     - 0.0091
     - 0.0045, ``cpl_data[254]`` to its FIFO write register
   * - slew (ns, limit 0.32)
     - 0.2875, an output buffer
     - 0.2644
     - 0.2591

The slack figures hold for the typical-only views of the memories, which the
constraints derate by 10 %, so the memory paths are estimates. Power and IR
drop take each memory at the 1.5 mW of the limits. The own checks on the same
layout (floorplan and scan 28 of 28, rules 7 of 7, clock report 3 of 3, SLVT
4.5 %, scan shift 8 of 8 chains, equivalence of the final netlist) passed.

Run without the stale rows
--------------------------

With the three rows removed (commit 4f7bd9e), the same layout was signed off
again with ``signoff run signoff/braeburn_pi.toml -D build=build/integ3 -j 4``,
without ``--record``, so that the check ``record`` held its figures to those
of the run above. It took 93 minutes::

    PASS  electrical   13 of 13 items passed, 2851 s
    PASS  slack        42 of 42 items passed, 2870 s
    PASS  drc          3 of 3 items passed, 3628 s
    PASS  mutants      2 of 2 items passed, 4320 s
    PASS  routing      6 of 6 items passed, 5578 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS braeburn_pi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the run above. The project's own checks passed on
the same layout: floorplan and scan (28 items), rules (7), clock report (3),
SLVT share, router violations, placed and final slack, scan shift of the
final netlist, the four-state reset check and the equivalence proof of the
final netlist. The two rows of the project's own that ``signoff/pending``
keeps, the verdict bound under bank contention and the instance count, are
not judged by the command.
