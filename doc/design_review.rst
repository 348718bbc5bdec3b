Design review
=============

The plan was reviewed before design work, by reading, in three passes:
ordinary operation; limits, errors and mode changes; budgets. A second review
of the plan added the cases marked S. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run or flow run
that covers it. Run names are those of the testbench (``+test=NAME``) and of
the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A block that crosses a 64-byte line (2 doubles every 24 bytes, or
       dense 8-byte data from a base at 4 mod 8) was packed from one line.
     - serious
     - The coalescer tests the lines of the first and last bytes, requests
       the second line and stalls one cycle when both are new; the packer
       holds the current and the next line.
     - ``random``: stride 24 and -24, base at 4 mod 8, base at 2^48 - 8,
       each with the independent byte check
   * - R2
     - A field at an offset inside its loop (int32 at 0, double at 8) could
       not be addressed.
     - serious
     - Each block carries a signed displacement, added in the stage after
       the block register.
     - ``random``: structs, two loops in sequence, indexed types with
       displacements 0, 40 and 72
   * - R3
     - 64 per-block records at 200 cycles of host latency gave 0.30 block per
       cycle.
     - serious
     - A record describes a run of blocks in one line; the host DMA unit
       answers within 237 cycles (the landing slots' limit for 16-byte
       blocks, see S5).
     - ``workload`` at 400 cycles meets the goal; ``review`` runs at 800
       cycles without deadlock
   * - R4
     - A packer at one record per cycle lost about 3% to single-port
       conflicts.
     - serious
     - The packer takes up to 16 bytes per cycle; the response write wins in
       the landing array and the packer's write in the output array.
     - ``workload`` (figure); the packer's own stall cycles are not visible
       at the ports and are not reported
   * - R5
     - A program copy for every descriptor cost up to two thirds of the
       rate.
     - serious
     - Caches are tagged by handle, the dispatcher prefers an engine that
       holds the handle, a store write clears matching tags and restarts a
       copy in progress, and level 0 is loaded from the descriptor.
     - ``review``: 256-word program with 4 KB messages; ``registers``: store
       write during a copy
   * - R6
     - The ECO's skip lost the outer loop's close on the same word.
     - serious
     - A count load carries its loop's closing word's close mask and next
       address, and the skip acts as that word.
     - not built yet: the ECO revision's testbench runs
   * - R7
     - ``axil_rst_n`` during a waiting store read gave the old data to the
       next read; a one-cycle ``rst_n`` left BVALID low.
     - serious
     - The ``clk`` side drops access state during ``axil_rst_n``; the
       address channels stay closed until the ``clk`` side is idle;
       ``rst_n`` lasts two cycles.
     - ``axil_reset``, ``core_reset``
   * - R8
     - Every SRAM input misses 50 ps of hold at the fast corner by 14 to 21
       ps.
     - serious
     - SRAM clock pins are taken one tree stage ahead; channels are sized
       for one hold buffer per input.
     - run r03: SRAM clocks two stages ahead; 12,416 hold buffers in all
       after routing. Run r05: hold buffers counted by the class of their
       ends (2,157 on SRAM inputs) and the density of every channel
       reported (39% to 59% in the pair channels); the global-route repair
       now mends failing ends only, 9,359 buffers in a trial
   * - R9
     - At four engines the core is shorter than an engine column's stack of
       SRAMs.
     - serious
     - The floorplan script derives the outline from the synthesized area
       and fails when the core is shorter than the column it needs (150 um
       stacked, 121.6 um with the cache beside the landing pair); below six
       engines the cache moves beside a pair.
     - run r03 at three engines passes with a 131.22 um core; the fault
       ``short_outline`` (a core 121.50 um tall) fails the floorplan check
   * - R10
     - The loop budget added up to more than the period.
     - serious
     - The budget now leaves about 457 ps for the decision and selection;
       hold buffers stay off the loop; the ECO is one override level.
     - run r03: +182.1 ps to the cache address and +201.7 ps to the level
       registers after routing, no hold buffer on the loop; the ECO is not
       built yet
   * - R11
     - A 512-byte message ended on a full flit without ``m_axis_tlast``.
     - minor
     - ``m_axis_tlast`` marks the last flit of every message.
     - ``review``
   * - R12
     - Writing one half of a store word destroyed the other.
     - minor
     - The low half is held and the word is written with the high half.
     - ``registers``: both halves written and read back while an engine
       copies from that bank
   * - R13
     - A descriptor with a count of zero wrapped to 2^32 instances.
     - minor
     - It completes without starting an engine.
     - ``review``: a zero-count descriptor between two others
   * - R14
     - A completion could precede the last data of its message.
     - minor
     - The flit port posts it when the last flit is accepted.
     - every run: the bench checks each completion against its last flit
   * - R15
     - The ECO bit could change inside a descriptor.
     - minor
     - Each engine latches it at dispatch.
     - ``core_reset``: a descriptor in the first cycle after ``rst_n``; the
       toggle during a descriptor is not built yet (ECO revision)
   * - R16
     - Clock trees matched at one corner drift 16 to 35 ps apart at the
       other.
     - minor
     - Match within 20 ps at both corners, with hold repair on the crossing
       paths.
     - run r03: 7.0 ps at SS and 7.8 ps at FF after routing; run r04: hold
       met at FF and SS
   * - R17
     - The output buffer had no room for ``m_axis_tkeep`` and
       ``m_axis_tlast``.
     - minor
     - A side queue holds each flit's last flag and byte count.
     - ``review``: a last flit with one byte
   * - S1
     - A message that emits no block never completed, and the ECO makes it
       common.
     - serious
     - The sequencer sends an end marker with no bytes, the packer writes an
       empty marker, and the flit port posts the completion with
       ``no_data`` and no flit.
     - ``review``: a program without blocks
   * - S2
     - With the ECO, a level reloaded to zero on re-entry is not skipped.
     - serious
     - Loop-back targets are explicit in the stride load, and a program that
       uses the ECO gives every enclosing level a target at or before the
       zero-count load.
     - not built yet: the ECO revision's testbench runs
   * - S3
     - Flits and completions could not be matched to their descriptor.
     - serious
     - The descriptor carries a 16-bit message identifier, returned on
       ``m_axis_tuser`` with every flit and in the completion; completions
       may come out of order.
     - ``review``: two messages with one handle on different engines; every
       run checks ``m_axis_tuser``
   * - S4
     - A descending crossing block (stride -8 from 0x144) was packed from
       the wrong lines.
     - serious
     - A crossing block whose first line is not the last requested requests
       both lines in ascending order and stalls one cycle.
     - ``random``: stride -8 from 0x144
   * - S5
     - At 400 cycles of host latency, 16-byte blocks run at 0.64 block per
       cycle.
     - serious
     - The packer held every exactly filled flit a cycle, which cost one
       cycle in five at 16 bytes a cycle (12.84 bytes per engine per cycle
       at 200 cycles); it now writes such a flit at once while its record
       has bytes. One block per cycle for 16-byte blocks needs every line
       back within 63 line times less 15 cycles of stages, so the host
       contract is 237 cycles (489 for 8-byte blocks). With latencies
       spread from 1 to 237 cycles, 16-byte blocks reached about 94% until
       release 1.1 (section Landing array and read-ahead).
     - ``pack16`` at 237 cycles, which fails below 99% of one block per
       cycle: 15.94 bytes per engine per cycle

ECO plan
--------

The plan of the ECO (skipping a zero-count loop) was read for failing cases
by a reviewer who had no part in it, with the requirements and the
specification. Each finding is answered in the plan; the table gives the
case, its severity, the answer and what covers it. Rows that name the layout
ECO are covered by its run records (runs r07 and r10) and the ECO's
sign-off. On run r09b's base the selects stand ahead of the exit decision,
not after it as E1 planned; run r10's record gives the cause and the timing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A series override at the cache pins adds about 138 ps to the loop and
       leaves the finish and start ends of engine 0 near 0 ps.
     - blocking
     - The survivor-vector form: a zero detect beside the exit decision and
       one select after the survivor logic, as the loop budget intended.
     - layout ECO: slack at SS on the loop ends, ``skip_run`` and the
       finish and start ends; ECO sign-off slack
   * - E2
     - The plan had no hold step: the crossing into ``u_csr.skip_zero``, the
       long ``skip_staged`` wires and the new scan links need hold repair.
     - blocking
     - The layout ECO repairs hold on the new D and SI pins and the crossing,
       with the loop nets kept free of hold buffers.
     - ECO sign-off hold at FF and SS in both modes
   * - E3
     - Legalization and a default repair move, clone and remove cells, and
       the 1% limit was taken from an older database.
     - must test
     - Base cells are fixed before legalization, repair is sizing only on
       named paths, and the limit is counted on the database the ECO reads.
     - the project's count of moved and resized cells, seen to fail once
   * - E4
     - Flops named ``eco_*`` match no register of the patched RTL.
     - must test
     - The seven flops keep their register names.
     - equivalence of the ECO netlist with the patched RTL
   * - E5
     - The launch cycle of a descriptor against a CONTROL write was not
       defined, so the bit's meaning could not be checked.
     - must test
     - The interface states that a descriptor takes the bit as it stands in
       its launch cycle, a write taking effect in the cycle after its decode.
     - ``eco_toggle``, checked cycle by cycle
   * - E6
     - A zero detect that ignores one count bit skips a count of 2^k.
     - must test
     - Runs of every single-bit count with the bit set.
     - ``eco_count_bits``; mutants of the detect caught
   * - E7
     - Mutants of the override's pass-through half and kind term survive
       without a skipped word whose own fields differ.
     - must test
     - Skipped words carry close and next fields of their own, a none word
       with zero count bits runs above level 0, and blocks run with the bit
       set.
     - ``eco_level``, ``eco_blocks``
   * - E8
     - The mask of outer levels was tested for one level pair.
     - must test
     - Every skip level with stale inner flags, and every outer level both
       surviving and exiting.
     - ``eco_inner_stale``
   * - E9
     - The stripped program is no reference for a level-0 zero count or a
       block after a skipped loop.
     - note
     - Those cases are compared with the model alone.
     - ``eco_level0``, ``eco_nested``
   * - E10
     - Three new flops join one chain and two another, so chain lengths and
       inversion parity change.
     - note
     - The ECO writes its own chain list.
     - scan flush through every chain of the ECO netlist
   * - E11
     - A crossing leaf gains a sink.
     - note
     - The clk and axil_clk match is measured again.
     - clock figures of the ECO layout at SS and FF
   * - E12
     - A net that means exactly "address is CONTROL" may not exist in the
       netlist.
     - note
     - The patch reuses the register read case; the layout ECO finds the
       decode by query or adds its compare.
     - equivalence of the ECO netlist
   * - E13
     - With the bit held at 0 by a port, more than the bit is constrained.
     - note
     - ``skip`` and the read of bit 1 are cut to 0 and the cut copy is
       proved equal to the base.
     - ``make eco-equiv-off``
   * - E14
     - The reset runs as planned could not show a stale copy.
     - note
     - ``eco_core_reset`` resets with both copies set; ``eco_axil_reset``
       expects 0x3 with ``enable`` set.
     - ``eco_core_reset``, ``eco_axil_reset``
   * - E15
     - Functional ECOs in the router are untried here.
     - note
     - The layout ECO tries the router first and records the tool of each
       step.
     - run r07; sign-off routing and antenna checks
   * - E16
     - The specification's vector example breaks the S2 rule for a zero
       block length.
     - note
     - S2 is a programming rule in the interface and the integration notes;
       the example says that level 0's target must then be word 1.
     - ``eco_reentry``

Landing array and read-ahead
----------------------------

The release 1.1 change to the landing buffer and the byte packer (a stage
register for responses and an ahead line register) was read for failing
cases by a reviewer who had no part in it, with the requirements, the
changed specification and the interface alone. The cases worked through
were back-to-back responses with every slot in use, a core reset in the
middle of a burst, the 237-cycle contract with 64 slots, the dense 8-byte
workload and back-pressure at the flit port. The rows below give each
finding and what covers it. Runs r11a and r11 hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The read rule did not say that a line must have landed, so a literal
       reading would read an unwritten slot and could stage the line that
       the packer waits for.
     - serious
     - The specification states the rule of the RTL: a read needs a landed
       line, no read pending and a free ahead register.
     - every bench run, whose model compares every output in every cycle;
       ``pack16 +latency_min=1 +per_engine=32`` with responses in runs of
       up to 15
   * - L2
     - Read data that returns at a step could go to the ahead register
       while the next register empties, so lines would be used out of order.
     - serious
     - The specification gives the order: data goes to the first free
       register (next, then ahead) after the step, and the ahead line moves
       to next at the step.
     - the spread run's byte compare; an assertion that read data always
       finds a free register, seen to fire on a read-ahead that ignores
       the ahead register
   * - L3
     - The arbitration table's "writes the stage" had two readings.
     - note
     - The table says that a response meeting a full stage writes the
       staged line into the array and the read waits.
     - every bench run; an assertion that the stage never holds a line
       through a cycle with no read and no response, seen to fire on a
       stage that never drains
   * - L4
     - In a long run of back-to-back responses the stage stays full and
       the reads wait, so the packer stalls once its three lines are used.
     - weakness
     - The specification says so. Runs of more than about ten lines come
       only from a long latency after short ones.
     - spread run, 15.90 bytes per engine per cycle; a run of 60 responses
       in a row was not simulated
   * - L5
     - The slot arithmetic behind the 237-cycle contract needed a check
       with the stage and the ahead register.
     - note
     - A slot is still released at the step past its line, and the stage
       delays only lines that are not yet needed, so the contract stands.
     - ``pack16`` at 237 cycles, 15.94 bytes per engine per cycle
   * - L6
     - The sustained rate is set by the first response's latency; a
       sequence with a first latency of 1 cycle and a later one of 237
       costs about 230 cycles once, below 99% over 32 descriptors.
     - weakness
     - The specification defines the rate for uniformly drawn latencies
       over a long transfer and states the adverse sequence. The sequencer
       emits one block per cycle, so the lead cannot be rebuilt.
     - spread run (uniform draws); the adverse sequence was not simulated
   * - L7
     - A core reset with the stage full and a read pending, and a response
       in the first cycle after reset.
     - note
     - Reset clears the stage, the line valid flags, the pending read and
       the counts, and wins over returning read data. A response needs an
       accepted request, so none can arrive in the first cycle.
     - ``core_reset`` (resets during traffic at 30 to 150 cycles of latency)
   * - L8
     - The dense 8-byte bullet still spoke of six engines.
     - note
     - Corrected to three engines and 24 bytes per cycle; the rate and the
       489-cycle limit are unchanged.
     - ``workload``, 7.98 bytes per engine per cycle
   * - L9
     - Back-pressure at ``m_axis`` stops the packer while responses keep
       arriving; a response must never lack a place.
     - note
     - A response that meets a full stage always writes the array, the
       slot count bounds the lines in flight, and ``host_rsp_ready`` stays
       high.
     - ``backpressure`` (every port, latency 1 to 400), with the stage
       assertion and the check that ``host_rsp_ready`` stays high
   * - L10
     - The stage and ahead registers add 3,072 flops, and the sizes were
       not recomputed.
     - note
     - Utilization and cell counts are taken from the layout of the
       changed RTL in the fixed outline, which the floorplan now holds
       whatever the synthesized area.
     - run r11g: 58.2% at the floorplan and 59.2% placed in the freeze's
       outline; the final figures are in the README

Flit arbitration and the AXI4-Lite reset edge
---------------------------------------------

The flit grants at equal arrival delay and the answer to an AXI4-Lite
handshake at an ``axil_clk`` edge with ``rst_n`` low change the architecture.
The rows below give the failing cases behind them, and the skew between the
two clock pins at the crossing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - From five engines up a grant to a farther column reserved the arrival
       cycle that a nearer column looked at next, so the round robin passed
       that column for ever. Six engines running the 16-byte stride program
       sent 38,208, 33,408, 8,448, 2,240, 35,328 and 39,936 bytes in 3,000
       cycles.
     - serious
     - Each grant is held back in a delay line of its engine, so that every
       flit reaches the spine 3 + ``WEST`` cycles after its grant. No arrival
       cycle is reserved, and every engine with a flit pending takes part in
       the round robin.
     - ``flit_share`` at six and eight engines, with ``m_axis_tready`` high
       and repeating 1, 1, 1, 0, 0 (``make flit-share``)
   * - F2
     - At eight engines at most 8 granted flits were outside the spine
       queue against 9 cycles from a grant to its pop, which held dense
       8-byte data to 64/9 bytes per engine per cycle.
     - serious
     - The spine queue holds 16 flits where 3 + ``WEST`` + 2 exceeds 8
       (seven and eight engines), so the port carries one flit per cycle at
       every engine count from 3 to 8.
     - ``dense_rate`` at eight engines (``make flit-share``)
   * - F3
     - The readies are registered from ``rst_n`` at the edge before, so an
       address, data or read handshake at the first ``axil_clk`` edge with
       ``rst_n`` low was lost and never answered.
     - serious
     - Such a handshake is taken, and the access completes with SLVERR (a
       read returns 0) and has no other effect.
     - ``reset_handshake``
   * - F4
     - The crossing between ``clk`` and ``axil_clk`` has no synchronizer and
       was timed with the two pins exactly aligned, so no skew between the
       pins was allowed for.
     - serious
     - The block tolerates 30 ps between the pins either way. The functional
       constraints add it to the uncertainty between the two clocks in both
       directions (57 ps setup, 38 ps hold), and *Datatype pack engine
       integration notes*, section *Clocking*, require it of the chip's
       clock tree.
     - sign-off's timing of the crossing with the 30 ps skew (runs r14d
       and r14e, SIGNOFF PASS)
