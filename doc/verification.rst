Braeburn-PI verification
========================

The top-level testbench ``braeburn_pi_tb`` drives ``braeburn_pi`` through its
ports alone, as the DMA engine and the PCIe transaction layer do, and checks
every verdict and every status against a reference model written from the
Braeburn-PI interface document. The model predicts from what the bench sent and
what the ports accepted, and never looks inside the design. The 16-cycle bound
on the verdict latency is checked twice: by an assertion in the RTL
(``pi_verdict_monitor``), which sees the FIFO read, and by the bench from the
ports, as described under "Verdict latency".

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/pi_ref_model.sv``
     - Package ``pi_ref_model``: CRC-16/T10-DIF and CRC-64/NVME, PI fields,
       slot arithmetic of the tag port, and the model class ``pi_model``
   * - ``tb/pi_traffic.sv``
     - Package ``pi_traffic``: command and read records, the tag pool, beat
       construction and a seeded random generator
   * - ``tb/braeburn_pi_tb.sv``
     - Top module ``braeburn_pi_tb``: clocks, resets, port drivers and
       monitors, end-of-run checks and the runs

The files are compiled in this order, after the RTL and the macro models. The
bench reads and writes no files, uses no DPI and overrides no parameter, so
``LANES`` keeps the top level's default of 1. No test inputs are stored: every
run builds its traffic from its seed.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` runs at the period given by ``+period_ns``, 0.7407 ns when it is
absent. Its half period is rounded to the 1 ps grid, so the simulated period is
0.740 ns. ``host_clk`` runs at 2.0 ns with its first rising edge at 0.313 ns,
and no edge of one clock meets an edge of the other. Both resets are low from
time zero for 24 ns (12 host cycles and 32 core cycles) and are released 0.11 ns
apart. ``scan_en`` and ``scan_in`` are held at zero. The checks start four host
cycles after the release.

Traffic
~~~~~~~

A command is set up with its namespace, sector count, check enables, initial
reference tag, application tag and mask, and a fault for each sector: a flipped
guard bit, an application tag that differs in a compared bit or only in a
masked bit, a reference tag that differs, an escape value in the PI's tags,
tags one bit short of an escape value (see "Escape cases"), or tags given
outright. A packet can also carry set reserved bits (bits 127:116 of a command,
bits 127:10 of a configuration). Bit 9 of a configuration packet is never set,
because release 2.1 gives it a meaning. The data bytes are
a hash of a seed and the byte's index in the transfer, so only the PIs are
stored. They are built when the command is
taken, in the format its namespace had then. The initial reference tag is 48
random bits in every format, so bits 83:68 of the packet carry random values
with the 16-bit guard.

The transfer is split into data reads of whole sectors, of random
dword-aligned lengths, or of PRP pages behind a page offset, none longer than
4096 bytes. The PIs are split into metadata reads that follow one another in
the metadata buffer, so a later read starts inside a window. No metadata read
holds more than 4096 bytes, so a command of more than 256 sectors (more than
512 with 8-byte PI) takes more metadata reads than its run asks for. The
metadata reads stand first, last, in the middle or anywhere among the data
reads.

.. list-table::
   :header-rows: 1

   * - Port
     - Driver
   * - ``cmd_``
     - Presents the packets in the order the run queued them. A command waits until the status of
       its command slot has left and its sector slots have had their verdicts.
       Slots are fixed by the run or found from a rolling or a random start.
   * - ``tag_``
     - Presents the allocations of accepted commands in queue order, each with
       a tag whose last or error beat the link has sent, taken from a pool at
       random or last freed first. A presented allocation is held until it is
       taken. The final allocation of a command carries ``tag_last``.
   * - ``cpl_``
     - Picks a beat of an allocated read, in read order or interleaved at
       random, at a set rate. Bytes outside ``cpl_first_byte`` to
       ``cpl_last_byte`` and the PI positions outside them carry random
       values. An error beat carries random data and ``cpl_last`` at random. A
       presented beat is held while ``cpl_ready`` is low.

Reads can be held back in groups, so that a run can allocate every tag before
the first beat, send a command's PI only after all of its data, or allocate a
read only after an event.

Reference model
---------------

The CRCs are computed one bit at a time. At time zero the bench computes both
over the ASCII string "123456789" and stops with a failure unless they give
0xD0DB and 0xAE8B14860A799888.

The model keeps the namespace table (sector size, guard format and protection
type), the context of each command slot (format at acceptance, check enables,
tags, tags open, final allocation seen, transfer error), the state of each tag
(free, in flight or discard) with its map entry, and for each sector slot the
awaiting flag, the owner, the data bytes received and the PI. A command marks
its slots when it is taken. Each accepted beat is placed by the slot arithmetic
of the tag port. Data bytes go into a 4096-byte image of their slot and are
counted, and each PI that lies wholly inside the valid bytes is stored at its
slot.

A verdict is checked at the core edge that shows it:

- the slot awaits a verdict and belongs to ``vrd_command``;
- when the slot holds all of its data bytes and its PI, the flags are those of
  its checks, none for an escaped sector: a guard error when the guard check
  is on and the CRC of the slot image differs from the PI's guard, an
  application tag error when that check is on and (PI tag XOR expected tag)
  AND mask is not zero, and a reference tag error when that check is on and
  the PI's tag differs from the initial tag plus the sector's index, modulo
  2^32 or 2^48;
- when the sector is incomplete, the verdict must come from an error walk: the
  command has a transfer error, its final allocation was taken and every tag
  it allocated has ended at the port. The flags are 1000, or 1 followed by the
  sector's reference and application tag flags and a 0 when its PI arrived
  and did not escape;
- ``vrd_pass`` is 1 when the flags are zero and 0 otherwise.

The model takes the protection type as 1 after a core reset and for a
configuration field of 0, and a command takes the type of its namespace when
it is accepted. A sector whose PI carries an escape value of its command's type
(Braeburn-PI interface, "Escape values") has no guard, application tag or
reference tag error, so an error walk verdict of such a sector is 1000.

The slot then awaits nothing. A status must name the oldest outstanding
command, follow its last verdict, and equal the OR of its verdicts' flags, with
bit 3 set when the command had a transfer error. An allocation for a command
of *N* sectors must be taken no sooner than *N* + 9 core cycles after the
command (Braeburn-PI interface, Normal operation).

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

The model applies a core reset three core edges after ``core_rst_n`` falls, to
allow for the reset synchronizer, and checks verdicts and status in those
edges against the old state. It then drops every command, slot and namespace
entry and turns every tag in flight into a discard tag, whose beats it drops up
to its last or error beat. A later verdict or status of an old command fails,
because no slot awaits one. The bench keeps sending the remaining beats of the
old reads, since the link knows nothing of a core reset, and reuses their tags
only after their last beats.

At the fall of ``host_rst_n`` the model ends every tag in flight as a transfer
error of its command, and so does it for an allocation taken in the five core
edges before the bench requires ``tag_ready`` to be low, six core cycles
after the fall. The interface allows 2.0 ns plus four core cycles (about
5.0 ns), of which one core cycle is for a synchronizer stage that misses its
edge. That never happens in simulation, where ``tag_ready`` is low by the
sixth core edge after the fall. The bench sends no more beats of those reads. The model cannot tell which accepted beats the core had read
when the reset struck. A command that had a tag in flight, or a tag whose last
beat was taken less than 400 ns before the reset, may therefore give each of
its sectors either its normal verdict or an error walk verdict, but exactly
one, and its status may carry bit 3 beyond the OR of its verdicts. The status
must carry bit 3 when a tag of the command was ended by the reset. The window
is about twice the time a full FIFO of eight-PI beats takes to drain at four
core cycles a beat. Commands allocated after the reset are checked as usual.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
   * - Verdicts, status and allocations as above
     - all
   * - No unknown value on ``cmd_ready``, ``tag_ready``, ``vrd_valid``,
       ``sts_valid`` or ``cpl_ready``, nor on the fields of a valid verdict or
       status (this check acts in four-state simulation only)
     - all
   * - ``cmd_ready`` is high outside a core reset and the sweep after it
     - all
   * - ``cmd_ready`` stays low for at least 256 core cycles after
       ``core_rst_n`` rises, power-on included
     - all
   * - At the end, after 400 quiet core cycles: no command without status, no
       slot awaiting a verdict, no tag open
     - all
   * - Watchdogs: no transfer, verdict or status for 20,000 core cycles while
       work is outstanding, and 120 us of simulated time in all
     - all
   * - ``cmd_ready`` and ``tag_ready`` are low 50 ps after ``core_rst_n``
       falls. ``cpl_ready`` stays high for the 32 host cycles after the fall
       while a beat is presented, which the FIFO can take because it is
       nearly empty at line rate
     - ``core_reset``
   * - The packet presented during the sweep is taken in the first cycle of
       ``cmd_ready``
     - ``core_reset``
   * - ``cpl_ready`` is low 50 ps after ``host_rst_n`` falls and until two host
       cycles after it rises. ``tag_ready`` is low six core cycles after the
       fall, no allocation is taken from then until two host cycles after the
       rise, and ``cmd_ready`` stays high
     - ``host_reset``
   * - The beat presented during the reset is taken in the first cycle of
       ``cpl_ready``
     - ``host_reset`` (long pulse)
   * - ``cpl_ready`` is high in every cycle of the line rate window, the
       window holds nine tenths of the beats or more, and the burst went back
       to back
     - ``workload``
   * - Every kind of flag and a pass were seen
     - ``tag_checks``
   * - A verdict without a transfer error whose sector's last beat was read
       alone leaves at most 16 core cycles after that read (see "Verdict
       latency")
     - all
   * - The latencies that the tracker states, and the merge of a PI into the
       write of its slot's data
     - ``latency``
   * - A command alone in the tracker leaves its status 12 cycles after its
       last verdict
     - ``sector_counts``
   * - A command of 16 sectors taken while an error walk of 1014 slots runs,
       its one read presented at once, has its allocation taken within
       2 x 16 + 9 = 41 cycles, because the two walks take turns step by step
       (Braeburn-PI interface, Transfer errors)
     - ``sector_counts``
   * - An allocation presented when ``tag_ready`` has just risen is not taken
       when ``core_rst_n`` falls before the next edge
     - ``core_reset``

A mismatch prints a line with ``ERROR`` and the time, and the run ends with
``$error`` and ``BENCH FAIL``. A clean run ends with ``BENCH PASS``.

Runs
----

Each run is named by its plusargs, to which ``+period_ns`` is added. The
findings are those of the design review.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Finding
   * - ``+test=workload``
     - 14 commands of 64 sectors (512 bytes, 16-bit guard) in random reads,
       whose metadata reads wait for all of their data and then go back to
       back as 112 full-window beats. 8 commands in the slots left free
       (4096-byte sectors with both guards, 512-byte sectors with the 64-bit
       guard) wait for the same moment and follow the burst, and 8 commands,
       two in each format, come after. ``cpl_valid`` is high in every host
       cycle, with beats interleaved at random over all allocated reads.
       Prints ``FIGURE ingress_gbps``
     - R7
   * - ``+test=pi_order``
     - Every tag allocated before the first beat, beats in read order at line
       rate: a beat of eight PIs straight after the 64 data beats of its
       sectors and before the 64 data beats of a command whose PI came first,
       four PIs filling one window, PI between two data reads of 4096-byte
       sectors (positions 2 and 3) and of 512-byte sectors. Then eight
       commands with PI last or first, interleaved. Then the data beats of
       slots 0 to 3, each followed by a single PI for a slot of the same bank
       that differs in one of bits 2 to 9. Last, 120 one-sector 512-byte
       writes, each a data read of eight beats and a metadata read of one
       beat, all allocated first and sent back to back, 60 with PI last and
       then 60 with PI first. Prints ``FIGURE one_sector_gbps``
     - R1, W2
   * - ``+test=sector_counts``
     - A one-sector and a three-sector command in each of the four formats,
       the three-sector 4096-byte one on slots 1022, 1023 and 0, and a
       one-sector command in each format whose PI stands at the last position
       of its window. Then a one-sector command on every command slot in
       turn, alone, whose allocations wait 24 cycles after its walk, so that
       a status that left before its verdict would show. Then the commands
       of more than 256 sectors under "Long commands", and last a two-sector
       command on every command slot in turn, its one read (a data beat that
       ends in error) presented as the command is taken
     - R2
   * - ``+test=dword_offset``
     - Transfers behind a PRP offset of 0x10, whose reads of 4080 and 4096
       bytes split a granule and take 65 windows (4096-byte sectors with the
       16-bit guard, 512-byte sectors with the 16-bit guard), a second
       metadata read starting at byte 40 (8-byte PI) and at byte 48 (16-byte
       PI), and reads of random dword lengths. Then the same kinds
       interleaved, with an offset of 4 bytes among them
     - R2
   * - ``+test=tag_checks``
     - The eight combinations of check enables over six sectors (no fault,
       guard, compared application bit, masked application bit, reference tag,
       all three) in the 512-byte formats, two of them in the 4096-byte
       formats, mask 0xFF0F. A mask of zero and reference tags that wrap at
       2^32 and at 2^48. Then the escape, near-escape, check enable and
       walking zero cases of types 1 to 3 under "Escape cases"
     -
   * - ``+test=transfer_error``
     - On slots 100 to 103: the error beat first and then the rest, the error
       last after five data beats, then the same slots clean. A metadata read
       that ends in error in the host cycle after the last data beat of
       sectors whose PI came first, in 512-byte and 4096-byte formats. An
       error taken before the command's final allocation, whose other reads
       are allocated 200 core cycles later. Ten interleaved commands over the
       same slots, some ending in error. Then every command slot, 32 at a
       time, with a command of 24 sectors and 17 reads: 16 one-beat data
       reads that end in error and a PI read, all allocated before the first
       beat, so that every slot counts more than 16 tags and sectors and is
       walked. Each batch is taken a command every 23 cycles while the one
       before is walked. Last, escaped sectors of a type 1 and a type 3
       command whose last read ends in error
     - R3, R6
   * - ``+test=reallocation``
     - One tag (37) for the reads of six commands, each allocation presented
       on the core edge after the old last beat, beats in order. Three tags
       for eight interleaved commands. A 256-sector command, ended by an error
       after four sectors, behind which a two-sector command's allocation is
       presented first and must wait for its walk
     - R3
   * - ``+test=configuration``
     - A command of namespace 5, a configuration of namespace 5 and a second
       command taken in consecutive cycles, later changes of namespaces 5 and
       6 between commands, a command of namespace 7 that was never written,
       all beats held until the last packet is taken. Then commands
       alternating with configuration packets. Then two passes over every
       command slot with one-sector commands of namespace 5, whose guard
       changes between each two commands, with every allocation held until
       the last command is taken. The second pass swaps the guards. Then
       five commands of namespace 8 whose protection type changes between
       them. Last, the reserved bit case: namespaces 13 to 15 written by
       configuration packets with bits 127:10 set, each followed by a command
       with bits 127:116 set
     -
   * - ``+test=core_reset``
     - Two commands (4096 bytes with the 64-bit guard on slots 200 to 203,
       512 bytes with the 64-bit guard on 300 to 315) at line rate.
       ``core_rst_n`` falls 0.1 ns after a host edge that took a last beat,
       with 48 or more beats still to send, for 0.3 ns and later for 40 ns. New
       commands on the same command and sector slots are presented during the
       sweep (namespace 2, type 3 before each reset, is back to 512 bytes
       with the 16-bit guard and type 1), and their allocations take the old
       tags, last freed first, after their last beats. In the second pass a
       configuration written during the sweep makes namespace 5 type 3 for a
       command after it. Then, on an idle block, a 0.3 ns reset falling 0.1
       ns after ``tag_ready`` rises for a presented allocation, and one
       falling 0.1 ns after the edge that takes a configuration making
       namespace 6 type 3, followed by a command of namespace 6
     - R4, R5
   * - ``+test=host_reset``
     - Four commands at line rate on tags 100 to 163, with every read
       allocated. ``host_rst_n`` falls 0.5 ns after a host edge that took a
       last beat, with 24 or more beats still to send, for 0.5 ns and later
       for 30 ns. Three new commands follow on the freed tags. During the long
       pulse a beat of tag 1023, never allocated, is presented and must be
       dropped. A third pulse of 0.5 ns strikes 16 commands with about 120
       reads open, so that their ending outlasts the reset. Then a reset whose
       tag ending passes tags 0 to 30, ended by an open command, while its
       tag 31 is still open. Then 20 trials on an idle block, each a one-sector command on one of tags 0 to 3 whose
       allocation is released 0.23 ns later than in the trial before,
       relative to a 0.5 ns pulse, so that some takes meet the fall of
       ``tag_ready``. Then 19 pairs of 0.5 ns pulses whose second pulse falls
       1 to 10 host cycles, in half-cycle steps, before ``cpl_ready`` would
       rise after the first, so that it meets the handshake in each of its
       closing states, each followed by a command. Last, two commands of a
       type 3 namespace, one on each side of a host reset
     - R5
   * - ``+test=random +seed=1 +seeds=2``
     - 30 commands of each seed over eight namespaces, some written between
       commands with a random protection type, escape and near-escape tags
       in 40 % of the otherwise unfaulted sectors, random command and sector
       slots (collisions of slots and banks), 5 to 49 tags, a beat rate of
       60 to 100% drawn every 10 commands, random check enables and masks,
       faults in 12% of the sectors, a transfer error in 8% of the commands,
       random splits, page offsets and PI places. Seed 2 follows seed 1 on
       the idle block with the traffic of its own seed, but starts from the
       namespace table that seed 1 left. Then a bank 0 pass of 30 commands of
       512-byte sectors with either guard, half of them of one sector and
       half of 2 to 8, each with its first sector in bank 0, random splits
       and PI places, beats of several commands interleaved at line rate
     - W1
   * - ``+test=latency``
     - The cases of the table under "Latency run", in its order
     - W1

Throughput
~~~~~~~~~~

The workload measures the longest stretch of host cycles in which
``cpl_valid`` is high in every cycle and prints
``FIGURE ingress_gbps`` = 64 x beats taken in the stretch / (2.0 ns x its cycles).
Line rate gives 32.0.

The pi_order run measures its one-sector stream alone in the same way and
prints ``FIGURE one_sector_gbps``. It fails when the stretch holds fewer than
all of the stream's 1,080 beats, or when the figure is below 32.00, the rate
that the Braeburn-PI specification (Throughput and FIFO depth) gives for this
mix. The check was seen to fail twice. A copy of the bench with the rate
set to 32.01 printed ``ERROR one-sector stream at 32.00 GB/s, below
32.01``. The RTL of commit 591f3f1, whose tag map read a metadata beat only
into quiet lanes, took the stream in 1,136 host cycles and printed
``ERROR one-sector stream at 30.42 GB/s, below 32.00``.

Verdict latency
~~~~~~~~~~~~~~~

The bench cannot see the FIFO read, so it estimates it. A beat accepted on a
host edge is written to the FIFO on the next one, and it reaches the head no
sooner than the eighth core edge after that write: two synchronizer stages and
the write pointer register, then the read, tagged, mapped and head stages
(Braeburn-PI specification, Data flow and Clocks, resets and modes). When
nothing was read in the 14 core cycles before that edge, a data beat is read
on it and a metadata beat on the next edge, because the PI count of a metadata
beat is classed during its first cycle at the head. Only verdicts whose
sector's last beat was read alone in this way are judged, and one that leaves
more than 16 cycles after that read fails the run. Verdicts with the transfer
error flag are not counted, as in the RTL assertion. Each run prints the
number of verdicts judged by the kind of the last beat, and
``FIGURE worst_latency_data`` and ``FIGURE worst_latency_pi``, the worst of
them, for each kind that had one.

For a beat that queued, the bench counts from the earliest read that the read
rules of the Braeburn-PI specification (Ingress and tag map, and Latency)
allow, and only reports the worst:

- one read a cycle, and a directed beat only into an empty beat register, so
  two cycles after the directed beat before it;
- a metadata beat only after a whole cycle at the head, and only while the
  data beats handed to the lane in the nine cycles before the read (q) and the
  PIs of the beat (n) fit the table below;
- a metadata beat only while the unpacker holds at most one older beat with
  at most six PIs left (four cycles after a beat of seven or eight PIs, two
  after a smaller one), and not before the last PI decision of the beat two
  ahead, at two PIs a cycle.

.. list-table:: Metadata reads that the tag map admits
   :header-rows: 1

   * - Beats handed to the lane (q)
     - PIs in the beat (n)
   * - 0 or 1
     - any
   * - 2
     - up to 4, or up to 6 when at most four PIs are left in the unpacker
   * - 3
     - up to 2, and at most four PIs left in the unpacker
   * - 4 or more
     - none

The bench does not follow the PIs left in the unpacker and always takes the
case of at most four, which can move the estimate earlier but never later.
A reported figure is meant to be the true latency or above it, and the
comparison below found no estimate later than the design's read.

The estimate was compared with the tag map's own head takes in a copy of the
bench of commit 3a3a057 that looks inside the design (not kept), on the RTL
of this revision. In the ten runs without a reset in mid-traffic, every beat read alone was
read in the estimated cycle, and every queued beat 0 to 4 cycles after its
estimate (4 in the latency run, 2 in the random run). The copy's count of
beats loses step at a reset, so ``core_reset`` and ``host_reset`` were not
compared. With the unpacker rule a cycle later than the last PI decision of
the beat two ahead, one metadata beat of the random run was read a cycle
before its estimate, so the rule now allows that cycle.

On a copy of the RTL of commit c785b28 whose ``vrd_`` outputs pass three
extra registers, which the assertion does not see, the ``alone`` case failed
on the bench's check alone::

    283.790 ns ERROR slot 0 verdict 17 core cycles after the FIFO read of its last beat (data), limit 16

Few verdicts in the traffic runs are judged, because a sector's last beat
seldom arrives after an idle gap. The RTL assertion measures every verdict.

Latency run
~~~~~~~~~~~

``+test=latency`` sends each case on an idle block, every read allocated
before its first beat and the beats in read order at line rate, and prints
``case NAME`` with the worst latency of the case. ``+case=NAME`` runs one
case alone. The cases that passed on the RTL before the scheduler redesign
come first, because the first failed assertion stops the run.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Check
   * - ``alone``
     - One-sector commands in each of the four formats, the last data beat
       or the PI beat sent after six idle host cycles
     - Latency of the verdicts that the bench judges
   * - ``pi_merge``
     - 32 trials of two or three 512-byte sectors whose PIs follow the last
       data beat of the last sector after two or three idle host cycles, that
       sector's PI second or third in its beat. The same beats go to a slot of
       bank 1 and of bank 2
     - Where the PI's beat arrives the same number of cycles behind the data
       beat in both banks, the verdict leaves the same number of cycles after
       the data beat, at least four such pairs
   * - ``pi_queue``
     - Twice, a backlog of 24 full metadata beats of another command, then
       six metadata beats of one PI each for a six-sector command whose data
       has all been sent
     - Each of the six beats crosses before the verdict of the one before it
       (they queue), and each verdict leaves at most three cycles after the
       one before it (Braeburn-PI specification, Accumulator: ``pi_ready`` is
       1 when the unpacker will hold at most one beat with at most six PIs
       left, so each queued beat is let in while the one before it is held).
       Release 2.0's RTL gives three cycles after the last full beat and two
       after that
   * - ``pi_pair``
     - 72 trials of three to eight 512-byte sectors, the last sector's data
       split before its last 64 or 192 bytes, its PIs in two metadata reads
       sent back to back, the last two PIs in the second read, after zero to
       two idle host cycles. The same beats go to a last slot of bank 2 and
       of bank 3, so that the pair's second PI often merges into the write of
       the last data update
     - Where both reads' beats arrive the same numbers of cycles behind the
       data beat in both banks, the bank 3 verdict leaves within one cycle of
       the bank 2 verdict's number of cycles after the data beat, at least
       eight such pairs. The cycle allowed is one that release 2.0's RTL shows
       in 2 of 16 pairs in the whole latency run (none of 10 when the case
       runs alone), whose cause was not found. A second PI that waits instead of
       merging leaves two cycles later
   * - ``status_order``
     - Twice, three one-sector commands whose data beats arrive in the
       reverse of their submission order. Then 32 rounds of eight such groups
       that place command slot 8R + G second, 8R + G + 128 third and 8R + G
       + 64 at the head, each command's data read ending in error at its
       first beat and each later group's data after 12 idle host cycles,
       so that every command slot is looked up once in the second and once
       in the third place of the status lookahead
     - Each status leaves 12 cycles after its command's last verdict or one
       cycle after the status before it, whichever is later. A group holds
       three commands, and the head looks up the first three ring entries
       ahead, so up to three statuses leave in consecutive cycles
       (Braeburn-PI specification, Completion tracker). A longer backlog
       leaves in runs of three with at least two idle cycles between. The
       rule does not allow for that, and the case passes with it
   * - ``walk_start``
     - Commands of 1, 2, 5 and 8 sectors on command slots 0 to 3, the first
       allocation presented as the command is taken. First each alone, then
       again while command slots 4 to 255 hold one-sector commands that are
       marked and whose beats wait until the four have been measured
     - Alone, the allocation is taken N + 9 cycles after the command, the
       earliest that the Braeburn-PI interface allows. With the other slots
       marked, the other walks can delay it, and it must not be taken sooner
   * - ``spec_worst``
     - Two commands of eight 512-byte sectors whose PIs come in two full
       beats back to back, and a one-sector command whose last data beat
       comes before them (pattern 0) or after them (pattern 1), the gap swept
       over 0 to 3 host cycles
     - Latency, as in every run
   * - ``stream_pi``
     - 24 full metadata beats of another command, so that the beats behind
       them queue, then a 4096-byte sector streaming into slot 0 whose beats
       leave the FIFO every two cycles, with a beat of eight PIs (slots 4 to
       11, PI last) after its first 16 beats
     - Latency, as in every run
   * - ``data_last_wait``
     - Six trials: six queued metadata beats, then the data beats of a slot
       of bank 1 with a bank 2 beat before the last one, and a single PI for
       another bank 1 slot 1 to 6 data beats later, so that the last data
       beat waits in the beat register and its update meets the PI's write
     - Latency, as in every run
   * - ``collide``
     - Four trials, each the data of slots 0 to 7 and 16 to 23, an
       eight-beat metadata backlog, the first data beats of slots 40, 44,
       34, 38 and 42 (banks 0 and 2) as five single-beat reads, then a beat
       with the first PIs of slots 0 to 7 and a beat with the first PIs of
       slots 16 to 23. The two beats carry 4 and 8, 5 and 3, 5 and 6, or 6
       and 7 PIs. The remaining PIs and the rest of the single-beat sectors
       follow
     - Latency, as in every run. The lane updates of the single beats are
       offered while the PIs issue and reach their banks, so a metadata beat
       read with more beats in the lanes than the tag map admits gives a
       verdict more than 16 cycles after its read
   * - ``data_worst``
     - Eight trials, the data-last trace of the bank pipeline model: a
       one-sector command whose PI and first seven data beats come first, its
       last data beat after six idle host cycles, then two full metadata
       beats of a 16-sector backlog command right behind it, after 0 or 1
       idle host cycles. The sector is in each of the four banks in turn
     - Latency, as in every run. The update of the last data beat is
       offered as a pair of the backlog's PIs issues, one of them to its
       bank, so some trials give 16 cycles after the data read, which the
       bench judges
   * - ``pi_worst``
     - Eight trials, the PI-last trace of the model: the first seven data
       beats of a one-sector command, a backlog of three or four full
       metadata beats, the command's last data beat and its PI beat, then
       two full metadata beats of a 16-sector command. The sector is in each
       of the four banks in turn
     - Latency, as in every run. The queued beats are read as soon as the
       read rules allow, so the PI beat is read two cycles after the last
       data beat, whose update meets a pair of PIs for its bank. Some trials
       give 14 cycles after the PI read, which the RTL assertion checks and
       the bench does not judge

The backlog commands of ``stream_pi``, ``data_last_wait``, ``collide``,
``data_worst`` and ``pi_worst`` end their one data read in error, so their
sectors end by the error walk. Each case line also gives the worst latency of
the verdicts whose last beat queued, counted from the earliest read.

.. list-table:: Latency run results, worst judged latency in core cycles (after a data beat, after a PI)
   :header-rows: 1

   * - Case
     - RTL of this revision
     - Copy without the limit on beats in the lanes
   * - ``alone``
     - pass, 14 and 7
     - pass, 14 and 7
   * - ``pi_merge``
     - pass, 14 pairs compared
     - pass
   * - ``pi_queue``
     - pass
     - not run
   * - ``pi_pair``
     - pass, 16 pairs compared
     - not run
   * - ``status_order``
     - pass (34 rounds, the copy ran the first two)
     - pass
   * - ``walk_start``
     - pass
     - pass
   * - ``spec_worst``
     - pass, 14 and 10
     - pass, 16 and 10
   * - ``stream_pi``
     - pass
     - pass
   * - ``data_last_wait``
     - pass
     - pass
   * - ``collide``
     - pass, the RTL assertion silent
     - fail, the RTL assertion at slot 22, 17 cycles
   * - ``data_worst``
     - pass, 16 after a data beat
     - not run
   * - ``pi_worst``
     - pass, none judged, 15 after a PI from the earliest read
     - not run

Both columns come from the latency run of this revision's bench, the second
on a copy of the RTL whose tag map reads a metadata beat as soon as it has
had a cycle at the head and ``pi_ready`` is 1, whatever the lanes hold. That
copy was never committed. In ``collide`` it prints::

    [660000] %Error: pi_verdict_monitor.sv:55: Assertion failed in braeburn_pi_tb.dut.u_verdict_monitor.unnamedblk1.verdict_latency: slot 22 verdict 17 cycles after the FIFO read of its last beat

Slot 22 takes its PI from the second metadata beat, which that copy reads
while the single beats' updates are still to be offered. Each of the four
trials fails on the copy when it is sent alone, and so do 12 of the 35 pairs
of PI counts (1, 2, 4, 5 or 6 in the first beat, 1, 2, 3, 4, 6, 7 or 8 in the
second) with a backlog of 64, 24, 16 or 8 beats, all at 17 cycles. With four
beats of backlog one of them, 4 and 8 PIs, passes. On the RTL of this revision
all 35 pairs pass with backlogs of 16 and 8 beats. The bench judges none of
these verdicts, because their last beats queued, and the estimate puts the
worst at 14 cycles after a PI from the earliest read. ``spec_worst`` does not
reach the worst cases that the specification derives.

``data_worst`` and ``pi_worst`` are the traces of the bank pipeline model at
a limit of 15 cycles after a data read and 13 after a PI read (Braeburn-PI
specification, Reachable worst case). In a copy of the RTL whose monitor
reports every verdict, three of the eight ``data_worst`` trials left 16
cycles after the data read and the other five 15, and four of the eight
``pi_worst`` trials left 14 cycles after the PI read (the sector in bank 0
or 1) and the other four 13. Each case was seen to fail on a copy of the RTL
with the monitor's limit lowered to one less than the model's worst case::

    limit 15, +case=data_worst:
    [785000] %Error: pi_verdict_monitor.sv:55: Assertion failed in braeburn_pi_tb.dut.u_verdict_monitor.unnamedblk1.verdict_latency: slot 146 verdict 16 cycles after the FIFO read of its last beat
    limit 13, +case=pi_worst:
    [335000] %Error: pi_verdict_monitor.sv:55: Assertion failed in braeburn_pi_tb.dut.u_verdict_monitor.unnamedblk1.verdict_latency: slot 16 verdict 14 cycles after the FIFO read of its last beat

Escape cases
~~~~~~~~~~~~

Every escape case states the flags of its sectors and the status of its
command, and the bench compares these with the ports apart from the model, so
that a model with a wrong rule cannot hide a wrong verdict. A run fails when a
stated outcome is not seen by its end. The all-ones tags of the first part of
``+test=tag_checks`` escape, because namespaces 0 and 2 are type 1 there.

``+test=tag_checks`` writes types 2 and 3 into namespaces 8 to 12. A command
in each 512-byte namespace of types 1, 2 and 3, in both guard formats, carries
the application tag 0xFFFF alone, both tags with all bits set and the
reference tag with all bits set alone, the first two with a wrong guard. With
the 64-bit guard a fifth sector carries 0xFFFF and the reference tag
0xFFFEFFFFFFFF. Further commands cover type 3 with 4096-byte sectors, type 3
with the application tag check off, 0xFFFF under a zero mask, an expected tag
of 0xFFFF that the PI misses in a masked bit, and expected reference tags
with all bits set.

The same run carries tags that are one bit short of an escape value, so that
an escape test that ignores one bit of a tag lets a failing sector through. A
command of four sectors in each 512-byte namespace of types 1, 2 and 3, in
both guard formats, carries the application tags 0x7FFF and 0xFFFE with the
reference tag all ones, and the application tag 0xFFFF with bit 31 or bit 0
of the reference tag clear (0x7FFFFFFF and 0xFFFFFFFE with the 16-bit guard,
0xFFFF7FFFFFFF and 0xFFFFFFFFFFFE with the 64-bit guard). Every sector has a
wrong guard and tags that differ from the expected ones, so its flags must be
0111. Types 1 and 2 escape the last two sectors, whose flags must be 0000
there, and every such command must end with status 0111. Twelve commands of
one sector follow whose tags equal the expected tags and whose guard alone is
wrong, so their flags and status must be 0001. These carry the application
tag 0x7FFF or 0xFFFE in the namespaces of types 1 and 2, both values with the
reference tag all ones at type 3, and at type 3 also the application tag
0xFFFF with each of the four reference tags above.

Two commands of type 3 (namespaces 10 and 11) start their expected reference
tag one below all ones. Sector 0 carries the escape values with a wrong guard
and must pass, although its expected tag is not all ones. Sector 1, whose
expected tag is all ones, carries the application tag 0xFFFF, the reference
tag 0 and a wrong guard, and must fail with 0111. In each of namespaces 0
(type 1) and 11 (type 3) one command of three sectors is sent for every
combination of the three check enables. Sector 0 carries both tags all ones,
sector 1 the application tag 0xFFFF alone and sector 2 the application tag
0x7FFF with the reference tag all ones, each with a wrong guard. An escaped
sector must give 0000 and any other the flags of the enabled checks alone.

Last come the walking zero cases, in which one tag has all bits set and the
other all but one, so that no sector escapes and each must fail with 0111
under its wrong guard. At type 3 with the 16-bit guard (namespace 10) the zero
walks through bits 31:0 of the reference tag and then bits 15:0 of the
application tag, at type 3 with the 64-bit guard (namespace 11) through bits
47:32 of the reference tag and the application tag, and at type 1
(namespace 0) through the application tag alone. The run states 281 outcomes.

``+test=transfer_error`` ends with a type 1 and a type 3 command of four
escaped sectors with a wrong guard, whose last data read ends in error after
20 idle host cycles, so sectors 0 and 1 must pass and the walk fails sectors 2
and 3. ``+test=configuration`` ends with five commands of namespace 8 whose
type is written in the cycle after the first one and between each two later
ones (1, 3, 1 by a field of 0, 3 and 2), with every beat held until the last
packet. In ``+test=core_reset`` namespace 2 is type 3 before each reset, and
the first command after it must pass although every sector carries the
application tag 0xFFFF and a wrong guard. After the second reset a
configuration taken during the sweep makes namespace 5 type 3, and a command
of namespace 5 must then fail the application tag 0xFFFF alone with 0011. A
last reset on an idle block falls 0.1 ns after the edge that takes a
configuration making namespace 6 type 3, so that the packet still waits in its
register at the first edge of the reset. The reset discards it with the rest
of the table, and the command of namespace 6 after the sweep must pass with
the same tags. ``+test=host_reset`` ends with
namespace 8 at type 3 and two commands that must keep it, one taken before a
0.5 ns host reset and allocated after it, and one taken after the reset.

``+test=random`` starts each seed with namespaces 4 to 7 at types 2 and 3 in
both guard formats, and its random configurations between commands draw the
type field (0 to 3) with the sector size and guard format. Of the sectors
without another fault, 40 % carry both tags all ones or, equally often, one of
the other all-ones and one-bit-short tags of the cases above, and half of
these also carry a guard or tag fault. With seeds 1 and 2 the bench reports
48 of 176 checked sectors escaped at type 1, 23 of 91 at type 2 and 21 of 85
at type 3 (4 of 20 with the 64-bit guard). These figures come from a sign-off
run of the bench with the testbench of commit ab8d8a9, whose escape changes
were then kept as patches applied to a copy. The same run, built in a
scratch copy on an RTL without the escape (that of release 1.0), fails with
90 mismatches, the first a verdict of flags 0110 where 0000 is expected.

On the RTL without the escape, which checks every sector, the five runs with
escape cases failed on those cases alone, and the seven others passed (the
random run then drew no escape values). Every verdict that the model rejected
had also been rejected by the case's stated outcome. With a copy of the model
that never escapes, the same five runs failed on the stated outcomes alone.
With the escape in the RTL all twelve runs pass, and coverage holds 100 % of
lines and 99.76 % of branches with the same excluded point (sign-off run of
lock, design, bench and coverage at commit dcd1b7e, on a copy with that
commit's RTL and testbench patches applied).

.. list-table:: Escape cases on the RTL without the escape (release 1.0),
   before the near-escape cases
   :header-rows: 1

   * - Run
     - Outcomes stated
     - Misses of the stated outcomes
     - Misses of the model
   * - ``+test=tag_checks``
     - 58
     - 30
     - 20
   * - ``+test=transfer_error``
     - 10
     - 6
     - 4
   * - ``+test=configuration``
     - 15
     - 13
     - 8
   * - ``+test=core_reset``
     - 10
     - 10
     - 8
   * - ``+test=host_reset``
     - 6
     - 4
     - 2

Escape rows
~~~~~~~~~~~

Each row of the table "Escape against the other rules" of the Braeburn-PI
interface for release 2.0 has cases whose stated outcomes change when the
row's outcome changes. The five rows of release 2.1 (escape off) have the
cases of the testbench of release 2.1, under "Escape off (release 2.1)".

.. list-table::
   :header-rows: 1

   * - Row
     - Cases (run)
     - Stated outcome
   * - Some or all check enables of the command are 0
     - Check enable cases, namespaces 0 and 11, all eight combinations; type 3
       with the application tag check off (``tag_checks``)
     - Escaped sectors 0000 under every combination. A sector that does not
       escape fails exactly the enabled checks (0001 for the type 3 sector
       with the application tag check off)
   * - Application tag mask with bits at 0
     - 0xFFFF under a zero mask (namespace 0), and an expected tag of 0xFFFF
       that the PI misses in a masked bit under mask 0xFF0F (namespace 8)
       (``tag_checks``)
     - 0000 for 0xFFFF under the zero mask with wrong guard and reference
       tag. 0001 for the tag that differs in a masked bit alone
   * - Type 3, 64-bit guard, low 32 reference bits set and one upper bit
       clear
     - Fifth sector of the escape case of namespace 11 (0xFFFEFFFFFFFF),
       walking zero over reference bits 47:32 of namespace 11
       (``tag_checks``)
     - 0110, and 0111 for each of the 16 bits
   * - Type 3, only one of the two tags with all bits set
     - Escape cases of namespaces 10 and 11 (application tag alone,
       reference tag alone), near-escape cases, one-sector commands, walking
       zero over reference bits 31:0 (namespace 10) and over the application
       tag (namespaces 10 and 11) (``tag_checks``); sector 0 of the type 3
       commands of ``configuration``, ``core_reset`` and ``host_reset``
     - 0011 and 0100 in the escape cases, 0111 in the near-escape and
       walking zero cases, 0001 in the one-sector commands
   * - Type 1 or 2, reference tag all ones and application tag other than
       0xFFFF
     - Escape cases of namespaces 0, 2, 8 and 9 (reference tag alone),
       sectors 0 and 1 of the near-escape cases, one-sector commands with
       0x7FFF and 0xFFFE, walking zero over the application tag of
       namespace 0, sector 2 of the check enable cases of namespace 0
       (``tag_checks``)
     - 0100, 0111, 0001, 0111, and the enabled checks' flags
   * - Escaped sector whose computed guard differs from the PI's guard
     - Sectors 0 and 1 of the escape cases, the all-ones commands of the
       first part (``tag_checks``); the escape cases of ``configuration``,
       ``core_reset``, ``transfer_error`` and ``host_reset``
     - 0000
   * - Escaped sector of a command with a transfer error
     - Type 1 and type 3 commands of four escaped sectors with a wrong guard,
       whose last data read ends in error after 20 idle host cycles
       (``transfer_error``)
     - Sectors 0 and 1 0000, sectors 2 and 3 1000, status 1000
   * - Status of a command with escaped sectors
     - All-ones commands of namespaces 0 and 2 (``tag_checks``), the first
       command after each reset (``core_reset``), the type 1 and 2 escape
       cases (``tag_checks``)
     - Status 0000 where every sector passes or escapes. Status 0100 where
       the only failing sector fails its reference tag
   * - Configuration packet that changes a namespace's type between two
       commands, or in the cycle after a command
     - Five commands of namespace 8 with types 1, 3, 1 (field 0), 3 and 2,
       the first change taken in the cycle after the first command, which the
       run checks (``configuration``)
     - 0011 and status 0011 for the application tag alone at type 3, 0000
       at the other types
   * - First command after a core reset
     - Namespace 2 at type 3 before each reset, namespace 5 written to type 3
       during the sweep, namespace 6 written to type 3 by a packet taken 0.1
       ns before the reset falls (``core_reset``)
     - 0000 and status 0000 for namespaces 2 and 6, 0011 and status 0011 for
       namespace 5
   * - Host reset
     - Two commands of namespace 8 at type 3, taken on each side of a 0.5 ns
       host reset (``host_reset``)
     - 0011 and 0000, status 0011, for both
   * - Expected reference tags that wrap
     - Expected tags with all bits set in namespaces 10 and 11 (PI tags equal
       to the expected ones, and the application tag 0xFFFF with a reference
       tag of 0), and the escape values where the expected tag is one less
       (``tag_checks``); sector 259 of the 272-sector command and sector 511
       of the 1024-sector command (``sector_counts``)
     - 0001 and 0111 where the expected tag is all ones, 0000 for the escape
       values and for the sectors of the long commands, whose PI tags equal
       the expected ones

Each case was read in the bench to state its row's outcome through
``expect_flags`` and ``expect_status``. Two of the cases were seen to fail on
copies of the RTL with the escape changed by hand. With the escape gated by
the command's reference tag check, ``tag_checks`` failed at the first check
enable case (sector 0 of a type 1 command with the reference tag check off
gave 0001 where 0000 was expected). With bit 47 of the reference tag left out
of the type 3 test, it failed at the walking zero case of namespace 11 (bit
47 clear gave 0000 where 0111 was expected). With the bench of release 2.0 the
first change failed only the random run, on the model's check, and the
second passed every run that carries escape values.

Long commands
~~~~~~~~~~~~~

The interface allows up to 1,024 sectors a command. The tracker keeps a
sector count of 11 bits and walk offsets of 10 bits, whose upper bits only
commands of more than 256 sectors reach, and a tag count of 11 bits.
``+test=sector_counts`` sends two such commands.

A command of 272 sectors (512 bytes, 64-bit guard, namespace 2) runs alone,
with every sector complete, so its status must leave 12 cycles after its last
verdict. Its initial reference tag is 0xFFFFFFFFFEFC, so the expected tag is
all ones in sector 259 and wraps to 0 in sector 260. Sector 256 has a wrong
reference tag, 263 a wrong guard and 271 a wrong application tag, and the
run states the flags of sectors 255, 256, 259, 260, 263 and 271 and the
status 0111.

A command of 1,024 sectors (512 bytes, 16-bit guard, namespace 0) takes every
sector slot, from slot 1000 on. Its PIs come in 256 metadata reads of four PIs,
its data for sectors 0, 23, 24, 255, 256, 511, 512, 767, 768 and 1023 alone
(sectors 23 and 24 are slots 1023 and 0), and a one-beat data read of sector
600 ends in error last. All 267 reads are allocated before the first beat, so
267 tags are open at once, and the beats go in read order. The ten complete
sectors get their own verdicts (0100 at sector 256, 0001 at 767, 0010 at
1023, 0000 at the others, with the expected tag all ones at sector 511 and
wrapping at 512), the error walk fails the other 1,014 with 1000, and the
status is 1111. While that walk runs, a command of 16 sectors is taken and
its one read presented at once. Its allocation must be taken within 41
cycles (see Checks). It was taken after 40.

The reference model and the generator needed one change for these commands:
a metadata read is held to 4096 bytes (see Traffic). Slots, tags, counts and
sector indices were already kept modulo 1024 or in full integers.

On copies of the RTL that keep only 8 bits where the long commands need more,
the run failed. With the submission walk's last step found from bits 7:0 of
its offset, no transfer, verdict or status came for 20,000 cycles. With the
high part of the sector count loaded from bits 7:4 of the count, the RTL's
``sectors_underflow`` assertion fired at the first long command.

Reserved bits
~~~~~~~~~~~~~

The reserved bits of the command packet (127:116) and of the configuration
packet (127:10 in the bench, bit 9 being the escape off bit of release 2.1)
must be ignored. No other packet or port has reserved bits. The last case of
``+test=configuration`` writes namespaces 13 (512 bytes, 64-bit guard, type
3), 14 (4096 bytes, 16-bit guard, type 2) and 15 (512 bytes, 16-bit guard,
type 3) with configuration packets whose reserved bits are all ones in the
first and random in the others, each followed by a command whose reserved
bits are all ones in the first and random in the others. The commands have
the application tag 0x1234 under the mask 0x0FFF. Sector 0 is clean (0000),
sector 1 carries the application tag 0xFFFF alone with a wrong guard (0011 at
type 3, 0000 at type 2). In 512-byte sectors, sector 2 carries both tags all
ones with a wrong guard (0000), and sector 3 a wrong reference tag beside an
application tag that differs in one of the masked bits 15:12, next to the
command packet's reserved bits (0100). The statuses are 0111, 0000 and 0111.

The case failed on two copies of the RTL that read reserved bits: one whose
namespace table took the guard format as bit 6 XOR bit 11 of the
configuration packet (a clean sector of a type 3 namespace gave 0111 where
0000 was expected), and one that kept all 128 packet bits and ORed bits
127:112 into the application tag mask (sector 3 of a type 3 command gave 0110
where 0100 was expected).

Escape off (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 2.1 is this testbench with ``eco/escape_off_tb.patch``
applied, which ``make eco-src`` does in the copy. The reference model gains
the escape off bit, set from bit 9 of each configuration packet that it sees
accepted, cleared by a core reset and kept through a host reset. A packet
that changes the bit's value marks every active command, whose sectors may
then be judged either way, and every other command is judged exactly. The
cases stand in ``tb/escape_off_cases.svh`` and run after the configuration
run (``+test=configuration +escape_off``), since sign-off allows at most 12
bench runs. With the bit at 0 everywhere, the logs of the twelve runs of
release 2.0 are the same with and without the patch.

.. list-table::
   :header-rows: 1

   * - Case
     - Stated outcome
   * - Escape values with escape off at 1, set by a configuration packet of
       namespace 15, in every type and guard format and under all eight
       combinations of the check enables (interface rows "escape off at 1"
       and "any namespace")
     - The flags of the enabled checks, 0000 with every check off. 286
       outcomes
   * - Escape off cleared by a packet of namespace 3
     - Escaping as in release 2.0. 106 outcomes
   * - A packet with bit 9 set taken on the core edge just before
       ``core_rst_n`` falls, in a 0.3 ns and a 40 ns reset (row "core
       reset")
     - The first commands after the reset are escaped. 20 outcomes
   * - Escape off set, then a 0.5 ns and a 30 ns host reset (row "host
       reset")
     - Escape off is kept: 0011 and 0111. 18 outcomes
   * - A command active across a change of the bit, 1 to 0 and 0 to 1, with
       commands before and after it (row "changed while a command is
       active")
     - Either outcome for the active command's sectors and status, the others
       exactly. 30 outcomes

The run stated 460 outcomes of its own on the patched RTL and passed. On
release 2.0's RTL it failed with 342 mismatches (the first ``verdict slot 568
command 11 (sector 0, type 1) flags 0000, the case expects 0010``), and the
other eleven runs passed. It also failed on copies of the patched RTL whose
bit lost its reset, was written by every packet at the head, stuck once set,
or was cleared by a host reset. Error walk verdicts with escape off set have
no stated case and rest on the model.

Running the bench
-----------------

From the repository root, with Verilator:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -f rtl/files.f models/*.v \
     tb/pi_ref_model.sv tb/pi_traffic.sv tb/braeburn_pi_tb.sv --top-module braeburn_pi_tb
   obj_dir/Vbraeburn_pi_tb +test=workload +period_ns=0.7407

``make bench`` builds the bench and runs every run of ``design.json``. The
four-state simulation target is described in tools/. ``make scan-sim`` and
``make x-check`` run the scan shift and reset checks described below.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - Run to make
   * - ``+seed=N``
     - 1
     - Seed of the traffic
   * - ``+seeds=N``
     - 1
     - ``random`` only: N seeds from ``+seed`` one after the other, then the
       bank 0 pass
   * - ``+contended=N``
     - 20
     - ``random`` only: seed of the bank 0 pass
   * - ``+case=NAME``
     - all
     - ``latency`` only: the one case to run
   * - ``+period_ns=P``
     - 0.7407
     - ``core_clk`` period in ns
   * - ``+trace``
     - off
     - Prints every transfer, verdict and status

Mutants and coverage
--------------------

Coverage and mutants were measured by the function checks of sign-off on the
RTL and bench of this revision (``LANES`` = 1):

.. code-block:: sh

   signoff run signoff/braeburn_pi.toml --only bench,coverage --out build/so_bc -j 4
   signoff run signoff/braeburn_pi.toml --only mutants --out build/so_mut -j 4

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Runs passed
     - 12 of 12
     -
   * - Lines reached
     - 100 % (1293 of 1293)
     - 90 %
   * - Branches reached
     - 99.8 % (415 of 416)
     - 90 %
   * - Mutants caught, all modules (``mutants_percent``)
     - 100 % (30 of 30, three more proved equivalent)
     - 85 %
   * - Mutants caught, control logic (``control_mutants_percent``)
     - 90 % (18 of 20, four more proved equivalent)
     - 70 %
   * - Simulation time of the twelve runs in Verilator (``rtl_simulation_s``)
     - 30.0 s
     - 40 s
   * - Worst judged latency over the runs (``bench_max_worst_latency_data``,
       ``bench_max_worst_latency_pi``)
     - 14 after a data beat, 10 after a PI
     - 16

The coverage and time figures come from the bench of commit e97811a, and the
mutant figures from commit eb4b556, whose bench adds only the status check of
``sector_counts``, which takes no simulated time. The simulation time was
taken on the shared machine under load, with four runs side by side. The same
check gave 40.2 s with the random run at 60 commands a seed, the workload at
24 mixed commands and a ``collide`` case of six trials behind a 64-beat
backlog, which is why those were shortened. The
random run kept both seeds and the workload its burst, so no check was
dropped. With the escape rows, long command and reserved bit cases and the
tests of the draws with seeds 3 and 4, the bench check alone gave 30.1 s
(``--only bench -j 4``). ``sector_counts`` now simulates 31 us instead of 21
us and ``tag_checks`` 8 us instead of 6, and the figures of the runs are
unchanged. The cases ``pi_queue`` and ``pi_pair`` and the 32 rounds of
``status_order`` add about 4.5 s to the latency run alone (2.8 s before, 7.6 s
after, in the simulator on an idle machine with the unmutated RTL). The bench
check then gave 38.6 s, with a draw of mutants and a second bench check
running beside it, and 42.8 s in the release run of ``make signoff`` on a
clean checkout of commit ef64310 (six sign-off jobs), where sign-off notes
that runs over 40 s in all make ``gatesim`` and ``mutants`` slow. The bench
is therefore over the time that sign-off asks for whenever the machine is
loaded. It was not shortened further, because every command slot needs its
own group in ``status_order``.

The one branch that no run reaches is the ``else`` at line 408 of
``pi_tag_map``, which holds a beat in the beat register. Every directed beat
is read only into an empty beat register and leaves it in the next cycle, as
the RTL's own ``beat_waits`` assertion states, so no input reaches it. The
default arm of the host side's handshake state is excluded in the sign-off
configuration, because every host reset leaves a defined code and no
transition leads to the two unused codes.

The draw of mutants follows the text of each expression, so a change of the
RTL draws some of them anew, and two runs on different revisions are not
directly comparable. Each survivor of the runs made while the bench was
extended has either a test that now catches it or the reason why no test at
the ports can. A survivor counts as answered by a test only when that run
fails with the mutant on.

The run on commit bcaf498 left four survivors, all in control logic: the
sector count bit of command slot 131, the mark lookup term of command slot
32, the chip enable of tag map bank 3 and the synthetic flag at the ingress
head. The first two now have tests, and the run on commit eb4b556 caught
them (in ``sector_counts`` and ``latency``). The other two survived it again
and have reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - ``pi_trk_slot``, the final allocation term of one command slot stuck at
       0
     - ``transfer_error``: every command slot in turn gets an error walk,
       which waits for the final allocation
   * - ``pi_trk_counters``, the mark of one command slot blocked by the walk's
       error bit
     - ``transfer_error``: every command slot is marked and walked
   * - ``pi_trk_pick``, bit 3 of a group member index stuck at 1
     - ``transfer_error``: every command slot is the one due for its error
       walk in turn
   * - ``pi_trk_slot``, the format of one command slot loaded in every cycle
     - ``configuration``: two passes over every command slot, allocations held
       until the last command is taken
   * - ``pi_tag_map``, the tag ending done without waiting for an allocation
       on its way
     - ``host_reset``: allocations taken as ``tag_ready`` falls on an idle
       block
   * - ``pi_trk_slot``, the carry of the tag count taken on a quiet cycle, or
       lost
     - ``transfer_error``: 17 reads per command, all allocated before any beat
   * - ``pi_trk_slot``, the sector count seen as zero whatever its low part
     - ``sector_counts``: every command slot alone, marked, with no tag open
       before its allocations
   * - ``pi_acc_scheduler``, bit 7 of the lane update's slot inverted where a
       later update compares against it
     - ``pi_order``: PIs for slots of the same bank, differing in one bit of
       9:2, between the data beats of slots 0 to 3
   * - ``pi_tag_state``, one bit of the looked-up tag's low half stuck at 1 (a
       run before the select was rewritten)
     - ``host_reset`` gained a tag ending over tags 0 to 30, ended, with tag
       31 open, which did not catch it. The cause was not found before the
       select changed
   * - ``pi_trk_slot``, the mark of one command slot set by the reset (a run
       before the last)
     - Not caught. The first submission of the slot clears the mark before the
       tag port can act on an allocation of it, unless PI checks hold the
       context write back
   * - ``pi_trk_ring``, the walk's bypass never taken (``walk_pointer ==
       tail`` stuck at 0)
     - ``latency``, case ``walk_start``. On a copy of the RTL with the
       change, every first allocation was taken a cycle late ("first
       allocation of a 1-sector command taken 11 cycles after the command,
       expected 10")
   * - ``pi_acc_scheduler``, the update bit of bank 1 inverted in the second
       PI's merge
     - ``latency``, case ``pi_merge``. On a copy of the RTL with the change,
       three bank 1 trials left 17 cycles after the data beat against 15 in
       bank 2 ("slot 117 (bank 1) verdict 17 cycles after its data beat, 15
       in bank 2 (PI beat 8 cycles behind)")
   * - ``pi_trk_status``, one term of a completion lookahead stuck at 0
     - ``latency``, case ``status_order``. On copies of the RTL with the term
       of the second or the third ring entry stuck at 0, the status of the
       second or third command left one or two cycles late ("status of
       command 1 at cycle 442, expected 440"). With the head's own term stuck
       at 0 no status left, and the watchdog stopped the run
   * - ``pi_crc_lanes``, the reset of the side line removed or inverted
     - Not caught. The valid bits beside the side line are reset, so no side
       word leaves without its valid
   * - ``pi_trk_context``, one bit of the read data register's reset value
       inverted
     - Not caught, and proved equivalent in the earlier runs. The register is
       loaded by every read before its data is used
   * - ``pi_ingress_core``, the synthetic flag lost at the head
       (``mapped_synthetic`` stuck at 0)
     - Not caught. Only the data register file is read for the tag ending's
       entries, a read that nothing uses
   * - ``pi_acc_unpack``, a reference tag bit of a 16-byte PI at one position
       stuck at 1
     - Not caught. The runs check reference tags of 16-byte PIs at every
       position they can take, so the term is taken to be one of positions 4
       to 7, where a 16-byte PI never stands
   * - ``pi_trk_slot``, bit 3 of the high part of one command slot's sector
       count inverted (the borrow into ``sectors_high``), slot 131 in the
       last run
     - ``sector_counts``. The inverted bit toggles in every cycle, so the
       count reads zero only in every other cycle and a status can leave a
       cycle late. With the status of each command alone now checked at 12
       cycles after its last verdict, a build of the mutant failed in
       ``sector_counts`` with the status of command 131 a cycle late (cycle
       15377 against 15376). From the RTL, a count that reaches zero on the
       other parity is not delayed, so one pass over the slots catches this
       change only on the slots where the phase falls that way
   * - ``pi_tag_map``, the mark lookup term of command slot 32 stuck at 1
       (``marked_select``)
     - ``latency``, case ``walk_start``, second pass. Every allocation then
       sees a mark while slot 32 is marked. A build of the mutant failed
       ("allocation of tag 35 taken 4 cycles after command 2, before its walk
       can mark 5 slots")
   * - ``pi_tag_map``, the chip enable of tag map bank 3 stuck at 1
     - Not caught. The bank then reads at the lookup address in every cycle.
       The map word is selected only in the cycle after a lookup of that
       bank, which reads anyway, and an entry that waits in its stage keeps
       its tag, whose map word cannot change while its beat is in the
       pipeline, so the extra reads give the same word. This rests on
       reading the RTL, and no proof was run

Mutants of the escape logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants drawn by sign-off fall anywhere in the RTL, and none of those
drawn on the RTL with the escape fell in the escape logic, neither on the ECO's
copy of release 1.1 nor on the RTL of release 2.0 (function checks of commit
99c843f, 56 mutants, 47 caught, 6 equivalent, the 3 survivors of the kinds
answered above), and of the later draws with seeds 3 and 4 only one did
(see `Draws with seeds 3 and 4`_). For release 1.1 a mutation test of its own therefore planted a fixed list of 14 mutants there,
each a change of one line of the RTL that the interface forbids. Every
mutant was built in a copy of the RTL with the bench's own Verilator options
and run through the five runs that hold escape cases (``tag_checks``,
``transfer_error``, ``configuration``, ``core_reset``, ``host_reset``),
stopping at the first run that fails. The unmutated copy had to pass the same
runs first. A line that was not found exactly once, a build that failed and a
surviving mutant each made the test fail. The test is no longer in the tree
(see `Not covered`_).

The first run, before the near-escape cases of ``tag_checks``, caught 12 of
the 14 in 14 min 49 s with four threads. No sector then carried an
application tag of 0x7FFF, and no type 3 sector an application tag of 0xFFFF
with a reference tag of 0x7FFFFFFF, so a 15-bit application test and a 31-bit
reference test changed no verdict. With the near-escape cases all 14 are
caught (13 min 42 s), as the table gives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - ``application_tag_15_bits``
     - Application tag all-ones test on bits 14:0
     - ``tag_checks`` (survived before the near-escape cases)
   * - ``reference_tag_31_bits``
     - Reference tag all-ones test on bits 30:0
     - ``tag_checks`` (survived before the near-escape cases)
   * - ``reference_high_never_tested``
     - Bits 47:32 of the reference tag never tested
     - ``tag_checks``
   * - ``guard_64_inverted``
     - Bits 47:32 tested with the 16-bit guard instead of the 64-bit guard
     - ``tag_checks``
   * - ``type_3_inverted``
     - Type 3 select inverted
     - ``tag_checks``
   * - ``type_3_other_entry``
     - Type 3 bit taken from the other context entry
     - ``tag_checks``
   * - ``type_ignored``
     - Escape on the application tag alone at every type
     - ``tag_checks``
   * - ``write_keeps_application_error``
     - Application tag error of an escaped PI written
     - ``tag_checks``
   * - ``write_keeps_reference_error``
     - Reference tag error of an escaped PI written
     - ``tag_checks``
   * - ``write_keeps_guard_check``
     - Guard check enable of an escaped PI written
     - ``tag_checks``
   * - ``table_type_nonzero``
     - Namespace table sets type 3 for every nonzero type field
     - ``tag_checks``
   * - ``table_type_not_reset``
     - Type 3 bits of the namespace table kept through a core reset
     - ``core_reset``
   * - ``context_namespace_index``
     - Context word takes the type 3 bit of the namespace at packet bits 4:1
     - ``tag_checks``
   * - ``context_bit_104``
     - Unpacker takes the type 3 bit from context bit 104
     - ``tag_checks``

Draws with seeds 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~

Two further draws of sign-off were run on the frozen RTL of release 2.0, first
with the bench of that release and again with the cases of this revision
(Escape rows, Long commands, Reserved bits, and the cases below), four
threads each and both side by side:

.. code-block:: sh

   signoff run signoff/braeburn_pi.toml --only mutants --seed 3 -j 4 --out OUT
   signoff run signoff/braeburn_pi.toml --only mutants --seed 4 -j 4 --out OUT

The RTL is the same in all four runs, so each seed drew the same mutants
twice. The escape logic (the escape lines of ``pi_acc_check``, the ``escapes``
registers of ``pi_acc_unpack``, the clearing in ``write_record`` of
``pi_accumulator`` and the type 3 bit of ``pi_trk_command_port``) received one
mutant of seed 3 and none of seed 4.

.. list-table::
   :header-rows: 1

   * - Draw
     - Drawn
     - Caught
     - Proved equivalent by sign-off
     - Survivors
     - All modules
     - Control logic
     - Time
   * - Seed 3, bench of release 2.0
     - 53
     - 46
     - 3
     - 4
     - 28 of 30
     - 18 of 20
     - 688 s
   * - Seed 3, this revision
     - 53
     - 48
     - 3
     - 2
     - 29 of 30
     - 19 of 20
     - 655 s
   * - Seed 4, bench of release 2.0
     - 52
     - 43
     - 2
     - 7
     - 29 of 30
     - 14 of 20
     - 794 s
   * - Seed 4, this revision
     - 52
     - 45
     - 2
     - 5
     - 29 of 30
     - 16 of 20
     - 734 s

Seed 4 with the bench of release 2.0 met the control bar of 70 % exactly.
Each survivor and its answer follow. A test counts only where the run failed
with the change applied by hand to a copy of the RTL and passes on the true
RTL, and each of those copies was built with the bench of this revision.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - Seed 3, ``pi_trk_command_port`` line 101, the core reset term of the
       type 3 table's write enable stuck at its inactive value, so that a
       configuration at the head writes its type 3 bit during a core reset
       (escape logic)
     - Equivalent, proved below. ``core_reset`` now holds a configuration
       at the head as the reset falls, which the copy passes
   * - Seed 3, ``pi_ready_reg`` of ``tag_ready`` never reset
     - ``core_reset``: a reset on an idle block falls 0.1 ns after
       ``tag_ready`` rises. The copy failed ("cmd_ready or tag_ready not
       cleared at once by core_rst_n"). Before, every reset fell while
       ``tag_ready`` was low
   * - Seed 3, ``pi_trk_slot`` line 104, the mark of command slot 196 held
       at 1 outside the submission cycle
     - ``sector_counts``: a two-sector command on every command slot, its
       allocation presented as it is taken, and the model's bound of *N* + 9
       cycles. The copy failed ("allocation of tag 490 taken 4 cycles after
       command 196 of 2 sectors, sooner than N + 9")
   * - Seed 3, ``pi_acc_scheduler`` line 121, the bank 3 term of the early
       merge stuck at 0
     - Not caught. A fresh lane update for a bank 3 slot that its bank is
       writing waits a cycle instead of merging, so its verdict leaves a
       cycle later, within the bound. No case compares bank 3 with the
       other banks for a data update behind a PI of the same slot
   * - Seed 4, ``pi_trk_walk`` line 206, ``take_error`` stuck at 0 in
       ``prefer_error``, so that an error walk keeps every step once it has
       one
     - ``sector_counts``: a 16-sector command taken during the error walk
       of the 1,024-sector command. The copy failed ("allocation of a
       16-sector command taken 975 cycles after it during an error walk,
       limit 41")
   * - Seed 4, ``pi_crc_lanes`` line 160, ``stage_valid[7]`` inverted in the
       early announcement
     - ``sector_counts``, the same 16-sector command. ``stage_high`` of a
       position is never set without ``stage_valid``, so this change
       announces nothing, as the second draw's ``stage_high[7]`` stuck at 0
       does. The copy, with the RTL assertion ``announced`` removed as
       sign-off simulates mutants without assertions, failed ("allocation of
       a 16-sector command taken 56 cycles after it during an error walk,
       limit 41"). With the assertion in, it fails at once
   * - Seed 4, ``pi_crc_step_matrix`` line 45, bit 1 of the 16-bit product
       of stage 6 inverted
     - Equivalent, proved below
   * - Seed 4, ``pi_trk_ring`` line 61, the status reader's turn lost to the
       walk reader
     - Not caught. A status read-ahead waits while the walk reads the ring,
       which delays a status by a cycle or two when both readers want the
       port. No case times a status against a walk read
   * - Seed 4, ``pi_ingress_core`` line 112, ``~read_valid`` stuck at 0 in
       ``fetch_load``
     - Not caught. An entry that arrives while the head is held and the read
       stage is empty is fetched only when the head moves, a cycle later. The
       verdict bound counts from the FIFO read, and the line rate checks held
   * - Seed 4, ``pi_tag_map`` line 472, ``head_six`` inverted
     - Not caught. Two lane beats then admit a metadata beat of seven or
       eight PIs with at most four PIs left in the unpacker, and refuse one
       of five or six. No trace of the latency run reaches 17 cycles with
       that admission, and the RTL assertion stayed silent
   * - Seed 4, ``pi_trk_walk`` line 139, the clear of ``error_outstanding``
       inverted
     - Not caught. The register toggles while no walk is outstanding, so an
       error walk can start a cycle later. The interface states no time for
       the error walk

Proof for the type 3 write during a core reset. ``core_reset`` comes from
``pi_reset_sync``, which clears both stages at the fall of ``core_rst_n`` and
sets the second stage only on the second edge after the rise, so every reset
lasts at least two edges, and on its first edge the first stage is 0. On the
first edge ``used`` is cleared. ``cmd_ready`` is cleared at the fall and its
next value is 0 while ``core_reset`` is 1, so no packet is taken during the
reset and ``head_valid`` is 0 on every later edge of it. The mutant's write
can therefore happen only on the first edge, and the reset clause writes 0 to
all 16 entries again on the second. No context write reads the table in
between, because a context write also needs ``head_valid``. After the reset
the table equals that of the true RTL.

Proof for the 16-bit product of stage 6. The inverted bit is a constant 1
added to row 1 of ``out_product_16``. With one lane, ``pi_crc_lanes`` loads
the high granule of a beat in the cycle after its low granule, both carrying
the beat's jump bits and guard format, so both pass stage 6 with the same
``in_shift`` and ``in_guard_64``. Stage 6 is the last stage: it registers the
low granule's result and adds the high granule's result to it, and
``out_valid`` is set only for that sum. Where the constant enters, it enters
both results and cancels in the sum, and elsewhere it does not enter. The
lane's output is therefore unchanged. The same holds for a constant added to
the product of any stage with a step of 1 or more, because the later stages
shift both granules alike and are linear.

Scan shift
----------

``tb/scan_shift_tb.sv`` shifts every chain of a scan-stitched netlist with
``scan_en`` held at 1 and both clocks at the 5.0 ns of the shift mode, after
both resets have been applied and released. Each chain is first flushed with
zeros for as many edges as the longest chain has flops, plus 16, so that every
flop holds a known value. A single 1 follows, then a pseudo-random pattern of
the same length again. The edges from the 1 going in to its arrival at
``scan_out`` give the measured length, and every later bit must come out that
many edges after it went in, inverted when the chain inverts. A chain fails on
a length or inversion other than expected, on any bit that differs, and on an
unknown ``scan_out`` after the flush.

``scripts/scan_chains.py`` gives the expected values. It follows each chain in
the netlist from ``scan_in[i]`` through the ``SI`` pin and ``QN`` output of
each scan flop, across buffers and inverters, to ``scan_out[i]``, and fails
when a net reaches more or fewer than one scan input, when a chain's flops are
not all on its clock (chains 0 to 5 on ``core_clk``, 6 and 7 on
``host_clk``), or when a scan flop is on no chain. Each scan flop has only
``QN``, so a chain inverts when its flops and inverters add up to an odd
number.

The netlist is written from ``build/layout/3_place.odb``, placed from an
earlier synthesis with ``LANES`` = 2, and simulated in four
states with the kit's cell models, renamed at run time for the LVT and SLVT
cells, and the macro models of ``models/``, without timing. With
``SCAN_NETLIST=build/layout/6_final.v`` the same check runs on the routed
netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out``
     - Result
   * - 0
     - ``core_clk``
     - 3264
     - true
     - pass
   * - 1
     - ``core_clk``
     - 3263
     - inverted
     - pass
   * - 2
     - ``core_clk``
     - 3264
     - true
     - pass
   * - 3
     - ``core_clk``
     - 3264
     - true
     - pass
   * - 4
     - ``core_clk``
     - 3263
     - inverted
     - pass
   * - 5
     - ``core_clk``
     - 3264
     - true
     - pass
   * - 6
     - ``host_clk``
     - 306
     - true
     - pass
   * - 7
     - ``host_clk``
     - 305
     - inverted
     - pass

The trace found all 20,193 scan flops on the eight chains, and the shift
measured every length as traced. ``make scan-sim-broken`` writes a copy of the
netlist in which the middle flop of chain 2 takes its scan input from the flop
two places up. On that copy the trace stopped at the net that now feeds two
scan inputs, after 1631 flops, with 1633 flops on no chain, and the shift
measured 3263 flops and an inverted output on chain 2 and failed.

Four-state reset check
----------------------

``tb/reset_x_tb.sv`` starts the design from unknown state in four-state
simulation, with every input but the resets held at zero and both clocks
running at their functional periods. Both reset pins fall 0.1 ns after the
start, before the first clock edge, because the RTL's own assertions fail on
registers that run unreset. They stay low for 24 ns and are then released,
and the design idles for 600 core cycles. ``cpl_ready``, ``cmd_ready`` and
``tag_ready`` must be known from 50 ps after the fall, since they are cleared
asynchronously. ``vrd_valid``, ``sts_valid`` and ``scan_out`` must be known
too from four edges of each clock after the fall, once the synchronizers have
passed the reset on. Every control output is checked at each falling edge of
either clock until the end. ``cmd_ready`` must rise no sooner than 256 core
cycles after the release and ``cpl_ready`` must be high at the end.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL
     - pass, 865 checks, ``cmd_ready`` high 260 core cycles after the release
   * - Synthesized netlist in ``build/synth`` (an earlier revision of the RTL,
       ``LANES`` = 1), kit cell models without timing
     - pass, 865 checks, ``cmd_ready`` high 259 core cycles after the release
   * - Copy of the RTL with the asynchronous clear of ``cmd_ready`` tied off
       (``make x-check-broken``)
     - fail, ``cmd_ready`` unknown 50 ps after the fall

Equivalence
-----------

``make equivalence`` proves the last netlist of the flow,
``build/layout/6_final.v``, equal to the RTL with ``scan_en`` held at 0. A
copy of the netlist without the physical-only cells (fill, taps) is compared
with a reference written from the RTL, each memory compared at its pins. Both
sides lose ``scan_out``, because the netlist drives it from the chains and the
RTL ties it low. The registers are matched freely with the names that
synthesis kept, and the netlist must behave as the RTL does from any power-up
state, so no reset is named. Both clocks are named, and glitches on clocks and
resets are not looked for, since the crossings are checked by sign-off.

The RTL gives an unknown value in three places that synthesis was free to
fill: the three-entry walk buffer of the accumulator read at a pointer of 3,
which the pointer never reaches, and the default arms of two one-hot selects
in the core side of the ingress. The proof takes these as don't-care. With
every unknown taken as a free value instead, the proof never ended, since it
then had to show that the pointer cannot reach 3 from any power-up state.

.. list-table:: Equivalence runs
   :header-rows: 1

   * - Netlist
     - Result
   * - Synthesized netlist of the frozen RTL
     - equivalent, about 40 s
   * - Routed netlist of the frozen RTL, scan chains stitched
     - equivalent, about 60 s
   * - The same with the inverter before ``sts_valid`` swapped for a buffer
       (``make equivalence-broken``)
     - not equivalent (exit 1) after about 9 minutes, so the target passes

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``scan-sim``
     - The chain trace and the scan shift on ``SCAN_NETLIST``, by default a
       netlist written from ``SCAN_LAYOUT`` (``build/layout/3_place.odb``)
   * - ``scan-sim-broken``
     - The same on a copy with one broken chain, which both must reject
   * - ``x-check``
     - The four-state reset check on the RTL
   * - ``x-check-netlist``
     - The same on ``X_NETLIST``, by default the synthesized netlist
   * - ``x-check-broken``
     - The same on a copy of the RTL whose ``cmd_ready`` has no clear, which
       must fail
   * - ``equivalence``
     - The equivalence proof of ``EQUIV_NETLIST`` against the RTL, by default
       the final netlist of the layout
   * - ``equivalence-broken``
     - The same on a copy whose ``sts_valid`` driver is swapped, which must
       end with a difference

Not covered
-----------

- Verdicts whose last beat queued are judged only by the RTL assertion. The
  bench reports their latency from the earliest read, which takes the PIs
  left in the unpacker as at most four.
- The PI-last worst case that the Braeburn-PI specification derives under
  "Latency" (16 cycles) is not reached. The latency run reaches the model's
  worst case of 14, for beats of up to two PIs, and ``collide`` covers fuller
  beats without a derived trace. The bench cannot judge a PI-last verdict
  whose data was read just before it, so ``worst_latency_pi`` stays below
  that.
- The estimate was not compared with the design's reads across a reset in
  mid-traffic.
- Scan shift in this bench, where ``scan_en`` stays at zero. The scan shift
  check covers the chains on the netlist.
- Both resets together in mid-traffic, a reset during the sweep or during a
  host reset's tag ending, and a second core reset before the first has
  ended. A second host reset is covered only on an idle block.
- The moment the host reset's tag ending completes is not visible at the
  ports. Only the bounds above are checked.
- Merges and waits of the bank scheduler happen in the random and workload
  runs but are seen only through the verdicts.
- ``LANES`` = 2 is refused at elaboration. Types 1 and 2 cannot be told
  apart at the ports, because the type changes only the escape.
- The long commands use command slots that the run picks, so the upper bits
  of the sector and tag counts are reached on a few of the 256 command slots
  only. Bit 9 of the configuration packet is never set.
- The random run's draws of transfer errors are those of the testbench
  without protection types, but the escape draws shift its random sequence.
  Seeds 1 and 2 give 425 verdicts, 4 of them with the transfer error flag,
  where the testbench of release 1.0 gave 583 and 28. Type 3 with the 64-bit
  guard had 20 checked sectors in that run.
- The fixed mutants of the escape logic (see "Mutants of the escape logic")
  are no longer run, and sign-off's own draw of mutants seldom reaches that
  logic: neither the draw of the sign-off run nor a second draw for review
  (``signoff run --only mutants --seed 2`` on commit 99c843f's RTL, 53
  mutants, 43 caught, 3 equivalent) put a mutant there, and of the draws
  with seeds 3 and 4 only seed 3 put one there, which is equivalent.
- That second draw left seven survivors. Run again with the bench of
  this revision (``signoff run signoff/braeburn_pi.toml --only mutants --seed
  2 -j 4``, 446 s) it drew the same 53 mutants and caught 49, with 3 proved
  equivalent and one survivor. The seven, as first listed, and what answers
  each:

  - ``pi_trk_status`` line 45, the completion of slot 179 stuck at 0 in the
    status lookup: caught by ``latency``, case ``status_order``, which now
    places every command slot second and third in the lookahead ("status of
    command 179 at cycle 25440, expected 25439" in the whole latency run);
  - ``pi_acc_scheduler`` line 121, ``reading[3]`` inverted in the second
    merge: caught by ``latency``, case ``pi_pair`` ("slot 51 (bank 3) verdict
    16 cycles after its data beat, 14 in bank 2");
  - ``pi_ingress_host`` line 132, ``~acknowledge`` inverted, and ``state ==
    OPEN`` stuck at 1, in the opening of the host handshake: both caught by
    ``host_reset`` (``cpl_ready`` high before the ninth host edge after
    ``host_rst_n`` rises);
  - ``pi_crc_lanes`` line 160, ``stage_high[7]`` stuck at 0 in the early
    announcement of an update: caught by ``sector_counts``;
  - ``pi_acc_unpack`` line 250, the room test of the waiting beat stuck at 0
    in ``released_ready``: caught by ``latency``, case ``pi_queue`` ("slot 9
    verdict at cycle 6053, 4 cycles after slot 8");
  - ``pi_crc_shift_stage`` line 43, bit 55 of stage 2's held value inverted
    where the stage does not shift with the 16-bit guard: survives. With one
    lane both granules of a beat pass that stage with the same jump and are
    added at the last stage, so the inversion cancels. This is an argument
    from the RTL, and it holds only while the accumulator reads the lane's
    result in the cycles of ``lane_valid`` and after a reset of the lanes.
    A formal comparison of the lanes with a mutated copy (k-induction, depth
    13, 30 minutes) ended undecided. It also modelled an inversion in the
    shifting branch rather than the held value, so it was not kept.
- ``pi_pair`` compares banks 3 and 2 only. The pair of a bank 1 slot starts
  with a PI of bank 0, and in trial runs of the case its verdicts differed
  from bank 2's by up to three cycles at equal crossing offsets, which was
  not explained. Banks 3 and 2 differ by one cycle in 2 of 16 compared
  trials of the whole latency run, also unexplained, so the case allows one
  cycle and catches a change only where the second PI loses two.
- ``pi_queue`` checks a bound (three cycles between queued one-PI beats'
  verdicts) taken from release 2.0's RTL, not an exact cycle.
- The twelve runs took 42.8 s in all in the release run of commit ef64310,
  over the 40 s that sign-off asks for (see "Mutants and coverage").
- The draws with seeds 3 and 4 leave five survivors without a test, all of
  them changes of timing that no run shows beyond a stated bound: the bank 3
  early merge of ``pi_acc_scheduler``, the status reader's turn in
  ``pi_trk_ring``, the fetch of ``pi_ingress_core``, ``head_six`` of
  ``pi_tag_map`` and ``error_outstanding`` of ``pi_trk_walk`` (see "Draws
  with seeds 3 and 4").
- Traffic that the interface forbids (beats for a slot that awaits nothing,
  metadata reads that do not end on a PI boundary, a command for a slot whose
  status has not left) is never sent.
