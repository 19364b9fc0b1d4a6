Modbury-SST microarchitecture
=============================

This document describes how the RTL is divided into units and how the units
talk to each other. Port names given here are binding, so that the units can
be built and tested apart and then joined in ``modbury_sst``.

Units and instances
-------------------

================================ ====================== =====================================================
Instance                         Module                 Content
================================ ====================== =====================================================
``u_ingress``                    ``ingress``            async FIFO, link reset handshake, snapshot assembly
``u_config``                     ``config_regs``        registers, run state, counters, packet execution
``u_covariance``                 ``covariance``         slot and block control, ``u_lane0`` .. ``u_lane{L-1}``
``u_covariance/u_lane*``         ``cov_lane``           one lane: multiplier, read-add-write, two RAMs
``u_tracker``                    ``tracker``            gather, update, ``u_reciprocal``, ``u_basis0/1``
``u_tracker/u_reciprocal``       ``reciprocal``         table seed and two Newton-Raphson steps
``u_resolver``                   ``resolver``           sweep, power averages, solve, weights, lock
``u_egress``                     ``egress``             report buffer, read answers, skid buffer
``u_mbist``                      ``mbist``              March C- sequencer
``u_bus``                        ``bus_pipeline``       two register stages of the soft-decision bus
``u_rst_core``                   ``reset_sync``         release of ``rst_n`` into ``clk``
``u_desp_clk_mux``               ``clock_mux``          puts the ingress write side on ``clk`` in test mode
================================ ====================== =====================================================

Wrappers and primitives: ``sram_2p_256x32``, ``sram_1p_64x64``,
``sram_1p_256x64``, ``sram_1p_256x32``, ``clock_gate``, ``clock_mux``,
``reset_sync`` and ``sync_2ff``. The package ``modbury_pkg`` holds the
parameters (``LANES`` among them), opcodes and register addresses.

Every unit that holds a memory wrapper or more than a few registers contains
its own root clock gate, an instance ``u_cg`` of ``clock_gate``, whose enable
comes from a few registers on the free-running ``clk`` inside the unit. Finer
gates come from the synthesis of ordinary register enables.

Clocks and resets inside the core
---------------------------------

Every unit receives ``clk``, the synchronized core reset ``rst_n`` (active
low, asynchronous assertion, released by ``u_rst_core``), ``scan_en`` for the
test enable of its clock gates, and ``test_mode`` where it needs it. The
ingress alone sees ``desp_clk`` (after ``u_desp_clk_mux``) and the raw resets.

Memory wrappers
---------------

Each wrapper registers the address, controls and write data (launch
registers) before the macro, and captures DOUT in a register after it, so a
read presented in cycle c returns data in cycle c + 3. The wrapper ties
``*_DLY`` to 1 and every ``*_BM`` bit to 1, drives ``BIST_CLK`` from the same
net as ``CLK``, and holds the BIST comparator and its sticky fail flag.

========================= ==== ====================================================
Wrapper port              Dir  Meaning
========================= ==== ====================================================
``clk``, ``rst_n``        in
``read``, ``read_address``  in   one-port wrappers: read request (port A on ``sram_2p_256x32``)
``write``, ``write_address``, ``write_data``  in   write request (port B on ``sram_2p_256x32``; one-port wrappers share the port, write wins)
``read_data``             out  captured DOUT, valid three cycles after the request
``bist_*``                in   the BIST bus, see below
``fail``                  out  sticky BIST fail flag
========================= ==== ====================================================

One-port wrappers have a single ``address`` with ``read`` and ``write``.

BIST bus
--------

``u_mbist`` drives one bus to every wrapper:

==================== =============================================================
Signal               Meaning
==================== =============================================================
``bist_active``      BIST in progress (registered); opens the unit clock gates
``bist_enable``      to the macros' ``BIST_EN`` pins (registered)
``bist_port_b``      0 tests port A, 1 tests port B of the two-port macros
``bist_select``      macro access this cycle (to ``BIST_MEN``)
``bist_write``       write this cycle (to ``BIST_WEN``), else read (``BIST_REN``)
``bist_address[7:0]`` word address; a 64-word macro is accessed only below 64
``bist_data``        background bit, replicated over the word
``bist_compare``     compare the captured word with ``bist_expect`` this cycle
``bist_expect``      expected background bit for the compare
``bist_clear``       clears every fail flag (one cycle at start)
==================== =============================================================

``u_mbist`` drives ``bist_compare`` and ``bist_expect`` two cycles after the
read, and each wrapper registers them once more, so that the compare meets the
wrapper's capture register three cycles after the read without a path across
the die.

Ingress to core
---------------

=================================== ==== ===============================================================
Signal                              Dir  Meaning
=================================== ==== ===============================================================
``snapshot_valid``                  out  a whole snapshot waits in the hold buffer
``snapshot_data[383:0]``            out  element e in bits [24e+23:24e], I low, Q high
``snapshot_take``                   in   one-cycle pulse: the covariance took the snapshot
``accept_snapshots``                in   the block is running; otherwise snapshots are dropped
``config_valid``                    out  a configuration beat is at the head
``config_opcode[7:0]``, ``config_address[23:0]``, ``config_data[63:0]``  out
``config_ready``                    in   the beat is consumed in this cycle
``misaligned``                      out  one-cycle pulse per discarded group of beats
=================================== ==== ===============================================================

Configuration
-------------

``u_config`` executes configuration beats, keeps the registers and the run
state (stopped, init, running) and drives:

* ``running`` (level), ``init_start`` (pulse on entry to init); it leaves init
  when both ``tracker_init_done`` and ``resolver_init_done`` have been seen;
* the active parameters ``beta[15:0]``, ``floor_shift[4:0]``,
  ``fast_shift[3:0]``, ``slow_shift[3:0]``, ``lock_on_threshold[31:0]``,
  ``lock_on_count[7:0]``, ``lock_off_threshold[31:0]``, ``lock_off_count[7:0]``,
  copied from the registers at ``init_start`` and at each ``block_end``;
* the steering write port ``steering_write``, ``steering_address[9:0]``,
  ``steering_data[63:0]``, only while stopped and BIST is idle;
* ``bist_start`` (pulse) to ``u_mbist``;
* read answers ``answer_valid``, ``answer_data[63:0]`` with ``answer_ready``
  from ``u_egress``; a read beat is consumed only in a cycle with
  ``answer_ready`` = 1.

Covariance and lanes
--------------------

``u_covariance`` starts a slot when ``running`` is 1 and ``snapshot_valid`` is
1 and the previous slot has finished. A slot is 72 cycles at L = 2: each lane
reads one entry per cycle on 68 cycles (row-major within the lane) and writes
the sum back on port B a few cycles later. After the 64th slot of a block it
pulses ``block_end`` once the last write has landed, toggles the bank, and
presents ``dmax[29:0]``, the largest diagonal entry of the finished block.

Port A of each lane is free in every cycle in which the lane is not reading
for accumulation, and the tracker may read the other bank then:

================================ ==== ===================================================
Signal (per lane k)              Dir  Meaning
================================ ==== ===================================================
``gather_request[k]``            in   tracker wants a read of lane k
``gather_address[k][6:0]``       in   local entry index; the bank is the finished block's
``gather_grant[k]``              out  request taken this cycle
``gather_valid[k]``              out  read data valid, a fixed latency after the grant
``gather_data[k][63:0]``         out  entry, I in [31:0], Q in [63:32]
================================ ==== ===================================================

Tracker
-------

``u_tracker`` starts an update at each ``block_end`` once it has history (a
block finished after init), and publishes at the next ``block_end``. It owns
both basis memories. The resolver reads the published memory through a port
that the tracker serves on even cycles of its phase counter:

================================ ==== ===================================================
Signal                           Dir  Meaning
================================ ==== ===================================================
``basis_read``                   in   resolver read request, only when ``basis_slot`` is 1
``basis_address[5:0]``           in   word of the published memory
``basis_slot``                   out  the resolver may issue a read in this cycle
``basis_data[63:0]``             out  word, three cycles after the request
``published``                    out  a basis has been published since init
``h11``, ``h22``, ``h12_re``, ``h12_im`` [15:0]  out  published G, reduced to 16 bits
``basis_exponent[7:0]``          out  Eg
``det_low``, ``late_pulse``, ``history``  out  status
``init_done``                    out  initialization pass finished (level until next start)
================================ ==== ===================================================

Resolver
--------

``u_resolver`` starts a sweep at each ``block_end`` when ``published`` is 1,
and hands a whole report to the egress:

================================ ==== ===================================================
Signal                           Dir  Meaning
================================ ==== ===================================================
``report_valid``                 out  one-cycle pulse, the report is on ``report_data``
``report_data[703:0]``           out  beat k in bits [64k+63:64k]
``locked``                       out  lock detector state
``init_done``                    out  initialization pass finished
================================ ==== ===================================================

Egress
------

``u_egress`` holds one report and one read answer, and sends them through a
two-entry skid buffer whose outputs are registers. It pulses
``report_dropped`` for a report that arrives while the previous one is still
being sent.

Timing rules for the RTL
------------------------

* Macro DOUT drives only the wrapper's capture register.
* The lane read-add-write starts from the capture register and ends at the
  write launch register, in one cycle.
* Multipliers wider than 16 x 16 are pipelined over two cycles or more, and a
  product feeds an accumulator through a register.
* Egress outputs, ``s_axis_tready`` and ``soft_out`` come straight from
  registers. ``m_axis_tready`` and every other input from outside go into a
  register before any other logic, except ``s_axis_tvalid`` and
  ``s_axis_tdata``, which feed the FIFO write directly, and ``m_axis_tready``,
  which drives only the load enables of the egress output and skid registers.
* No multicycle path is planned.
