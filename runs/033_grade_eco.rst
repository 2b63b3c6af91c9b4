Threshold swaps on the grade's routed layout, and its core_reset run
====================================================================

Before this run the 1.4976 GHz grade missed setup at SS by 1.2 ps at nine
south sample inputs, after four placement-level attempts (run 030 and the
README's grade section at commit ec71006). This run reads those paths on
the routed layout, closes them by an ECO on the routed database, and
traces the testbench run that did not finish at the grade's period.

The paths
---------

``flow/eco.tcl`` was first run on a copy of the grade's
``5_4_antenna.odb`` (commit ec71006's flow) with the flow's extraction.
Its list of endpoints under +2 ps at the slow corner held 65 endpoints,
all of them ``smp_data`` into ``u_input.samples``. Each path is the
port, an input cell and one or two hold cells, RVT throughout
(``BUFx2``, ``HB1xp67`` to ``HB4xp67``). The worst, as sign-off read it
before the change::

  smp_data[195] (in)                           0.7186
  hold3749/Y (HB3xp67_ASAP7_75t_R)      75.6   0.7942
  input1286/Y (HB2xp67_ASAP7_75t_R)     56.9   0.8511
  u_input.samples[195]$_DFF_P_/D               0.8511  arrival
  capture clock 0.8905, uncertainty -24.0, setup -16.6  0.8499  required
  slack -1.2 ps

The flow's hold slack of the same 65 endpoints at the fast corner was
11.3 to 22.1 ps, against a hold margin of 1 ps, because hold repair
inserts whole delay cells. The capture registers sit on leaves of the
free tree that the clock reaches 54 ps before the port budgets'
reference register at SS.

The change
----------

A cell and its faster-threshold twin in ASAP7 share the footprint and
the pin shapes, so a threshold swap needs no new placement or routing.
The eco step, placed after antenna repair, steps each cell of a path
under the aim one flavor up (RVT to LVT, and LVT to SLVT where the level
frees SLVT), and keeps a swap only where the endpoint gains and the worst
hold slack at both flow corners stays at the hold margin or above. The
grade's aim is 2 ps; the 1.248 GHz level's is 0, and IHP has one flavor.
The fill step after it checks the routing with the router's own check.

Results (commit c183cda)
------------------------

The eco step kept 65 swaps of 65 tried, one a path (31 ``HB4xp67``, 29
``HB2xp67``, 2 ``HB1xp67``, 2 ``BUFx2``, 1 ``BUFx4``, all RVT to LVT; no
SLVT), listed by the step in ``build/asap7_1g5/reports/5_5_eco.swaps``.
Each swap gained 7 to 27 ps at the slow corner. The whole flow from the
RTL repeated every earlier step's figures, and the fill step's router
check found no violation.

.. list-table::
   :header-rows: 1

   * - Reading
     - Before the eco step
     - After
   * - Flow, setup WNS at the slow corner (extracted)
     - -1.150 ps
     - +2.022 ps
   * - Flow, hold WNS at the fast corner
     - +5.925 ps
     - +4.851 ps
   * - Sign-off, setup at SS (func)
     - -1.238 ps (9 endpoints)
     - +1.265 ps (``smp_data[211]``)
   * - Sign-off, hold (worst of modes and corners)
     - +5.8 ps
     - +3.4 ps (FF, ``smp_data[13]``)

Sign-off's whole run on that layout (``signoff run
signoff/sts_corr_asap7_1g5.toml``, not the record run) passed lint,
function, slack, clocks, power (10.531 mW), ir, drc, lvs, routing and
goals. It failed slack only on the pending row of the setup miss, which
no longer failed and was then removed, and record, which had no row for
the grade yet. Bench, gatesim, coverage and mutants failed on the
core_reset run below.

The threshold mix and leakage (``scripts/vt_leakage.tcl``, one corner a
session, the flow's extraction; logic cells without fill, decap and taps):

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT
     - LVT
     - RVT
     - Leakage SS / TT / FF (uW)
   * - Release 1.1, 1.248 GHz (8b865b2)
     - 0
     - 12,395 (36.11%)
     - 21,926 (63.89%)
     - 298.74 / 29.93 / 16.47
   * - 1.248 GHz, current flow
     - 0
     - 12,734 (37.05%)
     - 21,639 (62.95%)
     - 302.62 / 30.35 / 16.70
   * - Grade, before the eco step
     - 1,006 (2.86%)
     - 14,564 (41.35%)
     - 19,648 (55.79%)
     - 359.85 / 39.26 / 22.32
   * - Grade, after the eco step
     - 1,006 (2.86%)
     - 14,629 (41.54%)
     - 19,583 (55.61%)
     - 359.97 / 39.28 / 22.33

The swaps cost 0.12 uW of leakage at SS. The grade's SLVT cells come
from setup repair after placement, where the level frees SLVT; together
with its larger share of LVT they raise leakage by 20% at SS and 31% at
TT over release 1.1's layout, and by 19% and 29% over the 1.248 GHz
layout of the current flow.

The core_reset run
------------------

At 667.7 ps with ``pclk`` at 4 ns the locked testbench's core_reset run
stopped on its watchdog::

  [7786] core_reset: short core resets during APB writes and reads
  BENCH FAIL: cycle 14002: watchdog: test core_reset still running after 14000 cycles

The watchdog counts core cycles, while most of the run waits on ``pclk``
edges and APB transfers. At 801 ps the same run ends at cycle 12,848.
At 667.7 ps a ``pclk`` cycle is six core cycles in place of five, and the
section of short resets during APB transfers grows from 5,188 to 6,288
core cycles, the ratio of the two periods. With a scratch copy of the
testbench whose only change was that run's watchdog at 17,000, the run
passed every check at 667.7 ps in 14,544 cycles. The committed check
``make bench-watchdog`` does the same without copying the testbench:
``tests/bench/watchdog_raise.sv`` is bound into it and forces the
watchdog to the count given as ``+watchdog=``. All nine runs passed with
it. ``make bench-watchdog-fault`` gives 14,000 and passed, because the
run stopped on the watchdog. The locked testbench stays as it is, so
bench, gatesim, coverage and mutants of the grade stay in
``signoff/pending``.
