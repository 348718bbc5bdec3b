Run r05: hold buffers by class, and the clock trees
===================================================

The layout of commit d4fc638 was built again from synthesis and gave the
figures of run r03 exactly (7,746 hold buffers after the clock tree, 12,416
after global routing). ``scripts/hold_classes.tcl`` then followed every hold
buffer (instances named ``hold*``) through the logic to the ends that it
pads, and sorted it by the class of those ends. A buffer whose ends are of
more than one class counts as mixed. For each padded end it also took the
worst hold path over both corners and, going back from the end, counted the
buffers whose delay that path could lose while keeping the flow's 3 ps hold
margin. These are called surplus below. The count ignores the load that a
buffer puts on its driver.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class of the padded ends
     - Clock tree
     - Global route
     - Final, extracted
     - Surplus at final
   * - SRAM inputs
     - 2,133
     - 2,157
     - 2,157
     - 1,499
   * - scan inputs (SI)
     - 2,922
     - 4,672
     - 4,672
     - 2,948
   * - functional register paths
     - 2,482
     - 5,171
     - 5,170
     - 3,013
   * - crossing between clk and axil_clk
     - 97
     - 268
     - 269
     - 183
   * - output port
     - 0
     - 1
     - 1
     - 1
   * - mixed
     - 112
     - 147
     - 147
     - 11
   * - all
     - 7,746
     - 12,416
     - 12,416
     - 7,655

Functional register paths are the largest class, and they and the scan
inputs doubled at global routing. The repair on the global routes found few
ends that missed hold, yet padded thousands that met it:

::

  [INFO RSZ-0046] Found 103 endpoints with hold violations.
        8 |       4 |    1330 |  ...  |   5.673 |   0.000 | ...
       21 |      11 |    4677 |  ...  |   5.662 |   0.000 | ...
  [INFO RSZ-0032] Inserted 4677 hold buffers.

Every end met the 3 ps margin after 1,330 buffers. With any hold margin of
zero or more, the repair also pads the ends that meet the margin narrowly. Of the
4,677 buffers added there, 161 were still needed on the extracted wires.

Fix
---

The repair on global routes was run with a hold margin of -0.1 ps
(``HOLD_SLACK_MARGIN`` for that stage alone), so that it mends the ends that
miss hold and pads none that meet it. The clock-tree stage kept its 3 ps.
The flow then ran on through routing and the final report.

.. list-table::
   :header-rows: 1

   * - Final, extracted (flow's own figures)
     - Before
     - After
   * - hold buffers
     - 12,416
     - 9,359
   * - SRAM / scan / functional / crossing / port / mixed
     - 2,157 / 4,672 / 5,170 / 269 / 1 / 147
     - 2,158 / 3,484 / 3,445 / 142 / 1 / 129
   * - buffers added on the global routes
     - 4,677 (103 ends below 3 ps)
     - 1,620 (55 ends below -0.1 ps)
   * - setup, slow corner
     - +43.9 ps
     - +31.4 ps
   * - hold, fast / slow corner
     - +3.5 / +13.5 ps
     - +3.3 / +13.9 ps
   * - loop: cache address / level registers / block register
     - +182.1 / +201.7 / +253.8 ps
     - +183.9 / +204.8 / +251.5 ps
   * - crossing, clk minus axil_clk, slow / fast
     - +6.9 / +7.7 ps
     - +6.6 / +7.8 ps
   * - router violations
     - 32 (V8, power grid)
     - 32 (V8, power grid)

Hold still meets the 3 ps margin at both corners after extraction, and the
loop keeps more than 100 ps. The lower setup slack comes from routing and
stays positive.

Channels beside the SRAMs
-------------------------

Density is the area of the standard cells whose centres lie in the gap
between two macros side by side, taps and fill aside, over the area of that
gap. The gap runs over the height that the two macros share.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width x height (um)
     - Density before / after
     - Hold buffers before / after
   * - engine 0, landing pair
     - 24.0 x 46.8
     - 41.7% / 41.5%
     - 66 / 21
   * - engine 0, output pair
     - 24.0 x 46.8
     - 59.3% / 59.0%
     - 655 / 588
   * - engine 1, landing pair
     - 24.0 x 46.8
     - 55.4% / 53.3%
     - 1,565 / 1,162
   * - engine 1, output pair
     - 24.0 x 46.8
     - 58.3% / 57.4%
     - 537 / 359
   * - engine 2, landing pair
     - 24.0 x 46.8
     - 39.2% / 38.3%
     - 472 / 296
   * - engine 2, output pair
     - 24.0 x 46.8
     - 56.7% / 56.5%
     - 457 / 419
   * - engine 0, cache and landing pair
     - 28.9 x 42.0
     - 8.7% / 8.7%
     - 55 / 55
   * - engine 1, cache and landing pair
     - 28.9 x 42.0
     - 9.5% / 9.5%
     - 51 / 50
   * - engine 2, landing pair and cache
     - 28.9 x 42.0
     - 6.7% / 6.7%
     - 6 / 4
   * - completion queue and engine 0 cache
     - 24.0 x 42.0
     - 28.2% / 28.1%
     - 33 / 21
   * - store banks 0 and 3
     - 12.0 x 42.0
     - 28.0% / 27.9%
     - 31 / 23
   * - store bank 1 and descriptor queue
     - 12.0 x 42.0
     - 44.3% / 44.0%
     - 116 / 94
   * - store bank 2 and descriptor queue
     - 12.0 x 41.5
     - 12.9% / 12.8%
     - 209 / 199

Engine 1's landing channel holds 923 SRAM hold buffers, more than all other
channels together. Its SRAM clocks missed their target after the clock tree
(``4_sram_clocks.rpt``): the high half came out at 447.6 ps against a target
of 411.5 ps, and the low half, tapped at the root of the engine's gated
tree, at 429.7 ps against 411.7 ps. The buffer that stands beside the tap
drives the whole wire to the SRAM, which costs more than the two stages that
the lead is meant to gain.

Clock trees
-----------

``scripts/clock_trees.tcl`` reads the final database and its extracted
wires at one corner a session, without the derates of the constraints, and
takes the rising clock arrival at every register and SRAM clock pin. Figures
of the layout before the fix:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion delay (ps)
     - Skew (ps)
     - Registers alone (ps)
     - SRAM clock pins (ps)
   * - clk, slow
     - 33,391
     - 335.7 to 490.3
     - 154.6
     - 433.2 to 490.3
     - 335.7 to 441.7
   * - clk, fast
     - 33,391
     - 216.2 to 286.2
     - 70.0
     - 248.0 to 286.2
     - 216.2 to 263.2
   * - axil_clk, slow
     - 179
     - 435.9 to 439.3
     - 3.4
     - 435.9 to 439.3
     - none
   * - axil_clk, fast
     - 179
     - 252.7 to 257.8
     - 5.2
     - 252.7 to 257.8
     - none

The skew of clk over all its sinks is mostly the lead given to the SRAM
clocks on purpose. After the fix the figures move by less than 4 ps (clk at
the slow corner 332.7 to 491.3 ps, at the fast corner 213.6 to 287.3 ps).

Open
----

* The hold margin of the repair on global routes was set on the command line
  for this run. Set in the stage's hook it has not been run.
* On the layout after the fix 4,608 hold buffers still count as surplus
  (SRAM 1,468, scan 1,719, functional 1,355), most of them from the
  clock-tree stage, whose repair pads with the same margin on estimated
  wires. Lowering that margin was not tried, because hold after extraction
  would then rest on the global-route repair alone.
* The SRAM clocks of engine 1's landing pair are not fixed.
* Sign-off's slack and electrical checks on the layout after the fix had not
  finished when this record was written, so hold after the fix rests on the
  flow's own extracted figures alone.
