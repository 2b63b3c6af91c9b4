Scan chains by clock branch and delay cells for hold
=====================================================

This run was made on the RTL and flow of commit 986feb3 (release 1.0's
design) with the two flow changes below applied, before they were
committed, at four layout threads.

The routed ASAP7 layout of release 1.0 filled 58.07% of the frozen core,
against the target of 58%. It held 1,984 hold buffers (162.5 um2), and
1,194 of them fed only scan inputs, at 1,134 ``SI`` pins.

The scan input paths were timed on the tree of that layout (step
``4_2_clock_tree``, before any hold repair, placement parasitics). Both
modes time them alike, because ``scan_en`` only selects the multiplexer
and hold does not depend on the period. Only the fast corner misses: 538
of the 7,934 scan inputs lay under the flow's hold margin of 5 ps there,
and 4 at the slow corner. Every one of the 538 was a hop between clock
branches or a ``scan_in`` port::

  same clock gate          1611 hops  slack min +16.0 ps  under 5 ps:   0
  free, same leaf buffer   2560 hops  slack min +11.1 ps  under 5 ps:   0
  free, other leaf buffer   655 hops  slack min  -7.8 ps  under 5 ps:  93
  free to gated             294 hops  slack min  -5.3 ps  under 5 ps:  49
  gated to free             296 hops  slack min  -8.3 ps  under 5 ps:  49
  one gate to another      2509 hops  slack min  -8.2 ps  under 5 ps: 338
  scan_in port                9 paths slack min -35.7 ps  under 5 ps:   9

Gated and free registers arrive at nearly the same time (median 146.5 and
145.6 ps at the fast corner), so the clock gates add no systematic
offset. A hop between branches loses the reconvergence credit on the
clock path below their common point, where the derates of 0.95 and 1.05
cost up to 10 ps, and skew adds to that. Inside one branch the path is
shared and the credit covers it (-27.6 ps of clock reconvergence
pessimism on a hop under one leaf buffer). The direction of a hop
matters too: where the launching register was clocked 2 to 5 ps earlier
than the capturing one, 158 of 265 hops missed, against 27 of 259 where
it was clocked as much later. The scan inputs' hold cells ended on the
same classes in the routed layout. The repair also padded with strings
of two or three ``BUFx2`` cells (14 ps each at the fast corner), because
the ``*xp*`` pattern of the placement also bars the kit's ``HB`` delay
cells.

Two changes followed. The stitch step now groups the scan flops by clock
net and places each gate's flops as one item at their mean place, so a
chain takes all flops of a gate in turn (``scan_keep_branches``). The
hops between branches fell from 3,099 to 237, and the wire between flops
grew from 10,454 to 13,865 um. Hold repair now frees the ``HB`` cells of
RVT for its own call and bars them again after it (``hold_cells``). IHP
keeps its chains by location: only one scan input there needed a hold
buffer in release 1.0, and keeping branches whole added 43% of chain
wire and 471 repair buffers in a trial. With both settings off, the IHP
layout came out equal to release 1.0, figure for figure.

.. list-table:: ASAP7, release 1.0 (run 022) and this run
   :header-rows: 1

   * - Figure
     - Run 022
     - This run
   * - Hold cells, all
     - 1,984 (162.5 um2)
     - 768 (56.1 um2)
   * - Hold cells feeding scan inputs
     - 1,194 at 1,134 pins
     - 400 at 349 pins
   * - Cell area, placed cells
     - 5,836.3 um2, 35,866
     - 5,757.9 um2, 34,941
   * - Routed utilization
     - 58.07%
     - 57.29%
   * - Router violations, global route wire
     - 0, 218,747 um
     - 0, 223,475 um
   * - Sign-off setup, SS
     - +27.1 ps
     - +21.6 ps
   * - Sign-off hold, FF
     - +4.5 ps
     - +5.8 ps
   * - Power, TT workload
     - 15.387 mW
     - 15.327 mW
   * - Static IR drop
     - 1.36%
     - 1.25%

Sign-off ran ``--only slack,electrical,clocks,placement,routing,drc,lvs,power,ir``
on this layout, and every check passed, with setup and hold in both
modes at SS, TT and FF. The DRC markers that sign-off does not judge lay
in the same 11 rules as before (10,237 against 10,052). ``make
scan-shift-asap7``, ``make asap7-equiv`` and the floorplan check passed.
Not run: the rest of sign-off, the bench and gate-level simulations, the
views and the two-instance check. The layout tool's own figures moved by
more than the hold cells alone: the setup repair after stitching and the
clock tree came out differently (clock buffers 347 against 326), which a
tree built on the placement of run 022 with the new chains did not
repeat. Of the remaining scan-input hold cells, 278 sit on hops between
leaf buffers of the free tree, which the stitch cannot see before the
tree is built.
