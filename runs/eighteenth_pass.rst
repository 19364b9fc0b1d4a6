Eighteenth pass: antenna nets routed again above Metal2, memory inputs read again
=================================================================================

Two causes behind the sign-off misses of ``clean18`` (``runs/sixteenth_pass.rst``)
are mended in the flow, each wherever it occurs. The trials below ran on
the databases of run ``clean19`` (8d47fc8 brought to 4094095 before its
ECO, ``runs/seventeenth_pass.rst``), whose detailed route repeats
``clean18``'s to the via. No whole run of this commit has ended yet.

Nets over the antenna limit after the diode rounds
--------------------------------------------------

``clean19``'s ``drt.odb`` leaves one net over the limit after its five
rounds, ``u_resolver.g_steer[0].u_steer.write_data[2]``: ratio 323.6 on
Metal2 at ``u_resolver.g_steer[0].u_steer.write_data_launch[2]_reg/D``
against 200 (``clean18``'s ECO routing left the same pin at 318.31, on the
net that the ECO renamed ``net26920``). The net broadcasts one register to
four launch registers 1,700 um apart. From the TopMetal1 drop at y = 1,465
um, 363 um of Metal2 run up to the pin at y = 1,828 um, and the five
diodes that the rounds placed beside the pin (``ANTENNA_480``,
``ANTENNA_772``, ``ANTENNA_820``, ``ANTENNA_834``, ``ANTENNA_836``) are
joined through Metal3, the horizontal layer above: none of them guards
that run. The IHP rule is cumulative (``ANTENNACUMAREARATIO 200``; with a
diode joined at or below the layer, over 3,200).

Trials on a copy of ``drt.odb``, each a detailed route of the net at 12
threads:

====== ================================================= ============== ==========
Trial  Change                                            Ratio at the   Routing
                                                         pin after      violations
====== ================================================= ============== ==========
jump1  16 Metal2 blockages, 1 um long, on the net's own  323.9; the     0
       tracks every 40 um or less; wires off; routed     router moved
       again                                             the run to
                                                         the next
                                                         track by
                                                         Metal2 jogs
                                                         (and 321.4 at
                                                         g_steer[3])
diode2 a diode in the row above and below the pin, its   not run: no
       pin under the pin's Metal2 track                  free site on
                                                         that track in
                                                         the rows +-1
                                                         and +-2
m3     wires off; routed again with Metal3 as the        0.75 (Metal2   0
       lowest layer (``set_routing_layers``)             only in the
                                                         pins' stubs)
====== ================================================= ============== ==========

The flow now ends the antenna rounds of ``flow/drt.tcl`` and
``flow/eco_route.tcl`` with ``route_antenna_nets_higher``
(``flow/common.tcl``): each net that the rounds leave over the limit has
its wires taken off and is routed again with the layer above its highest
violating layer as its lowest, and the layer range is set back. The
report it reads (``BUILD/flow/drt_antenna_left.rpt``,
``eco_antenna_left.rpt``) is parsed by ``antenna_violations``, which stops
the stage on a line it does not parse (seen on a report with a stray word
after a ratio) and leaves out a net over the limit on no metal layer (a
cut alone). Run in the flow's order on ``drt.odb`` (trial ``m3b``), the
step routed the one net again from Metal3 in one detailed route (pin
access 6 minutes, 5 iterations, 0 violations), and ``check_antennas``
then found 0 nets.

Memory inputs read again after their buffers
--------------------------------------------

``clean18`` failed ``electrical`` on 5 memory inputs over the slew limit,
the worst ``u_tracker.u_basis1.u_macro/A_BIST_DIN[45]`` at 0.765 ns
against 0.595 ns. In ``clean19``'s ``eco_shift.odb``, read with the shift
session's last parasitics (extraction, and the placement estimate on the
nets that the ECO changed) in the ``mbist`` mode, 50 memory inputs read
over 0.40 ns, the worst that pin at 0.509 ns. Its net, ``net15418``, is
driven by an ``sg13g2_buf_1`` fanout buffer that also drives six
``sg13g2_buf_4`` buffers which the ECO's ``isolate_macro_inputs`` had put
in front of other memories' pins in the ``mbist`` and ``shift`` sessions.
Each such buffer loads the net that it joins, and no repair read those
nets again before the hold repair.

``flow/eco_hold.tcl`` now follows the buffers with passes of
``repair_design`` and ``isolate_macro_inputs``, each on parasitics read
again, until a pass adds no buffer (at most ``macro_input_passes``, 3),
and prints the memory inputs over the bar (0.36 ns) as each session ends.
Trials of ``clean19``'s shift session (``eco_func.odb`` in, the same
inputs as ``clean19``'s):

========== ======================================== ==================== ========================
Trial      Change                                   Memory-input buffers Memory inputs over
                                                    added                0.40 ns (mbist view of
                                                                         the session's end)
========== ======================================== ==================== ========================
clean19    8d47fc8                                  18                   50, worst 0.509 ns
shift1     one more pass of ``repair_design`` and   18 + 19              8, worst 0.446 ns
           the buffers
shift2     passes until none is added (at most 3)   18 + 19 + 10 + 7     2, worst 0.450 ns
shift3     shift2, and a memory input over the bar  89 + 0               0 (0 over 0.36 ns in
           takes every memory input on its net                           the shift view)
========== ======================================== ==================== ========================

In ``shift1`` the three buffers of its second pass on ``net16556`` took
the four ``u_resolver.u_power_slow`` pins left on that net's
``sg13g2_buf_1`` from under the bar to 0.446 ns. ``shift2`` read them
again, but each of its passes left memory pins on nets that its own
buffers loaded, and two stayed over after the third
(``u_resolver.u_power_fast.u_macro/A_BIST_DIN[29]`` at 0.450 ns and
``u_resolver.g_steer[1].u_steer.u_macro/A_BIST_DIN[61]`` at 0.448 ns,
each behind an ``sg13g2_buf_1`` with eight loads). ``repair_design``
found 6 to 12 slew and 64 capacitance violations in each pass and
inserted only 1 to 7 buffers. The flow therefore buffers every memory
input on a net that has one over the bar (trial ``shift3``), so that no
memory pin is left on a net that the pass loads.

``shift3`` is the flow of a899a5f. Its session ended with hold at +0.08 ns
in its own view, as ``clean19``'s did, after 102 cells added, resized or
moved (``clean19``: 31) and 131 nets to route again (60).

The same flow's ``mbist`` session on ``clean19``'s ``drt.odb`` (trial
``mbist3``) buffered 111 memory inputs (``clean19``: 42) and none in the
pass after, ended with no memory input over the bar, and read setup
+0.06 ns and hold +0.08 ns in its own view, as ``clean19``'s did, after
1,698 cells added, resized or moved (1,617).

Run clean20 (begun)
-------------------

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of a899a5f
from an empty build folder, begun at this pass. Stages on this machine
(Makefile thread counts): synth 145 s, floorplan, scan and power grid
55 s, place 901 s, cts 204 + 369 + 79 s, grt 993 + 227 s. Its detailed
route repeats ``clean19``'s: the same violation counts in each iteration,
6,832,475 um of wire and 694,052 vias after the main route, then 155, 23
and 9 nets over the antenna limit in the first three diode rounds, as
``clean19``. The session stopped it in the fourth round, before the step
that routes the nets left again, so no figure of ``clean20`` past the
global route exists yet; ``make signoff`` in the same clone and build
folder goes on from the detailed route.
