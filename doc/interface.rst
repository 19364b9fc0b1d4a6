Modbury-SST interface
=====================

This document specifies everything that is visible at the ports of
``modbury_sst``: the signals, the configuration packets, the registers, the
report and the behaviour of each reset. A testbench can be written from it
without reading the RTL.

Ports
-----

============================ ===== ========== =======================================================
Port                         Dir   Clock      Description
============================ ===== ========== =======================================================
``clk``                      in    --         core clock, 140 MHz (25 MHz in scan shift)
``rst_n``                    in    async      core reset, active low
``desp_clk``                 in    --         despreader clock, 80 MHz, asynchronous to ``clk``
``desp_rst_n``               in    async      despreader reset, active low
``s_axis_tdata[95:0]``       in    desp_clk   four elements of a snapshot, or a configuration beat
``s_axis_tuser``             in    desp_clk   1 marks a configuration beat
``s_axis_tlast``             in    desp_clk   1 on the fourth beat of a snapshot
``s_axis_tvalid``            in    desp_clk   beat valid
``s_axis_tready``            out   desp_clk   beat accepted when ``tvalid`` and ``tready`` are both 1
``m_axis_tdata[63:0]``       out   clk        report beat or register read answer
``m_axis_tuser``             out   clk        1 marks a register read answer
``m_axis_tlast``             out   clk        1 on the last beat of a packet
``m_axis_tvalid``            out   clk        beat valid
``m_axis_tready``            in    clk        sink ready
``soft_in[128:0]``           in    clk        soft-decision bus from the demodulator
``soft_out[128:0]``          out   clk        ``soft_in`` delayed by exactly two ``clk`` cycles
``test_mode``                in    static     1 in scan test, 0 in functional and BIST use
``scan_en``                  in    clk        scan shift enable
``scan_in[7:0]``             in    clk        scan chain inputs
``scan_out[7:0]``            out   clk        scan chain outputs
============================ ===== ========== =======================================================

Every output that carries a transfer (``s_axis_tready``, ``m_axis_*``) comes
straight from a flip-flop. ``soft_out`` comes from the second register stage
with no logic after it. ``m_axis_tready`` drives only the load enables of
the egress output and skid registers, so it meets no other logic.

In functional use ``test_mode`` and ``scan_en`` must be 0.

Ingress stream
--------------

Snapshot beats
~~~~~~~~~~~~~~

A snapshot holds one complex sample of each of the 16 elements. It arrives as
four beats with ``s_axis_tuser`` = 0. Beat *k* (k = 0 to 3) carries elements
4k to 4k+3, and element 4k+m sits in ``s_axis_tdata[24m+23:24m]``:

================= ===========================================
Bits of the field Content
================= ===========================================
[11:0]            in-phase sample I, two's complement
[23:12]           quadrature sample Q, two's complement
================= ===========================================

``s_axis_tlast`` must be 1 on beat 3 and 0 on beats 0 to 2. The block counts
snapshot beats since the last beat that had ``tlast`` = 1, or since the end of
a link reset. A beat with ``tlast`` = 1 closes a snapshot. The snapshot is
accepted only if that beat is exactly its fourth beat. Any other group of beats
closed by ``tlast`` is discarded and counted in ``DROPS.misaligned``, in every
state of the block, and the count starts again with the next beat. This way a stream that was cut in the
middle of a snapshot, for example by a reset of one domain, realigns at its
next ``tlast``.

Snapshot beats are accepted at any time and never stall the stream while the
block is stopped, initializing or running BIST. In those states every snapshot
is discarded without being counted. Accumulation begins with the first
snapshot whose fourth beat is read from the FIFO after initialization has
finished, so the first block always starts on a snapshot boundary.

While running, the block takes one snapshot per slot of 72 ``clk`` cycles.
A faster stream is slowed down by ``s_axis_tready``.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``s_axis_tuser`` = 1 is a configuration beat. It is a packet of its
own, and ``s_axis_tlast`` is ignored on it. It may come between snapshots or
between the beats of a snapshot, and it does not count as a snapshot beat.

========== ========================
Bits       Field
========== ========================
[95:88]    opcode
[87:64]    address
[63:0]     data
========== ========================

====== ================= ===========================================================================
Opcode Name              Action
====== ================= ===========================================================================
0x01   register write    writes ``data`` to the register at ``address``
0x02   register read     sends the register at ``address`` on the egress stream (``data`` ignored)
0x03   steering write    writes ``data`` to steering word ``address``, see below
0x04   BIST start        starts the memory BIST (``address`` and ``data`` ignored)
other  --                discarded and counted in ``DROPS.bad_packet``
====== ================= ===========================================================================

Configuration beats are executed in arrival order. Writes never stall the
stream. A register read waits at the head of the FIFO until the egress has
room for its answer, so the stream can stall behind a read while
``m_axis_tready`` is low. Each read is answered exactly once, in order, unless a link reset drops it
first.

A steering write is executed only while the block is stopped and BIST is not
running. At any other time (initializing, running, BIST) it is discarded and
counted in ``DROPS.steering_refused``, and the stream keeps flowing. Address
bits [9:8] select the steering memory *m* (elements 4m to 4m+3) and bits [7:0]
the bin. Bits [23:10] must be 0, otherwise the beat counts as a bad packet in
every state, and never as a refused steering write.
The data word holds element 4m+e in bits [16e+15:16e], with the in-phase part
in the low byte and the quadrature part in the high byte, both two's complement
with 8 bits.

Bins 0 to 127 are the direct-ray bins and bins 128 to 255 the mirrored
(sea-reflected) bins. The steering table must be loaded after every BIST run,
because BIST overwrites every memory.

A BIST start is executed only while the block is stopped and no BIST is
running; otherwise it is counted in ``DROPS.bad_packet``.

Registers
---------

Registers are 64 bits wide. Unused bits read as 0 and ignore writes. A write
to a read-only register or to an address that is not listed is ignored and
counted as a bad packet. A read of an address that is not listed is answered
with 0 and counted as a bad packet.

======= ============= ==== ====================== =====================================================
Address Name          Type Reset value            Fields
======= ============= ==== ====================== =====================================================
0x000   ``ID``        RO   0x004D4F4442555259     ASCII "MODBURY"
0x001   ``CONTROL``   RW   0                      [0] ``run``
0x002   ``STATUS``    RO   0                      see below
0x003   ``BIST``      RO   0                      [2L+7:0] ``fail`` per memory, [16] ``done``, [17] ``pass``
0x004   ``BETA``      RW   0xE000                 [15:0] forgetting factor beta, unsigned Q0.16
0x005   ``FLOOR``     RW   16                     [4:0] determinant floor shift F
0x006   ``SMOOTH``    RW   0x401                  [3:0] fast shift ``af``, [11:8] slow shift ``as``
0x007   ``LOCK_ON``   RW   0x0308000000           [31:0] threshold, [39:32] count
0x008   ``LOCK_OFF``  RW   0x0304000000           [31:0] threshold, [39:32] count
0x009   ``DROPS``     WC   0                      four saturating 16-bit counters, see below
0x00A   ``BLOCKS``    RO   0                      [31:0] blocks completed since ``run`` was set
======= ============= ==== ====================== =====================================================

``STATUS`` fields:

===== ================ =========================================================
Bit   Name             Meaning
===== ================ =========================================================
0     ``running``      accumulating blocks
1     ``init``         initialization pass in progress
2     ``bist_busy``    BIST in progress
3     ``locked``       lock detector is locked, the resolver tracks
4     ``det_low``      the last published update found det G at or below the floor
5     ``late``         an update missed its block boundary since ``run`` was set
6     ``history``      the tracker has a block accumulated after initialization
7     ``published``    a basis update has been published since ``run`` was set
===== ================ =========================================================

``DROPS`` fields: [15:0] ``steering_refused``, [31:16] ``report_dropped``,
[47:32] ``bad_packet``, [63:48] ``misaligned``. A write of any value to
``DROPS`` clears all four counters, and is not counted. A read does not clear
them. An event counted in the cycle of the clearing write is kept, so its
counter reads 1. A misaligned group is counted one ``clk`` cycle after its
closing beat leaves the FIFO, so a read or write of ``DROPS`` that directly
follows that beat, with no idle cycle between, neither sees nor clears it.

The ``BIST.fail`` bits hold the lanes' memories first, lane k's ``u_ram_re``
at bit 2k and ``u_ram_im`` at bit 2k + 1, then ``u_basis0``, ``u_basis1``, the
four steering memories and the two power memories. At L = 2 the order is:

=== =======================================
Bit Memory
=== =======================================
0   ``u_covariance/u_lane0/u_ram_re``
1   ``u_covariance/u_lane0/u_ram_im``
2   ``u_covariance/u_lane1/u_ram_re``
3   ``u_covariance/u_lane1/u_ram_im``
4   ``u_tracker/u_basis0``
5   ``u_tracker/u_basis1``
6   ``u_resolver/g_steer[0].u_steer``
7   ``u_resolver/g_steer[1].u_steer``
8   ``u_resolver/g_steer[2].u_steer``
9   ``u_resolver/g_steer[3].u_steer``
10  ``u_resolver/u_power_fast``
11  ``u_resolver/u_power_slow``
=== =======================================

Writes to ``BETA``, ``FLOOR``, ``SMOOTH``, ``LOCK_ON`` and ``LOCK_OFF`` take
effect at the first block boundary after the write leaves the FIFO, or at
``run`` if the block is stopped. Snapshots wait in the FIFO for their slots, so
a write that follows a block's last snapshot by at most two snapshots can take
effect at that block's boundary or the next. A forgetting factor above 0.9375
(0xF000) is allowed, but the tracker's stored sums can then saturate after a
drop in signal level.

Run, stop and initialization
----------------------------

After reset the block is stopped. Writing ``CONTROL.run`` = 1 while stopped
starts the initialization pass, which takes about 300 cycles and sets
``STATUS.init``. ``CONTROL.run`` reads 1 during initialization. It writes both
basis memories with W = (e1, e2) and C = 0, clears both power memories and the
tracker's G, exponent and history flag, resets the lock detector to unlocked
and the acquisition sweep to the direct half, and clears ``STATUS.late``,
``STATUS.det_low``, ``STATUS.published`` and ``BLOCKS``. The block then runs.

Writing ``run`` = 0 while running or initializing stops the block at once. The
block being accumulated and any tracker update or resolver sweep in progress
are abandoned. A report already handed to the egress is still sent. A stop
leaves the ``STATUS`` bits 3 to 7 and ``BLOCKS`` as they are until the next
``run``. Writing ``run`` = 1 while running, or ``run`` = 0 while stopped,
changes nothing. Writing ``run`` = 1 while BIST runs is ignored and counted as
a bad packet, and ``CONTROL.run`` keeps reading 0.

A block is 64 accepted snapshots. The tracker works on a block only after it
has been wholly accumulated since initialization, and the resolver sweeps only
after the first basis update has been published. With a steady stream the
first report therefore leaves during the third block after ``run``.

Egress stream
-------------

The egress sends two kinds of packet, never interleaved beat by beat. A
register read answer is a single beat with ``m_axis_tuser`` = 1 and
``m_axis_tlast`` = 1 that carries the 64-bit register value. A report is 11
beats with ``m_axis_tuser`` = 0 and ``m_axis_tlast`` = 1 on the last beat.

When both are waiting at the end of a packet, the read answer goes first. The
egress holds one read answer. A read behind it waits in the FIFO, and its
answer and a report that is ready when the held answer leaves go in either
order. The egress holds one report. A report that is ready before the last
beat of the previous one has moved into the egress's two output registers is
dropped and counted in ``DROPS.report_dropped``. A dropped report
still takes its report number, so the host sees the gap.

Report
~~~~~~

==== ============ =====================================================================
Beat Bits         Content
==== ============ =====================================================================
0    [63:56]      0xA5, report marker
0    [55:48]      flags: [0] locked, [1] tracking sweep, [2] mirrored half swept
                  (acquisition), [3] det_low, [4] late, [7:5] 0
0    [47:40]      direct peak bin (0 to 127)
0    [39:32]      mirrored peak bin (128 to 255)
0    [31:0]       report number since ``run``, starting at 0
1    [31:0]       smoothed direct-path power
1    [63:32]      smoothed mirrored-path power
2    [15:0]       direct power split, direct / (direct + mirrored) in unsigned Q0.16
2    [47:16]      slow projection average at the direct peak bin
2    [55:48]      basis exponent Eg, see the arithmetic specification
2    [63:56]      0
3-10 see below    direct-path weights
==== ============ =====================================================================

Beat 3+k carries weights 2k and 2k+1: weight 2k in bits [31:0] and weight
2k+1 in bits [63:32], each with the in-phase part in the low 16 bits and the
quadrature part in the high 16 bits, two's complement.

The numbers are defined bit for bit in the arithmetic specification.

Resets
------

``rst_n`` and ``desp_rst_n`` are asserted asynchronously and released
synchronously inside the block. Each must be held low for at least two cycles
of its own clock, with that clock running. Either reset may be asserted at any
time, alone or together with the other.

``rst_n`` resets the whole block: registers to their reset values, the block
stopped, the FIFO empty. It also holds the ingress link in reset, so
``s_axis_tready`` falls at once and no beat is accepted until the core is out
of reset. ``m_axis_tvalid`` is 0 during reset. The bus pipeline has no reset
and keeps passing ``soft_in`` to ``soft_out``.

``desp_rst_n`` alone resets the ingress link and nothing else. ``s_axis_tready``
falls at once. The core sees the request through a synchronizer and then, in
its own clock: discards the snapshot being assembled, empties the FIFO, its
eight entries and the beat waiting at its head (up to nine beats, configuration
beats and a waiting register read too), and acknowledges. A snapshot
that was complete before the request, and the block state, are kept, and a
running block continues with the next accepted snapshot. ``s_axis_tready``
rises again once the acknowledgement has been seen by the despreader side and
withdrawn, about eight cycles of the slower clock after the later of the
release and the request.

After either reset the block accepts a beat in the first cycle in which
``s_axis_tready`` is 1, and a configuration write in that cycle takes effect.

Memory BIST
-----------

The BIST start opcode runs March C- at speed through the BIST port of all 2L + 8
memories (12 at L = 2) in parallel, with solid backgrounds of all zeros and all ones. A
two-port memory is tested through port A and then through port B. A run takes
about 5,200 cycles, during which ``STATUS.bist_busy`` is 1. At the end
``BIST.done`` is set, ``BIST.fail`` holds one sticky bit per memory and
``BIST.pass`` is 1 when no bit is set. A new run clears the result first: a
register read that follows the BIST start beat in the stream already sees
``STATUS.bist_busy`` = 1 and ``BIST`` = 0.
BIST leaves every memory with unspecified contents, so the steering table must
be loaded again before ``run``.
