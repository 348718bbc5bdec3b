Datatype pack engine specification
==================================

``dtpack`` packs MPI derived datatypes for one 400G port of the NIC send
path. Firmware compiles each committed datatype into loop microcode and writes
it into a shared microcode store over AXI4-Lite. A descriptor names a program,
a 48-bit base address, an instance count and a message identifier, and starts
one of ``NUM_ENGINES`` sequencer engines. Each engine copies its program into
a private microcode cache, runs it, and issues one block of 1 to 16 bytes per
cycle. The blocks are gathered into 64-byte host reads, the responses land in
the engine's landing buffer, a byte packer compacts the wanted bytes into
64-byte flits, and a shared arbiter sends the flits north to the packetizer.
Each finished descriptor posts one completion.

The block is implemented flat in ASAP7 as one sign-off level, in a strip
between the host DMA unit (south) and the packetizer (north). ``NUM_ENGINES``
is the sizing parameter, with 6 planned and 3 to 8 allowed.

Ports, registers and the outcome of every conflict are specified in
*Datatype pack engine interface*. Pin order and the neighbors' contracts are
in *Datatype pack engine integration notes*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 909 ps (1.1 GHz)
     - every unit except ``axil_port``
   * - ``axil_clk``
     - 1818 ps (550 MHz)
     - ``axil_port``
   * - both ports, mode ``shift``
     - 10 ns
     - scan shift, ``scan_en`` = 1

``clk`` and ``axil_clk`` come from one source, with their rising edges aligned
at every second ``clk`` edge, within the pin skew given in *Datatype pack
engine integration notes*, section *Clocking*. They are timed as synchronous
clocks, so no synchronizer is used, and a path between them is single-cycle
at 909 ps. The crossing uses toggle handshakes in both directions (a request
toggle from ``axil_port`` and a response toggle from the ``clk`` side, each
with data held steady until the other side answers), so neither side needs to
know the phase of the other clock. The two clock trees must have the same
insertion delay at the crossing registers within 20 ps at both the slow and
the fast corner, and the crossing paths get their own hold repair.

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain and ``axil_rst_n`` the ``axil_clk`` domain; neither resets the other.

* A handshake on a ``clk`` port counts at a rising edge only when ``rst_n``
  is high at that edge. Every ``clk`` valid and ready output is low in each
  cycle that follows an edge at which ``rst_n`` was low. The neighbors share
  ``rst_n`` and follow the same rule.
* The ``clk`` domain's state is cleared at every edge that follows one at
  which ``rst_n`` was low (``rst_n`` is registered once at the west edge and
  that register drives every synchronous clear). The microcode store, the
  queues and the caches keep their SRAM contents, but every pointer, tag and
  valid bit is cleared, so their contents are lost to the logic.
* ``rst_n`` must be held low for at least two ``clk`` cycles, so that
  ``axil_port`` sees it at an ``axil_clk`` edge.
* While ``rst_n`` is low, an access already accepted completes with SLVERR.
  An access whose handshake falls at an ``axil_clk`` edge at which ``rst_n``
  is low completes with SLVERR (a read returns 0) and has no other effect.
* While ``axil_rst_n`` is low, every ``s_axil_*`` ready and valid output is
  low. The core keeps its registers, microcode and traffic. The ``clk`` side
  drops any access state that it holds for ``axil_port``; a store write that
  was already issued to the SRAM still completes.
* After either reset ends, ``s_axil_awready`` and ``s_axil_arready`` stay low
  until the ``clk`` side is idle.

The host DMA unit and the packetizer share ``rst_n``, so no host read is
outstanding across a core reset.

Descriptor
----------

A descriptor is 128 bits, written on ``desc_data`` and queued in the
256-entry descriptor queue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``base``
     - address of instance 0; loaded into level 0's address
   * - 79:48
     - ``count``
     - number of instances; loaded into level 0's count
   * - 89:80
     - ``prog_addr``
     - store word address of the program's first word
   * - 95:90
     - reserved
     - written as 0, ignored
   * - 103:96
     - ``prog_last``
     - cache index of the program's last word (length minus one)
   * - 111:104
     - reserved
     - written as 0, ignored
   * - 127:112
     - ``msg_id``
     - message identifier, returned on every flit (``m_axis_tuser``) and in
       the completion

The handle of a program is the pair (``prog_addr``, ``prog_last``). A copy
takes store words ``prog_addr`` to ``prog_addr + prog_last`` (modulo 1024)
into cache words 0 to ``prog_last``. A descriptor with a count of zero
completes at once, with no data and without starting an engine.

Microword
---------

A microword is 64 bits. It carries its own next address and its own count
load and decrement, as the J-11 microword does (*J-11 control microcode
listing*, DEFINE.MCD, sections *Microassembler Word Field Definitions* for the
next-address field NAF, *Literal Class* for the counter load LCNTR, and
*Operate Type* for the counter control DC). The sequencer therefore has no
program counter incrementer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 0 block, 1 count load, 2 stride load, 3 none
   * - 61:59
     - ``level``
     - loop level that the block addresses or the load writes
   * - 58:51
     - ``next``
     - next word when no closed level survives
   * - 50:43
     - ``close``
     - close mask: bit *i* set when this word ends the body of level *i*
   * - 42:0
     - payload
     - by kind, below

.. list-table::
   :header-rows: 1

   * - Kind
     - Payload bits
     - Field
   * - block
     - 42:39
     - ``len``: block length minus one (1 to 16 bytes)
   * - block
     - 38:15
     - ``disp``: signed displacement from the level's address, 24 bits
   * - block
     - 14:0
     - reserved, 0
   * - count load
     - 42:35
     - ``skip_close``: close mask of the loop's closing word (used by the ECO)
   * - count load
     - 34:27
     - ``skip_next``: next address of the loop's closing word (used by the ECO)
   * - count load
     - 26:0
     - ``count``: iteration count, unsigned
   * - stride load
     - 42:35
     - ``target``: loop-back target of the level
   * - stride load
     - 34:0
     - ``stride``: signed, sign-extended to 48 bits

Level 0 is the outermost level and level 7 the innermost. Each level holds a
count (32 bits), its reload value, a 48-bit address (the start of the current
iteration), a 48-bit signed stride, an 8-bit loop-back target and a flag that
is set when the count is 1.

Loop semantics
--------------

A descriptor starts with level 0 loaded from it (count and reload from
``count``, address from ``base``) and the sequencer at word 0. Level 0's
stride and target, and every other level, come from the program. Each cycle
the sequencer executes one word *W* against the levels as they stood before
the word (all updates below take effect together at the end of the cycle):

#. Exit decision. Let *C* be ``close``. The levels in *C* whose count-is-1
   flag is set exit. The survivor *j* is the innermost level in *C* whose flag
   is clear, that is, the highest-numbered one.
#. If there is a survivor, level *j* loops back: its count decreases by one,
   its address becomes address plus stride, and the next word is its
   ``target``. Every level inner to *j* (*i* > *j*) re-enters: its count
   becomes its reload value and its address becomes the new address of *j*.
   Levels outer to *j* are unchanged.
#. If no level survives (including *C* = 0), the next word is ``next``. If
   level 0 is in *C* and exits, the descriptor's program is finished.
#. A block word emits the block at the address of level ``level`` plus
   ``disp``, of ``len`` + 1 bytes. The address is taken before the word's own
   updates. Addresses wrap modulo 2^48.
#. A count load writes count and reload of level ``level`` with ``count``,
   and the level's address with the address of the enclosing level
   (``level`` - 1), taken before the word's own updates. A count load on
   level 0 writes only the count and reload. A stride load writes the level's
   stride and target.
#. When a load and a loop-back or re-entry write the same level in one word,
   the load wins, and the levels inner to a level that loops back re-enter
   with its address plus stride. Programs are not expected to do this.

Level 0 holds a 32-bit count from the descriptor; levels 1 to 7 hold 27-bit
counts, the width of the count-load field. A count load on level 0 does not
write its address, so if level 0 also loops back in that word its address
still steps by its stride; a stride load and a loop-back of one level both
take effect, since they write different fields.

A count of zero, loaded or restored from the reload value at a re-entry,
sets the count-is-1 flag, so the loop body runs once, as for a count of one.
The ECO revision can skip a count load of zero instead (below). Firmware
strips empty blocks at commit time, so a zero count does not occur in base
programs.

The engine finishes a program only through the exit of level 0. A program
that never closes level 0 runs for ever; the engine can then only be
recovered by ``rst_n``.

Example programs (each word's ``next`` is the following word unless
stated):

* Dense 8-byte elements, count *n*: word 0 is a stride load of level 0 with
  stride 8 and target 1; word 1 is a block of 8 bytes on level 0 that closes
  level 0. One block per cycle after the first word.
* Vector of *b* doubles every *s* bytes (MPI_Type_vector with *n* = count):
  word 0 loads level 0's stride (*s* x 8) and target 1, word 1 loads level
  1's count (*b*), word 2 loads level 1's stride (8) and target 3, word 3 is
  an 8-byte block on level 1 that closes levels 1 and 0. Level 1 re-enters
  at every loop-back of level 0 and is loaded again at word 1. With the ECO's
  bit set and *b* = 0, level 0's target must be word 1 as given, because a
  target of word 3 would re-enter level 1 with its previous count (see the
  ECO section below).
* A struct of an int32 at 0 and a double at 8, extent 16: word 0 loads level
  0's stride (16) and target 1, word 1 is a 4-byte block with ``disp`` 0, and
  word 2 is an 8-byte block with ``disp`` 8 that closes level 0.

ECO: skipping a loop whose count is zero
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision reserves ``CONTROL.skip_zero`` (read as 0, writes ignored)
and the ``skip_close`` and ``skip_next`` fields. The ECO revision makes the
bit writable. A descriptor takes the value that the bit holds in the cycle
of its launch (see the interface), and keeps that meaning throughout.

With the bit set, a count load of zero on a level *L* above 0 is skipped. It
writes no count, reload or address, and emits no block. The word acts as the
closing word of level *L*'s loop with that loop exiting, and only the levels
outside *L* decide:

#. *C* is ``skip_close`` with bits *L* to 7 cleared. The levels in *C* exit
   or survive on their own flags, as in the exit decision above.
#. If a level survives, it loops back and the levels inner to it re-enter,
   level *L* included. Otherwise the next word is ``skip_next``, and the
   program finishes if level 0 is in *C*.

A count load of zero on level 0 is not skipped and runs once, as in the base
revision. A descriptor with a count of zero never reaches an engine.

Apart from that re-entry, a skipped level keeps its count, reload value and
address. A block that addresses it after the skip reads the address that it
held before. A loop-back of an outer level past its count load re-enters it
with its previous reload value, and the level then runs, because only a
count load is skipped. Firmware that sets the
bit must therefore give every level that encloses a zero-count load a
loop-back target at or before that load, so that the load runs again in
every iteration. The hardware does not check this rule.

Engine
------

Each engine contains a sequencer with its 256x64 cache, the loop stack, a
coalescer with a 64-entry block queue, a landing buffer (two 64x256 SRAMs used
as one array of 64 lines of 512 bits), a byte packer, and an output buffer
(two 64x256 SRAMs used as 64 flits). The dispatcher hands it a descriptor
through a one-entry staging register, so the next descriptor is waiting when
the current program finishes.

Sequencer and loop stack
~~~~~~~~~~~~~~~~~~~~~~~~

The loop recurrence is one cycle. The cache's read data feeds the exit
decision directly. In that cycle the close mask and the count-is-1 flags give
the levels that exit, the survivor is selected, and its precomputed sum
(address plus stride, formed for all eight levels from registers) is written
back to it and to every inner level. The next word address, either the
survivor's target or ``next``, goes straight to the cache's address pins. The
block register takes the selected level's address, the displacement and the
length; the 48-bit add of the displacement happens in the next stage,
outside the loop.

The sequencer stops (the cache re-reads the same word and no level changes)
when the block FIFO in front of the coalescer cannot take the words already
in flight. The stop is computed from registers one cycle ahead, so it does
not lengthen the loop.

At the end of a program the sequencer starts the staged descriptor in the
next cycle if its program is in the cache, so a run of descriptors on one
handle loses only the program's own set-up words. The block that the final
word emits carries the message-end flag; if the final word emits no block,
an end marker with no bytes takes its place.

Coalescer and block queue
~~~~~~~~~~~~~~~~~~~~~~~~~

For each block the coalescer finds the line (address bits 47:6) of its first
byte *F* and of its last byte *L*, and compares them with the last line
requested *P*.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines requested, in order
     - New *P*
   * - *F* = *L* = *P*
     - none
     - *P*
   * - *F* = *L* ≠ *P*
     - *F*
     - *F*
   * - *F* ≠ *L*, *F* = *P*
     - *L*
     - *L*
   * - *F* ≠ *L*, *F* ≠ *P*
     - *F*, then *L* (even if *L* was requested before), one stall cycle
     - *L*

A line is requested only when a landing slot is free, and every request takes
the next slot in order. The last line requested is forgotten at each message
end, so the first block of every message requests its line and no message
uses data fetched for an earlier one. A block that crosses into a second line is packed
from the first line and the next slot. Descending patterns therefore request
some lines twice (stride -8 from 0x144: lines 5, 4 and 5 again for the block
at 0x13C), which keeps the packer's order simple.

The coalescer writes records into a 64-entry block queue in flops. A record
is a run of blocks of one length inside one line (offset, length, signed
spacing, repeat count), with flags for a crossing block, for a step to the
next slot before the run, and for the message end. Dense data needs one
record per line. A record with the end flag and no block closes a message
that emitted no block in its last word.

Landing buffer and byte packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Responses come back in request order for each tag, one 64-byte line each, and
are written into the landing array at the next slot. The packer reads each
line once into a chain of three line registers (current, next and ahead), so
a crossing block is taken from current and next. A read is issued
while at least one line has landed, no read is pending (from the read's
cycle until its data returns in the next one) and the ahead register is
free. Returning data goes to the first register in the order next, ahead
that is free after the packer's step in the same cycle. At a step the next
line moves to current and the ahead line, if any, to next, so the three
registers always hold consecutive slots.

The array has a single port. The packer's read wins over a response write,
and the response then waits in a 64-byte stage register. The stage is written
into the array in the first cycle without a read, and a response that arrives
then takes the stage's place. A response that meets a full stage while the
packer wants a read pushes the staged line into the array, and the read waits
for a cycle without a response. The stage holds exactly one line, so the array still receives the
lines in slot order, and a staged line is not counted as landed until it is
written.

The two registers keep the packer reading through a short run of responses.
In a longer run the stage stays full and the reads wait, so the packer stalls
once its three lines (12 cycles of 16-byte blocks) are used up.
Because a host returns each tag's responses in order, one late line holds
back those behind it, which then arrive back to back. With the response write
first and no read-ahead, such runs took reads from the packer, which at 16
bytes per cycle has no cycle to make them up. Over 32 descriptors of 4 KiB on
each engine with latencies spread from 1 to 237 cycles, the rate was 14.9 of
16 bytes per engine per cycle without either register, 15.7 with the stage
alone, 15.6 with the ahead register alone and 15.9 with both (run r11).

The packer extracts up to 16 bytes per cycle: several blocks of a record at
once when they are contiguous (spacing equal to length), otherwise one block.
The bytes are appended to a 64-byte flit register. A flit that an extract
fills exactly is written at once while the active record still has bytes,
since it cannot be the message's last. Any other full flit is held until the
next byte or the message end arrives, so that the last flit of every message,
full or partial, is marked. At the message end the held flit is
written as the last one; a message that packed no byte writes an empty
marker instead.

Output buffer and flit port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flit goes into the output array (64 flits). A side queue in flops holds
each flit's last flag and byte count, and a message queue holds the message
identifiers. The packer's write wins over the flit read in the single-port
array.

The flit port in the spine grants one flit per cycle, round robin over every
engine that has a flit read and not yet granted. Each grant is held back in a
delay line of the engine's own, so that every flit reaches the spine exactly
3 + ``WEST`` cycles after its grant, where ``WEST`` = (``NUM_ENGINES`` + 1) / 2
is the number of west columns. The delay is *e* cycles for a west column *e*
(*e* < ``WEST``) and 2 ``WEST`` - 1 - *e* for an east column. One grant per
cycle therefore never meets another flit on a merge chain or at the spine.
Grants stop only while the flits granted and not yet popped from the spine
queue fill it. A flit is popped 3 + ``WEST`` + 2 cycles after its grant, and
the spine queue holds 8 flits, or 16 where 3 + ``WEST`` + 2 exceeds 8 (seven
and eight engines), so the port carries one flit per cycle at every
``NUM_ENGINES`` from 3 to 8.

The flit port posts the completion of a message when its last flit is accepted
on ``m_axis``, or when its empty marker reaches the port. Only the last flit
of a message can be partial, and ``m_axis_tkeep`` is then a run of ones from
bit 0.

Dispatch, microcode store and completions
-----------------------------------------

The dispatcher takes descriptors from the queue in order. It keeps the handle
that each engine's cache will hold and gives the descriptor to the first
engine, round robin from the last one chosen, whose staging register is free
and whose cache holds the handle; failing that, to the first engine whose
staging register is free, which then copies the program after its current
one. A store write clears every tag whose program covers the written word,
and restarts from the first word any copy in progress of such a program. An
engine that is running a program keeps its cached copy.

The microcode store is four 256x64 SRAMs, banked by word address bits 9:8. It
serves one access per cycle: an AXI4-Lite access first, then copy reads round
robin over the engines. The store SRAM has no write mask, so the low half of
a word is held in a register and all 64 bits are written with the high half.

Completions are queued in the 256-entry completion queue. The flit port stops
presenting a last flit while the completion queue has fewer than eight free
entries.

Host latency and throughput
---------------------------

The host DMA unit must raise ``host_rsp_valid`` for every line within 237
cycles of the acceptance of its request. The limit comes from the 64 landing
slots of an engine. A slot is taken when the coalescer requests a line and is
given back when the packer steps past that line, so it is held for the host
latency *L*, the line's own stages in the block and the *T* cycles for which
the packer uses the line.

.. list-table::
   :header-rows: 1

   * - Stage of a line
     - Cycles
   * - coalescer request to the request handshake (engine output, host port
       arrival register, request FIFO, port register)
     - 4
   * - wait behind the other engines at the host request port, at most
       ``NUM_ENGINES`` - 1
     - 2
   * - request handshake to ``host_rsp_valid``
     - *L*
   * - response handshake, response register and the column stages to the
       landing write, farthest column
     - 4
   * - landing read, read data, next-line register
     - 3
   * - in use by the packer
     - *T*
   * - slot release and slot count
     - 2

The counts are those of three engines, where the farthest column is two stages
from the spine. A slot is therefore held for *L* + 15 + *T* cycles, and 64
slots keep one line every *T* cycles while *L* + 15 + *T* is no more than
64 *T*, that is while *L* is at most 63 *T* - 15.

* Contiguous 16-byte blocks use a line every four cycles, which allows
  63 x 4 - 15 = 237 cycles. This sets the contract. At the contracted latency
  they must reach 99% of 16 bytes per engine per cycle. Six such engines would
  need 1.5 lines per cycle and would be limited by the host bus (one line
  per cycle) first.
* Dense 8-byte elements at an 8-byte stride use every byte of each line and a
  line every eight cycles, which allows 489 cycles. The goal is 99% of 8
  bytes per engine per cycle, and it holds at every ``NUM_ENGINES`` from 3
  to 8. At eight engines it is 99% of the 64 bytes per cycle of the host and
  flit buses.
* One block per line needs a write and a read per line in the single-port
  landing array, so a lone engine runs at no more than one block every two
  cycles, and at the contracted latency at about 64 / (237 + 17) = 0.25 block
  per cycle.

The packer extracts up to 16 bytes per cycle. Dense 8-byte data needs half of
that, which leaves the rest for the cycles lost to response writes and flit
reads. Contiguous 16-byte blocks need all of it. A flit that an extract fills
exactly is therefore written in the same cycle while the active record still
has bytes, and the next two lines are read while the current one is in use.

The stage register delays a response only in a cycle in which the packer
reads an earlier line, and writes it within two cycles, while the packer
still has that earlier line to use. The line that the packer waits for is
never staged, since no read can then be issued. The slot count above, and
with it the 237-cycle contract, therefore stand as before. A slot is still
given back when the packer steps past its line, so a line held in the ahead
register keeps its slot.

When host latencies are spread over the contract, how far the requests run
ahead of the packer is set by the latency of the first response and grows
only while the packer waits. The sequencer also emits at most one block per
cycle, which is the packer's rate for 16-byte blocks, so requests never gain
on the packer otherwise. The rate for such traffic is therefore a sustained
rate, measured over a transfer that is long against 237 cycles (32
descriptors of 4 KiB on each engine, each latency drawn uniformly from 1 to
237 cycles, the middle three quarters of the bytes). It must reach 99% of 16
bytes per engine per cycle, as at the steady contracted latency. A latency
sequence chosen against the engine can miss this, because the lead never
shrinks and a wait is paid once: a first response after one cycle and a
later one after 237 cycles stall the packer about 230 cycles in one transfer.

Cycle timing
------------

Every output is defined in every cycle. This section fixes the pipeline depths
and orders that the sections above leave open, and the reference model
(``model/dtpack_model.sv``) implements them. A count of registers is the
number of ``clk`` edges that a value crosses on the path.

Paths
~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
   * - ``desc_valid`` handshake to the head of an empty descriptor queue
     - 2 (edge register, head); 2 more through the SRAM ring
   * - head to ``disp_valid``
     - 2 (evaluation, launch)
   * - ``disp_valid`` to the staging register of engine *e*
     - *e* + 2 (one bus stage per column, staging)
   * - staged descriptor that needs a copy to the copy request at the store
     - 2, and the copy starts at the next edge
   * - copy read granted to the cache write of engine *e*
     - *e* + 4 (read address, read data, bus stages, copy register)
   * - start to the first word executed
     - 1 (word 0 is read in the start cycle)
   * - word executed to the block at the head of the block FIFO
     - 2 (block register, FIFO)
   * - coalescer request to ``host_req_valid``
     - 3 (request register, host port arrival, request FIFO), then the port
       register
   * - request taken from an engine's FIFO to the credit at its coalescer
     - 2 (credit register, column pulse stage)
   * - ``host_rsp_valid`` handshake to the landing write
     - 2 for the two columns beside the spine, one more per further column
   * - landing read issued to the line in the packer's next-line register
     - 2
   * - extract to the bytes in the flit register
     - 2 (extract stage, placement)
   * - flit write decided to the flit in the output array
     - 2 (array request, array write)
   * - output read issued to the flit in the head register
     - 3, with ``flit_ready`` to the flit port 1 after the read
   * - grant to the flit at the spine FIFO
     - 3 + ``WEST`` for every engine (5 at three engines), the grant delay
       line included
   * - flit arriving at the spine FIFO to ``m_axis_tvalid``
     - 2 (FIFO, port register)
   * - ``m_axis`` acceptance of a last flit to ``cpl_valid``
     - 3 (acceptance seen, completion register, completion output register)
   * - empty marker leaving the spine FIFO to ``cpl_valid``
     - 2

Each of these holds when nothing ahead of the value is waiting. The block FIFO
holds four blocks, and the sequencer stops while four are reserved: every word
executed reserves an entry until its block register shows that it emitted
nothing. The host port holds four requests of each engine and two in its output
stage, and each engine has four request credits. The output buffer reads a
flit only while fewer than two of its read flits are still waiting for a grant.

Arbitration and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Rule
   * - dispatch, copy reads, host requests, flit grants
     - round robin, the first requester after the last one chosen, starting at
       engine 0 after ``rst_n``
   * - dispatch
     - a tag clear in the launch cycle or the cycle before cancels the launch,
       and the head is evaluated again
   * - microcode store
     - the register file's access first, then one copy read
   * - flit grants
     - every engine with a read flit not yet granted takes part. No grant is
       made while the flits granted and not yet popped fill the spine queue
       (8 flits, 16 at seven and eight engines)
   * - completion queue
     - the flit port first, then the dispatcher, one completion per cycle
   * - last flit at the spine
     - leaves the FIFO only while the completion queue reports space; an empty
       marker also waits while an accepted last flit posts its completion
   * - landing array
     - the packer's read first, the response waits in the stage register;
       a response that meets a full stage writes the stage, and the read waits
   * - output array
     - the packer's write first, the flit read waits

The completion queue reports space from a register, while its level plus the
completion posted in that cycle is at most 248. ``desc_ready`` is registered
and is high while the queue level, the descriptor in the edge register and a
descriptor that may be taken in the current cycle fit in 256 entries.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are registers.
Each is high after an ``axil_clk`` edge at which the port is open, ``rst_n``
is high and the channel's holding register is left empty.
An accepted access is passed to the ``clk`` side at the next ``axil_clk`` edge
at which no access is out and no response is held. The ``clk`` side takes it
at the next ``clk`` edge and decodes it in the following cycle. A register
access is answered at the end of that cycle, and a store access three cycles
later. The answer loads ``s_axil_bvalid`` or ``s_axil_rvalid`` at the first
``axil_clk`` edge after the answer is registered, and the next access is
passed on only after that response has been taken. With nothing waiting and the ready held high, the
response handshake comes 8 ``clk`` cycles after the access is accepted for a
register access, and 10 for a store access.

Each response register loads whenever its channel is free, with the outcome
of the access that finishes at that edge on either channel. While no response
is presented, ``s_axil_bresp`` and ``s_axil_rresp`` read SLVERR and
``s_axil_rdata`` reads 0, except that in the first ``axil_clk`` cycle of an
OKAY response on one channel, the other channel's response field reads OKAY
as well.

Reset and idle values
~~~~~~~~~~~~~~~~~~~~~

``desc_ready``, ``host_rsp_ready`` and the valid outputs fall at the first
edge that samples ``rst_n`` low. The rest of the ``clk`` domain clears at the
edge after it, because ``rst_n`` is registered once. While its valid is low, a
payload output holds the last value loaded into its port register. A port
register loads whenever it is free and a value is waiting, so after a reset it
can hold a value that was never presented. The reset clears ``m_axis_tkeep``,
``m_axis_tlast``, ``m_axis_tid`` and ``m_axis_tuser`` but not
``m_axis_tdata``. The bytes of a partial last flit above ``m_axis_tkeep`` are
those that the engine's flit register held from its previous flit.

Reference model and bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The model is stepped at every ``clk`` edge with the inputs that the edge
samples, and gives every output for the next cycle. It takes the engine count
from ``CONFIG``, which the bench reads after reset and before any descriptor.
The bench compares every output port in every cycle of every run, from the
cycle after both resets have acted. A difference fails the run and names the
port, the cycle and both values.

A payload bit is compared once a reset or a transfer has defined it. Bits not
yet defined are those of a port register before its first load, the bytes of
``m_axis_tdata`` that no flit has written into the engine's flit register, the
AXI4-Lite response registers before the second ``axil_clk`` edge of
``axil_rst_n``, and a store read of a word that was never written.

The bench keeps a byte check that does not depend on the cycle model. The
datatype's type map and a word-by-word interpreter of its program give the
bytes of each message, its host requests in order and its completion.

The model clocks each loop level only while the level can change, as the
design does. The clock gates of whole engines and of the register file are
not modelled, because no register behind them changes while they are closed.

Clock gating and scan
---------------------

Clock gates are the kit's ICG cells behind ``clock_gate``, with their test
enable on ``scan_en``. The register file, each loop-stack level (enabled while
the level is in use), the block queue entries and each idle engine are gated.
No gate enable is taken from the cache's read data.

Scan is full scan with mux-D flops (SDFH, which has only QN, so chains
invert). The flops are swapped after the floorplan and stitched by location
after global placement. There are 32 chains; each holds flops of one clock
domain, so no lockup latch is needed.

Floorplan
---------

The core is a strip about 4.5 times as wide as it is tall, sized at 56%
utilization (standard cells and macros over the core) from the synthesized
area. From west to east it holds the control column, engines 0 to
ceil(N/2) - 1, the spine, and the remaining engines. The control column holds
``axil_port``, ``csr``, the microcode store, both queues and the dispatcher,
next to the west pins. The spine holds ``host_port`` (south) and
``flit_port`` (north), under and over the host and flit pins in the middle of
the south and north edges. The east edge has no pins.

Each engine is a column. Its landing SRAMs sit on the south edge and its
output SRAMs on the north edge, each pair mirrored so that both pin edges face
one channel between them, which holds that buffer's registers and one hold
buffer per SRAM input. From six engines on, the cache sits in the middle band
between the pairs, and an engine column stacks 46.8 + 42.0 + 46.8 = 135.6 um
of macros, so the floorplan fails when the core is less than 150 um tall.
Below six engines the core is shorter than that stack, and the cache stands
beside the landing pair with its pin edge towards the rows where the
sequencer and the loop stack are placed. The column then needs the two SRAM
rows, their 1 um halos and a band of rows for the wires that cross the
column, 2 x 46.8 + 2 x 1.0 + 26.0 = 121.6 um, and the floorplan fails under
that height. The band carries the 1,238 bus bits that cross a west engine
column (response bus, flit merge chain, dispatch and copy); M2, M4 and M6
give 64.2 horizontal tracks per um, 48 at 75% use, so the bits need 25.8 um. The response bus runs along the south band and the
flit bus along the north band, each re-registered once per engine column;
the flit bus is a merge chain, so one 512-bit bus crosses each column.

Sizes
~~~~~

``NUM_ENGINES`` is 3. Synthesis with clock gating gave 85,615 cells at three
engines and 107,715 at four, and placement adds about a tenth, so three is
the count nearest the planned 82,000 placed cells. The outline follows from
the synthesized area at 56% utilization, with each flop counted at the size
of its scan flop:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, synthesized
     - 15,598.8 um2
   * - growth of the flops into scan flops
     - 2,445.7 um2
   * - 21 SRAMs
     - 25,344.5 um2
   * - core at 56%, 486 rows of 0.27 um
     - 590.490 x 131.220 um (77,484.1 um2), aspect 4.50
   * - die, core plus 2.16 um on every side
     - 594.810 x 135.540 um (80,620.5 um2)

From west to east the strip holds the control column, engines 0 and 1, the
spine and engine 2.

The floorplan holds this outline for every later RTL. Release 1.1's landing
stage and ahead registers (3,072 flops) fill it to 58.2% at the floorplan.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit abd1cd5 ("Flit port: known qualifiers after
reset"), after the first full pass through routing and sign-off. The outline
is fixed with it and is never grown: die 594.810 x 135.540 um (die area
80,620.5 um2), core 590.490 x 131.220 um. A later RTL change needs a reason
from a report, a review or a failing test.

Release 1.1 changes the landing buffer and the byte packer after the freeze.
The reason is a failing run: contiguous 16-byte blocks with host latencies
spread from 1 to 237 cycles reached 14.9 bytes per engine per cycle against
the goal of 15.84, because back-to-back responses took the landing array from
the packer's reads. The outline and the floorplan are unchanged.

Release 1.2 changes the flit port, the merge stage and the AXI4-Lite port
after the freeze, for failing runs: from five engines up the flit grants
passed one column for ever, and a handshake at an ``axil_clk`` edge with
``rst_n`` low was never answered. The outline and the macro placement are
unchanged.

Power uses M1 and M2 rails with via stacks to M7 straps every 2.7 um, M8
straps 1.6 um wide every 2.7 um, M9 straps 1.6 um wide every 5.4 um (the
nets alternating on each layer), and over the SRAMs M5, M6 and M7 straps of
their own that reach the M4 pins and join the M8 straps. An SRAM's M5
straps keep 1.2 um, centre to edge, from the edge that holds its signal
pins, which leaves the pin escapes their first tracks. Signals route on M1
to M7.
Static IR drop must stay within 3% per rail with each SRAM taken as 3 mW, fed
from points on M9 at the chip grid's pitch.

Loop path budget
~~~~~~~~~~~~~~~~

The path from the cache's read data to the cache's address pins, the level
registers and the block register sets the clock.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 909
   * - setup uncertainty
     - 27
   * - cache clock-to-output (218 ps, typical only, +10%)
     - 240
   * - cache address setup (50 ps, +10%)
     - 55
   * - 5% OCV on the logic and the uncommon clock
     - about 30
   * - held back for the ECO
     - 100
   * - left for exit decision, selection and wire
     - about 457

The base revision must close this path with at least 100 ps of slack at the
slow corner after routing. Hold repair must not put buffers on it: the other
sources of the cache address (copy and start) get their hold delay before
their multiplexer.
