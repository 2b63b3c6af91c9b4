Flat pair timing in OpenSTA
===========================

``make pair`` times two abutted instances flat in the layout tool's timer,
which read setup inside the ASAP7 block 17.9 ps below sign-off (run 019).
To see whether the pair or the timer costs those picoseconds, the same
script, ``scripts/pair_compare.tcl`` in its flat mode, ran unchanged in
OpenSTA (``sta``, version 3.1.0) on the layouts of release 1.0 (commit
bc9d324, whose routed DEF, netlist and SPEF equal those of the release run
022), one session a corner, both instances read with ``read_spef -path``
from the flow's SPEF. Worst slack between registers of the pair, setup and
hold:

.. list-table::
   :header-rows: 1

   * - Corner
     - Layout tool's timer (run 022)
     - OpenSTA
   * - ASAP7 SS
     - +9.3 ps, +24.2 ps
     - +23.7 ps, +24.2 ps
   * - ASAP7 TT
     - +239.0 ps, +12.2 ps
     - +250.5 ps, +12.2 ps
   * - ASAP7 FF
     - +359.8 ps, +4.9 ps
     - +369.9 ps, +5.0 ps
   * - IHP slow
     - +0.494 ns, +0.226 ns
     - +0.495 ns, +0.226 ns
   * - IHP typical
     - +2.234 ns, +0.125 ns
     - +2.234 ns, +0.125 ns
   * - IHP fast
     - +3.245 ns, +0.067 ns
     - +3.245 ns, +0.067 ns

In OpenSTA the pair's worst setup at SS (+23.7 ps, from
``g_lane[2].u_compress.abs_q[0]`` to ``g_lane[2].u_compress.magnitude[14]``
in either instance) equals the single block's, timed from the hand-off
folder with the same SPEF in run 022 (+23.7 ps). Hold agrees with the
layout tool within 0.1 ps everywhere, and IHP agrees in full. So the
pair adds no setup loss of its own: the 14.4 ps at SS, and 10 to 11.5 ps
at TT and FF, are the layout tool's, in the delay calculation term for
gate inputs that switch together that run 019 found. The rest of the gap
to sign-off's +27.1 ps (3.4 ps) is the flow's SPEF against sign-off's own
extraction, as in the hand-off read.

Nothing was changed: ``make pair`` still times the pair in the layout
tool's timer and judges its slack, which stays the pessimistic of the two.
