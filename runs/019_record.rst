Sign-off with scan_en timed, the outline goal and the pair's inner paths
=========================================================================

The specification's limits now carry a goal on ``die_area_um2`` at the
frozen outline and name the result latency that the bench prints
(``bench_result_latency``). The shift constraints time ``scan_en`` (run
017), which rebuilt both layouts, and the two-instance check times the
paths inside both instances. This run rebuilt everything from a clean
clone of commit 9d829e7 and wrote the new figures to ``runs/signoff.csv``.

``make signoff RELEASE=1 RECORD=1`` built both layouts in 113 s and passed
19 of its 21 steps. The two sign-off steps stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command writes the record only in a run without the release bars, so
``make signoff`` now refuses ``RECORD=1`` together with ``RELEASE=1``. The
sign-off of each kit then ran with ``--record`` on the same build, one
after the other::

  SIGNOFF PASS sts_corr_asap7: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sts_corr_ihp: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

All three goals were judged and met on both kits (the goals check's
items in each kit's ``report.json``, with the die areas added)::

  pass bench_pulse_cycles: 3 (at most 3)
  pass bench_result_latency: 14 (at most 26)
  pass die_area_um2: 10554 (at most 10554)          ASAP7, 10,553.587 um2 against 10,553.6
  pass die_area_um2: 1.5964e+06 (at most 1.5964e+06)  IHP, 1,596,425 um2 against 1,596,426

The IHP run, without the release bars, also ran the kit's extra DRC rules
on the new layout, and its drc check passed with 0 violations in 1,024 s
(the decks ``extra0.drc`` to ``extra5.drc`` in its log folder).

.. list-table:: Sign-off figures, run 015 (layouts of run 009) and this run
   :header-rows: 1

   * - Figure
     - ASAP7, 015
     - ASAP7, 019
     - IHP, 015
     - IHP, 019
   * - Setup slack
     - +26.9 ps
     - +27.1 ps
     - +0.505 ns
     - +0.499 ns
   * - Hold slack
     - +5.0 ps
     - +4.5 ps
     - +0.029 ns
     - +0.030 ns
   * - Timed endpoints
     - 32,241
     - 40,335
     - 32,241
     - 40,335
   * - Exceptions
     - 14
     - 13
     - 14
     - 13
   * - Cell area
     - 5,835.95 um2
     - 5,836.26 um2
     - 894,347 um2
     - 894,343 um2
   * - Placed cells
     - 35,865
     - 35,866
     - 45,875
     - 45,864
   * - Power
     - 15.376 mW
     - 15.387 mW
     - 67.04 mW
     - 67.10 mW
   * - Static IR drop
     - 1.35%
     - 1.36%
     - 0.14%
     - 0.13%

The 8,094 new endpoints are the scan enables of the scan flops and the test
enables of the clock gates, which the shift mode now times, and the
exception that went is the case analysis on ``scan_en``.

The project's checks of ``make signoff`` passed on both kits. The
two-instance check now gives, besides the port comparison (largest
difference 3.2 ps on ASAP7 and 6 ps on IHP, as before), the worst flat
slack between registers::

  corner paths           setup       hold
  ss     pair           9.2569    24.1958
  ss     inside_u_0     9.2569    24.1958
  tt     pair         238.9904    12.2144
  ff     pair         359.7661     4.9491
  ff     inside_u_1   359.7661     4.9491
  slow   pair           0.4944     0.2263
  typ    pair           2.2340     0.1254
  fast   pair           3.2449     0.0665

Setup inside the ASAP7 pair at SS (+9.3 ps) reads 17.9 ps below sign-off's
block setup (+27.1 ps). The worst pair path runs from
``g_lane[12].u_accum.sum_group[1]`` to ``g_lane[12].u_compress.abs_i[16]``
through a carry chain of nine AO21 stages. The flat pair is timed in the
layout tool's timer, and there the eight stages after the first read about
8 ps more each (36.9 to 44.0 ps) than in the block alone, timed in the same
timer or in OpenSTA (28.8 to 36.5 ps), with the same load, input slew and
table value. Only the flat pair's delay
calculation added a term for inputs of a gate that switch together (7.3 ps
on one stage, excerpt in ``tools/logs/pair_dcalc.txt``). Why the timer adds
that term in the hierarchical pair and not in the flat block was not
traced. The flat hold inside the ASAP7 pair at FF (+4.9 ps) equals the
flow's own block figure. No pending row was needed.

``make ir-row`` then ran on the same build, with the chip's straps
shifted as they meet instances 1 to 3 of an ASAP7 row (run 012)::

  ir row: instance 1, straps shifted 14.04 um, drop 1.44%: PASS  ir           2 of 2 items passed, 393 s
  ir row: instance 2, straps shifted 6.48 um, drop 1.17%: PASS  ir           2 of 2 items passed, 357 s
  ir row: instance 3, straps shifted 20.52 um, drop 1.34%: PASS  ir           2 of 2 items passed, 397 s

Not run again on this layout: the four extra ASAP7 DRC seeds of run 016.
