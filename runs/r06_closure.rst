Run r06: closing the base revision's sign-off misses
====================================================

Run r04 ended in SIGNOFF FAIL on the power grid (VSS drop, two DRC rules),
on rows not yet seen to pass, and on a flow check that disagreed with
sign-off. Each class was traced to its cause and fixed there. The layout was
then built again from synthesis at commit a01c022 with the packer fix of
commit c676e8b (run r06b); an intermediate build with the first form of the
new SRAM grid is run r06a.

SRAM supply pins and the VSS drop
---------------------------------

The fakeram supply pins are horizontal M4 bars across the whole macro,
alternating VDD and VSS every 0.384 um. The old SRAM grid joined them with
M5 straps to 1.6 um M8 straps over the macro, which in turn met the core's
M9 straps wherever one crossed. Read from the floorplan database (every
supply pin of every SRAM against the M4 to M5 vias of its net, and every
SRAM strap against the vias above it):

::

  SRAM u_cpl_queue.u_sram.u_macro  fakeram7_256x32  MY  VDD pins 55 joined 55  M8 4 to_M9 4  VSS pins 55 joined 55  M8 4 to_M9 0
  SRAM u_ucode_store.g_bank\[1\].u_sram.u_macro  fakeram_256x64  MY  VDD pins 55 joined 53 ...  VSS pins 55 joined 53 ...
  SRAM_SUPPLY pins 2563 joined 2551

The completion-queue SRAM is 8.36 um wide and stood between two VSS M9
straps, so its VSS straps had no way up at all: that was the 66% drop. The
12 unjoined pins sat at the facing edges of SRAMs stacked 0.54 um apart,
where each grid's 1 um halo reached over the neighbour's edge pins and the
tool removed the vias (PDN-0195).

The SRAM grid now has M5 straps as before, 0.16 um M6 straps in place of
the M8 straps, and stacks from M6 to every M9 strap that crosses them. It
reaches 0.2 um past an SRAM's north and south edges. A stack of control
SRAMs narrower than the M9 pitch and a strap moves east until a whole strap
of each rail crosses it (the completion queue moved 2.16 um). The
floorplan's power check counts both per SRAM into
``reports/sram_supply.txt`` and fails on any miss. On the old grid it
failed (12 pins, and the completion queue's VSS with no stack); on the new
one, for all 21 SRAMs in all four orientations that the floorplan uses
(R0, MY, MX, R180):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Master
     - Orientations
     - Supply pins joined per SRAM
     - M6 straps with a stack to M9, VDD and VSS
   * - 12 landing and output
     - fakeram7_64x256
     - MX, R180
     - 61 of 61, 61 of 61
     - 4 of 4, 5 of 5
   * - 3 caches, 4 store banks
     - fakeram_256x64
     - MY, R0
     - 55 of 55, 55 of 55
     - 4 of 4, 4 of 4
   * - descriptor queue
     - fakeram_256x128
     - R0
     - 109 of 109, 110 of 110
     - 8 of 8, 8 of 8
   * - completion queue
     - fakeram7_256x32
     - MY
     - 55 of 55, 55 of 55
     - 4 of 4, 4 of 4

DRC in the grid's stacks
------------------------

rule/M6.W.2 came from every stack between the old SRAM grid's M5 and M8
straps: its M6 pad was as tall as the 1.6 um M8 strap, against a 640 nm
limit. The router's V8 markers came from old SRAM grid M8 straps that ended
under an M9 strap beside the core's M8 strap and its vias. The first form of
the new grid (run r06a) still let an M6 strap run past the SRAM into the
rows, where its end met a rail's stack (42 router markers on V8 and M6 bends
at the descriptor queue's east edge). Each M6 strap is now centred on a rail
of its own net, so that a rail's stack lies inside the strap it meets, and
the stacks to M9 take at most two cut columns.

Sign-off's deck reads a fifth of the die's windows. To see every place where
the geometry repeats, the kit's deck was also run, outside the project,
over the whole die on the M4 to M9 layers of the final GDS, before and
after. Classes that the old layout also had in the same numbers (the deck's
auxiliary via rules, M4.W.3, M8.W.2, M8.S.6 and M8.S.8 among them) are left
out:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run r03 layout, whole die
     - Run r06b layout, whole die
   * - M6.W.2
     - 3,307
     - 0
   * - V8.S.1-2
     - 36
     - 0
   * - V8.W.1
     - 24
     - 0
   * - M6.AUX.3 (M6 bends)
     - 0 (20 in run r06a)
     - 0

rule/V7.M7.EN.1 was not reproduced by this whole-die run on either layout,
so its absence here proves nothing; sign-off's own DRC judges it. The
router's own report went from 32 violations to 0.

The flow check against sign-off
-------------------------------

The project's flow check read -71.3 ps of hold at FF and -110.4 ps at SS
and 106 supply pins without a net, where sign-off passed. Its worst hold
path ran from ``u_csr.response_toggle`` to ``u_axil_port.response_seen``:
the check put the clk tree's arrival there at 133.7 ps, against 237.5 ps
with the flow's own extracted wires. The check extracted the DEF itself,
and that extraction gave the clock nets, which carry the tree's non-default
rule, no wire capacitance at all (``clknet_0_clk``: wire capacitance
0.000 fF). The check was wrong: it now reads the flow's extracted wires and
loads one corner a session, as sign-off does.

The 106 supply pins were real. The scan-out buffers (32) and the SRAM clock
buffers (21) were created by script after the power grid's global_connect,
so their VDD and VSS pins had no net in the netlist, although the rails
touched them. Each script now runs global_connect after it adds a cell.

.. list-table::
   :header-rows: 1

   * - Flow check
     - Run r03 layout
     - Run r06b layout
   * - hold at FF
     - -71.3 ps
     - +1.6 ps
   * - hold at SS
     - -110.4 ps
     - +3.2 ps
   * - setup at SS
     - +61.3 ps
     - +9.8 ps
   * - supply pins without a net
     - 106
     - 0
   * - router violations
     - 32
     - 0

Feeding from the chip grid's pads
---------------------------------

Run r04 fed each rail over all of its M9 pin shapes, which leaves the
grid's horizontal paths untried. Sign-off now feeds the rails at the chip
grid's pads only (integration notes, section Power): 16 um pads 50 um apart
for each rail, 144 points on VDD and 126 on VSS. On run r06b that read:

::

  fail drop/VDD: 119.37 % (at most 3), 836 mV at u_ucode_store.g_bank[3].u_sram.u_macro (51.24, 23.328)
  fail drop/VSS: 446.54 % (at most 3), 3.13e+03 mV at u_ucode_store.g_bank[0].u_sram.u_macro (22.52, 22.944)

The drop was worst behind the control column and grew with the distance from
a pad in every 50 um column. The core's M8 straps, the grid's only
horizontal power layer above M2, stopped at every SRAM (the SRAM grids claim
the area) and at the last M9 strap that they met, and the control SRAMs
stand as tall as the core. An M9 strap without a pad therefore reached one
only over the 18 nm M1 and M2 rails. The old SRAM grid's own M8 straps had
hidden this while every strap was fed. The power check now fills every gap
in an M8 strap's line with M8 of the same width, from the net's first M9
strap to its last (68 gaps on VDD and 74 on VSS), and puts the core's via on
every M9 strap of the net that a fill crosses whole. The SRAM grid's M6
straps are centred on rails midway between two M8 straps, 2.565 um from
either. The whole-die run of the upper layers over this grid found only the
classes of the table above.

Closing repairs after routing
-----------------------------

Run r06b also missed three small items at sign-off: slews of up to 332 ps
on 14 scan-enable pins against 320 ps, an input (``m_axis_tready``) that
reached three gates with no buffer, and hold in shift mode at FF from
``scan_in[30]`` by 1.3 ps. The scan enable is held at 0 by the functional
constraints, so the flow's repairs never saw its slews; repair had merged
the port's buffer into its logic. After routing, on extracted wires, the
flow now buffers every input that reaches a logic gate, puts a hold buffer
on each scan input, lifts the scan enable's case and repairs slews with a
fifth of the limit in hand, moves only the new cells and routes the touched
nets again. On run r06c that took 33 port buffers and 18 slew buffers, and
97 nets were routed again. A first form that buffered every input that
reached anything but a buffer took 749 buffers and left setup at -30.1 ps.

Runs r06b and r06c
------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Run r03
     - Run r06b
     - Run r06c
   * - setup at SS
     - +43.9 ps
     - +9.4 ps
     - +44.0 ps
   * - hold at FF
     - +3.5 ps
     - +1.5 ps
     - +2.9 ps
   * - loop: cache address, level registers, block register
     - +182.1, +201.7, +253.8 ps
     - +154.4, +162.0, +205.6 ps
     - +182.7, +172.6, +237.8 ps
   * - crossing, clk minus axil_clk at SS and FF
     - 7.0, 7.8 ps
     - 3.3, 13.0 ps
     - 10.1, 12.0 ps
   * - hold buffers (SRAM, scan, functional, crossing)
     - 12,416 (2,157, 4,672, 5,170, 269)
     - 10,581 (2,627, 3,577, 4,129, 171)
     - see the sign-off record
   * - global route overflow (reduced capacity)
     - 548 tracks
     - 796 tracks
     - 820 tracks
   * - router violations
     - 32
     - 0
     - 0

Run r06b is commit a01c022; run r06c is commit 65efa53. The loop keeps
more than 170 ps at SS for the ECO.
