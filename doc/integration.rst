Integration notes
=================

Modbury-SST is delivered as one hard block, ``modbury_sst``, with its GDS,
LEF, Liberty views at the slow, typical and fast corners, the routed netlist,
SPEF and the SDC of each mode. ``make views`` builds them from the routed
database.

Placement in the chip
---------------------

Place the block so that ``soft_in`` on its north edge meets the demodulator
and ``soft_out`` on its south edge meets the decoder. The bus pins are centred
over the block's bus channel, and the bus takes exactly two ``clk`` cycles
from port to port. The despreader connects on the west edge and the egress
stream leaves on the east edge. ``clk`` and ``rst_n`` enter on the north edge
beside the bus.

Power
-----

The block's grid ends on TopMetal1. Connect the chip's TopMetal2 straps to the
block's ``VDD`` and ``VSS`` pins at the five tap points on the block's
east-west centreline, at x = (2k+1)/10 of the block width for k = 0 to 4. The
block was analysed with those points as its only sources. Its static drop
is held to 2% at 1.25 times its acquisition power. The drops of the chip grid
and of the block add, so the chip's own share of the supply budget has to be
counted on top of the block's.

The memories' ``VDDARRAY!`` pins are tied to ``VDD`` inside the block.

Clocks and timing
-----------------

``clk`` runs at 140 MHz in functional and BIST use and at 25 MHz in scan
shift. ``desp_clk`` runs at 80 MHz and is asynchronous to ``clk``. The port
budgets of the SDC count from the mean clock arrival at the block's registers,
so the chip's clock tree must balance the block's insertion delay (at most
3.0 ns at the slow corner) against its neighbours'.

============ ================= ==============================
Interface    Budget inside     Left to the chip
============ ================= ==============================
soft_in      4.0 ns            2.9 ns before the pin
soft_out     4.0 ns            2.9 ns after the pin
s_axis       6.7 ns            5.6 ns of the 12.5 ns period
m_axis       3.3 ns            3.6 ns
============ ================= ==============================

Test
----

Scan uses ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on
the south edge. Hold ``test_mode`` at 1 for the whole scan session: it puts the
ingress write side on ``clk`` and hands both resets to their ports. Memory BIST
is started by a configuration packet and read back through the ``BIST``
register (:doc:`interface`).

Resets
------

Both resets may be asserted at any time and must be held for at least two
cycles of their own clock. After ``rst_n`` the block is stopped and needs its
steering table and a ``run`` write (:doc:`interface`).
