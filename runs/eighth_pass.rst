Eighth pass: a clock tree without the builder's delay buffers
=============================================================

The seventh pass (``runs/seventh_pass.rst``) ended at clean_seventh with
setup missing by 0.473 ns on 81 endpoints, clock insertion at 4.770 ns
against the specification's 3.0 ns, and tracking power at 80.1% of
acquisition. This pass changes the clock tree, the setup repair after the
tree and in the ECO, and three ECO details, and runs the whole flow once
from a clean clone with an empty build folder (``make signoff
SIGNOFF_FLAGS=--record``, run ``clean_eighth``).

Changes
-------

========================== ====================================================================
Change                     Cause and effect
========================== ====================================================================
No builder delay buffers   The tree builder pads early branches with chains of
                           ``sg13g2_buf_16`` delay buffers to match its latest branch on its
                           own wire model. On the finished tree they set most registers'
                           arrivals by the latest branch. All 292 are now taken out after the
                           builder (14 that drive a memory's clock pin stay as its driver),
                           and the branches are balanced towards the median with
                           ``sg13g2_buf_4`` chains (``flow/clock_gates.tcl``,
                           ``remove_clock_delay_buffers``). Arrivals after the balance run
                           from 1.86 to 3.81 ns with a median of 3.04 ns (placement
                           estimate), where clean_seventh's tree had a median of 3.52 ns and
                           a latest arrival of 4.23 ns.
Setup repair, every        After the tree and in the ECO the setup repair now works on every
failing endpoint           failing endpoint (``setup_repair_tns`` 100). With the worst path
                           of each group alone in view it had left 66 endpoints failing by up
                           to 0.484 ns after the tree, and 75 by up to 0.392 ns in
                           clean_seventh's ECO, where the worst path kept four unsized
                           ``sg13g2_buf_1`` fanout buffers.
ECO setup moves            The ECO's repair takes no buffer out: with the incremental global
                           router running, a removal stopped a trial on clean_seventh's
                           detailed route with GRT-0703 (a pin with no route segment).
ECO clock-slew bar         The bar for splitting clock nets in the ECO is 0.17 ns at the slow
                           corner, where it was 0.20 ns. The old bar took the cells' 1.5 times
                           from typical to slow; on routed clock nets slews scale 1.27 times
                           (clean_seventh's ``steering_data_hold[53]_reg/CLK``: 0.194 ns slow,
                           0.153 ns typical, which failed sign-off's 150 ps).
ECO heavy outputs          An output that the extraction puts over its capacitance limit is
                           driven through an ``sg13g2_buf_8`` beside it. clean_seventh's one
                           capacitance miss was an ``sg13g2_nor2_2`` driving a register
                           367 um away through a detoured route (0.371 pF extracted), which
                           the design repair, estimating a straight route and finding no
                           larger nor2, left alone.
ECO global routes          The routing stage routes the ECO database globally again when the
                           global router cannot read its routes back. In this run
                           ``eco_shift.odb`` held guides on every net with pins to join
                           (97,145 of 97,482), but ``grt::have_routes`` read 0 after the two
                           incremental sessions, and the stage stopped; the cause was not
                           found. Routed again with every wire off, 97,146 nets, no
                           overflow, 3 minutes.
ECO settings section       The ECO's settings have a section of their own in
                           ``flow/settings.tcl``, so that a change to them does not change the
                           records of the stages before the ECO.
========================== ====================================================================

The runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of bb96f09 with
an empty build folder. The clone was moved to d1bb146 before the routing
stage; that commit changes only the ECO's settings, which no earlier stage
reads (the stage records of every earlier stage stayed valid, as the later
runs of ``make`` in the same clone show). The ECO's routing stopped at its
first line, because the global router read no routes from
``eco_shift.odb``. With e6e98a1 and 2d77896 the routing stage routed every
net globally again once the wires were off, and the run went on to
sign-off: run ``clean_eighth`` (the flow of 2d77896).

Routing every net globally again moved the routes, and with them the
parasitics, under the ECO's repairs. The repair had taken setup from
-1.64 ns on the extracted detailed route to -0.19 ns, and hold to +0.08 ns
at both corners; sign-off read -1.626 ns of setup on 174 endpoints, hold
misses at every corner (-0.749 ns on ``s_axis_tdata[0]`` in shift at the
slow corner), 24 capacitance and 19 slew misses, and clock-pin slews up to
541 ps at typical where the new routes detoured the ingress clock nets.

The fix (742c05b) routes globally only the nets that the ECO left without
wires, while the routed wires are still on, so every other net keeps the
route that the ECO's extraction read; 2,261 nets are routed, and the stage
checks that every net with pins to join has guides before the wires come
off. On a copy of clean_eighth's ``eco_shift.odb`` with the guides taken
off one routed net (``_00000_``), the check stopped the stage: ``no global
route for 1 nets, first _00000_``. A second clone at 742c05b took ``clean_eighth``'s build folder up to
the detailed route (every stage record matched, so ``make`` ran the ECO
alone) and ran ``make final`` and then ``make signoff
SIGNOFF_FLAGS=--record``: run ``eco_eighth``. It is not a run from an empty
build folder: its stages up to the detailed route are ``clean_eighth``'s,
whose inputs the stage records show to be the same.

============================= ===================== ===================== =====================
Item                          clean_seventh         clean_eighth          eco_eighth
============================= ===================== ===================== =====================
Setup, slow corner            -0.473 ns, 81 ends    -1.626 ns, 174 ends   -0.291 ns, 24 ends
Setup TNS                     -8.57 ns              -50.23 ns             -1.94 ns
Hold, every mode and corner   met (+0.005 ns)       -0.749 ns (shift)     met
Capacitance misses            1 (348.3 fF)          24                    none
Slew misses                   none                  19                    none
Port registers, clk (slow)    0.559 ns, 2 over      1.111 ns, 7 over      1.019 ns, 7 over
Port registers, desp_clk      0.535 ns, 8 over      0.890 ns, 15 over     within 0.5 ns
Clock-pin slew at typical     152.56 ps, 1 pin      541 ps, 12 pins       166.51 ps, 1 pin
Clock insertion (own check)   4.770 ns              5.196 ns              4.539 ns
Memory clock insertion        3.939 ns              3.470 ns              3.382 ns
Port registers' mean arrival  3.304 ns              2.544 ns              2.522 ns
Tracking power                80.1%                 80.5%                 80.3%
Idle power                    10.9%                 9.7%                  9.7%
Utilization                   49.9%                 49.8%                 49.7%
============================= ===================== ===================== =====================

The figures are sign-off's at the slow corner where no corner is named, and
the project's own checks' (``make check-clock-tree``,
``make check-power-ratios``, ``make check-utilization``) on each run's final
database.

What the tree change did
------------------------

* The tree is shallower where it was padded: the memories are clocked
  0.56 ns earlier, the port registers' mean arrival fell by 0.78 ns, and
  acquisition power fell from 89.575 to 85.182 mW (clean_eighth; the clock
  network's share from 48.1% to 44.7%).
* The latest register did not come down. The lane-1 covariance branch
  behind ``u_covariance.u_lane1.u_cg`` runs through long-wire buffers whose
  nets carry 0.29 to 0.43 pF (``wire20229``, ``max_length20208``), then an
  inferred gate and two more levels, and reads 4.539 ns. The builder's delay
  buffers were not what made the latest branch late; its wire and its two
  gates are.
* The lane-1 BIST data registers that face the ports
  (``u_covariance.u_lane1.u_ram_im.bist_b_data[29]_reg``) sit on that branch,
  1.019 ns after the port registers' mean, where clean_seventh's padded tree
  held them within 0.56 ns. The median balance lifts early branches but has
  no means to pull a late one in.
* The tree stage placed 2,388 hold buffers, not the 970 of the trial: the
  trial took the delay buffers out of a tree that had been balanced once,
  the flow takes them out before the long-wire repair and the memory
  drivers, and the two trees differ.
* Tracking power rose from 80.1% to 80.5% (clean_eighth): the clock power
  that went was mostly in branches that run in acquisition alone (the
  resolver's), so acquisition fell by 4.4 mW and tracking by 3.2 mW.

What the setup repair did
-------------------------

With every failing endpoint in view, the ECO's setup repair took the
extracted detailed route of this tree from -1.64 ns (400 endpoints) to
-0.19 ns (5 endpoints) in 4 minutes, and sign-off read -0.291 ns on 24
endpoints of eco_eighth. The worst path left is a lane multiplier's
(``u_covariance.u_lane1.row_im[1]`` to ``product_ii[18]``, 35 cells) with a
0.61 ns hold delay cell at its launch.

Sign-off of eco_eighth
----------------------

``make signoff SIGNOFF_FLAGS=--record`` in the second clone ended::

   SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: rtl, electrical;
   open: slack, clocks

Electrical failed only on its pending row, which names clean_seventh's one
capacitance miss: eco_eighth has none. The pending rows stay as they are,
since they belong to the release's run (``clean_seventh``).

The rtl proof failed in this run, as in clean_eighth's and clean_seventh's
make runs, each time with 485 or 486 registers' next states (the lane
memories' ``bist_b_data`` registers) and 628 memory inputs (the BIST
address, data and enable pins) reported as different. On the same build
``signoff run --only rtl`` passed alone (1 of 1), and passed again with the
environment that ``make`` exports (``OMP_NUM_THREADS=4``, ``FLOW_DIR``,
``LANES``), so the exported variables are not the cause. clean_seventh's
release run, a whole sign-off run outside ``make``, passed it. The cause
was not found; no pending row is written for it, and the miss is listed
here.

The project's own checks on eco_eighth's final database: clock insertion
fails (4.539 ns at ``u_covariance.u_lane1.diagonal_value[8]_reg``, memories
3.382 ns, against 3.0 ns; ``desp_clk`` 2.773 ns passes), utilization 49.7%,
clock gating 97.0%, current density (worst at 75.7% of its limit), scan
(177 s) and reset (23 s) pass, and the power ratios give idle 9.7% and
tracking 80.3% of acquisition (84.123, 67.580 and 8.184 mW), which fails
the specification's 80%. The BIST check and the views were not run on
eco_eighth. ``make views`` did run in clean_eighth's clone from its final
database, without rebuilding any stage: the views' own sessions read
-1.845 ns setup (slow) and -0.312 ns hold (fast) on that database, and the
models order slow to fast (4.325, 2.692, 1.787 ns).

Next
----

* Keep the lane-1 covariance branch short: its gate output and first
  level carry 0.29 to 0.43 pF of wire through long-wire buffers, which sets
  the latest arrival (4.539 ns) and the port-register spread (1.019 ns).
  Placing the unit gate and the first tree level at the centre of its
  registers, instead of beside the root, is the change to try at the tree
  stage.
* Find why the global routes of the ECO database cannot be read back, or
  keep the fallback of 742c05b, which held the routes in eco_eighth.
* The clock pin ``u_resolver.steering_data_hold[53]_reg/CLK`` read
  166.51 ps at typical in eco_eighth, against 152.56 ps in clean_seventh,
  although the ECO's split bar was lowered to 0.17 ns: read its slow-corner
  slew in the ECO and the net's route.
* Run the whole flow once more from an empty build folder at 742c05b or
  later, so that one clean run carries the ECO's gains.
