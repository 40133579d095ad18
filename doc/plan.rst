Greenshank-PAU design plan
==========================

Greenshank-PAU is the peer access unit of one fabric port. Requests and write data flow west to east, from the fabric
port through the ingress, the lanes and the egress to the memory controller. Read data and completions flow east to west.
The block is one flat level on ASAP7 at 1.41 GHz with six lanes, 56 SRAMs and the thermal sensor macro. A second
speed grade runs ``clk_core`` at 1.5 GHz on the same outline and pins (see *Speed grade*).
What is seen at the ports and registers is specified in *Greenshank-PAU interface*, which binds where the two differ.

Each request is steered by its source ID to one of ``LANES`` lanes. A lane checks the source's permission word, maps the
address through its copy of the segment decoder, looks the key {``src``, ``tag``} up in its tag table and reads the
source's sequence number, all in one pass through a three-stage header pipeline. It then issues the request's lines at
one line every four cycles. Four lanes would give one 64-byte line per cycle, which is what the egress can take, and
the six lanes of this block hold that rate when sources do not spread evenly.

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
     - Top level: reset synchronisers, units, sensor macro ``u_sensor``, scan ports (tied low until the chains are
       stitched in layout).
   * - ``pau_skid``
     - any
     - Two-entry skid buffer; ``in_ready`` comes from a flop. Used at the fabric request, fabric completion and memory
       request ports and for the egress line queues.
   * - ``pau_fifo``, ``pau_lane_fifo``
     - core
     - Queues in flops: the staged-beat queues of the ingress, and the header, line-engine and status queues of a lane
       (one clock gate an entry).
   * - ``pau_round_robin``
     - core
     - Round-robin arbiter, used by the egress and the completion merge.
   * - ``pau_reset_sync``
     - any
     - Two-flop reset synchroniser.
   * - ``pau_ingress``
     - core
     - Fabric request skid buffer, header check, steering, per-lane header registers and staged-beat queues.
   * - ``pau_slot_map``
     - core
     - Free map of the 128 staging slots, with two slots held ready for the ingress.
   * - ``pau_staging``
     - core
     - Write-data staging: eight ``pau_sram_128x64``, one write port (ingress) and one read port (egress).
   * - ``pau_lane``
     - core
     - One lane: header queue, the units below, and the tag, table and order-state macros.
   * - ``pau_lane_lookup``
     - core
     - Header stages H0 to H2, stall and re-read control, status completion queue.
   * - ``pau_lane_way``
     - core
     - One tag table way: its macro, read and write port selection, previous-write (H3) register and bypass.
   * - ``pau_lane_overflow``
     - core
     - Eight-entry overflow table in flops, searched in parallel with the two ways.
   * - ``pau_lane_order``
     - core
     - Order-state macros with their bypass.
   * - ``pau_lane_tables``
     - core
     - Permission slice and decoder copy, with register access in free cycles.
   * - ``pau_lane_response``
     - core
     - Response path of the lane: entry read, count-down and error collection, write-back or free, result.
   * - ``pau_lane_line_engine``
     - core
     - Request and discard queue, line issue, beat pops and slot returns of discarded writes.
   * - ``pau_lane_sweep``
     - core
     - Zeroes the tag sets and order words after core reset.
   * - ``pau_egress``
     - core
     - Per-lane line queues, round-robin arbiter, staging read, memory request skid buffer.
   * - ``pau_response``
     - core
     - Memory response port register with a credit ready, id broadcast to the lanes, read-data pipeline.
   * - ``pau_completion``
     - core
     - Result queue with read data, merge of results and status completions onto ``fab_cpl_*``.
   * - ``pau_cfg_port``
     - cfg
     - Register port, address decode, handshakes to the core and sensor domains, quiet interval after reset.
   * - ``pau_core_regs``
     - core
     - Core side of the register handshake, ``CONTROL``, ``STATUS``, counters, table accesses to the lanes.
   * - ``pau_ts_ctrl``
     - ts
     - Sensor side of the register handshake, conversion control, code capture, threshold alarm, alarm register.
   * - ``pau_sync``
     - any
     - Two-flop synchroniser without reset.
   * - ``pau_clock_gate``
     - any
     - Clock gate with test enable (``scan_en``) on the kit's LVT ICG cell (``ICGx1_ASAP7_75t_L``), like the flops and the clock tree.
   * - ``pau_sram_256x34``, ``pau_sram_256x64``, ``pau_sram_128x64``, ``pau_sram_64x64``
     - core
     - SRAM wrappers around ``fakeram7_256x34``, ``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``.

Unit interfaces
~~~~~~~~~~~~~~~

The structures ``header_t``, ``line_t``, ``status_cpl_t``, ``result_t`` and ``tag_word_t`` are defined in
``pau_pkg``. Arrays indexed by lane are unpacked, ``[LANES]``. ``LOCAL_BITS`` is the width of a source's index within
its lane, 10 at six lanes (683 sources).

SRAM wrappers. ``pau_sram_256x34`` and ``pau_sram_256x64`` are single-port: ``clk``, ``enable``, ``write``,
``addr``, ``wdata``, ``rdata``. ``pau_sram_128x64`` and ``pau_sram_64x64`` have one read and one write port on one
clock: ``clk``, ``read``, ``raddr``, ``rdata``, ``write``, ``waddr``, ``wdata``, and ``wmask`` on ``pau_sram_64x64``
only. Read data is valid in the cycle after the read and holds until the next read. A read of the word written at the
same edge returns the old word. The 128x64 macro is written whole words only, so a word never holds more than one
owner's fields.

Ingress to lane ``L``: ``hdr_valid[L]``, ``hdr_ready[L]``, ``hdr[L]`` (``header_t``). Staged beats of that lane, in
arrival order: ``beat_valid[L]``, ``beat_slot[L]``, ``beat_last[L]``, ``beat_pop[L]`` (from the lane). Slots freed by a
lane: ``lane_free_valid[L]``, ``lane_free_slot[L]``. Slots freed by the egress: ``egress_free_valid``, ``egress_free_slot``. The
top level gives the ingress ``open``, which is ``CONTROL.enable`` and the end of every lane's sweep.

Lane to egress: ``line_valid[L]``, ``line_ready[L]``, ``line[L]`` (``line_t``). Staging read: ``staging_read``,
``staging_raddr``, ``staging_rdata`` one cycle later.

Response unit to every lane: ``rsp_valid``, ``rsp_id``, ``rsp_error``. A lane that owns the id gives its result
``RSP_LATENCY`` (3) cycles later on ``result_valid[L]`` and ``result[L]`` (``result_t``). The read data reaches the
completion unit on ``rsp_data`` in that same cycle. A response produces at most one result. A stray response produces
none and pulses ``ev_stray[L]``. The completion unit returns its fill level and pops to the response unit as
``queue_count[3:0]`` and ``queue_pop``, from which the response unit computes its credit. Both units also take
``swept``.

Lane to completion unit: ``status_valid[L]``, ``status_ready[L]``, ``status[L]`` (``status_cpl_t``).

Register handshakes. ``pau_cfg_port`` holds the command on ``cmd_write``, ``cmd_addr[15:0]`` and ``cmd_wdata[31:0]``
and raises ``core_req`` or ``ts_req``. ``pau_core_regs`` takes ``core_req`` on its input ``cfg_req`` and answers on
``core_ack`` and ``core_rdata[31:0]``. ``pau_ts_ctrl`` takes ``ts_req`` on its input ``cfg_req`` and answers on
``ts_ack`` and ``ts_rdata[31:0]``. Each receiver synchronises the request itself, and ``pau_cfg_port`` synchronises
both acknowledges. ``pau_core_regs`` also takes ``sweep_done[L]`` and gives ``enable`` and ``parity_invert`` (the
latter is used inside it and left open at the top level). ``pau_ts_ctrl`` drives the sensor on ``sensor_start`` and
takes ``sensor_code``, ``sensor_done`` and ``sensor_alarm``. It drives the pin ``ts_alarm``.

Core registers to lane: ``table_req[L]``, ``table_write``, ``table_decoder`` (1 for the decoder, 0 for permission),
``table_addr[LOCAL_BITS-1:0]`` (local source index, or the segment in the low eight bits), ``table_wdata[63:0]``
(permission: ``{1'b0, parity, mask}`` in bits 33:0), ``table_ack[L]`` (one-cycle pulse), ``table_rdata[L]``. The
request holds until its acknowledge, or until the register port's request falls, which cancels it. From release
2.2 a ``DECODER`` write that has reached the lanes is held instead until every lane has written its copy.

Event pulses to the counters: ``ev_request`` (ingress), ``ev_line`` (egress), ``ev_duplicate[L]``,
``ev_access_error[L]``, ``ev_parity_error[L]``, ``ev_stray[L]`` (lanes), ``ev_memory_error`` and ``ev_stray_id``
(response unit, for an id whose lane does not exist). Lanes give ``sweep_done[L]``.

Pipeline
--------

Ingress
~~~~~~~

A beat that the fabric port accepts enters the port skid buffer. The next stage, a second two-entry skid buffer,
registers the beat with its steering: the lane, which is the sum of the base-``LANES`` digits of ``src`` modulo
``LANES``, and the index ``src / LANES``. At six lanes these are real arithmetic (4095 is 30543 in base 6, so the lane
takes four divisions by six and a five-digit sum), about 25 gate levels at the slow corner. The lane is therefore read
from a constant 4,096-entry table that the package builds from the digit rule, which synthesis maps at about half that
depth, and both results are registered before the accept logic uses them. In the cycle after that the ingress frames
the beat. A beat that does not continue a write is a header, and the lane is held for the rest of a write's beats.
The header check (alignment, ``len``) is made here and travels with the header as ``bad``. Every lane's room is
judged in parallel and the steered lane picks its own. A header loads the lane's one-entry header register, and the
lane moves it into its four-entry header queue. The core-domain register unit steers a table access's source the
same way, in a decode cycle of its own.

Every write beat takes a staging slot from the slot map, is written to staging at that slot in the cycle it is
accepted, and queues {slot, last} in its lane's 32-entry beat queue. The slot map keeps a 128-bit free map and holds two
free slots ready, so the map update does not wait for the late accept. The free map bounds the staged beats, so six
beat queues of 32 never fill together. A
beat waits in the skid buffer until its lane, its beat queue and the slot map can all take it, and ``fab_req_ready``
then falls because the skid buffer's spare entry is full.

Header stages
~~~~~~~~~~~~~

H0 is the cycle in which the head of the header queue addresses every table of the lane at once:

.. list-table::
   :header-rows: 1

   * - Table
     - Address
   * - Tag table, both ways
     - set = ``key[6:0] ^ key[13:7] ^ key[20:14] ^ key[25:21]``, with key = {``src``, ``tag``}
   * - Order state
     - macro ``index[9]``, word ``index[8:3]``, byte ``index[2:0]``
   * - Permission slice
     - macro ``index[9:8]``, word ``index[7:0]``
   * - Decoder copy
     - segment ``addr[51:44]``

Here ``index`` is ``src / LANES``, the source's place in its lane. H1 is the cycle in which the words arrive, the *tag
cycle*. The key is compared with both ways and, in parallel, with the eight entries of the overflow table. A match is a
hit, and the request is a duplicate. Otherwise the permission word's even parity, the decoder entry's ``valid`` and
``writable`` bits, the permission mask bit named by the entry's domain and the segment limit are checked. The result
is registered in H2.

In H2 a duplicate or a rejected request pushes one status completion into the lane's two-entry status queue, and
nothing is written. A request that passed is inserted: into way 0 if it is empty, else way 1, else the lowest free
overflow entry. The word written is {valid, key, write, lines remaining}. The source's order state is advanced by the
request's line count, and the request goes to the line engine with its sequence number, translated line address and
id. A dropped or rejected write also goes to the line engine, as a discard, so that its beats are freed in order.

Back-to-back headers of one key are where the pipeline has to be careful. A read sampled at the edge of a write returns
the old word, so H1 corrects the word it read by two writes. The first is the write being made in this cycle (H2's
insert, or the response path's write-back or free, which owns the port when it writes). The second is the write made at
the edge where H1's read was sampled, which the read missed and the way's H3 register holds. The order state is
bypassed the same way. Take three copies of key K entering H1 in cycles c, c+1 and c+2:

.. list-table::
   :header-rows: 1

   * - Cycle
     - H1
     - H2
     - What H1 sees
   * - c
     - K (first)
     -
     - empty way, so insert
   * - c+1
     - K (second)
     - K inserting
     - H2's insert, so duplicate
   * - c+2
     - K (third)
     - K (second), dropped
     - its read sampled the edge of the insert and shows the old word, but H3 holds the insert, so duplicate

Without the H3 register the third copy would be inserted a second time. The sets of the two writes are compared with
H1's set from flops, so the bypass adds one multiplexer level to the tag cycle. H1 takes H2's planned insert even in a
cycle in which H2 stalls, which is safe because H1 never moves while H2 stalls, and it keeps the stall out of the tag
cycle.

Stalls and re-reads
~~~~~~~~~~~~~~~~~~~

H2 stalls for one of three reasons, all known from flops at the start of the cycle:

- It inserts into a way whose write port the response path uses in this cycle (the write-port collision).
- It needs the line engine's queue, and that queue is full.
- It needs the status queue, and that queue is full.

H1 holds while H2 stalls, while its read is stale, and while the key's set is full (both ways valid, no free overflow
entry, no hit). Every hold re-reads the ways, the order state and the tables at H1's own set and source, because a
decision made on an older read would miss writes that have left the H3 register. H1 decides only on a read made in the
previous cycle.

From release 2.2 every register access to a lane's permission or decoder table raises a registered wait in that lane
in the cycle after it arrives, whether H0 kept it out or not, and in that cycle H0 reads nothing, as in a cycle of a
response read. A header that moves into H1 in that cycle is stale and re-reads in the next one. A table access
therefore waits one cycle at most, however busy the lane, and costs the lane's header stages one cycle, so a header
can leave one cycle late. The wait is taken from flops alone, which keeps it off the header stages' timed paths.

H0's read select is a register (``read_h1``), set a cycle ahead from flops: H1 holds a header and either H2 stalls,
the read is stale or a full-set stall goes on. In the first cycle of an H2 stall H0 still reads for the queue head, so
that read is thrown away, H0 re-reads for H1 in the next cycle and H1 is fresh again in the one after. An H2 stall
therefore costs H1 one more cycle than the stall itself. A full set is found in the tag cycle, too late for the select
as well, so in the first cycle of a full-set stall H0 reads for the next header in the queue and that read is thrown
away. From the next cycle on, H1 re-reads its own set in every cycle and decides again in every cycle until an entry is
freed, and the header that moves up after it loses one cycle to the same late select. Later headers of the lane wait
behind it. A full set that H1 sees while H2 stalls starts no full-set stall, since H1 decides only on the read after
the stall. The lookup unit testbench counts these cycles (streaming, one-cycle and three-cycle H2 stalls, a response
read, a full set, and a full set seen during a stall), since the lanes' four cycles a line hide them from the
top-level testbench.

The response path has priority on the read ports. In a cycle in which it reads a way, H0 reads nothing. A header
that moves into H1 in that cycle arrives stale and re-reads in the next cycle, and a header already held in H1
holds one more cycle. A response does not wait.

The write ports of the ways are owned by the response path in the cycle it writes back or frees. H2 stalls one cycle on
a collision, which is checked per way macro. Its decision stays valid, since the response path writes only entries that
a key holds and H2 inserts only into empty ones. Nothing is queued, so a way is free for a new key only once its free
has been written. Overflow entries are flops and have no port to collide on.

Overflow table
~~~~~~~~~~~~~~

Each lane has eight overflow entries in flops, with the same fields as a way word, searched by key in H1 in parallel
with the two ways. An entry takes an insert only when both ways of the set are valid. An entry that H2 is about to
fill counts as taken and as a match. Its memory id is {6, lane, 2'b00, entry, line} (see the interface document).

We size it as follows. At the rated load a lane takes a header every four cycles and, with a memory latency of about
141 cycles, holds about 35 one-line requests outstanding. A new key finds both ways of its set taken when at least two
of the other keys share its set. With λ = 35 / 128 = 0.27 keys per set that has a probability of
1 - e\ :sup:`-λ` (1 + λ), about 3%. Without the overflow table each such key stalls the lane until a response frees a
way, and the second review in *Design review* found that this holds 64-byte reads near 0.8 lines per cycle. With the table, about
one entry is in use on average, and all eight are busy with a probability of about 2 x 10\ :sup:`-5`.

Line engine
~~~~~~~~~~~

The line engine's four-entry queue takes requests and discards from H2 and serves them in order. A request issues its
lines one at a time into the lane's line register, at most one every four cycles, and only into an empty register, so
that ``line_ready`` reaches no beat pop. Line *i* carries ``addr + i``, id {lane, set, way, *i*} (or the overflow form),
``src`` and sequence number ``seq + i`` modulo 256. A write line issues only once its beat is at the head of the lane's
beat queue, and it pops that beat and carries its slot. A discard pops beats one a cycle as they arrive, returns their
slots to the slot map, and leaves at the beat marked last. A discard at the head of the queue therefore waits for late
beats of its write, and the lines behind it wait too.

Egress
~~~~~~

Each lane's line register feeds a two-entry queue in the egress (a skid buffer, so ``line_ready`` comes from a flop). A
round-robin arbiter moves one line a cycle into the arbiter register. A write line reads its staging slot in the cycle
it is granted, so the data arrives with the line one cycle later, and the slot is returned after that read. The line
and its data then enter the memory request skid buffer at the east port. A line waiting at a stalled memory port holds
no slot.

Responses and completions
~~~~~~~~~~~~~~~~~~~~~~~~~

A memory response enters a plain port register. There is no skid buffer, because nothing downstream stalls a response.
The register broadcasts the id to every lane, and each lane picks out its own. Inside the lane the response path takes
three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - R0
     - Read the way named by the id (priority over H0), or select the overflow entry.
   * - R1
     - Correct the word by the write of this cycle (R2's own, else H2's insert) and by H3, count the line down and OR
       in its error.
   * - R2
     - Write the entry back, or free it when no lines remain. Register the result.
   * - R2 + 1
     - The result leaves on ``result_valid``.

R1's bypass lets three back-to-back responses of one request each see the count left by the one before. A read line
gives a result with its own error. A write gives a result only at its last line, with the error of all its lines. A
response that reaches an invalid entry pulses ``ev_stray`` and gives no result. The read data travels beside the lane's
path in a three-stage pipeline (one stage placed mid-block), so it reaches the completion unit in the cycle of the
result. At most one response arrives a cycle, so at most one result leaves a cycle across all lanes.

The completion unit writes each result and its data into an eight-entry queue in the cycle it arrives. A round-robin
arbiter merges the queue head with the lanes' status queues, one completion a cycle, into the fabric completion skid
buffer. The response port works on credits. ``mem_rsp_ready`` is registered and is 1 only while the queue's fill level,
less a pop, plus the response that may arrive at the next edge, plus the four responses in the pipeline, is below
eight. Every response in flight counts as an entry, even one that will make none, so that the check needs no input pin.

Latency
~~~~~~~

Counted from the edge that accepts a header to the edge after which ``mem_req_valid`` is 1 for its first line, an idle
unit takes ten cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register the header or line enters
   * - 1
     - steering skid buffer (lane and index)
   * - 2
     - lane header register (framing, check)
   * - 3
     - lane header queue
   * - 4
     - H1 (tables read in H0)
   * - 5
     - H2
   * - 6
     - line engine queue
   * - 7
     - line register
   * - 8
     - egress line queue
   * - 9
     - arbiter register (staging read)
   * - 10
     - memory request skid buffer

The architecture budgeted ten cycles for the same stages without the steering stage, counting the port skid buffer as
one. The bench's latency run at six lanes measures the figure above for every read and write it sends (*Function at
six lanes* in the run records), so two of the twelve allowed cycles remain for transport stages that routing may need.

Memories
--------

At ``LANES`` = 6 each lane owns 683 or 682 sources, and its tables are eight macros: three permission slices (683 / 256,
rounded up; the third holds local indices 512 to 682), one decoder copy, two tag ways and two order-state macros
(683 / 512, rounded up). With the eight staging macros that is 6 x 8 + 8 = 56.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Per lane
     - At 6 lanes
     - Organisation
   * - Permission
     - ``fakeram7_256x34`` (1RW)
     - 4096 / ``LANES`` / 256, rounded up
     - 18
     - one word per source
   * - Segment decoder
     - ``fakeram_256x64`` (1RW)
     - 1
     - 6
     - 256 entries, a copy per lane, written to every copy
   * - Tag way
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 12
     - 128 sets, one entry per word
   * - Order state
     - ``fakeregfile_64x64`` (1R1W, bit mask)
     - 4096 / ``LANES`` / 512, rounded up
     - 12
     - eight 8-bit sequence numbers per word
   * - Write-data staging
     - ``fakeregfile_128x64`` (1R1W)
     - shared
     - 8
     - 128 slots, macro *m* holds bits 64\ *m* + 63 to 64\ *m* of every line

Word formats:

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
     - Contents
   * - Permission
     - 33, 32, 31:0
     - 0, even parity over bits 32:0, domain mask
   * - Decoder
     - 63:0
     - the decoder entry of the interface document, stored as written
   * - Tag way
     - 63, 62:37, 36, 35:32, 31, 30:0
     - valid, key {``src``, ``tag``}, write, lines remaining, sticky error, zero
   * - Order state
     - 8\ *b* + 7 to 8\ *b*
     - next sequence number of the source whose index has ``index[2:0]`` = *b*

The table sweep after core reset writes zero to every tag set and, through the bit mask, to every order word in 128
cycles. Register accesses to the permission and decoder tables take a cycle in which H0 leaves the macro alone, which
from release 2.2 comes one cycle after the access at the latest (see *Stalls and re-reads*), and are acknowledged two
cycles later with the word read. The permission macros and the decoder have no reset and keep their
contents across a core reset.

Every macro sits behind a wrapper with our own behavioural model. The platform's SRAM Liberty is typical-only, so the
constraints derate it by 10% either way and every timing figure that passes through an SRAM is an estimate. The access
is 218 ps (240 ps with the derate), setup 50 ps, and the inputs need about 50 ps of added hold delay.

Choice of LANES
---------------

The first synthesis counted cells at every value of ``LANES`` from 2 to 6, with the same script and constraints:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - SRAMs
     - Lines per cycle, min(``LANES`` / 4, 1)
   * - 2
     - 39,994
     - 38
     - 0.5
   * - 3
     - 47,365
     - 44
     - 0.75
   * - 4
     - 53,770
     - 44
     - 1
   * - 5
     - 61,019
     - 53
     - 1
   * - 6
     - 68,609
     - 56
     - 1

These counts were taken before the eight-entry overflow table of each lane was added. Six lanes come nearest the
planned 80,000 cells, so ``LANES`` is 6. The fifth and sixth lanes are not there for size: six lanes carry 1.5 lines per
cycle of lane capacity against the egress's one, so the block still takes one line per cycle when the sources do not
spread evenly over the lanes (for example when all traffic comes from sources of four lanes). Two or three lanes miss
the goal of 0.98 lines per cycle.

The first synthesis at six lanes, with the overflow tables and the steering stage, counts 72,425 cells (25,553
registers) and 56 SRAMs, and this is the planned size of the block from now on. Its records, the worst paths among
them, are in the run records (*Lane count from the first synthesis*). The timing side of every synthesis run rests on
the typical-only SRAM Liberty and is an estimate, while the cell counts are not affected.

Ordering and replay rules
-------------------------

The rules below were model-checked before the lane's tag and order logic was written. The models, their sizes and
what they leave out are in *Replay and ordering models*. The rules the models forced on us are in its section
Decisions. The outcomes at the ports are in *Greenshank-PAU interface*, section Fabric completion port.

- A key is outstanding from its insert in H2 until the response path has processed its last line and freed the entry.
  A copy whose key is outstanding is dropped with no memory access and no change of state, and gets one status 3
  completion. Duplicates are checked before every other check.
- Every copy that reaches the unit gets exactly one answer. A copy that arrives after the free runs again as a new
  request.
- A requester may reuse a tag only once every copy it sent has been answered. Waiting for the original's last
  completion is not enough, because a retry still in flight would then run after the free and deliver data to the
  tag's next use.
- The fabric must not make copies that the requester does not know of. Their status 3 answers cannot be told apart
  from the answers to the requester's own copies. The architecture assumed that fabric copies arrive while the original
  is outstanding, and the message model showed that this is not enough.
- All of a source's requests go to one lane, whose header stages take them in order and whose line engine issues
  lines in order. The egress keeps each lane's lines in order, so each source's lines leave the memory port in request
  order whatever the arbitration between lanes. The sequence number is the order state read in H0, bypassed in H1, and
  advanced in H2 by the line count, so numbers are consecutive with no gap. A dropped or rejected request does not
  advance it.
- The memory controller may answer lines in any order. A response whose id names no outstanding entry is dropped and
  counted.
- A copy that is in H1 while the response path is still deciding the free (R1) sees the key outstanding and is answered
  as a duplicate. The interface leaves this order free.

Each counterexample the models found for a weaker design is a bench scenario (runs ``duplicates`` and ``fullsets``).

Clocking
--------

The block has three clocks, asynchronous to each other:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 709 ps, or 666 ps at the 1.5 GHz grade
     - all of the datapath, the lanes, the SRAMs, ``pau_core_regs``
   * - ``clk_cfg``
     - 5 ns
     - ``pau_cfg_port``
   * - ``clk_ts``
     - 40 ns
     - ``pau_ts_ctrl`` and the sensor macro

Only the register unit crosses between them, by four-phase handshakes. Each request and acknowledge passes a
``pau_sync``. The command and the read data are held while their handshake signal is high, and are loaded only after
the synchronised handshake, which makes them qualified crossings. The constraints bound each held bus by one period of
the faster of its two clocks, so it settles well before the request is seen. The core period in these bounds is the
grade's own (709 or 666 ps), from the same variable that sets the clock.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Synchronised
     - Held
     - Bound
   * - ``clk_cfg``
     - ``clk_core``
     - ``core_req``
     - ``cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - one core period
   * - ``clk_core``
     - ``clk_cfg``
     - ``core_ack``
     - ``core_rdata``
     - one core period
   * - ``clk_cfg``
     - ``clk_ts``
     - ``ts_req``
     - ``cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - 5 ns
   * - ``clk_ts``
     - ``clk_cfg``
     - ``ts_ack``
     - ``ts_rdata``
     - 5 ns

The register port raises a request only while that domain's synchronised acknowledge reads low. The event pulses of
the counters do not cross, because the counters count in ``clk_core``. The sensor's outputs are timed to ``clk_ts`` by
its data sheet and enter ``pau_ts_ctrl`` without a synchroniser.

Clock gates (``pau_clock_gate``, 161 at six lanes) sit only on inner registers: the H2 data, the queue
entries, the H3 registers, the overflow keys, the line register, the table read-back, the response results, the
read-data pipeline and the completion queue. Their test enable is ``scan_en``, so every gated flop shifts. Port
registers are never gated and use a load-enable multiplexer instead. A gate adds 40 to 55 ps at SS, and the port
registers of both long edges must arrive within 5% of the period (35 ps, or 33 ps at 666 ps) of the mean.

``clk_core`` enters at the middle of the south edge. Its tree is a trunk from the pin to the centre of the sinks with
leaf trees below it, skew bounded for the port-register window, and every SRAM clock pin on an ungated leaf of the
register tree, so that the SRAMs are clocked with the flops around them. The insertion delays of the released tree
are given in *Greenshank-PAU integration notes*, section Clocks and resets.

Resets
------

Each domain has its own reset, which passes its own ``pau_reset_sync`` and then acts synchronously, because the ASAP7
scan flops have no reset pin. A raw reset enters only its synchroniser. What each reset does at the ports is in
*Greenshank-PAU interface*, section Resets of one domain. Inside:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_core_n``
     - Every valid bit and pointer of the core: port skid buffers, queues, H1 and H2, overflow entries, free map and
       held slots, line engines, response pipeline, completion queue, ``CONTROL``, counters, the held low decoder word.
       Then each lane's sweep zeroes the tag sets and order words, and ``hdr_ready``, ``mem_rsp_ready``, the completion
       merge and the core side of the register handshake wait for its end.
     - Permission and decoder macros. Data flops, whose contents are dead once the valid bits are cleared.
   * - ``rst_cfg_n``
     - ``cfg_ack``, ``cfg_rdata``, the access state, ``core_req`` and ``ts_req``. A 40-cycle quiet counter is loaded.
     - The held command and the acknowledge synchronisers, which another domain may still be using.
   * - ``rst_ts_n``
     - ``TS_INTERVAL``, ``TS_THRESHOLD``, the conversion state, the code, ``start``, the handshake and ``ts_alarm``.
     - The sensor macro, which has no reset.

The quiet interval covers the slowest stale acknowledge. After a register-port reset drops ``ts_req``, the sensor side
needs up to three ``clk_ts`` edges to see it fall through its synchroniser, one more to drop ``ts_ack``, and the
register port three ``clk_cfg`` edges to see that. That is 4 x 40 + 3 x 5 = 175 ns, or 35 ``clk_cfg`` cycles, and we
start nothing for 40. The core side needs far less. The target also cancels an access whose request falls before it
was performed, which is what happens to an access that the reset abandoned. From release 2.2 a ``DECODER`` write that
has reached the lanes is finished in every lane's copy instead, and its acknowledge rises for one cycle, which the
register port ignores while it is in reset or idle.

Scan
----

Every flop is an LVT ``DFFHQN`` in synthesis and becomes the ``SDFH`` of the same drive after the floorplan. The flops
are stitched by location after a first global placement into 16 chains, which start and end at the south edge:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (first placement)
   * - 0 to 13
     - ``clk_core``
     - 1,399 each (chain 7: 1,398)
   * - 14
     - ``clk_cfg``
     - 148
   * - 15
     - ``clk_ts``
     - 71

``SDFH`` has only a QN output, so each flop shifts in the complement of the one before it. The first flop of every
synchroniser is kept off the end of a chain. A full load of the core chains takes 1,399 shift cycles, 14 us at the
shift rate. The layout stages and their rules are in *Greenshank-PAU floorplan*, section Scan.

In the shift mode every clock runs at 10 ns and ``scan_en`` is held at 1 by case analysis. Every port, scan or
functional, leaves 3 ns of the period to the chip's pads and wiring, so the block has 10,000 - 3,000 - 21 = 6,979 ps
from the mean clock arrival to a port register or from one to the pin. In the functional mode the scan ports are idle
and take the fabric ports' 320 ps, which keeps the chain ends next to their pins.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C with 5% OCV, 21 ps of setup uncertainty and 8 ps of hold uncertainty. They are
given here at the specification's 709 ps. The same budgets at 666 ps are in *Speed grade*.

Stage budget. A core register-to-register path has 709 - 21 = 688 ps before OCV, clock-to-Q and setup. The LVT scan
flops have 77 to 94 ps of clock-to-Q and 19 to 34 ps of setup at SS, and OCV takes about 30 ps of a full path, so about
688 - 94 - 34 - 30 = 530 ps are left for logic and wire. The pipeline is cut to that.

Tag cycle. A path that starts at an SRAM has no clock-to-Q but 240 ps of access with the derate, so it has about
688 - 240 - 34 - 20 = 394 ps for logic and wire. The tag cycle spends it on the bypass multiplexer, two 26-bit key
compares, the hit and full decision and the H1 and H2 enables. Everything that does not need the read word is kept
out of it: the bypass set compares, the H2 stall and H0's address choice come from flops, H1 takes H2's planned insert
even when H2 stalls, and the H2 outcome is registered as hit and check apart. At four lanes the late decision drove
the clock-gate enable of the H1 data. At six lanes that gate's enable had to arrive some 150 ps before the flops' own
clock edge, since a gate sits near the root of its branch, and the first routed layout missed by 29 ps there. The H1
data now load through an enable, the 25 bits of the last MiB are no longer among them (H0 keeps only the carry of the
low line bits, and H1 increments the MiB above), and the lane queues move by pointers with a wrap bit, so the pop
changes no fill count. The two ways face each other across the lane's channel, so the compare sits between their read
ports. These figures rest on the typical-only SRAM Liberty and are estimates.

Port budgets. Budgets count from the mean clock arrival at the port registers. The block's share of each period is
what is left after the external delay and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode, clock
     - External delay
     - In the block
   * - ``fab_*``
     - func, ``clk_core``
     - 320 ps
     - 709 - 320 - 21 = 368 ps
   * - ``mem_*``
     - func, ``clk_core``
     - 355 ps
     - 709 - 355 - 21 = 333 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - func, ``clk_core``
     - 320 ps
     - 368 ps
   * - ``scan_in[14]``, ``scan_out[14]``
     - func, ``clk_cfg``
     - 320 ps
     - 4,659 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - func, ``clk_ts``
     - 320 ps
     - 39,659 ps
   * - ``cfg_*``
     - func, ``clk_cfg``
     - 2.0 ns
     - 2,979 ps
   * - ``ts_alarm``
     - func, ``clk_ts``
     - 16 ns
     - 23,979 ps
   * - every port
     - shift, 10 ns
     - 3.0 ns
     - 6,979 ps

An input has its 368 or 333 ps from the pin to its register, and an output the same from its register to the pin.
After about 100 to 130 ps of clock-to-Q or setup this leaves a short wire, so the port registers sit within about 20 um
of their pins.

Sensor. Its outputs are valid 1.2 ns after its clock and its ``start`` input needs 0.4 ns of setup, which leave more
than 38 ns of the 40 ns period. Its 0.2 ns hold at ``start`` is the hard part, because ``start`` comes straight from a
flop beside it. At the first placement hold missed by 126.9 ps there before repair, so that path gets delay cells in
the clock-tree stage.

Floorplan
---------

The floorplan is in *Greenshank-PAU floorplan*. In short, the die is 212.976 x 276.75 um and is fixed at RTL freeze.
Every SRAM has all its pins on one side edge, so the macros stand in vertical stacks, in mirrored pairs, with logic
channels between stacks whose pins face into them. At six lanes a stack no longer belongs to one lane: three west
channels and one east channel serve the six lanes, lanes 1 and 4 span two channels, the decoder copies sit at the south
ends of the stacks, and the eight staging macros stand in two stacks above the sensor, on the write-data path. The
sensor sits at 60% of the width and 35% of the height, with its 6 um keep-out. The fabric port column runs down the
west edge and the memory port column down the east edge. Write data crosses the north part and read data the south
part, each bit at the same height on both edges.

Changes from the architecture
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - One macro per way, key and request state in one word, instead of table A (keys) and table B (state) with both
       ways in one word.
     - The 128x64 macro writes whole words. An insert into one way would have overwritten the other way's fields,
       since nothing read them back first (*Design review*, section Second review).
   * - An eight-entry overflow table per lane.
     - Full-set stalls held 64-byte reads near 0.8 lines per cycle at a 141-cycle memory latency (*Design review*,
       section Second review).
   * - A parity failure completes with status 1 and is counted in ``CNT_PARITY_ERRORS``, where the architecture gave
       it status 2.
     - Status 2 does not end a request and status 1 does. One status must not mean both.
   * - A quiet interval of 40 ``clk_cfg`` cycles after a register-port reset, and cancellation of an access whose
       request falls (from release 2.2 except a ``DECODER`` write that has reached the lanes).
     - A stale sensor acknowledge could still complete a new access after a short reset (derived under Resets).
   * - Column floorplan instead of macro rows.
     - Every SRAM pin is on one edge, so a row faces a channel with one side only. Columns put the tables against the
       logic that reads them. At six lanes the channels are shared between lanes (*Design review*, six-lane review).
   * - Sweep of 128 cycles instead of 256.
     - One pass over the 128 sets writes every way word, and the 64 order words are written in the same pass.
   * - The memory response port is a register with a credit ready, not a skid buffer.
     - Nothing downstream stalls a response, so the credit toward the completion queue is enough.
   * - The fabric must not copy requests, where the architecture assumed copies arrive while the original is
       outstanding.
     - The message model showed that such copies make answers the requester cannot place.

The review table is in *Design review*.

Speed grade
-----------

Release 2.0 adds a 1.5 GHz grade, with ``clk_core`` at 666 ps (96 GB/s at one line per cycle). We build the layout
once, at 666 ps, and sign that one layout off twice. As ``greenshank_pau`` it is held to the specification's limits at
709 ps, and as ``greenshank_pau_fast`` to the 1.5 GHz grade's limits, which differ from the specification's only in
the core period. The constraints read the core period from the variable ``CORE_PERIOD``, which the flow and each
sign-off configuration's modes set, so both grades read one set of constraints. The crossing bounds take the same
variable, and so must our clock and skew scripts. If the 1.5 GHz grade misses a limit, the block still stands signed off at
1.41 GHz on the same layout, and the miss is listed against ``greenshank_pau_fast``.

The function is release 1.1's, threshold alarm included, and the interface is the same at both grades. The cycle
behaviour may change only within the specification. An idle header must still reach the memory port within 12
cycles, the unit must still carry at least 0.98 lines per cycle, hit or duplicate must still be decided in the tag
cycle with both earlier writes bypassed, and later headers of a lane must still wait behind one that waits for a full
set.

What stays the same for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.5 GHz layout is a drop-in for the 1.41 GHz one, so the chip can take either GDS unchanged. Everything the chip
sees is held as it is in release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Held at
   * - Outline
     - 212.976 x 276.75 um
   * - Signal pins
     - the same names, edges, positions, layers and order
   * - Supplies and bumps
     - ``VDD``, ``VSS`` and ``VDDA_TS`` with their M9 pins, the core bump grid and the sensor's own bump
   * - Sensor
     - centre at 60% of the width and 35% of the height, 6 um keep-out, no signal routing on M1 to M5 above it
   * - M7
     - one track in three free for chip routes over the whole block
   * - Scan ports
     - 16 chains on the same ports, ``scan_en`` common to all
   * - ``clk_core`` mean insertion
     - within 10 ps of release 1.1's, which is 317.6 ps at SS and 208.6 ps at FF

The chip's clock tree is balanced against the block's mean ``clk_core`` arrival. A mean 10 ps later at FF would take
10 ps of hold from every fabric and memory input register and 10 ps of setup from the neighbouring blocks, and the
chip would have to rebuild its tree. The mean of the 2.0 layout is read at SS and FF and held to these figures.

Inside the outline the floorplan may move macros to shorten the tag cycle's wires, with the way pins facing the
lookup logic, but the pins, the sensor and the grid stay where they are. SLVT goes where the 666 ps paths need it,
under the 28% cap. Every other clock, budget and limit is the specification's, unchanged. That covers the
uncertainties, the external delays, scan shift at 100 MHz, the drop limits, the SLVT cap and the frozen utilisation.

Budgets at 666 ps
~~~~~~~~~~~~~~~~~

The budgets of *Timing budgets* carry over with the shorter period:

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - At 709 ps
     - At 666 ps
   * - Register to register, before OCV, clock-to-Q and setup
     - 709 - 21 = 688 ps
     - 666 - 21 = 645 ps
   * - Left for logic and wire after 94 ps clock-to-Q, 34 ps setup and 30 ps OCV
     - about 530 ps
     - about 490 ps
   * - Tag cycle, left for logic and wire after 240 ps SRAM access, setup and OCV (estimate)
     - about 394 ps
     - about 351 ps
   * - Fabric ports (and core scan ports), pin to register
     - 709 - 320 - 21 = 368 ps
     - 666 - 320 - 21 = 325 ps
   * - Memory ports, pin to register
     - 709 - 355 - 21 = 333 ps
     - 666 - 355 - 21 = 290 ps
   * - Port registers from the mean clock arrival, 5% of the period
     - 35 ps
     - 33 ps

The port budgets still leave only a short wire after clock-to-Q or setup, so the port registers stay within about
20 um of their pins. We keep a setup margin at SS of at least 2% of the period, 13 ps, in the flow and at sign-off.

Dynamic power rises with the clock, by at most 709 / 666, or 6.5%. The static drop of release 1.1 (1.36% on ``VDD``,
1.43% on ``VSS``) therefore rises to at most about 1.45% and 1.53%, against 2.5%. The sensor supply does not change.
These figures rest on the specification's SRAM power and are estimates.

Release 1.0 closed setup at SS with +17.6 ps in the flow and +21.0 ps at sign-off. With the same path delays the
shorter period leaves about -25 ps and -22 ps, so about 39 ps must be found in the flow to reach the margin. The
tightest endpoints are in the tag cycle (the way read to the H1 fields and to the header queue's read pointer), the
32-bit core counters, the completion port's data registers and a decoder chip enable. Repair alone cannot find that
much on these paths, so each needs its cause removed in the RTL.

RTL changes for 666 ps
~~~~~~~~~~~~~~~~~~~~~~

Every change keeps the cycle behaviour within the specification, as above. Two cures for the tag cycle's wide hold
enable are ruled out because they break the lane. Capturing H1 whatever the outcome loses a header that finds its
set full, and replaying a full-set header from H2 behind later ones lets later headers of its lane pass it.
Registering the ways' write ports would leave the H1 bypass one write short, so a third copy of a key could be
inserted a second time. A change of the stalls, re-reads or bypasses is run through the pipeline and collision models
of *Replay and ordering models* before it goes into the RTL.

We built release 1.1's RTL at 666 ps through placement and the clock tree and grouped the worst 100 endpoints at SS
by cause (run record *Speed grade*). Each change below answers one group of that report or of the layout runs after
it.

.. list-table::
   :header-rows: 1

   * - Cause in the report
     - Change
   * - Way read, compare and hit decision, then five buffers to the load enables of about 100 H1 registers (-29 ps)
     - The decision is cloned per group of about a dozen H1 registers, each clone made from its own copies of
       ``h1_valid`` and ``h1_fresh``. H1's 38-bit offset, placed near H2 and the decoder, is taken from the queue head
       at every edge and held apart, and a register of the decision picks between the two a cycle later.
   * - H2 outcome and the response path reaching the tables' address pins through the H0 read select (-30 ps)
     - The select is a register, ``read_h1``, set a cycle ahead from this cycle's H2 stall. H1's freshness follows
       it exactly, so an H2 stall costs one more cycle and H1 never decides on words read for another header.
   * - The H2 insert bypass selecting the whole way word ahead of the key compare (-69 ps after the first two)
     - Each bypass source is compared with H1's key on its own, and the bypass picks one valid and one match bit.
   * - Decoder word to the segment checks in one cycle (-39 ps)
     - The entry, domain and limit checks go to H2 in three registers and are joined there.
   * - Queue head to the ways' address through the key hash (-27 ps), and to the line carry (-21 ps)
     - A queue entry carries its tag set and the carry of its low line bits, worked out on the way in.
   * - Register decode ``access_addr`` to ``source_lane`` (-20 ps) and the 32-bit counters (about -31 ps)
     - The decode is registered a cycle earlier. Counters count with a registered carry between the halves and a
       read returns the high half plus the pending carry, so a read in the cycle after the low half wraps is exact.
   * - Completion merge from the lanes' status queues to the port registers (-8 ps)
     - The merge picks its source a cycle ahead from registers.
   * - Line engine address from the queue head (-5 ps)
     - Later lines of a request add one to the previous line's address.

Two layout causes followed in the routed runs. The tag ways were clocked about 55 ps after the H1 registers they
feed, so they now hang one level higher in the tree. With that the tree came out 26 ps later than release 1.1's at SS,
and the two largest clock buffers bring it back. Idle latency stays at 10 cycles.

Both lane models take the registered read select. It is a flop that takes this cycle's H2 stall as its guess for the
next cycle, and H1's freshness is computed from the same flop, so a read made for the queue head while H1 stays, or
for H1 while the head moves up, is thrown away and H1 reads again. The collision model follows the RTL cycle by cycle
and takes H1's words from the set that was actually addressed. Fault variants that take the address or the freshness
from the unregistered select are caught in both models. The models check safety only and count no cycles, so the
cycle that an H2 stall now costs is left to the latency and throughput runs. The cloned decision, the taken and held
offset and the compare-then-select bypass change no cycle and are not modelled.

RTL freeze
----------

The four-lane RTL was frozen once, and the outline with it at 189.54 x 246.51 um. The move to six lanes reopened both.
The RTL was frozen again as of the change that adds the carry of the low line bits in H0 (4e0e9b5), the last change
that the six-lane layout runs called for (*Six-lane layout and closure*). The outline was frozen with it at
212.976 x 276.75 um (58,941 um²), worked out from the first routed six-lane area at 62% as the floorplan document
derives. From then on a change to the RTL needed a reason from a report, a review or a failing test, and the frozen
design's RTL and scripts stayed as they were, so that release 1.1's threshold alarm was made as an ECO script on
release 1.0's database. Releases 1.0 and 1.1 still build from their own commits (573554f and b5fd733).

The threshold alarm is now part of the RTL, and the 1.5 GHz grade reopened the RTL for the changes that its timing
called for (see *Speed grade*). The RTL of release 2.0 is frozen as of the change listed there (c500424), and the
outline stays frozen. A later change needs a reason from a report, a review or a failing test.
