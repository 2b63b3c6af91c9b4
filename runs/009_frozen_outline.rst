Sign-off on the frozen outline
==============================

Run 008 left three layout items open: the outline was still derived from
synthesized area times a guessed growth (routed utilization 61.1% and
63.9% against 58%), the IR drop was computed with the supplies fed at
every top pin, and on the routed netlists some scan chains ended on flops
without a reset, so ``scan_out`` was unknown after reset in functional
mode (ASAP7 chains 1, 2 and 8, IHP chain 1)::

  reset xcheck: asap7 layout: an output unknown after reset, a failed assertion, or no verdict

Three changes followed, and both kits were rebuilt from the RTL at commit
9199042 and signed off with ``--record``, one kit at a time, with ``-j 12``.

- The outline is fixed on each kit from run 008's routed cell area at 58%
  and 1.2 tall to 1 wide (the plan's Floorplan section gives the
  derivation). The floorplan script takes the die and core as settings.
- The scan stitch step finds the flops on ungated clocks that settle while
  both reset synchronizers are held, and ends every chain on one of them,
  the one nearest its ``scan_out`` pin. On this placement that moved the
  last flop of chains 0, 1, 2 and 7 on ASAP7 and of chains 1, 2, 3, 6 and 8
  on IHP.
- The supplies are fed where the chip's straps cross the block's top
  straps (``signoff/sts_corr_<kit>.power.toml``, written by
  ``scripts/power_sources.py``): 55 VDD and 44 VSS points on ASAP7, 135 of
  each on IHP.

Both runs ended in ``SIGNOFF PASS``::

  SIGNOFF PASS sts_corr_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sts_corr_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

  PASS  ir           2 of 2 items passed, 538 s
          note: static, with ideal supplies: VDD at the 55 points of power.sources; VSS at the 44 points of power.sources

.. list-table:: Sign-off figures, run 008 against this run
   :header-rows: 1

   * - Figure
     - ASAP7, 008
     - ASAP7, 009
     - IHP, 008
     - IHP, 009
   * - Setup slack
     - +24.0 ps
     - +26.9 ps
     - +0.403 ns
     - +0.505 ns
   * - Hold slack
     - +5.3 ps
     - +5.0 ps
     - +0.064 ns
     - +0.029 ns
   * - Utilization
     - 61.1%
     - 58.1%
     - 63.9%
     - 58.0%
   * - Cell area
     - 5,827.9 um2
     - 5,836.0 um2
     - 894,396 um2
     - 894,347 um2
   * - Placed cells
     - 35,574
     - 35,865
     - 46,047
     - 45,875
   * - IR drop
     - 1.03% (every pin)
     - 1.35% (feed points)
     - 0.12% (every pin)
     - 0.14% (feed points)
   * - Clock latency, skew
     - 222 ps, 19.3 ps
     - 244 ps, 20.2 ps
     - 1.746 ns, 0.150 ns
     - 1.814 ns, 0.160 ns
   * - Port register skew
     - 5.5 ps
     - 6.7 ps
     - 0.067 ns
     - 0.080 ns
   * - Power
     - 15.6 mW
     - 15.4 mW
     - 66.8 mW
     - 67.0 mW

The project's own checks on the same layouts all passed: the floorplan
check on both placed designs (placed utilization 55.2% and 54.1%, the
frozen outline, SLVT share 0 of 33,643 logic cells on ASAP7), the clock
report at every corner (slow corner insertion 276 ps and 1.906 ns, skew
24.3 ps and 0.162 ns, west to east port spread 4.9 ps and 0.020 ns),
the scan shift through all nine chains of each routed netlist, the
four-state reset simulation of the routed netlists, and the two-instance
comparison (Liberty views against flat timing within 3.2 ps on ASAP7 and
6 ps on IHP).

The floorplan check's two new items were run once on a bad input, a copy
of the placed ASAP7 DEF with a die 1.08 um taller and its LVT cells
renamed to SLVT, and failed as they should::

  slvt_share           FAIL  12581 of 33643 logic cells are SLVT, 37.4% (at most 25%), 63.1% of their area
  outline_frozen       FAIL  die 93.960 x 113.400 um and core 91.800 x 110.160 um, frozen at die 93.960 x 112.320 um and core 91.800 x 110.160 um

Routed utilization on ASAP7 is 58.06%, 0.06 points over the target,
because the routed area grew by 8 um2 against run 008. The outline stays
frozen, so this is recorded and not corrected.

Not checked: DRC density rules (off in the configuration), and ASAP7's DRC
ran on 36 of the die's 120 windows as sign-off draws them. The chip's
vertical M7 straps on ASAP7 meet each instance of a row at another offset,
because the instance pitch (93.96 um) is not a multiple of their pitch
(21.6 um); only the offset of the generated feed points was analysed. Three
mutants survive the testbench (a readback bit of tap 7, the CLIP snapshot
of a rejected strobe, and on IHP the reset value of a compressor's valid
flag); the mutation bars are met on both kits.
