Run r02: six engines through placement
======================================

The flow ran at six engines, before the engine count was set (run r01), from
synthesis through floorplan, macro placement, pins, power grid, scan swap,
global placement, scan stitching and repair. It served to prove the flow and
to measure the loop path in a placed design.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - timing-driven global placement and repair
     - -23.5
     - -23.5
   * - the same, south pins moved 3.5 um
     - -74.0
     - -2,468
   * - setup repair before legalization
     - +73.2
     - 0

Times are at the slow corner with ideal clocks, scan flops, 5% derates, 10%
on the SRAMs and 27 ps of uncertainty. The loop path had +106.6 ps to the
cache address pins, +94.5 ps to the level registers and +150.2 ps to the
block register after the repair. In the run with the moved pins the worst
loop path, in engine 5, had +21.9 ps and spent four repeaters on its last
stretch, because the east engines' sequencer cells were placed 110 to 220 um
west of their caches:

::

  g_column[5].u_engine.u_sequencer.u_cache.u_macro/rd_out[48]  239.80
  ...
  load_slew31668/Y (BUFx3_ASAP7_75t_L)                         678.37
  rebuffer18415/Y (INVx4_ASAP7_75t_SL)                         739.20
  rebuffer26003/Y (INVx4_ASAP7_75t_SL)                         766.29
  rebuffer26004/Y (INVx4_ASAP7_75t_SL)                         804.56
  g_column[5].u_engine.u_sequencer.u_cache.u_macro/addr_in[5]  805.06

Fences that kept each engine's cells in its column made the worst slack
-900 to -1,700 ps and were dropped. The next run keeps the sequencer beside
its cache instead. The M8 straps covered rails of both nets over the rows, so
M8 was left over the SRAMs only, which the next run corrects. Clock tree,
routing and IR drop were not run.
