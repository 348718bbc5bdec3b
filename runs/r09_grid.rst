Run r09: a power grid with wide M8, and the release runs on it
==============================================================

Run r08 left one class open in the base revision: the static IR drop, 15.19%
on VDD and 27.49% on VSS against 3%, fed at the chip grid's pads only. The
record of run r08 names the cause: the rails' via stacks ran from M2 to M9
through M8, so that M8, the only horizontal power layer above M2, had to
stay 0.12 um wide to clear the stacks of the other net, and a row's current
had no wide metal to reach a pad strap up to 25 um away.

The grid
--------

The rails now stop at M7 (``flow/pdn.tcl``):

- M1 and M2 rails, as before;
- M7 straps 0.16 um wide every 2.7 um, the nets alternating, and a via stack
  at every crossing of a rail and an M7 strap of its net;
- M8 straps 1.6 um wide every 2.7 um, the nets alternating, which no stack
  crosses and no signal uses (signals route on M1 to M7);
- M9 straps 1.6 um wide every 5.4 um, the nets alternating, as before,
  which hold the chip's pads;
- over each SRAM, M5 straps to its M4 pins, narrow M6 straps centred on
  rails of their net, and M7 straps 0.288 um wide on the core's 2.7 um grid
  of M7 straps, joined by cuts to the core's M8, which runs on across the
  SRAMs.

Between two SRAMs stacked 0.58 um apart, the core grid kept 32 nm slivers of
its M7 straps, each with a cut to M8; the kit's deck, run on windows of the
floorplan's GDS, marked them (M7.W.5, 12 markers in a window over the
microcode store). The floorplan's power check removes them with their cuts
(6 slivers), and the same window then had no M7.W.5 marker. The other
markers in those windows were the stock rules (V7.M8.AUX.2 and the like)
and shapes cut by the window's own edge.

The floorplan's power check counts, for every SRAM and rail, the supply pins
joined to M5, the M6 straps with cuts to M7 and the M7 straps with cuts to
M8, and stops the flow on a miss (``reports/sram_supply.txt``). ``make
fault-grid`` takes the cuts of one M6 strap of microcode store bank 0 out of
the floorplan's grid and sees the check stop on its count (``VSS 55/55 3/4
3/3``), while the grid is still one piece.

Choosing the grid
-----------------

Each variant was judged before a layout run: the layout tool rebuilt the
grid on run r06c's routed database, and OpenROAD's ``analyze_power_grid``
solved it with the per-cell power, layer resistances and pad points of run
r08's sign-off drop run, as sign-off does. These estimates come from scratch
scripts that are not kept; only sign-off's own figures below are results.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Grid
     - VDD
     - VSS
     - Worst point
   * - r09-e1
     - rails to M7 straps 0.16 um every 5.4 um; M8 1.6 um every 5.4 um;
       SRAM M7 0.16 um every 5.4 um
     - 5.62%
     - 6.50%
     - SRAMs of the microcode store and completion queue
   * - r09-e2
     - e1, SRAM M7 every 2.7 um
     - 4.85%
     - 4.30%
     - rows east of engine 1's landing SRAMs
   * - r09-e3
     - e2, SRAM M6 0.288 um
     - 4.06%
     - 4.29%
     - as e2
   * - r09-e4
     - e2, M8 every 2.7 um
     - 2.48%
     - 3.92%
     - the first rows east of engine 1's landing SRAMs (27 mV): the
       nearest stack of a rail lay 8.5 um east of the row's end
   * - r09-e5
     - e2, M7 0.288 um
     - 3.02%
     - 4.08%
     - as e4
   * - r09-e6
     - e4, core M7 every 2.7 um
     - 2.41%
     - 2.33%
     - SRAMs (completion queue 16.9 mV, microcode store 16.3 mV)
   * - r09-e7
     - e4, all M7 0.288 um
     - 2.08%
     - 3.73%
     - rows
   * - r09-e8
     - e6, all M7 0.288 um
     - 1.66%
     - 1.95%
     - 
   * - r09-e9 (chosen)
     - e6, SRAM M7 0.288 um, core M7 0.16 um
     - 1.67%
     - 1.96%
     - 
   * - r09-e10
     - e6, SRAM M7 every 1.35 um
     - 1.46%
     - 1.93%
     - 
   * - r09-e11
     - e10, SRAM M7 0.288 um
     - 1.46%
     - 1.73%
     - 

Variant e9 keeps the core's M7 straps at 0.16 um, since M7 is the top
signal layer in the rows, and widens them only over the SRAMs, where M7
carries little.

The layout runs
---------------

Run r09a, a clean checkout of commit 84a5eb0 (the grid alone), ended its
flow at -38.3 ps of setup at SS and the flow check stopped the release
target. The misses were seven scan inputs: the closing repair after routing
put a hold buffer (HB1xp67, 60 to 110 ps at SS) on every scan input, on top
of the hold buffers that the tree and global-route repairs had already
placed, while hold at FF on those inputs stood 64 to 91 ps in hand on the
extracted wires. A scan input now gets that buffer only where its hold at
FF is under 10 ps (none did on this layout). Routing and the final stage
run again on the same placement gave +18.6 ps of setup and +4.9 ps of hold
(flow), and the flow check passed at +22.2 ps and +4.8 ps. The worst paths
are then the descriptor queue's incoming data (+18.7 ps), where run r06c
had +44.0 ps.

The release runs (r09b) start from clean checkouts of commit 23083ee: one
builds the base and runs ``make signoff-base``, the other builds the base
again and runs ``make signoff-eco``.

The base's sign-off run
-----------------------

Run r09b signed off the base from a clean checkout of commit 23083ee
(``make signoff-base``, with ``--record``). The drop, fed at the chip
grid's pads, is now within its limit on both rails:

::

  Net              : VDD
  Total power      : 1.63e-01 W
  Average IR drop  : 1.44e-03 V
  Worstcase IR drop: 1.17e-02 V
  Percentage drop  : 1.67 %

  Net              : VSS
  Average IR drop  : 2.05e-03 V
  Worstcase IR drop: 1.37e-02 V
  Percentage drop  : 1.96 %

The worst points are SRAM supply nodes: VDD at the completion queue
(67.9, 23.3 um) and VSS at microcode store bank 1 (22.5, 65.5 um). In the
rows the worst are 11.3 mV on VSS at the axil_clk root buffer by the die's
west edge, 46 um from the nearest VSS pad, and 9.7 mV on VDD in the first
rows east of engine 1's landing SRAMs. ``drop_VDD.png`` and ``drop_VSS.png`` map the worst drop of the
cell pins in each square micron, blue for none and red at 3% (21 mV), made
by ``scripts/drop_map.py`` from this run's voltage report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (r06c layout)
     - Run r09b
   * - drop, VDD / VSS
     - 15.19% / 27.49%
     - 1.67% / 1.96%
   * - setup at SS, hold at FF (sign-off)
     - +48.4 ps / +0.7 ps
     - +20.7 ps / +1.9 ps
   * - setup at SS, hold at FF (flow)
     - +44.0 ps / +2.9 ps
     - +18.6 ps / +4.9 ps
   * - loop to the cache address, level registers, block register (flow)
     - +182.7 / +172.6 / +237.8 ps
     - +162.7 / +136.6 / +230.2 ps
   * - power on the workload
     - 163.0 mW
     - 163.5 mW
   * - hold buffers
     - 10,581
     - 10,090

Sign-off's own figures, recorded in ``runs/signoff.csv``: setup slack
+20.7 ps (``desc_data[70]`` to the descriptor queue's incoming data), hold
slack +1.9 ps, over 147,710 timed ends in both modes at SS and FF, and
163.5 mW on the workload. The verdict is SIGNOFF PASS.

The run's summary lines:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 122 s
  PASS  design       14 of 14 items passed, 131 s
  PASS  structure    7 of 7 items passed, 162 s
  PASS  placement    4 of 4 items passed, 242 s
  PASS  grid         7 of 7 items passed, 452 s
  PASS  equiv        6 of 6 items passed, 1226 s
  PASS  lvs          7 of 7 items passed, 1310 s
  PASS  crossings    2 of 2 items passed, 1512 s
  PASS  bench        12 of 12 items passed, 2133 s
  PASS  rtl          6 of 6 items passed, 2161 s
  PASS  electrical   13 of 13 items passed, 2399 s
  PASS  parasitics   3 of 3 items passed, 2399 s
  PASS  coverage     3 of 3 items passed, 2401 s
  PASS  slack        36 of 36 items passed, 2410 s
  PASS  corners      11 of 11 items passed, 2410 s
  PASS  macros       19 of 19 items passed, 3241 s
  PASS  power        4 of 4 items passed, 4711 s
  PASS  routing      6 of 6 items passed, 5263 s
  PASS  gatesim      16 of 16 items passed, 5360 s
  PASS  ir           2 of 2 items passed, 5963 s
  PASS  exceptions   3 of 3 items passed, 8831 s
  PASS  constrained  19 of 19 items passed, 8837 s
  PASS  clocks       16 of 16 items passed, 8837 s
  PASS  sdc          21 of 21 items passed, 8842 s
  PASS  mutants      2 of 2 items passed, 9553 s
  PASS  drc          3 of 3 items passed, 9656 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       2 of 2 items passed, 56 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dtpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record


``make signoff-base`` then wrote the base's hand-off views, and their own
check passed (``VIEWS PASS``): SPEF at SS and FF with every one of the
layout's 118,159 nets, Liberty models at SS and FF with all 1,515 ports
and both clocks, and a LEF with 1,517 pins. The models have no arc to the
six constant low bits of ``host_req_addr``, which the structure check
lists among the constant outputs.

The clock trees and hold buffers of the base (``make clock-trees
hold-classes`` on the same database):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk, registers (33,370)
     - 444.3 to 503.4 ps, skew 59.1 ps
     - 257.5 to 306.8 ps, skew 49.4 ps
   * - clk, SRAMs (21)
     - 329.1 to 457.6 ps
     - 221.0 to 286.5 ps
   * - axil_clk (179)
     - 460.1 to 463.8 ps
     - 267.7 to 269.9 ps

Hold buffers number 10,090: 4,130 on functional register paths, 3,858 on
scan shift paths, 1,800 at SRAM inputs, 174 at the clock crossing, 127 on
mixed ends and one at a port.

The ECO on the new base
-----------------------

The ECO script ran four times on the new base's final database, as built
by run r09b's flow. The last gives a netlist proved equal to the patched
RTL that misses the loop's timing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch
     - Flow setup at SS
     - Loop to the cache address
     - Changed cells (limit 1,126)
     - Equivalence with the patched RTL
   * - r09b-e1 (clean checkout of 23083ee)
     - signature search over 512 drawn states
     - -263.4 ps (353 ends)
     - -54.5 ps
     - not counted
     - inconclusive
   * - r09b-e2 (commit e5d0231)
     - found nets kept only where they reach their own engine
     - -14.7 ps (57 ends, all in engine 1's loop)
     - -13.4 ps
     - 1,184
     - inconclusive
   * - r09b-e3
     - 4,096 drawn states, and a count write must be true in 8 of them
     - no patch: the derivation's own check found two level 1 count
       registers of engine 0 wrong
     -
     -
     -
   * - r09c (commit e24d835)
     - each engine's count load gated once with the skip
     - -32.1 ps (70 ends, engine 1's loop to the level registers)
     - -16.3 ps
     - 1,168
     - proved equal

In e1, the search for engine 2's count write of one level matched engine
1's block queue clock enable (entry 50), so the patch gated that enable
with engine 2's skip through a wire across two engine columns, with four
slew buffers on it. A count write is true in about one drawn state of 128, so
in 512 states a level's write can be false throughout, and then any net
that the drawn states hold constant matches it. The derivation's own third
draw and the run r07 proof had not met this case on run r06c's base. With
the wider draw the derivation fails its own check on this base, which
shows that the e2 patch was taken from too few states as well: on this
base no net carries engine 0's count write of level 1, since repair folded
that level's decode into the OA21 that forms its load enable, and the
derivation had copied the reference's gates for 72 engine registers, which
matched two draws but not a third.

Run r09c gates each engine's count load (execute and a count-load word)
once with the skip, which is exact because a skip needs a level above 0.
The derivation now also stops on a target true in fewer than 8 drawn
states and on any engine register left different after the patch. The
routed ECO netlist is proved equal to the patched RTL. The ECO logic adds
about 165 ps to the loop, and this base leaves 136.6 ps to the level
registers (run r06c had 172.6 ps), so engine 1 misses by 32.1 ps, and the
threshold swaps on the missing paths take the changed cells over the 1%
limit. Both are listed in ``signoff/pending`` for the ECO's whole run.

Global routing of the base ended 859 tracks over the capacity left by the
layer adjustments on 806 gcell edges, with free tracks on every edge; the
tightest place (131% of what detailed routing can fill) is at the south
end of engine 1's landing SRAM column, where its pins face the channel.
The router then finished with no violation.

The ECO's sign-off run
----------------------

Run r09c signed off the ECO revision from a clean checkout of commit
e24d835 (``make signoff-eco``: the base's flow, the ECO layout, its
equivalence proof, scan flush and count, then sign-off with
``--record``). The verdict is SIGNOFF FAIL. Setup misses by 5.5 ps at SS
in engine 1's loop (cache read data to the cache address, 27 ends, 72.6 ps
in all) and sign-off counts 1,274 changed base cells against 1,126; both
were listed. The fault test of the 1% count (``eco_moves_too_many``)
could not run, because its command, the project's count, already fails
without the fault; that row is listed since. Hold is +1.9 ps, the drop
1.67% and 1.96%, and DRC, LVS, frozen, equivalence, gate-level runs and
mutants pass.

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 95 s
  PASS  structure    7 of 7 items passed, 138 s
  PASS  placement    4 of 4 items passed, 151 s
  PASS  design       14 of 14 items passed, 260 s
  PASS  grid         7 of 7 items passed, 352 s
  PASS  equiv        6 of 6 items passed, 696 s
  PASS  frozen       6 of 6 items passed, 870 s
  PASS  lvs          7 of 7 items passed, 1475 s
  PASS  electrical   13 of 13 items passed, 3093 s
  PASS  parasitics   3 of 3 items passed, 3104 s
  PASS  corners      11 of 11 items passed, 3114 s
  OPEN  slack        35 of 36 items passed, 3117 s
  PASS  bench        13 of 13 items passed, 3301 s
  PASS  coverage     3 of 3 items passed, 3435 s
  PASS  crossings    2 of 2 items passed, 3590 s
  PASS  rtl          6 of 6 items passed, 3620 s
  PASS  power        4 of 4 items passed, 3801 s
  PASS  macros       19 of 19 items passed, 4298 s
  PASS  ir           2 of 2 items passed, 4927 s
  PASS  gatesim      18 of 18 items passed, 5902 s
  PASS  routing      6 of 6 items passed, 6759 s
  PASS  exceptions   3 of 3 items passed, 6961 s
  PASS  constrained  19 of 19 items passed, 6964 s
  PASS  clocks       16 of 16 items passed, 6964 s
  PASS  sdc          21 of 21 items passed, 6967 s
  PASS  mutants      2 of 2 items passed, 8497 s
  PASS  drc          3 of 3 items passed, 8994 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        3 of 5 items passed, 0 s
  ERROR faults       0 of 1 items passed, 8 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dtpack_eco (not signed off): 27 passed; failed: faults; open: slack, goals; not applicable: antenna, rebuilt, levels, record

Its hand-off views were written after it and passed their own check
(``VIEWS PASS``, 118,447 nets in each SPEF, 1,515 ports in each model, 1,517
pins in the LEF). The worst setup items of the two runs, as sign-off gave
them:

::

  r09b  setup/func/SS: 0.020716 ns (at least 0), desc_data[70] to
        u_desc_queue.incoming_data[70]$_DFFE_PP_/D
  r09c  fail setup/func/SS: -0.005507 ns (at least 0),
        g_column[1].u_engine.u_sequencer.u_cache.u_macro/rd_out[0] to
        g_column[1].u_engine.u_sequencer.u_cache.u_macro/addr_in[4];
        27 of 73118 endpoints miss, by 0.07264 ns in all
