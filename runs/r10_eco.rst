Run r10: the ECO closed on the new base, and the release runs
=============================================================

Run r09c signed off the ECO revision on run r09b's base and missed in two
places: setup in engine 1's loop (-5.5 ps in sign-off, -32.1 ps in the
flow) and the 1% change limit (1,274 changed base cells in sign-off's
count, 1,168 in the project's, against 1,126). This record gives the cause,
the five layout attempts on r09b's final database that closed both, and the
whole sign-off runs of both revisions from a clean checkout.

The cause
---------

The ECO's selects take the place of the cache's close bits at the inputs of
the base's exit decision, so every path through the exit decision starts at
``skip`` in place of the read data. The plan put one select after the
survivor logic (the ECO plan, section Timing, and review item E1), but
in the routed base the close bits meet the level registers' flags at the
first gates of the decision, so no net carries the word's survivor vector,
and the derivation (``eco/layout/derive.py``) selects where the fields
first meet other signals. The plan's 87 ps for the select form therefore
does not hold on this base; the skip's own arrival decides. On r09c's database the worst path to
the level registers reached ``skip`` 253 ps after the cache's read pin and
the select 250 ps after it, against 9 ps for the close bit in the base:

::

  r09c, engine 1, slow corner          arrival (ps)
  cache rd_out[0]                        697.0
  wire to the first NOR3 of the count    764.1   (67.1 ps of wire)
  NOR3x2, NAND3x1, NOR3x2                865.0
  AND2x4 (skip copy)                     905.9
  AO22 select                            946.0
  ... base exit decision ...            1300.5   cache address, -16.3 ps

The 67 ps of wire came from the placement of the new cells: each went to
the centre of every placed cell on its nets, and a count bit of the cache's
read data reaches up to 27 registers across its engine, so the nine NOR3s
of the count field sat 9 to 54 um from the cache's pins (at x 242 to 263 um,
y 29 to 56 um, against pins at x 246.8 um, y 2.2 to 20.4 um). The ECO
plan (section Placement) puts the zero detect next to the
pins.

The attempts
------------

Each attempt is the whole ECO layout script (``make run-eco-layout``) on
run r09b's final database as built by its flow, read from the script's own
stage report and the project's count. The count is the project's
(``make eco-count``); sign-off's count read 106 more on r09c.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow setup at SS, worst
     - Loop to the cache address
     - Base cells swapped / sized
     - Changed cells (limit 1,126)
   * - r09c (before)
     - 
     - -32.1 ps
     - -16.3 ps
     - 1,089 / 250
     - 1,168
   * - r09b-e5
     - a new cell goes to the centre of its inputs' drivers and its
       outputs' loads; NAND3x2 in the zero detect
     - +2.2 ps
     - +8.2 ps
     - 662 / 109
     - not counted
   * - r09b-e6
     - every gate of the skip tree of the stronger drive; three copies of
       the zero and word terms and six of ``skip`` and its inverse, so that
       no copy drives more than four gates; one select per eight loads
     - +5.3 ps
     - +24.9 ps
     - 295 / 40
     - 317
   * - r09b-e7
     - AO22x2 for every select of two or more loads
     - +3.5 ps
     - +4.5 ps
     - 165 / 5
     - 169
   * - r09b-e8
     - a setup margin of 15 ps for the swaps, given as 0.015 while the
       libraries' time unit is the picosecond: no effect, the same result
       as e7
     - +3.5 ps
     - +4.5 ps
     - 165 / 5
     - 169
   * - r09b-e9 (commit e2e5f23)
     - the swaps count a path within 15 ps of the clock as missing
     - +14.4 ps
     - +31.1 ps
     - 282 / 24
     - 294

In e5 the count field's first gates moved next to the cache pins, and the
word term (kind, level and the latched bit) became the later input of the
skip: four gates of the weaker drive after ``rd_out[63]``, then a select of
sixteen loads that took 89 ps. e6 and e7 take that out; in e7 the swaps
stop when the flow reads 0 ps, which leaves no room for the difference
between the flow's extraction and sign-off's (11 ps at the cache address on
r09c), so e9 swaps until every loop path has 15 ps.

On e9's database, the skip's arrivals in engine 1 at the slow corner are:
the count field's NOR3s 715 to 718 ps (their inputs 697 to 700 ps), the
NAND3s 751 to 757 ps, the zero terms 791 to 792 ps, the word terms 799 to
800 ps, and ``skip`` and its inverse 829 to 840 ps, 132 to 143 ps after the
read pins, against 209 ps on r09c. The routed netlist is proved equal to the patched
RTL and its scan flush passes (32 chains, the lengthened ones included).

The release runs
----------------

Both revisions were signed off from clean checkouts of commit bccf37e, side
by side, each in an empty build folder with an empty ``HOME``:
``make signoff-base`` in one (run r10a) and ``make signoff-eco`` in the
other (run r10b), each with ``--record``. Both verdicts are SIGNOFF PASS.

Run r10a rebuilt the base from its committed sources; its results equal
run r09b's in every recorded figure (``runs/signoff.csv`` was left
unchanged by the record): setup +20.7 ps and hold +1.9 ps over 147,710
ends in both modes at SS and FF, 163.5 mW, the drop 1.67% VDD and 1.96%
VSS, DRC with no class beyond a stock block's on 168 of the die's 840
windows, mutants 30 of 30 and 20 of 20.

::

  SIGNOFF PASS dtpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run r10b built the same base, then the ECO on its final database. The ECO
layout reproduced attempt r09b-e9 with the same figures (flow setup +14.4 ps, cache
address +31.1 ps, 282 threshold swaps and 24 sizings); the ECO netlist was
proved equal to the patched RTL, its scan flush passed through all 32
chains, and the project's count read 294 of 1,126. Sign-off's figures,
recorded in ``runs/signoff.csv``:

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 165 s
  PASS  design       14 of 14 items passed, 205 s
  PASS  structure    7 of 7 items passed, 226 s
  PASS  placement    4 of 4 items passed, 428 s
  PASS  grid         7 of 7 items passed, 435 s
  PASS  frozen       6 of 6 items passed, 906 s
  PASS  crossings    2 of 2 items passed, 939 s
  PASS  rtl          6 of 6 items passed, 1322 s
  PASS  lvs          7 of 7 items passed, 1846 s
  PASS  equiv        6 of 6 items passed, 2462 s
  PASS  coverage     3 of 3 items passed, 2563 s
  PASS  power        4 of 4 items passed, 3187 s
  PASS  parasitics   3 of 3 items passed, 3527 s
  PASS  electrical   13 of 13 items passed, 3527 s
  PASS  slack        36 of 36 items passed, 3539 s
  PASS  corners      11 of 11 items passed, 3539 s
  PASS  bench        13 of 13 items passed, 3728 s
  PASS  ir           2 of 2 items passed, 3955 s
  PASS  gatesim      18 of 18 items passed, 4790 s
  PASS  macros       19 of 19 items passed, 6102 s
  PASS  routing      6 of 6 items passed, 6752 s
  PASS  exceptions   3 of 3 items passed, 7112 s
  PASS  constrained  19 of 19 items passed, 7114 s
  PASS  clocks       16 of 16 items passed, 7115 s
  PASS  sdc          21 of 21 items passed, 7117 s
  PASS  mutants      2 of 2 items passed, 8190 s
  PASS  drc          3 of 3 items passed, 8599 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 19 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dtpack_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

- Setup +20.5 ps over 147,738 ends at SS (the base's own worst path,
  ``desc_data[70]`` to the descriptor queue); the loop is no longer the
  worst path, and the flow reads it at +14.4 ps to the level registers and
  +31.1 ps to the cache address. Hold +1.9 ps at FF.
- The goals: ``eco_changed_cells`` 305 of 1,126 (294 resized and 11 moved
  in sign-off's count), ``eco_setup_slack_ns`` +0.0205 ns,
  ``eco_hold_slack_ns`` +0.0019 ns.
- The fault test of the 1% count (``eco_moves_too_many``) passed: with
  every fiftieth base cell moved, ``make eco-count`` exited 2 and printed
  ECO-COUNT FAIL.
- Frozen: ports, pins, pin order, outline and clock tree unchanged, the
  new registers' seven leaf connections the only exceptions.
- 163.5 mW, the drop 1.67% VDD and 1.96% VSS, DRC with no class beyond a
  stock block's on 168 of 840 windows, sign-off's mutants of the patched
  RTL 30 of 30 and 20 of 20. The project's own ECO mutants (``make
  eco-mutants``) were not part of this run.

The ECO layout's own stage report in run r10b (the flow's extraction, slow
corner for setup, fast for hold), with the three worst ends of each loop
group:

::

  setup, slow corner: worst slack 14.4 ps, total negative slack 0.0 ps over 0 ends
  hold, fast corner: worst slack 4.8 ps, total negative slack 0.0 ps over 0 ends
  loop to the cache address (24 pins): worst slack 31.1 ps
  loop to the level registers (3462 pins): worst slack 14.4 ps
  loop to the block register (237 pins): worst slack 228.3 ps
  g_column[2]...u_cache.u_macro/addr_in[7]                        31.05
  g_column[2]...u_cache.u_macro/addr_in[5]                        34.98
  g_column[1]...u_cache.u_macro/addr_in[4]                        38.04
  g_column[1]...u_loop_stack.g_level[5].address_q[25]/D           14.37
  g_column[1]...u_loop_stack.g_level[6].count_q[2]/D              15.28
  g_column[1]...u_loop_stack.g_level[4].address_q[37]/D           15.80
  g_column[1]...stage_base[10]/D                                 228.31
  g_column[1]...stage_base[22]/D                                 228.88
  g_column[1]...stage_base[8]/D                                  237.52

Each run then wrote its revision's hand-off views, which passed their own
check (``VIEWS PASS``): 118,159 nets in each SPEF of the base and 118,481
in each of the ECO's, 1,515 ports in each Liberty model and 1,517 pins in
each LEF.

``signoff run --release`` was not run: the four project rows in
``signoff/pending`` (``spread_latency_16B``, ``random_start_assertions``,
``copy_read_order``, ``count_bits_untested``) are still open, and a
release run admits nothing open.
