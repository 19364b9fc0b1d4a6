Fifth pass: weak drivers, rebuffer chains and the Booth digits
==============================================================

The fourth pass (``runs/fourth_pass.rst``) left placement at WNS -0.61 ns
in the BIST mode with the wire models fitted to extraction, against the
placed bar of -0.36 ns (5% of the 7.142 ns period), and a clean clone's
fresh synthesis placed at -1.40 ns. This pass reads the worst placed paths
of both, finds that most of their delay comes from the repairs rather than
from the logic, changes the placement stage, takes one step of logic out of
the tracker's multiplier tree, and runs the flow again.

What the worst placed paths were made of
----------------------------------------

The paths were read in ``timing_place_mbist.rpt`` of ``place_fourth``
(this run's netlist) and of the clean clone (``place_clone``, the CI clone of
0e6ca4d).

- ``place_fourth``, -0.614 ns, ``u_tracker.multiplier_second[3]`` to
  ``product_carry[18]``, 46 stages: 14 ``rebuffer`` cells
  (``sg13g2_buf_1``), each driving only the next, in series between two
  gates of the tree, 1.5 ns in all. The third path,
  ``reduce_step[0]`` to ``operand_a_re[23]`` (-0.362 ns), carried 20 such
  cells (2.3 ns) and a ``sg13g2_nand2_1`` driving 0.155 pF (1.16 ns).
- ``place_clone``, -1.396 ns, ``u_tracker.addend_select[3]`` to
  ``addend_value[18]``, 16 stages: the addend's AND-OR chain through four
  ``sg13g2_a221oi_1`` cells that drive 49 to 100 fF of wire each at slews of
  1.0 to 2.0 ns, 0.8 to 1.4 ns a stage. Its resolver path (-0.682 ns) had a
  ``sg13g2_a221oi_1`` on 99 fF (1.58 ns).

``repair_timing`` strings the chains itself (they are named ``rebuffer``),
and it does not mend the weak gates: ``a221oi``, ``nand4``, ``nand3b``,
``xnor2`` and several other complex gates of the kit exist in one drive
strength only, so they can't be upsized, and the buffering move was not
applied to them.

Trials
------

Each trial started from a database of the fourth run or of the clone, on 4
threads.

====================== ====================================================================
Trial                  Result
====================== ====================================================================
``td``                 timing-driven global placement: stopped with ``[CRITICAL RSZ-2008]
                       buffering pin u_resolver.cell_2200/X: wire step options empty`` in its
                       second timing-driven iteration (the clone's netlist at
                       ``u_resolver.cell_2197/Y``); rejected
``td2``                the same with ``-keep_resize_below_overflow 0``: the same stop
``td3``                the same with the delay cells and ``sg13g2_buf_1`` not used: the
                       same stop at the same pin
``nobuf``              setup repair without the buffering move, from the legalized
                       placement before repair: WNS -0.63 ns, TNS -30.99 ns, against
                       -0.614 and -8.47 with it; rejected
``slew``               a 0.75 ns transition limit on the design for ``repair_design``: no
                       progress after 20 minutes at the first iteration; stopped
``rmbuf``              the 18,021 synthesis buffers removed before global placement: the
                       scan stitching stopped, since ``scan_out[0]`` lost its buffer; not
                       pursued
``weak_booth``         on the placed database of the Booth netlist (below, -1.26 ns): a
                       ``sg13g2_buf_4`` at each single-size gate whose net spans 150 um
                       or more (864 nets): -0.54 ns, TNS -1.50 ns before any repair; then
                       88 chained rebuffer cells removed: -0.08 ns; then setup repair
                       without buffering: 0.00 ns, TNS 0.00 (with buffering and the
                       chains removed again: -0.03 ns)
``weak_old``           the same on ``place_fourth``: 911 buffers, -0.65 ns; 92 chained
                       cells removed, -0.02 ns; repair, 0.00 ns
``weak_clone``         the same on the clone's placement: 845 buffers, -1.40 to -0.18 ns;
                       56 chained cells removed, -0.05 ns; repair, 0.00 ns
====================== ====================================================================

The placement stage (``flow/place.tcl``, acb0668) now buffers the long nets
of single-size gates before the setup repair (``buffer_weak_drivers`` in
``flow/common.tcl``, 150 um of half-perimeter, ``sg13g2_buf_4``), takes out
every rebuffer cell whose one load is another rebuffer cell after it
(``remove_rebuffer_chains``), and repairs setup once more without the
buffering move. The setup repairs of the tree, global-route and ECO stages
take out their chains too.

The Booth digits
----------------

The multiplier path of ``place_fourth`` spent 1.9 ns from the multiplier
register to the first partial-product select: the radix-4 Booth encoding
and its fanout to the 34-bit rows. The tracker now encodes the digits as the
multipliers load and keeps them in registers (``booth_first``,
``booth_second``, 54 flops; 1475554). The encoding moves to the operand load
path, whose logic had 4.6 ns once its chain of 20 rebuffer cells is
discounted. The bench passes (15 of 15 items); ``signoff run --only
lock,design,bench,coverage,mutants`` on 1475554 passes, with the same three
survivors as before (30, 102 and 111 of this draw, ``runs/mutants.rst``).

Synthesis of 1475554 (``booth``): 73,699 cells, 11,429 flops,
1.1296 mm2, of which the tracker 33,438 cells and 0.4407 mm2 (the clone's
synthesis of 0e6ca4d: 75,074, 11,381 and 1.1443 mm2, tracker 34,214 and
0.4501 mm2). With the old placement stage the Booth netlist placed at
-1.261 ns (TNS -11.67 ns), on the addend path again (``place_booth``).

The fifth run
-------------

The flow ran from the synthesized netlist of ``booth`` (its inputs
unchanged), at 1475554, into ``build/flow``.

::

   place_fifth (make place, mbist and func)
   Weak drivers of long nets buffered: 905
   first setup pass                              WNS -0.448 ns
   second pass, every endpoint                   WNS -0.092 ns
   Chained rebuffer cells removed: 69
   pass without buffering                        WNS -0.092 ns
   place  func   wns   -0.088 ns  tns     -0.408 ns
   place  mbist  wns   -0.088 ns  tns     -0.408 ns
   unit             failing     worst stages  worst path
   u_tracker              8    -0.088     22  u_tracker.published_select_reg/Q -> u_tracker.u_basis0.write_data_launch[3]_reg/D

   core_um       2733.60 x 1954.26
   cells         99115
   cell_mm2      1.5061
   macro_mm2     0.9577
   utilization   46.1%

The worst placed path is now the fanout of ``published_select``: a chain of
eleven synthesis buffers, 3 ns, into the basis memory's write data. The
picture is ``runs/placement_fifth.png`` (cells by unit: tracker green,
resolver vermilion, covariance sky blue, ingress orange, egress pink,
configuration yellow).

Synthesis that repeats
----------------------

Three syntheses of 1475554 (``synth_rep1`` to ``synth_rep3``, the last with
``read_slang --threads 1``) each gave 73,699 cells, 11,429 flops and
1.1296 mm2, and three different ``synth.v`` files (36,118 lines of
difference between two of them, all in names and order). Two runs that
wrote the design after each step (``synth_rep5``, ``synth_rep6``) were the
same up to the clock gates, and first differed after ``splitnets``,
``rename`` and ``dfflibmap``: the module's wires were in another order, and
ABC's result followed it. ``splitnets`` keeps its work in a map keyed by the
wires' addresses in memory. With ``sort`` after each ``splitnets``
(``flow/synth.tcl``), two runs (``synth_rep7``, ``synth_rep8``) wrote the
same netlist byte for byte: 73,985 cells, 11,428 flops, 1.1420 mm2. That
netlist differs from the one that the fifth run placed, which came from a
synthesis before the change.

Placement of the repeatable netlist, and of a clean clone
---------------------------------------------------------

``place_sorted``: ``make place`` with the sorted synthesis (73,985 cells),
into a folder of its own: 877 weak drivers buffered, 90 chained rebuffer
cells removed, WNS 0.000 ns and TNS 0.000 ns in ``func`` and ``mbist``;
core 2,740.80 x 1,958.04 um, 99,352 cells, 1.5173 mm2, 46.1%.

``place_ci8``: ``.ci/run`` with an empty HOME in a clean clone of 1475554,
whose own synthesis (before the sort) differs from the fifth run's: the
checks passed (rc 0; bench 15 of 15, mutants 2 of 2, early sign-off
``exceptions``, ``constrained`` and ``sdc`` pass, placement check passes
and fails on its flipped macro as it must), and placement read WNS
+0.001 ns, TNS 0.000 ns.

``place_ci9``: ``.ci/run`` with an empty HOME in a clean clone of ce8364c
passed (rc 0). Its synthesis wrote the same ``synth.v`` as ``place_sorted``
(MD5 8cdd45d6e141d7330fd680c08a072237 in both), and its placement read WNS
0.000 ns, TNS 0.000 ns in ``func`` and ``mbist``, as ``place_sorted`` did.

Routed, and sign-off
--------------------

The run went on from ``place_fifth`` (``make final``, 1475554 with the
flow of acb0668; the GDS streamed by ``flow/stream_gds.py`` from its DEF):

::

   cts_fifth      WNS -0.35 ns, TNS -12.33 ns, hold +0.05 ns (cts 61 s, repair 236 s, shift 55 s)
   grt_fifth      0 overflow after 17 extra iterations; after setup and hold repair
                  WNS -0.74 ns, TNS -21.30 ns, hold +0.03 ns (503 s, shift 142 s)
   route_fifth    detailed route 3,283 s on 12 threads, 0 violations, 5 antenna nets left
   eco_fifth      extracted before the repair: WNS -0.56 ns, TNS -17.43 ns, hold -0.03 ns;
                  after it (own view) -0.25 ns, TNS -11.27 ns; 3 chained rebuffer cells
                  taken out; routed again from the guides in 3,255 s: 0 violations,
                  0 antenna violations

``signoff run signoff/modbury_sst.toml -j 12 --record`` on the final
database (``eco_fifth``):

::

   SIGNOFF FAIL modbury_sst (not signed off): 23 passed; failed: ir, parasitics;
   open: rtl, slack, clocks, electrical

- slack: setup -0.311 ns at the slow corner, 58 of 25,310 endpoints, 5.19 ns
  in all (eco_fourth: -0.582 ns, 108, 15.07 ns); the worst path runs from
  ``u_tracker.published_select`` through its chain of synthesis buffers into
  ``u_basis0.write_data_launch[63]``. Hold -0.015 ns at the fast corner on
  2 endpoints (steering-memory data inputs).
- electrical: 5 macro pins over their slew limit (worst
  ``g_steer[2]`` ``A_BIST_ADDR[4]``, 0.805 ns against 0.595 ns) and one
  register output at 348.5 fF against 300 fF.
- clocks: clock-pin slew at typical 459.0 ps on 70 of 11,429 pins.
- parasitics: ``net16588`` (8 loads of ``fanout16589``, about 10 um across)
  has capacitance but no resistance in the extraction at every corner. LVS
  passes, so the net is connected. The project's power-ratio check stops on
  the same net (``no parasitics at fanout16589/X``), as it must.
- ir: the configuration's tap points are those of the outline of a clean
  make; this run's outline, sized from its own synthesis, is 7.2 um
  narrower, and the east sources lay on no strap ("power.sources:
  ['TopMetal1', 2466.36, 986.58] lies on no wire of VDD"). With this run's
  tap points (``signoff/fifth_taps.toml``, --only power,ir) both pass:
  117.1 mW, static drop within the limit.
- DRC (4,006 s, density not checked), LVS, routing, antenna, grid, macros,
  equiv, gatesim, crossings, corners, bench, coverage and mutants pass.

Own checks on ``eco_fifth``: utilization 51.9% (passes, 1.8161 mm2 of cells
and 0.9577 mm2 of macros, 111,920 cells); clock gating 97.0%; clock
insertion 2.561 ns (register) and 2.019 ns (macro), within 3.0 ns; port skew
fails its own 300 ps bar (clk spread 0.533 ns, 66 egress registers); scan,
reset and BIST on the final netlist pass. The power ratios and current
density were not measured on this run. The picture is
``runs/routed_fifth.png``.
