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
