Second pass: a routable floorplan, the clock tree, routing and sign-off
========================================================================

The first pass (``runs/first_pass.rst``) stopped at global routing: 11,396
edges overflowed, 94% of them upright, along the macro rows. This pass
reworks the macro arrangement, repairs a fault in the clock-tree stage, and
takes the design through routing to GDS and the whole sign-off run.

Runs
----

=================== ========= ================================================================
Run                 Commit    Result
=================== ========= ================================================================
``place_edge``      c0e663b   columns on the core edges, equal gaps: WNS -0.170 ns
``grt_trial_edge``  c0e663b   global route of the placed design: 5,499 overflowing edges
``cts_edge``        c0e663b   WNS -2.018 ns, hold -0.358 ns after the tree (stopped)
``place_backs``     b99f55e   pairs back to back: WNS -0.065 ns, 45.7% utilization
``grt_trial_backs`` b99f55e   global route of the placed design: no overflow, 7.79 m of wire
``cts_backs``       b99f55e   WNS -1.021 ns, hold +0.050 ns in every mode
``grt_backs``       b99f55e   not converged after 100 extra iterations, stopped
``place_spread``    3eb8af4   density 0.60 and one site of padding: WNS -0.173 ns
``cts_spread``      3eb8af4   WNS -0.463 ns, TNS -9.1 ns, hold +0.050 ns in every mode
``grt_spread``      3eb8af4   no overflow after 24 extra iterations; hold repair after it
                              stopped with GRT-0232
=================== ========= ================================================================

Floorplan
---------

The first pass had each macro column flush with the 120 um bus channel and
standard-cell strips about 490 um wide outside them, so every north-south
wire between the parts of a unit that the 700 to 785 um wide macros
separated passed through the bus channel or the strips. Two changes follow,
each judged by a global route of the placed design (``make grt-trial``,
20 extra iterations, before the tree, so the clock nets route as plain
nets).

1. ``place_edge``: each column flush with its own core edge (west and east),
   so the logic between them is one open field, with the five gaps of each
   column equal as before. The core was resized for the 25% growth measured
   from synthesis and scan to the tree (``growth_after_placement`` 1.26, was
   1.175): 2,740.80 x 1,958.04 um, die 2,750.40 x 1,973.16 um. The overflow
   halved but stayed, all of it in the west column:

   ::

      Metal4          866813        261500           30.17%             2 /  9 / 3579
      Metal5         1248193        335854           26.91%             9 /  1 / 1116
      Total          3263623       1063223           32.58%            22 / 16 / 5499
      [INFO GRT-0018] Total wirelength: 9714189 um

   The map (``scripts/congestion_map.py``) put it on the rows over the
   lane 1 and basis macros, where the router sent wires over macros whose
   only upright layer is TopMetal1. The placement picture showed why: the
   two gaps between macro backs held ingress, covariance and tracker logic
   whose wires reached both neighbouring channels, and so crossed a macro
   either way.

2. ``place_backs``: neighbouring pairs stand back to back, 21 um apart (two
   keep-outs), and the spare height goes to the three channels that the
   pairs face across: 413 um in the west, 401 um in the east. Each lane now
   sits in its own channel, the ingress with the basis wrappers in the
   middle one, the tracker in the field and the resolver east of it
   (``runs/placement_backs.png``). The trial route converged after 12 extra
   iterations with no overflow and 20% less wire:

   ::

      Metal2          354035        140072           39.56%             0 /  0 /  0
      Metal4          865613        215256           24.87%             0 /  0 /  0
      Total          3262207        837936           25.69%             0 /  0 /  0
      [INFO GRT-0018] Total wirelength: 7786209 um

   Placed slow-corner setup improved from -0.170 to -0.065 ns.

Clock tree
----------

``cts_edge`` ended at -2.018 ns of setup and -0.358 ns of hold. Its
clock-expanded paths showed the cause: the repair that buffers the test and
reset nets runs before any constraints are read, and with no clock defined
it took the built tree for plain nets and strung its smallest buffer into a
cloned ingress gate's branch:

::

     8    0.18    1.11    0.89    3.88 ^ fanout16850/X (sg13g2_buf_1)
     8    0.18    1.12    1.12    5.01 ^ fanout16849/X (sg13g2_buf_1)
                  0.08    0.00    5.44 ^ u_ingress.snapshot_data[194]_reg/CLK (sg13g2_sdfrbpq_1)

The ingress registers then sat 2 ns late, hold misses reached -1.96 ns
before repair, and the hold buffers' legalization moved cells up to 172 um.
The first pass had the same fault (4.18 ns insertion at the ingress). The
stage now holds the 4,884 nets of the clock network untouched (``dbNet``
do-not-touch, traced from the clock ports through buffers, gates and the
clock multiplexer) during that repair. ``cts_backs``, with the fix:

::

   cts    func   wns   -1.021 ns  tns    -32.863 ns  hold    0.050 ns
   cts    mbist  wns   -1.021 ns  tns    -32.863 ns  hold    0.050 ns
   cts    shift  wns   24.972 ns  tns      0.000 ns  hold    0.050 ns

Setup repair reached -0.376 ns; the 4,694 hold buffers that followed and
their legalization took it to -1.021 ns, worst in the egress, where small
gates drive long wires with slews over 1 ns:

::

     1    0.08    1.28    1.22    6.57 ^ u_egress.cell_1559/Y (sg13g2_o21ai_1)
     1    0.05    1.08    1.11    8.62 ^ u_egress.cell_1561/Y (sg13g2_nor3_1)
                                 10.34   data arrival time

Placement density
-----------------

Global routing of ``cts_backs`` was still removing overflow after 100 extra
iterations (``grt_backs``, stopped), although the placed design of the same
floorplan had routed. Cell area per 100 um bin after the tree explained it:
the band along the east-west centreline, where the placer at a target of 0.70
had packed the ingress, the tracker and the resolver, stood at 85 to 100%
once the tree, the repair buffers and the hold buffers were in, while the
field's north and south parts were nearly empty. The router was also
spending double spacing on 1,776 clock nets that the tree builder had given a
non-default rule, and began dropping those rules net by net by itself.

``place_spread`` places at a target of 0.60 with one site of padding for the
global placer (the detailed placer crashed with signal 11 while the padding
was set, so it is cleared before legalization), and the routing stage takes
the non-default rules off the clock nets. After the tree only six bins stood
above 85%, and setup came out better, not worse:

=================================== ============ ============
Figure                              cts_backs    cts_spread
=================================== ============ ============
WNS, slow corner, func and mbist    -1.021 ns    -0.463 ns
TNS                                 -32.9 ns     -9.1 ns
Hold, both corners, every mode      +0.050 ns    +0.050 ns
Hold buffers (mbist, shift)         4,694, 222   3,679, n/a
=================================== ============ ============

The figures of ``cts_spread`` from the project's own checks, on its
clock-tree database with placement parasitics (estimates):

::

   clk       flop   PASS max  2.742 ns at u_ingress.assembly[246]_reg/CLK (limit 3.0 ns)
   clk       macro  PASS max  2.593 ns at u_covariance.u_lane0.u_ram_im.u_macro/A_CLK (limit 3.0 ns)
   desp_clk  flop   PASS max  1.339 ns at u_ingress.link_open_reg/CLK (limit 3.0 ns)
   clk       ports  PASS 326 registers, mean 1.882 ns, spread 0.196 ns, 0 beyond 300 ps of the mean (sign-off bar 500 ps)
   desp_clk  ports  PASS 792 registers, mean 1.146 ns, spread 0.193 ns, 0 beyond 300 ps of the mean (sign-off bar 500 ps)
   UTILIZATION CHECK PASS: 51.2% of the core
   CLOCK GATE CHECK PASS: 97.0% of the flip-flops are gated
   11381 scan flops, 11381 on chains, lengths 1423 1423 1423 1423 1423 1422 1422 1422
   PASS: scan check, 200 s

With the clock network left alone by the constraint-free repair, the
insertion delay falls from 4.18 ns (first pass) to 2.74 ns and the port
registers' spread from 0.85 ns to 0.20 ns, so both targets are met before
routing. The tree has 110,690 instances. The placement is ``runs/placement_second.png``
and the clock-tree database ``runs/clock_tree_second.png``, cells coloured by
unit.

Global routing
--------------

``grt_spread`` converged with no overflow after 24 extra iterations:

::

   Metal2          354035        161065           45.49%             0 /  0 /  0
   Metal3          695140        304949           43.87%             0 /  0 /  0
   Metal4          865613        257123           29.70%             0 /  0 /  0
   Total          3262207       1011704           31.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9365990 um

With global-route parasitics the slack read much worse than after the tree,
and repair recovered most of the setup loss:

::

   worst slack max -3.92
   worst slack min -0.90
   [INFO RSZ-0038] Inserted 252 buffers in 219 nets.
       final |       3 |     511 |       25 |      0 |    74 |    +0.1% |   -0.779 |      -79.7 |      -59.4 |    375 | u_covariance.u_lane1.product_rr\[21\]_reg/D
   [INFO RSZ-0046] Found 930 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage then stopped with GRT-0232 inside the hold repair
(``flow/grt.tcl`` line 53, ``repair_timing -hold``), which reroutes
incrementally as it inserts buffers, so there is no routed database yet. A
rerun with ``-allow_congestion`` on the closing incremental route stopped at
the same command with the same error, so the next pass must repair hold
outside the incremental session, or with fewer buffers. The 0.9 ns hold misses with
global-route parasitics, against +0.05 ns after the tree, are not explained
yet; the clock nets' estimated wiring is the first suspect.

Sign-off checks before routing
------------------------------

On the clock-tree database of ``cts_backs`` (a copy of the configuration
pointing at it), ``signoff run --only`` passed ``size`` (82,261 cells in the
synthesized netlist), ``structure``, ``crossings`` (after the crossing list
named the link-reset request by pattern), ``equiv`` (46 s, compared with
``scan_en`` = 0) and ``gatesim`` (22 items, 319 s). ``rtl`` failed after
889 s:

::

   fail registers: 1231 of 11397 registers' next states differ from the RTL
   fail macros: 628 of 3224 macro inputs differ from the RTL
   note: 215 registers of the RTL have no partner

Equivalence with the synthesized netlist holds, so the difference lies in
synthesis. Its log shows register names that no longer match the RTL's bits:
memory passes drop always-zero bit lanes of register arrays and renumber the
rest (bits 0 and 1 of the resolver's carry-save ``carry_re`` and ``carry_im``,
so ``carry_re[0][1]_reg`` holds RTL bit 2), widen arrays
(``weight_re``, ``weight_im`` by 8), recode state machines to one-hot and
absorb table registers into read ports. Constant unreset registers that
always load 1 are tied to 1 as well. On the synthesized netlist alone, the
check passed in 878 s when ``flow/synth.tcl`` maps register arrays to flops
right after ``proc`` (``memory_collect``, ``memory_map``), runs ``synth`` with
``-nofsm -nordff``, and sets unreset flops to start at 0 for the optimizer
(``setundef -zero -init``, removed again before ``dfflibmap``). That costs
0.9% of cells and 0.4% of area. It is not in the flow yet, because the layout,
timing, ``equiv`` and ``gatesim`` have not been rerun with it.

Gate-level checks
-----------------

On the placed netlist of ``place_backs``, the reset check passed (no control
output, clock-gate or memory enable unknown after reset, so the egress
``tlast`` and ``tuser`` resets of cd3a402 hold) and the BIST check passed:
every macro passes, a stuck bit in ``u_tracker/u_basis1`` sets fail bit 5
alone, and the idle run saw 12 memories with 0 active pin-cycles, so the
tracker gate fix of 52b756a holds.

The three checks passed again on the clock-tree netlist of ``cts_spread``
(``make gates-netlist GATES_STAGE=cts``): every chain shifts (200 s), reset
leaves nothing unknown (25 s), and BIST passes with the stuck bit setting
bit 5 alone and no memory active in idle (102 s).

Unchecked
---------

No routed database exists. Detailed routing, antennas, the grid under load,
IR drop, current density, DRC, LVS, extraction, sign-off timing with
extracted parasitics, power with extracted parasitics and the final-netlist
simulations were not run in this pass.
