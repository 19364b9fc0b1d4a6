Modbury-SST integration
=======================

Modbury-SST is one flat hard block, ``modbury_sst``, in IHP SG13G2. It takes
despread snapshots of a 16-element array on a 96-bit AXI4-Stream at its west
edge and sends one report per block of 64 snapshots on a 64-bit AXI4-Stream
at its east edge. Between its north and south edges it carries the
demodulator's 129-bit soft-decision bus, which arrives at ``soft_out``
exactly two ``clk`` cycles after it entered at ``soft_in``. The ports,
packets and registers are defined in :doc:`interface`.

``make views`` writes the hand-off views of the routed database into
``build/flow/views``. They are the netlist with and without supply pins, an
abstract LEF, and a Liberty timing model and a SPEF at each of the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners,
with the SDC of each mode (``func``, ``shift`` and ``mbist``). ``make gds``
streams the GDS. Each Liberty model is written in a session of its own with
only its corner loaded, and without the SDC's driving cell on the inputs, so
that its arcs start at the block's pins and your own driver comes on top;
the handed-off SDC keeps the ``sg13g2_buf_4`` for the block's own timing.

The physical tables in this guide are generated from the routed database by
``make integration-facts``, which writes ``doc/integration_facts.rst``, and
are written again whenever the routed database changes. The figures that
are quoted from run ``clean17`` come from its sign-off reports and
``runs/fifteenth_pass.rst``. The bus, bus-clock and reciprocal tables are
generated from the same run's sign-off reports by ``make
integration-signoff``, which writes ``doc/integration_signoff.rst``. The
run is not signed off, and the open items are listed in ``README.md``.

Outline and pins
----------------

Place the block with ``soft_in`` facing the demodulator on the north edge,
``soft_out`` facing the bus's receiver on the south edge, the despreader on the
west edge and the sink of the report stream on the east edge. The core clock
and reset enter on the north edge west of the bus, and the test ports sit on
the south edge west of ``soft_out``. Coordinates are measured from the die's
south-west corner.

.. include:: integration_facts.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Every signal pin is a small rectangle on the die edge. The north and south
pins alternate between Metal2 and Metal4, and the east and west pins are on
Metal3, so you reach each of them by routing to the edge on its own layer.
The first and last positions are those of a bus's lowest and highest bit.

.. include:: integration_facts.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power
-----

The block's grid ends on TopMetal1, and TopMetal2 belongs to your grid. Each
rail enters at five tap points on the east-west centreline, at
(2k + 1) / 10 of the die width for k = 0 to 4. At each point the block has a
TopMetal1 tap strap per rail, VDD to the west of the point and VSS to the
east, and a square block pin on each strap where it crosses the centreline.

Run a TopMetal2 strap of each rail across the centreline over each of its
five pins, and connect it with TopVia2 inside the pin. The VDD and VSS pins
of a point are 6 um apart, so straps as wide as the pins leave 6 um between
the rails. The block has no other supply pin. The memories' ``VDDARRAY!``
pins are tied to ``VDD`` inside the block.

.. include:: integration_facts.rst
   :start-after: .. begin taps
   :end-before: .. end taps

Sign-off analyses the static drop with ideal sources at the ten pin centres.
The limit is 2% at 1.25 times the acquisition power, which is 1.6% at the
acquisition power. The drop of your grid up to the pins adds to the block's,
so count it in the chip's supply budget.

========================================= ================================= ==============
Result, run ``clean17``                   Value                             Source
========================================= ================================= ==============
Static drop on VDD                        0.614% (7.37 mV)                  sign-off ``ir``
Static drop on VSS                        0.618% (7.42 mV)                  sign-off ``ir``
Power in acquisition, memories included   118.66 mW at the typical corner   sign-off ``power``
Standard cells in acquisition             87.644 mW                         ``make check-power-ratios``
Standard cells in tracking                70.852 mW (80.8%)                 ``make check-power-ratios``
Standard cells in idle                    10.930 mW (12.5%)                 ``make check-power-ratios``
========================================= ================================= ==============

The drop analysis draws the acquisition power with the memories included.
The standard-cell figures come from the testbench's three workloads on the
routed netlist with extracted parasitics at the typical corner, and their
shares are of acquisition.

Layers and keep-outs
--------------------

Signals route on Metal2 to TopMetal1. The grid uses Metal1 for the rails,
Metal5 over the memories and in a tap band along the centreline, and
TopMetal1 over the whole core. The memories use Metal1 to Metal4.

.. include:: integration_facts.rst
   :start-after: .. begin layers
   :end-before: .. end layers

TopMetal2 is free over the whole block, apart from your supply straps on the
tap pins. The abstract LEF blocks every layer that the block occupies over
its whole outline, so your router sees only TopMetal2 above it. The block's
SPEF is extracted from the block alone, so TopMetal2 wiring over it is not
part of the block's timing. The flow inserts no metal fill, and sign-off's
DRC of run ``clean17`` did not check density, so you must meet the density
rules over the block area at chip level.

The memories stand in two columns against the west and east core edges, and
the facing pairs look across logic channels. Inside the block each memory
keeps a ring free of standard-cell rows, and the two stages of the bus are
held in regions of the central channel. The database holds no placement
blockage or routing obstruction. None of these constrain the chip, because
the abstract covers the whole outline.

.. include:: integration_facts.rst
   :start-after: .. begin macros
   :end-before: .. end macros

.. include:: integration_facts.rst
   :start-after: .. begin keepouts
   :end-before: .. end keepouts

Clocks
------

============ ========== =============================== ======================= ==================================================
Clock        Pin edge   Functional and BIST use         Scan shift              Domain
============ ========== =============================== ======================= ==================================================
``clk``      north      140 MHz (7.142 ns)              25 MHz (40 ns)          core, bus, egress and BIST
``desp_clk`` west       80 MHz (12.5 ns)                not used                ingress write side, asynchronous to ``clk``
============ ========== =============================== ======================= ==================================================

In test mode the ingress clock multiplexer puts the ingress write side on
``clk``, and shift uses ``clk`` alone.

The port budgets count from the mean clock arrival at the block's
registers. Treat that mean as the block's insertion delay and balance your
clock tree against it. Sign-off also requires every register on a port path
to lie within 0.5 ns of the mean (1.2 ns in shift).

=============== ======== ================================= ==================================
Clock           Corner   Insertion delay, mean (ns)        Largest port-register offset (ns)
=============== ======== ================================= ==================================
``clk``         slow     3.197                             0.507
``clk``         typical  2.039                             0.333
``clk``         fast     1.386                             0.228
``desp_clk``    slow     1.482                             0.135
``desp_clk``    typical  0.934                             0.084
``desp_clk``    fast     0.623                             0.058
=============== ======== ================================= ==================================

The table gives sign-off's figures of run ``clean17`` in ``func``,
which ``mbist`` repeats. At the slow corner 2 of the 340 ``clk`` port
registers are beyond 0.5 ns (none at typical and fast), the worst
``u_egress.m_axis_tvalid_reg`` at 0.507 ns before the mean (0.333 ns at
typical); the 792 ``desp_clk`` port registers lie within 0.135 ns of
theirs. The
specification limits the insertion delay to 3.0 ns at the slow corner,
memories included. The project's clock check reads 4.611 ns at the latest
register and 3.683 ns at the latest memory of run ``clean17``
(``make check-clock-tree``), so the block does not meet that limit, and you
have to balance your tree against the means above.

Port budgets
------------

Each port is constrained against the clock of its column, from the mean
clock arrival at the block's registers. The time outside is what the SDC
leaves to the chip, and the time inside is the period less the time outside
and the 0.2 ns setup uncertainty. Every minimum delay outside is 0 ns.
Sign-off also applies a hold uncertainty of 0.05 ns, a derate of 5% either
way on cells and nets, an ``sg13g2_buf_4`` driving every input and a 10 fF
load on every output.

The budgets of ``func`` and ``mbist`` come from ``constraints/common.sdc``.

=========================================================== ===== ============ ================= ================
Ports                                                       Dir   Clock        Outside, max (ns) Inside (ns)
=========================================================== ===== ============ ================= ================
``soft_in[128:0]``                                          in    ``clk``      2.9               4.042
``soft_out[128:0]``                                         out   ``clk``      2.9               4.042
``s_axis_tdata[95:0]``, ``tuser``, ``tlast``, ``tvalid``    in    ``desp_clk`` 5.6               6.7
``s_axis_tready``                                           out   ``desp_clk`` 5.6               6.7
``m_axis_tready``                                           in    ``clk``      3.6               3.342
``m_axis_tdata[63:0]``, ``tuser``, ``tlast``, ``tvalid``    out   ``clk``      3.6               3.342
``test_mode``, ``scan_en``, ``scan_in[7:1]``                in    ``clk``      3.571             3.371
``scan_in[0]``                                              in    ``desp_clk`` 6.25              6.05
``scan_out[7:0]``                                           out   ``clk``      3.571             3.371
=========================================================== ===== ============ ================= ================

``func`` holds ``test_mode`` and ``scan_en`` at 0 and the BIST engine idle.
``mbist`` holds only ``test_mode`` and ``scan_en``, so the paths from the
BIST engine are timed in both of its states. The reset ports are bounded to
one ``clk`` period without clock latency and have no hold check.

In ``shift`` (``constraints/shift.sdc``) ``clk`` runs at 40 ns with
``test_mode`` and ``scan_en`` held at 1. Every data input and output, the
bus and both streams included, has 10.0 ns outside and 29.8 ns inside. The
reset ports are bounded to one shift period.

Soft-decision bus
-----------------

``soft_out`` repeats ``soft_in`` two ``clk`` cycles later, bit for bit. The
two register stages have no reset and no clock gate, so the bus keeps
passing data while ``rst_n`` is low, while the block is stopped or idle and
during BIST. Its stages are scan flip-flops on the chains, so in scan shift
``soft_out`` carries chain data.

.. include:: integration_signoff.rst
   :start-after: .. begin bus-slack
   :end-before: .. end bus-slack

The slacks are sign-off's worst over the 129 bits in ``func``, in ns, and
``mbist`` reads the same. The stages sit at two thirds and one third of the
block's height, and the table below gives the bus's wiring as routed.

.. include:: integration_facts.rst
   :start-after: .. begin bus
   :end-before: .. end bus

Resets
------

============== ===================================== ========================= ================================================
Reset          Clocks that must run                  Minimum low               What it resets
============== ===================================== ========================= ================================================
``rst_n``      ``clk`` and ``desp_clk``              two ``clk`` cycles        the whole block and both sides of the ingress link
``desp_rst_n`` ``desp_clk``                          two ``desp_clk`` cycles   the ingress link only
============== ===================================== ========================= ================================================

You may assert either reset at any time, alone or with the other, and
release them in either order. Keep both clocks running while ``rst_n`` is
low and after its release, because the block releases it into ``desp_clk``
as well as into ``clk``. ``s_axis_tready`` rises once the core is out of
reset and the link handshake has finished (:doc:`interface`, Resets). The
bus is not reset.

In test mode the reset synchronizers pass both reset ports straight to the
registers, so hold both resets released while you shift.

Idle after reset
----------------

Out of reset the block is stopped. Every unit's root clock gate is off,
every memory's ``MEN`` and ``BIST_MEN`` is low and ``m_axis_tvalid`` is 0.
No control output of the final netlist of run ``clean17`` is unknown after
reset (``make check-reset``). The block accepts snapshot beats and drops
them, executes configuration beats and answers register reads, so snapshot
beats never stall the stream before the block is started.

To start the block, load the steering table with steering writes while it
is stopped and then write ``CONTROL.run`` = 1. The initialization pass takes
about 300 cycles, and with a steady stream the first report leaves during
the third block after ``run``.

Scan test
---------

=================== ===== ===============================================================
Port                Dir   Use
=================== ===== ===============================================================
``test_mode``       in    1 for the whole scan session, 0 in functional and BIST use
``scan_en``         in    1 while shifting
``scan_in[7:0]``    in    chain inputs
``scan_out[7:0]``   out   chain outputs
=================== ===== ===============================================================

The eight chains hold every flip-flop of the block. They start and end at
the south edge beside the scan ports and are balanced to within one
flip-flop, all eight of 1,432 on the final netlist of run
``clean17`` (``make check-scan``). Shift at 25 MHz with ``test_mode`` and
``scan_en`` high. ``test_mode`` puts the ingress write side on ``clk``, so
one clock shifts every chain, and it hands both resets to their ports.
Chain 0 begins with the ``desp_clk`` flip-flops, which is why ``scan_in[0]``
is timed against ``desp_clk`` in ``func``. The memories are not on the
chains, and their test is BIST.

Memory BIST
-----------

Start BIST with a configuration beat of opcode 0x04 while the block is
stopped. It runs March C- at speed on ``clk`` through the BIST port of all
12 memories in parallel and takes about 5,200 cycles, during which
``STATUS.bist_busy`` is 1. Then read the ``BIST`` register, which holds
``done``, ``pass`` and one sticky fail bit per memory (:doc:`interface`).
BIST overwrites every memory, so load the steering table again before
``run``. BIST is timed in the ``mbist`` mode at 140 MHz, where the BIST paths of run ``clean17`` meet setup by 0.203 ns at the slow corner. On the final
netlist of run ``clean17`` every memory passes and a stuck bit sets its
own memory's fail bit (``make check-bist``).

Known risks
-----------

The requirements carry three known risks, and the design meets each of them
as follows.

The bus across the macro field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus crosses the whole height of the block, while the grid takes Metal5
over every memory and TopMetal1 over the whole core. A bus over the
memories would compete with the grid for both layers. The memories
therefore stand in columns against the west and east edges, and the bus
runs through a 120 um channel at the centre of the field between them. No
memory lies in the field, so the grid's Metal5 there is only the tap band
along the centreline. Its two stages are held in that channel at two thirds and one
third of the height, so each of its three segments spans about a third of
the block. The bus routes mostly on Metal4, with little Metal5 and
TopMetal1. Sign-off's slack on every bus path is in the table under
Soft-decision bus.

The root clock gates against the bus's two cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit has a root clock gate that stops its clock in idle. A bus stage
behind such a gate would miss edges while it is closed, and ``soft_out``
would no longer repeat ``soft_in`` two cycles later. The bus pipeline
``u_bus`` therefore has no clock gate of any kind and no reset, and the
project's clock-gate check counts all 258 bus flip-flops as clocked straight
from the ``clk`` port (``make check-clock-gates``).

.. include:: integration_signoff.rst
   :start-after: .. begin bus-clock
   :end-before: .. end bus-clock

The tracker's reciprocal feeding its own update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new basis is C_b inverse(G_b), so the reciprocal of det G_b has to be
ready in the same block before the basis can be formed and published at the
next block boundary, and each update starts from the last one's C, G and
basis. The update runs as a sequence of registered stages. The reduction of G
and the floor test come first, then the reciprocal on its own multiplier (a
32-entry seed and two Newton-Raphson steps), and last the new basis. No path
needs more than one cycle, and the constraints hold no multicycle path. When
det G is at or below the floor, ``STATUS.det_low`` is set and the update
follows the low-determinant rule of the specification. When the update has not
finished at the block boundary, nothing is published and ``STATUS.late`` is
set. The tracker's unit test finishes the update in slot 36 to 38 of 64. Both
flags also appear in every report, so you can watch them in operation.
Sign-off's slacks on the reciprocal's paths:

.. include:: integration_signoff.rst
   :start-after: .. begin reciprocal
   :end-before: .. end reciprocal
