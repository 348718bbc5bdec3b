Run r04: the whole sign-off run
===============================

The sign-off command ran whole (``signoff run signoff/dtpack.toml``) twice on
the routed three-engine layout of run r03.

The first run read a database whose SRAM clock buffers carried the name of
their own net. Every check that reads the final netlist (rtl, structure,
crossings, equiv, power, ir and the final netlist's gate-level runs) then
stopped in the netlist reader:

::

  ERROR: Cannot add cell `\g_column[0].u_engine.u_landing_buffer.u_array_high.u_macro_clock'
  because a signal with the same name was already created

The clock-tree script now names the buffers apart, and the flow was run
again from the clock tree. The second run read that database.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - bench, coverage, design, lock, size, placement, grid, lvs, corners, macros
     - pass
     - pass
   * - rtl, equiv, gatesim, power
     - could not run (netlist reader)
     - pass
   * - slack
     - hold at SS -8.6 ps on 163 ends
     - pass, setup and hold in both modes at SS and FF
   * - electrical
     - 8 pins at 0.340 ns of slew, 26 unbuffered scan outputs
     - pass
   * - parasitics
     - 21 SRAM clock nets without parasitics
     - pass
   * - structure
     - could not run
     - six constant outputs, host_req_addr[5:0]
   * - crossings
     - could not run
     - 474 crossings between clk and axil_clk read as unrelated
   * - ir
     - could not run
     - VDD within 3%, VSS 66.3% (464 mV) at the completion-queue SRAM

The constant outputs are the always-zero low bits of a 64-byte line
address; they are now allowed with that reason. The clocks come from one
source at a fixed phase, which the configuration now declares
(``related_clocks``). Neither change has been seen by a later run. The VSS
drop points at the completion-queue SRAM, whose VSS pins reach the grid
through too little metal; the flow's own drop analysis showed SRAM supply
pins with unjoined metal as well. It is not fixed.

The DRC deck, run on 168 of the die's 840 windows, found two rules that
stock blocks do not break, both in the power grid's stacks along the top
edge of engine 1's landing SRAMs:

::

  rule/M6.W.2: 336 of 'Max. vertical width of M6 : 640nm' at (277.61, 48.08)
  rule/V7.M7.EN.1: 82 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The run ended in SIGNOFF FAIL, mostly on pending rows that no longer failed
(rtl, equiv, gatesim, power, slack, electrical, parasitics, routing), which
were then removed; the floorplan fault's build lacked the placed DEF, which
the project's copy leaves out over 1 MB, and now names it (seen to pass with
``--only faults``); runs/signoff.csv had no row.

Not yet fed from points at the chip grid's pitch: both rails were fed over
all their M9 pin shapes, which understates the drop of the rest of the grid.
The checks that the second run had not reached when this record was written
are listed in ``signoff/pending`` from the router's own report (32 V8
violations).
