Run r08: the release sign-off runs
==================================

The base revision was built and signed off whole from a clean checkout of
commit 65efa53, with an empty build folder and an empty home folder
(``make signoff-base``, which runs ``signoff run signoff/dtpack.toml
--record``). Its layout is that of run r06c, figure for figure.

While that run was in its DRC windows, a second checkout at commit 9092022
shared its build folder and started a stage that found every stage changed,
because the stage hashes held the build folder's absolute path. It deleted
the base's layout results before it was stopped. The base's final database,
netlist, parasitics, DEF and scan chain list were restored from a copy of
the same layout (run r06c), and its GDS was merged again from that DEF.
The sign-off run had read the layout before the deletion; the checks that
read the placed DEF after it are marked below. The stage hashes no longer
hold the path (commit 00791dc).

The base's hand-off views (``make views``, run by ``make signoff-base``)
were all written and passed their checks but one: the drop report was older
than the database, which had been restored after the sign-off run, so the
target failed.

The ECO revision was then laid out and signed off from a clean checkout of
commit f17a4e6 on the restored base (``make signoff-eco``). Two earlier
starts were stopped and mended on the way: the ECO's design file named the
patched model before any target wrote it, and the patch's cells had no
supply connections (848 pins, sign-off's grid check).

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Result (base, commit 65efa53)
   * - lock, size, structure, placement, design, grid, crossings, lvs,
       bench, equiv, rtl, coverage, power, electrical, parasitics, corners,
       slack, routing, macros, gatesim
     - pass
   * - rebuilt, frozen, antenna
     - N/A (no view rebuilt, nothing frozen in the base, no antenna rules
       in the kit)
   * - ir
     - open: 15.19% on VDD (106 mV at engine 2's cache), 27.49% on VSS
       (192 mV at microcode store bank 2), limit 3%
   * - drc, mutants, clocks, sdc, constrained, exceptions, levels, goals,
       faults, record
     - pass, except that the pending file still listed the two DRC rules of
       run r04 and the record row, which nothing failed any more: sign-off
       fails a stale row, so drc and record ended FAIL on those rows alone.
       The deck ran on 168 of the die's 840 windows and found no class
       beyond a stock block's. The rows are removed since.

Sign-off's figures: setup slack +48.4 ps and hold slack +0.7 ps over
147,710 timed ends in both modes at SS and FF, power 163.0 mW on the
workload, 89,801 synthesized cells, wire length 1.545 m, 7.98 bytes per
engine per cycle. With the stale rows removed, the one check of this run
left failing is the drop, which the pending file lists; no run has yet
shown that verdict. The summary lines of the run:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 100 s
  PASS  structure    7 of 7 items passed, 123 s
  PASS  placement    4 of 4 items passed, 124 s
  PASS  design       14 of 14 items passed, 140 s
  PASS  grid         7 of 7 items passed, 241 s
  PASS  crossings    2 of 2 items passed, 455 s
  PASS  lvs          7 of 7 items passed, 784 s
  PASS  bench        12 of 12 items passed, 913 s
  PASS  equiv        6 of 6 items passed, 938 s
  PASS  rtl          6 of 6 items passed, 1190 s
  PASS  coverage     3 of 3 items passed, 1547 s
  PASS  power        4 of 4 items passed, 2109 s
  PASS  electrical   13 of 13 items passed, 2158 s
  PASS  parasitics   3 of 3 items passed, 2164 s
  PASS  corners      11 of 11 items passed, 2176 s
  PASS  slack        36 of 36 items passed, 2178 s
  PASS  routing      6 of 6 items passed, 4265 s
  OPEN  ir           0 of 2 items passed, 4690 s
  PASS  macros       19 of 19 items passed, 5042 s
  PASS  gatesim      16 of 16 items passed, 5488 s
  PASS  exceptions   3 of 3 items passed, 9454 s
  PASS  constrained  19 of 19 items passed, 9456 s
  PASS  clocks       16 of 16 items passed, 9457 s
  PASS  sdc          21 of 21 items passed, 9460 s
  PASS  mutants      2 of 2 items passed, 9618 s
  FAIL  drc          3 of 5 items passed, 9725 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       2 of 2 items passed, 47 s
  FAIL  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL dtpack (not signed off): 27 passed; failed: drc, record; open: ir; not applicable: frozen, antenna, rebuilt, levels
  OPEN  ir           0 of 2 items passed, 4690 s
          fail drop/VDD: 15.192 % (at most 3), 106 mV at g_column[2].u_engine.u_sequencer.u_cache.u_macro (584.29, 23.328) [open: VSS drops 66.3% (464 mV) at the completion-queue SRAM u_cpl_queue.u_sram
          fail drop/VSS: 27.489 % (at most 3), 192 mV at u_ucode_store.g_bank[2].u_sram.u_macro (22.52, 108.048) [open: VSS drops 66.3% (464 mV) at the completion-queue SRAM u_cpl_queue.u_sram.u_macro, 
  --
  FAIL  drc          3 of 5 items passed, 9725 s
          fail pending/rule/M6.W.2: nothing fails under the pending row dtpack:drc:rule/M6.W.2: remove the row
          fail pending/rule/V7.M7.EN.1: nothing fails under the pending row dtpack:drc:rule/V7.M7.EN.1: remove the row
  --
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row dtpack:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared



The IR drop is the one class that fails. Fed at the chip grid's pads only,
the rails must carry a row's current sideways to a pad up to 25 um away,
and the grid's only horizontal power layer above M2 is M8 at 0.12 um, kept
that narrow to clear the rails' stacks to M9. The SRAMs' own path (M4 pins,
M5 and M6 straps, two columns of cuts to each M9 strap) adds the rest: the
worst points are SRAM supply nodes (106 mV at engine 2's cache, 192 mV at a
microcode store bank).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - VDD drop
     - VSS drop
   * - run r06b
     - SRAM grid on M5 and M6, pads at the chip grid's pitch
     - 119.4%
     - 446.5%
   * - run r06c (released)
     - M8 straps carried across the SRAMs and to the last M9 strap
     - 15.2%
     - 27.5%
   * - run r06d
     - M8 pairs every 2.7 um, SRAM M6 straps 0.288 um wide every 5.4 um
     - global routing failed (1,700 tracks of overflow, 77 edges short)
     - 
   * - run r06e
     - M8 pairs every 2.7 um, SRAM grid as in r06c
     - 11.35% (79.5 mV at engine 2's cache; cells at most 25.5 mV)
     - 10.05% (70.4 mV at store bank 1; cells at most 56.5 mV)

Run r06e halved the drop but still misses 3% on both rails, its flow ended
0.4 ps short of setup at one end, and it came after the release run had
started, so it is recorded and not released. Run r06d showed the limit of
the SRAM side: M6 is the only horizontal signal
layer over the SRAMs, and straps that took a sixth of it left the long buses
no room. A wider M8 strap over the rows covers rails of the other net, which
then lose their only stacks to M9. The next step is a grid whose rails
reach M9 through their own layer of straps below M8 (for example M5 and
M6 in the rows), so that M8 can be wide, and SRAM stacks that reach M8
directly; that is a new floorplan power plan and was not made here.

ECO revision
------------

The whole run from the clean checkout of commit f17a4e6 (``make
signoff-eco``, after ``eco-layout``, ``eco-equiv``, ``eco-scan-flush`` and
``eco-count`` had passed) judged the ECO layout of run r07. The checks it
had finished when this record was written:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result (ECO, commit f17a4e6)
   * - lock, size, structure, placement, design, grid, frozen, equiv,
       crossings, coverage, lvs, bench, rtl, power, parasitics, slack,
       corners, macros
     - pass; the frozen check passes with the seven new registers as the
       only clock-tree exceptions, and the bench runs the 13 ECO runs and
       the base's runs on the patched RTL
   * - ir
     - open, listed: the base's grid, 15.19% and 27.49%
   * - electrical
     - fail: one new net, from ``eco_ref_402`` (a staged copy's long wire),
       at 0.93 ns of slew and 63.6 fF against 0.32 ns and 46.1 fF
   * - routing, gatesim
     - pass
   * - drc, mutants and the rest
     - still running when this record was written (the DRC deck had read 38
       of its 168 windows an hour before)

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 138 s
  PASS  structure    7 of 7 items passed, 172 s
  PASS  placement    4 of 4 items passed, 175 s
  PASS  design       14 of 14 items passed, 283 s
  PASS  grid         7 of 7 items passed, 381 s
  PASS  frozen       6 of 6 items passed, 648 s
  PASS  equiv        6 of 6 items passed, 730 s
  PASS  crossings    2 of 2 items passed, 782 s
  PASS  coverage     3 of 3 items passed, 831 s
  PASS  lvs          7 of 7 items passed, 958 s
  PASS  bench        13 of 13 items passed, 2352 s
  PASS  rtl          6 of 6 items passed, 2364 s
  PASS  power        4 of 4 items passed, 2445 s
  PASS  parasitics   3 of 3 items passed, 2473 s
  FAIL  electrical   1 of 13 items passed, 2474 s
  PASS  slack        36 of 36 items passed, 2480 s
  PASS  corners      11 of 11 items passed, 2480 s
  PASS  macros       19 of 19 items passed, 2703 s
  OPEN  ir           0 of 2 items passed, 3657 s
  PASS  routing      6 of 6 items passed, 5290 s
  PASS  gatesim      18 of 18 items passed, 5730 s
          fail slew/func/SS: 2 pins over; worst eco_ref_403/B1 0.9252 ns (at most 0.32), eco_ref_402/Y 0.7117 ns (at most 0.32)

The ECO script now repairs slew and load on the new nets alone and
legalizes only the new cells (commit 227ec86). On that layout (4 buffers on
3 nets; flow setup +7.2 ps, loop +19.6, +7.2 and +230.1 ps; 497 base cells
changed of 1,108; scan flush passes) sign-off was run again on the checks
that the change touches (``--only electrical,slack,grid,routing,frozen,lvs,
equiv``):

::

  PASS  frozen       6 of 6 items passed, 868 s
  PASS  lvs          7 of 7 items passed, 1120 s
  PASS  equiv        6 of 6 items passed, 1290 s
  PASS  grid         7 of 7 items passed, 1302 s
  PASS  electrical   13 of 13 items passed, 2203 s
  PASS  slack        36 of 36 items passed, 2214 s

Electrical and slack now pass; the routing check of this run had not
finished when this record was written, and no whole run has yet judged the
repaired layout.

