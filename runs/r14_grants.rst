Run r14: flit grants, handshakes in core reset, the landing SRAM's pin strip, and both revisions signed off
===========================================================================================================

The sources after release 1.1 change three things (commit b116c37): each
flit grant waits in a per-engine delay line so that every flit reaches the
spine the same number of cycles after its grant, and the round robin takes
every engine that has a flit; an AXI4-Lite handshake at an ``axil_clk`` edge
with ``rst_n`` low is taken and answered with SLVERR; and the constraints
time the ``clk`` to ``axil_clk`` crossing with 30 ps of pin skew. Runs r14a
to r14c are the layouts of these sources, r14d and r14e their whole sign-off
runs.

Simulation
----------

``make flit-share`` builds the testbench for six and eight engines (a copy
of the RTL whose top sets that count, since the bench never overrides the
design's parameters) and runs a saturated flit port with ``m_axis_tready``
high and repeating 1,1,1,0,0, and the eight-engine dense rate. ``make
flit-share-before`` runs the same on the sources of commit 342f022, before
the grant fix. Simulator figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix (342f022)
     - After
   * - six engines, lowest share of the mean
     - 6.7% (engine 3), fails
     - 99.2%
   * - six engines, ready 1,1,1,0,0
     - 6.7% (engine 3), fails
     - 98.9%
   * - eight engines, lowest share of the mean
     - 1.5% (engine 4), fails
     - 99.3%
   * - eight engines, ready 1,1,1,0,0
     - 1.3% (engine 2), fails
     - 98.7%
   * - eight engines, dense 8-byte rate
     - 57.928 bytes per cycle, fails
     - 63.834 bytes per cycle (99.7% of 64)

The bench's ``reset_handshake`` run (six cases: write address, write data
and read, each at both ``rst_n`` phases) fails on 342f022, where the
handshake is never answered, and passes on the current sources.

``make spread-latency`` runs the pack16 case at host latencies drawn
uniformly from 1 to 237 cycles, 32 descriptors of 4 KiB per engine, on three
engines, at eight simulator seeds: 7.962 to 7.995 bytes per engine per cycle
with 8-byte blocks and 15.876 to 15.920 with 16-byte blocks. The bench's own
``+seed`` first gave the same figure at every value: it seeded only the main
process, while the host latencies and ready patterns are drawn in the
clocked processes. Each clocked process now seeds itself from ``+seed``; at
eight descriptors per engine the seeds 1, 2 and 3 then give 15.876, 15.764
and 15.897 (the middle one under 15.84 on that short transfer, as the
design review's row L6 says a short transfer may be).

Sign-off's bench check refused the first form of the six- and eight-engine
runs, which overrode ``NUM_ENGINES`` on the design, and its mutant build
could not find that parameter; the runs now use the copied RTL. The design,
bench, coverage and mutant groups then passed, and passed again in the
whole runs below, after the seed change.

r14a and r14b: routing stopped over engine 1's high landing SRAM
----------------------------------------------------------------

The first layout of commit b116c37 (r14a) and its rerun from global routing
with up to four router calls (r14b, commit 66cd168) stopped in detailed
routing. Global routing ended 3,092 tracks over the adjusted capacity on
2,495 gcell edges, the tightest spot at 139% at (332.9, 42.2) um. The
router's first call ended at 24 markers after ten rounds; the second call
ended at 24 again and kept its first wiring; r14b was stopped in its third
call. Setup on the global routes read -6.3 ps at SS (three ends, two of
them AXI4-Lite read data across the crossing), hold -2.8 ps at FF.

Every marker lay at x 332.8 to 337.8 um and y 0.3 to 49 um, on M6 (most)
and M4: over the west strip of engine 1's high landing SRAM, whose signal
pins stand on its west edge at x 333.02 um, facing the channel that it
shares with the low SRAM's pins. The nets were the SRAM's own read data and
write data, and response and copy-stage data that cross the SRAM from the
spine to the channel. A count of the global routes across x = 340 um over
that SRAM gave 804 M6 nets over 82 gcell rows, 9 to 11 a row, against about
9 M6 tracks a row; the rows with an M6 supply strap had 3 or 4. The
router's own diagnosis (its log excerpt is in ``tools/README.rst``) named
the wires over that SRAM and the supply straps that cross it.

The SRAM grid placed its M5 straps from 0.4 um past each SRAM's west edge.
On the unmirrored (R180) SRAMs, whose pins stand on the east edge, the last
strap lay 1.17 um from the pins; on the mirrored (MX) ones the first strap,
its vias to the SRAM's M4 supply pins and its M6 crossings lay 0.4 um from
the pins, across the first tracks of every pin escape, which engine 1's high
landing SRAM has to share with the crossing buses.

r14c: the straps 1.2 um from the pin edge
-----------------------------------------

The SRAM grid now finds each SRAM's pin edge from its signal pins and starts
the M5 straps 1.2 um from it on both orientations (commit ae95b51). On the
same netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14b
     - r14c
   * - global route, over the adjusted capacity
     - 3,092 tracks on 2,495 edges
     - 2,184 tracks on 1,842 edges
   * - tightest spot
     - 139% at (332.9, 42.2) um
     - 135% at (332.9, 39.9) um
   * - setup at SS / hold at FF on the global routes
     - -6.3 / -2.8 ps
     - -7.9 / +3.9 ps
   * - router
     - 24 markers after two calls, stopped in the third
     - 0 violations in its first call (231 s)
   * - flow check on the extracted wires
     - 
     - +14.3 ps setup at SS, +9.1 ps hold at FF (both modes), FLOW PASS
   * - loop after routing (flow)
     - 
     - +156.9 ps to the cache address, +183.5 ps to the level registers,
       +214.5 ps to the block register

The route stage also gained a rip-up step: before a further router call,
the nets that the markers name lose their wires. Run r14c closed in the
first call, so that step has not run on a layout; a trial of it on r14b's
global routes was stopped before its second call.

After routing, the crossing chain at the AXI4-Lite root took 14 delay
buffers, and the crossing registers' insertion delays differ by -4.0 ps at
SS and 19.7 ps at FF (``clk`` minus ``axil_clk``); on the extracted wires
before the chain they differed by -28.8 and 5.3 ps.

The flow check (``make check-flow``) ran its four sessions on r14c::

  setup_func_slow worst slack 14.3 ps
  hold_func_slow worst slack 21.6 ps
  setup_func_fast worst slack 141.3 ps
  hold_func_fast worst slack 9.1 ps
  setup_shift_slow worst slack 5455.1 ps
  hold_shift_slow worst slack 21.6 ps
  setup_shift_fast worst slack 5680.7 ps
  hold_shift_fast worst slack 9.1 ps
  router DRC violations 0
  FLOW PASS

On the same layout, with a scratch copy of the shift mode's constraints
whose hold uncertainty was 100 ps instead of 8 ps, it failed as it should::

  hold_shift_slow worst slack -70.4 ps
  hold_shift_fast worst slack -82.9 ps
  FAIL   flow_hold_shift_slow: worst slack -70.4 ps
  FAIL   flow_hold_shift_fast: worst slack -82.9 ps
  FLOW FAIL: 2 findings not listed in signoff/pending

Sign-off's slack and electrical groups on r14c (``--only
slack,electrical``, 17 minutes) passed: setup +4.4 ps, hold +0.5 ps.

``make stats`` on r14c: 4.8% of the standard cells SLVT (3.1% of their
area), the rest LVT; 2,374 clock gates drive 36,179 of the 36,627 flops;
utilization 58.1% at the floorplan and 61.5% after routing; 108,072 cells
without taps, fill, clock tree and hold buffers, and 15,112 hold buffers.
Clock insertion at the registers: ``clk`` 432.4 to 488.3 ps at SS (spread
55.9 ps), 266.8 to 310.3 ps at FF; ``axil_clk`` 453.9 to 457.1 ps at SS,
264.6 to 268.0 ps at FF.

r14d and r14e: the whole sign-off runs
--------------------------------------

Clean checkouts of commit ae95b51, each in a clone of its own with
an empty build folder and an empty HOME, ran ``make signoff-base`` (r14d)
and ``make signoff-eco`` (r14e) side by side with the Makefile's default
``--record``. Each built its base layout from the RTL; both came out equal
to r14c (the same final report, line for line).

Both ended in SIGNOFF PASS. r14d (the base) took 85 minutes from the empty
build (5,098 s: the layout in 12 minutes, the project's own checks, then
sign-off, whose mutant and DRC groups ended last at about 67 minutes), and
r14e (the ECO revision) 88 minutes (5,300 s)::

  r14d  SIGNOFF PASS dtpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  r14e  SIGNOFF PASS dtpack_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The base's own checks passed: four-state reset (no control output X or Z in
256 cycles), scan flush through 32 chains of up to 1,176 flops, floorplan,
flow check (as above) and the routed netlist's equivalence with the RTL.
On the ECO the derivation added 417 gates and 7 registers (438 pins
moved), the layout script placed 424 cells, moved 89 base cells on paths
within 15 ps of the clock to SLVT and sized 14, and the ECO's own checks
passed: its netlist is equivalent to the patched RTL, the scan flush passes
through 32 chains of up to 1,178 flops, and 97 base cells of 1,284 allowed
changed (resized 97, moved 6). The ECO layout reads +7.4 ps setup at SS and
+9.1 ps hold at FF in the flow, and the loop keeps +19.9 ps to the cache
address, +22.3 ps to the level registers and +215.0 ps to the block
register.

Excerpts of r14d's report::

  setup/func/SS   pass 0.004358 ns, rst_n to u_axil_port.write_doomed$_SDFF_PP0_/D
  hold/func/FF    pass 0.000495 ns, u_desc_queue.incoming_data[96]$_DFFE_PP_/QN
                       to u_desc_queue.u_sram.u_macro/wd_in[96]
  hold/shift/FF   pass 0.000495 ns, the same path
  port_skew       clk 21.5 ps at SS (at most 45.5), axil_clk 1.8 ps
  slew (clock)    24.7 ps at TT (at most 60)
  drop/VDD        pass 1.6591 % (at most 3), 11.6 mV at u_cpl_queue.u_sram.u_macro
  drop/VSS        pass 1.9241 % (at most 3), 13.5 mV at u_ucode_store.g_bank[0]
  total           pass 163.7 mW on the run test=workload, mode func, corner TT
  routing         0 of 134298 signal nets open, 0 violations, 0 shorts
  lvs             0 of 134300 nets open, 0 shorts
  drc deck        ran 258 rules on 168 of the die's 840 windows; 146975
                  markers lie in 13 rules that stock blocks break too, and
                  are not judged
  equiv           36630 of 36630 registers' next states proved equal to the RTL
  coverage        lines 1028 of 1028, branches 437 of 437
  mutants         30 of 30 caught, control 20 of 20
  gatesim         each bench run on the synthesized and the final netlist,
                  from seed1, seed2, seed3 and ones
  goals           pack 7.9792, pack16 15.938, pack16 spread 15.902 (at least
                  15.84), die 80621 um2 (at most 80621)
  size            99369 cells, buffers and ties aside

Excerpts of r14e's report::

  setup/func/SS   pass 0.01008 ns, rst_n to u_axil_port.read_doomed$_SDFF_PP0_/D
  hold/func/FF    pass 0.000432 ns, the base's path into the descriptor queue's SRAM
  drop/VDD        pass 1.6587 %, drop/VSS pass 1.9306 %
  total           pass 163.6 mW
  routing         0 of 134733 signal nets open, 0 violations, 0 shorts
  equiv           36637 of 36637 registers' next states proved equal to the RTL
  coverage        lines 1045 of 1045, branches 447 of 447
  mutants         30 of 30 caught, control 20 of 20
  frozen          passes; frozen.except allows the 7 new registers on the tree
  goals           eco_changed_cells 103 (at most 1126), eco setup +10.1 ps,
                  eco hold +0.4 ps, and the base's four goals as above
  faults          eco_moves_too_many: the count fails with 'ECO-COUNT FAIL'

The worst setup path of each revision is new: ``rst_n`` to the AXI4-Lite
port's doomed-access flops, which take a handshake while ``rst_n`` is low
(commit b116c37). The worst hold end is a write-data pin of the descriptor
queue's SRAM at +0.5 ps (+0.4 ps in the ECO revision). Sign-off times the
SRAMs from typical views with a derate and calls such paths estimates; the
flow's own check read +9.1 ps hold at FF on the same layout. The margin is
thin and is written down as such; it was not widened in this run.

The figures were committed to ``runs/signoff.csv`` as commit 4388fc0.

r14f and r14g: the release runs
-------------------------------

Runs r14f and r14g are the release runs on r14d's and r14e's builds from
commit 4388fc0, side by side: ``make signoff-base SIGNOFF_FLAGS=--release``
and ``make signoff-eco SIGNOFF_FLAGS=--release``. Every stage of the base's
build was reused (inputs unchanged) and the project's own checks passed
again. The ECO target derives and lays out the ECO again; it came out as in
r14e (417 gates and 7 registers, 424 cells, 97 of 1,284 changed, +7.4 ps
setup and +9.1 ps hold in the flow). Both ended in SIGNOFF PASS::

  r14f  PASS  record       22 of 22 items passed
        SIGNOFF PASS dtpack: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  r14g  PASS  record       25 of 25 items passed
        SIGNOFF PASS dtpack_eco: 31 passed; not applicable: antenna, rebuilt, levels

Each report gives ``release: true`` and nothing not run. r14f took 4,291 s
and r14g 4,656 s, each with its project checks.
