Size against the planned 80,000 instances
=========================================

The requirements plan Braeburn-PI at about 80,000 instances and 28 SRAM
macros. The limits had planned 160,000 cells, so sign-off's size check let
synthesis reach 240,000 cells. With ``cells = 80000`` in the limits the bar is
120,000 synthesized cells, buffers and tie cells aside. The specification's
Size section had planned about 113,000 synthesized cells instead, and now gives
the requirements' figure with the measured counts beside it.

Only the limits and the documents changed. Synthesis was run anew on an
empty build folder (release 2.0's RTL and release 2.1's patched copy), and the
lock and size checks of sign-off were run on both levels::

    signoff run signoff/braeburn_pi.toml --only lock,size -v --out build/signoff/size
    signoff run signoff/braeburn_pi_escape_off.toml --only lock,size -v --out build/signoff/size_escape_off

Both runs end ``SIGNOFF PARTIAL`` with lock and size passed, as ``--only``
leaves the other checks out. The lines of the release 2.0 run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 1.0494e+05 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
    figures: synth_cells=1.0554e+05 logic_cells=1.0494e+05 registers=23706

.. list-table:: Size check with 80,000 planned cells
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Counted by the check
     - Bar
     - Over the plan
     - Registers
   * - ``braeburn_pi`` (release 2.0)
     - 105,536
     - 104,941
     - 120,000
     - 32 %
     - 23,706
   * - ``braeburn_pi_escape_off`` (release 2.1, patched copy)
     - 105,504
     - 104,942
     - 120,000
     - 32 %
     - 23,707

Both levels pass. The synthesized cell counts equal those of the release runs
of both levels. The cause of the excess is the per-command counters of the
completion tracker (Braeburn-PI specification, Size). No layout was run for
this change, because no RTL, constraint or layout input changed.
