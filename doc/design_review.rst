Design review
=============

The architecture was read against the requirements before any RTL was
written, by working concrete cases through it and recomputing its budgets.
Each row gives the failing case, its severity, the change made (or why none
was needed) and the testbench run or layout run that covers it. Testbench
runs are named as in the verification plan. Rows R1 to R11 come from the
first reading and C1 to C4 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one-pulse blocks at three cycles a pulse, the next block's
       medians reach the hold registers while the combiner still compares
       the previous peak against them (peak 120 at tap 30, OFFSET 16, the
       next block lifts tap 12 to 106, and tap 12 is reported).
     - high
     - ``BLOCK_LEN`` is accepted from 8 to 1,024, so block ends are at
       least 24 cycles apart, and other values end with ``apb_slverr``.
     - ``limits`` (write of 7 rejected), ``readback`` (back-to-back
       8-pulse blocks, every result checked)
   * - R2
     - A new ``CLIP`` reaches the lanes one cycle after beat 0 of the new
       block is clipped, because the block start is known only in S1.
     - high
     - Each lane holds a registered copy of the programmed level and
       switches to it on the block-start bit that travels with the
       polarity in S2.
     - ``registers`` (``CLIP`` and ``OFFSET`` changed in mid-traffic)
   * - R3
     - Fourteen APB reads take longer than a short block, so the 48
       medians can't be read as one set, and the result count changed
       after the medians.
     - medium
     - A readback copy that stops at a block boundary while ``FREEZE`` is
       set, with its own sequence count.
     - ``readback``
   * - R4
     - A feedthrough built as a west capture register chained to an east
       register delays the stream by two cycles.
     - medium
     - One register per stream bit at the east edge, loaded from the west
       pin. The west capture register for the datapath is separate.
     - Stream assertion in every run
   * - R5
     - A core reset of one instance held the stream low and cut it for
       every instance east of it.
     - medium
     - The feedthrough registers have no reset.
     - ``core_reset`` (stream assertion active through the reset)
   * - R6
     - An APB write cut by a short core reset could take effect after the
       reset and still end with ``apb_slverr``.
     - medium
     - The ``pclk`` side holds a core-in-reset flag that is set by
       ``rst_n`` and cleared only after the core tree has released. After
       its reset the ``clk`` side serves a request only once it has seen
       the request low and the flag set and cleared.
     - ``core_reset`` (short resets of several widths during writes)
   * - R7
     - One early pulse lost a whole block, and an early pulse that carried
       the strobe never started its block.
     - medium
     - A rejected pulse counts as a pulse of its block, and its strobe
       still starts a block.
     - ``sequencing``
   * - R8
     - The magnitude stage needs about 765 ps of logic plus 153 ps of flop
       overhead, uncertainty and OCV with LVT flops, against 801 ps.
     - medium
     - The magnitude is split over two stages. Every stage is held to about
       13 LVT gate levels.
     - Trial placement at the slow corner, worst path per stage in the
       run records
   * - R9
     - Clock gates under a hand-built H-tree exceed the 80 ps skew limit.
     - medium
     - A placed trunk to the centre only, and the tree builder balances
       every net below it, gated or not.
     - Skew and insertion measurement on the first clock tree
   * - R10
     - An outline sized from synthesized area ends at 63 to 72%
       utilization once scan, the tree and repair are added.
     - medium
     - The outline is set from the first full pass's routed cell area at
       58%.
     - Utilization check on the routed design at RTL freeze
   * - R11
     - The whole IR-drop limit was given to the block, although the drops
       of the block and of the chip's grid add.
     - medium
     - The block is held to half the limit from feed points at the chip's
       strap pitch, and the integration notes leave the other half to the
       chip.
     - Sign-off IR-drop check with those feed points as sources
   * - C1
     - With ``BLOCK_LEN`` 8, the eighth pulse comes one cycle early and is
       rejected. It ends the block but has no beats, so no group reaches
       the compressor with the last-pulse mark and the block gives no
       result.
     - high
     - A block whose last pulse is rejected runs a pulse of zero samples,
       marked as last, right after the accepted pulse's beats. Pulses that
       start during it are rejected.
     - ``sequencing`` (last pulse one and two cycles early)
   * - C2
     - ``rst_n`` falls just before a ``pclk`` edge while a read waits for
       its answer. The asynchronously set flag reaches the state flop and
       the ``apb_ready`` flop on different sides of the edge, and the bus
       hangs.
     - high
     - The bridge reads the flag only through two further ``pclk`` flops,
       and the ``clk`` side waits until that copy has set and cleared.
     - Sign-off crossing check on the netlist (the flag chain as a
       synchronizer), and ``core_reset``
   * - C3
     - A history clear taken between the medians of group 0 and group 1
       gives a result whose taps 16 to 47 come from an empty history.
     - medium
     - A clear that arrives during a block end is held until the last
       group's median is taken.
     - ``readback`` (clear near a block end)
   * - C4
     - Releasing ``FREEZE`` just after group 0 of a block reaches the copy
       leaves the copy with group 0 of one block and groups 1 and 2 of
       another, under the old sequence count.
     - medium
     - The copy samples ``FREEZE`` when group 0 arrives and uses that value
       for all groups of the block.
     - ``readback`` (freeze released and set in mid-update)

The readings also confirmed, by arithmetic, the 18-bit sum (at most
130,048), the nine-bit flip of -128, the 16-bit magnitude and codes 0 to
207, the three-cycle spacing of each accumulator's read and write at a
block end, the pin counts against the edge pitches, the stream wire delay
across the width, hold across the abutment with minimum delays of 0, and
the crossing bounds. Clock insertion on both kits is tight against its
limit and is measured on the first tree.

Speed grade at 1.4976 GHz
-------------------------

The plan's speed grade section and the grade's locked limits were read
against the requirements and release 1.1's records, by reading and
arithmetic alone. The limits differ from the 1.248 GHz file only in the
period (667.7 ps) and the crossing bound, and were found right.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A split accumulator carry was offered as a multicycle path because
       each tap is written once in three cycles. The adder's inputs (the
       clipped sample and the group select) change on every beat, and at a
       block end the compressor reads the new sum in the next cycle, so the
       exception would pass sums that have not settled.
     - high
     - Every accumulator path stays a single-cycle path.
     - The grade's constraints hold no multicycle path (their only
       exceptions are the reset ports' and the APB crossings' bounds of
       one core period); sign-off's slack and exceptions checks passed on
       them in runs 037 and 038, and the testbench, its watchdogs bound
       by the clock that paces each run, passes on all three levels there
       (sign-off's bench, gatesim, coverage and mutants at 667.7 ps)
   * - S2
     - The budget took the 520 ps to which the stages were sized, but that
       was gates alone at 1.248 GHz. At 667.7 ps about 520 ps is left for
       gates and wire together, and every endpoint under +134 ps of setup at
       SS in release 1.1 fails when the release 1.1 netlist is kept.
     - high
     - About 400 ps of gates per stage. The endpoints under +134 ps are
       listed by stage and cause before any change, and the RTL is
       synthesized for the grade's own period.
     - Run 030 (the list, and the placed timing at SS of each change),
       run 033 (the threshold swaps that closed the last paths), runs 037
       and 038 (sign-off's slack check on the same layout: +1.3 ps)
   * - S3
     - Scaled by power, the static drop reaches about 1.45% on the single
       block and 1.64% at the worst instance of a row of four, against
       1.5%. The grid change was unsized and shares M5 and M6 with the pins
       and the clock trunk.
     - high
     - The grid change is sized on release 1.1's layout with the currents
       scaled by 1.25, clear of the pins and the trunk, and insertion and
       pin access are measured again.
     - Run 032, ``make ir-row`` and sign-off's ir check on the grade
       (runs 034, 037 and 038: 0.87%; row 0.88% in run 038), ``make
       clocks`` (insertion 289 ps at SS, runs 034 and 038)
   * - S4
     - The two-instance check read the flat setup 23.7 ps below sign-off's
       single-block figure in the layout tool's timer, a term never traced.
       The grade closes near zero, so that term alone turns its pair
       negative.
     - high
     - The term is traced on release 1.1's layout with an OpenSTA reading
       beside it, before the grade's pair is judged.
     - Run 029, ``make pair`` on both ASAP7 levels (runs 034, 037 and
       038)
   * - S5
     - The stream paths were given 324 ps inside the block, but the east
       output path of one instance and the west input path of the next
       add. Two such paths and the uncertainty take 671.4 ps of 667.7 ps.
     - low
     - Both stream paths stay under the neighbour's assumed 320 ps, and
       the integration notes give the pair's measured link slack as the
       allowance for skew between neighbouring ``clk`` pins.
     - ``make pair`` on the grade (runs 034 and 038: link setup +287.0 ps
       at SS),
       link slack in the integration notes, Speed grades

The plan's release 1.3 section (the ``RESULT`` register as a functional
ECO) and the three ECO levels' locked limits were read against the
requirements and release 1.2.1's records. The limits equal the base
levels' and were found right.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Copying the resynthesized fan-in cones of the changed registers
       copies the whole read multiplexer (438 data bits of twelve
       ``MEDIANk`` words and five registers), about 400 cells and 800
       nets, so the frozen goals and the spare-cell count set from a
       smaller estimate would be wrong.
     - medium
     - The patch is made in place: each result bit is ORed into its
       read-data input under a decode of a served read of word 5, and the
       error input is masked for it. Equivalence is proved against the
       patched RTL's synthesis.
     - Frozen check on each ECO level: 39, 38 and 39 cells added and
       108, 107 and 108 nets rerouted (runs 040, 041), equiv on each, and
       ``make <level>-patch-equiv`` in CI
   * - E2
     - The locked model decodes 0x14 as unmapped, so the first ``RESULT``
       read fails as "apb_slverr 0, expected 1", and the model's read
       check accepts any data for a word it doesn't know, so a wrong
       ``RESULT`` would pass.
     - medium
     - ``eco/tb.patch`` maps 0x14 in copies of the model and testbench,
       and checks each ``RESULT`` read on its own against the result
       fields over the cycles in which it may have been served.
     - Mutants of the ECO levels, the ``result`` run, and the planted
       fault (``tests/faults/result_shift.patch``), which fails the
       patched bench; seven more planted faults, one for each kind of
       hand mutant of the ``RESULT`` lines, fail it too (run 043). A copy
       of the result fields one cycle late passed the patched bench at
       the grade; since release 1.3.1 the ``result`` run's timed reads
       fail it on all three levels, and ``make result-faults`` runs all 17
       planted faults in CI (run 046)
   * - E3
     - The grade signs off at +1.3 ps at the south sample inputs, and the
       router moves neighbouring wires and clock trunks even when they are
       fixed, by up to 7 ps of slack on a rerun. The frozen clock tree
       item doesn't compare wires.
     - medium
     - Every unchanged net is held as special wiring while the changed
       nets are routed, and only their routes are spliced in. Threshold
       swaps on the south inputs stay allowed if their setup falls below
       zero.
     - The grade ECO level's timing (no swap was needed), the goal on
       nets rerouted (runs 040, 041), and ``make <level>_eco-frozen-wires``,
       which finds every other net's wires, the clock nets' included, equal
       to the base level's (run 045)
   * - E4
     - Every run uses 73 to 75% of its ``pclk`` bound. Two more reads take
       the workload run to about 81%, over the bound check's 80%.
     - low
     - Each run whose reads grow has its bounds set again from its use at
       the three periods, and the bound and hang checks run on the
       patched testbench.
     - ``make bench-bounds`` and ``make bench-hang`` on the ECO levels;
       the ``result`` run's bounds set again for its timed reads (run 046)
   * - E5
     - Run 038 recorded no sum of the routed DEF, so a start check against
       the DEF has nothing to compare with.
     - low
     - The start check compares the rebuilt GDS, SPEF and physical netlist
       with run 038's sums, and the DEF's sums are recorded from the
       rebuild and checked from then on.
     - ``make <level>-start`` within ``make signoff`` (``eco/start.sha256``,
       run 040)

Revision B (release 1.4)
------------------------

The plan's section on revision B (the ``RESULT`` register in the RTL, and
spare cells in all three layouts) was read against the requirements, the
kits' Liberty views and the flow's steps. The lock's RTL and testbench equal
release 1.2.1's with the two patches applied, and the three base levels'
limits are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Each group had one tie cell driving a spare inverter and buffer
       among its loads. The tie check after global placement stops on a
       tie net that drives a buffer or inverter, so the flow would stop on
       all three levels. On IHP one group's tie net had 24 loads against
       the Liberty's fanout limit of 8, and global placement's tie sharing
       pools every tie load of a master and splits it again by place, so the
       spare ties would be rewired and their cells removed.
     - high
     - No buffer or inverter in a group (a NAND2 with joined inputs serves
       as the inverter). Each tie cell drives at most 8 loads. Spares are
       made after global placement and its tie sharing, on tie nets of
       their own.
     - The flow through placement in CI on all three levels
       (``ci-place``); the spare check on each routed layout (runs 047
       and 049)
   * - F2
     - The spare flop was to be dont_touch. The clock trunk script and the
       tree builder reconnect every sink of ``clk``, and scan stitching
       reconnects the scan input and output, but the tree builder stops on
       a dont_touch flop, so the flow would stop at stitching or the tree.
     - high
     - The spare flop is placed fixed but not dont_touch. The spare check
       guards its master, place, tied data and reset, ungated clock leaf and
       chain. Spare logic cells stay dont_touch.
     - The clock tree and scan steps on all three levels; scan shift
       through every chain (``make scan-shift-<level>``); the spare check
       (runs 047 and 049)
   * - F3
     - Spares were to be fixed in the floorplan step at sites found from
       the placed units, but before global placement only taps and pins
       have places, so the query finds nothing. A spare flop made then also
       meets the scan swap, which has no scan twin for a scan flop and makes
       a new instance without place or fixed status for a plain one.
     - medium
     - Spares are made in the first step after global placement, from the
       globally placed units, and the flop as the scan type. Since this
       flow stitches the chains in that step, they are made ahead of the
       stitching, and repair and detailed placement legalize around them.
     - The spare check: every spare at its listed place on the routed
       layout (runs 047 and 049)
   * - F4
     - The ``RESULT`` patch put 29 AND-OR cells beside their registers in
       the north band. Eight north groups of three give 24, so five would
       come from mid-height groups about 0.5 mm away on IHP and 40 um on
       ASAP7.
     - low
     - Four AND-OR cells per group, so the north band holds 32.
     - The plan's list of spares (Floorplan, Spare cells) and the spare
       check
