Verification plan
=================

The correlator is verified at its ports by one self-checking testbench,
``sts_corr_tb`` in ``tb/sts_corr_tb.sv``, and a reference model, the
package ``corr_model_pkg`` in ``tb/corr_model.sv``. Both were written from
the Interface specification alone. The testbench instantiates the design
once as ``dut`` with its default parameters, drives every input port and
compares every output with the model: each result field, the cycle of each
``res_valid``, the outcome of each APB transfer and the data of each read.
A run ends with ``BENCH PASS``, or with a ``BENCH FAIL`` line that gives the
cycle and the mismatch.

The same testbench serves both kits. Only the clock periods differ.

Running the testbench
---------------------

The testbench runs in Verilator from the root of the checkout, with the
RTL files that the design description lists (``designs/sts_corr_asap7.json``
or ``designs/sts_corr_ihp.json``) followed by the two bench files:

.. code-block:: sh

   verilator --binary --timing RTL_FILES tb/corr_model.sv tb/sts_corr_tb.sv \
       --top sts_corr_tb -Mdir build/tb/obj
   build/tb/obj/Vsts_corr_tb +test=workload +pclk_ns=4.0 +period_ns=0.801

The RTL instantiates the kit's clock-gate cell, so a run outside sign-off
needs a model of that cell among the files. Sign-off supplies its own. The
bench also runs unchanged in the four-state simulator that ``tools/`` names:
``make bench-sim`` runs every entry of the design description there, with
the kit's cell models, and CI runs it on both kits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table of runs below.
   * - ``+seed=N``
     - Seed of the stimulus, 1 by default. The bench has its own generator,
       so a seed draws the same numbers in every simulator. Each draw
       stands in a statement of its own, because simulators evaluate a
       call's arguments in different orders, and Verilator made a draw
       inside a replication on every cycle, even in a branch that was not
       taken. With that, Verilator and the four-state simulator drove the
       same inputs in every cycle of the nine runs of that time at ASAP7
       periods (compared once by a cycle trace, run 014).
   * - ``+period_ns=T``
     - ``clk`` period, 0.801 for ASAP7 and 5.341 for IHP. Sign-off appends it
       last.
   * - ``+pclk_ns=T``
     - ``pclk`` period, 4.0 for ASAP7 (the default) and 20.0 for IHP.
       The runs ``reset_fall`` and ``reset_short`` take the periods that
       their cases need (table of runs).

Both resets are low from time zero, so no output is judged before reset
has acted. ``pclk`` starts 0.382 of its period plus 13.7 ps after ``clk``,
so its edges drift across those of ``clk``.

Reference model
---------------

The model steps once per ``clk`` cycle through the port values that the
design sees: ``smp_first``, ``smp_data``, ``west_pol``, ``west_blk`` and
``rst_n``. Register writes reach it from the APB transfers that ended. It
keeps the 18-bit sums, the five-row history, the readback copy and the
counts. For every cycle it gives the expected ``res_valid`` and result
fields, and the ``STATUS`` fields and copy that a read in that cycle may
return.

The model checks its own arithmetic at the start of every run (the flip of
-128, the clip, full-scale magnitudes, the log code over every 16-bit
magnitude and the median of five), and a run stops there if any value is
wrong.

The specification lets some requests land on either side of an event. For
these the checker keeps a set of candidate models. Where a write may take
effect on either side of an event, a candidate splits in two, and every
output drops the candidates that disagree with it. A run fails when no
candidate is left. The checker steps 200 cycles behind the ports, so every
transfer whose effect can reach a cycle has ended before the model reaches
that cycle. The windows are the following, with c the cycle of a block's
last beat and R the cycle of the ``pclk`` edge that ends the write.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Write
     - Event
     - Always applies when
     - Never applies when
   * - ``CLIP``, ``BLOCK_LEN``
     - block start (first beat 0)
     - R is 16 or more cycles before it
     - the setup phase starts in or after it
   * - ``OFFSET``
     - result (c + 14)
     - R is 16 or more cycles before it
     - the setup phase starts in or after it
   * - ``FREEZE``
     - copy takes group 0 (c + 8)
     - R is 16 or more cycles before it
     - the setup phase starts in or after it
   * - ``HIST_CLEAR``
     - history write of the block
     - R + 16 is c or earlier
     - the setup phase starts at c + 14 or later
   * - ``COUNT_CLEAR``
     - each rejected pulse or dropped block
     - R is 16 or more cycles before it
     - the setup phase starts 12 or more cycles after it

A read takes the register value at any cycle from its setup phase to its
end. ``STATUS.rows``, ``rejected`` and ``dropped`` may also show the model's
value of up to 12 cycles before the setup phase, because the specification
does not say how many cycles after its cause a count changes. Counts after
a ``COUNT_CLEAR`` whose window held rejected pulses are kept as a range.

Checks in every run
-------------------

- ``east_pol`` and ``east_blk`` equal ``west_pol`` and ``west_blk`` of the
  cycle before, in every cycle after the first (a concurrent assertion).
- ``res_valid`` is high exactly in cycle c + 14 of each completed block,
  and never otherwise, with every field equal to the model's.
- The result fields do not change without ``res_valid``, except while
  ``rst_n`` is low and for four cycles after.
- ``apb_ready`` is high only in an access phase, hence once for each
  transfer, and low while ``preset_n`` is low from the cycle after it fell.
  Each transfer ends within 200 ``pclk`` cycles.
- ``apb_slverr`` is set for an unmapped address, a write to ``STATUS`` or a
  ``MEDIAN`` word and a ``BLOCK_LEN`` value outside 8 to 1,024, and for no
  other transfer outside the reset windows of the specification. An
  unmapped read returns 0.
- Every read without ``apb_slverr`` matches the model.
- ``res_valid``, ``apb_ready`` and ``apb_slverr`` are never unknown after
  reset, nor are the result fields with ``res_valid`` or the data of a read.
- Watchdogs end each run that runs past its bounds (next section).

Testbench watchdogs
-------------------

Each stretch of a run is paced by one of the two clocks. APB transfers,
APB resets and waits for ``pclk`` edges are paced by ``pclk``; traffic,
directed pulses, core resets and waits for core cycles by ``clk``. While
any process of the run is in a stretch paced by ``pclk``, each rising
``pclk`` edge counts one ``pclk`` cycle; otherwise each rising ``clk``
edge counts one core cycle. Each count has a bound that the test sets, so
that no bound depends on the ratio of the two periods, which is about 5
at 1.248 GHz, 6 at the 1.4976 GHz grade and 3.7 on IHP. A run fails on
the first count past its bound, with a line naming the bound. A third
bound, the time of both (core bound times the ``clk`` period plus
``pclk`` bound times the ``pclk`` period), checked every 16 ``pclk``
periods, stops a run whose clocks stop and whose counts therefore stand
still. Each transfer also keeps its own limit of 200 ``pclk`` cycles
(Checks in every run).

Every run prints its use of the three bounds before ``BENCH PASS``::

  WATCHDOG test core_reset: core cycles 4412 of 6000 (73.5%), pclk cycles 1698 of 2270 (74.8%), time 9715.7 of 13086.2 ns (74.2%)

The bounds are each run's largest use at the three levels' periods
(``clk`` 0.801, 0.6677 and 5.341 ns against ``pclk`` 4, 4 and 20 ns, or
the run's own ``pclk`` period where the design description gives one),
divided by 0.75 and rounded up to 100 core or 10 ``pclk`` cycles. ``make
bench-bounds`` reads the line of every run of ``make bench-sim`` on all
three levels and fails when a use passes 80% of its bound, or a line is
missing or does not parse. The table below is its output in run 037
(four-state simulator; sign-off's Verilator runs printed the same counts
but for the ``apb_reset`` run, which counted 7 fewer core cycles).
The highest use is 75.2%.

.. include:: bench_bounds.rst

The counts do not all stay fixed across the periods. A ``random`` segment
ends after a number of core cycles, so the share of it that transfers
take grows as ``pclk`` gets faster against ``clk`` (``pclk`` use 52.4% at
the grade, 75.0% on IHP). The ``readback`` run covers the copy's update
cycles with reads set up on ``pclk`` edges, and the number of edges that
takes depends on the ratio (67.5% to 75.0%). The ``handset`` run's waits
for a block shorten when its reads take longer (66.7% to 74.8%).

``make bench-hang`` binds ``tests/bench/hang.sv`` into the testbench and
hangs four runs at each level's periods, each of which must end on the
``BENCH FAIL`` line of one watchdog. All twelve did in run 037:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Hang
     - Stopped by
     - Where (801 ps, 667.7 ps, 5.341 ns)
   * - ``west_blk`` held low in ``workload``: no block starts or ends,
       and the run waits for one
     - the core bound, 5,100
     - core cycle 5,265, 5,300, 5,225
   * - ``apb_ready`` held low in ``workload``: the first transfer never
       ends
     - the ``pclk`` bound, 180, which comes before the transfer's limit
     - core cycle 914, 1,096, 690
   * - ``apb_ready`` held low in ``registers``
     - the transfer's limit of 200 ``pclk`` cycles, which comes before the
       run's bound of 1,920
     - core cycle 1,082, 1,297, 815
   * - ``pclk`` stopped in the first access phase of ``workload``: neither
       count moves
     - the time bound: 4,805.1, 4,125.3 and 30,839.1 ns
     - core cycle 6,073, 6,229, 5,813

The check uses the four-state simulator. The same twelve hung runs, made
once by hand in Verilator, which sign-off's bench uses, stopped on the
same lines (run 039).

Before this scheme the run had one bound in core cycles. The
``core_reset`` run, which ``pclk`` paces, took 12,848 core cycles at
801 ps and 14,544 at 667.7 ps against its 14,000, so it stopped at the
grade's period (release 1.2, run 033). With the new bounds every log line
of all 27 runs is the same as before, apart from the ``WATCHDOG`` line,
and the grade's ``core_reset`` run ends with ``BENCH PASS``.

Runs
----

Cycles are those of the ASAP7 periods, about 125,200 for the twelve runs
(four-state runs of CI on commit f96eb96 for nine of them, and of commit
cefa583 for ``sequencing``, ``reset_fall`` and ``reset_short``). Sign-off
runs each once for each plusargs entry of the design description.

.. list-table::
   :header-rows: 1
   :widths: 13 9 52 26

   * - Run
     - Cycles
     - What it does
     - Specification sections
   * - ``workload``
     - 4,500
     - 24 back-to-back blocks of 48 pulses at three cycles a pulse, with a
       channel of two paths, noise and random polarity, and a strong
       reflection in one block of eight. Ends with a frozen readback and a
       ``STATUS`` read that must show no rejected pulse and no dropped
       block. Gives the activity for power.
     - Samples, Blocks, Results, Readback copy
   * - ``handset``
     - 4,900
     - 14 blocks of 64 pulses at five cycles a pulse, with ``MEDIAN`` and
       ``STATUS`` reads during traffic.
     - Samples, Blocks, Results, Readback copy
   * - ``random``
     - 8,350
     - Ten segments of random block length (8 to 40), spacing (one cycle
       to seven), early and dropped strobes, extra pulses between blocks,
       polarity and data, with random writes of ``CLIP``, ``OFFSET`` and
       ``CTRL``, reads of every register, unmapped and read-only accesses
       and rejected ``BLOCK_LEN`` values during traffic.
     - all
   * - ``limits``
     - 11,550
     - ``CLIP`` written as 0x1FF and 0x80 (127 and 0), ``OFFSET`` 255 and 0,
       ``BLOCK_LEN`` 8 with writes of 7, 0, 1,025 and 2,047 rejected and
       without effect, samples of -128 with both polarities, and three
       blocks of 1,024 full-scale pulses whose codes (191 and 195) are read
       back.
     - Samples, Blocks, Results, Registers
   * - ``sequencing``
     - 6,400
     - Early pulses inside a block, with and without a strobe, a rejected
       last pulse one and two cycles early with pulses and a strobe in the
       zero pulse, two block ends six cycles apart, strobes before the count
       and on the last pulse, a strobe that drops the block of an accepted
       pulse still in its beats, pulses between blocks, and rejected and
       dropped counts that stop at 255. Before each case the history is
       cleared and given two full-scale blocks, so the medians that follow
       are the codes of the case alone. A strobe rejected one and two cycles
       after a pulse outside any block takes ``CLIP`` (20, then 100) for its
       block, and a ``CLIP`` write (100, then 20) set up after the strobe and
       ended some 28 cycles before the block's first accepted pulse waits for the
       next block: full-scale samples give every median 37 or 75. Last, a
       strobe rejected one or two cycles after a pulse outside any block,
       or after the last pulse of a block, opens a block at ``CLIP`` 100,
       and an accepted strobe drops it 20 cycles after a write of ``CLIP``
       30 ends: the new block must give tap 0 code 46, not 73.
     - Samples, Blocks, Results, Settings and their timing
   * - ``registers``
     - 14,050
     - Reset values, unlisted bits, ignored address bits, unmapped
       addresses and writes to read-only registers, 44 changes of ``CLIP``
       and ``OFFSET`` in mid-traffic, ``BLOCK_LEN`` changed between blocks,
       and an ``OFFSET`` sweep over a ramp of codes that puts the first tap
       at, or one past, every tap in turn, with a tie for the peak. Then a
       ramp of one code a tap in five levels, one a block in turn, so that
       the five history rows all differ and every median is the middle
       level, and 24 ``OFFSET`` values, each held for seven blocks, that put
       the threshold at the median of every other tap f: a median of tap
       f - 1 or f taken from the wrong rows moves the first tap.
     - Registers, Settings and their timing, Results
   * - ``core_reset``
     - 13,200
     - A core reset of 40 cycles in mid-block with the stream passing and a
       write and a read during it, registers, counts and copy read back at
       reset values, pulses in cycles 2, 3 and 4
       after ``rst_n`` rises (the earlier ignored), resets that fall while a
       block end is in flight (results due up to two cycles after the fall
       come out, later ones do not), a reset with ``scan_mode`` set, resets
       of 0.4 to 15 cycles at six points of a write and a read, and
       transfers set up at the 7th and the 8th ``pclk`` edge after the rise.
     - Core reset, APB transfers, Scan
   * - ``apb_reset``
     - 2,300
     - APB resets of 1, 3 and 6 ``pclk`` cycles during writes and reads
       while blocks of 8 run on, a transfer whose access phase is in
       ``pclk`` cycle 2 after the rise, a transfer set up while ``preset_n``
       is low, and an APB reset with ``scan_mode`` set.
     - APB reset, APB transfers, Scan
   * - ``readback``
     - 23,950
     - All twelve ``MEDIAN`` words read with ``FREEZE`` set during
       back-to-back blocks of 8, checked against one block and against
       ``STATUS.sequence``, ``FREEZE`` released and set again in mid-update,
       eight blocks of near-clip samples whose codes stand alone in each
       history row in turn, back-to-back reads without ``FREEZE``, and
       history clears aimed at the end of blocks of 40, each followed by a
       readback of that block's 48 medians. Then blocks of 8 with one code
       at every tap, 0x3F and then 0x40, and ``MEDIAN8`` to ``MEDIAN11``
       (taps 32 to 47, the group that the copy takes last) each read with
       its setup phase in every one of the 24 cycles from a block end to
       the next, so that some reads are served while the copy takes a
       block. Every byte read must be that code.
     - Readback copy, History clear, Registers
   * - ``result``
     - 9,650
     - ``RESULT`` from its reset value through writes to 0x14 and 0x17,
       ``FREEZE``, history clears, four core resets and four APB resets,
       and 60 reads timed against the results (The RESULT register).
     - Registers, Results, Core reset, APB reset
   * - ``reset_fall``
     - 15,400
     - At ``pclk`` 4 ns on both ASAP7 levels and 32 ns on IHP. After each
       core reset, ``BLOCK_LEN`` 8 and four blocks that give tap 40 code
       82 and tap 0 code 2. A write of ``OFFSET`` 255 and a fall of
       ``rst_n`` for six cycles, two or one cycles before the fourth
       block's result is due, with the fall swept from 4 cycles before
       the access phase to 4 ``pclk`` periods after it. A write that ends
       with ``apb_slverr`` must leave the result at first tap 40 with code
       82, one that ends without it must end within four ``pclk`` edges
       of the fall, and ``OFFSET`` must read 0 after the reset.
     - Core reset, APB transfers, Settings and their timing
   * - ``reset_short``
     - 10,850
     - At ``pclk`` 2.5 ns on both ASAP7 levels and 20 ns on IHP. Core
       resets of 0.3 to 3.5 cycles, each followed by a write of
       ``OFFSET``, ``CLIP`` or ``CTRL.COUNT_CLEAR`` whose setup phase
       begins at the 1st to the 8th ``pclk`` edge after the rise, all 144
       combinations. A write that ends with ``apb_slverr`` must leave its
       register at the reset value, or ``STATUS.rejected`` at the one
       pulse rejected after the reset.
     - Core reset, APB transfers

Figures
-------

The ``workload`` run prints ``FIGURE pulse_cycles N``, the mean number of
cycles from one pulse to the next over its sustained part, with every
result correct and no pulse rejected. Every run that sees a result prints
``FIGURE result_latency N``, the largest number of cycles from a block's
last beat at the port to its ``res_valid``. Sign-off bounds them at 3 and 26.
The RTL gives 3.00 and 14.

Checks outside the testbench
----------------------------

Short scripts of the project cover what the testbench and sign-off don't.
``make signoff`` runs each of them after the sign-off runs, and each was
seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it does
     - Bad input that failed it
   * - ``make scan-shift``
     - Shifts a pattern through every chain of the routed netlist in shift
       mode and compares each ``scan_out`` with the chain list that the
       layout wrote, parity included.
     - A copy of the ASAP7 netlist whose flop ``u_regs.bus_rdata[25]``
       takes its scan input from its own D net: chain 3 failed, the other
       eight passed.
   * - ``make reset-xcheck``, ``make reset-xcheck-layout``
     - Runs the RTL, the synthesized and the routed netlist from unknown
       state through both resets and a few transfers, and fails on any
       unknown control output (``res_valid``, the stream, ``scan_out``,
       ``apb_ready``, ``apb_slverr``, read data).
     - The RTL with the reset of ``apb_slverr`` removed
       (``tests/cases/reset_xcheck_slverr_no_reset.patch``).
   * - ``make bench-sim``
     - Runs the testbench's twelve runs on each kit's RTL in the four-state
       simulator, which starts every register and the internal resets
       unknown, and fails on a simulator error line, a failed assertion, a
       non-zero exit or a missing ``BENCH PASS``.
     - The RTL of the freeze, whose assertions were disabled only by a low
       internal reset: every run of both kits failed on the assertion in
       ``corr_ctrl`` at 2 ns, before the reset synchronizer had clocked.
       An assertion made false after reset also failed all nine runs of
       that time.
   * - ``make enable-faults``
     - Copies the RTL with one clock gate's enable tied to 0 at a time,
       for each of the 17 clock gates that it finds, and runs the
       testbench's runs on each copy in the four-state simulator.
       Fails when a copy passes every run, or when the unchanged RTL
       fails a run. It prints the runs that catch each gate.
     - The same check with only the ``core_reset`` run, which passes with
       the clip level gate and the readback copy gate held at 0 (run 025).
   * - ``make bench-bounds``
     - Reads the ``WATCHDOG`` line of each four-state run on all three
       levels and fails when a use passes 80% of its bound, or a line is
       missing, does not parse or belongs to a run that failed.
     - Copies of the logs with one use raised to 86.3%, one line removed
       and one misspelt: it failed on each of the three.
   * - ``make result-faults``
     - Applies each planted ``RESULT`` fault of ``tests/faults`` to its own
       copy of the sources and runs every testbench run of a level on it in
       the four-state simulator. Fails when a fault passes every run, or is
       caught only by runs that did not reach the testbench's own
       ``BENCH FAIL`` line.
     - ``make result-faults-bad``: an equivalent rewrite of the ``RESULT``
       decode, and a fault that only breaks compilation. The check failed
       on both.
   * - ``make bench-hang``
     - Hangs four runs at each level's periods (Testbench watchdogs) and
       fails unless each ends on the ``BENCH FAIL`` line of its own
       watchdog, with no ``BENCH PASS``.
     - The testbench of release 1.2, with its one bound in core cycles:
       three of the four cases failed on ASAP7 (the run went on to its
       12,000 core cycles, or stopped on the transfer's limit).
   * - Floorplan check
     - Holds the layout to the frozen outline, 58% utilization, 1.2 tall
       to 1 wide, the SLVT share on ASAP7, the keep-outs, pin sides and
       layers, the stream pins' offsets and the scan chains, and the spare
       cells to their committed list (``doc/spares``). CI runs it on the
       placed layout, and ``make signoff`` on the routed one.
     - A placed ASAP7 DEF with a taller die and LVT cells renamed to SLVT.
       ``make spare-faults``: copies of the DEF with a spare missing,
       moved by two sites and of another master, a logic input on another
       group's tie net, a logic output on a design net, the spare flop's
       data (and on IHP its reset) on a design net, its clock on a clock
       gate's output, and its scan input cut. Each failed on its own item.
   * - ``make pins-release``
     - Each level's LEF (pins, directions, layers, shapes and places, and
       the outline) against its release 1.3 LEF in ``tests/pins``.
     - ``make pins-release-faults``: the ten faulty copies of the
       ASAP7 reference that ``make pin-compat-faults`` makes.
   * - ``make clocks``
     - Insertion, skew and the west to east port register spread at every
       corner, after the tree and after routing.
     - A port spread limit set below the measured spread.
   * - ``make pair``
     - Compares port slack of two abutted instances from the Liberty views
       with flat timing of both netlists and their SPEF, at every corner.
       The flat timing also applies each instance's crossing exceptions and
       fails on negative setup or hold slack between registers, over the
       pair and inside each instance.
     - A model slack file with one hold slack 20 ps lower: the bus group
       at the slow corner disagreed by 21.5 ps and the check failed. Flat
       timing without the crossing exceptions: -557.2 ps of setup and
       -169.6 ps of hold inside each ASAP7 instance at SS, and the check
       failed.
   * - ``make scan-enable``
     - Reports the worst setup and hold paths from ``scan_en`` in the shift
       mode at the slow and fast corners. Sign-off judges their slack.
     - The functional constraints, which hold ``scan_en`` at 0: no path
       started there, and the script failed.
   * - ``make handoff``
     - Writes each mode's stand-alone constraints on the routed layout and
       reads each file in a fresh OpenSTA session with only the hand-off
       timing netlist, SPEF and the kit's Liberty. Fails on a filler, tap
       or end cap cell in the netlist, on a warning while reading, on any
       fault that ``check_setup`` lists (unconstrained endpoints, unclocked
       registers, loops, clock conflicts), and on any difference from the
       constraints that the layout session held.
     - ``make handoff-faults``: an exception on an instance that does not
       exist, the result ports' output delays left out, and an input
       budget raised by 0.01 ns. Each copy failed, for its own reason
       (run 022). The physical netlist in place of the timing netlist
       fails on its filler cells.
   * - ``make view-clock``
     - Reads the clock insertion delay of each Liberty view, and fails
       where a view lacks a clock pin's tree path tables.
     - A copy of the ASAP7 ``ss`` view with ``max_clock_tree_path``
       misspelt: the script failed on the missing table. ``/dev/null`` as a
       view: it failed on the missing time unit.

Pin compatibility of the ASAP7 grades
-------------------------------------

The 1.4976 GHz grade of the ASAP7 block must fit the site of the 1.248 GHz
block and abut it on either side, so its LEF view must match the
committed ASAP7 view wherever the chip's placement and routing look.
``make pin-compat`` compares the two views with ``scripts/pin_compat.py``:
``views/asap7/sts_corr.lef`` is the reference and
``views/asap7_1g5/sts_corr.lef`` the candidate. Set
``PIN_COMPAT_REFERENCE`` and ``PIN_COMPAT_CANDIDATE`` to compare other
views, for example those that ``make views`` writes under
``build/checks/views/``.

The check passes only when both views hold the macro ``sts_corr`` with the
same database units, ``SIZE``, ``CLASS``, ``FOREIGN``, ``ORIGIN``,
``SYMMETRY`` and ``SITE`` and the same obstructions, and when every signal
pin (every pin whose ``USE`` is neither ``POWER`` nor ``GROUND``) is in
both views with the same ``DIRECTION``, ``USE``, ``SHAPE`` and ports. A
port is compared as its set of layer and rectangle pairs. Coordinates are
read as decimal numbers and compared exactly in microns, so a change of
one database unit fails.

A supply pin may differ where the grid is strengthened. Every rectangle of
the reference's pin must lie inside one rectangle of the candidate's pin
of the same net on the same layer, so that each strap that your straps
land on is still in place, possibly wider. A strap that the candidate
splits into pieces fails this test even where the pieces cover it. For
each supply net and layer the check prints the count and widths of the
rectangles in both views, and every rectangle that was widened or added.
Antenna statements are read but not compared.

The check refuses a view that it cannot read completely: a statement that
it does not know in a macro, pin, port or obstruction, a port shape other
than a rectangle, a file without the macro and a macro without ``SIZE``.
It prints its progress, then every difference on a line of its own
(``pin compat: DIFF``), and ends with one verdict line, for example
``pin compat: PASS, 392 signal pins and 2 supply pins compared``. It exits
with 1 on a difference and with 2 on a view that it cannot read. Until
the grade's view is built, ``make pin-compat`` fails on the missing
candidate. ``make signoff`` does not run it.

``make pin-compat-faults`` writes copies of the reference into
``build/checks/pin_compat/faults/``, compares each with the reference and
prints the first reason given for each. It passes only when every copy
ends with its expected exit status and, where it is refused, when the
first reason is the expected one. The track pitch of the moved pin is the
``PITCH`` of its layer in the kit's technology LEF
(``PIN_COMPAT_TECH_LEF``), 0.048 um on M5, which is also the pitch of the
flow's M5 and M4 tracks. The target fails when that file can't be read.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Copy
     - Change
     - Expected outcome
   * - ``self``
     - none
     - pass
   * - ``moved``
     - ``clk`` moved east by one M5 track
     - refused, shape moved by 0.048 um
   * - ``layer``
     - ``west_pol`` on M5 in place of M4
     - refused, layer
   * - ``direction``
     - ``res_valid`` made an input
     - refused, ``DIRECTION``
   * - ``removed``
     - ``east_blk`` left out
     - refused, pin only in the reference
   * - ``size``
     - outline one M5 track wider
     - refused, ``SIZE``
   * - ``strap``
     - one ``VDD`` strap on M6 left out
     - refused, strap in no candidate rectangle
   * - ``strengthened``
     - one ``VSS`` strap widened from 0.288 to 0.352 um, and a ``VDD``
       strap added halfway between two
     - pass, with both changes listed
   * - ``statement``
     - an unknown statement in the port of ``clk``
     - unreadable
   * - ``nosize``
     - ``SIZE`` left out
     - unreadable

The committed ASAP7 view passed against itself, the IHP view failed
against it with 431 differences (outline, obstructions, every signal pin
and every supply strap), and every copy above gave its expected outcome.
With ``DIRECTION`` left out of the comparison in a scratch copy of the
check, ``make pin-compat-faults`` failed on the ``direction`` copy. The
view of the 1.4976 GHz grade has not been compared, because it has not
been built.

The RESULT register
-------------------

Every level runs the same testbench and model, which check ``RESULT``. In
releases 1.3 and 1.3.1 they were a patch applied for the ECO levels alone,
and since release 1.4 they are the sources. Against release 1.2.1's
testbench and model they change only what ``RESULT`` needs:

- The model maps 0x14 as a read-only word, so a write to it must end with
  ``apb_slverr``, and leaves the data of a ``RESULT`` read to the bench.
- The bench checks each ``RESULT`` read on its own: bits 14, 22 and 23
  must be 0, and the word must equal the result ports (``res_*``) in at
  least one ``clk`` cycle that may have served the read. That window runs
  from the third ``clk`` edge after the ``pclk`` edge that samples the
  access phase, since the request crosses through two flops, to the last
  ``clk`` edge before the ``pclk`` edge two before the one that raises
  ``apb_ready``, since the answer crosses back through two. No value held
  outside the window is accepted.
- Every run that reads registers also reads ``RESULT``: the read-all and
  frozen readback helpers and the status report, once more at the end of
  ``workload``, once a block in ``handset``, after each reset in
  ``apb_reset``, and after each ``CTRL`` read-back and at the end of each
  segment in ``random``. ``registers`` no longer lists 0x14 as unmapped
  (0x18 and 0x1C stay), writes it, and reads it after each of its 24
  ``OFFSET`` steps.
- A new run, ``result``, reads the reset value 0, writes 0x14 and 0x17
  before and after the first result (``apb_slverr``, nothing changes),
  moves the peak from tap 17 to 34 while ``FREEZE`` is set (``RESULT``
  follows it while ``STATUS.sequence`` stands still), clears the history
  idle and in traffic (``RESULT`` unchanged), makes four core resets in
  traffic (a read cut by the reset ends with ``apb_slverr``, and the read
  nine ``pclk`` cycles after the reset returns exactly 0), and four APB
  resets from the access phase to the answer's return (each read
  abandoned, the next one correct).
- Since commit 43ca85b (release 1.3.1) the ``result`` run also times 60
  reads against the results. With random samples, so that each result
  differs from the one before it, and a result every 24 cycles, each read
  starts after a result at a lead that aims its first serving cycle at the
  result after the next one; half of each read's miss corrects the lead,
  and the start is spread over one ``pclk`` cycle. A read whose first
  serving cycle is the first cycle of a new result must return that result,
  since the window would otherwise also take the result before it, from a
  cycle that can't serve the read. The run fails as a bench error when
  fewer than 3 of the 60 reads are first served so; 4 to 11 were, over
  seeds 1 to 7 on the three ECO levels of release 1.3.1 (four-state
  simulator, run by hand on commit 43ca85b). A copy of the result fields one
  cycle late failed this run on all three levels; before it, the bench
  caught that copy at 1.248 GHz and on IHP only through the core resets, and
  not at all at the grade's 667.7 ps.

Each run's watchdog bounds were set again from its use at the three
periods when the reads were added. Five core bounds came out lower than
before, since the reads take time that was counted as traffic. The
``result`` run's bounds were set again for its timed reads in release
1.3.1 (6490 core and 1430 ``pclk`` cycles, from 2600 and 870). The table of
Testbench watchdogs gives each run's use on the three levels.

All ten runs pass on the three levels in the four-state simulator and in
Verilator, and the four hung runs of each level stop on their watchdogs
(``make bench-hang``; the ``workload`` run's ``pclk`` bound is 200).
Sign-off's coverage and mutants on the merged sources are given in the
README for the release run.

A planted fault, ``tests/faults/result_shift.patch``, moves the ``RESULT``
word one bit up. All ten runs fail on it at every level, the ``result`` run
with::

  RESULT 0x86232286 read in cycles 432 to 434, while the result ports gave 0x43119143 to 0x43119143 (full=1 peak=67 peak_tap=17 ...)

None of the mutants that sign-off drew in release 1.3 landed on the new
lines, so 73 mutants of them were made by hand once (every field bit held at 0 or 1, each one-bit change of the word
5 decode, the known and read-only decodes, swapped fields, ``full``
inverted), and the patched bench caught all 73. Ten of the bits held at
0 are caught only outside the ``result`` run, whose reads never set them.

One mutant of each of those kinds stands beside ``result_shift`` in
``tests/faults``. In run 043 sign-off's faults check caught all eight on
``sts_corr_asap7_eco``, and the first failing item of each was:

.. list-table:: Planted RESULT faults (``tests/faults/``, run 043)
   :header-rows: 1
   :widths: 30 36 34

   * - Fault
     - Change in ``corr_regs``
     - First failure
   * - ``result_shift``
     - the word one bit up
     - ``workload``: ``RESULT`` against the result ports
   * - ``result_peak_bit0_low``
     - ``peak`` bit 0 held at 0
     - ``handset``: ``RESULT`` against the result ports (6 of 14
       items passed)
   * - ``result_first_tap_bit5_high``
     - ``first_tap`` bit 5 held at 1
     - ``workload``: ``RESULT`` against the result ports
   * - ``result_full_inverted``
     - ``full`` inverted
     - ``workload``: ``RESULT`` against the result ports
   * - ``result_taps_swapped``
     - ``peak_tap`` and ``first_tap`` trade places
     - ``handset``: ``RESULT`` against the result ports (11 of 14
       items passed)
   * - ``result_word7``
     - decoded at word 7 (0x1C), one bit off word 5
     - ``workload``: ``RESULT`` reads 0
   * - ``result_writable``
     - 0x14 left out of the read-only decode
     - ``registers``: a write of 0x14 ends without ``apb_slverr`` (12
       of 14 items passed)
   * - ``result_unmapped``
     - 0x14 left out of the known decode
     - ``workload``: a read of 0x14 ends with ``apb_slverr``

Since release 1.3.1, ``tests/faults/`` holds 17 faults: the eight above,
seven more (below: five field bits held at 0 and two reserved bits set),
and a copy of the result fields one cycle late, through a register of its
own, with and without the core reset (``result_late_cycle`` and
``result_late_cycle_no_reset``). Since release 1.4 all 17 are
``[[fault]]`` entries of each of the three levels, so sign-off plants each
in its own copy of the project and needs the bench to fail on it. ``make
result-faults-<level>``, a CI step on each level, applies each of the 17
to its own copy of the sources and runs all ten runs in the four-state
simulator. Each fault must end at least one run on the testbench's own
``BENCH FAIL`` line, so a fault that only breaks compilation is not a
catch. All 17 were caught on the three ECO levels in run 046, and on the
three levels of release 1.4 both by sign-off's fault check (runs 047 and
049) and by ``make result-faults`` (run 049). ``make
result-faults-bad`` gives the check two bad inputs, an equivalent rewrite
of the word (``2'd0`` as ``2'b00``) and a dropped semicolon, and passes
only when the check fails on both; it did. The first failing run of the
new faults on ``sts_corr_asap7_eco``:

.. list-table:: RESULT faults added in release 1.3.1 (``make result-faults-asap7_eco``, run 046)
   :header-rows: 1
   :widths: 30 36 34

   * - Fault
     - Change in ``corr_regs``
     - First failing run (runs failing of 10)
   * - ``result_reserved_bit14_high``
     - reserved bit 14 reads 1
     - ``workload``: reserved bits set (10)
   * - ``result_reserved_bit23_high``
     - reserved bit 23 reads 1
     - ``workload``: reserved bits set (10)
   * - ``result_peak_bit7_low``
     - ``peak`` bit 7 held at 0
     - ``limits`` (2)
   * - ``result_peak_tap_bit5_low``
     - ``peak_tap`` bit 5 held at 0
     - ``random`` (5)
   * - ``result_first_tap_bit0_low``
     - ``first_tap`` bit 0 held at 0
     - ``workload`` (7)
   * - ``result_first_code_bit7_low``
     - ``first_code`` bit 7 held at 0
     - ``limits`` (2)
   * - ``result_full_low``
     - ``full`` held at 0
     - ``workload`` (8)
   * - ``result_late_cycle``
     - the fields through a register one cycle late, cleared by the core
       reset
     - ``result``, a timed read (1)
   * - ``result_late_cycle_no_reset``
     - the same register with no reset
     - ``result``, a timed read (1)

The other hand mutants of release 1.3 (those of its 73 that are not in
``tests/faults/``) are not repeated by any check. Sign-off's faults check
runs in the whole sign-off of each level (``make signoff``), and CI runs
the 17 faults in the four-state simulator alone.

Note that the window ends up to three cycles after the serve edge that a
probe of the register file showed in all 436 reads (two on ASAP7, two or
three at the grade, none or one on IHP), so a design that served that late
would pass. The timed reads of release 1.3.1 close this for a copy of the
fields that lags the result registers, but not for a design that serves
the read itself later. The window also takes both synchronizers as exactly
two cycles, and the simulation has no metastability.

Transfers and settings around a core reset
------------------------------------------

Three runs check rules that the RTL of release 1.4 broke. Each check was
written from the Interface specification and fails on that RTL at all
three levels, with these lines on ``sts_corr_asap7`` (run 050):

.. list-table:: Checks of rules that release 1.4 broke
   :header-rows: 1
   :widths: 25 17 58

   * - Rule
     - Run
     - Line on the release 1.4 RTL
   * - An accepted strobe after a block opened by a rejected strobe
       takes ``CLIP`` at its own pulse (Settings and their timing)
     - ``sequencing``
     - ``BENCH FAIL: cycle 4810: sequencing: a block started by an
       accepted strobe after a rejected strobe 1 cycles after a pulse
       outside any block gave res_peak 73 at tap 0, expected 46 at tap 0
       from CLIP 30``
   * - A write that ends with ``apb_slverr`` when ``rst_n`` falls has no
       effect (Core reset)
     - ``reset_fall``
     - ``BENCH FAIL: cycle 7721: reset_fall: the OFFSET write ended with
       apb_slverr, yet the result in cycle 7662 has first tap 0 with code
       2, expected tap 40 with code 82 from OFFSET 0``
   * - An early write after a short core reset that ends with
       ``apb_slverr`` has no effect (Core reset)
     - ``reset_short``
     - ``BENCH FAIL: cycle 551: reset_short: a write of OFFSET set up at
       pclk edge 3 after a core reset of 0.3 cycles ended with apb_slverr,
       yet OFFSET reads 200``

The two reset cases depend on the phase of ``pclk`` against ``clk``,
which the bench sets by its start offset and which moves only as the two
periods drift. In the simulation every synchronizer takes its input at
the first edge that sees it. A synchronizer that resolves one edge late
moves the windows by one ``clk`` or ``pclk`` cycle, which the sweeps of
``reset_fall`` (every ``clk`` cycle of the window) and ``reset_short``
(every ``pclk`` edge from the 1st to the 8th) take in, but the bench
cannot show such a case itself. The checks of ``reset_short`` hold only
while the ``pclk`` period is more than twice the ``clk`` period, and
``reset_fall`` runs IHP at ``pclk`` 32 ns (six ``clk`` periods).

A write that ends without ``apb_slverr`` while waiting at the fall may or
may not show in the result due one or two cycles later (see the readings
below), and every register is reset after it, so ``reset_fall`` checks
only that it ends within ``RESET_ANSWER_PCLK`` (4) ``pclk`` edges of the
fall.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the reading
below.

- The beats of an accepted pulse belong to its block. If a strobe on a
  rejected pulse one or two cycles later drops that block, the remaining
  beats are added to no block.
- The 16-cycle rule of settings also bounds ``FREEZE`` against the cycle
  in which the copy takes group 0, and ``COUNT_CLEAR`` against each count.
- A result due in the cycle in which ``rst_n`` falls, or in the two cycles
  after, must come out, and its ``OFFSET`` may be the one before the reset
  or 0.
- A transfer is waiting for its answer when ``rst_n`` falls before the
  ``pclk`` edge that raises ``apb_ready``. It may then end without
  ``apb_slverr`` at the first to the fourth ``pclk`` edge after the fall
  (``RESET_ANSWER_PCLK`` in the bench), and a write that does so has no
  effect after the reset.
- A transfer that is waiting when the APB reset falls is abandoned by the
  master, which drops ``apb_sel``. A transfer that is "already waiting"
  when ``preset_n`` rises is one set up while ``preset_n`` is low.
- ``BLOCK_LEN`` is judged on bits 10 to 0 of the write data. The bench
  writes no value with higher bits set to it.
- The result fields may change while ``rst_n`` is low and in the four
  cycles after it rises.
- A block whose strobe pulse is rejected takes ``CLIP`` and ``BLOCK_LEN``
  at that pulse, its first, although its first samples come with a later
  pulse. A write set up after that pulse applies to the next block, however
  long before the block's first accepted pulse it ends.
