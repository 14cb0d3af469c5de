Braeburn-PI design review
=========================

Each row below is a fault shown by a concrete failing case, with its fix and
the run that covers it. Rows R1 to R11 come from the review of the plan. Rows
S1 to S5 are further cases, each settled in the Braeburn-PI interface. Rows P1
to P6 come from the protocol models, whose traces are given step by step in
the Braeburn-PI protocol models. Rows V1 to V9 are the findings of the review
of the signed-off layout that led to the changes after the RTL freeze, and rows
from V1-1 on come from the review of the scheduling that bounds the verdict
latency under bank contention. Rows W1 to W4 come from the review of release
1.0, and rows E1 to E5 from the review of the protection-type escape of
release 1.1 in the interface and the specification. Rows X1 to X6 are
findings on release 1.1 and its records, and rows N1 to N5 on the spare cells
and the separately synthesized datapath of release 2.0. Rows R1 to R8 come
from a review of the changed sections of the specification and the floorplan
of release 2.0 (the escape as part of the design, the datapath synthesis and
the spares) by a reviewer who had no part in them, on a placed layout before
the spare plan took its final form. Rows Y1 to Y5 are findings of a review
of what release 2.0 landed (its README, run records, floorplan, spare plan,
verification document and layout picture), and rows Q1 to Q4 come from a
review of the plan for release 2.1, escape off as a metal-only ECO. A fault is
high when it can give a wrong verdict or status, lose data or hang a port, and
medium when it breaks an ordering rule within a margin of a few cycles or
misses a rate, a timing budget or a layout target. Bench runs are named as in
the Braeburn-PI verification.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 38 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the 16-bit guard and the PI fetched after the data, the eighth PI
       of a metadata beat waited behind one update a cycle and two or three
       lane updates, so its verdict left 17 to 21 cycles after the FIFO read.
       The tag checks needed a context read that the path did not have.
     - The scheduler issues two updates a cycle to different banks, lane
       updates first. The unpacker offers two PIs a cycle from one beat and
       reads the context for the tag checks. ``vrd_`` carries two verdicts a
       cycle, and an RTL assertion holds the 16-cycle bound.
     - pi_order
   * - R2
     - high
     - The 8-byte PI read of a one-sector 4 KiB command is one beat with 56
       bytes of filler, unpacked as seven false PIs into other commands'
       slots. A PRP offset of 0x10 puts a read boundary at transfer byte 4080,
       where counting 64 bytes a beat overshoots the sector.
     - A beat carries its first and last valid byte. The lanes zero the
       invalid bytes, the count adds valid bytes only, and only PIs wholly
       inside the valid bytes are unpacked.
     - sector_counts
   * - R3
     - high
     - The in-flight bit was cleared when the last beat left the FIFO, about
       ten cycles before its update was written. A transfer error then cleared
       a slot before another tag's last update reached it, and a reallocation
       could rewrite the map entry ahead of the old beat's lookup.
     - A tag's end travels with its last update and clears the in-flight bit
       when that update is written. Error walks and host reset endings go
       through the update stream.
     - reallocation
   * - R4
     - high
     - After a core reset alone a tag's remaining 40 beats kept arriving. Its
       in-flight bit had been cleared, the tag was allocated to a new command,
       and the old beats were counted into the new command's sectors.
     - Per-tag state survives a core reset. Tags in flight become discard
       tags, whose beats are dropped up to their last or error beat, and an
       allocation waits on both bits.
     - core_reset
   * - R5
     - high
     - ``cpl_ready`` stayed high two or three host cycles after
       ``core_rst_n`` fell under full traffic, and a 3 ns core reset pulse let
       the core read stale entries while the write pointer jumped from 37 to
       0.
     - Each ready output is a non-scan register cleared asynchronously by the
       reset of its own domain. The pointers return to zero only through the
       host reset handshake, which holds both sides at zero until both have
       been through the reset.
     - core_reset
   * - R6
     - high
     - A tag of a command timed out with no data, and slots 100 to 103 were
       cleared without a verdict, so the write buffer held them for good. A
       cleared slot could not be told from one that had its verdict.
     - Each slot's count/flag word holds an awaiting bit and its owner, set
       by the submission walk and cleared by the verdict. After a transfer
       error, with the final allocation taken and no tag in flight, an error
       walk gives a failing verdict to each slot still awaiting and owned by
       the command.
     - transfer_error
   * - R7
     - medium
     - A 1,024-sector metadata burst at line rate, drained at one PI a cycle,
       fills the 64-entry FIFO after about 97 beats and pulls ``cpl_ready``
       low.
     - PIs are unpacked two a cycle. The 1,024 slots bound metadata in flight
       to 128 beats of eight PIs, which the FIFO takes at line rate.
     - workload
   * - R8
     - medium
     - Register files turned to face their pins south take 252 um of the
       core's 262 um, leaving no room for the tag map and putting a lane under
       the bank block.
     - The files stand upright in facing pairs around shared pin channels, in
       one row along the north edge between the tag map in the north-west
       corner and the bank columns on the east side.
     - placement run held to the floorplan by ``make check-floorplan``
   * - R9
     - medium
     - Two conditional CRC-64 shift stages a cycle take about 656 ps at LVT
       against about 644 ps available, and closing them with SLVT would use 26
       to 32 % of the cells.
     - One conditional shift stage a cycle, seven stages with ``LANES`` = 1.
     - sign-off setup timing at SS, with the SLVT share
   * - R10
     - medium
     - A macro clock 50 ps early is about 28 ps early at FF, leaving about
       -12 ps of hold at 800 macro pins, and the ``host_clk`` write ports had
       no advance at all.
     - SRAM hold is met by hold buffers at the FF corner, counted in the
       instance estimate and placed in the pin channels. Register file write
       masks are tied high.
     - sign-off hold timing at FF
   * - R11
     - medium
     - The padding rule covers every cell with five or more pins. With VDD and
       VSS counted that is 163 of 212 LVT cell types, NAND2 and XOR2 among
       them, where the plan had counted signal pins only.
     - Padding follows the rule as worded, supplies counted, and its sites
       were checked against the outline.
     - rule check on the routed database
   * - S1
     - high
     - A core reset emptied the FIFO and the update pipeline and lost the tag
       ends they held, so those tags never ended and the tag port later hung
       on them.
     - The FIFO keeps its contents through a core reset and is drained after
       it. The end-read bit records a taken last beat. Tags in flight whose
       end has not been read become discard tags, and the others are freed.
     - core_reset
   * - S2
     - high
     - A metadata read that starts inside a 64-byte window cannot be placed by
       a PI count, so its PIs land in the slots of other sectors.
     - The map entry's start field holds the position of the read's first PI
       in window 0, and the PI at position *p* of window *o* belongs to the
       first sector slot plus *P* x *o* + *p* - start.
     - dword_offset
   * - S3
     - high
     - The submission walk runs at the lowest priority, so a command's beats
       can complete a slot before the walk marks it, and the late mark leaves
       the slot awaiting after its verdict.
     - A tag allocation waits until its command's submission walk has marked
       all of its slots.
     - reallocation
   * - S4
     - high
     - ``core_rst_n`` cleared ``cpl_ready`` asynchronously while the
       transaction layer drives the completion port on ``host_clk``, so a core
       reset could drop ``cpl_ready`` in the middle of a host cycle.
     - ``cpl_ready`` is cleared only by ``host_rst_n``, and a core reset no
       longer touches the completion port.
     - core_reset
   * - S5
     - high
     - Tags allocated while a host reset is still ending the old ones can be
       ended by that ending, and their new commands fail.
     - ``tag_ready`` stays low from the host reset until the ending is done,
       and only tags in flight whose last beat has not been read are ended.
     - host_reset
   * - P1
     - high
     - An allocation is taken and a core reset strikes before the DMA engine
       issues its read. The tag becomes a discard tag, no beat of it ever
       comes, and the tag can be allocated again only after a host reset.
     - A read whose allocation was taken must be issued and ended on the link
       even when ``core_rst_n`` falls first. This rule is not yet written into
       the interface's "Core reset alone".
     - core_reset
   * - P2
     - high
     - An allocation taken after ``host_rst_n`` falls but before ``tag_ready``
       falls is ended by the block. If its read is issued after the reset, its
       beats are dropped, and once the tag is allocated again while one of
       them is in the FIFO, that beat is directed into another command's slot.
     - A read that was not on the link when ``host_rst_n`` fell is never
       issued, because the block ends its tag. This rule is not yet written
       into the interface's "Host reset alone".
     - host_reset
   * - P3
     - high
     - The DMA engine gives up the allocations it has not presented when a
       host reset strikes, so the commands never see their final allocation,
       never report, and block the status ring.
     - The DMA engine must still present every allocation not taken before
       the reset (interface, "Host reset alone").
     - host_reset
   * - P4
     - high
     - A later sector of a command has its verdict when an earlier read of it
       fails. The error walk's first failing verdict brings the sectors to
       zero, and the status leaves while the walk still has a slot to visit,
       where a new command in the same command slot may already own it.
     - A command with a transfer error completes only once its error walk is
       done (specification, "Completion tracker").
     - transfer_error
   * - P5
     - medium
     - Two PIs of one beat issue together, the first as a read written at
       S + 2 and the second merged into a lane write at S + 1. Given with its
       write, the second PI's tag end leaves a cycle ahead of the first PI.
     - Every tag end leaves at S + 2 of its update, merged or not, as the RTL
       does. The specification's bank pipeline table and ``end_valid`` row
       still say the write cycle.
     - pi_order
   * - P6
     - high
     - A sector's last data window merges into the write of its PI, which
       completes the command, while the data tag's end leaves a cycle later.
       On the sector count alone the command reports with a tag in flight,
       whose end is then counted against the next command in that slot.
     - A command completes when its sectors and its tags are zero
       (interface, "Normal operation", and specification, "Completion
       tracker").
     - pi_order
   * - V1
     - high
     - A PI for slot 4 arrives while a 4 KiB data stream to slot 0 goes into
       bank 0. The fixed priority gives the bank to every lane update, so the
       PI waits until the stream leaves the bank. A data-last update that
       meets the beat register's wait and a bank's write leaves 17 cycles
       after its FIFO read, and with two lanes the last PI of a full metadata
       beat read behind another leaves after more than 16.
     - A beat is read only into an empty beat register, the lanes offer each
       update a cycle early, an aged lane update goes before the PIs and a
       fresh one yields to them, and metadata beats are admitted by the beats
       in the lanes (V1-1). The specification derives 16 cycles for data-last
       and PI-last sectors with one lane ("Latency"). The bank pipeline model
       checks the bound as an invariant and fails it on the old scheduler.
     - latency (cases ``stream_pi``, ``data_last_wait``, ``spec_worst``,
       ``collide``), the RTL assertion in every run, ``make model``
   * - V2
     - medium
     - With one lane the lane queue's 15 entries never held an update, and a
       coverage exclusion hid them.
     - The queue is one hold register, sized by the derivation of V1, and the
       exclusion is gone.
     - coverage
   * - V3
     - medium
     - The clock trees came from the tree builder's defaults, and no document
       derived their insertion delay or skew.
     - The tree stage finds its sinks by query and builds each tree from its
       pin with chosen cells, cluster size and wire length. The floorplan's
       "Clocking" section derives the targets, and the clock report gives
       insertion and skew by sink group.
     - ``make clock-report``, sign-off ``clocks``
   * - V4
     - medium
     - The flow added about 30,000 cells to the synthesized netlist, 4,577 of
       them hold buffers.
     - The growth is counted by stage and kind (run record "Cell growth in
       the layout flow"). Setup repair works once on the final spread, the
       scan enable tree has leaves of 32, and the tree stage orders the scan
       chains along the clock leaves. The flow adds 16,514 cells to the
       closure netlist, 2,125 of them hold buffers.
     - ``scripts/cell_growth.py`` on the final layout
   * - V5
     - low
     - The clock tree stage spread the placement again, so placement's setup
       repair worked on places that changed afterwards.
     - Placement spreads with room for routes itself, and the tree stage no
       longer moves cells.
     - layout flow, global route overflow 0
   * - V6
     - low
     - Both modes held ``scan_en`` by case analysis, so no timer checked that
       the scan enable tree settles within a shift cycle.
     - The shift mode times ``scan_en`` against the shift clocks with an input
       delay of 2.0 ns.
     - sign-off ``slack``, ``sdc``, ``constrained`` in mode shift
   * - V7
     - low
     - Mutants of the status lookahead, the second PI's merge and the walk
       bypass survived, because they only add cycles.
     - The latency run checks the stated latencies at the ports.
     - latency (cases ``pi_merge``, ``status_order``, ``walk_start``),
       mutants
   * - V8
     - low
     - The planned size of about 80,000 instances did not match the 113,215
       synthesized cells of the frozen RTL.
     - The specification's "Size" section gives the per-unit breakdown and
       the measured counts beside the planned 80,000 instances, with the
       per-command counters as the cause of the excess.
     - ``scripts/size_by_unit.py``
   * - V9
     - low
     - The project's own checks were seen to fail once, by hand, and not
       repeatably.
     - Each own check has a sign-off fault that plants one bad input.
     - sign-off ``faults``
   * - V1-1
     - medium
     - One-sector 512-byte writes with separate 8-byte PI arrive at line
       rate, each command one data read of eight beats and one metadata read
       of one beat. Each metadata beat waits at the head until the lanes are
       quiet, so a command takes 27 core cycles while its nine beats arrive in
       24.3. The FIFO gains about one entry a command and ``cpl_ready`` falls.
       With k data beats for each metadata beat the core takes
       (k + 1) / (2k + 11) beats a cycle, which is below the port's 0.370
       for k of 11 or less. In a copy of the testbench with 200 such commands
       added (not kept), ``cpl_ready`` was low in 136 of 1,936 host cycles
       (29.75 GB/s), where the RTL before the change took the 1,800 beats in
       1,800 cycles.
     - A metadata beat no longer waits for quiet lanes. The tag map counts
       the data beats handed to the lane in the nine cycles before the read
       and admits the beat when that count, its own PIs and the PIs left in
       the unpacker fit the table under "Ingress and tag map" of the
       specification, whose rows keep the PI-last bound of "Latency".
     - workload; the stream of the failing case at 32.00 GB/s in a scratch
       copy of the testbench (specification, "Throughput and FIFO depth");
       latency, case ``collide``
   * - W1
     - medium
     - The specification derives 16 cycles for a data-last and for a PI-last
       verdict, but the closure run's testbench judged at most 14 cycles after
       data and 8 after a PI, and the 16 and 13 of scratch runs were in no
       run.
     - The bank pipeline model checks the bound for each kind of last beat,
       and ``make model-bound`` lowers it for one kind. Data-last fails at 15,
       PI-last holds at 14 and fails at 13, so the reachable worst cases are
       16 and 14. The PI-last derivation is two cycles pessimistic for beats
       of up to two PIs (specification, "Reachable worst case"). Both traces
       are directed cases of the latency run, and the random run gains a pass
       whose sectors all fall in bank 0.
     - latency, cases ``data_worst`` (16 after a data read) and ``pi_worst``
       (14 after the PI read, held by the verdict-bound assertion); random,
       bank 0 pass; ``make model-bound``
   * - W2
     - low
     - One-sector writes with separate PI at line rate, the mix of V1-1, ran
       only in scratch copies of the testbench.
     - The ``pi_order`` run ends with 120 one-sector 512-byte writes with
       separate PI, PI last and then PI first. It prints ``FIGURE
       one_sector_gbps`` and fails below 32.00 GB/s, the rate that the
       specification derives for the mix under "Throughput and FIFO depth".
     - pi_order
   * - W3
     - low
     - ``LANES`` = 2 elaborated without complaint, although no PI-last bound
       is derived for it.
     - ``braeburn_pi`` stops elaboration for any ``LANES`` other than 1 and
       prints the reason. Synthesis of ``LANES`` = 2 now ends with that
       message, and the netlist of ``LANES`` = 1 is unchanged byte for byte.
     - synthesis of ``LANES`` = 2, seen to stop; ``make synth``
   * - W4
     - low
     - The floorplan check held today's starting utilization to 56 %,
       although the requirement fixes the outline at RTL freeze at 56 % and
       that was met on the frozen netlist of d9d851c.
     - The check holds die and core to the frozen outline and prints today's
       starting utilization (54.27 %) beside the 56.0 % of the frozen
       netlist. The pending row is gone. A copy of the placed DEF with a die
       height of 190 um fails its outline item.
     - ``make check-floorplan``
   * - E1
     - medium
     - The register table of the protection type counted 18 registers.
       Synthesis of release 1.0 removed the tracker's context read register
       bits that nothing read, so bit 105 of that register did not exist, and
       an ECO to 18 registers would never bring the type-3 bit to the
       unpacker. A type-3 sector with application tag 0xFFFF and a wrong
       reference tag would then escape.
     - The specification counts the context read register's bit 105 and the
       two escape registers (21 in all) and says that the tie on write data
       bit 41 of the high context memory gives way to the namespace table.
     - ``+test=core_reset`` and ``+test=configuration`` of the release 1.1
       testbench (type-3 cases); ECO equivalence
   * - E2
     - medium
     - The verification plan and the testbench still expected errors on the
       all-ones tags that escape a type 1 namespace, and the reference model
       kept no protection type.
     - The testbench patch of release 1.1 gives the reference model the type
       of each namespace and the escape, and states the expected outcome of
       every escape case (Braeburn-PI verification).
     - tag_checks, transfer_error, configuration, core_reset and host_reset
       of the release 1.1 testbench
   * - E3
     - medium
     - Firmware written for release 1.0 sends 0 in bits 8:7. Release 1.1 takes
       that as type 1, so a type-3 namespace with a PI application tag of
       0xFFFF, a wrong reference tag and a bad guard passes where release 1.0
       failed it.
     - The integration notes tell firmware to write the type of every
       namespace and say what a 0 does.
     - integration notes, "Verdicts and status"
   * - E4
     - low
     - The integration notes said that an escaped sector passes without its
       checks, which contradicts the interface's rule that a transfer error
       still fails it.
     - The notes say that an escaped sector is not checked and that a
       transfer error still fails it.
     - transfer_error of the release 1.1 testbench
   * - E5
     - low
     - The escape values stood in the interface's list, again in two rows of
       its table and again in the specification.
     - The values stand once, in the interface's list. The table keeps only
       the case of a 48-bit tag with an upper bit clear, and the
       specification cites the interface.
     -
   * - X1
     - medium
     - No ECO on the flat synthesis can pass the sign-off equivalence check.
       A synthesis of the changed RTL maps the lane CRC XOR trees otherwise
       than the released netlist, and the check of release 1.1 left 42 lane
       CRC registers undecided between the ECO's netlist and the resynthesized
       RTL.
     - The lane XOR datapath (``pi_crc_granule_matrix`` and
       ``pi_crc_step_matrix``, each with the registers that its XOR trees
       read) is synthesized apart and joined into the flat netlist, so a
       change elsewhere leaves its gates as they were. A scratch synthesis of
       the RTL of release 1.0 and of release 2.0 must give the same datapath
       gates.
     - ``make datapath-compare`` at commit c4dc865: all 11,079 datapath cells
       the same at 4 and 8 threads (run record "Release 2.0"); the
       sign-off ``equiv`` check of the release run
   * - X2
     - medium
     - The layout holds no spare cells, so any fix after tape-out needs new
       base layers.
     - Clusters of spare cells are placed in the core (Braeburn-PI floorplan,
       "Spare cells"), and the integration notes say how a metal-only change
       uses them.
     - spare table of the layout of commit a43833a; ``make check-spares`` in
       CI and in ``make signoff`` at commit 9c216eb
   * - X3
     - low
     - The README ran to about 300 lines, most of them release history, before
       it came to building and testing.
     - The README opens with the design, the layout picture, the targets and a
       table of releases. The history moved, with its figures, to the record
       "Release history".
     - docutils check of the README
   * - X4
     - low
     - The verdict-latency row gave the directed worst cases (16 after a data
       beat, 14 after a PI) as if they were the run's figures. The closure
       run recorded 14 and 8, which count only verdicts whose last beat was
       read alone.
     - The row gives the figures that the run printed and what they count,
       beside the directed cases and how each of those is measured.
     - closure run (``bench_worst_latency_data``, ``bench_worst_latency_pi``);
       latency, cases ``data_worst`` and ``pi_worst``
   * - X5
     - low
     - The manifest of the hand-off set cited the closure run, which ended in
       SIGNOFF FAIL, and not the release run.
     - The manifest is written only from a passing run of the release bars,
       and ``make signoff`` runs the release bars.
     - ``make handoff`` in ``make signoff`` at commit 9c216eb; the manifest
       script refused the report of a run that was no release run
   * - X6
     - low
     - The ECO script and the equivalence make rules of release 1.1 repeated
       code.
     - Both left the tree with the ECO flow.
     - commits b70b7ee and 15133c2
   * - N1
     - medium
     - A metal-only fix that stores a new memory bit drives a data pin that
       is tied today and has no hold buffers. A spare flop alone misses the
       SRAM hold time at FF by about 20 ps.
     - Spare delay buffers stand in the pin channels of the memories.
     - spare table of the layout of commit a43833a (ten memories, five
       buffers and a tie each)
   * - N2
     - medium
     - A fix to a lane's byte masking would change RTL inside a block that is
       synthesized apart, and the equivalence check would again be
       undecided.
     - Only the XOR datapath is synthesized apart. The byte masking, the
       format selects, the shift and the merge stay in the flat synthesis.
     - commit 6d0221e; Braeburn-PI specification, "CRC lanes"
   * - N3
     - medium
     - Spares spread in proportion to the logic would put most of them among
       the lanes, away from the units that a fix is likely to touch.
     - Spares are placed by fix site, each cluster beside the registers of
       the unit it serves.
     - spare table of the layout of commit a43833a: 19 of 1,844 cluster
       cells among the lanes
   * - N4
     - low
     - A tie cell for each tied spare input adds about 5,700 cells.
     - The spares of a cluster share its tie cells, and the ties are counted
       in the cell budget.
     - layout of commit a43833a: 84 tie-lows and 74 tie-highs, against 3,279
       for a tie on every tied input
   * - N5
     - low
     - The kit has no two-input multiplexer, so no spare can stand in for
       one.
     - An AO22 with an inverter on one select input serves as the
       multiplexer, and the clusters hold AO22 cells and inverters for it.
     - spare table of the layout of commit a43833a: an AO22 and eight
       inverters in every cluster but the lanes'
   * - R1
     - medium
     - The clusters were centred on all of a site's registers, most of them
       the tracker's per-slot counters, so release 1.1's own fix sites lay 21
       to 27 um from the nearest cluster (``namespace_type_3`` of the command
       port, the unpacker's ``escapes``), and five clusters stood away from
       their own unit.
     - Clusters are centred by k-means over the registers of the likely fix
       logic only: the tracker without its counters, the tag map without its
       per-tag state and data, the ingress control without its data, and the
       lane control.
     - spare stage of commit a43833a
   * - R2
     - medium
     - The floorplan gave the lanes inverters and buffers only because a fix
       there would change logic built apart, while the specification keeps
       the byte masks, the shift control and the format selects flat so that
       they can be fixed. A format select fix needs an AO22 and an inverter,
       which the lane cluster lacked.
     - The floorplan gives the right reason: lane control fixes are flat and
       take the nearest clusters of the accumulator, the tag map or the
       ingress, and the lanes keep a cluster of inverters and buffers beside
       their control registers to limit congestion.
     - spare stage and floorplan of commit a43833a
   * - R3
     - low
     - The mix counted each master of release 1.1's edit list as one spare,
       though an AND or OR gate takes a NAND2 or NOR2 and an inverter and a
       wide or compound gate several spares.
     - The mix is derived from the change rebuilt from spares (457 spares for
       199 cells), and every cluster holds one cell of each kind.
     - spare stage of commit a43833a
   * - R4
     - low
     - Three figures of the tie loads did not match the placed layout.
     - The figures are those of the layout that the spare table names.
     - spare table of the layout of commit a43833a
   * - R5
     - low
     - A site with more clusters than spares of a kind left some clusters
       without that kind, so nine accumulator clusters could build no
       multiplexer.
     - Every cluster holds every kind (a fixed cluster of 23 spares).
     - spare table of the layout of commit a43833a
   * - R6
     - low
     - The floorplan said every spare is outside the dont-use list, but the
       scan flop master is on it.
     - The scan flop is named as the exception.
     - floorplan of commit 05658c9
   * - R7
     - low
     - Only two ``host_clk`` spare flops existed, 14 to 19 um from the host
       control registers.
     - Two clusters at the host-side control registers hold three
       ``host_clk`` flops each.
     - spare table of the layout of commit a43833a (six ``host_clk`` flops)
   * - R8
     - low
     - Delay buffers stood at every memory, though 18 of the 28 have no tied
       data bit and so can store no new bit, and the check did not tie a
       buffer to its own memory.
     - Only memories with tied data bits keep delay buffers, and the spare
       table fails unless each such memory keeps five buffers and a tie
       within 6 um.
     - spare table and check of commit a43833a; the check failed on a copy
       of the routed DEF without one delay buffer of the high context memory
   * - Y1
     - low
     - The record of release 2.0 opened by saying that it keeps release 1.0's
       pins, and later listed 248 of 797 pins moved by up to 82.8 um.
     - The record says what was kept (each pin's edge, layer and order) and
       what moved (248 pins inside their edge regions).
     - run record "Release 2.0"; ``make check-floorplan`` and sign-off
       ``pins`` of the release run
   * - Y2
     - medium
     - The second draw of mutants (seed 2) left seven survivors without a
       test, among them bit 55 of stage 2's 16-bit product, which the 16-bit
       guard was said never to read, without a proof.
     - Three new latency cases catch the three survivors that had no
       test (``status_order`` places every command slot second and third in
       the status lookahead, ``pi_pair`` makes the second PI of a pair merge
       in banks 2 and 3, ``pi_queue`` queues one-PI beats behind a backlog).
       The host reset check of ``cpl_ready`` catches both mutants of
       ``opening``. Bit 55 of stage 2 is argued equivalent from the RTL.
     - the draw of seed 2 with the bench of this revision: 53 mutants, 49
       caught, 3 equivalent, one survivor (bit 55 of stage 2). See the
       verification document, "Not covered"
   * - Y3
     - medium
     - No draw had put a mutant in the escape logic, so its tests were
       unmeasured.
     - Every row of the interface's table "Escape against the other rules"
       has a directed case that fails when the row's outcome changes, and
       two further draws of mutants were run on release 2.0's RTL.
     - testbench of commit 91a3529 (Braeburn-PI verification, "Escape rows");
       draws with seeds 3 and 4, 48 and 45 caught, two survivors proved
       equivalent and five changes of timing listed without a test
   * - Y4
     - medium
     - Commands of more than 256 sectors and packets with nonzero reserved
       bits were never sent.
     - Commands of 272 and 1,024 sectors and configuration and command
       packets with their reserved bits set are sent. They found no fault in
       release 2.0.
     - testbench of commit 91a3529 (Braeburn-PI verification, "Long
       commands" and "Reserved bits")
   * - Y5
     - low
     - Cells of the README's targets table held paragraphs.
     - The cells hold figures, and the explanation of the latency figures
       moved to the record "Release history".
     - README of release 2.1
   * - Q1
     - high
     - A long new net routed by the flow goes up to M5 to M7, and the router
       on a routed database moves neighbouring nets and clock trunks, so the
       frozen layers, the rerouted-net goal and the trunk rule fail.
     - The changed nets alone are routed on M2 to M4 in a session read from
       the DEF, with every other net held as special wiring, and their wiring
       is spliced into the edited DEF. Spare buffers repeat the crossing to
       the unpacker, and only nets routed at M4 and below are tapped.
     - ECO stage of commit 6137750 (0 router violations, 495 um, none above
       M4); sign-off ``frozen`` of level ``braeburn_pi_escape_off``, V4 to M9
       unchanged and 25 nets rerouted
   * - Q2
     - medium
     - The escape gate is two spare cells on one of the tightest paths, and
       no cell may be resized to mend a miss.
     - The gating point is chosen from release 2.0's slack at SS: one AND
       term inside each escape's cone, with +124.9 and +150.5 ps, against
       +100.6 and +78.5 ps at the registers' inputs.
     - ``make escape-timing``; the ECO's setup at SS, +46.1 ps by the flow's
       timer on the first candidate's path (run record "Release 2.1")
   * - Q3
     - medium
     - A register at the accumulator takes the accumulator's reset a cycle
       late, and a gate on another side of the ``escapes`` registers than
       the RTL's fails equivalence.
     - The RTL patch comes first, with the register beside the namespace
       table under ``core_reset`` and the gate ahead of the ``escapes``
       registers, and the metal copies its function.
     - sign-off ``equiv`` of the ECO's netlist against the synthesized
       patched copy; the escape-off cases of the testbench on the patched
       copy, including a configuration packet at the head when a core reset
       starts
   * - Q4
     - low
     - Spare tie nets are marked don't-touch, and an old tie wire left on a
       cut pin shorts to the new net.
     - The ECO script clears the marks of the spares and tie nets that it
       uses and sets them again, and destroys and reroutes every cut tie net,
       which the rerouted-net goal counts.
     - ECO stage of commit 6137750 (6 tie nets rerouted); sign-off ``lvs``
       and ``drc`` of level ``braeburn_pi_escape_off``
