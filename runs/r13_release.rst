Run r13: release 1.1's whole sign-off runs, recorded and released
=================================================================

Runs r13a (base) and r13b (ECO) built release 1.1 from clean checkouts of
commit fd52837, whose build inputs are those of commit fce1cee, each in a
clone of its own with an empty build folder and an empty HOME, side by side
at eight layout threads. Each ran ``make signoff-base`` or ``make
signoff-eco`` with the Makefile's default ``--record``. Runs r13c and r13d
are the release runs (``SIGNOFF_FLAGS=--release``) on the same builds, from
the commits that hold the recorded figures.

The builds
----------

Both layouts came out as in run r12: the flow check read +41.5 ps setup at
SS and +3.8 ps hold at FF on the extracted wires, +171.2 ps setup at FF,
+15.4 ps hold at SS and 0 router violations. The base's own checks passed:
four-state reset (no control output X or Z in 256 cycles), scan flush
through 32 chains of up to 1,176 flops, floorplan, flow check and the routed
netlist's equivalence with the RTL.

On the ECO the derivation added 440 gates and 7 registers (682 pins moved),
the layout script placed 447 cells, and the ECO's own checks passed: its
netlist is equivalent to the patched RTL, the scan flush passes through 32
chains of up to 1,177 flops, and 46 base cells of 1,272 allowed changed
(resized 46, moved 4). Its hand-off views read +19.3 ps setup at SS and
+3.7 ps hold at FF.

r13a: the base's record run
---------------------------

``signoff run signoff/dtpack.toml -j 4 --record`` took 2 hours 36 minutes
(9,349 s) and ended::

  SIGNOFF PASS dtpack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  N/A   record       20 figures were written to runs/signoff.csv, not compared

Excerpts of its report:

::

  setup/func/SS   pass 0.031019 ns, rst_n to u_axil_port.s_axil_rdata[28]$_DFFE_PP_/D
  hold/func/FF    pass 0.00297 ns, u_host_port.g_engine[0].u_fifo.head[27]$_DFFE_PP_/QN
                       to g_column[1].u_engine.u_block_fifo.g_entry[3].entry_q[28]$_DFF_P_/SI
  hold/shift/FF   pass 0.002575 ns, scan_in[10] to u_csr.response_data[22]$_DFFE_PP_/SI
  drop/VDD        pass 1.6703 % (at most 3), 11.7 mV at u_cpl_queue.u_sram.u_macro
  drop/VSS        pass 1.9769 % (at most 3), 13.8 mV at u_ucode_store.g_bank[1].u_sram.u_macro
  total           pass 165.8 mW on the run test=workload, mode func, corner TT
  routing         0 of 133076 signal nets open, 0 violations, 0 shorts
  lvs             0 of 133078 nets open, 0 shorts, 0 of 1517 ports without label
  drc deck        ran 258 rules on 168 of the die's 840 windows; 148311 markers
                  lie in 14 rules that stock blocks break too, and are not judged
  equiv           36630 of 36630 registers' next states proved equal
  coverage        lines 1030 of 1030, branches 437 of 437
  mutants         30 of 30 caught, control 20 of 20
  gatesim         11 runs on the synthesized and the final netlist, each from
                  seed1, seed2, seed3 and ones
  clocks          port skew clk 16.2 ps at SS (at most 45.5), clock slew 30.9 ps
  goals           pack 7.9792, pack16 15.938, pack16 spread 15.904 (at least
                  15.84), die 80621 um2 (at most 80621)
  size            99274 cells, buffers and ties aside

The last groups to end, in minutes from the run's start: DRC at 155 (its
168 windows run between the other groups), mutants at 152, the drop at 131,
the constraint and exception audits at 126 (single-threaded, one for each
mode at SS), routing at 119 and the power run at 105.

Sign-off's hold figure is the shift mode's at FF, +2.6 ps at scan_in[10].
Run r12's excerpt gave +9.5 ps from the slack group of a run on fewer
groups; this whole run's figure is the one recorded, and it is the one in
the README. The flow's own figure, +3.8 ps, is close to it.

The figures were committed to ``runs/signoff.csv`` as commit 58cd6d4; the
ECO revision's rows there stayed release 1.0's until run r13b ended.

r13b: the ECO's record run
--------------------------

The first ECO sign-off run was stopped by the kernel's out-of-memory killer
after about 75 minutes (its main process held 13 GB, while both runs had
their timing audits open). Every group that had ended by then had
passed (bench, slack, electrical, parasitics, corners, coverage, rtl, lvs,
frozen, equiv, crossings, grid, placement, design, structure, size, power,
macros and the drop). A 24 GB swap file was then added to the machine,
which has no swap of its own, and ``make signoff-eco`` was started again on
the same build while the base's run went on.

The second run, ``signoff run signoff/dtpack_eco.toml -j 4 --record``,
took about 2 hours 38 minutes (9,500 s) and ended::

  SIGNOFF PASS dtpack_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  N/A   record       23 figures were written to runs/signoff.csv, not compared

Excerpts of its report:

::

  setup/func/SS   pass 0.016573 ns, g_column[2].u_engine.u_sequencer.u_cache.u_macro/rd_out[61]
                       to g_column[2].u_engine.messages[5]$_DFF_P_/D
  hold/func/FF    pass 0.00294 ns, the same path as the base's
  hold/shift/FF   pass 0.002389 ns, scan_in[10] to u_csr.response_data[22]$_DFFE_PP_/SI
  drop/VDD        pass 1.6704 %, drop/VSS pass 1.9769 %
  total           pass 165.9 mW on the run test=workload, mode func, corner TT
  routing         0 of 133529 signal nets open, 0 violations, 0 shorts
  lvs             0 of 133531 nets open, 0 shorts
  drc deck        ran 258 rules on 168 of 840 windows; 149140 markers in the
                  14 rules that stock blocks break too, not judged
  equiv           36637 of 36637 registers' next states proved equal
  coverage        lines 1047 of 1047, branches 447 of 447
  mutants         30 of 30 caught, control 20 of 20
  bench           12 runs, the ECO's run among them
  frozen          ports, pins, pin order, outline, clock tree: 0 changes
                  (frozen.except allows the 7 new registers on the tree)
  goals           eco_changed_cells 50 (at most 1126), eco setup +16.6 ps,
                  eco hold +2.4 ps, and the base's four goals as above
  faults          eco_moves_too_many: the count fails with 'ECO-COUNT FAIL'

The ECO's worst setup path is a read of engine 2's microcode cache macro to
a message register, +16.6 ps; the flow read +19.3 ps on the same build.
Run r12's record gave +31.2 ps for this revision from a run of fewer groups,
which named no path; the cause of the difference was not looked into. The
cache macro's timing views are typical only, so sign-off calls paths
through it estimates.

The figures were committed to ``runs/signoff.csv`` as commit e3d6d1e,
which holds both revisions' release 1.1 figures and is the release
candidate.

The release runs
----------------

Run r13c, the base's release run, ran on r13a's build from commit 58cd6d4
(``make signoff-base SIGNOFF_FLAGS=--release``), which differs from the
release candidate e3d6d1e only in the ECO revision's rows of
``runs/signoff.csv``. Every stage of the build was reused (inputs
unchanged), the project's own checks passed again, and sign-off took about
2 hours 20 minutes (8,423 s) and ended::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dtpack: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true`` and nothing not run; each of the 22
figures equals the recorded one (setup 0.031019 ns, hold 0.002575 ns,
165.84 mW, cell area 22,254 um2).

The ECO revision's release run was not started in this session, since a
whole run takes about 2 hours 40 minutes and would not have ended within
it. It stays to be run, on a clean checkout of e3d6d1e or later with the
same build inputs: ``make signoff-eco SIGNOFF_FLAGS=--release``.
