Run r03: three engines through detailed routing and GDS
=======================================================

The flow ran at three engines from synthesis with clock-gate inference to a
routed, extracted database and GDS. The floorplan puts the cache beside the
landing pair (the core is 131.22 um tall, under the stacked column's 150
um), a placement region keeps each sequencer beside its cache pins, the SRAM
clock pins are tapped two tree stages ahead of the registers that feed them,
and a buffer chain at the axil_clk root matches the two trees at the
crossing registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast / slow (ps)
     - Loop: cache address / level registers / block register (ps)
     - Cells
     - Hold buffers
   * - placement
     - +55.3
     - -14.6 / -7.9 (ideal clocks, not repaired)
     - +195.7 / +160.0 / +204.7
     - 96,712
     - 0
   * - clock tree and repair
     - +3.1
     - +4.5 / +9.0
     - +168.6 / +200.8 / +219.7
     - 96,693
     - 7,746
   * - global route
     - +6.6
     - +4.9 / +16.0
     - +192.9 / +201.1 / +261.5
     - 97,302
     - 12,416
   * - final, extracted
     - +43.9
     - +3.5 / +13.5
     - +182.1 / +201.7 / +253.8
     - 97,300
     - 12,416

Slacks are the flow's own, at SS and FF with 5% OCV, 10% on the SRAMs and
27/8 ps of uncertainty; cells are standard cells without taps, fill, clock
tree and hold buffers. The placed count as the plan defines it is 96,712.
Every repair saw 127 ps of setup uncertainty on the loop's capture pins (27
plus the 100 ps held back for the ECO), all 8,515 loop nets were dont_touch
during hold repair, and no hold buffer and no clock-gate enable sits on the
loop at any stage.

Clock trees, clk minus axil_clk insertion delay at the crossing registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow (ps)
     - Fast (ps)
   * - clock tree
     - -13.5
     - -2.7
   * - global route
     - +4.9
     - +10.5
   * - final
     - +7.0
     - +7.8

Causes and fixes along the way:

* One tree stage ahead was not enough for the SRAMs: their inputs took 4,346
  hold cells, which crowded the pair channels. Two stages ahead halved that.
  Freeing the kit's HB delay cells took hold repair from 22,141 to 12,017
  cells.
* Gating the loop stack put clock-gate enables on the loop; it is excluded
  from inference.
* The placement repair pads hold as well as setup; hold is false-pathed in
  that one step so that placement adds no hold buffer.
* An M8 strap on a rail cut that rail off from M9; the M8 straps over the
  rows are 0.12 um wide and sit between two rails.
* The SRAM clock buffers first carried the name of their own net, which the
  netlist readers of sign-off refused (run r04); the buffers are now named
  apart.

Not met: global route left 548 tracks of overflow against the router's
reduced capacity on 412 edges (none against the physical tracks), and
detailed routing, which converged in 6 rounds, left 32 violations, all on V8
between the M8 and M9 power straps over engine 0's output channel (cut
spacing and overlap). Signal wiring is clean. The flow's own drop analysis
reported 316 mV on VSS and 5 SRAM supply pins with unjoined metal; that was
not investigated.
