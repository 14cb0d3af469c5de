Braeburn-PI specification
=========================

Braeburn-PI verifies the end-to-end protection information of host writes in
the enterprise NVMe SSD controller. The DMA engine fetches a write's data and
PI with PCIe memory reads, and the completions return split and out of order.
Braeburn-PI takes a copy of that completion stream, computes each sector's
guard from its 32-byte granules in whatever order they arrive, checks guard,
reference tag and application tag, and gives the write buffer one verdict for
each sector slot before the buffer may commit the sector. The completion queue
logic gets one status for each command, in submission order.

The block is one flat level, ``braeburn_pi``, in ASAP7, closed at 1.35 GHz at
the SS corner (0.63 V, 100 C). Its ports, packets and the outcome of every
collision are given in the Braeburn-PI interface. ``LANES`` sets the number of
CRC lanes and is 1. One lane covers the port rate with a third to spare, and
the two-lane build costs 11,412 more cells without coming nearer the instance
target (run record "First synthesis and the choice of LANES"). The PI-last
verdict bound under "Latency" is derived for one lane only, so ``braeburn_pi``
stops elaboration with that reason for any other value.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - ingress
     - ``pi_ingress``
     - host, core
     - ``cpl_`` input register, completion FIFO of nine 64x64 register files,
       Gray pointers, host reset handshake, four prefetch stages, host reset
       tag ending
   * - tag map
     - ``pi_tag_map``
     - core
     - ``tag_`` port, tag map (four 256x34), per-tag in-flight, end-read and
       discard bits, head decision, slot arithmetic, beat register, context
       read for metadata beats, count of beats in the lanes
   * - CRC lanes
     - ``pi_crc_lanes``
     - core
     - ``LANES`` granule CRCs (16-bit and 64-bit), shift by x^(256 j) mod G,
       merge of the two granules of a beat
   * - accumulator
     - ``pi_accumulator``
     - core
     - lane hold register, PI unpacker with tag checks, walk buffer, bank
       scheduler, four banks of partial CRC, received guard and count/flag
       tables, guard compare, verdict registers, table sweep
   * - completion tracker
     - ``pi_tracker``
     - core
     - ``cmd_`` port, namespace table, command contexts (two 256x64),
       submission and error walks, per-command counters, status ring
       (256x32), ``sts_`` port

Memories, clock gates, synchronizers and the asynchronously cleared ready
registers stand behind wrappers (``pi_sram_256x64``, ``pi_sram_256x32``,
``pi_sram_256x34``, ``pi_regfile_64x64``, ``pi_clock_gate``, ``pi_sync``,
``pi_reset_sync``, ``pi_ready_reg``). ``pi_verdict_monitor`` holds the
assertion of the 16-cycle verdict bound and drives no output.

Data flow
---------

A beat enters the ``cpl_`` input register on ``host_clk`` and is written to
the completion FIFO. On the core side four prefetch stages (read, tagged,
mapped, head) read the sideband file ahead of the head, look the beat's tag up
in the tag map, and read the eight data files for the head. At the head the
beat is either dropped or taken into the beat register with its sector slot
and window. A data beat goes to the CRC lanes, whose update (the shifted CRC
of the beat's valid bytes, the byte count and the tag end) goes to the
accumulator's bank scheduler. A metadata beat has its command context read as
it enters the beat register and goes to the PI unpacker, which checks its tags
and offers up to two PIs a cycle. The bank scheduler issues up to two updates
a cycle to different banks. A bank reads its three tables in one cycle and
writes them in the next. When a write completes a sector, the initial-value
term is added, the guard is compared and the verdict leaves on ``vrd_``. The
tracker counts verdicts and tag ends for each command, and the status ring
returns completed commands in submission order.

Ingress and tag map
~~~~~~~~~~~~~~~~~~~

The read pointer moves only when the head is taken, so the prefetch stages
hold beats that still count as stored. The stages are emptied by a core reset
and whenever the host reset handshake opens or closes, because the pointers
jump to zero then. The FIFO holds 64 beats, counting the one in the ``cpl_``
input register.

The head decision is made as the entry enters the head stage. A beat is
directed when its tag is in flight and its end beat has not yet been read,
counting an end beat taken in the same cycle or recorded in the cycle before.
The tag's bits are looked up a stage earlier, from ``lookup_next_tag`` and its
predecoded halves, into a register that applies the allocation, tag ends and
end reads of each cycle. An entry that stays in its stage keeps the registered
state, so the 1024-entry select only ever reads an entry that moves up. Every
other beat is dropped, which takes one cycle and changes nothing but the
per-tag bits. Every directed beat is taken only into an empty beat register,
so it never waits there after its FIFO read, which starts the verdict bound.
With one lane the lane then takes the beat at once, because it took none in
the cycle before. A directed metadata beat is also held until ``pi_ready`` is
1 and few enough beats are in the lanes for the PIs it carries and those left
in the unpacker (see Latency). Its PI count is classed in a register in the
cycle after it reaches the head, so it is read a cycle after its arrival at
the earliest. This costs nothing behind another directed beat, which keeps the
beat register for that cycle anyway. A beat held at the head costs nothing
against the bound, so these rules only move the FIFO read.

.. list-table:: Per-tag bits
   :header-rows: 1

   * - Bit
     - Set by
     - Cleared by
   * - in flight
     - an allocation taken at the tag port
     - the tag end written by the accumulator, a core reset
   * - end read
     - the take of the tag's last or error beat at the head, applied a cycle
       after the take
     - a new allocation, a core reset
   * - discard
     - a core reset, for each tag in flight whose end has not been read
     - the take of its last or error beat, the host reset handshake

An allocation is written to the map when no lookup needs its bank. Until then
``tag_ready`` stays low and a lookup of that tag takes the entry from the
pending register.

The tag port works from two registered copies of the presented allocation.
The first also holds the tag and the command slot as predecoded halves. The
tag's in-flight and discard bits and the command's mark are looked up from it
into the second copy, from which ``tag_ready`` is decided. The command's
format is selected over the same two cycles, each group of sixteen commands
first, because it is needed only at the take. ``tag_ready`` is therefore low
for three cycles after each take, and an allocation is taken three cycles
after it is first presented at the earliest. The looked-up bits take the
allocation of the same cycle but not its tag ends, so an ended tag is seen
free a cycle late and can be taken again three cycles after its tag end
(S + 2 of the bank pipeline) at the earliest.

.. list-table:: Tag map word (tag t at address t / 4 of macro t mod 4)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - owner command slot
   * - 17:8
     - first sector slot, less the start position (mod 1024) for a metadata
       read
   * - 23:18
     - start (window in the sector, or PI position in the window)
   * - 24
     - metadata
   * - 25
     - guard 64, from the command's format
   * - 26
     - size 4K, from the command's format
   * - 33:27
     - zero

For a data beat the window is *w* = start + ``cpl_offset``, its slot is the
first sector slot plus *w* / *W* and its window in the sector is *w* mod *W*
(*W* = 8 or 64). The carry out of the window is added with the offset's whole
sectors. A data beat moves at most nine slots, so only the low four bits of its
slot take an adder and the upper bits take an increment made beside it. For a
metadata beat the beat register holds the slot of PI position 0 of the window
(stored slot + *P* x ``cpl_offset``, *P* = 8 or 4), in which only the bits
above the low two or three take an adder. It also holds the first PI position
wholly inside the valid bytes (``beat_pi_position``) and the number of such
PIs (``beat_pi_count``). The byte count is ``cpl_last_byte`` -
``cpl_first_byte`` + 1, or 0 for an error beat. An error beat keeps the data of
the beat before it.

A directed metadata beat with a PI in range raises ``ctx_read``, with its
command slot on ``ctx_command``, in the cycle of its FIFO read. The context
data returns two cycles later, when the beat is in the PI unpacker, and is in
the unpacker's register a cycle after that, which is the first cycle in which
the beat's PIs can issue.

A beat is in the lanes from its hand-over until its update is first offered,
nine cycles later with one lane and eight with two. The tag map keeps the
hand-overs of the last cycles and registers whether at most one, two or
three beats will be in the lanes in the next cycle. It also classes the PI
count of the head (at most two, four or six) into registers a cycle after the
entry reaches the head, so a metadata beat is never read in its first cycle
at the head. The unpacker gives ``pi_roomy`` beside ``pi_ready``, which is 1
when the beat it would hold has at most four PIs left.

During a host reset the ingress stops reading the FIFO and passes every tag
from 0 to 1023 through the prefetch stages instead, each as an error beat that
ends its tag. The head decision forwards only those for tags in flight whose
end has not been read, so each such tag is ended behind the updates already in
the pipeline. ``tag_ending_done`` rises once ``host_reset_active`` has been
high for three cycles and no tag is in flight. The three cycles cover an
allocation taken just before ``tag_ready`` fell.

CRC lanes
~~~~~~~~~

Each lane takes one 32-byte granule a cycle with its invalid bytes zeroed,
computes its raw CRC (zero initial value, no final XOR) and multiplies it by
x^(256 j) mod G, where *j* is the number of granules that follow it in its
sector. A 512-byte sector has 16 granules and a 4096-byte sector 128, so *j*
has up to seven bits. Each bit is one conditional constant stage, one stage a
cycle.

With one lane the low granule (bytes 0 to 31) enters at acceptance and the
high granule one cycle later from a hold register, so ``in_ready`` is 0 in the
cycle after each accepted beat. The low granule's *j* is odd and the high
granule's even, so stage 0 multiplies the low granule by x^256 and stages 1 to
6 take bits 1 to 6 of *j*, which the two granules share. The last stage adds
the high granule's result to the low one that it still holds, and the output
is valid with the high granule. With two lanes lane 0's x^256 is folded into
its granule matrix, six stages remain and a merge register adds the two lanes.

.. list-table:: Lane pipeline, cycles after acceptance
   :header-rows: 1

   * - Register
     - LANES = 1
     - LANES = 2
   * - masked granule
     - 1 (low), 2 (high)
     - 1
   * - raw CRC
     - 2, 3
     - 2
   * - shift stages
     - 3 to 9, 4 to 10
     - 3 to 8
   * - merge, output valid
     - 10, in the last shift stage
     - 9

The control bits and the sideband of a beat are captured at acceptance. The
wide data registers have no reset and are loaded through clock gates whose test
enable is ``scan_en``. ``out_valid`` and ``out_side`` are reset. The low ten
bits of the sideband (the sector slot) leave a second time on ``out_key``, a
copy for the bank scheduler's decisions. A cycle earlier the lanes announce
the same update on ``early_valid`` with its slot, byte count and error bit
(``early_key``, ``early_count``, ``early_error``), all registered, so that the
scheduler can grant it a cycle before its CRC is ready.

The wide registers are replicated to limit fan-out. Each data bit of a granule
enters about forty XOR trees, so the masked granule is held four times, one
copy for the 16-bit rows and one for each third of the 64-bit rows. Every
shift stage but the last keeps its result twice, the second copy feeding the
64-bit rows from 24 up, so no register bit drives more than about twenty
trees. ``in_ready`` has a register of its own, because it travels to the tag
map.

The XOR datapath of each lane stands in modules of its own. The granule matrix
(``pi_crc_granule_matrix``) holds the four copies of the masked granule and
the XOR trees of the raw CRC in both formats. The matrix of each shift stage
(``pi_crc_step_matrix``) holds the two copies of the value that the stage
reads, which are the raw CRC for stage 0 and the previous stage's result for
the others, and the XOR trees of its constant products. The byte masks, the
format selects, the shift control, the merge, the last stage's result register
and the sideband stay in the lane and stage modules. Synthesis builds the
matrices apart, with fixed times at their ports, and joins them into the flat
netlist. A change of the RTL outside them therefore leaves their gates as they
are, and the netlist of a later ECO can be proved equal to a new synthesis of
the changed RTL. A fix of the byte masking, the shift control or a format
select changes only logic that is synthesized flat.

The raw CRC is linear, so a granule split between two reads adds up from its
two zero-padded parts. The sector guard is then

  guard = (XOR over granules of raw(g) x^(256 j)) XOR K(format, size)

where K holds the initial value's contribution and the final XOR. K is zero
for the 16-bit guard. For the 64-bit guard the CRC runs bit-reflected, which
is wiring. The lanes work in the reflected domain and K is the reflected value
of (all ones x x^(8 n) mod G) XOR all ones, with n the sector's byte count.

Accumulator
~~~~~~~~~~~

Updates come from three sources:

- the lanes, whose update is offered first from ``early_valid`` (fresh) and,
  if it is not granted then, from the lanes' output and the lane hold
  register (aged);
- the PI unpacker, which holds two metadata beats with their contexts and
  offers the next one or two PIs of the older beat (``pi_ready`` is 1 when
  the unpacker will hold no beat, or one beat with at most six PIs left);
- the tracker's walk steps, a mark (awaiting, owner) or an error step, held
  in the walk buffer.

The unpacker takes the context that the tag map read for the beat and keeps
the fields that the tag checks need (table below). The PIs of a beat wait
until that context is in its register. A metadata beat with no PI in range and
no end or error takes no entry. The update of an error beat carries the end of
its tag and touches no bank, whether it comes from the lanes or from the
unpacker.

The unpacker checks both PI candidates, escape included (see Protection type),
in the cycle of the scheduler's decision and registers the results, so an
issued or merged PI takes its tag errors from a register. The PI fields are
selected by one-hot positions, with a copy of the select for each group of
fields. As a beat arrives, each PI's reference tag less its sector slot is
formed on ten bits and stored with the beat. The reference check compares that
value with the initial reference tag less the first sector slot, which the
unpacker's context holds. The upper bits of the PI's tag (22 bits with 8-byte
PI, 38 with 16-byte PI) must equal those of the initial tag, or those plus one
when the low ten bits of the PI's tag are below the initial tag's. The check
needs no adder after the field select, and it holds for commands of up to 1024
sectors.

The bank scheduler grants in this order: an aged lane update, the first PI,
the second PI, a fresh lane update, the walk step. A fresh lane update is
granted only in a cycle in which no PI issues. Two PIs issue together only
from one beat and only in a cycle without a lane update. A walk step issues
only in a cycle without a PI candidate. Each bank takes a read every other
cycle. An update for a bank that is in its write cycle is merged into that
write when it is a lane or PI update of the same slot as a lane or PI write,
and otherwise waits a cycle. Walk steps never merge. The merge compare is made
at the decision against the registered slots of the banks that read in that
cycle, and the merge is registered for each bank. Every candidate is
registered in every cycle, granted or not, so the grants load only select
bits, and the issue records are picked from those registers in the next cycle,
in which the banks read. A lane update granted fresh has no candidate register
yet, so its record is taken from the lanes' output in that next cycle. The
scheduler also adds the byte counts of a bank's write and of a lane update
merged into it, so the bank's count and completion compare start from a
register.

Walk steps wait in a buffer of three entries. ``walk_ready`` is a register. It
counts the steps that arrive but not those that issue, so the late grant does
not reach it. With a step arriving and a step issuing in every cycle the
buffer holds one or two and ``walk_ready`` stays high. The last step of a walk
carries ``walk_last``, and in the cycle after it issues the accumulator
returns ``walk_taken`` with ``walk_taken_error`` and ``walk_taken_command``.

The lane hold register keeps a lane update that was granted neither fresh nor
in the cycle its CRC left the lanes. Such an update is granted in the next
cycle (see Latency), and the next update is offered two cycles after the one
before it at the earliest, so one register is enough and nothing is stored
behind it.

.. list-table:: Bank pipeline, cycles after the scheduler's decision (S)
   :header-rows: 1

   * - Cycle
     - Step
   * - S
     - grant, merge compare, bank select, tag checks and escape of the PI
       candidates, candidate registers
   * - S + 1
     - issue records picked, tables read
   * - S + 2
     - XOR, count add, completion compare, zeroing mux, tables written, tag
       end to the tag map and tracker
   * - S + 3
     - initial-value term and guard compare
   * - S + 4
     - ``verdict_*`` and ``vrd_*`` registers

The path from the macro's read data to its own write data holds only the XOR,
the count add, the completion compare and the zeroing mux. There is no
forwarding mux, because a read in the cycle after a write sees the written
data. A merged update is written at S + 1 of its own decision, so its verdict
leaves a cycle sooner. The verdict uses the lane of the issue slot that made
the completing read.

Sector slot *s* lives in bank *s* mod 4 at address *s* / 4 of its partial CRC
(256x64), received guard (256x64) and count/flag (256x32) macros.

.. list-table:: Count/flag word
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - valid data bytes received
   * - 13
     - PI received
   * - 14
     - awaiting a verdict
   * - 22:15
     - owner command slot
   * - 23
     - application tag error
   * - 24
     - reference tag error
   * - 25
     - guard check enabled, copied from the context when the PI is written,
       0 for an escaped PI
   * - 31:26
     - zero

.. list-table:: Table writes
   :header-rows: 1

   * - Update
     - Partial CRC
     - Received guard
     - Count/flag word
   * - lane
     - XOR of the update
     - unchanged
     - bytes added
   * - PI
     - unchanged
     - guard from the PI, big-endian
     - PI received, tag error flags ORed, guard check enable
   * - mark
     - zero
     - unchanged
     - zero but awaiting and owner
   * - error step on a slot awaiting and owned by the command
     - zero
     - zero
     - zero
   * - error step on any other slot
     - unchanged
     - unchanged
     - unchanged
   * - completing lane or PI update
     - zero
     - zero
     - zero
   * - sweep after a core reset
     - zero
     - never swept
     - zero

A sector completes when it is awaiting, has its PI and holds exactly 512 or
4096 bytes. The guard compare takes the partial CRC XOR the initial-value term
against the PI's guard read big-endian (its low 16 bits for the 16-bit
guard). An error step's verdict carries the transfer error flag alone.

.. list-table:: Command context word (``ctx_data``, two 256x64 macros at the
   command slot)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - guard 64 (format)
   * - 1
     - size 4K (format)
   * - 2
     - reference tag check
   * - 3
     - application tag check
   * - 4
     - guard check
   * - 14:5
     - first sector slot
   * - 24:15
     - sector count minus one
   * - 72:25
     - initial reference tag (48 bits)
   * - 88:73
     - application tag
   * - 104:89
     - application tag mask
   * - 105
     - type 3 (format)
   * - 127:106
     - zero

.. list-table:: Context kept by the unpacker for each of its two beats
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - check enables
     - 3
     - reference tag, application tag and guard check
   * - reference base
     - 10
     - initial reference tag less the first sector slot, modulo 1024
   * - initial reference tag
     - 48
     - as in the context word
   * - initial reference tag, bits 47:10, plus one
     - 38
     - for a PI tag whose low ten bits are below the initial tag's
   * - application tag and mask
     - 32
     - as in the context word
   * - type 3
     - 1
     - as in the context word

Completion tracker
~~~~~~~~~~~~~~~~~~

Packets are held in four registers at the pins, bits 127:116 dropped. A
configuration packet writes the namespace table (sector size, guard format and
type 3 bit) when it reaches the head. A command packet writes its context with
the namespace's format of that moment, which keeps packet order. The context
port serves the tag map's read first, then the context write, then the error
walk's lookup. A write held back by the reads costs a packet register, and
``cmd_ready`` is low while all four are in use.

The status ring (256 entries, one for each command slot) holds {sector count -
1 [27:18], first sector slot [17:8], command slot [7:0]} for each command in
submission order. It also serves as the submission walk's queue, with a read
pointer for the walk and one for the status, each with a three-entry
read-ahead. The first walk step of a command is presented about five cycles
after its packet is taken.

.. list-table:: Per command slot
   :header-rows: 1

   * - State
     - Meaning
   * - active
     - submitted, status not yet left
   * - marked
     - set two cycles after the submission walk's last step issues, cleared
       with the release of the slot
   * - final seen
     - the allocation with ``tag_last`` was taken
   * - transfer error
     - a tag of the command ended in error
   * - walked
     - the error walk's last step has issued
   * - sectors
     - sectors without a verdict, as a high part and a low part
   * - tags
     - tags in flight, as a high part and a low part
   * - flags
     - OR of the verdict flags
   * - format
     - {size 4K, guard 64} for the tag map

Allocations, tag ends, verdicts and walk reports reach the command slots as
predecoded halves of their command slot. Allocations, tag ends and verdicts
pass two registers, one in the counters and one in each slot, and their shared
fields (the last flag, the error bits and the flags) are delayed to match. A
submission passes one register more than a release, so a release of a slot
always reaches it before a new submission of that slot. Each count is kept as
16 times a high part plus a four-bit low part. An event changes only the low
part, its carry or borrow reaches the high part a cycle later, and the zero
tests take a pending carry or borrow into account.

A command completes when it is active and marked, its sectors and tags are
zero, and, after a transfer error, its error walk is done. An error walk is due
once the final allocation has been seen and no tag is in flight. Completion
and the due bit are registered in each slot. The due commands are picked in
two registered steps, the lowest member of each group of sixteen and then the
lowest group, so one command is walked at a time, the lowest command slot
first. The walk reads the command's first sector slot and count through the
context port and visits every slot of the command. It stays outstanding from
its last step until ``walk_taken`` reports that step, and no command is picked
for two cycles after that, so no command is walked twice. Submission and error
walks take turns step by step. A host reset ends tags as transfer errors, so a
command whose final allocation had not been taken completes only once it is.

The status head looks up the completion of the first three ring entries two
cycles ahead, so up to three heads can be taken in consecutive cycles. An
entry that reaches the read-ahead after those three waits two cycles for its
own lookup, so a backlog of complete commands leaves in runs of three
statuses with at least two idle cycles between runs. A take releases the
slot through a register. The status, {flags[3] or transfer error, flags[2:0]},
is then gathered from the released slot in three registered steps and crosses
to the ``sts_`` pins in a stage of its own. It leaves six cycles after its head
is taken, which is 12 cycles after the later of the command's last verdict
and its last tag end at the earliest.

Protection type
~~~~~~~~~~~~~~~

The escape values (Braeburn-PI interface, "Escape values") need one bit of
state for each namespace. Types 1 and 2 escape on the same value and a type
field of 0 is taken as type 1, so each entry of the namespace table holds a
type 3 bit beside its sector size and guard format. The bit is set when bits
8:7 of the configuration packet are both 1, and it resets to 0 (type 1) with
the rest of the table.

A command takes the bit with the rest of its format when its context is
written, and carries it in bit 105 of the context word (write data bit 41 of
the high context memory). No register is kept for each command slot. The tag
map and the per-command format serve only the data path and do not hold the
bit. The tracker's context read register holds bit 105, and the unpacker
keeps the bit with the other context fields of each of its two beats.

The escape of each PI candidate is formed beside its tag compares in cycle S,
from the same selected fields, by the rule of the Braeburn-PI interface,
"Escape values". With the 16-bit guard only bits 31:0 of the reference tag are
tested, because the unpacker fills bits 47:32 with zeros for 8-byte PI. The
escape of each candidate is registered beside its three check results, and
the write record of the next cycle clears the reference tag error, the
application tag error and the guard check enable of an escaped candidate.
Its table write then stores no tag error and a guard check enable of 0, so
the guard compare at completion sets no flag either.

The check result registers stand near the banks that write them, far from the
compares. The escape adds about six levels after the field select, so it ends
in registers of its own beside the compares, and only one gate stands between
each check register and its loads. The escape takes no register stage in any
path, so the verdict bound and the rates of the block hold for escaped and
checked sectors alike.

.. list-table:: Registers of the protection type
   :header-rows: 1

   * - Place
     - Registers
   * - namespace table, type 3 bit of each namespace
     - 16
   * - tracker, context read register, bit 105
     - 1
   * - unpacker, type 3 bit of each beat's context
     - 2
   * - unpacker, escape of each PI candidate
     - 2
   * - total
     - 21

Each of them is a scan flop on ``core_clk`` and joins the chain of the
nearest register.

Escape off
~~~~~~~~~~

Release 2.1 adds escape off (Braeburn-PI interface, "Escape off") as an ECO
on the routed database of release 2.0. One register, ``escape_off``, stands
beside the namespace table in the command port and is written under the same
condition as the table: in the cycle in which a configuration packet is at
the head of the packet registers, it takes bit 9 of that packet, and
``core_reset`` clears it in the same clause that clears the table. The
accumulator's own reset, a cycle later, plays no part.

The gate stands ahead of the ``escapes`` registers of the PI unpacker, which
keep their names: each register stores its candidate's escape only while
``escape_off`` is 0. A configuration packet taken at the head in cycle *C*
therefore sets ``escape_off`` from cycle *C* + 1, and every PI candidate whose
checks the unpacker registers at the end of cycle *C* + 1 or later is judged
with the new value. A candidate registered in cycle *C* or before keeps the
old one. The register is static while commands run, because the host changes
the bit only while no command is active, so its path to the unpacker is
timed like any other but never decides a verdict in mid-command.

In the layout the register is a spare scan flop of the tracker, and the gate
of each candidate is a spare NAND2 and inverter on one term of the
candidate's escape, a net that feeds nothing else (run record "Release
2.1"). The escape's function at the register is the same as the RTL's, so
the netlist is proved equal to the patched RTL register by register.

Internal interfaces
-------------------

Every unit takes ``core_clk`` and a synchronous active-high core reset. The
ingress, the tag map and the tracker take ``core_reset`` from
``pi_reset_sync``. The lanes, the accumulator, the verdict monitor and the
tracker's per-command counters take it from registers of their own, a cycle
later. The ingress also takes ``host_clk`` and ``host_reset``.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Use
   * - ``head_*``, ``head_take``
     - ingress, tag map
     - FIFO head and its take. The read pointer moves with the take
   * - ``lookup_valid``, ``lookup_tag``
     - ingress, tag map
     - tag of the entry that reaches the head next, for the map read
   * - ``lookup_next_tag``, ``lookup_next_halves``
     - ingress, tag map
     - tag of the entry in the tagged stage, binary and as predecoded halves
       of 32 (the low half four times), for the tag state lookup
   * - ``host_reset_active``, ``tag_ending_done``
     - ingress, tag map
     - host reset under way, every tag to be ended has ended
   * - ``beat_*``, ``lanes_valid``, ``pi_valid``
     - tag map, lanes and accumulator
     - beat register, with ``beat_count`` (7 bits), ``beat_slot``,
       ``beat_window``, and ``beat_pi_position`` (3 bits) and
       ``beat_pi_count`` (4 bits) for a metadata beat
   * - ``lanes_ready``, ``pi_ready``, ``pi_roomy``
     - lanes and accumulator, tag map
     - flow control of the beat register
   * - ``lane_early_valid``, ``lane_early_key``, ``lane_early_count``,
       ``lane_early_error``
     - lanes, accumulator
     - the next lane update, a cycle before ``lane_valid``
   * - ``lane_valid``, ``lane_crc``, ``lane_side``, ``lane_key``
     - lanes, accumulator
     - lane update, with no stall. ``lane_key`` is the lanes' ``out_key``
   * - ``ctx_read``, ``ctx_command``
     - tag map, tracker
     - context read at the FIFO read of a metadata beat with a PI in range,
       always granted
   * - ``ctx_data``
     - tracker, accumulator
     - context word, registered, two cycles after ``ctx_read``
   * - ``walk_valid``, ``walk_error``, ``walk_slot``, ``walk_command``,
       ``walk_last``
     - tracker, accumulator
     - walk step, pushed into the walk buffer while ``walk_ready`` is 1
   * - ``walk_ready``
     - accumulator, tracker
     - room in the walk buffer, registered
   * - ``walk_taken``, ``walk_taken_error``, ``walk_taken_command``
     - accumulator, tracker
     - a step with ``walk_last`` issued in the cycle before
   * - ``end_valid[1:0]``, ``end_tag``, ``end_command``, ``end_error``
     - accumulator, tag map and tracker
     - up to two tag ends a cycle, two cycles after the update issues
       (S + 2), whether it was merged, written or touched no bank
   * - ``verdict_*``
     - accumulator, tracker
     - copy of ``vrd_*``, equal in value and cycle
   * - ``sweep_done``
     - accumulator, tag map and tracker
     - the 256-cycle sweep after a core reset has finished
   * - ``alloc_*``, ``command_marked``, ``command_format``
     - tag map, tracker
     - taken allocations, marks and formats of the command slots

Latency
-------

The limit is 16 core cycles from the FIFO read of a sector's last beat (the
cycle F in which the head is taken) to its verdict on ``vrd_``, for every
arrival order the interface allows. The bound rests on three rules: a beat is
read from the FIFO only when it can move on at once, an update that has
waited goes before one that has not, and a metadata beat is read only when
the lanes and the unpacker leave room for its PIs. A beat still in the FIFO
costs nothing against the limit.

.. list-table:: Cycles from the FIFO read, without waits
   :header-rows: 1

   * - Step
     - Data last, ``LANES`` = 1
     - PI last
   * - head into the beat register
     - 1
     - 1
   * - CRC lanes, acceptance to the fresh offer
     - 9
     -
   * - unpacker entry, context in its register
     -
     - 2
   * - bank pipeline, decision to verdict
     - 4
     - 4
   * - verdict
     - 14
     - 7

A merge takes a cycle off. With ``LANES`` = 2 the lanes take one cycle less.

Data last
~~~~~~~~~

A data beat is read only into an empty beat register, and the lane then takes
it in the next cycle (F + 1). Its update is offered fresh at E = F + 10 and
waits at most two cycles:

#. At E it is granted unless a PI issues or its bank reads in that cycle.
#. From E + 1 it is aged and goes before every PI. It waits at E + 1 only for
   a bank whose read was granted at E.
#. A bank that reads at E + 1 takes no new read in that cycle, only a merge,
   so at E + 2 the bank is free and the update is granted.

The next lane update is offered at E + 2 at the earliest. If the update before
it is still granted at E + 2, the next one enters at E + 3 from the lanes'
output into an empty hold register and is aged from then, so the same steps
apply from its own offer. The data-last verdict therefore leaves at F + 16 at
the latest, or F + 15 when the update merges.

PI last
~~~~~~~

When a metadata beat B with n PIs is read at F, these hold:

- the beat register was empty;
- the unpacker held at most one older beat A, with R of at most six PIs
  left, and A's PIs could issue from F + 1 at the latest, because A was read
  at F - 2 or earlier;
- q beats were in the lanes, and their updates are offered from F to F + 8.
  One more lane update, offered before F, can still wait, and it is granted
  by F + 1;
- the next beat is read at F + 2 at the earliest, so no further lane update
  is offered before F + 12, and one offered then yields to B's PIs.

Without lane updates, A's PIs take ceil(R / 2) cycles from F + 1, and B's take
ceil(n / 2) cycles from F + 3 or from the cycle after A's last, whichever is
later. A beat without PIs takes one decision. These waits add to that:

- each lane update costs the PIs at most two cycles, the one in which it is
  granted aged (on the bank of the next PI, or in slot 0, which stops the
  second PI) and the next, in which its bank reads;
- B's first PI can wait one cycle for a bank that A's last pair, or a walk
  step, read in the cycle before. A walk step issues only while no PI is
  offered.
- A walk step granted at F, before A's context is in, can hold A's first PI
  at F + 1. The lane update offered before F costs that same cycle when it
  is still waiting at F, and the walk step takes its place when it is not,
  so this adds nothing.

A beat's PIs never wait for each other's banks, because a bank comes round
again only after four PIs, two cycles later. B's last PI is therefore decided
by F + max(3, 1 + ceil(R / 2)) + ceil(n / 2) + 2 q + 2. The last term is the
three cycles that the lane update offered before F and the bank wait of B's
first PI can cost, less one because B's first decision is counted among its
ceil(n / 2) cycles. The bound holds when
max(3, 1 + ceil(R / 2)) + ceil(n / 2) + 2 q is at most 10. The tag map reads a
metadata beat only when q is within this table:

.. list-table:: Beats in the lanes allowed at a metadata beat's FIFO read
   :header-rows: 1

   * - PIs left in the unpacker (R)
     - PIs in the beat (n)
     - Beats in the lanes (q), at most
   * - 0 to 4
     - 0 to 2
     - 3
   * - 0 to 4
     - 3 to 6
     - 2
   * - 0 to 4
     - 7 or 8
     - 1
   * - 5 or 6
     - 0 to 4
     - 2
   * - 5 or 6
     - 5 to 8
     - 1

Every row reaches at most 10, so B's verdict leaves at F + 16 at the latest.
A beat of 16-byte PI carries at most four PIs. The derivation holds for
``LANES`` = 1, the build. With two lanes a data beat read at F + 2 is offered
at F + 11, which the table does not allow for, so the two-lane build has no
derived PI-last bound.

.. list-table:: Worst case by kind of last beat, ``LANES`` = 1
   :header-rows: 1

   * - Last beat
     - Without waits
     - Waits
     - Worst verdict
     - Reached (see Reachable worst case)
   * - data
     - 14
     - 2 (lane update)
     - 16
     - 16
   * - PI
     - 7
     - 9 (older beat, lane updates, banks)
     - 16
     - 14

``pi_verdict_monitor`` asserts the limit for every verdict without a transfer
error. The assertion held in the twelve testbench runs, in ``+test=random``
with seeds 3 to 120 and 577, and in 20 seeds of a stress run that sends
interleaved 4 KiB streams into one bank with PIs for the same bank, all in
Verilator on commit 3ff60d3. On commit 8ce8b51, whose RTL differs from it in
one comment, it also held in random seeds 1 to 60, in 60 runs that place
every sector in bank 0 and interleave the beats of several commands, and in
the one-sector and 4 KiB streams of Throughput and FIFO depth. The stress
runs, the 4 KiB streams and the copy of the monitor that reports the worst
latency by kind of last beat live in copies of the testbench that are not
kept.

.. list-table:: Worst verdict latency seen, core cycles, commits 3ff60d3 and
   8ce8b51
   :header-rows: 1

   * - Runs
     - After a data beat
     - After a PI
   * - twelve runs
     - 16
     - 11
   * - random, seeds 3 to 40 and 577
     - 16
     - 12
   * - stress, six seeds
     - 14
     - 11
   * - random, seeds 41 to 120, and stress, seeds 7 to 20
     - 16
     - 13
   * - 8ce8b51, random, seeds 1 to 60
     - 16
     - 12
   * - 8ce8b51, bank 0, seeds 1 to 30, one sector and one to eight sectors
     - 16
     - 13
   * - 8ce8b51, one-sector and 4 KiB streams
     - 14
     - 11
   * - 8ce8b51, directed lane and PI contention
     - none
     - 14

The random and bank-0 runs do not come near the derived PI-last worst case.
A copy of the RTL of 8ce8b51 without the limit on beats in the lanes saw at
most 13 cycles after a PI in the bank-0 runs with up to eight sectors (seeds 1
to 30) and in random seeds 1 to 20, and no run failed. A directed run in the
copy of the testbench aims five single-beat data reads at the banks of the
PIs that will be pending, then reads a beat of 1, 2, 4, 5 or 6 PIs and a beat
of 1, 2, 3, 4, 6, 7 or 8 PIs (35 runs), behind a burst of 64 full metadata
beats that keeps the FIFO ahead. Without the limit the monitor fails 12 of them, each with a verdict 17
cycles after the read of its PI. With the limit all 35 pass, and the worst is
14.

Reachable worst case
~~~~~~~~~~~~~~~~~~~~

The bank pipeline model (Braeburn-PI protocol models) checks the limit for
each kind of last beat, and ``make model-bound`` checks it with the limit of
one kind lowered (``MODEL_DATA_BOUND``, ``MODEL_PI_BOUND``). A sector is timed
from the later of its last data read and its PI read. A PI read one cycle
after the last data read cannot happen, because the beat register keeps two
directed reads two cycles apart, so such a sector counts as data last.

.. list-table:: Bound checks of the bank pipeline model, four threads
   :header-rows: 1

   * - Limit checked
     - Result
     - States
     - Time
   * - 16 for both kinds (``make model``)
     - holds
     - 3,041,050
     - 81 s
   * - data last, 15
     - fails
     - 704,615
     - 9 s
   * - PI last, 14
     - holds
     - 3,041,050
     - 76 s
   * - PI last, 13
     - fails
     - 5,863
     - under 1 s

A run that fails stops at its first error, after a number of states that
differs from run to run on four threads.

Data last reaches the derived 16. In the trace the last window of a sector is
offered fresh (E) in the cycle in which both PIs of a beat issue, one of them
to the sector's bank. The update yields at E, waits at E + 1 for the bank
that the PI read and is granted at E + 2.

PI last reaches 14, two cycles under the derivation. In the trace the PI
beat is read two cycles after the sector's last data beat, the earliest that
the beat register allows, and the late update is the data's, delayed as
above. The verdict leaves 16 cycles after the data read and so 14 after the
PI read. No PI-last sector leaves later, whichever of its updates is the
late one. The model's metadata beats carry one or two PIs, and for such beats
the derivation still gives 16 (R and n of at most 2 with q = 3, so 3 + 1 + 6
= 10). It adds every wait at its worst, two cycles for each lane update in
the lanes and one for a bank, and in the model these waits never add up to
more than the 14 above. Beats of three to eight PIs, and an older beat with
up to six PIs left, are outside the model, so for them the derived 16 remains
the bound.

Both traces are cases of the latency run (Braeburn-PI verification, Latency
run). ``data_worst`` gives 16 cycles after a data read that the bench judges.
``pi_worst`` gives 14 after the PI read, which the RTL assertion checks but
the bench cannot judge, because the data read two cycles before it leaves the
bench unsure of the PI's read cycle.
In a copy of the RTL whose monitor reports every verdict, the twelve runs
reach 16 cycles after a data beat (``tag_checks``, ``transfer_error``,
``configuration``, ``random`` and ``latency``) and 14 after a PI (``latency``,
``pi_worst``). The random runs tried (seeds 3 to 82, and seeds 1 to 60 of the
bank 0 pass) reach 12 after a PI at most, and the bank 0 pass of the random
run, seed 20, reaches 16 and 12.

Throughput and FIFO depth
-------------------------

The port delivers a 64-byte beat every 2.0 ns, which is 32 GB/s or 0.370 beats
a core cycle. One lane takes a data beat every two core cycles, 0.5 beats a
cycle or 43.2 GB/s, which is also the rate of a beat register that is loaded
only when empty. A metadata beat holds the beat register for two cycles, and
the unpacker issues its eight 8-byte PIs in four cycles. The next full
metadata beat is read once the older one is down to six PIs, which keeps
back-to-back full beats at one every four cycles. The workload run
(``+test=workload``) with ``LANES`` = 1 prints ``FIGURE ingress_gbps 32.00`` on
commit 3ff60d3, with ``cpl_ready`` high in all 12,337 cycles of its line-rate
window and a metadata burst of 112 beats. Commit fc33930, which read a
metadata beat only into empty lanes, lost 57 cycles in a stream of 120
one-sector 512-byte writes with separate PI.

.. list-table:: Streams of separate data and PI reads at line rate, copy of
   the testbench that is not kept, commit 8ce8b51 against 591f3f1
   :header-rows: 1

   * - Stream
     - Beats
     - Host cycles, 591f3f1
     - Host cycles, 8ce8b51
   * - 200 one-sector 512-byte writes, 16-bit guard, PI last
     - 1,800
     - 1,936 (29.75 GB/s)
     - 1,800 (32.00 GB/s)
   * - the same, PI first
     - 1,800
     - 1,936 (29.75 GB/s)
     - 1,800 (32.00 GB/s)
   * - 40 one-sector 4 KiB writes, 16-bit guard, PI last
     - 2,600
     - 2,600
     - 2,600
   * - 40 one-sector 4 KiB writes, 64-bit guard, PI first
     - 2,600
     - 2,600
     - 2,600

A metadata beat that follows data beats waits at the head until at most Q
beats are in the lanes (Latency, table of beats in the lanes), which is
9 - 2 Q cycles longer than the empty beat register alone would take. A run
of k data beats and one metadata beat then takes 2 k + 11 - 2 Q cycles and
keeps up with the port (0.370 beats a cycle) for k of at least 4 with Q = 3,
7 with Q = 2 and 9 with Q = 1. A one-sector 512-byte write with separate PI
brings 8 data beats to a metadata beat with one PI (Q = 3, 9 beats in 21
cycles), and a full metadata beat of eight PIs covers at least 64 data
beats. Shorter runs are absorbed by the FIFO, which loses the entries again
at 0.5 - 0.370 = 0.13 beats a cycle while data beats follow.

The block therefore takes one-sector 512-byte writes with separate PI at
9 / 21 = 0.43 beats a core cycle (37.0 GB/s), above the port's rate, and a
stream of them must go at line rate, 32.00 GB/s, whether the PI comes before
or after the data. The ``pi_order`` run ends with such a stream of 120 writes,
60 with PI last and then 60 with PI first, prints ``FIGURE one_sector_gbps``
over it and fails below 32.00.

The 1024 sector slots bound the metadata in flight to 1024 PIs, 128 full beats
of 8-byte PI. Back to back at line rate these leave the FIFO one every four
core cycles (2.963 ns) while one arrives every 2.0 ns, so the FIFO gains
1 - 2.0 / 2.963 = 0.325 entries a beat and peaks at 128 x 0.325 = 42 of its 64
entries, 45 with the change from data into the burst (7 cycles, Q = 1). Up to
four prefetched beats and the two synchronizer stages of the read pointer
still count as stored, which leaves about 13 entries of margin. Beats of
16-byte PI carry four PIs and leave two and three cycles apart in turn
(1.85 ns on average), faster than they arrive.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Drives
   * - ``core_clk``
     - 740.7 ps
     - south edge, middle
     - everything but the FIFO write side
   * - ``host_clk``
     - 2.000 ns
     - north edge, middle of the FIFO row
     - ``cpl_`` input register, FIFO write side, handshake request,
       ``cpl_ready``

The clocks are asynchronous. Only these signals cross:

- the FIFO's Gray-coded write pointer into the core and read pointer into the
  host side, each through a two-stage ``pi_sync``;
- the handshake request and acknowledge, through ``pi_sync``;
- the FIFO words, held in the register files and read only after the write
  pointer that covers them has crossed.

``core_rst_n`` and ``host_rst_n`` each pass a ``pi_reset_sync``, whose two
non-scan registers are cleared asynchronously, so the reset is asserted at once
and released on the second edge. The result is used as a synchronous reset in
its own domain. ``cpl_ready`` is a ``pi_ready_reg`` cleared asynchronously by
``host_rst_n``, and ``cmd_ready`` and ``tag_ready`` by ``core_rst_n``. The data
registers of the lanes and the accumulator have no reset. Their valid bits
have one.

The lanes, the accumulator and the tracker's per-command counters take the core
reset from registers of their own, so that their reset trees start beside
them. They enter and leave the reset a cycle after the synchronizer. The units
with a ready output keep the synchronizer's reset, so each ready is low from
the first edge. Note that ``vrd_valid`` can therefore still be 1 until the
second core edge after ``core_rst_n`` falls. On the way out of the reset no
event reaches the counters in the cycle by which they lag, because no packet
or allocation is taken before the sweep is done. The sweep starts after every
unit has left the reset, and ``cmd_ready`` rises on the 260th core edge after
``core_rst_n`` rises.

Host reset handshake:

#. The host side's synchronized reset sets the request and holds
   ``cpl_ready`` low. The write pointer keeps its value.
#. The core sees the request, holds its read pointer and its copy of the
   write pointer at zero, raises ``host_reset_active`` and runs the tag
   ending. When ``tag_ending_done`` is 1 it raises the acknowledge.
#. The host side, out of reset and seeing the acknowledge, clears its write
   pointer, waits two host cycles and drops the request.
#. The core sees the request low, drops the acknowledge and
   ``host_reset_active`` and reads the FIFO again.
#. The host side sees the acknowledge low and raises ``cpl_ready``.

The host side leaves its reset on the second host edge after ``host_rst_n``
rises. Seeing the acknowledge, it enters the settling states on the third and
fourth edges and drops the request on the fifth. The core needs at least two
core cycles to see the request low and drop the acknowledge, and the host's
synchronizer then takes two edges, so ``cpl_ready`` is set on the eighth host
edge after ``host_rst_n`` rises at the earliest. A core reset that clears the
acknowledge during the settling states lets the host side take the low
acknowledge in its release state as the close, so ``cpl_ready`` can then be
set on the sixth edge. Without a core reset, ``cpl_ready`` is never set while
the acknowledge is high. When the core leaves such a reset while it still sees
the request, it raises the acknowledge again two core cycles later and drops
it once it sees the request low, so the acknowledge can be high for a few core
cycles after ``cpl_ready`` is set. This is harmless, because the core holds
its read pointer and its copy of the write pointer at zero while it sees the
request, the core reset has freed every tag and ``tag_ready`` stays low
through the sweep.

An acknowledge that is still high can be trusted only while the request never
fell. A host reset that arrives after the request has dropped therefore waits
for the acknowledge to fall and then for a new one. A core reset clears the
acknowledge, and a handshake caught by it is acknowledged again after the core
reset. At power-on both resets are asserted together. The core reset clears
the in-flight and end-read bits and the open handshake clears the discard bits.

Modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both
clocks run at 5.0 ns. The flow swaps every ``DFFHQN`` for the ``SDFH`` of the
same drive and stitches eight chains, six on ``core_clk`` and two on
``host_clk``. The reset synchronizers and ready registers stay off the chains.

Floorplan
---------

The outline is a 1.6:1 rectangle sized for 56 % utilization at the
floorplan. Completions enter on the north edge into a row of the nine register
files under their own pins, sideband file first. The tag map stands in facing
pairs at the north-west corner, the command contexts below it on the west edge
next to the ``cmd_`` and ``tag_`` pins, the four bank columns on the east side
with the ``vrd_`` and ``sts_`` pins beside them, and the status ring on the
south edge. The lanes and the rest of the logic fill the space between.
Signals route on M2 to M7, and M8 and M9 carry the power grid. The outline's
dimensions, macro placement, channels, pins, grid, manufacturability rules and
scan chains are given in the Braeburn-PI floorplan.

Placement run 13 of the run record "Placement timing at the slow corner" put
the final netlist (see Size) into the outline of 294.57 x 184.14 um that had
been sized from an earlier two-lane netlist of 105,966 instances, and reached
61 % utilization there.

Timing budgets
--------------

Budgets are at SS with 5 % OCV on cells and wires and 10 % on the memories,
whose Liberty is a typical view. The derate acts on delays and not on setup
checks. The register is the ``SDFH`` scan flop, about 90 ps from clock to
output and 25 ps of setup at SS with a 40 ps clock slew.

.. list-table:: Register to register, ``core_clk``
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 740.7
   * - setup uncertainty
     - -22.0
   * - clock to output, 90 ps late-derated by 5 %
     - -94.5
   * - setup
     - -25.0
   * - logic and wire, derated
     - 599.2
   * - logic and wire at library delay (/ 1.05)
     - 570.7

.. list-table:: Bank macro read data to its own write data
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 740.7
   * - setup uncertainty
     - -22.0
   * - macro clock to output, 218 ps late-derated by 10 %
     - -239.8
   * - macro setup
     - -50.0
   * - logic and wire, derated
     - 428.9
   * - logic and wire at library delay (/ 1.05)
     - 408.5

Launch and capture are the same macro pin, so the path has no skew.

Port budgets are measured from the mean clock arrival at the registers, so the
clock tree's insertion delay is not charged to them. Inputs and outputs are
registered at the pins.

.. list-table:: Ports, ``func``
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Inside (ps)
   * - ``cpl_`` inputs to the input register, ``host_clk``
     - 900
     - 2000 - 900 - 60 = 1040
   * - ``cpl_ready`` to its pin
     - 900
     - 1040
   * - ``cmd_`` and ``tag_`` inputs to the first register
     - 300
     - 740.7 - 300 - 22 = 418.7
   * - ``cmd_ready`` and ``tag_ready`` to their pins
     - 300
     - 418.7
   * - ``vrd_`` and ``sts_`` to their pins, 10 fF
     - 370
     - 740.7 - 370 - 22 = 348.7
   * - ``scan_`` ports on ``core_clk``
     - 296.3 (40 %)
     - 422.4
   * - ``scan_`` ports on ``host_clk``
     - 800 (40 %)
     - 1140

In ``shift`` every port has 2000 ps (40 % of 5.0 ns) outside. Inputs are
driven by ``BUFx2_ASAP7_75t_L``, and outputs carry 4 fF but for the 10 fF of
``vrd_`` and ``sts_``. The Gray pointers and the handshake levels are bounded
by ``set_max_delay`` of one core period (740.7 ps) into the first synchronizer
stage, and so are the two reset pins into the synchronizers and ready
registers.

Size
----

Braeburn-PI is planned at about 80,000 instances and 28 memories. Sign-off
lets the synthesized netlist hold at most 1.5 times the planned size, 120,000
cells with buffers and tie cells set aside. Release 2.0 synthesizes to 105,536
cells (104,941 as sign-off counts them) and its layout holds 123,269 placed
cells, 1,904 spares among them. The patched copy of release 2.1 synthesizes to
105,504 cells (104,942). The synthesized netlist is therefore 32 % and the
placed netlist 54 % above the planned size. The excess is the per-command
counters of the completion tracker. In the breakdown of release 1.0's RTL
below they take 46,093 of 113,215 cells, and the rest of the design takes
67,122.

The frozen RTL (commit d9d851c) synthesizes with ``LANES`` = 1 to 113,215
cells and the 28 memories. Of the cells, 25,236 are registers and 10 are clock
gates, and together they take 16,523.1 um2 by their Liberty views, against
12,125.5 um2 for the memories. The table divides that synthesized netlist by
unit, as ``scripts/size_by_unit.py`` counts it. Registers, clock gates and
memories keep their hierarchical names through synthesis, but most logic cells
get generated names, so each logic cell is counted with the nearest register,
memory or output port that it feeds. Logic that serves two units is counted
once, with one of them.

.. list-table:: Synthesized cells by unit, commit d9d851c
   :header-rows: 1

   * - Unit
     - Part
     - Cells
     - Share
     - Registers
     - Cell area (um2)
   * - completion tracker
     - all
     - 51,080
     - 45.1 %
     - 12,758
     - 7,512.9
   * -
     - per-command counters
     - 46,093
     - 40.7 %
     - 11,616
     - 6,815.8
   * -
     - command port, ring, walks, context and status
     - 4,987
     - 4.4 %
     - 1,142
     - 697.1
   * - accumulator
     - all
     - 23,308
     - 20.6 %
     - 4,762
     - 3,290.2
   * -
     - PI unpacker
     - 9,067
     - 8.0 %
     - 1,716
     - 1,222.0
   * -
     - lane queue
     - 6,124
     - 5.4 %
     - 1,697
     - 901.5
   * -
     - four banks
     - 3,906
     - 3.5 %
     - 368
     - 498.1
   * -
     - bank scheduler, verdict and the rest
     - 4,211
     - 3.7 %
     - 981
     - 668.6
   * - tag map
     - all
     - 20,690
     - 18.3 %
     - 4,043
     - 2,779.2
   * -
     - per-tag bits
     - 17,652
     - 15.6 %
     - 3,074
     - 2,261.8
   * -
     - tag port, head decision and the rest
     - 3,038
     - 2.7 %
     - 969
     - 517.4
   * - CRC lanes
     -
     - 15,701
     - 13.9 %
     - 2,703
     - 2,551.1
   * - ingress
     -
     - 2,351
     - 2.1 %
     - 964
     - 381.7
   * - reset synchronizers and output ports
     -
     - 85
     - 0.1 %
     - 6
     - 7.9
   * - total
     -
     - 113,215
     - 100 %
     - 25,236
     - 16,523.1

The per-command counters are the largest share. Each of the 256 command slots
keeps the state listed under Completion tracker, its sector and tag counts as
high and low parts with their pending carry and borrow, the registered events
that reach it, and its registered completion and due bits. That comes to about
45 registers and 135 logic cells a slot. The counts are held in registers
because several slots can change in one cycle and every slot is tested for
completion in every cycle. The per-tag bits of the tag map are three registers
for each of the 1,024 tags, with the select and update logic of every entry.
The PI unpacker selects the PI fields by one-hot positions with a copy of the
select for each group of fields, and checks two PI candidates in every cycle.
The lane queue holds a head register and 15 entries of lane updates. The CRC
lanes hold the masked granule four times and most shift results twice, because
each data bit of a granule enters about forty XOR trees.

The layout adds the clock tree, repair buffers, the scan enable tree, port
buffers and tie cells. The table counts the placed cells of the layout of
commit 02bfac8, which the second whole sign-off run checked, by origin as the
same script reads it from the names that the flow gives (option ``--layout``).
Fillers, decaps, taps and memories are left out. The flow removed or replaced
1,619 of the synthesized cells.

.. list-table:: Placed cells by origin, commit 02bfac8
   :header-rows: 1

   * - Origin
     - Cells
   * - synthesis
     - 111,596
   * - timing repair
     - 18,399
   * - hold repair
     - 5,046
   * - slew and load repair
     - 3,983
   * - scan enable tree
     - 2,341
   * - port buffers
     - 770
   * - clock tree
     - 753
   * - tie cells
     - 653
   * - total
     - 143,541

The scheduling that bounds the verdict latency under bank contention replaced
the lane queue's 15 entries with one hold register and removed the lane
credits. The RTL of the closure synthesizes to 107,967 cells (107,939 without
the two tie cells and the buffers that synthesis leaves, as the script counts)
and 23,685 registers, and its layout holds 124,453 placed cells, because the
designed clock trees and the scan chains ordered along the clock leaves need
fewer hold buffers (run record "Cell growth in the layout flow").

.. list-table:: Synthesized cells by unit, closure RTL
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Registers
     - Cell area (um2)
   * - completion tracker
     - 51,625
     - 47.8 %
     - 12,758
     - 7,498.9
   * - tag map
     - 21,020
     - 19.5 %
     - 4,052
     - 2,822.7
   * - accumulator
     - 17,573
     - 16.3 %
     - 3,183
     - 2,447.1
   * - CRC lanes
     - 15,318
     - 14.2 %
     - 2,722
     - 2,523.7
   * - ingress
     - 2,320
     - 2.1 %
     - 964
     - 380.7
   * - reset synchronizers, output ports and top level
     - 83
     - 0.1 %
     - 6
     - 7.9
   * - total
     - 107,939
     - 100 %
     - 23,685
     - 15,681.0

Choice of LANES
~~~~~~~~~~~~~~~

The choice of ``LANES`` rests on synthesis of the full design at the
functional constraints, SS libraries, LVT and SLVT cells with LVT registers,
and every register kept (run record "First synthesis and the choice of
LANES"). Those figures predate the timing work after placement, which added
event registers, split counts, pipeline stages and register copies and took
the one-lane build from 101,958 to 113,243 instances.

.. list-table:: First synthesis
   :header-rows: 1

   * - Figure
     - LANES = 1
     - LANES = 2
   * - Cells, macros included
     - 101,958
     - 113,370
   * - Registers
     - 22,406
     - 23,374
   * - Area, macros included (um2)
     - 26,998.5
     - 28,730.6
   * - Area of cells without the 28 macros (um2)
     - 14,873.0
     - 16,605.1
   * - SLVT share of cells
     - 4.8 %
     - 5.7 %


RTL freeze
----------

The RTL of release 1.0 was frozen at commit d9d851c ("Shorten the long paths
found at placement"). Its synthesized netlist has 113,243 instances with ``LANES`` = 1
and 18,362 um2 of cells once the scan flops are swapped in. With the 12,385
um2 of the macros and 56 % starting utilization, the outline is a core of
297.702 x 184.410 um in a die of 302.022 x 188.730 um, 57,000.6 um2, aspect
1.600 (Braeburn-PI floorplan, Outline). The padding rule's 180,418 sites fit
in it.

The RTL of release 2.0 is frozen at commit 99c843f. It changed after the first
freeze for two reasons. The escape values of the protection type, which release
1.1 signed off in function as an ECO, are part of the design, and the lane XOR
datapath stands in modules of its own (commit 6d0221e), so that an ECO netlist
can be proved equal to a new synthesis (Braeburn-PI design review, rows X1 and
N2). Its synthesized netlist has 105,564 cells with ``LANES`` = 1. The outline
stays as fixed at the first freeze. Later RTL changes need a reason from a
report, a review or a failing test.
