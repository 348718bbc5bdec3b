Run r11: 16-byte blocks at spread host latency, and the rebuilt base and ECO
============================================================================

Release 1.0 packed contiguous 16-byte blocks at 15.94 of 16 bytes per engine
per cycle at the contracted host latency of 237 cycles, but at 14.95 when each
latency was drawn from 1 to 237 cycles. The specification's goal for both is
15.84. This record gives the cause, the change to the landing buffer and the
byte packer, and the layouts of both revisions on the changed RTL.

The cause
---------

A host returns each tag's responses in request order, so a late line holds
back the lines behind it, which then arrive back to back. In release 1.0 the
response write won the single-port landing array, so every response of such
a run took a cycle in which the packer wanted to read a line that had already
landed. At 16 bytes per cycle the packer has no cycle to make up a lost read.

The landing probe (``make landing-probe-1.0`` and ``make landing-probe``)
counts, in the spread-latency run of 32 descriptors of 4 KiB per engine, the
cycles in which the packer wanted a landed line and did not get the array:

.. list-table::
   :header-rows: 1

   * - Release
     - Responses per engine
     - Wanted reads not issued, engines 0 / 1 / 2
     - Longest run of responses
     - Bytes per engine per cycle
   * - 1.0
     - 2,048
     - 1,026 / 1,008 / 1,045
     - 22
     - 14.949 (run fails)
   * - 1.1
     - 2,099 to 2,105
     - 267 / 262 / 261
     - 22
     - 15.899

In release 1.1 the reads that are not issued at once wait behind a full stage
and are absorbed by the ahead register (the specification, section Landing
buffer and byte packer).

The attempts
------------

Each attempt changed the RTL and the model together and ran the spread run
in the simulator with every output compared with the model in every cycle.
The first column is the run of 4 descriptors per engine that the bench's
``pack16`` test used until then. The second is the run now in the bench.

.. list-table::
   :header-rows: 1

   * - Attempt
     - 4 descriptors per engine
     - 32 descriptors per engine
   * - release 1.0
     - 15.059
     - 14.949
   * - response stage register, the packer's read first
     - 15.398
     - 15.676
   * - ahead line register alone
     - 15.535
     - 15.634
   * - stage and ahead register (released)
     - 15.634
     - 15.899
   * - ideal two-port landing array with the ahead register (bound only)
     - 15.693
     - not run
   * - stage and ahead register, slots released at the read
     - 15.574
     - not run

The ideal array shows that no landing scheme reaches 15.84 over 4
descriptors. Counts in the coalescer and the sequencer explained why: slots
never ran out (at most 63 in use), and the sequencer emits one block per
cycle, the packer's own rate for 16-byte blocks, so the requests run ahead of
the packer only by the first response's latency and by the packer's own
waits. The measurement therefore has to be long against 237 cycles, and the
spread run uses 32 descriptors per engine. Over seeds 2 to 5 of the
simulator the released change read 15.850 to 15.902 at 16 descriptors and
15.886 to 15.920 at 32. Releasing a slot when its line is read, not when the
packer steps past it, changed nothing and was not kept.

The base layout
---------------

The stage and ahead registers add 3,072 flops. Synthesis gave 99,500 cells
(36,627 registers) against 89,801 for release 1.0. Runs r11a to r11f took
an outline that the floorplan sized from that area, 2% wider and taller than
the freeze's (section Slews and the outline), at 55.9% at the floorplan and
57.0% placed. The placed picture shows the same columns and channels as
release 1.0's.
Global routing reported 1,966 over the adjusted capacity (859 for release
1.0), with the tightest spot at the spine's west edge at 129%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (flow)
     - Hold at FF / SS (flow)
     - Router violations
   * - r11a
     - release 1.1 RTL, release 1.0's scripts
     - -3.7 ps (a clock gate enable behind ``cpl_ready``)
     - +2.3 / -2.5 ps (a merge stage input)
     - 0
   * - r11b
     - the resizer's setup repair (sizes and threshold swaps) and hold
       repair to 4 ps after routing
     - -3.5 ps, setup repair changed nothing
     - +9.3 / +18.5 ps, 3,176 hold buffers
     - 0
   * - r11c
     - the two gates of the missing path to SLVT in place, then the same
       hold repair
     - +11.3 ps
     - +9.3 / +18.5 ps
     - 0

::

  r11a, slow corner
  cpl_ready (in)                         984.8
  hold25990 HB4xp67                     1063.5   (76.3 ps, a hold buffer)
  input2194 HB1xp67_SL                  1089.7
  _121181_ OR2x2_L                      1121.5
  _152799_ OA21x2_L                     1162.6
  clockgate$_154/ENA                    1165.8   required 1162.1, -3.7 ps

Run r11c's loop keeps +168.4 ps to the cache address, +192.0 ps to the level
registers and +255.0 ps to the block register after routing (at least 100 ps
asked for). The project's checks pass on it: the four-state reset check, the
floorplan check, the scan flush through all 32 chains, the flow check
(+16.7 ps setup at SS, +9.0 ps hold at FF on the extracted wires) and the
equivalence proof of the routed netlist. At the end of routing 5,247 cells
(4.1%, 2.8% of the cell area) have the SLVT flavour, the rest LVT, 2,374 clock
gates drive 36,179 of the 36,627 flops, and utilization is 59.1% of that
larger core (``make stats``).

Slews and the outline
---------------------

Sign-off's timing and electrical groups on run r11c (``--only
slack,electrical``) passed timing (+23.2 ps setup at SS, +9.6 ps hold at FF)
but found 13 pins over the 0.32 ns slew limit at SS, 0.40 ns at worst. The
nets lay between the spine's south pins and column 1's response stage: the
closing stage's hold repair had added 3,176 buffers and routed 6,238 nets
again, and some came back from the router at five times their length
(net27078 on run r11e: 44 um apart, 250 um of wire on M2 to M7, 46 fF).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Pins over the slew limit (flow, SS)
   * - r11c
     - one slew repair before the hold repair
     - 10 (sign-off: 13)
   * - r11e
     - a second slew repair on the routed wires, 25 ps margin
     - 10, after 219 nets were taken up
   * - r11f
     - rounds that take up only the pins that are over
     - 20, 11, 6 and 1 before the four rounds

Run r11f also showed that the floorplan had sized the core from the
synthesized area at 56%, so the die had grown to 605.394 x 138.240 um, over
the specification's die_area_um2 goal of 80,620.6 um2. Runs r11a to r11f are
therefore not in the outline. The floorplan now holds the freeze's 486 rows
of 10,935 sites whatever the synthesized area. In that outline (run r11g)
the design fills 58.2% at the floorplan and 59.2% placed, global routing
reports 3,481 over the adjusted capacity with the tightest spot at 138%
(x 333 um, y 45 um, at the spine's west edge), and setup reads +28.6 ps at
SS on the global routes. The detailed router needed more passes than before
(277 violations after 13 minutes, against a few dozen in the larger
outline). The release runs (r12a and r12b) build this layout from a clean
checkout.

The ECO on the new base
-----------------------

On run r11c's base (the larger outline), the ECO's derivation ran unchanged (353 gates and 7 registers,
the three engines with 16, 19 and 29 selects). Its layout script stopped in
the threshold swaps, because a path under its 15 ps setup margin now starts
at the ``cpl_ready`` port, which has no cell. With ports passed over, the ECO
(run r11d) placed 360 new cells, moved 70 base cells to SLVT and sized 2,
and ended at +6.3 ps setup at SS in the flow, +9.3 ps hold at FF, and
+20.3 ps and +19.9 ps on the loop to the cache address and the level
registers. The project's count is 70 changed base cells of the limit of
1,269.

Not run
-------

The adverse latency sequence of review item L6 and a run of 60 responses in
a row (L4) were not simulated. Release 1.0's layout was not rebuilt here for
the threshold mix and the gating figures.
