ECO plan: skipping a loop whose count is zero
=============================================

The ECO revision makes ``CONTROL.skip_zero`` writable. Each engine uses the
value that the bit held in the cycle in which the dispatcher launched its
descriptor. With it set, a count-load word above level 0 whose ``count`` is
zero acts as its loop's closing word, and the loop exits in that cycle. Its
close mask is ``skip_close`` restricted to the levels outside the skipped
one, its next address is ``skip_next``, it loads nothing and it emits no
block. The function is given in the specification (*Datatype pack engine
specification*, section *ECO: skipping a loop whose count is zero*) and the
bit in the interface (*Datatype pack engine interface*, section *The ECO
bit*).

The RTL change is ``eco/rtl.patch``, which ``make eco-rtl`` applies to a copy
of ``rtl/`` under the build folder. The reference model and the testbench
are patched the same way (``make eco-sources``). The layout change is made
on the base revision's routed database by a script of OpenROAD commands.
The clock tree and the existing placement stay frozen, except that up to 1%
of the cells may be resized or moved. The ECO is proved equal to the patched
RTL and signed off again at 1.1 GHz.

Logic
-----

The skip is formed beside the exit decision and joins it through one select
on the survivor vector, as the architecture's loop budget assumes. Everything
below is per engine, in ``loop_stack``, and uses its names (``word``,
``close``, ``next``, ``kind``, ``level``, ``count_one``)::

  skip          = skip_run & (kind == KIND_COUNT) & (level != 0)
                  & ~|word[COUNT_HI:COUNT_LO]
  outer[i]      = i < level                              // i = 0 .. 7
  skip_close    = word[SKIP_CLOSE_HI:SKIP_CLOSE_LO] & outer
  alive         = close & ~count_one
  skip_alive    = skip_close & ~count_one
  word_survivor = innermost level of alive
  skip_survivor = innermost level of skip_alive
  survivor      = skip ? skip_survivor : word_survivor
  survivor_any  = skip ? |skip_alive : |alive
  exit_close    = skip ? skip_close[0] : close[0]
  exit_next     = skip ? word[SKIP_NEXT_HI:SKIP_NEXT_LO] : next
  count_load    = execute & (kind == KIND_COUNT) & ~skip

``loop_next`` and ``loop_finish`` take ``exit_close`` and ``exit_next`` in
place of ``close[0]`` and ``next``. The target and sum selection, the
re-entries and the block register are unchanged and read ``survivor``.

* Only the levels outside the skipped one decide, each on its own flag. The
  skipped level and every level inside it take no part, so none of them can
  survive on a flag left over from an earlier pass.
* The skipped word writes no count, reload or address, and a count-load
  word emits no block. When level 0 exits on the skip, the existing end
  marker closes the message, so a program that emits no block completes
  with ``no_data`` (design review, S1).
* With the bit clear, ``skip`` is 0, every select passes the word's own
  decision, and the ECO revision behaves exactly as the base.

A count load on level 0 is not skipped. Level 0 is loaded from the
descriptor, and a descriptor with a count of zero already completes at once
without an engine, so a zero count load on level 0 has no use. It runs once,
as in the base.

Registers
---------

A single flop per engine cannot hold the bit, because the staging register
takes the next descriptor while the current one runs. The staged value is
kept in the dispatcher and written at ``launch`` together with the engine's
cache tag. The running value is kept in the engine and loaded at ``start``.
The dispatcher's copy cannot change between launch and start, because the
next launch to that engine needs ``free``, which returns only after
``start``. ``CONTROL`` is held in ``csr`` on ``clk`` and reached through the
existing request toggle, so the bit needs no synchronizer. It is written
beside ``enable`` and under the same condition.

The seven flops keep their RTL register names, which synthesis keeps. Only
the added gates and repeaters of the layout ECO are named ``eco_*``.

.. list-table::
   :header-rows: 1

   * - Register (as synthesized)
     - Written
     - Reset
     - Clock leaf
   * - ``u_csr.skip_zero``
     - ``CONTROL`` write with ``strobe[0]``, from ``data[1]``
     - 0 by ``rst``
     - ``u_csr.u_gate``, beside ``u_csr.enable``
   * - ``u_dispatch.skip_staged[e]``
     - at ``launch`` to engine *e*, from ``u_csr.skip_zero``
     - none
     - a leaf enabled by ``launch`` to engine *e*, with
       ``tag_address[e]`` and ``tag_last[e]``
   * - ``g_column[e].u_engine.u_sequencer.u_loop_stack.skip_run``
     - at ``start``, from ``u_dispatch.skip_staged[e]``
     - none
     - ``g_level[0].u_gate`` of that loop stack (enabled by
       ``running | can_start``)

Trial synthesis of the patched RTL keeps all seven, each as a QN flop behind
the clock gate given above. It splits the launch-enabled group of engine 0
over several inferred gates, and ``skip_staged[0]`` shares one with
``tag_address[0][9:5]``.

Reads of ``CONTROL`` return ``skip_zero`` in bit 1. ``ID`` is unchanged, so
software finds the ECO revision by writing the bit and reading it back.

Neither copy is reset. Each one is read only after it has been written
(``start`` follows a launch, and ``execute`` is low until ``start``), and
``rst`` clears ``running`` and ``staged``. The four-state check after reset
shows no unknown control output on the patched RTL (``make eco-xcheck``).

Cells
-----

The layout ECO adds about 70 cells per engine and about 6 in the control
column. The hand count below is for the layout script. Trial synthesis of
the whole patched RTL gives 90,560 cells against 89,822 for the base (+738)
and 33,556 registers against 33,549, because it rebuilds and buffers the
survivor and selection logic of all three engines.

.. list-table::
   :header-rows: 1

   * - Function, per engine
     - Cells
   * - zero detect of 27 bits (nine NOR3, three NAND3)
     - 12
   * - kind, level and bit term (INV, OR3, NAND4)
     - 3
   * - ``skip`` and its inverse, two copies each (NOR4, OR4)
     - 4
   * - ``outer`` decode (``level > 3`` is ``level[2]`` itself)
     - 6
   * - ``skip_alive`` (AND3, AND2 for bit 0)
     - 8
   * - ``skip_survivor`` and its ``|skip_alive``
     - 17
   * - select on ``survivor`` (AO22)
     - 8
   * - select on ``survivor_any`` and ``exit_close`` (AO22)
     - 2
   * - select on ``exit_next`` (AO22)
     - 8
   * - ``count_load`` gated by ``skip``
     - 1
   * - hold multiplexer of ``skip_run``
     - 1
   * - total
     - 70 cells and 1 flop

Placement
---------

The new cells go into free sites next to the cells that they drive. Every
neighbor and leaf is found by query in the database that the ECO reads, not
by coordinate. The zero detect sits next to the cache's ``rd_out[26:0]``
pins, and the selects sit between the drivers of the survivor, exit and
next nets and their existing loads. ``skip_staged`` is placed beside the
dispatcher's tag registers, ``skip_run`` beside ``g_level[0].count_one_q``
of its engine and ``u_csr.skip_zero`` beside ``u_csr.enable``. The wires
from ``skip_staged`` to the engines are about 40, 175 and 475 um long. They
are single-cycle ``clk`` paths, take repeaters where the router needs them,
and have no timing exception.

Timing
------

The skip now starts from the cache's read data at the same time as the exit
decision and meets it at one select, so a path through the survivor vector
is delayed by the select plus the time by which ``skip`` arrives after the
survivor. Both forms were timed on their own at the slow corner, with SLVT
cells, the 5% derate, the cache's output slew (10.5 ps), 1 fF on each net
and 4 fF on each ``skip`` net:

.. list-table::
   :header-rows: 1

   * - Path, from the cache's read data
     - Arrival (ps)
   * - close bit to ``word_survivor[0]`` (base)
     - 66.2
   * - close bit through the select to ``survivor[0]``
     - 101.2
   * - count bit through the detect and ``skip`` to ``survivor[0]``
     - 152.7
   * - count bit to the overridden close bit in the series form of the
       first plan (six cells)
     - 137.5, then the exit decision

The select form adds about 87 ps to the paths through the survivor vector
and ``survivor_any``, against about 138 ps plus the exit decision for the
series form. The routed base database was timed at the slow corner with its
extracted parasitics. Its closest ends behind these nets, less 87 ps, are:

.. list-table::
   :header-rows: 1

   * - End
     - Base slack (ps)
     - Less 87 ps (ps)
   * - ``g_column[0].u_engine.messages[5]``
     - +138.4
     - +51.4
   * - ``g_column[0].u_engine.busy``
     - +139.0
     - +52.0
   * - ``g_column[0]...u_output_buffer.message_count[3]``
     - +145.0
     - +58.0
   * - cache address
     - +182.1
     - +95.1
   * - level registers
     - +201.7
     - +114.7
   * - block register
     - +253.8
     - +166.8

These figures leave out the wires of the detect and of ``skip``, which span
about 18 um of the cache's pin edge. Trial synthesis of the whole patched
RTL, timed before any repair with wires estimated by fanout, puts the worst
level register 113 ps later than the base's (-219.3 against -106.4 ps). It
drives ``skip`` into a fanout of about 100 without the copies above, so
its figure is the pessimistic one. The layout ECO's own figures decide.

The layout ECO must report the worst slack at the slow corner to
``messages[*]``, ``busy``, ``message_count[*]``, ``message_ids[*][*]``,
``slot_free``, ``staged``, ``running``, ``skip_run``, the cache address
pins, the level registers and the block register. ``skip_run``'s hold multiplexer is selected by
``start``, which depends on ``finish``, so its D pin is an end of the same
cone. The path from ``skip_staged`` to ``skip_run`` crosses up to 475 um but
starts from a flop.

Change limit
------------

The base and ECO databases are compared by instance name on their DEF files:

* resized: same name and a different master, Vt swaps included;
* moved: same name and a different location or orientation;
* removed: present only in the base.

The count is resized plus moved plus removed, and it must not exceed 1% of
the standard-cell instances (fill, tap and decap cells left out, clock tree
and hold buffers counted) of the database that the ECO reads, rounded down.
The ECO names its base commit and database. Every base instance is set to
``FIXED`` placement status before the new cells are legalized, and timing
repair is limited to sizing on named paths. Cells named ``eco_*`` are added
cells and are listed with their masters but not counted. Any change to a
clock-tree cell, its place or its input net fails the ECO on its own. The
only new clock sinks are the seven flops, which the sign-off configuration's
``[frozen]`` table excepts by the names that sign-off prints for them.

Tests
-----

The runs are ``+test=`` runs of the patched testbench, and ``+test=eco``
runs them all in one simulation for sign-off, whose bench list has room for
four runs beside the base's eight. Each is checked against the reference
model with the ECO's rule and, except where the table says otherwise,
against the type map of the same datatype with its zero-count loops
removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Expected
   * - ``eco_level``
     - a zero count at each of levels 1 to 7, under loops of two and over a
       loop of three, with one and three instances; the skipped word's own
       close mask holds bit 7 and an outer bit and its own next address
       points at itself; a none word on that level with count bits zero
     - no block from the skipped body
   * - ``eco_nested``
     - zero counts at levels 2 and 3 of one nest, zero levels inside
       non-zero ones and the reverse; a block on level 1 after a skipped
       level-1 loop (model only)
     - the inner loads are never reached; the block reads the address of
       the previous level-1 loop
   * - ``eco_reentry``
     - an indexed type with block lengths 2, 0, 3 and 0, with one to five
       instances
     - every loop-back of level 0 runs the zero loads again (S2)
   * - ``eco_close_outer``
     - the skip closes level 0 with one and four instances, closes levels 6
       to 0 at level 7, and is the load of the last loop of a 256-word
       program
     - the outer levels' iterations are kept (R6)
   * - ``eco_inner_stale``
     - for a skip at each level *L* from 1 to 6, level *L* and *L* + 1 hold
       clear flags from their re-entry; for each *L* from 2 to 7, every
       outer level of the skip once survives and once exits
     - only the outer levels decide
   * - ``eco_only_loop``
     - a program whose only loop is counted zero, with one and four
       instances
     - completion with ``no_data`` and no flit
   * - ``eco_level0``
     - a zero count load on level 0 with the bit set (model only)
     - runs once, as in the base
   * - ``eco_count_bits``
     - a count of 2^*k* for every *k* from 0 to 26, on levels 1 to 7;
       counts from 2^12 on are checked over their first four flits and
       then ended by ``rst_n``
     - every count runs
   * - ``eco_blocks``
     - blocks whose count bits are zero and random types without a zero
       count, with the bit set
     - as in the base
   * - ``eco_toggle``
     - a ``CONTROL`` write that starts at each cycle from 10 before to 9
       after a descriptor, in both directions and with the descriptor in
       both phases of ``axil_clk``; staged descriptors whose bit
       differs from the running ones, with a change back while they wait;
       a staged descriptor that starts in the cycle in which the one before
       it finishes, with a zero count load on level 1 in word 0
     - the new value reaches exactly the descriptors whose write started
       early enough (one switch point), and every descriptor keeps the
       value of its launch cycle
   * - ``eco_core_reset``
     - ``rst_n`` alone with a running and a staged descriptor that hold the
       bit, then ``CONTROL`` = 0x1 and zero count loads on level 1
     - ``CONTROL`` reads 0 after the reset, and the loads run their bodies
       once
   * - ``eco_axil_reset``
     - ``axil_rst_n`` alone with the bit and ``enable`` set, in mid-traffic,
       and a read of ``CONTROL`` in the first ``axil_clk`` cycle after it
     - the read returns 0x3, and the running descriptors keep skipping
   * - ``eco_strobe``
     - ``CONTROL`` writes of bit 1 with and without ``strobe[0]``
     - the bit moves only with ``strobe[0]``
   * - base runs
     - every run of the base list on the ECO revision; ``registers`` sets
       the bit while checking ``CONTROL`` and clears it after, and the
       others run with the bit clear
     - outputs as in the base

The bench checks the launch-cycle rule of ``eco_toggle`` through the switch
point and the bytes of each descriptor. The cycle-exact model checks the
cycle itself.

Mutants
-------

Each mutant is a patch in ``eco/mutants/`` on the patched RTL, written by
``eco/make_mutants.py``, and ``make eco-mutants`` requires some run to fail
on each one. All 23 are caught. The mutant that loads ``skip_staged`` one
cycle late only moves the switch point of ``eco_toggle``, so the bytes
alone do not catch it, and the cycle-exact model does.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``skip`` stuck at 0
     - ``eco_level``
   * - ``skip`` taken whatever the bit
     - ``eco_toggle``
   * - ``outer`` taken as ``i <= level``; ``outer`` dropped; ``outer[4]``
       built as ``level[2]``
     - ``eco_level``
   * - own close mask in place of ``skip_close``; own close mask ORed into
       it; close bit 7 passed through
     - ``eco_level``
   * - own next address in place of ``skip_next``
     - ``eco_level``
   * - ``survivor_any`` or level 0's exit taken from the own mask
     - ``eco_level``
   * - the skipped load still writes its level
     - ``eco_nested``
   * - ``level != 0`` dropped
     - ``eco_level0``
   * - kind term ``word[62]`` alone; ``~word[63]`` alone
     - ``eco_level``; ``eco_reentry``
   * - count bit 20 left out of the detect; detect on bits 26:1 only
     - ``eco_count_bits``
   * - ``skip_run`` loaded in every cycle; ``skip_staged`` loaded in every
       cycle; ``skip_staged`` loaded in the cycle after the launch
     - ``eco_toggle``
   * - ``CONTROL`` read of bit 1 missing; bit written without
       ``strobe[0]``
     - ``eco_strobe``
   * - ``skip_zero`` not cleared by ``rst``
     - ``eco_core_reset``

Equivalence
-----------

The equivalence checker proves the ECO's routed netlist equal to the patched
RTL. The patched RTL with the bit unused is compared with the base RTL by
cutting ``skip`` to 0 in each engine and bit 1 of the ``CONTROL`` read to 0.
The cut is sound because ``skip`` only acts while ``execute`` is high, when
``skip_run`` holds the value loaded at ``start`` from ``skip_staged``, which
was loaded at ``launch`` from ``u_csr.skip_zero``. That register is 0 from
``rst`` until a write sets it. Holding the write data at 0 instead would
also fix bit 1 of every microcode half-word, and the unreset copies have no
counterpart in the base. ``make eco-equiv-off`` synthesizes the cut copy
and proves both the cut copy and the base RTL equal to that netlist. Both
proofs pass, and the netlist is the base's own, because synthesis removes
the seven flops that nothing reads. The uncut patched RTL is also proved equal to its
trial netlist.

Failing cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 40

   * - Item
     - Failing case
     - Answer
   * - E1
     - One latched flop per engine is overwritten when the next descriptor
       is staged while the current one runs.
     - A staged copy in the dispatcher, written at launch, and a running
       copy in the engine, loaded at ``start``.
   * - E2
     - "The other levels in the mask decide as usual" lets a level inside
       the skipped one decide on a stale flag.
     - Only levels outside ``level`` decide (``outer``), as the
       architecture says.
   * - E3
     - A zero count load on level 0 would have to both exit level 0 and
       end the program.
     - Level 0 is not skipped, and such a load runs once as in the base.
   * - E4
     - The series override at the cache pins put the zero detect in front
       of the exit decision and cost about 138 ps.
     - The survivor-vector form: the detect runs beside the exit decision
       and one select follows it (about 87 ps).
   * - E5
     - About 70 cells and one flop per engine, plus three flops and about
       six cells in the control column, against the estimate of about 20
       gates and one flop per engine.
     - Accepted. Added cells do not count against the 1%.
   * - E6
     - The ``[frozen]`` clock-tree check compares sinks, and the new flops
       add sinks to existing leaves.
     - The seven flops are excepted by the names that sign-off prints.
   * - E7
     - A program that breaks the rule of design review S2 re-enters a zero
       level with its previous reload value, and the hardware cannot see
       it.
     - A firmware programming rule, stated in the interface and the
       integration notes. The specification gives the outcome of a
       violation, so the model covers it.

Review findings
---------------

#. Series override too slow: the survivor-vector form is taken, and the
   layout ECO reports the listed ends at the slow corner, ``skip_run``
   included.
#. No hold step: the layout ECO repairs hold on the seven D and SI pins and
   on the crossing into ``u_csr.skip_zero``, with the loop nets re-derived
   and kept free of hold buffers, and reports FF and SS in both modes.
#. Count and repair commands: every base instance is fixed before
   legalization, repair is sizing only on named paths, and the limit comes
   from the database that the ECO names.
#. Naming: the flops keep their register names, and only gates and
   repeaters are named ``eco_*``.
#. Launch cycle: the interface states the rule, ``eco_toggle`` sweeps the
   write across the launch in both directions, and the cycle-exact model
   checks the cycle.
#. Zero detect bits: ``eco_count_bits`` runs every single-bit count, and the
   detect mutants are caught.
#. Pass-through half and kind term: the skipped word's own close and next
   fields point elsewhere, a none word with zero count bits runs on a level
   above 0, and ``eco_blocks`` runs blocks with the bit set.
#. ``outer`` for one level pair only: ``eco_inner_stale`` covers every skip
   level with stale inner flags and every outer level surviving and
   exiting.
#. Stripped reference: ``eco_level0`` and the block after a skipped loop are
   compared with the model alone.
#. Scan chains: the chain growth (three flops in chain 8, two in chain 6)
   and the flush on the ECO chain list belong to the layout ECO.
#. Crossing leaf: the layout ECO measures the clock-tree match again at SS
   and FF.
#. ``CONTROL`` decode: the layout ECO finds the decode net or counts a
   16-bit compare; the RTL reuses the register read case.
#. Equivalence with the bit at 0: proved with ``skip`` and the read of bit 1
   cut to 0, with the reason above.
#. Reset runs: ``eco_core_reset`` resets with both stale copies set, and
   ``eco_axil_reset`` expects 0x3 because ``enable`` is set.
#. Tool path: the layout ECO tries the router first and records which tool
   ran it, then the antenna and routing checks.
#. S2 rule: a firmware programming rule in the interface and the integration
   notes, and the specification's vector example says that with the bit set
   and *b* = 0 level 0's target must be word 1.
