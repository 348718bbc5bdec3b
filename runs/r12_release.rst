Run r12: release 1.1 built from clean checkouts, and its sign-off groups
=======================================================================

Runs r12a (base) and r12b (ECO) built release 1.1 from clean checkouts with
empty build folders and an empty HOME, each in a clone of its own, side by
side at eight threads. This record gives what the builds and sign-off's runs
read, and what stopped the release runs.

The first attempt
-----------------

The clones were made at commit 6d8882b, and each ran ``make signoff-base``
or ``make signoff-eco`` with ``SIGNOFF_FLAGS=--release``. Both layouts were
built and the project's own checks passed on them (four-state reset, scan
flush through all 32 chains of each revision, floorplan, flow check,
equivalence of the routed netlist, the ECO's equivalence with its patched RTL
and its count of 46 changed base cells of 1,272). Sign-off then stopped at
once:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and will not
write that file in the same run. The Makefile now takes ``--record`` by
default and ``SIGNOFF_FLAGS=--release`` in its place.

The record runs
---------------

Sign-off's figure-giving groups were then run with ``--record`` on the same
builds (``--only bench,goals,size,placement,slack,constrained,exceptions,
power,routing,parasitics``). The base's run passed every group but slack,
which missed hold in shift mode at FF by 1.7 ps:

::

  FAIL  slack        35 of 36 items passed, 1600 s
        fail hold/shift/FF: -0.001698 ns (at least 0), scan_in[25] to u_csr.low_half[7]$_DFFE_PP_/SI; 1 of 79455 endpoints miss

In shift mode sign-off times each scan input from both clocks, and
axil_clk's tree reaches the registers 15.5 ps before clk's at FF. The closing
stage had judged the scan inputs' hold from clk alone, and left scan_in[25]
without a port buffer. It now adds the gap to its margin (commit fce1cee),
and the layouts of both clones were built again from the route stage.

After the fix
-------------

The closing stage put port buffers on four scan inputs, and the slew rounds
again ended with no pin over (10, 7 and 2 pins before rounds 1 to 3). The
project's checks passed on the base: four-state reset, scan flush through
all 32 chains, floorplan, the flow check (+41.5 ps setup at SS and +3.8 ps
hold at FF on the extracted wires, 0 router violations) and the routed
netlist's equivalence. On the ECO the derivation added 440 gates and 7
registers, the layout script placed 447 cells and moved 40 base cells to
SLVT and sized 7, and the ECO's equivalence with its patched RTL, its scan
flush and its count (46 changed base cells of 1,272) passed.

Sign-off's groups, run again with ``--record`` on each build:

.. list-table::
   :header-rows: 1

   * - Group
     - r12a, base
     - r12b, ECO
   * - bench (15 runs), size, placement
     - pass
     - pass
   * - slack, all modes and corners
     - pass, +31.0 ps setup (func, SS), +9.5 ps hold (FF)
     - pass, +31.2 ps setup (func, SS), +9.5 ps hold (FF)
   * - electrical, parasitics, power
     - pass
     - electrical and parasitics pass; power not reached
   * - routing
     - pass (39 minutes)
     - not run in this attempt
   * - frozen
     - 
     - pass
   * - constrained, exceptions, goals
     - not reached; still running after 70 minutes when this record was written
     - not reached

The first ECO run of these groups was stopped by the kernel's out-of-memory
killer while both runs had six timing jobs each (about 45 GB), and it was
started again alone without the routing group.

Not run
-------

The whole sign-off runs (DRC, LVS, the drop, antennas, gate-level runs,
coverage, mutants, equivalence, crossings, faults and the record check) and
the release runs were not run in this session. ``runs/signoff.csv`` holds
the figures of the groups above only where a run completed.

