First whole sign-off run
========================

``signoff run signoff/braeburn_pi.toml -D build=build/integ -j 4`` read the
routed database of "New outline and setup repair at placement" (commit
924fa21, RTL of the freeze): the synthesized netlist, its final DEF and the
GDS merged by KLayout. It ran in both modes (``func`` and ``shift``) at the
SS, TT and FF corners, with parasitics extracted by the command itself. The
run took 95 minutes on the shared machine and ended with SIGNOFF FAIL. The
routing, clocks, goals, record, faults and levels results were read from its
``report.json`` after the run had ended.

Results at the time of this record:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants
     - pass
   * - placement, equiv, rtl, crossings, gatesim, grid, power
     - pass
   * - parasitics, corners, slack (42 items: setup, hold, recovery, removal,
       gating and pulse width in both modes at every corner)
     - pass
   * - ir (static drop on each rail within 3 %), macros (19 items)
     - pass
   * - lvs
     - pass (7 of 7)
   * - structure
     - fail: 12 unread inputs, the reserved bits 127 to 116 of ``cmd_packet``
   * - electrical
     - fail: 6 of 13 items
   * - drc
     - fail: 3 of 4 items
   * - frozen, rebuilt, antenna
     - not applicable
   * - routing, clocks, goals
     - pass (routing and clocks ended after 95 and 78 minutes)
   * - record
     - error, since ``runs/signoff.csv`` did not exist
   * - faults, levels
     - not applicable (no ``[[fault]]`` entry, one level)

Lines from the report::

    PASS  slack        42 of 42 items passed, 2880 s
    FAIL  electrical   6 of 13 items passed, 2861 s
            fail slew/func/SS: 165 pins over; worst u_tracker.u_status.report_valid$_SDFF_PP0_/SE 0.3968 ns (at most 0.32)
            fail port_buffers: 25 ports meet logic with no buffer or pad between: cmd_packet[103], cmd_packet[105] ...
    FAIL  drc          3 of 4 items passed, 3248 s
            fail rule/V7.M7.EN.1: 24 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (217.36, 184.94) ...
    FAIL  structure    5 of 6 items passed, 110 s
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": cmd_packet[116] ...

Causes and what follows:

- structure: the reserved packet bits are ignored by design. They are now
  listed under ``[[allow]]`` with their reason, which this run did not yet
  have.
- electrical, slew: the worst pins are the scan enables of scan flops at the
  ends of the ``scan_en`` tree. The tree is held from repair (its buffers are
  don't-touch), so nothing sized its last level up. The same pins fail in
  both modes and at every corner. The tree needs stronger leaf buffers or
  smaller clusters.
- electrical, port buffers: 25 ``cmd_packet`` inputs reach logic without an
  input buffer, although the constraints drive every input from
  ``BUFx2_ASAP7_75t_L``. The placement stage needs buffers at those ports.
- drc: 24 markers of V7.M7.EN.1 at y = 184.94 um, along the top of the core,
  where the grid's M7 connects its straps. The M6 to M7 connection there
  needs a wider M7 enclosure or a different cut pitch.

The slack figures hold for the typical-only views of the memories (the
command notes that those paths are estimates), and power and IR drop take
each memory at the 1.5 mW of the limits. The frozen-RTL layout ("Routed
layout of the frozen RTL") has not had a whole run of its own.
