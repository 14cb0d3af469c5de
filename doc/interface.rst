Braeburn-PI interface
=====================

Braeburn-PI checks the end-to-end protection information (PI) of the sectors
that the DMA engine fetches for a host write. It sees a copy of the PCIe
completion stream, accumulates each sector's guard from its 32-byte granules in
any arrival order, checks the guard, reference tag and application tag of every
sector against its PI unless the PI carries an escape value, and reports one
verdict for each sector slot and one status for each command, in submission
order.

The numbers given here are the ones that the testbench and the reference
model use.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.35 GHz (740.7 ps). Every port but ``cpl_*`` is timed on it.
   * - ``host_clk``
     - in
     - 500 MHz (2.000 ns), asynchronous to ``core_clk``. Times ``cpl_*``.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the core side (see `Reset of one domain`_).
   * - ``host_rst_n``
     - in
     - Asynchronous, active low. Resets the host side and the link state.

At power-on both resets must be asserted together for at least four cycles of
each clock, with both clocks running. They may then be released in either
order. That is the only reset that clears the per-tag state from an unknown
start.

Ports
-----

Completion port (``cpl_``, host_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat transfers on a rising edge of ``host_clk`` when ``cpl_valid`` and
``cpl_ready`` are both 1. ``cpl_ready`` comes from a register, and it does not
depend on ``cpl_valid``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``cpl_valid``
     - 1
     - A beat is presented.
   * - ``cpl_ready``
     - 1 (out)
     - The block takes the beat. Low while the completion FIFO is full (64
       beats, counting the one in the input register) and during a host reset
       and its tag ending.
   * - ``cpl_data``
     - 512
     - The beat's 64-byte window. Byte *k* of the window is
       ``cpl_data[8k+7:8k]``.
   * - ``cpl_tag``
     - 10
     - PCIe tag of the read.
   * - ``cpl_offset``
     - 7
     - Index of the beat's 64-byte window, counted from the window that
       holds the read's first byte (0 to 64).
   * - ``cpl_first_byte``
     - 6
     - First valid byte of the window.
   * - ``cpl_last_byte``
     - 6
     - Last valid byte of the window (at least ``cpl_first_byte``).
   * - ``cpl_last``
     - 1
     - Last beat of the read (end of transfer). Ends the tag.
   * - ``cpl_error``
     - 1
     - The read ended in error (unsuccessful completion, poisoned data or a
       completion timeout). The beat carries no data, ends the tag like
       ``cpl_last`` and gives the command a transfer error.

Windows are aligned to 64 bytes in the transfer's byte space, so a data window
never holds bytes of two sectors. Beats of one tag arrive in order of
``cpl_offset`` but may leave windows out while the tag is open only if those
windows belong to another read. A data window can arrive in more than one beat
of its read, with the same ``cpl_offset`` and disjoint byte ranges, as when a
completion boundary of the host cuts it. Beats of different tags interleave
freely.

Command port (``cmd_``, core_clk, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet transfers on a rising edge of ``core_clk`` when ``cmd_valid`` and
``cmd_ready`` are both 1. ``cmd_ready`` comes from a register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``cmd_valid``
     - 1
     - A packet is presented.
   * - ``cmd_ready``
     - 1 (out)
     - The block takes the packet. Low during a core reset and the table
       sweep after it. Otherwise low only while its four packet registers are
       full, which happens for a cycle now and then when context writes wait
       behind the PI checks' context reads.
   * - ``cmd_packet``
     - 128
     - Command or configuration packet, by bit 0.

Command packet (``cmd_packet[0]`` = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 8:1
     - command slot
     - 0 to 255. The slot must not hold a command whose status has not left.
       The packet can be taken in the cycle in which that status is on
       ``sts_``.
   * - 12:9
     - namespace
     - 0 to 15. Selects the format from the namespace table.
   * - 22:13
     - first sector slot
     - Slot of the command's first sector.
   * - 32:23
     - sector count minus one
     - 0 to 1023. The sectors occupy consecutive slots, modulo 1024.
   * - 33
     - reference tag check
     - 1 checks the reference tag.
   * - 34
     - application tag check
     - 1 checks the application tag.
   * - 35
     - guard check
     - 1 checks the guard.
   * - 83:36
     - initial reference tag
     - 48 bits. The 16-bit guard format uses bits 67:36 (32 bits).
   * - 99:84
     - application tag
     - Expected application tag.
   * - 115:100
     - application tag mask
     - A 1 bit is compared.
   * - 127:116
     - reserved
     - Ignored.

Configuration packet (``cmd_packet[0]`` = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:1
     - namespace
     - Entry of the namespace table to write.
   * - 5
     - sector size
     - 0 is 512 bytes, 1 is 4096 bytes.
   * - 6
     - guard format
     - 0 is the 16-bit T10 guard with 8-byte PI, 1 is the 64-bit NVMe guard
       with 16-byte PI.
   * - 8:7
     - protection type
     - 1, 2 or 3, the type the namespace is formatted with. 0 is taken as
       type 1.
   * - 9
     - escape off
     - Release 2.1: 1 turns the escape values off for the whole block (see
       `Escape off`_). Release 2.0 ignores the bit.
   * - 127:10
     - reserved
     - Ignored.

A namespace's format is its sector size, guard format and protection type.
The namespace table resets to 512-byte sectors with the 16-bit guard and
protection type 1. A command takes the format of its namespace at the moment
it is accepted and keeps it. A configuration packet accepted in the cycle
after a command therefore changes only the commands after it.

Tag port (``tag_``, core_clk, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DMA engine allocates a PCIe tag to one read of one command before it
issues the read. An allocation transfers when ``tag_valid`` and ``tag_ready``
are both 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``tag_valid``
     - 1
     - An allocation is presented.
   * - ``tag_ready``
     - 1 (out)
     - From a register. Low during a core reset and its sweep, during a host
       reset and its tag ending, while the presented tag is in flight or a
       discard tag, while the submission walk of the presented command has
       not marked all of its slots, for three cycles after each allocation
       taken, and while the allocation before has not yet been written into
       the tag map.
   * - ``tag_id``
     - 10
     - The tag.
   * - ``tag_entry``
     - 25
     - Map entry, below.
   * - ``tag_last``
     - 1
     - Final allocation of the command.

``tag_ready`` is decided from registered copies of the presented allocation,
of its tag's state and of its command's mark. An allocation first presented in
cycle 0 is taken in cycle 3 at the earliest. With the three low cycles after a
take, two allocations are taken at least four cycles apart. A presented
allocation must stay unchanged until it is taken. An allocation presented
when ``core_rst_n`` falls is withdrawn, because the reset discards its
command.

Map entry (``tag_entry``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Data read
     - Metadata read
   * - 7:0
     - command slot
     - owner command
     - owner command
   * - 17:8
     - first sector slot
     - slot of the sector that holds the read's first byte
     - slot of the sector whose PI is the read's first PI
   * - 23:18
     - start
     - window of the read's first byte within that sector (0 to 7 for 512-byte
       sectors, 0 to 63 for 4096-byte sectors)
     - position of the read's first PI within its 64-byte window (0 to 7 with
       8-byte PI, 0 to 3 with 16-byte PI)
   * - 24
     - metadata
     - 0
     - 1

Data reads cover sector data. Metadata reads cover PI from the separate
metadata buffer and start and end on PI boundaries. Interleaved (extended LBA)
PI is not supported.

For a data beat, the window index in the command's sector space is
*w* = start + ``cpl_offset``. The beat belongs to sector slot
(first sector slot + *w* / *W*) mod 1024 and is window *w* mod *W* of that
sector, where *W* is 8 for 512-byte and 64 for 4096-byte sectors.

For a metadata beat, the PI at position *p* of the window (bytes
*p* x *S* to *p* x *S* + *S* - 1, with *S* the PI size of 8 or 16 bytes)
belongs to sector slot (first sector slot + *P* x ``cpl_offset`` + *p* - start)
mod 1024, where *P* is 8 or 4 PIs a window. Only PIs that lie wholly between
``cpl_first_byte`` and ``cpl_last_byte`` are taken.

Verdict port (``vrd_``, core_clk, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to two verdicts leave in one cycle, in lanes 0 and 1. There is no ready,
so the write buffer must take every verdict. Lane 1 can be valid while lane 0
is not, and the lane carries no meaning.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``vrd_valid``
     - 2
     - Lane *i* holds a verdict.
   * - ``vrd_slot``
     - 2 x 10
     - Sector slot, lane *i* at bits 10i+9:10i.
   * - ``vrd_command``
     - 2 x 8
     - Owner command slot.
   * - ``vrd_pass``
     - 2
     - 1 when no flag is set.
   * - ``vrd_flags``
     - 2 x 4
     - Lane *i* at bits 4i+3:4i: bit 0 guard error, bit 1 application tag
       error, bit 2 reference tag error, bit 3 transfer error. An escaped
       sector (see `Escape values`_) never sets bits 2:0.

Status port (``sts_``, core_clk, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``sts_valid``
     - 1
     - A command's status, at most one a cycle, in submission order, 12 core
       cycles after the command's last verdict at the earliest. A backlog of
       complete commands leaves up to three statuses in consecutive cycles
       and then none for at least two cycles.
   * - ``sts_command``
     - 8
     - Command slot.
   * - ``sts_status``
     - 4
     - OR of the flags of the command's verdicts, and bit 3 set after any
       transfer error of the command. Zero is success.

Scan port (``scan_``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``scan_en``
     - 1
     - 1 shifts every chain. 0 in functional mode.
   * - ``scan_in``
     - 8
     - Chain inputs. Chains 0 to 5 hold core_clk registers, chains 6 and 7
       host_clk registers.
   * - ``scan_out``
     - 8
     - Chain outputs. Tied low in the RTL and connected when the chains are
       stitched.

The ready registers and the reset synchronizers are not on a chain.

Protection information
----------------------

.. list-table::
   :header-rows: 1

   * - Format
     - PI bytes
     - Guard
     - Application tag
     - Reference tag
   * - 16-bit guard
     - 8
     - bytes 0 to 1
     - bytes 2 to 3
     - bytes 4 to 7 (32 bits)
   * - 64-bit guard
     - 16
     - bytes 0 to 7
     - bytes 8 to 9
     - bytes 10 to 15 (48 bits)

Every field is big-endian: byte 0 of a field is its most significant byte.

The 16-bit guard is CRC-16/T10-DIF (polynomial 0x8BB7, initial value 0, no
reflection, no final XOR) over the sector's data bytes. Its check value over
the ASCII string "123456789" is 0xD0DB. The 64-bit guard is CRC-64/NVME
(polynomial 0xAD93D23594C93659, initial value all ones, reflected input and
output, final XOR all ones). Its check value is 0xAE8B14860A799888. The
64-bit guard is stored so that its least significant byte is PI byte 7.

The checks of sector *n* of a command (*n* = 0 for its first slot):

- guard error: the guard check is enabled and the computed guard differs from
  the PI's guard;
- application tag error: the application tag check is enabled and
  (PI application tag XOR expected) AND mask is not zero;
- reference tag error: the reference tag check is enabled and the PI's
  reference tag differs from (initial reference tag + *n*) modulo 2^32 or
  2^48.

Escape values
~~~~~~~~~~~~~

A sector is escaped when its PI carries an escape value of its command's
protection type:

- type 1 or 2: the PI's application tag is 0xFFFF;
- type 3: the PI's application tag is 0xFFFF and its reference tag has all
  bits set, which is 0xFFFFFFFF with the 16-bit guard and 0xFFFFFFFFFFFF with
  the 64-bit guard.

An escaped sector has no guard, application tag or reference tag error. These
are the escape values of the NVM Express NVM Command Set Specification,
revision 1.2, section 5.3.3 "Control of Protection Information Checking -
PRCHK" (in section 5.3, "End-to-end Data Protection"), and of SCSI Block
Commands - 4 (SBC-4), revision 22, subclause 4.21.3 "Protection information
format" (in 4.21, "Protection information model"). SBC-4 disables the checks
of a write only when the device server sets its NO_PI_CHK bit, while the NVM
Command Set disables them for every command. The block follows the NVM Command
Set.

The escape looks at the PI's own tags and nothing else. The application tag is
compared with 0xFFFF in all 16 bits, whatever the command's application tag
mask, and the expected reference tag plays no part. The check enables do not
gate the escape, since a check that is off gives no error anyway.

Escape off
^^^^^^^^^^

Release 2.1 can also check writes under the rule of SBC-4, in which a write's
PI is checked whatever its tags unless the command disables checking. Bit 9
of the configuration packet is escape off. Every configuration packet writes
it, in the cycle in which it writes its namespace entry, into one register for
the whole block. The core reset clears it, and a host reset leaves it as it
is. Release 2.0 ignores the bit.

With escape off at 0 the block behaves exactly as release 2.0. With escape
off at 1 no sector is escaped, and each enabled check applies to every sector
whatever its tags and its namespace's protection type.

The host must change the value of escape off only while no command is
active, that is, when every accepted command has given its status. A
configuration packet that writes the value already held may come at any
time. Each sector of a command that is active while the value changes may be
judged with either value, because the bit acts when a PI is unpacked and a
command does not keep the value that it saw at acceptance. The
bit is written when the configuration packet leaves the four packet
registers, which is at the earliest in the cycle after the packet is
accepted, and applies to the PIs that the block unpacks after that
(Braeburn-PI specification, "Escape off").

The protection type changes nothing but the escape. A type 3 command whose
reference tag check is enabled still expects the initial reference tag plus
*n*, so a type 3 command whose PIs do not follow that rule must have its
reference tag check cleared.

.. list-table:: Escape against the other rules
   :header-rows: 1

   * - Case
     - Outcome
   * - Some or all check enables of the command are 0
     - A check that is off gives no error, escaped or not. The escape clears
       the errors of the checks that are on.
   * - Application tag mask with bits at 0
     - No effect on the escape. With type 1 or 2, a PI application tag of
       0xFFFF escapes the sector even under a zero mask, and a tag that
       differs from 0xFFFF only in masked bits does not.
   * - Type 3, 64-bit guard, reference tag with its low 32 bits set and
       one of its upper 16 bits clear
     - Not escaped. The sector is checked as usual.
   * - Type 3, only one of the two tags with all bits set
     - Not escaped. The sector is checked as usual.
   * - Type 1 or 2, reference tag with all bits set and application tag
       other than 0xFFFF
     - Not escaped. The sector is checked as usual.
   * - Escaped sector whose computed guard differs from the PI's guard
     - No guard error. The verdict passes unless the sector gets a transfer
       error.
   * - Escaped sector of a command with a transfer error
     - The transfer error stands. A slot that still awaits its verdict when
       the error walk reaches it fails with flags 1000, as in `Transfer
       errors`_, and the command's status has bit 3 set. A sector that
       completed before the walk keeps its passing verdict.
   * - Status of a command with escaped sectors
     - An escaped sector adds no flag. A command whose sectors all pass or
       are escaped and that had no transfer error reports status 0000.
   * - Configuration packet that changes a namespace's type between two
       commands, or in the cycle after a command
     - Each command keeps the type it took at acceptance, like the rest of
       its format (see `Where requests meet`_). Only commands accepted after
       the configuration packet use the new type.
   * - First command after a core reset
     - Type 1, unless a configuration packet for its namespace was accepted
       before it, because the core reset returns the namespace table to its
       reset value.
   * - Host reset
     - The namespace table is not touched, and commands keep the types they
       took.
   * - Expected reference tags that wrap (initial reference tag + *n* passes
       2^32 - 1 or 2^48 - 1)
     - No effect on the escape. An expected tag with all bits set escapes
       nothing, because only the PI's tags count.
   * - Release 2.1, escape off at 1, PI with an escape value of its type
     - Not escaped. Each enabled check applies, and a check that is off gives
       no error.
   * - Release 2.1, escape off set by a configuration packet of any
       namespace
     - Applies to the commands of every namespace.
   * - Release 2.1, core reset
     - Escape off returns to 0 with the namespace table. A configuration
       packet still in the packet registers when the core reset starts is
       discarded, and its bit 9 is not written.
   * - Release 2.1, host reset
     - Escape off keeps its value.
   * - Release 2.1, escape off changed while a command is active
     - Not allowed. Each sector of that command may be judged with either
       value.

Normal operation
----------------

#. A configuration packet sets a namespace's format.
#. A command packet is accepted. The block stores its context and starts a
   submission walk that marks each of its sector slots as awaiting a verdict
   and owned by the command, one slot a cycle at most, at the lowest priority
   of the bank scheduler.
#. Once the walk has marked all of the command's slots, its tags can be
   allocated. An allocation for a command of *N* sectors is taken no sooner
   than *N* + 9 cycles after the command packet. Each allocation waits until
   the tag is neither in flight nor a discard tag, and sets the tag in flight.
#. Data and metadata beats arrive in any order, interleaved between tags and
   commands. Each sector collects its data bytes and its PI.
#. When a sector slot holds exactly 512 or 4096 data bytes and its PI, its
   verdict leaves on ``vrd_`` and the slot is cleared.
#. When every sector of a command has a verdict and every tag that it was
   allocated has ended, the command is complete. Completed commands report on
   ``sts_`` in the order they were submitted.

A tag stays in flight until the update of its last beat (``cpl_last`` or
``cpl_error``) has been written to the tables. It can be allocated again three
cycles later at the earliest.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block has one CRC lane (``LANES`` = 1). It takes a data beat every two
core cycles, a metadata beat every two core cycles at most, and two PIs every
core cycle. ``cpl_ready`` stays high while ``cpl_valid`` is high in every host
cycle with data and metadata beats in the mix of the workload, which is
32 GB/s at the port, and through a burst of 128 metadata beats of eight PIs.

The verdict of a sector leaves at most 16 core cycles after the beat that
completes the sector leaves the completion FIFO, whatever the order of the
beats and whichever banks (slot mod 4) they share. The Braeburn-PI
specification derives the bound under "Latency".

A beat is written to the FIFO on the host edge after its transfer. When it
finds the FIFO empty and the beat register free, it is read on the eighth core
edge after that write, and a metadata beat on the ninth. Each is one edge
later when a synchronizer stage misses its edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two updates (data, PI or both) for one sector slot in consecutive
       cycles
     - Both are applied. The second is merged into the first one's write.
   * - Two updates for two slots of one bank in consecutive cycles
     - The second waits one cycle. Both are applied.
   * - Updates for slots of different banks in one cycle
     - Up to two are applied in that cycle.
   * - PI arrives before, between or after a sector's data beats
     - Free. The verdict leaves once both are complete.
   * - A beat of a tag that is neither in flight nor a discard tag as the
       beat leaves the completion FIFO
     - Dropped. No table changes.
   * - A beat of a tag after the tag's last or error beat, that leaves the
       completion FIFO before the tag is allocated again
     - Dropped. No table changes. A stray beat still in the FIFO when its tag
       is allocated again is taken as a beat of the new read.
   * - A metadata beat with no whole PI between ``cpl_first_byte`` and
       ``cpl_last_byte``
     - No table changes. Its ``cpl_last`` or ``cpl_error`` still ends the tag.
   * - A tag allocation against the update of that tag's last beat
     - The allocation waits (``tag_ready`` low) until that update is written,
       and is taken three cycles after it at the earliest. No beat of the old
       read is directed by the new entry.
   * - A tag allocation for a command whose submission walk is unfinished
     - The allocation waits until the walk has marked all of the command's
       slots.
   * - A configuration packet and a command packet
     - In packet order. A command uses the namespace table as it was when the
       command was accepted.
   * - A command packet for a command slot whose status is on ``sts_`` in
       that cycle
     - Taken. The slot is released before the new command takes it.
   * - A command packet naming sector slots whose verdicts are on ``vrd_``
       in that cycle
     - Taken. Those slots are free.
   * - Two commands complete in one cycle, or out of submission order
     - Status leaves in submission order, one a cycle.
   * - A data beat or PI for a slot that is not awaiting a verdict
     - Not allowed. The write buffer must not reuse a slot before its verdict.
   * - More data bytes for a slot than its sector holds
     - Not allowed. The sector never completes.
   * - A command packet whose sector slots still await verdicts, or for a
       command slot whose status has not left
     - Not allowed.

Transfer errors
~~~~~~~~~~~~~~~

A beat with ``cpl_error`` ends its tag and gives its command a transfer error.
Once the command's final allocation (``tag_last``) has been taken and every
tag that it owns has ended, an error walk visits each of its slots. Each slot
that is still awaiting a verdict and owned by the command gets a failing
verdict with flags 1000 and is cleared, whether or not its PI had arrived.
Slots that already had their verdict are left alone, so a sector that
completes before the walk reaches it keeps its own verdict. The command's
status then has bit 3 set.

One error walk runs at a time, for the lowest command slot that is due.
Error walks and submission walks take turns step by step.

Reset of one domain
-------------------

Both ``core_rst_n`` and ``host_rst_n`` act in their own domain through a
synchronizer that captures any pulse, however short. Only the reset of a
domain clears that domain's ready output, and ``cpl_ready`` is cleared
asynchronously by ``host_rst_n`` alone. ``cmd_ready`` and ``tag_ready`` are
cleared asynchronously by ``core_rst_n``.

Core reset alone
~~~~~~~~~~~~~~~~

- Every command, its context and its status are discarded.
- The completion FIFO keeps its contents and keeps taking beats until it is
  full. After the reset the core drains it. Beats that the core had already
  read are lost.
- Every tag in flight whose last beat has not yet left the FIFO becomes a
  discard tag, an allocation taken just before the reset included. Its beats
  are dropped, and its last or error beat ends it. Every tag whose last beat
  had already left the FIFO is freed.
- A read whose allocation was taken before the reset must still be issued on
  the link and ended there (by its last or error beat), since its tag stays a
  discard tag until that beat arrives.
- A verdict already under way can still be seen on ``vrd_`` at the first two
  core edges after ``core_rst_n`` falls, and a status on ``sts_`` at the
  first. Later edges show no verdict or status of a discarded command.
- An allocation presented when ``core_rst_n`` falls is withdrawn, because
  the reset discards its command.
- ``cmd_ready`` and ``tag_ready`` stay low during the reset and a sweep of
  256 cycles that clears the partial CRC and count and flag tables.
  ``cmd_ready`` rises on the 260th core edge after ``core_rst_n`` rises, and a
  packet presented in its first high cycle is taken.
- The namespace table returns to its reset value.

Host reset alone
~~~~~~~~~~~~~~~~

- ``cpl_ready`` falls at once. The FIFO is emptied, and the beats in it are
  lost.
- ``tag_ready`` falls within 2.0 ns plus four core cycles (about 5.0 ns) of
  the fall of ``host_rst_n``. An allocation taken before it fell counts as in
  flight. A read that was not on the link when ``host_rst_n`` fell must never
  be issued, because its tag is ended by the reset and can be allocated again.
- The link drops every read that was on it when ``host_rst_n`` fell, so no
  beat of such a read is presented afterwards.
- Every tag in flight whose last beat has not left the FIFO is ended through
  the update stream, behind the updates already in it, as if its last beat
  had arrived with ``cpl_error``. Discard tags are cleared. Other command and
  sector state is kept.
- A command with such a tag completes with a transfer error once its final
  allocation has been taken. If that allocation had not been taken before the
  reset, the DMA engine must still present it.
- ``tag_ready`` and ``cpl_ready`` rise again only after every one of those
  tags has ended. A beat presented in the first cycle that ``cpl_ready`` is
  high is taken.
- The tag ending takes about one core cycle for each tag up to the highest one
  in flight and one more for each tag in flight, and up to three more for a
  metadata read that follows four or more data reads in tag order. With no tag
  in flight ``cpl_ready`` is high again 9 to 13 host edges after
  ``host_rst_n`` rises. With every tag in flight it stays low for at most
  about 2.0 us.
- A host reset that strikes while the handshake of the one before is still
  closing is handled as a new one, and ``cpl_ready`` stays low until its
  tag ending is done.

Both resets
~~~~~~~~~~~

A core reset that strikes during a host reset's tag ending frees every tag.
The tag ending is then completed after the core reset, and ``cpl_ready`` rises
once it is done.
