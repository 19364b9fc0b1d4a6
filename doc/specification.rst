Modbury-SST specification
=========================

Modbury-SST tracks the two-dimensional signal subspace of a 16-element
antenna array and searches it for the two rays of a low-elevation satellite:
the direct ray and the ray reflected by the sea, which arrives within a
beamwidth of the direct one. It is the whole tracker of a maritime satellite
terminal ASIC, built as one flat block, ``modbury_sst``, in IHP SG13G2 with a
140 MHz core clock.

Despread element samples arrive on a 96-bit AXI4-Stream from the despreader.
Two covariance lanes build the Hermitian covariance of each block of 64
snapshots. A tracker updates the subspace basis from the previous block's
covariance. A resolver projects 256 steering vectors onto the basis, finds the
direct and mirrored peaks, solves for the power of each ray and sends a report
with the direct-path weights once per block on a 64-bit AXI4-Stream. A
129-bit soft-decision bus of the demodulator crosses the block from north to
south in exactly two core cycles.

The ports, registers, packets and report are defined in
:doc:`interface`, every computed number in :doc:`arithmetic`, and the units'
internal connections in :doc:`microarchitecture`.

Sizes and throughput
--------------------

The lane count L is the package parameter ``LANES`` (2 or 3). A snapshot slot
takes 136/L + 4 core cycles, where 136 is the number of covariance entries and
the four spare cycles of each lane serve the tracker. With L = 2 a slot is 72
cycles and a block of 64 slots is 4,608 cycles, 32.9 us at 140 MHz. With
L = 3 the lanes hold 46, 45 and 45 entries, slots alternate 49, 49 and 50
cycles (49.33 on average, since 50-cycle slots alone would miss the rate), a
block is 3,157 cycles, and the resolver needs a second complex
multiply-accumulate to finish an acquisition half in one block.

The plan chose L after the first full synthesis, as the value whose placed
instance count is nearest 32,000. The design is far larger than that plan at
either value (``runs/synthesis_lanes.rst``), so L = 2 is used, the smallest
allowed and the nearest to it. The planned size is corrected to what the
design is. The table gives the synthesized cells (mapper's buffers included)
and the placed instances (the mapper's buffers removed, scan flip-flops, tie
cells and the placer's repair buffers in), both at L = 2 on the netlist of
run ``place_sixth``.

======================= ================= ============= ==================
Unit                    Synthesized cells Flip-flops    Placed instances
======================= ================= ============= ==================
``u_tracker``           33,451            3,481         29,614
``u_resolver``          17,289            3,088         19,358
``u_covariance``        15,707            1,558         16,339
``u_ingress``           2,799             1,603         4,221
``u_egress``            2,879             910           3,628
``u_config``            1,518             460           1,613
``u_bus``               258               258           516
``u_mbist``             175               38            173
others and top level    7                 2             8,434
Total                   74,083            11,398        83,908
======================= ================= ============= ==================

The placed total holds the 12 macros. Its top level is mostly the placer's
buffers on nets between units and the port buffers. The tracker is the
largest unit because its words are wide, as :doc:`arithmetic` defines them:
the gather sums 16 products of a 32-bit covariance entry and a 16-bit basis
element exactly, in 52-bit complex accumulators, and one 32 x 17 complex
multiplier tree serves it. The update multiplies 32-bit sums by the 16-bit
forgetting factor and by h11, h22 and h12, scales by shifts of up to 63
places, and the reciprocal and the new basis add 16 x 17 and 24 x 17
products. These are needed bit for bit to match the reference model, so the
size is not cut.

======================= ======================================= ==================================================
Unit                    Instance                                Work per block at L = 2
======================= ======================================= ==================================================
Ingress                 ``u_ingress``                           256 beats in, async FIFO, snapshot assembly
Configuration           ``u_config``                            packets, registers, run state
Covariance              ``u_covariance``, ``u_lane0``, ``u_lane1`` 64 x 68 complex multiply-accumulates per lane
Tracker                 ``u_tracker``, ``u_reciprocal``         256 entry reads, 512 complex MACs, one reciprocal
Resolver                ``u_resolver``                          128 bins x 32 complex MACs (acquisition), 32 bins (tracking)
Egress                  ``u_egress``                            one report of 11 beats, register read answers
Memory BIST             ``u_mbist``                             March C- on every memory port, on request
Bus pipeline            ``u_bus``                               2 x 129 flip-flops, no reset, never gated
======================= ======================================= ==================================================

Memories
--------

Every memory is a kit macro behind a wrapper that registers the address,
controls and write data in front of the macro and captures its output in a
register behind it. A macro's output drives nothing but that capture register,
because its clock-to-output at the slow corner (5.25 to 5.40 ns) leaves only
about 1.0 ns of the 7.142 ns period for wire, skew and setup once derate and
uncertainty are taken off. The wrapper also holds the BIST comparator and a
sticky fail flag, ties ``*_DLY`` high and the bit masks to all ones, and
clocks ``BIST_CLK`` from the same net as ``CLK``, since the Liberty times the
output from ``CLK`` alone.

====================================== ================================== ===== =========================================================
Instance                               Macro                              Count Content
====================================== ================================== ===== =========================================================
``u_covariance/u_lane*/u_ram_re``, ``u_ram_im``   RM_IHPSG13_2P_256x32_c2_bm_bist    2 L   real and imaginary parts of the lane's entries; address bit 7 selects the bank (block parity); port A reads, port B writes
``u_tracker/u_basis0``, ``u_basis1``   RM_IHPSG13_1P_64x64_c2_bm_bist     2     published and working copies of W (words 0 to 15) and C (words 16 to 47); they swap roles at each publish
``u_resolver/g_steer[m].u_steer``      RM_IHPSG13_1P_256x64_c2_bm_bist   4     steering table: word b of memory m holds elements 4m to 4m+3 of bin b
``u_resolver/u_power_fast``, ``u_power_slow`` RM_IHPSG13_1P_256x32_c2_bm_bist 2 fast and slow averages of the projected power of each bin
====================================== ================================== ===== =========================================================

The macros' input hold times at the slow corner (up to 0.95 ns on the address
and 1.2 ns on the data) need about 1,500 hold buffers over the 1,600 live
macro inputs. The launch registers sit inside the wrappers so that these
buffers stay next to the macros, and the cell budget includes them.

Reset leaves the memories' contents unknown, and gate-level simulation starts
them at random. Setting ``run`` therefore starts an initialization pass that
writes both basis memories with W = (e1, e2) and C = 0, clears both power
memories, G, the block exponent and the history flag. The tracker works only
on a block that was wholly accumulated after that pass, and the resolver
sweeps only once the first update has been published, so the first report
never depends on the start state. BIST overwrites every memory, so the
steering table must be loaded again after BIST and before ``run``.

Data path
---------

Covariance
~~~~~~~~~~

Entries are numbered in row-major order of the upper triangle, and each lane
takes a contiguous range of them, so it walks along rows and holds x_i for a
run of j. In each cycle of a slot a lane reads one entry on port A, multiplies
x_i by conj(x_j) in a pipelined 12 x 12 complex multiplier, and writes the sum
back on port B from the registered read data. The first snapshot of a block
writes the product alone, so the bank never needs clearing. Sums of 64
products of 12-bit values fit in 30 bits, so the 32-bit entries cannot
overflow. The lanes also keep the largest diagonal entry of the block, which
sets the tracker's scale.

Tracker
~~~~~~~

During block b+1 the tracker runs the projection-approximation update on the
covariance R_b of block b, with the published basis W (16 x 2):

    C_b = beta C_(b-1) + R_b W
    G_b = beta G_(b-1) + W^H R_b W
    W_new = C_b inverse(G_b)

C and G share a block exponent, chosen from the block's largest diagonal
entry and renormalized each block, so W stays near unit scale and the stored
sums stay within 32 bits for a forgetting factor up to 0.9375. The gather
reads every entry it needs from the lanes' previous bank in their spare
cycles. Only the upper triangle is stored, so off-diagonal entries are read
twice, 256 reads in all, of which lane 0 holds 131. Read strictly row by row
the gather would wait on one lane at a time and take about 50 slots. The
tracker keeps a read queue per lane and two rows in flight, so both lanes
serve it in every spare cycle and the gather ends after about 33 slots,
leaving the rest of the block for G, the reciprocal and the new basis.

Starting from W = (e1, e2), the basis spans both rays after the first update
but is far from orthonormal, and it takes about 10 blocks at a forgetting
factor of 0.5 (``BETA`` = 0x8000) and 20 to 40 blocks at 0.875 to converge,
which is 0.3 to 1.3 ms. Until then the mirrored peak and the ray powers are
not meaningful. This is much shorter than a ship's roll period, so the
initialization is kept simple.

The reciprocal unit normalizes det G, seeds from a 32-entry table and runs two
Newton-Raphson steps on its own multiplier. When det G is at or below the
configured floor relative to g11 g22, as it is with a single strong ray,
``det_low`` is set. The column with the larger diagonal of G is then divided by
that diagonal alone and the other column restarts from (e1, e2), so that one
ray still moves the basis onto itself. The basis is kept only when that
diagonal is not positive.
When the update has not finished by the block boundary, nothing is published
and ``late`` is set.

Resolver
~~~~~~~~

For each bin the resolver reads one word from each steering memory and forms
the projections p_k = a^H w_k with one complex multiply-accumulate in 32
cycles, reading basis words from the published memory on even cycles (the
tracker owns the odd ones). The projected power updates a fast and a slow
average by read-modify-write, two accesses per bin on each single-port
memory, so a bin takes 34 cycles.

In acquisition the resolver sweeps bins 0 to 127 in one block and 128 to 255
in the next, and sets both averages of each bin to the new power, so that a
reacquisition after a loss of lock ranks the bins by the current basis. Once
locked it sweeps a 16-bin window around each peak every block. The averages of
the bins that the previous sweep covered smooth, and a bin that it did not
cover, as the window moves or at the first tracking sweep, starts again from
the new power. The fast average picks the peaks. The projected power of a
steering vector measures how well it lies in the subspace, not how strong its
ray is, and both rays lie in a two-dimensional subspace. The resolver
therefore solves for the ray powers as the diagonal of B^-1 G B^-H, where B
holds the projections of the two peak bins and G is published with the basis,
smooths them, and reports them with their split. The slow average at the
direct peak drives the lock detector, which locks after two reports at the
least, so that both halves have been swept before tracking starts. Last, the
direct-path weights are formed as conj(p1) w1 + conj(p2) w2, the projection of
the direct steering vector onto the subspace, which keeps the direct ray in
the array output.

An acquisition block uses 128 x 34 cycles for the sweep and about 250 for the
re-projection of the two peaks, the solve, the weights and the report, within
the 4,608-cycle block. A tracking block uses about 1,350 cycles.

Ingress, configuration and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``desp_clk`` writes beats into an 8-deep asynchronous FIFO with Gray-coded
pointers and two-stage synchronizers. Each FIFO entry has its own clock gate,
enabled by the write handshake itself, so the first beat after a long idle
never waits for a gate to open. The core side assembles four beats into a
384-bit snapshot and holds a complete one while the next is assembled. Its
``tlast`` rule realigns a stream that was cut in the middle of a snapshot.

Configuration beats share the stream. Writes and steering writes never stall
it. A register read waits at the head of the FIFO until the egress can take
its answer. Snapshot beats that arrive while the block is stopped are
accepted and dropped, so the steering writes and the ``run`` write behind them
always get through.

The egress holds one report and one read answer and sends them through a
two-entry skid buffer whose outputs are registers at the east edge.

Clocks, resets and modes
------------------------

=============== ======== ================================ ===============================================
Clock           Source   Period                           Domain
=============== ======== ================================ ===============================================
``clk``         port     7.142 ns (140 MHz); 40 ns in scan shift   core, bus, egress, BIST
``desp_clk``    port     12.5 ns (80 MHz)                  ingress write side, asynchronous to ``clk``
=============== ======== ================================ ===============================================

In test mode the clock multiplexer ``u_desp_clk_mux`` puts the ingress write
side on ``clk``, so scan shifts one clock domain and needs no lockup latches.

Resets
~~~~~~

Both resets are asserted asynchronously and released through ``reset_sync``
wrappers. ``rst_n`` resets the core and the ingress link on both sides, so
``s_axis_tready`` falls at once and the FIFO pointers restart together.

``desp_rst_n`` never reaches a core flip-flop asynchronously, since that would
disturb running logic in the middle of a slot. It drops ``s_axis_tready`` and
raises a request flag in the despreader domain, but leaves the write pointer
alone, so the core never samples a pointer jump. The core takes the request
through a synchronizer and, in its own clock, drops the partial snapshot, sets
its read pointer to the synchronized write pointer (which cannot move, since
no beat is accepted) and acknowledges. The despreader side accepts beats
again only after it has seen the acknowledgement rise and fall. So no beat is
accepted while either side is in reset, the snapshot in use and the block
state survive, and a short reset pulse is stretched by the handshake to
whatever the two clocks need. The minimum reset length is two cycles of the
reset's own clock.

Modes
~~~~~

======== =========================== =====================================================
Mode     Clocks                      Case analysis
======== =========================== =====================================================
func     clk 7.142, desp_clk 12.5    test_mode = 0, scan_en = 0
shift    clk 40                      test_mode = 1, scan_en = 1
mbist    clk 7.142, desp_clk 12.5    test_mode = 0, scan_en = 0
======== =========================== =====================================================

The mbist mode sets no case value on the BIST engine. Its registers stay free,
so the paths from ``bist_active`` and ``bist_enable`` to the clock gates and
to the macros are timed in both states and across the change.

Clock gating and power
----------------------

Each unit has a root clock gate, an instance of ``clock_gate`` around
sg13g2_slgcp_1 with its test enable on ``scan_en``, and synthesis adds finer
gates from register enables, so that at least 90% of the flip-flops sit
behind a gate. Each root enable comes from registers on the free-running clock
that are reset, so none is unknown after reset. While BIST runs, the
registered ``bist_active`` opens the gates of every unit that holds a memory
wrapper. In idle every unit gate is off and every ``MEN`` and ``BIST_MEN`` is
low.

The three workloads of the testbench define the power targets: acquisition
and tracking at the full snapshot rate with every bus bit toggling every
cycle, and idle with no snapshots and a quiet bus. Standard-cell power (total
less macro power, typical corner, extracted parasitics) must be at most 15%
of acquisition in idle and at most 80% in tracking.

Tracking differs from acquisition only in the resolver, which is then busy
about 1,350 of 4,608 cycles instead of about 4,600, so tracking saves about
70% of the resolver's power. The resolver therefore has to carry at least 27%
of the acquisition power for tracking to stay under 80%. The power that does
not change with the mode is cut instead: the lanes hold one multiplier
operand across a row and Booth-encode it, every lane and ingress register has
a per-cycle enable, the tracker's datapath registers are clocked only in the
cycles in which its multiply-accumulate works, and the resolver is gated off
outside its sweep. These measures are in the RTL. Spacing the bus wires so
that they need few repeaters is left to the floorplan. The estimate on the
synthesized netlist puts tracking at 82.5% over whole blocks, and the routed
netlist with extracted parasitics at 79.8% (run ``eco_sixth``) and 80.1%
(run ``clean_seventh``, once the balanced clock tree took more power off
acquisition than off tracking), so this remains the plan's largest risk and
is open.

Floorplan
---------

The 12 macros cover 0.958 mm2. The plan estimated the standard cells at
0.65 mm2 after synthesis and scan (about 6,000 scan flip-flops and 26,000
other cells) and 0.76 mm2 after the clock tree and repairs, for a core of
about 3.3 mm2 at 52% utilization of cells and macros. The design came out
three times larger: 75,074 cells and 11,381 flip-flops at synthesis, 1.29 mm2
of cells, 1.45 mm2 with scan, and 25% more after the tree in the first pass
(``runs/first_pass.rst``). The outline was fixed at the RTL freeze, whose
routed design held 1.835 mm2 of cells and 0.958 mm2 of macros. At 52%
utilization the core must cover 5.371 mm2, which at 1.4 to 1 with the long
side east to west is 2,742 x 1,959 um. The core is 2,740.80 um wide (a whole
number of five-site steps) and 1,958.04 um tall (518 rows), and the die adds
4.80 um on the east and west and 7.56 um on the north and south, for
2,750.40 x 1,973.16 um (5.427 mm2, against the limit of 5.44 mm2). These
numbers stand in the flow's settings, so that the pins and the tap points
stay put from run to run; each run reports its utilization in this outline.

Data flows from west to east. Every macro has its pins on one long edge, so
the macros face each other in pairs across a logic channel, R0 above and MX
below, with their backs on the north and south core edges. The 702.83 um
lane macros and the 784.48 um basis and steering macros form one column on
each side of the core, each column flush with its own core edge, and the
logic between the two columns is one open field with the 120 um bus channel
at its centre::

    north:              clk rst_n  soft_in[128:0]
        +----------------------+------------------------+---------------------+
        | u_lane0/u_ram_re (R0)|                        | u_steer0 (R0)       |
        |   lane 0 channel  -> |                        | <- steer channel 0  |
        | u_lane0/u_ram_im (MX)|                  bus   | u_steer1 (MX)       |
   west |                      |   ingress   tracker    |                     | east
   in   | u_basis0 (R0)        |   covariance  chan-    | u_power_fast (R0)   | egress
        |   basis channel   -> |   resolver    nel      | <- power channel    |
        | u_basis1 (MX)        |   egress               | u_power_slow (MX)   |
        |                      |                        |                     |
        | u_lane1/u_ram_re (R0)|                        | u_steer2 (R0)       |
        |   lane 1 channel  -> |                        | <- steer channel 1  |
        | u_lane1/u_ram_im (MX)|                        | u_steer3 (MX)       |
        +----------------------+------------------------+---------------------+
    south:   test ports            soft_out[128:0]

The first pass placed the two columns flush with the bus channel, with
standard-cell strips along the west and east edges. Global routing then
overflowed along the macro rows, 94% of it on upright edges, because every
north-south wire of a unit had to pass the 700 to 785 um wide macro rows
through the bus channel or the edge strips, and Metal5 and TopMetal1 over
the macros carry the grid (``runs/first_pass.rst``). With the columns on the
edges, each channel opens east or west onto the field, where the horizontal
layers serve it, and the field has no macro in it. The stream ports enter
the middle channels of the columns, whose centre lies on the east-west
centreline. The bus routes on Metal2 and Metal4 through the centre of the
field, and its two register stages sit there at about one third and two
thirds of the height. Each macro has a 10 um keep-out, and facing macros are
at least 60 um apart. Macro placement, pin placement and the grid are
scripts that find macros by master and instance name.

Power grid
----------

The block's grid stops at TopMetal1, since TopMetal2 belongs to the chip's
grid. TopMetal1 straps run north to south over the whole core, Metal5 straps
run east to west and cross every macro's Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, and Metal1 follows the rows. The chip's TopMetal2 straps feed
the block at five points per rail on the east-west centreline, at
x = (2k+1)/10 of the width for k = 0 to 4, so the grid has a TopMetal1 strap
pair and a block pin at each of them, and the IR-drop analysis uses the same
points as its sources.

The static drop limit is 2% at 1.25 times the acquisition power. Static drop
is linear in current, so the limit at acquisition power is 1.6%. The north and
south edges, the furthest from the taps, hold the macros, so the strap widths
are set there. Current density is checked against the technology LEF's DC
limits from the analysis's per-segment currents.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the pin at the north edge, west of the bus
channel. The unit gates (``u_*.u_cg.u_icg``) start in a row in the top of the
bus channel, beside the root, and one root buffer beside them drives the
registers and gates that ``clk`` reaches directly. Below each unit gate the
tree builder makes an H-tree with buffers at most 300 um apart and leaf
clusters of at most eight sinks, since the kit's fanout limit of 8 holds on
clock nets too.

The tree builder moves every clock gate, the unit gates too, to the head of
its subtree, so the unit gates do not stay beside the root: the trunk from
the root to each unit's region runs ungated, and only the subtree below the
gate stops in idle. Held in the row (placement status locked), the gates
left the builder 1,300 to 2,200 um to each subtree and the insertion delay
spread from 1.1 to 5.0 ns, against 3.0 ns allowed, so the builder's placement
stands. Any clock-gate output wider than 100 um is driven through a
``sg13g2_buf_16`` beside the gate, since the kit's only test-enable gate has
drive strength 1 (on the routed estimate one 340 um gate output without it
had a 1.5 ns slew and missed hold by 0.9 ns).

Synthesis gives one gate to each register enable, and the registers that
share an enable can lie a millimetre apart. Before the tree is built, each
such gate is cloned once for every 150 um square that holds at least four of
its registers, and each clone is placed at the centre of its registers, so
that the subtree below a gate stays two or three buffers deep. The clones
share the gate's enable and test enable, so the logic is unchanged.

The memories' ``CLK`` and ``BIST_CLK`` pins are tied to the same net in the
wrappers and sit on their unit's gated clock. In test mode ``u_desp_clk_mux``
selects ``clk`` for the ingress write side.

Routing
-------

Signals and clocks route on Metal2 to TopMetal1. The global router keeps 45%
of Metal2, 30% of Metal3 and 15% of the layers above free for pin access and
the detailed router, and the tree's non-default rules are taken off before
it, since with them the first pass did not converge. Every repair before
routing judges wires by per-layer resistance and capacitance fitted to the
extracted layout of an earlier run (``scripts/fit_wire_rc.py``), scaled 12%
up and down for the slow and fast corners as the extraction is, and leaves
20% of the slew and capacitance limits as margin. On the global routes,
setup is repaired, then hold in ``mbist`` and in ``shift``, with every
routed net keeping its route's parasitics and the touched nets estimated
from placement. Fill cells (no decap cells) go in before detailed routing.
Antenna diodes are added after global routing, and after detailed routing
in up to three rounds of repair and routing. The routed layout is then
extracted with the kit's rules, design rules, setup and hold are repaired on
it in ``mbist`` and hold in ``shift``, only the new and resized cells are
legalized, and the whole layout is routed again from its updated global
routes (``make eco``); that is the final database.

Test
----

Scan inserts eight chains balanced to within one flip-flop. The chains are stitched after global placement
(``flow/scan_chains.tcl``). The core is cut into eight upright strips of equal
flop count, west to east, and each chain runs up and down an even number of
40 um columns of its strip, so it starts and ends at the south edge beside
the scan ports. The flops on ``desp_clk`` lead chain 0, so that chain crosses
between the functional clocks only once and ``scan_in[0]`` is timed against
``desp_clk``. Each synchronizer's first stage is followed in its chain by its
own second stage, so its output reaches no other flip-flop and no chain ends
on it. Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high.

BIST runs March C- at speed through the BIST port of every macro, all macros
in parallel, with solid backgrounds. March C- finds stuck-at, transition and
most two-cell coupling faults, and like its variants it misses coupling faults
that need states it never forms (Method of evaluating the diagnostic
properties of memory chip tests, section 3). A two-port macro is tested through
port A and then through port B, since the macro does not arbitrate two writes
to one word in the same cycle. A run takes about 5,200 cycles. It keeps
``MEN`` and ``BIST_MEN`` low for one cycle before and after each change of
``BIST_EN``, and starts only while the block is stopped.

Timing budgets
--------------

================================================ ==================================================
Path                                             Budget at the slow corner
================================================ ==================================================
Macro output to capture register                 5.40 ns plus 5% derate, about 1.0 ns left
Lane read-add-write                              capture register to write launch register, one cycle
``soft_in`` to first stage                       7.142 - 2.9 - 0.2 = 4.0 ns
second stage to ``soft_out``                     4.0 ns
``m_axis`` outputs and ``m_axis_tready``         7.142 - 3.6 - 0.2 = 3.3 ns
``s_axis`` to first register                     12.5 - 5.6 - 0.2 = 6.7 ns
Every crossing between the clocks                one ``clk`` period, clock latency ignored, no hold check
``BIST_EN`` pins (no timing arcs)                one period from the ``bist_enable`` register
Clock insertion delay                            at most 3.0 ns, macros included
================================================ ==================================================

Port budgets count from the mean clock arrival at the block's registers,
since the chip's clock tree balances block latencies. Every port path is
timed from its own register's clock arrival against these budgets, in setup
and hold at each corner, so a port register that is early or late shows as
slack on its own port path and the budgets set no tighter bound on the
spread. The port registers must therefore lie within sign-off's bar for a
block with macros, 500 ps of the mean (3% of the period is less). No multicycle path is
planned: the reciprocal and the tracker's multiplier are pipelined so that no
path needs one.
