Power and area recovery
=======================

Release 1.0's sign-off power report (run 022, ``power/instances.tsv``)
showed most registers clocked on every cycle, although many of them
change only at a block end or on a write of the clip level. Release 1.1
must cut workload power by 20% on both kits, at the same clocks, pins,
function and outlines, with routed utilization at most 58.0%. The changes
were taken one at a time, each through the whole flow at seven layout
threads, and judged on the routed layout with sign-off's power check on
the workload (``signoff run ... --only power``, or with ``slack``,
``clocks`` and ``electrical`` for the last step).

The RTL change (commit 45cd72d) put a clock gate on each register group
that holds between its loads. Power fell by a third on ASAP7 and by 41%
on IHP, but the cell area rose on both kits. The tree builder gave each of
the 118 new gated nets its own buffer, raised every ASAP7 clock gate to a
double-height cell of 0.70 um2, and the repair after the tree added more
hold buffers::

  clock gates     160 -> 278 (ASAP7 ICGx8DC and ICGx6p67DC after the tree)
  clock buffers   326 -> 441 (ASAP7), 1,469 -> 1,674 (IHP)
  hold cells    1,984 -> 2,548 (ASAP7)

Commit 62b1123 gave each gate back its synthesized ICGx2 after the tree.
Commit 8a7d94e took the scan chain order and the delay cells of run 024.
Commit a49a977 served IHP's unused reset pins from 994 tie cells beside
them in place of a buffer tree of about 1,400 buffers. Commit 38444b1
named the clock tree's leaf and gate root buffers, which the builder had
taken from the strongest cells of each library (sg13g2_buf_16 at 1,467
places on IHP), and kept the builder from raising the gates again.

The tree's causes were found on release 1.0's layouts, one setting at a
time from the clock trunk step. The builder is given no leaf cell, so it
takes the fastest buffers. It places the tap's root buffer (sg13g2_buf_16,
BUFx16f) at the root of every gated net. Its second call, for the tree
above the gates, resized the buffers of the first call's branches (on IHP
all 1,143 buffers behind the gates to sg13g2_buf_16, on ASAP7 to
BUFx12f, which is not in the list). Its slew aim comes from the libraries
(84 ps on IHP, 37.5 ps on ASAP7), which half-fills the clusters of small
leaves. An IHP buffer's internal energy grows with its drive (0.0095 pJ a
transition for sg13g2_buf_2, 0.074 pJ for sg13g2_buf_16, typical). The
order of the buffer list and the clock wire's estimated layer left the
tree unchanged. On release 1.0's RTL these tree changes alone took the
clock tree's power from 17.44 to 12.09 mW on IHP and from 3.71 to 3.02 mW
on ASAP7, with insertion at the slow corner from 1.90 to 2.05 ns and from
278 to 283 ps.

.. list-table:: Routed cell area, utilization and workload power (TT)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - ASAP7 um2
     - ASAP7 mW
     - IHP um2
     - IHP mW
   * - Release 1.0 (run 022)
     - 5,836 (58.07%)
     - 15.39
     - 894,343 (57.97%)
     - 67.10
   * - Clock gates in the RTL
     - 5,928 (59.0%)
     - 10.17
     - 906,710 (58.8%)
     - 39.65
   * - Gates kept at their own size
     - 5,787 (57.6%)
     - 9.31
     - 906,710
     - 
   * - Scan chains by clock branch, delay cells
     - 5,662 (56.3%)
     - 
     - 906,710
     - 
   * - IHP tie cells
     - 5,662
     - 
     - 904,377 (58.6%)
     - 
   * - Clock tree leaves and gate roots
     - 5,658 (56.3%)
     - 8.72
     - 858,015 (55.6%)
     - 35.09

Areas are the flow's final cell areas. Utilization is that area over the
row area that sign-off takes (10,051 um2 on ASAP7, 1,542,770 um2 on IHP).
Blank power cells were not measured. On the last step, sign-off's slack,
clocks, electrical and power checks passed on both kits: ASAP7 setup
+27.2 ps and hold +1.1 ps, IHP +0.367 ns and +0.029 ns. The worst ASAP7
hold path runs from the ``scan_en`` port to an SE pin of ``u_regs`` in
the shift mode at the fast corner, on the port net ahead of its tree.

Each new gate's enable, held at 0, fails the testbench (``make
enable-faults``, 17 of 17 gates caught on both kits), and the check failed
as it must when restricted to the ``core_reset`` run, which misses the
clip level gate and the readback copy gate. Sign-off's coverage and
mutant checks on the new RTL gave 99.8% of lines, 98.9% of branches and
30 of 30 and 20 of 20 mutants caught. One mutant, a compressor gate's
enable held at 1, was set aside by sign-off's rule, and one, ``row_moved``
held at 1, was proved equivalent.

Not measured here: the power of the intermediate steps left blank above,
and the handset's rate, which the release run gives.
