First full synthesis and the lane count
=======================================

The whole design was synthesized with ``make synth`` at both lane counts, on
the RTL of commit 5001f5a (tracker with its two-pass complex products),
before scan insertion. The flow's ABC script maps for delay and leaves its
buffers in the netlist, so the counts include about 15,000 buffers that
placement re-sizes or removes.

======================== ========== ========== ==========
Figure                   LANES = 2  LANES = 3  Plan
======================== ========== ========== ==========
Cells after synthesis    76,074     88,912     about 32,000 placed
Flip-flops               11,237     12,476     about 6,000
Cell area (mm2)          1.152      1.316      0.65 after scan
Tracker cells            35,795     36,757
Resolver cells           17,261     21,985
Covariance cells         15,354     22,544
======================== ========== ========== ==========

LANES = 2 is kept, since it is the nearer of the two to the planned 32,000
placed instances. Both are far off the plan. The tracker alone is larger than
the plan's whole logic estimate: its exact 52-bit accumulators, the shared
barrel shifter for Tn and the basis scaling, the reciprocal (about 2,300
cells) and the 32 x 17 complex multiplier tree (about 5,100 cells) were not in
the estimate, and the tracker and resolver use hand-built prefix adders kept
from ABC so that they meet 7.142 ns. The flip-flop count is about twice the
plan's, mostly from the tracker (3,486), the resolver (2,924) and the
ingress, whose FIFO, assembly and hold buffer hold 1,603.

What follows: the core grows to hold 52% utilization of the real cell area
(run ``placement_trial``), and the size stays listed as open. The counts at
each lane count are in ``build/flow/synth_units.rpt`` of each run; the
excerpt above was copied from them.
