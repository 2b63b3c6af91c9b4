Setup paths of the 1.4976 GHz grade
===================================

At 667.7 ps the grade has 133.3 ps less than the 1.248 GHz block, so
every endpoint under +133.3 ps of setup at SS in release 1.1 (commit
8b865b2, run 027) fails if release 1.1's netlist is kept. This run lists
those endpoints before any change, then places the unchanged RTL at the
grade's period.

Release 1.1 at SS
-----------------

``scripts/setup_endpoints.tcl`` timed release 1.1's routed layout in
OpenSTA with sign-off's own SS extraction of run 026 and the 1.248 GHz
functional constraints (worst +27.2 ps, equal to sign-off's), and wrote
every endpoint under +134 ps. ``scripts/setup_groups.py`` grouped them by
start and end register. 1,631 endpoints in 24 groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - From
     - To
     - Stages
     - Cause
   * - 878
     - +27.2
     - ``u_ctrl.lane_first``, ``lane_group``
     - ``u_accum`` sums
     - 16 to 21
     - group select and first-pulse mask through an OR2 of fanout 16,
       then the 8-bit add rippled through full adders into the upper
       ten bits
   * - 196
     - +28.8
     - ``u_compress.abs_i``, ``abs_q``
     - ``u_compress.magnitude``
     - 18, 19
     - compare, quarter add and select in one stage
   * - 256
     - +44.4
     - ``u_clip.level_next``, ``level_block``
     - ``u_clip.clipped``
     - 12
     - flip and saturate
   * - 116
     - +48.3
     - ``u_combine`` hold, peak and offset registers
     - ``u_combine`` peak and first-tap registers
     - 12, 13
     - 16-way compares of the combiner
   * - 61
     - +65.2
     - ``u_accum.sum_group``, ``acc_q``
     - ``u_compress.abs_i``, ``abs_q``
     - 11 to 15
     - group select of the final sum, then the absolute value
   * - 39
     - +90.4
     - ``u_history`` row flags
     - ``u_median.not_above``
     - 8
     - history read and compare
   * - 11
     - +103.2
     - ``u_apb.bus_word``
     - ``u_regs.bus_rdata``, ``dropped``
     - 9
     - register read multiplexer, bounded by one core period
   * - 77
     - +120.6
     - ``smp_data[*]``
     - ``u_input.samples``
     - 2, 3
     - input buffer and a hold delay cell

The worst stage holds 610 to 640 ps of cells and under 5 ps of wire
delay: the stages are set by their gates, not by their wires.

The unchanged RTL at 667.7 ps
-----------------------------

Synthesis takes the period from the level's constraints, so the same RTL
synthesized for 667.7 ps maps the carry chains and compares for speed
(synthesis's estimate: 32,351 cells, area 4,855 um2, against 31,865 and
4,789.5 at 801 ps). Placed at SS with scan flops, clock gates, OCV and
uncertainty in, and SLVT freed for a second repair pass, the first grade
layout (g1, uncommitted settings) met setup with LVT and RVT alone:

.. list-table::
   :header-rows: 1

   * - Step
     - g1 setup (ps)
     - g1 hold (ps)
     - SLVT
   * - 3_3_repair (placement)
     - +27.4
     - +1.5
     - 0%
   * - 4_3_clock_repair
     - +0.9
     - +5.7
     - 0%
   * - 6_2_final (flow's extraction)
     - +0.7
     - +5.6
     - 0%
   * - sign-off, slack only
     - -4.8
     - +5.3
     - 0%

So repair needs no SLVT for the core logic at placement. Timed in OpenSTA
on g1's routed layout, every internal stage kept +15 ps or more. The
binding paths were the 256 south sample inputs (sign-off -4.8 ps at
``smp_data[170]``): an input buffer and a hold delay cell (HB4xp67, 104 ps
at SS) between the pin and ``u_input.samples``. Those registers sit on
ungated leaves whose arrival runs later than the mean at FF and earlier
at SS, so hold at FF needs a delay whose cost lands at SS, against the
204 ps left inside for the samples.

No RTL change was made for the grade. The listed stages keep their
structure at 801 ps on the two 1.248 GHz levels, where synthesis still maps
for area.

What followed
-------------

* g2: every setup repair aims at +15 ps and may use SLVT after placement.
  SLVT 8.8%, internal stages +21 ps or more, sample inputs -5.2 ps at
  sign-off. Repair had also freed SLVT flops, which the settings bar;
  the repair step now keeps the flops' bar when it frees SLVT.
* g3: the flow estimates the wires before it reads the constraints, so
  that the port budgets take the same reference register as sign-off on
  extracted wires (before, the flow chose it on bare pins, and port slack
  differed by up to 20 ps). Sample inputs -0.6 ps at sign-off, SLVT 2.8%.
  The 1.248 GHz block on the same flow: +24.6 ps setup, +6.0 ps hold.
* g4: hold repair on the grade takes HB1xp67 to HB3xp67 only.

Not run here: power, IR drop and DRC on g1 to g3.
