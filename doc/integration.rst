Datatype pack engine integration notes
======================================

``dtpack`` is a flat hard block that fills the channel between the host DMA
unit (south) and the packetizer (north). Its outline is fixed at RTL freeze
and its east edge has no pins. The NIC carries two copies, one per 400G port;
each is delivered with the same views.

Pin order
---------

The pin order below is the one agreed with both neighbors, and the floorplan
script places the pins in exactly this order. Pins on the south and north
edges are centred on the spine, in the middle of the strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
   * - south
     - M5
     - west to east: ``host_req_valid``, ``host_req_ready``,
       ``host_req_tag[0:2]``, ``host_req_addr[0:47]``,
       ``host_rsp_data[0:255]``, ``clk``, ``host_rsp_data[256:511]``,
       ``host_rsp_tag[0:2]``, ``host_rsp_valid``, ``host_rsp_ready``
   * - north
     - M7
     - west to east: ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tid[0:2]``, ``m_axis_tuser[0:15]``, then for each byte *k*
       from 0 to 63, ``m_axis_tkeep[k]`` followed by
       ``m_axis_tdata[8k:8k+7]``
   * - west
     - M4
     - north to south: ``axil_clk``, ``axil_rst_n``, the AXI4-Lite write
       address, write data, write response, read address and read data
       channels (valid, ready, then the bus, lowest bit first), then
       ``desc_valid``, ``desc_ready``, ``desc_data[0:127]``, ``cpl_valid``,
       ``cpl_ready``, ``cpl_data[0:31]``, ``rst_n``, ``scan_en``
   * - west
     - M6
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, chain 0 at the bottom
       of the core, spread evenly over its height
   * - east
     -
     - none

Clocking
--------

``clk`` enters at the middle of the south edge and ``axil_clk`` on the west
edge. Both must come from one source, with the rising edges of ``axil_clk``
aligned to every second rising edge of ``clk``, because the crossing between
them is timed as synchronous and has no synchronizer. In scan shift both pins
carry the 10 ns shift clock. The port budgets count from the mean clock
arrival at the block's port registers, so the neighbors' budgets are valid
for any insertion delay of the block's tree.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside the block (input and output)
   * - host request and response
     - ``clk``
     - 410 ps
   * - flits
     - ``clk``
     - 360 ps
   * - descriptors, completions, ``rst_n``
     - ``clk``
     - 500 ps
   * - AXI4-Lite, ``axil_rst_n``
     - ``axil_clk``
     - 900 ps
   * - scan, mode ``shift``
     - shift clock
     - 4 ns

Resets
------

``rst_n`` is shared with the host DMA unit and the packetizer, and must be
held low for at least two ``clk`` cycles. At every ``clk`` edge at which it is
low, no handshake counts on any ``clk`` port, on either side. No host read is
outstanding across a core reset. ``axil_rst_n`` resets the AXI4-Lite front end
alone; the core keeps running. Both resets are synchronous to their clocks.

Host DMA unit
-------------

The host DMA unit must:

* accept requests on ``host_req_*`` as a valid/ready interface; a request is a
  64-byte aligned line address and a 3-bit tag (the engine index);
* return exactly one 64-byte line for each request, in request order for each
  tag, with any interleaving between tags;
* return each line within 400 ``clk`` cycles of the acceptance of its request.

``host_rsp_ready`` is high whenever the block is out of reset, because every
request has a landing slot reserved. A later response does not break the
function but lowers the throughput below the specification's goal.

Packetizer
----------

Flits are 64 bytes on ``m_axis_tdata``, with ``m_axis_tid`` as the engine and
``m_axis_tuser`` as the descriptor's message identifier. Flits of different
messages interleave, and ``m_axis_tlast`` marks the last flit of each
message. Only that flit can be partial. The packetizer may hold
``m_axis_tready`` low for any time; the block keeps ``m_axis_tvalid`` and the
flit steady until it is accepted.

Firmware
--------

Firmware writes each program into the microcode store (low half, then high
half of each word), and queues descriptors naming the program by its store
address and last word index. It must not rewrite a program while a descriptor
that uses it is queued or running; a rewrite takes effect for the descriptors
dispatched after it. Completions may arrive in any order and carry the message
identifier.
