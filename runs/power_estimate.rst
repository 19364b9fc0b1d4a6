Standard-cell power estimate of the three workloads
===================================================

``scripts/power_estimate.sh`` simulates the synthesized netlist (cells modelled
from their typical Liberty, memories from the kit's models) under the
testbench's acquisition, tracking and idle runs, takes the activity of a
steady window of each as SAIF, and sums OpenSTA's power of every standard
cell by unit at the typical corner. The simulator's SAIF always counts from
time zero, so each window is the difference of two runs stopped at its two
ends (``scripts/power/saif_window.py``, which refuses a pair whose end is not
later than its start). The bus wires are modelled as 0.1 pF on each of the
three segments of every bus bit. There is no clock tree and no extracted
wiring yet, so these figures are estimates.

Windows: acquisition from report 1 to report 4 (three blocks), tracking from
report 2 to report 5 (three locked blocks), idle from 30 to 75 us.

Netlist of commit 18a5d5a (``build/flow/synth.v``), power in mW:

=============== =========== ========== ======
Unit            Acquisition Tracking   Idle
=============== =========== ========== ======
u_covariance    14.82       14.84      0.23
u_tracker       7.16        6.91       0.08
u_resolver      7.02        2.76       0.06
u_bus           4.69        4.69       1.94
other           2.42        2.37       0.29
Standard cells  36.12       31.57      2.59
Ratio           100%        87.4%      7.2%
=============== =========== ========== ======

Idle meets its 15% target. Tracking is at 87.4% against the 80% target, as
the plan's review foresaw (R8): the resolver carries 19% of the acquisition
power, not the 27% that 80% would need, and tracking saves 61% of it. To
reach 80% the power that does not change with the mode would have to fall by
about 11.6 mW, a third of the rest of the block. The largest part is the two
lanes (14.8 mW), whose multipliers, adders and pipeline registers switch on
every cycle of a slot, then the tracker (7 mW, 3.5 of it in flip-flops that
its root gate keeps clocked through the whole gather) and the bus (4.7 mW).

The measures that remain to be tried, in order of expected gain:

* gate the tracker's flip-flops per cycle during the gather, where it works
  on about 8 of every 72 cycles;
* hold the lane multiplier inputs and the write-data launch registers when
  the entry is not being accumulated, and gate the product pipeline by its
  valid bit;
* space the bus wires to cut their capacitance.

The tracking target stays open in ``signoff/pending`` until a routed run
with extracted parasitics measures it.
