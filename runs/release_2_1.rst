Release 2.1
===========

Release 2.1 adds escape off (Braeburn-PI interface, "Escape off") to the
routed database of release 2.0 as a metal-only ECO. Release 2.0's RTL,
testbench and scripts stay as they are, and ``make`` still builds its
database byte for byte. The RTL change is ``eco/escape_off_rtl.patch`` and the
testbench change ``eco/escape_off_tb.patch``, which ``make eco-src`` applies to
a copy. ``make eco-synth`` synthesizes the copy with release 2.0's script and
border file, and ``make eco`` applies the committed edit list
``eco/escape_off_edits.txt`` to release 2.0's ``6_final.odb``, routes the
changed nets and writes the GDS. The level is ``braeburn_pi_escape_off``, with
the same limits as ``braeburn_pi``. Layouts were built with eight threads.

Gating point
------------

``make escape-timing`` reads release 2.0's routed timing at SS (flow timer,
extracted parasitics) at each place where the escape could be cut. The spares
hold no AND2 and the spare flop has only QN, so any gate is a NAND2 and an
inverter, about 45 to 80 ps at SS with the detour to a cluster.

.. list-table:: Slack at SS of release 2.0, escape of each PI candidate
   :header-rows: 1

   * - Place
     - First candidate
     - Second candidate
   * - Before the ``escapes`` register (its D input)
     - +100.6 ps
     - +78.5 ps
   * - After it (``QN``, two loads, toward the write records)
     - +123.5 ps
     - +145.0 ps
   * - Inside the escape's cone, a net with one load that feeds nothing else
     - +124.9 ps (the input of the inverter ahead of pin B of the last
       OA211)
     - +150.5 ps (the AND5 output at pin B of the last OA211)
   * - Nearest accumulator cluster to that net's gate
     - ``accumulator_2``, 20.4 um
     - ``accumulator_5``, 8.5 um

The points inside the cones have the most slack. Each is one AND term of
the escape, so gating it gates the whole escape, and it lies on the same
side of the ``escapes`` registers as the RTL's gate, so the registers' next
state is the RTL's. The RTL patch gates the registers' inputs, and the metal
copies that function on these two nets. After the ECO the first candidate's
path is the block's worst at SS, at +46.1 ps by the flow timer (78.8 ps of
the 124.9 spent, 61.4 ps of it in the spare inverter and NAND2):

::

  769.9 ^ remap119752/Y (OR5x1_ASAP7_75t_SL)
  789.2 v spare_accumulator_2_inverter_0/Y (INVx1_ASAP7_75t_L)
  831.3 ^ spare_accumulator_2_nand_0/Y (NAND2x1_ASAP7_75t_L)
  853.9 v _892256262906_/Y (INVx2_ASAP7_75t_SL)
  903.4 v _046911811107_/Y (OA211x2_ASAP7_75t_SL)
  904.6 v u_accumulator.u_unpack.escapes[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   46.1   slack (MET)

Derivation and edit list
------------------------

``make eco-cones`` simulates release 2.0's routed netlist and the patched
synthesized netlist bit-parallel from shared register, memory and port values
(``scripts/eco_cones.py``). It finds four changed endpoints: the D inputs of
the two ``escapes`` registers, each the old cone ANDed with one new term, and
the D and clock of the new register ``escape_off``, whose next state the
patched netlist builds from the running reset (``core_reset`` inverted), the
head's configuration-write condition and head bit 9. The edit list copies
that function in spare cells with nets that the routed database already has.

Only nets whose wiring keeps to M4 and below can be tapped without changing
the layers that the ``frozen`` check holds (V4 to M9). The one net that
carries the write condition near the namespace table runs on M5 to M7, so
the register takes the tracker cluster at the packet head (``tracker_7``, 93
um north of the namespace table), where the condition can be rebuilt from
two nets on M3 and M4 with one NOR2, and bit 9 of the head, inverted by a
spare beside the namespace table, crosses to it on M2 to M4. Its output
crosses to the unpacker through three spare buffers.

.. list-table:: Spares in use
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares
     - Function
   * - ``tracker_7``
     - 21.1, 119.3
     - flop, AO22, 2 NOR2, INV, BUF
     - the register, its next value, the write condition, the first repeater
   * - ``tracker_3``
     - 13.4, 42.7
     - INV
     - head bit 9, inverted
   * - ``accumulator_0``
     - 76.1, 135.3
     - BUF
     - second repeater
   * - ``tracker_17``
     - 100.2, 117.7
     - BUF
     - third repeater
   * - ``accumulator_2``
     - 110.0, 122.8
     - NAND2, INV
     - gate of the first candidate
   * - ``accumulator_5``
     - 132.2, 120.7
     - NAND2, INV
     - gate of the second candidate

The register's next value is ``NOR2(core_reset, AO22(write, head_9_n,
write_n, QN))``, which is 0 under reset, bit 9 on a configuration write and
the held value otherwise. The first candidate's term *x* feeds an inverter
whose output is the term, so the gate puts ``NAND2(INV(x), QN')`` ahead of
that inverter. The second candidate's term gets ``INV(NAND2(term, QN'))``.
``QN'`` is the register's QN after the three buffers, 1 while escape off is
0.

.. list-table:: Changed nets, routed length and layers (``eco_nets.txt``)
   :header-rows: 1

   * - Net
     - Kind
     - Length (um)
     - Layers
   * - ``escape_off_head_9_n``
     - new, head bit 9 to the register
     - 86.5
     - M2 to M4
   * - ``escape_on_0``, ``escape_on_1``, ``escape_on_2``
     - new, the crossing to the unpacker
     - 74.6, 42.4, 39.5
     - M2 to M4
   * - ``escapes_0_term_gated``, ``escapes_0_term_n``
     - new, first candidate
     - 20.0, 0.6
     - M2 to M4
   * - ``escapes_1_term_gated``, ``escapes_1_term_gated_n``
     - new, second candidate
     - 8.3, 0.4
     - M2 and M3
   * - ``escape_off_write``, ``escape_off_write_n``, ``escape_off_next_n``,
       ``escape_off_next``
     - new, inside ``tracker_7``
     - 2.0, 1.7, 1.7, 1.1
     - M2 and M3
   * - ``_059712690419_`` (head bit 9), ``_672663205823_`` (context write
       request), ``net115471`` (packet registers empty), ``net114455``
       (``core_reset``)
     - tapped
     - 17.8, 21.8, 9.3, 51.8
     - M2 to M4
   * - ``_875779315672_``, ``_204132878325_``
     - the candidates' terms, moved to the gates
     - 22.1, 12.3
     - M2 to M4
   * - ``scan_chain_0_spare_tracker_7_flop_0``
     - the register's QN, chain net tapped
     - 9.7
     - M2 to M4
   * - ``spare_*_low`` of the six clusters
     - tie nets cut
     - 10.9 to 13.0
     - M2 and M3

That is 25 nets whose pins change: 12 new, 6 tapped at a new pin or moved,
the chain net, and 6 tie nets. The router reported 0 violations and 495 um of
wire, none above M4.

ECO stage
---------

``flow/escape_off_edit.tcl`` reads release 2.0's ``6_final.odb``, clears the
don't-touch mark of each spare that it uses and of each tie net that it
cuts, moves the pins as the edit list says, sets the marks again, destroys
the wiring of the 25 nets and writes ``5_edit.def``. The router on a routed
database moves neighbouring nets and clock trunks whatever their marks, so
``flow/escape_off_route.tcl`` reads that DEF in a session of its own, turns
every other routed net (126,324) into special wiring shape for shape, and
routes the 25 nets alone on M2 to M4. ``scripts/splice_nets.py`` puts their
wiring into ``5_edit.def``, and ``flow/escape_off_final.tcl`` reads the
result, marks the spares again, and writes the database, netlist, SPEF and
reports. The stage takes about a minute. No hold repair was needed, so no
spare buffer went to hold.

Sign-off
--------

``make signoff`` ran on a clean checkout of commit ef64310 (a clone beside
the project, with an empty build folder), after ``make gds eco-gds
eco-synth`` had built both layouts there in 3 minutes, with eight threads and
six sign-off jobs. It took 125 minutes and ended with exit 0. The release
runs took 57 minutes (release 2.0) and 60 minutes (release 2.1):

::

  SIGNOFF PASS braeburn_pi: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS braeburn_pi_escape_off: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  frozen       18 of 18 items passed
  PASS  goals        11 of 11 items passed
  PASS  record       19 of 19 items passed
  note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

The final DEF of release 2.0 and the ECO's DEF were byte for byte those of
the project's own build. Each level's own checks ran after its release run
and passed (router 0 violations, slack, SLVT 6.7 %, rules, floorplan and
scan, spares with 13 in use, clock report, scan shift of 23,776 flops, the
four-state reset check and the equivalence proof), and ``make
handoff-release`` and ``make handoff-escape-off`` wrote both sets, each
within 25 ps on 1,172 of 1,172 arcs. The figures below, first taken from the
run on commit 6bebb7b (116 minutes, both levels SIGNOFF PASS with ``lock``
not applicable outside the project's folder), are the same in this run.

Each level's record was renewed first. The whole run ``signoff run
signoff/braeburn_pi.toml --record -j 6`` on commit 635541f took 57 minutes,
ended ``SIGNOFF PASS braeburn_pi: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` and wrote 17 figures, the same values as
the record of commit 9c216eb, so ``runs/signoff.csv`` did not change.
``signoff run signoff/braeburn_pi_escape_off.toml --record --only bench``
wrote that level's four bench figures, also unchanged. Its other figures
come from its whole ``--record`` run of commit 6bebb7b, on the same layout.

The twelve testbench runs took 42.8 s (release 2.0) and 46.9 s (release
2.1, with its escape-off cases) in these release runs, over the 40 s that
sign-off asks for. The three latency cases of Y2 add about 4.5 s.

Every memory view that the flow and sign-off read is typical only and derated
by 10 % in the constraints, so the setup slack of a path that starts or ends
at a memory is an estimate. The worst such path of both levels is bank 3's
flag memory read into the verdict compare, at +54.8 ps. The figure comes from
sign-off's SS endpoint table (``timing/func/SS/sta.tsv``) of ``signoff run
signoff/NAME.toml --only corners,parasitics,slack`` on each level, on the
layouts that ``make ci`` built from a clean checkout of commit cd103c4, whose
worst setup slack equals that of the release runs (+46.716 ps and
+46.077 ps). Both runs passed ``slack`` (42 of 42 items), ended ``SIGNOFF
PARTIAL`` as ``--only`` runs do, and printed the note ``paths that touch
fakeram7_256x32, fakeram7_256x34, fakeram_256x64 and 1 more are estimates:
the timing views are typical only``. The table gives each endpoint's worst
path, so a memory path to an endpoint below +54.8 ps (two in release 2.0
and four in release 2.1, all fed by the ``cmd_valid`` and ``tag_id`` ports)
would not show in it::

  0.054802  u_accumulator.u_verdict.compare[0][58]$_DFF_P_/D  u_accumulator.g_bank[3].u_bank.u_flags.u_ram/rd_out[1]
  0.068500  u_accumulator.g_bank[3].u_bank.u_flags.u_ram/wd_in[12]  u_accumulator.g_bank[3].u_bank.u_flags.u_ram/rd_out[0]

.. list-table:: Release 2.0 and release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, worst path
     - +46.7 ps
     - +46.1 ps (``escapes[0]`` through the spare inverter and NAND2)
   * - Setup at SS, worst path at a memory (estimate)
     - +54.8 ps
     - +54.8 ps
   * - Hold at FF
     - +4.8 ps
     - +4.8 ps
   * - Cells after synthesis
     - 105,536
     - 105,504 (patched copy)
   * - Placed cells, spares in use
     - 123,269, none
     - 123,269, 13
   * - Power
     - 231.93 mW
     - 231.93 mW
   * - IR drop, worst rail
     - 2.65 %
     - 2.65 %
   * - Clock latency at SS, ``core_clk`` registers' skew
     - 246 ps, 21.5 ps
     - 246 ps, 21.5 ps
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 25 (goal at most 25)

Y2 of the review of release 2.0. A rerun of the seed-2 draw on commit
6bebb7b gave 53 mutants, 44 caught, 3 equivalent and six survivors, since a
test of commit 91a3529 catches ``stage_high[7]``. The testbench then gained a
check that ``cpl_ready`` is not high before the ninth host edge after
``host_rst_n`` rises, which both mutants of ``opening`` in the host handshake
break, and three latency cases. ``status_order`` places every command slot
second and third in the status lookahead, ``pi_pair`` sends a command's last
two PIs in a read of their own right behind the others so that the pair's
second PI merges into the last data update in banks 2 and 3, and
``pi_queue`` queues one-PI beats behind a backlog of full beats. The draw run
again with that bench (``signoff run signoff/braeburn_pi.toml --only mutants
--seed 2 -j 4``, 446 s) gave 53 mutants, 49 caught, 3 equivalent and one
survivor.

.. list-table:: Survivors of the first seed-2 draw, in the draw with this bench
   :header-rows: 1

   * - Mutant
     - Outcome
   * - slot 179's completion stuck at 0 in the status lookup
     - caught, ``latency`` (``status_order``)
   * - ``reading[3]`` inverted in the second merge
     - caught, ``latency`` (``pi_pair``)
   * - ``~acknowledge`` inverted in ``opening``
     - caught, ``host_reset``
   * - ``state == OPEN`` stuck at 1 in ``opening``
     - caught, ``host_reset``
   * - ``stage_high[7]`` stuck at 0
     - caught, ``sector_counts``
   * - room test of the waiting beat stuck at 0 in ``released_ready``
     - caught, ``latency`` (``pi_queue``)
   * - bit 55 of stage 2's held value inverted
     - survived, argued equivalent from the RTL

The mutant of bit 55 of stage 2 inverts the held value of a stage that does
not shift, and with one lane both granules of a beat pass that stage with the
same jump and are added at the last stage, so the inversion cancels. This
holds only while the accumulator reads the lane's result in the cycles of
``lane_valid``.

What failed or went unchecked
-----------------------------

- The plan put the register in the tracker cluster nearest the namespace
  table (``tracker_3``). Its write condition exists near the table only on a
  net routed on M5 to M7, and rerouting that net would change the layers
  that the ``frozen`` check holds, so the register went to ``tracker_7`` at
  the packet head instead.
- The equivalence checker of the flow (``make equivalence``) could not
  relate the ECO's routed netlist to the patched RTL directly: with release
  2.0's synthesis stages as hints and with the patched copy's, it ended
  without an answer (no relation between the registers). With the resets named
  it ran out of its budget. ``make equivalence-eco`` therefore proves the
  synthesized patched copy against the patched RTL (equivalent, ``scan_en``
  held at 0), and the ECO's routed netlist rests on sign-off's ``equiv``
  against that synthesized copy. No check of the project relates the routed
  ECO netlist to the RTL in one step.
- The first picture of the ECO's layout highlighted the spares in use and
  the changed nets, which did not show at the picture's scale. The picture
  now draws a ruler from each new net's driver to each load.
