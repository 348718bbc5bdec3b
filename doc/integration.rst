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
edge. Both must come from one source, with a rising edge of ``axil_clk`` at
every second rising edge of ``clk``, because the crossing between them is
timed as synchronous and has no synchronizer. The chip's clock tree must
deliver the two pins within 30 ps of each other, either way. The functional
constraints time the crossing with this skew as uncertainty between the two
clocks in both directions, on top of the common uncertainty: 57 ps for setup
(27 + 30) and 38 ps for hold (8 + 30). In scan shift both pins carry the
10 ns shift clock (100 MHz), and shift is timed with the pins aligned.

The port budgets count from the mean clock arrival at the block's port
registers, so the neighbors' budgets are valid for any insertion delay of the
block's tree.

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
* raise ``host_rsp_valid`` for each line within 237 ``clk`` cycles of the
  acceptance of its request.

``host_rsp_ready`` is high whenever the block is out of reset, because every
request has a landing slot reserved. A later response does not break the
function but lowers the throughput below the specification's goal. The
table gives the rate of one engine against the host latency, measured by
the testbench's pack16 run (``+test=pack16`` with ``+latency`` and
``+block``) on three engines with ``m_axis_tready`` held high. Each engine
packs 4 KB messages of contiguous blocks.

.. list-table::
   :header-rows: 1

   * - Host latency (cycles)
     - 8-byte blocks (bytes per engine per cycle)
     - 16-byte blocks (bytes per engine per cycle)
   * - 100
     - 7.98
     - 15.94
   * - 200
     - 7.98
     - 15.94
   * - 237
     - 7.98
     - 15.94
   * - 256
     - 7.98
     - 15.00
   * - 300
     - 7.98
     - 12.92
   * - 400
     - 7.98
     - 9.82
   * - 480
     - 7.98
     - 8.24
   * - 520
     - 7.57
     - 7.63
   * - 1 to 237, drawn uniformly (``+latency_min=1 +per_engine=32``, eight
       simulator seeds, ``make spread-latency``), all engines over the middle
       three quarters of the bytes
     - 7.962 to 7.995
     - 15.876 to 15.920

The other rows are measured at a steady latency.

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

In the ECO revision, firmware that sets ``CONTROL.skip_zero`` must give every
loop level that encloses a zero-count load a loop-back target at or before
that load, so that the load runs again in every iteration. The hardware
cannot see a program that breaks this rule: such a level re-enters with its
previous count and runs.

Power
-----

VDD and VSS enter the block only on its M9 straps, which run north to south
across the whole outline, 1.6 um wide. VDD straps are centred at
0.81 + 10.8k um from the die's west edge and VSS straps at 6.21 + 10.8k um.
The chip's grid must land on them through pads at least 16 um square, with a
pad on each rail every 50 um in both directions and the rails' pads 25 um
apart east to west. The block's drop is signed off fed at exactly such pads:
three rows centred 17.77, 67.77 and 117.77 um from the south edge, VDD pads
centred about 22.4 + 50i um and VSS pads about 47.4 + 50i um from the west
edge. Each pad feeds every strap of its net that lies wholly under it, at the
pad's centre line and at its north and south edges (the list is generated by
``scripts/power_sources.py``). The drop inside the block at these points is
given in the sign-off record. The chip's own drop down to the landing points
adds to it, so the top level must budget the 3% per rail between the two.

Inside the block, the M9 straps join M8 straps 1.6 um wide every 2.7 um (the
nets alternating), which carry the current east and west to the pad straps;
the rails reach them through via stacks to M7 straps every 2.7 um, and each
SRAM through M5, M6 and M7 straps of its own. The block uses M8 for power
alone.

Hand-off views
--------------

The views of a revision are written from its final routed database and GDS by
``make views``. The base revision's go to ``build/views/base``. Another
revision names its own database, output folder and sign-off run
(``VIEWS_ODB``, ``VIEWS_DIR`` and ``VIEWS_IR``), and the ECO revision's views
go to ``build/views/eco``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``dtpack.gds``
     - the merged layout that sign-off judged
     - the chip's GDS merge
   * - ``dtpack.lef``
     - outline, pins, and an obstruction over the whole outline on every
       layer from M1 to M9
     - floorplan and routing of the top
   * - ``dtpack_ss.lib``, ``dtpack_ff.lib``
     - timing models of the functional mode at the slow and fast corners
     - synthesis and timing of the top
   * - ``dtpack.v``
     - flat netlist without taps, decaps, fill and supply connections
     - flat timing and gate-level simulation of the top
   * - ``dtpack_ss.spef``, ``dtpack_ff.spef``
     - extracted wires of every net that joins two pins or more
     - flat timing with ``dtpack.v``
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the committed constraints of the two modes
     - timing of the block on its own
   * - ``reports/MODE_CORNER.rpt``
     - setup and hold of each mode at each corner, with the constraints as
       read beside it (``.sdc``)
     - the block's timing at hand-off
   * - ``reports/ir/``
     - static drop on VDD and VSS from the sign-off run
     - the block's supply drop at hand-off

Signal pins lie on M4 to M7 along the edges given under Pin order. VDD and
VSS are the M9 straps of the block's grid, 1.6 um wide at a 10.8 um pitch,
and the top's grid must land on them, since the block's obstruction leaves no
room for top-level wires over the outline.

Each timing model is written in a session that holds only its own corner's
libraries. With both corners loaded in one session, the fast model was seen to
carry the slow corner's minimum clock periods. The models are written from the
functional constraints with the ``set_driving_cell`` lines removed, so that no
driver outside the block is counted into the arcs. With the present layout
tool a model written with the drivers came out the same. Setup, hold and
clock-to-output are given at the clock pins and include the block's clock
tree. ``scan_en`` is held low in functional mode, so the models have no check
on it, and ``host_req_addr[5:0]``, which are always zero, have no arc. Scan
shift is timed in the block's own reports only.

Every SRAM is timed from a Liberty view characterized at the typical corner
only, with its delays and checks derated by 10%, and sign-off reports the
paths through an SRAM as estimates. The arcs of the timing models and the
setup and hold figures of the timing reports that such paths set are
estimates in the same way.

The wires are extracted in each corner's session. ASAP7 has one set of
extraction rules, so the two SPEF files hold the same wires and differ only in
rounding.

The timing reports read the committed constraints as sign-off reads them, in
one session for each mode and corner, with clocks propagated and the wires
read again after the constraints. Both constraint files source sign-off's
SDC procedures, which place each port budget at the mean clock arrival of the
port registers (see Clocking). The constraints written beside each report give
that arrival as a reference pin, so they can be read without those
procedures.

The drop report is copied from the sign-off run's own output
(``build/signoff/dtpack/ir`` for the base revision). The target fails if it is
missing or older than the database.

After writing, the target checks the views with OpenROAD and fails on any
finding:

* every file is present and not empty
* the GDS holds the structure ``dtpack``
* the netlist has the layout's signal ports and cells
* each SPEF has every net of the layout that joins two pins or more
* each model loads at its corner, with every port, the supply pins VDD and
  VSS, ``clk`` and ``axil_clk`` marked as clocks, and a setup and a hold check
  at every other input that the functional constraints do not hold constant
* the LEF has every port with its shapes, and VDD and VSS as power and ground
* the copied constraints equal the committed files
* every timing report holds setup and hold paths
