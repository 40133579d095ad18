Greenshank-PAU design plan
==========================

Greenshank-PAU is the peer access unit of one fabric port. Requests and write data flow west to east, from the fabric
port through the ingress, the lanes and the egress to the memory controller. Read data and completions flow east to west.
The block is one flat level on ASAP7 at 1.41 GHz with 44 SRAMs at four lanes and the thermal sensor macro.
The ports and registers are specified in the interface document; this document covers the inside.

Units
-----

Every unit is one module in ``rtl/``. Shared sizes, encodings and structures are in ``pau_pkg``. Internal resets are
synchronous and active low (``rst_n``), one per clock domain, from ``pau_reset_sync``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``greenshank_pau``
     - all
     - Top level: port skid buffers, units, sensor macro ``u_sensor``, scan ports.
   * - ``pau_skid``
     - any
     - Two-entry skid buffer; ``in_ready`` comes from a flop.
   * - ``pau_reset_sync``
     - any
     - Two-flop reset synchroniser.
   * - ``pau_ingress``
     - core
     - Header check, steering, staging slot allocation (``pau_slot_map``), per-lane queues of staged beats.
   * - ``pau_staging``
     - core
     - Write-data staging: eight ``pau_sram_128x64``, one write port (ingress) and one read port (egress).
   * - ``pau_lane``
     - core
     - Header queue, H0 to H2 with the tag tables, overflow table and order state, line engine, response path.
   * - ``pau_egress``
     - core
     - Per-lane line queues, round-robin arbiter, staging read, memory request skid buffer.
   * - ``pau_response``
     - core
     - Memory response skid buffer, id decode to the lanes, read-data pipeline to the completion unit.
   * - ``pau_completion``
     - core
     - Completion queue and merge of data, write, error and duplicate completions onto ``fab_cpl_*``.
   * - ``pau_cfg_port``
     - cfg
     - Register port, address decode, handshakes to the core and sensor domains.
   * - ``pau_core_regs``
     - core
     - Core side of the register handshake, ``CONTROL``, ``STATUS``, counters, table accesses to the lanes.
   * - ``pau_ts_ctrl``
     - ts
     - Sensor side of the register handshake, conversion control, code capture, alarm register.
   * - ``pau_sync``
     - any
     - Two-flop synchroniser.
   * - ``pau_clock_gate``
     - any
     - Clock gate with test enable (``scan_en``), the kit's ICG cell.
   * - ``pau_sram_256x34``, ``pau_sram_256x64``, ``pau_sram_128x64``, ``pau_sram_64x64``
     - core
     - SRAM wrappers around ``fakeram7_256x34``, ``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``.

Unit interfaces
~~~~~~~~~~~~~~~

The structures ``header_t``, ``line_t``, ``status_cpl_t``, ``result_t`` and ``tag_word_t`` are defined in
``pau_pkg``. Arrays indexed by lane are unpacked, ``[LANES]``.

SRAM wrappers. ``pau_sram_256x34`` and ``pau_sram_256x64`` are single-port: ``clk``, ``enable``, ``write``,
``addr``, ``wdata``, ``rdata``. ``pau_sram_128x64`` and ``pau_sram_64x64`` have one read and one write port on one
clock: ``clk``, ``read``, ``raddr``, ``rdata``, ``write``, ``waddr``, ``wdata``, and ``wmask`` on ``pau_sram_64x64``
only. Read data is valid in the cycle after the read and holds until the next read. A read of the word written at the
same edge returns the old word. The 128x64 macro is written whole words only, so a word never holds more than one
owner's fields.

Ingress to lane ``L``: ``hdr_valid[L]``, ``hdr_ready[L]``, ``hdr[L]`` (``header_t``). Staged beats of that lane, in
arrival order: ``beat_valid[L]``, ``beat_slot[L]``, ``beat_last[L]``, ``beat_pop[L]`` (from the lane). Slots freed by a
lane: ``lane_free_valid[L]``, ``lane_free_slot[L]``; by the egress: ``egress_free_valid``, ``egress_free_slot``.

Lane to egress: ``line_valid[L]``, ``line_ready[L]``, ``line[L]`` (``line_t``). Staging read: ``staging_read``,
``staging_raddr``, ``staging_rdata`` one cycle later.

Response unit to every lane: ``rsp_valid``, ``rsp_id``, ``rsp_error``. A lane that owns the id gives its result
``RSP_LATENCY`` cycles later on ``result_valid[L]`` and ``result[L]`` (``result_t``); the read data reaches the
completion unit in that same cycle. A response produces at most one result. A stray response produces none and pulses
``ev_stray[L]``.

Lane to completion unit: ``status_valid[L]``, ``status_ready[L]``, ``status[L]`` (``status_cpl_t``).

Core registers to lane: ``table_req[L]``, ``table_write``, ``table_decoder`` (1 for the decoder, 0 for permission),
``table_addr[9:0]`` (local source index or segment), ``table_wdata[63:0]`` (permission: {1'b0, parity, mask}),
``table_ack[L]`` (one-cycle pulse), ``table_rdata[L]``. The request holds until its acknowledge.

Event pulses to the counters: ``ev_request`` (ingress), ``ev_line`` (egress), ``ev_duplicate[L]``,
``ev_access_error[L]``, ``ev_parity_error[L]``, ``ev_stray[L]`` (lanes), ``ev_memory_error`` and ``ev_stray_id``
(response unit, for an id whose lane does not exist). Lanes give ``sweep_done[L]``.
