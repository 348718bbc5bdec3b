Run r01: trial synthesis and the engine count
=============================================

The first synthesis took the full RTL at six engines, the planned count, at
the slow corner with LVT and SLVT cells and no inferred clock gates. It gave
184,758 cells, 58,342 of them flops, against the planned 82,000 placed cells
and the specification's ceiling of 164,000. A placement of that netlist
(run r02) counted 205,122 placed cells.

Two causes dominate. Each engine holds about 6,700 flops (the 64-record block
queue, the loop stack, the current and next line, the flit register and the
prefetch queue), and the spine adds about 18,000 more (the flit FIFO, the
per-column response and merge stages). Every flop of the kit has only QN, so
with register polarity kept about two thirds of the flops carry an inverter,
and every flop with an enable carried a hold multiplexer.

Clock-gate inference removes most hold multiplexers. With it, the count
follows the engine count:

.. list-table::
   :header-rows: 1

   * - Engines
     - Clock gates inferred
     - Cells
     - Flops
     - Area with SRAMs (um2)
   * - 6
     - no
     - 184,758
     - 58,342
     - 74,663
   * - 4
     - yes, 4 bits or more
     - 107,715
     - 41,813
     - 50,752
   * - 3
     - yes, 4 bits or more
     - 85,615
     - 33,549
     - 40,090
   * - 3
     - yes, 8 bits or more
     - 85,642
     - 33,549
     - 39,996

Placement and repair added 11% to the cell count at six engines, so three
engines give about 95,000 placed cells and four about 120,000. ``NUM_ENGINES``
is therefore 3, the count nearest the planned 82,000 within the range of 3
to 8, and gates are inferred for sets of 8 bits or more. Four engines would
also have needed the cache beside a pair, and would have run close to the
memory that the sign-off command needs at this size.

Not done: a smaller engine. Dropping the second prefetch entry would save
about 1,100 cells per engine but would tie the dense rate to the grant round
trip.
