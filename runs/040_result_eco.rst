RESULT register ECO
===================

Run 040 made the ``RESULT`` register as a functional ECO on the routed
layouts of release 1.2.1 (commits 0df948d to 16cde38, 2026-12-24), with
``make <level>-eco`` at 4 threads and sign-off's logic, timing, layout and
deck groups on each ECO level (``--only logic,timing,layout,decks``), and
the function groups on the patched testbench.

Start
-----

An edit of ``tools/flow.mk`` changed the sums of every layout step, so make
rebuilt all three base levels at 7 threads. The rebuilt layouts equal
release 1.2.1, and the routed DEF's sums were recorded from this rebuild
into ``eco/start.sha256``::

  eco start: asap7 gds build/asap7/final.gds equals release 1.2.1 (e33fca797bd64e94)
  eco start: asap7 spef build/asap7/6_2_final.spef equals release 1.2.1 (26ea139b2a9e2dd2)
  eco start: asap7 physical build/checks/handoff/asap7/sts_corr_physical.v equals release 1.2.1 (8a07b7a920b3d7e4)
  eco start: asap7 def build/asap7/6_2_final.def recorded (568268b066fa32d5)
  eco start: PASS, asap7 equals release 1.2.1

The same held for ``ihp`` and ``asap7_1g5``. Given IHP's GDS in place of
ASAP7's, the check printed ``DIFFERS from release 1.2.1`` and failed.

Patch and routing
-----------------

The netlist patch adds 39 cells on ASAP7 and 38 on IHP and changes the
pins of 108 and 107 nets (the plan's Release 1.3 section). Three rounds of
the flow's own steps decided how the cells are placed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Attempt
     - Result
   * - Each cell at the mean place of its neighbours
     - ASAP7 routed clean, but setup fell to -8.9 ps on
       ``bus_word[3]`` to ``bus_rdata[20]`` (flow timer): the AND-OR gate
       stood half way and drove 6.3 fF to the register (84 ps).
   * - Gates on a data input beside their register
     - The ECO endpoints went to +82 ps or more. The router left 2 to 6
       end-of-line violations inside the new AND-OR gates, under wires
       of held nets, and took four rounds of re-placing the cells on
       violations. IHP stopped at once with DRT-0073, 21 pins without
       access, and the grade with 2.
   * - Of the 40 nearest places, the one under the fewest held wires on
       the two lowest metal layers
     - All three levels routed in the first round, with no cell under
       such a wire. Mean distance from the aim 1.0 um (ASAP7), 1.2 um
       (grade) and 11.3 um (IHP, 27.1 um at most).

IHP also stopped with ODB-0465 on a held patch of 5 by 175 database units,
odd in both directions. Such a patch is now held as three overlapping
boxes, each even in one direction.

The final step reads the spliced DEF, which lists the supply ports first,
so the abstract listed VDD and VSS ahead of the signal pins. The step now
puts them last, and ``make eco-lef`` finds each ECO level's LEF equal to
its base level's but for the marker line (and fails on a copy with one
pin edge moved).

Checks of the patch
-------------------

- ``make asap7_eco-patch-equiv``: the patch applied to ``asap7``'s
  stitched netlist is ``EQUIVALENT`` to the patched RTL. The unpatched
  netlist against the patched RTL is ``NOT-EQUIVALENT`` (exit 1).
- ``eco/splice_def.py`` failed on a changed net missing from the route and
  on a routed net with an extra pin.
- ``scripts/check_floorplan.tcl`` now reads routed wires (its wire item had
  never run on a routed layout, and failed to) and leaves fillers out of
  the utilization. On the three ECO layouts it passes every item, and it
  failed on a copy with one wire moved to M7.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``sts_corr_asap7_eco``
     - ``sts_corr_ihp_eco``
     - ``sts_corr_asap7_1g5_eco``
   * - Setup, hold (base level)
     - +24.6 ps, +5.9 ps (+24.6, +6.0)
     - +0.378 ns, +0.066 ns (+0.444, +0.065)
     - +2.2 ps, +3.3 ps (+1.3, +3.4)
   * - Power (workload of the patched bench)
     - 8.77 mW
     - 35.26 mW
     - 10.42 mW
   * - Utilization, IR drop
     - 56.39%, 1.14%
     - 55.65%, 0.14%
     - 57.33%, 0.87%
   * - Cells added, removed, resized, moved
     - 39, 0, 0, 0
     - 38, 0, 0, 0
     - 39, 0, 0, 0
   * - Nets rerouted
     - 108
     - 107
     - 108

Every check of those groups passed on all three levels, equiv and rtl
among them. IHP's worst setup path is now a crossing path through the
patch, ``u_apb.bus_word[5]`` to ``u_regs.bus_rdata[27]`` through
``eco_result_data_27`` (+0.378 ns of its 5.341 ns bound). The grade's
south inputs kept their paths, so no threshold swap was needed. The
frozen check compares no filler, so the fillers that the patch replaced
need no exception.

On the patched testbench, sign-off's function groups passed on every ECO
level (coverage 99.8% of lines and 98.9% of branches, mutants 30 of 30
and 20 of 20), and its faults check caught the shifted ``RESULT`` fields.
The project's scan shift, four-state reset, clock report, two-instance,
scan enable, cell count, testbench, enable, bound and hang checks passed
on the three ECO levels.

Not done here: the whole sign-off of each ECO level, which runs 041 and
042 make.
