The pair's timer term traced
============================

At release 1.1 ``make pair`` read the flat pair's setup between registers
at ASAP7 SS as +3.5 ps, while sign-off read the single block at +27.2 ps.
This run traced the 23.7 ps on release 1.1's layout (commit 8b865b2: its
routed DEF, netlist, flow SPEF and views, copied from its build, with
every layout step's input sum unchanged). ``make pair-asap7`` repeated
release 1.1's table exactly. The flat mode of ``scripts/pair_compare.tcl``
then ran in OpenSTA (``sta``, version 3.1.0), one session a corner, as in
run 023 (134, 140 and 192 s), and a scratch session script read the worst
paths, the stream link and ``report_dcalc`` on single stages in both
timers, for the pair and for the block alone.

Cause
-----

The term is the layout tool's delay calculation term for gate inputs that
switch together (run 019). It sits on the AO21 carry chains of the
absolute value and of the accumulators, 7.9 to 9.0 ps a stage. On the
pair's worst path at SS, from ``u_0/g_lane[12].u_accum.sum_group[2]`` to
``u_0/g_lane[12].u_compress.abs_i[16]``, nine of its 13 gates carry it,
76.4 ps in all. OpenSTA times the same stages without it::

  2.0197   24.9519   34.8018  694.5484 v u_0/_45867_/Y (AO21x1_ASAP7_75t_L)
  ...
                               79.9321   slack (MET)

and sign-off's timer read the same endpoint from the same register at
+81.9 ps::

  slack  max  setup  0  0.081877  g_lane[12].u_compress.abs_i[16]$_DFF_P_/D  g_lane[12].u_accum.sum_group[2]$_DFF_P_/QN

The term is not the pair's alone. The block read by itself carries it
too, on other gates: four of the 13 on that path (+45.1 ps), and 3.3 ps on
the block's own worst path (+20.4 ps against +23.7 ps without it, which is
also the figure of the flow's final report). The timer picks the gates by
their names. The block's netlist read under a one-instance wrapper, with
``read_spef -path`` as the pair reads it, got the term on 6, 7, 7, 9 and 9
of the 13 gates for the instance names ``a``, ``zz``, ``block7``, ``u_9``
and ``u_0``, with nothing else changed. The split between the block alone
and ``u_0`` stayed the same with no SPEF read at all and with one thread
in place of four, and the stages' Pi models were equal in both sessions.
A flat netlist with every instance and net renamed under ``u_0/``, read
without SPEF, got the term on 7 of the 8 stages that the path enters at
A2, against 3 for the block and 8 for the wrapper. So the names decide
nearly all of it, and the hierarchy one stage, while the parasitics,
``read_spef -path`` and the thread count decide nothing. ``u_0`` and
``u_1`` also drew differently at TT (+246.2 ps and +244.4 ps inside each).
Excerpts are in ``tools/logs/pair_dcalc_names.txt``.

Sign-off's timer has no such term, so the layout tool's reading was wrong
against it, by up to 76 ps on one path. With the term off, the layout
tool's flat pair equals OpenSTA's within 0.1 ps between registers at every
corner, and both lie 1.6 to 3.4 ps below sign-off's setup, which is the
flow's SPEF against sign-off's own extraction, as in run 023.

Fix
---

A setting of the layout tool turns the term off: ``tools/timer.tcl``, named
as ``TIMER_SETTINGS`` by ``tools/timer.mk``. That file stands apart from
``tools/flow.mk`` because every layout step's input sum covers
``flow.mk``, and a change there would rebuild both layouts.
``scripts/pair_compare.tcl`` and ``scripts/views.tcl`` source the settings
after the parasitics are read, and the pair and view rules in
``mk/checks.mk`` pass them and depend on them, for any level name.

With the flat timing alone changed, the check failed on release 1.1's
views, which had been written with the term on::

  PAIR: ss: setup at apb_enable_0: flat 1708.1687, model 1693.0200, -15.1487 ps
  PAIR: ss: hold at apb_addr_0[3]: flat 0.0592, model -14.4000, -14.4592 ps

So the views are now written with the same setting. ``make views`` on
release 1.1's database changed 388, 340 and 341 lines of the ASAP7 views at
SS, TT and FF (largest change 16.0, 10.5 and 7.8 ps) and 171 lines of each
IHP view (largest 0.008 ns at slow). The LEF files did not change. ``make
views-commit`` copied the new views under ``views/``, because sign-off
compares the committed views with those just built. Against the OpenSTA
flat pair, the largest port difference fell from 15.3 to 9.2 ps at SS
(from 11.0 to 6.3 ps at TT and from 8.6 to 4.8 ps at FF). What remains lies
at the output ports (``res_peak_0[2]`` at every corner, 7.5 ps between the
two flat timings at SS), whose nets the SPEF read with ``-path`` leaves
partly unannotated. It was not traced further.

``make pair-asap7 pair-ihp`` then passed::

  PAIR: ss     pair          23.7233    21.8635
  PAIR: tt     pair         252.1353    10.7101
  PAIR: ff     pair         371.7526     6.3364
  PAIR: every port and both links agree within 10.0 ps, and flat timing meets, at every corner
  PAIR COMPARE PASS

IHP was unchanged between registers, and its largest port difference
stayed at 0.010 ns.

The check still fails on bad inputs. Without the timer settings
(``make pair-asap7 TIMER_SETTINGS=``), the flat timing disagreed with the
new views on the bus group by up to 16.9 ps at SS and 11.5 ps at TT.
Without the crossing exceptions it read -554.3 ps of setup and -164.1 ps
of hold inside each instance at SS. With the ``west_pol`` setup constraint of the SS view
raised by 15 ps, the stream and link groups disagreed by 14.8 and 15.7 ps.

Figures
-------

Worst slack between registers of the ASAP7 pair, setup and hold. The
layout tool's figures are ``make pair-asap7`` before and after the fix,
OpenSTA's the flat mode of the pair script, and sign-off's the single
block's in release 1.1's sign-off (run 027):

.. list-table::
   :header-rows: 1

   * - Corner
     - Layout tool, before
     - Layout tool, after
     - OpenSTA
     - Sign-off, block
   * - SS
     - +3.5 ps, +21.9 ps
     - +23.7 ps, +21.9 ps
     - +23.8 ps, +21.9 ps
     - +27.2 ps, +21.7 ps
   * - TT
     - +244.4 ps, +10.7 ps
     - +252.1 ps, +10.7 ps
     - +252.2 ps, +10.7 ps
     - +254.2 ps, +10.6 ps
   * - FF
     - +368.7 ps, +6.3 ps
     - +371.8 ps, +6.3 ps
     - +371.8 ps, +6.4 ps
     - +373.4 ps, +6.3 ps

The worst setup path after the fix runs from ``u_ctrl.lane_group[34]`` to
``g_lane[11].u_accum.g_group[0].acc_q[14]`` at SS, which sign-off reads at
+27.6 ps, and from ``u_ctrl.lane_first[10]`` into
``g_lane[10].u_accum.g_group[1].acc_i[15]`` at TT and FF, which is
sign-off's own worst path at FF. On IHP the layout tool read +0.366,
+2.157 and +3.192 ns of setup and +0.232, +0.132 and +0.070 ns of hold at
slow, typical and fast, before and after. OpenSTA's flat pair (85, 84 and
89 s a corner) read the same within 0.1 ps, and sign-off's block +0.367,
+2.188 and +3.229 ns and +0.231, +0.131 and +0.069 ns.

Stream link
-----------

The link runs from ``u_0``'s ``u_stream.east_*`` registers through
``east_pol`` and ``east_blk`` into ``u_1``'s west capture registers
(``u_input.pulse_pol``, ``u_input.pulse_block``) and into ``u_1``'s own
``u_stream.east_*`` registers, which take the west pins straight. The
fix did not change it. ASAP7, layout tool and OpenSTA:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup into the capture registers
     - Hold into the capture registers
     - Hold into the east registers
   * - SS
     - +437.7 ps, +438.8 ps
     - +184.4 ps, +183.3 ps
     - +159.7 ps, +158.9 ps
   * - TT
     - +550.9 ps, +551.5 ps
     - +115.5 ps, +114.8 ps
     - +101.1 ps, +100.4 ps
   * - FF
     - +611.9 ps, +612.3 ps
     - +75.9 ps, +75.3 ps
     - +67.4 ps, +66.9 ps

A ``clk`` pin of the east neighbour may therefore lag its west neighbour's
by up to 66.9 ps and lead it by up to 437.7 ps at 1.248 GHz. On IHP the
layout tool read +3.609 ns of setup at slow and +0.286 ns of hold at fast,
and OpenSTA's link on IHP was not read.
The pair script's link rows, which time through the top-level nets
``link_pol`` and ``link_blk``, read no path at all in OpenSTA, so the
OpenSTA figures above come from the registers at both ends.

Not run
-------

Sign-off was not run on the new views, and release 1.1's hand-off still
carries the old ones. The flow's own timing, which drives repair, still
adds the term on the gates that the block's own names draw (its final
report reads +20.4 ps, the block-alone figure with the term), so repair
worked against delay that sign-off does not see. What that cost in area
was not measured. Neither the OpenSTA reading nor ``make pair`` ran on the
1.4976 GHz level, which is not built yet, so the link's setup allowance
there is not measured. How the timer draws its gates from the names was
not found, only that the draw repeats for the same names.
