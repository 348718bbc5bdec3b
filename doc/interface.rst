Datatype pack engine interface
==============================

This is what the neighbors and firmware see of ``dtpack``. Every output is
driven straight from a register and every input is registered at the edge. A
ready input may also drive the enables of the output registers that it
qualifies, and nothing else. The microword, the descriptor and the loop
semantics are defined in *Datatype pack engine specification*, sections
*Descriptor*, *Microword* and *Loop semantics*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1818 ps, same source as ``clk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low, at least two cycles
   * - ``axil_rst_n``
     - in
     - 1
     - axil_clk
     - AXI4-Lite reset, synchronous, active low
   * - ``host_req_valid``, ``host_req_ready``
     - out, in
     - 1, 1
     - clk
     - host read request handshake
   * - ``host_req_addr``
     - out
     - 48
     - clk
     - line address, bits 5:0 always zero
   * - ``host_req_tag``
     - out
     - 3
     - clk
     - engine index
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - in, out
     - 1, 1
     - clk
     - host read response handshake
   * - ``host_rsp_data``
     - in
     - 512
     - clk
     - the 64-byte line, byte *k* on bits 8k+7:8k
   * - ``host_rsp_tag``
     - in
     - 3
     - clk
     - engine index of the request
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - clk
     - flit handshake (AXI4-Stream)
   * - ``m_axis_tdata``
     - out
     - 512
     - clk
     - packed bytes, byte *k* on bits 8k+7:8k
   * - ``m_axis_tkeep``
     - out
     - 64
     - clk
     - valid bytes; all ones except in a partial last flit
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last flit of a message
   * - ``m_axis_tid``
     - out
     - 3
     - clk
     - engine index
   * - ``m_axis_tuser``
     - out
     - 16
     - clk
     - message identifier of the descriptor
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - clk
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - clk
     - descriptor
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - clk
     - completion handshake
   * - ``cpl_data``
     - out
     - 32
     - clk
     - completion
   * - ``s_axil_*``
     - both
     -
     - axil_clk
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``prot``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - both
     - scan chains; ``scan_out`` is 0 until the chains are stitched

The AXI4-Lite ports are ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_awaddr[15:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_bresp[1:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_araddr[15:0]``, ``s_axil_rvalid``,
``s_axil_rready``, ``s_axil_rdata[31:0]`` and ``s_axil_rresp[1:0]``.

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``msg_id``
     - the descriptor's message identifier
   * - 18:16
     - ``engine``
     - engine that ran it; 0 for a descriptor with a count of zero
   * - 19
     - ``no_data``
     - the message has no byte (count of zero, or no block emitted)
   * - 31:20
     - reserved
     - 0

Registers
---------

Byte addresses on the AXI4-Lite port. Every access is 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x44545001
     - block identifier and revision
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``NUM_ENGINES``
     - bits 3:0 engine count
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: the dispatcher starts descriptors; bit 1
       ``skip_zero``: reserved (reads 0, writes ignored) in the base revision,
       the ECO's skip of zero counts in the ECO revision; other bits read 0
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - bits 7:0 engine busy (an engine is busy from dispatch until its
       pipeline is empty); bit 16 descriptor queue empty; bit 17 completion
       queue empty
   * - 0x0010
     - ``DESC_LEVEL``
     - RO
     - 0
     - descriptors queued, 0 to 256
   * - 0x0014
     - ``CPL_LEVEL``
     - RO
     - 0
     - completions queued, 0 to 256
   * - 0x0018
     - ``DONE_COUNT``
     - RO
     - 0
     - completions posted since reset, modulo 2^32
   * - 0x2000 to 0x3FFF
     - store
     - RW
     -
     - microcode word *w* at 0x2000 + 8 *w*: low half at +0, high half at +4

A write honors ``s_axil_wstrb`` on ``CONTROL``. A write to either half of a
store word must have all four strobes set, or it gets SLVERR and changes
nothing, the holding register included. A read of a store half returns that
half of the SRAM word. Any other address, and a write to a read-only
register, gets SLVERR and changes nothing. A read of an unmapped address
returns 0 with SLVERR. Addresses are decoded in full, so an address
whose bits 1:0 are not zero is unmapped.

``DESC_LEVEL`` counts a descriptor from the cycle after its handshake until it
is dispatched, or completed with a count of zero. ``CPL_LEVEL`` counts a
completion from its write into the completion queue until its handshake on
``cpl_*``, and ``DONE_COUNT`` counts completions as they are written into the
queue. ``STATUS`` shows an engine busy from the cycle after its dispatch until
it has taken the descriptor from its staging register and its pipeline is
empty, so a descriptor waiting for its program copy shows as busy.

Transfers and conflicts
-----------------------

Every valid output on ``host_req_*``, ``cpl_*`` and ``m_axis_*`` stays high,
with its payload steady, until its handshake.

Descriptors
~~~~~~~~~~~

``desc_ready`` is high while the descriptor queue has room for the
descriptors already in flight towards it. Descriptors are started in queue
order; ``desc_ready`` never depends on ``desc_valid``. A descriptor with a
count of zero completes without starting an engine, and its completion can
come before those of earlier descriptors. Descriptors are started only while
``CONTROL.enable`` is set. Clearing it stops further launches, and a
descriptor already launched to an engine runs, as do the running ones.

Completions and order
~~~~~~~~~~~~~~~~~~~~~

Completions of different messages may be posted in any order; the
completion of a message always follows the acceptance of its last flit.
Flits of different messages on different engines interleave on ``m_axis``,
and ``m_axis_tid`` and ``m_axis_tuser`` tell them apart. The flits of one
message come in byte order, and the messages on one engine come in the order
in which the engine received them.

Host requests
~~~~~~~~~~~~~

Requests of one engine come in the order given by the coalescer rule of the
specification. Requests of different engines are interleaved round robin.
Responses must come back in request order for each tag, one 64-byte line
each, within 237 cycles of the request's acceptance; ``host_rsp_ready`` is
high whenever the block is out of reset, because every request has a landing
slot reserved. Addresses wrap modulo 2^48, so a block that starts at
2^48 - 8 and is 16 bytes long requests the last line and then line 0.

Flits
~~~~~

``m_axis_tlast`` marks the last flit of every message, full or partial. Only
that flit can be partial, and its ``m_axis_tkeep`` is a run of ones from bit
0. A message that packs no byte produces no flit and posts a completion with
``no_data`` set. The flit arbiter takes engines round robin.

Microcode store
~~~~~~~~~~~~~~~

The low half of a word is held in one register for the whole store, and the
word is written with the high half; so the two halves of a word must be
written low first, and a high-half write takes whatever low half was written
last. A low-half write only loads the holding register (``rst_n`` clears
it, and ``axil_rst_n`` leaves it); it is answered OKAY and has none of the
effects below. A store write, which is a high-half write of word *w*:

* takes effect before any copy read that the store serves after it, since
  the store serves one access per cycle and the AXI4-Lite access goes first;
* clears the handle of every cache whose program covers *w*, so the next
  descriptor with that handle copies again;
* restarts from its first word any copy in progress whose program covers
  *w*; a copy is in progress from the engine's request until the store has
  issued the read of the program's last word;
* leaves a running program as it was cached.

A store read of a word that an engine is copying returns the stored data; the
order between the read and the copy's reads is free.

A descriptor dispatched after the write's response always copies the changed
program; one dispatched earlier may run the copy that its engine already
held.

AXI4-Lite accesses are served one at a time. When a read and a write are both
pending (both accepted into the port, and the write address and data may
arrive in different cycles), the kind not served last goes first. Every
access served counts, and the write goes first after ``axil_rst_n``.

Dispatch and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

While ``CONTROL.enable`` is clear no descriptor is taken, not even one with a
count of zero, because descriptors are taken in queue order. The dispatcher
searches from the engine after the last one chosen, first for a free staging
register whose cache holds the handle and then for any free staging register,
and a zero-count descriptor does not move that start. Every round robin in
the block (dispatch, copy reads, host requests, flit grants) starts at engine
0 after ``rst_n``. An engine holds at most eight messages between their start
and the read of their last flit; a staged descriptor waits for room.

The completion queue takes one completion per cycle, from the flit port
first. A source posts only while at least eight entries were free in the
cycle before, so the queue can pass 248 entries by a few but never
overflows.

Resets
~~~~~~

At every clk edge at which ``rst_n`` is low, no handshake takes place on a
``clk`` port, and every ``clk`` valid and ready output is low from that edge
until the first edge at which ``rst_n`` is high again. The first cycle after
``rst_n`` rises can carry a descriptor, which is then started normally.
During ``rst_n``, an AXI4-Lite access already accepted completes with
SLVERR (a read returns 0), and a write whose address was accepted before
``rst_n`` fell gets SLVERR even if its data comes later. The AXI4-Lite readies
fall at the first ``axil_clk`` edge that samples ``rst_n`` low. An access
whose handshake falls at an ``axil_clk`` edge at which ``rst_n`` is low
completes with SLVERR (a read returns 0) and has no other effect. A store
write that reached the SRAM just before the reset still changes the store,
although it is answered with SLVERR. After ``rst_n`` rises, the address
channels open about three ``clk`` cycles later, once the ``clk`` side is
idle.

While ``axil_rst_n`` is low every ``s_axil_*`` ready and valid output is low,
and the core keeps its registers, microcode, queues and traffic. An access in
the first ``axil_clk`` cycle after ``axil_rst_n`` rises waits until the
``clk`` side is idle and then completes normally.

The ECO bit
~~~~~~~~~~~

In the ECO revision ``CONTROL.skip_zero`` is written with ``enable``, under
``s_axil_wstrb[0]``, and reads back in bit 1. ``rst_n`` clears it and
``axil_rst_n`` leaves it. A write takes effect in the cycle after its decode
on the ``clk`` side, as ``enable`` does. A descriptor takes the value that
the bit holds in the cycle in which the dispatcher launches it to an engine,
and keeps it while it waits in the engine's staging register and while it
runs. The decode and launch cycles are given in the specification (sections
*AXI4-Lite timing* and *Cycle timing*). Changing the bit therefore affects only
descriptors launched later. Software finds the ECO revision by writing the
bit and reading it back.

Firmware that sets the bit must give every loop level that encloses a
zero-count load a loop-back target at or before that load. Otherwise the
level re-enters with its previous count and runs, as the specification's
ECO section describes.
