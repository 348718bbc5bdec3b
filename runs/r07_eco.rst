Run r07: the ECO on the routed base
===================================

The ECO revision (skipping a loop level whose count loads as zero) was laid
out on the final database of commit 65efa53 (run r06c, 110,839 standard
cells without fill, taps and macros). ``make eco-layout`` takes that
database, the patched RTL of ``eco/rtl.patch`` and the base's scan chain
list, and writes the ECO's database, DEF, netlist, parasitics and GDS under
``build/eco/layout/results/`` with the stock flow's names, its chain list
and the stage report. The whole target took 250 s: synthesis of the
patched RTL 25 s, the patch 76 s, the layout script 98 s, the report 12 s
and the GDS 38 s.

Deriving the patch
------------------

The patched RTL was synthesized with the base's synthesis script and its
gates compared with those of the base's synthesis, from the registers,
ports and macro pins, whose names match. Synthesis rebuilds far more than
the change. Of 54,804 gates, 3,954 compute a function that no gate of the
base computes (matched on the same random register states):

.. list-table::
   :header-rows: 1

   * - Where
     - Gates with a new function
   * - engine 0, 1, 2
     - 1,128, 1,286, 1,092
   * - flit port, host port
     - 259, 49
   * - dispatcher, control registers, others
     - 19, 8, under 25 each

A patch of that size was not taken. ``eco/layout/derive.py`` instead
writes the patch against the routed base netlist itself. In each engine the
close and next fields of the cache's read data are followed forward through
the exit logic until they meet a signal from outside it (the level
registers' targets and addresses, the sequencer's state). Each net met
there gets a select between itself and a copy of the logic in front of it
that reads the skip's close mask and next address instead, as the plan's
survivor form has it. The count writes of levels 1 to 7, found by their
function, are gated with the skip. The zero detect and the ``outer``
decode are written out by hand. The seven registers and the CONTROL read
take the reference synthesis's gates, except where the base has a net with
the same function and the same registers and ports behind it.

.. list-table::
   :header-rows: 1

   * - Engine
     - Selects
     - Copied gates
     - Count writes gated
   * - 0
     - 22
     - 38
     - 9
   * - 1
     - 34
     - 41
     - 9
   * - 2
     - 37
     - 65
     - 9

In all, 420 gates and 7 registers are added and 822 pins of the base move
to new nets. The script checks the patched base against the reference
synthesis by the next state of every register and every macro input, over
three draws of 512 random states. Zero counts with a count-load kind, the
CONTROL address and the other registers' addresses are forced in part of
each draw, because random states never reach them. A first version matched
reference nets to base nets on their function alone and passed its own
simulation, and the equivalence checker then found a difference at
``s_axil_rdata[1]`` after 374 cycles. The match now also requires the same
registers and ports behind both nets.

Layout
------

The layout script (``eco/layout/eco.tcl``) keeps to OpenROAD's commands and
runs in the layout tool, because OpenROAD cannot read the base's database
(``tools/eco_layout.mk`` gives the command line). It removes
the fill and lifts the base's don't-touch marks (8,563 loop nets) while it
connects. It then places the new cells at the centre of their pins'
neighbours, with every other cell locked around ``detailed_placement``.
Each new register joins the nearest leaf of its clock gate with fewer
registers than the base's largest leaf (52), and each is linked into the
scan chain after the nearest chained register of that leaf:

::

  eco: register g_column\[2\].u_engine.u_sequencer.u_loop_stack.skip_run$_DFFE_PP_ on leaf clknet_leaf_0__037473_ (10 sinks, driver at 12.3 um), chain 18 after g_column\[2\].u_engine.u_sequencer.u_loop_stack.g_level\[0\].address_q\[42\]$_DFFE_PP_
  eco: register u_csr.skip_zero$_DFFE_PP_ on leaf clknet_leaf_1__037230_ (10 sinks, driver at 4.6 um), chain 6 after u_csr.response_data\[5\]$_DFFE_PP_
  eco: register u_dispatch.skip_staged\[2\]$_DFFE_PP_ on leaf clknet_0__037531_ (6 sinks, driver at 6.9 um), chain 4 after u_dispatch.tag_address\[2\]\[8\]$_DFFE_PP_

Hold is repaired with every base cell and every untouched net held, and
with the loop nets of ``flow/loop_nets.tcl`` (taken again on the patched
netlist) held too. It padded one scan link that a new register splits:

::

  0 |  0 |  0 |  0 | +0.0% |  -1.478 |  -1.478 | u_dispatch.tag_last\[2\]\[6\]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 1 hold buffers.

The touched nets lose their wires and are routed again in one incremental
global route and a detailed route, which ends with no violation.
Fill is placed and the wires extracted. On the extracted wires the first
layout missed setup, so a second round follows on those wires. Base logic
cells on the paths that miss move to the SLVT cell of the same footprint
(475 cells, no new wires needed). Cells on those paths that drive five or
more pins, or a net over 10 um wide from a drive of one or less, take the
next drive of their family (40 cells), and only these are placed and
routed again. The repair's own setup sizing was tried first and changed
nothing (``RSZ-9933``, each step cost more area than it gained).

Results
-------

Slacks in ps, from ``flow/report.tcl`` on the base's and the ECO's final
databases with their extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r06c)
     - ECO
   * - setup, slow corner
     - +44.0
     - +11.6
   * - hold, fast corner
     - +2.9
     - +2.9
   * - loop to the cache address
     - +182.7
     - +22.2
   * - loop to the level registers
     - +172.6
     - +13.2
   * - loop to the block register
     - +237.8
     - +229.0
   * - ``messages[*]``, worst engine
     - +169.8
     - +17.6
   * - ``busy``
     - +182.3
     - +37.1
   * - ``message_count[3]``
     - +79.3
     - +11.6
   * - ``staged``
     - +314.9
     - +81.1
   * - ``skip_run`` D, worst engine
     - 
     - +33.5
   * - clk minus axil_clk insertion, slow and fast
     - 10.1, 12.0
     - 10.6, 12.4

The ECO spends 150 to 160 ps of the loop's slack, not the 87 ps of the plan.
The zero detect and the skip take four gates and about 230 ps after the
cache's read data, against the plan's estimate of 1 fF a net. At the seven
registers' own pins, on the extracted wires, setup is at least +33.5 ps
(slow) and hold at least +17.3 ps (fast) and +44.0 ps (slow), for D and SI
alike.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - equivalence with the patched RTL
     - ``make eco-equiv``
     - EQUIVALENT in two proofs (53 s and 89 s)
   * - scan flush through every chain
     - ``make eco-scan-flush``
     - pass, 32 chains, 33,556 flops
   * - changed base cells
     - ``make eco-count``
     - 492 resized (25 of them moved), none removed; limit 1,108
   * - frozen ports, pins, outline and clock tree
     - sign-off's frozen check
     - pass, the seven new clock sinks excepted

The equivalence proof takes two steps. The base's recipe proves the patched
RTL equal to its own synthesis, and the checker then proves the ECO's
netlist equal to that synthesis. The direct proof against the RTL, with the
synthesis hints, ended after 18 minutes with no relation found between the
registers, because the hints name the gates of the patched synthesis and
the ECO netlist keeps the base's.

``scripts/eco_count.py`` compares the DEF of the base and the ECO and fails
above 1% of the base's standard cells. It was seen to fail on a copy of the
ECO DEF in which ``tests/faults/move_cells.py`` shifted every fiftieth
cell by one site (2,695 changed against a limit of 1,108).

Sign-off's frozen check and its timing were run on these results through a
copy of ``signoff/dtpack_eco.toml`` with its paths pointed at this run's
build folder (``--only frozen,slack,electrical``). The frozen check passed
in 641 s, with exactly the seven excepted names matched. Sign-off's own
reports of worst slack, before its verdict:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +57.3
     - +16.5
   * - func, TT
     - +149.6
     - +10.2
   * - func, FF
     - +194.7
     - +5.2
   * - shift, SS
     - +5,626.0
     - +16.5

Open
----

* The slack and electrical checks had not given their verdict when this
  record was written (shift at FF and TT still running), and the rest of
  sign-off (routing, antennas, DRC, LVS, crossings, equiv, the bench, the
  goals) has not been run on the ECO revision. ``signoff validate`` reads
  ``signoff/dtpack_eco.toml``.
* The ECO bench (``+test=eco``) has not been run on the ECO's netlist.
* The flow's own setup margin is +11.6 ps on extracted wires, and the
  level registers' loop ends keep 13.2 ps.
