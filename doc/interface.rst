Greenshank-PAU interface
========================

Greenshank-PAU receives port-based-routed CXL 3 unordered-I/O peer requests from the fabric, checks each one against the
source's permission entry, translates its address through the segment decoder, and issues it to the memory controller as
64-byte line reads and writes. Completions go back to the fabric. This document gives what is seen at the ports and the
registers, fully enough to write a testbench from. The sizing parameter ``LANES`` is 6, and it is set in one place,
``LANES`` in ``rtl/pau_pkg.sv``, which the testbench package and the reference model read.

The block comes in two speed grades, which differ only in the period of ``clk_core`` (see *Speed grades*).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 709 ps (1.41 GHz) or 666 ps (1.5 GHz) by speed grade. Fabric, memory and scan ports are timed
       on it.
   * - ``clk_cfg``
     - in
     - Register port clock, 5 ns (200 MHz).
   * - ``clk_ts``
     - in
     - Sensor reference clock, 40 ns (25 MHz).
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_ts_n``
     - in
     - Resets of the three domains, active low, asynchronous to every clock. Each passes a two-flop synchroniser,
       so the domain's registers take their reset values at the third rising edge of its clock after the reset
       falls, and leave reset at the third edge after it rises. Each must be held low for at least four cycles of
       its clock. Outputs are undefined before the first reset has acted. At power-up ``rst_cfg_n`` must have acted
       before ``rst_ts_n`` ends (holding all three low together serves), because the sensor domain takes its register
       requests from the register port. Otherwise the sensor registers and ``ts_alarm`` can stay unknown until the
       first write to ``TS_THRESHOLD`` or the next sensor reset.
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - Full scan, 16 chains. ``scan_en`` is 0 in functional operation.

The three clocks are asynchronous to each other. Every port is registered on its own clock next to its pin.

Speed grades
~~~~~~~~~~~~

The block is offered with ``clk_core`` at either of two periods. Both grades have the same ports, pins, registers and
cycle behaviour, so every cycle count in this document holds at either one, and so does the throughput in lines per
cycle. Only the time per cycle differs.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - Bandwidth at one 64-byte line per cycle
   * - 1.41 GHz
     - 709 ps
     - 90 GB/s
   * - 1.5 GHz
     - 666 ps
     - 96 GB/s

``clk_cfg`` and ``clk_ts`` are the same at both grades.

Fabric request port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fab_req_valid``, ``fab_req_ready``
     - in, out
     - A beat transfers on a ``clk_core`` edge where both are 1.
   * - ``fab_req_write``
     - in
     - 1 for a write request.
   * - ``fab_req_last``
     - in
     - 1 on the final beat of a request.
   * - ``fab_req_src[11:0]``
     - in
     - Source ID.
   * - ``fab_req_addr[51:0]``
     - in
     - Byte address; must be 64-byte aligned.
   * - ``fab_req_len[9:0]``
     - in
     - Length in bytes; 64 to 512 in steps of 64.
   * - ``fab_req_tag[13:0]``
     - in
     - Requester's tag.
   * - ``fab_req_data[511:0]``
     - in
     - Write data of one line.

A read is one beat with ``fab_req_last`` = 1. A write of ``len`` bytes is ``len/64`` beats, the last with
``fab_req_last`` = 1; beat *i* carries line *i*. The header fields are sampled on the first beat only. A write whose
length or address is invalid is framed by ``fab_req_last``, and all of its beats are taken. A valid-length write whose
beat count is not ``len/64`` is outside this protocol. ``fab_req_valid`` may fall between the beats of a write.

``fab_req_ready`` is 0 during a core reset and the table sweep after it, and while the ``enable`` bit of ``CONTROL`` is 0.
It also falls while the target lane's header queue is full, the staging buffer has no free slot, or the lane's queue of
staged beats is full. It comes from a flop. The staging buffer has 128 slots. A write beat takes a slot when it leaves
the port's skid buffer, and the slot is freed when its line is read from staging, one cycle before the line enters
the memory request skid buffer, so lines waiting at a stalled memory port hold no slot.

The request key is {``src``, ``tag``}. A request is *outstanding* from the cycle its header is accepted into the tag table
until the memory response of its last line has been processed.

Lanes
-----

Every request is handled by one of the six lanes, chosen by its source. The lane of ``src`` is the sum of the base-6
digits of ``src``, modulo 6, and the source's index within the lane is ``src / 6``. For example, 0x494 (1172) is 5232
in base 6, so it goes to lane (5 + 2 + 3 + 2) mod 6 = 0 with index 195. Every (lane, index) pair belongs to exactly one
source. A lane serves 683 or 682 sources with indices 0 to 682, and its permission table is three macros of 256
sources each (indices 0 to 255, 256 to 511 and 512 to 682), so a register write to one source never changes another
source of the same macro.

A lane issues at most one line every four cycles, and the egress passes one line a cycle to the memory port. With
sources spread evenly over the six lanes the unit sustains one line a cycle, which is 90 GB/s at 1.41 GHz and
96 GB/s at 1.5 GHz. Sources on four lanes alone still give
4 x 1/4 = 1.0 line a cycle of lane capacity, so the unit holds one line a cycle with two lanes idle.

Timing of line requests
~~~~~~~~~~~~~~~~~~~~~~~

The cycle counts below hold with ``mem_req_ready`` and ``fab_cpl_ready`` at 1 and no other traffic. A header accepted at
edge *a* has its first line valid on ``mem_req_*`` from edge *a* + 10 on; the specification's limit is 12. A lane passes
one header a cycle through its header stages, and issues the lines of its requests in order, each line four cycles after
the lane's previous line. So the first line of a header leaves at the later of *a* + 10 and four cycles after the last
line of the previous request of its lane, and its further lines follow four cycles apart.

A header that makes no line (status 1 or 3) puts a status completion into the lane's two-entry status queue, which
passes two completions in three cycles, and the lane's header stages wait while that queue is full. After *n* such
headers of a lane, accepted back to back, the next header of the lane (accepted at edge *a*) has its first line valid
at the later of *a* + 10 + 2 x floor(*n* / 3) and four cycles after the lane's previous line. It is thus valid from
*a* + 12 after three such headers and from *a* + 14 after six.

.. list-table::
   :header-rows: 1

   * - Headers of one lane
     - Edges from which the lines are valid
   * - Two 2-line reads, accepted at edges 0 and 1
     - 10 and 14 for the first, 18 and 22 for the second
   * - A misaligned read at edge 0, then a 1-line read at edge 1
     - 11 for the second; the first gets status 1 and no line

Egress order
~~~~~~~~~~~~

The egress grants one line a cycle among the lanes that hold a line, in round-robin order of lane number, starting
after the lane granted last. A lane that holds a line therefore waits for at most five lines of other lanes. When
every lane holds lines, the lane fields of ``mem_req_id`` rotate (0, 1, 2, 3, 4, 5, 0, ...) and exactly five lines of
other lanes leave between two lines of one lane. A lane that has lines waiting behind the memory port holds a line
at the egress in every cycle, because its line register and its two-entry egress queue are then full.

Fabric completion port
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``fab_cpl_valid``, ``fab_cpl_ready``
     - out, in
     - A completion transfers on a ``clk_core`` edge where both are 1. While valid is 1 and ready is 0, valid and
       every field hold.
   * - ``fab_cpl_write``
     - out
     - The ``write`` bit of the request.
   * - ``fab_cpl_status[1:0]``
     - out
     - 0 ok, 1 access error, 2 memory error, 3 duplicate.
   * - ``fab_cpl_src[11:0]``, ``fab_cpl_tag[13:0]``
     - out
     - Key of the request.
   * - ``fab_cpl_line[2:0]``
     - out
     - Line index for a read data completion, 0 for every other completion.
   * - ``fab_cpl_data[511:0]``
     - out
     - Line data for a read data completion; undefined for every other completion.

Every request that the unit accepts gets answers of exactly one of these forms:

.. list-table::
   :header-rows: 1

   * - Case
     - Completions
   * - Read, accepted into the tag table
     - One data completion for each line, with status 0, or 2 where that line's memory response had ``mem_rsp_error``.
       Lines complete in the order the memory returns them.
   * - Write, accepted into the tag table
     - One completion after the response of its last line, with status 2 if any of its lines had ``mem_rsp_error``,
       else 0.
   * - Key outstanding
     - One completion with status 3 (duplicate). No memory access and no change of state. Counted in ``CNT_DUPLICATES``.
   * - Check failed
     - One completion with status 1 (access error). No memory access, nothing inserted. Counted in
       ``CNT_ACCESS_ERRORS``; a parity failure is also counted in ``CNT_PARITY_ERRORS``.

Status 1 and 3 always end the request, and status 2 never does: a read that gets status 2 on a line still gets the
completions of its other lines. Completions of different requests may interleave in any order. The data completions of one read leave in the order that
the memory returned its lines.

A request passes its checks when all of these hold, with ``seg`` = ``addr[51:44]``, ``offset`` = ``addr[43:0]`` and
``entry`` = the decoder entry of ``seg``:

- ``addr[5:0]`` is 0, and ``len`` is a multiple of 64 between 64 and 512;
- the source's permission word has even parity over its 33 stored bits;
- ``entry.valid`` is 1, and ``entry.writable`` is 1 if the request is a write;
- bit ``entry.domain`` of the source's permission mask is 1;
- ``(offset + len - 1) >> 20`` is less than ``entry.limit``.

Duplicates are checked first: a request whose key is outstanding gets status 3 whatever its other fields. A copy that
arrives after the original's last response has been processed is a new request and runs again. A copy arrives when its
lane looks it up, four cycles after its acceptance at the earliest and later behind other headers of the lane. The
requester may reuse a tag once every copy it sent with that key has had its answer: the completions of every line for a
read, the one completion for a write, or one status-1 or status-3 completion. Every copy that reaches the unit is
answered in exactly one of the forms above. The fabric must not make copies of a request that the requester does not
know of, because their status-3 answers could not be told apart from the answers of the requester's own copies.

Memory request port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - A line transfers on a ``clk_core`` edge where both are 1. While valid is 1 and ready is 0, valid and every
       field hold. ``mem_req_ready`` goes only into a flop.
   * - ``mem_req_write``
     - out
     - 1 for a line write.
   * - ``mem_req_addr[39:0]``
     - out
     - Line address: ``(entry.base << 14) + offset[43:6] + i`` for line *i*, modulo 2^40.
   * - ``mem_req_id[13:0]``
     - out
     - Returned with the response; see below.
   * - ``mem_req_src[11:0]``
     - out
     - Source of the request.
   * - ``mem_req_seq[7:0]``
     - out
     - Per-source sequence number.
   * - ``mem_req_data[511:0]``
     - out
     - Line data of a write; undefined for a read.

Each source's lines leave in request order with consecutive sequence numbers modulo 256, starting at 0 after a core
reset. A request that is dropped or rejected takes no number. Lines of one lane leave in the order of its headers.
Lines of different lanes interleave freely.

``mem_req_id`` is {lane[2:0], set[6:0], way, line[2:0]} for a tag table entry, with lane codes 0 to 5, and {3'd6,
lane[2:0], 2'b00, entry[2:0], line[2:0]} for an entry of a lane's overflow table, with lane 0 to 5 in the second field.
Code 7 is never issued. The memory controller treats the id as opaque.

Memory response port
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - A response transfers on a ``clk_core`` edge where both are 1. ``mem_rsp_ready`` comes from a flop.
   * - ``mem_rsp_id[13:0]``
     - in
     - The ``mem_req_id`` of the line.
   * - ``mem_rsp_error``
     - in
     - The line failed in memory.
   * - ``mem_rsp_data[511:0]``
     - in
     - Read data; ignored for a write.

The memory controller returns exactly one response for each line, in any order. A response whose id names no outstanding
entry is dropped and counted in ``CNT_STRAY_RESPONSES``. That includes ids with lane code 7, overflow ids with a lane
of 6 or 7 or with nonzero bits 7:6, and ids of a free entry. ``mem_rsp_ready`` falls while the completion queue cannot take
the responses in flight, which happens when ``fab_cpl_ready`` is held low or status completions hold the
completion port.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cfg_req``
     - in
     - Access request, four-phase.
   * - ``cfg_write``
     - in
     - 1 for a write.
   * - ``cfg_addr[15:0]``
     - in
     - Word address.
   * - ``cfg_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_ack``
     - out
     - Access done.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data of a read, valid while ``cfg_ack`` is 1.

All are on ``clk_cfg``. The handshake is four-phase: the requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, and holds them until ``cfg_ack`` rises; it then lowers ``cfg_req``, and the unit lowers ``cfg_ack`` one or
more cycles later. A new request may rise once ``cfg_ack`` is 0. Registers in the core and sensor domains are reached
through a synchronised handshake, so an access takes about 4 ``clk_core`` plus 4 ``clk_cfg`` cycles to the core and about
4 ``clk_ts`` cycles to the sensor domain. A table access also waits for a cycle in which the lane does not read that table,
one ``clk_core`` cycle at most, since a lane that reads the table when the access arrives leaves it free in the next
cycle (from release 2.2).

A write returns no data, so ``cfg_rdata`` is free while ``cfg_ack`` acknowledges a write and the requester must ignore
it, as on other request/acknowledge register ports. The unit leaves there whatever its read path holds, which can be
the data of an earlier access or the register's value before the write. A defined value would serve no requester and
would cost every write a read of the addressed word.

``alarm`` port
--------------

``ts_alarm`` is the registered OR of the sensor's own over-temperature alarm and the threshold alarm (see *Threshold
alarm*), on ``clk_ts``. It is 0 while the sensor domain is in reset. While the threshold alarm is disabled it carries
the sensor's alarm alone.

Registers
---------

Addresses are word addresses. An address not listed reads 0 and ignores writes; the access is still acknowledged, by
the register port itself, so it waits for no other domain and for no other domain's reset. Bits that a register's
description leaves out read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - core
     - RO
     - 0x5041_0006 (0x5041_0000 + ``LANES``).
   * - 0x0001
     - ``CONTROL``
     - core
     - RW
     - Bit 0 ``enable``: the fabric port accepts requests. Bit 1 ``parity_invert``: permission writes store odd parity
       (for test). Both cleared by core reset.
   * - 0x0002
     - ``STATUS``
     - core
     - RO
     - Bit 0: the table sweep after core reset has ended.
   * - 0x0010
     - ``CNT_REQUESTS``
     - core
     - RO
     - Headers passed to their lane. Up to four accepted headers can wait uncounted in the fabric port's skid
       buffers.
   * - 0x0011
     - ``CNT_LINES``
     - core
     - RO
     - Lines accepted at the memory request port.
   * - 0x0012
     - ``CNT_DUPLICATES``
     - core
     - RO
     - Completions with status 3.
   * - 0x0013
     - ``CNT_ACCESS_ERRORS``
     - core
     - RO
     - Completions with status 1.
   * - 0x0014
     - ``CNT_PARITY_ERRORS``
     - core
     - RO
     - Status-1 completions whose permission word failed parity.
   * - 0x0015
     - ``CNT_MEMORY_ERRORS``
     - core
     - RO
     - Memory responses with ``mem_rsp_error``.
   * - 0x0016
     - ``CNT_STRAY_RESPONSES``
     - core
     - RO
     - Memory responses that named no outstanding entry.
   * - 0x0100
     - ``TS_INTERVAL``
     - sensor
     - RW
     - Bits 15:0: ``clk_ts`` cycles from one conversion start to the next; 0 stops conversions. Cleared by sensor reset.
   * - 0x0101
     - ``TS_CODE``
     - sensor
     - RO
     - Bits 11:0 the last code, bit 16 a code has been captured since sensor reset, bit 17 the registered alarm
       (``ts_alarm``), bit 18 the threshold alarm, bit 19 the sensor's own alarm, registered (from release 2.2).
   * - 0x0102
     - ``TS_THRESHOLD``
     - sensor
     - RW
     - Bits 11:0 ``threshold``, bit 16 ``enable``, other bits read 0. Cleared by sensor reset.
   * - 0x1000 to 0x1FFF
     - ``PERMISSION[src]``
     - core
     - RW
     - The source's 32-bit domain mask. A write stores the mask and its even parity bit.
   * - 0x2000 to 0x21FF
     - ``DECODER[seg]``
     - core
     - RW
     - Entry ``seg`` at 0x2000 + 2 ``seg`` (bits 31:0) and 0x2001 + 2 ``seg`` (bits 63:32). A write to the low word is
       held; a write to the high word writes the 64-bit entry, with the held low word, to every lane's copy. Reads
       return lane 0's copy.

Counters are 32 bits, wrap, count in ``clk_core`` beside their events, and are cleared by core reset. A read returns the
exact count, also in the cycle after the low half wraps. A read includes every event before ``cfg_req`` rose. Permission
and decoder contents are kept across a core reset and are undefined after power-up.

Decoder entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - ``valid``
     - The segment is mapped.
   * - 62
     - ``writable``
     - Writes are allowed.
   * - 61:57
     - ``domain``
     - Bit of the permission mask that grants access.
   * - 56:31
     - ``base``
     - Segment base in memory, in MiB.
   * - 30:7
     - ``limit``
     - Segment size in MiB.
   * - 6:0
     - reserved
     - Stored and read back.

Sensor
------

The sensor controller starts a conversion every ``TS_INTERVAL`` cycles of ``clk_ts`` by a one-cycle ``start`` pulse to
the sensor, unless one is still running. It captures ``code`` on the cycle that ``done`` is 1. The sensor's ``alarm``,
ORed with the threshold alarm, is registered onto ``ts_alarm``, and the sensor's ``alarm`` alone is registered for
``TS_CODE`` bit 19 (see *Sensor alarm in TS_CODE*).

Threshold alarm
~~~~~~~~~~~~~~~

The chip's thermal controller can also be alarmed at a temperature that software sets. This threshold alarm first
appeared in release 1.1. It is 1 while ``TS_THRESHOLD`` bit 16 (``enable``, not to be confused with ``CONTROL`` bit 0)
is 1, a code has been captured since sensor reset (``TS_CODE`` bit 16), and the last captured code is at or above
``threshold``. It is 0 otherwise. ``ts_alarm`` is 1 in the cycle after one in which the sensor's ``alarm`` or the
threshold alarm is 1. ``TS_CODE`` bit 18 reads the threshold alarm itself, bit 17 reads ``ts_alarm``, and bit 19 reads
the sensor's own alarm. From the edge after the threshold alarm rises to the edge after it falls, bit 17 is 1 whatever the sensor's alarm
does, so software that needs to know whether the sensor itself is alarmed reads bit 19 and leaves ``enable`` as
it is. Clearing ``enable`` for this, as was
needed before release 2.2, would take the threshold alarm off ``ts_alarm`` while the chip's thermal controller may
need it. The code is taken to rise with temperature, which the sensor's data sheet does not state (see the integration
notes).

With ``enable`` at 0 the threshold alarm is 0, ``TS_CODE`` bit 18 reads 0 and ``ts_alarm`` follows the sensor's
alarm alone. ``TS_THRESHOLD`` can be written and read back either way, so a threshold can be set before it is enabled.
An access to ``TS_THRESHOLD`` waits for ``clk_ts`` and for the end of a sensor reset, like those to the other sensor
registers.

Timing is counted in ``clk_ts`` rising edges. Let edge *n* be the one that captures a code (``done`` is 1 in the cycle
before it) or performs a ``TS_THRESHOLD`` write. From edge *n* the threshold alarm and ``TS_CODE`` bit 18 give the new
comparison, and ``ts_alarm`` follows at edge *n* + 1. Examples, with ``enable`` at 1 and ``threshold`` at 0x400:

.. list-table::
   :header-rows: 1

   * - Event at edge *n*
     - Threshold alarm from edge *n*
     - ``ts_alarm`` from edge *n* + 1 (sensor ``alarm`` at 0)
   * - Code 0x400 captured
     - 1
     - 1
   * - Code 0x3ff captured
     - 0
     - 0
   * - ``TS_THRESHOLD`` written with ``enable`` 0, while the alarm is up
     - 0
     - 0
   * - ``TS_THRESHOLD`` written with threshold 0 and ``enable`` 1, no code captured since sensor reset
     - 0 (until the first capture, then 1 for every code)
     - 0
   * - Code 0x3ff captured and ``TS_THRESHOLD`` written with 0x0001_03FF (threshold 0x3ff, ``enable`` 1) at the
       same edge
     - 1 (the new code against the new threshold)
     - 1

A register write to the sensor domain is performed at the ``clk_ts`` edge that raises the domain's acknowledge, and
the acknowledge then passes a two-flop synchroniser on ``clk_cfg`` before ``cfg_ack`` rises. The new setting is
therefore in force when ``cfg_ack`` rises, and ``ts_alarm`` follows at most one ``clk_ts`` cycle later. A ``TS_CODE``
read returns every field as it stood before the edge that performs the read, so a read at the capture edge *n* still
returns the old code and its comparison. Bit 17 is a register of the OR of both alarms, so it follows bit 18 one cycle
later, and a read at edge *n* + 1 can show bit 18 at 1 with bit 17 still 0, or the reverse when the alarm falls.

A ``TS_THRESHOLD`` write in flight when a reset of one domain comes:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome of the write
   * - ``rst_ts_n``
     - As for every sensor register write (see *Resets of one domain*): performed before the reset acts, acknowledged
       before the reset ends and then cleared by it, or performed and acknowledged once the reset has ended. Either
       way ``TS_THRESHOLD`` holds 0 or the written value after the access, and never a mix. The threshold alarm is 0
       during the reset and until a code has been captured after it.
   * - ``rst_cfg_n``
     - The access is abandoned. Because the held command is not reset, the write is either performed with its own
       data or not at all, and it has taken effect by the end of the 40-cycle quiet interval. ``TS_THRESHOLD`` and
       the alarms are not reset.

Sensor alarm in TS_CODE
~~~~~~~~~~~~~~~~~~~~~~~

``TS_CODE`` bit 19 reads the sensor's own ``alarm`` through a separate register on ``clk_ts``, which takes the
sensor's ``alarm`` at every edge. The register is 1 in the cycle after one in which the sensor's ``alarm`` is 1, just
as ``ts_alarm`` is with the threshold alarm disabled. It is 0 while the sensor domain is in reset, and it stays 0
after the reset until it first takes the sensor's ``alarm``, at the edge at which the domain leaves reset. The
threshold alarm and ``TS_THRESHOLD`` have no effect on it. Bits 17 and 18 are unchanged. Bit 19 first appeared in
release 2.2 and reads 0 in earlier releases.

Bit 19 is read in the same way as bits 0 to 18. The sensor domain takes it into its held read value at the edge that
performs the ``TS_CODE`` read, and the register port samples the held value once it sees the synchronised
acknowledge. A read therefore returns bit 19 as it stood before that edge, from the same edge as the other fields, and
a sensor reset clears it together with them. Reads of ``TS_INTERVAL`` and ``TS_THRESHOLD`` return 0 in bit 19.

Timing is counted in ``clk_ts`` rising edges. Let edge *a* be the first edge that samples the sensor's ``alarm`` at 1
(it is 1 in the cycle before *a*), edge *f* the first that samples it at 0 again, and edge *n* one at which the
threshold alarm changes (a capture or a ``TS_THRESHOLD`` write, see *Threshold alarm*). A read at edge *a* still
returns bit 19 at 0, reads at *a* + 1 to *f* return 1, and reads from *f* + 1 on return 0. Bits 19 and 17 of a read
performed at edge *m* were both registered at edge *m* - 1 from the same sample of the sensor's ``alarm``. A read that
returns bit 19 at 1 therefore returns bit 17 at 1, and where the threshold alarm was 0 in the cycle before edge
*m* - 1 the two bits are equal. Bit 17 at 1 with bit 19 at 0 means that the threshold alarm raised the pin. Bit 18
leads bit 17 by a cycle, as before.

Let edge *r* be the one at which the sensor domain leaves reset (the third after ``rst_ts_n`` rises). It is the first
edge at which a sensor register access can be performed. Examples, each read performed at the edge given:

.. list-table::
   :header-rows: 1

   * - Case
     - Reads at edges
     - Bit 19
     - Bit 18
     - Bit 17
   * - The sensor's ``alarm`` rises, threshold alarm 0
     - *a*, *a* + 1
     - 0, 1
     - 0, 0
     - 0, 1
   * - The sensor's ``alarm`` falls, threshold alarm 0
     - *f*, *f* + 1
     - 1, 0
     - 0, 0
     - 1, 0
   * - The threshold alarm rises, sensor's ``alarm`` 0
     - *n*, *n* + 1, *n* + 2
     - 0, 0, 0
     - 0, 1, 1
     - 0, 0, 1
   * - The threshold alarm falls, sensor's ``alarm`` 0
     - *n*, *n* + 1, *n* + 2
     - 0, 0, 0
     - 1, 0, 0
     - 1, 1, 0
   * - The threshold alarm is up, then the sensor's ``alarm`` rises
     - *a*, *a* + 1
     - 0, 1
     - 1, 1
     - 1, 1
   * - The sensor's ``alarm`` is up, then the threshold alarm rises
     - *n*, *n* + 1
     - 1, 1
     - 0, 1
     - 1, 1
   * - Both are up, and the sensor's ``alarm`` falls first
     - *f*, *f* + 1
     - 1, 0
     - 1, 1
     - 1, 1
   * - Both are up, and the threshold alarm falls first
     - *n*, *n* + 1
     - 1, 1
     - 1, 0
     - 1, 1
   * - Read in the first ``clk_ts`` cycle after a sensor reset, the sensor's ``alarm`` at 1 throughout
     - *r*, *r* + 1
     - 0, 1
     - 0, 0
     - 0, 1
   * - Sensor reset in mid-alarm, the sensor's ``alarm`` staying at 1, threshold alarm up or not before the reset
     - *r*, *r* + 1
     - 0, 1
     - 0, 0
     - 0, 1

In a sensor reset in mid-alarm the registers behind bits 17 and 19 are 0 from the edge at which the reset acts, and
no sensor register access is performed from then until *r*. A ``TS_CODE`` read in flight when the reset comes is
performed before the reset acts or at *r* or later (see *Resets of one domain*), and returns bit 19 from that edge
like its other fields. The reset also clears ``enable``, so the threshold alarm stays 0 after it until
``TS_THRESHOLD`` is written again.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - All request state is cleared: queues, tag tables, overflow tables, order state, staged beats, free map,
       ``CONTROL``, the held low word of a decoder write and the counters. The tag tables and order state are then
       swept to zero (128 cycles), and ``STATUS`` bit 0 rises at its end. Until then ``fab_req_ready``,
       ``mem_rsp_ready``, ``fab_cpl_valid`` and ``mem_req_valid`` are 0, and the fabric port stays closed until
       software sets ``enable``. Requests in flight are lost: the fabric and the memory controller are reset with the
       core domain. A register access to the core domain is not acknowledged until the sweep has ended, and is then
       performed. An access that is already in flight when the reset comes is acknowledged once. If the acknowledge
       reaches the register port before the sweep has ended, the access was performed before the reset acted, so a
       ``CONTROL`` write is undone by the reset, and a read returns the value from before the reset, or 0 when the
       reset cleared the read data on its way to the register port. Otherwise the access is performed after the
       sweep. A table write takes effect either way.
   * - ``rst_cfg_n``
     - ``cfg_ack`` falls and an access in progress is abandoned: it may or may not have been performed. For 40
       ``clk_cfg`` cycles after the reset ends no access is started, so that a stale acknowledge from another domain has
       cleared; a request raised during that time is served after it. This holds for unlisted addresses too. An
       abandoned access that was performed has taken effect by then. An abandoned ``DECODER`` write is performed in
       every lane's copy or in none (from release 2.2). A core reset during that write can still leave the copies
       different, so after a reset of both domains software writes again any ``DECODER`` entry it was writing. Core
       and sensor state is unchanged.
   * - ``rst_ts_n``
     - ``TS_INTERVAL``, ``TS_CODE`` and ``TS_THRESHOLD`` are cleared, ``start`` and ``ts_alarm`` are held at 0. A
       register access to the sensor domain is not acknowledged until the reset has ended, and is then performed. An
       access that is already in flight when the reset comes is either performed before the reset acts and
       acknowledged before the reset ends, or performed and acknowledged after the reset has ended. A
       ``TS_INTERVAL`` or ``TS_THRESHOLD`` write of the first kind is cleared by the reset. The sensor macro has no reset, so a conversion running when the reset came can still
       deliver its code afterwards.

Collisions on one resource
--------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two copies of one key, any spacing, first still outstanding
     - The first runs, the second gets status 3. Holds for back-to-back copies, and for three or more.
   * - A copy arriving in the cycle that the original's last response is processed
     - Order is free: the copy gets either status 3 or runs as a new request; it gets exactly one answer either way.
   * - Requests of one source, different tags
     - Lines leave in request order with consecutive sequence numbers.
   * - Set of the key full (both ways and the lane's overflow table busy)
     - The request waits in the lane until an entry is freed; later requests of that lane wait behind it.
   * - Memory response and header on one tag table port
     - Both are served; the header waits a cycle. No response is delayed.
   * - Register write to a table while the lane reads it
     - The register access waits for a free cycle, one ``clk_core`` cycle at most (from release 2.2). The lane's
       header stages then lose one cycle, so a header can leave one cycle late (*a* + 11 for an idle lane). A header
       reads either the old or the new entry, never a mix.
   * - Lines of several lanes waiting at the egress in one cycle
     - One leaves per cycle, in round-robin order of lane (see *Egress order*). A waiting lane waits for at most five
       lines of other lanes.
   * - Headers of one lane back to back
     - The second's first line follows the first's last line by four cycles. After headers that make no line it
       follows the rule for them in *Timing of line requests*.
   * - Staging buffer full
     - ``fab_req_ready`` falls until a slot is freed.
   * - Write beats arriving after the header was dropped or rejected
     - The beats are taken and their slots freed.
   * - Write line issued before its beat has arrived
     - Never: the line waits for its beat.
   * - ``TS_THRESHOLD`` write at the ``clk_ts`` edge that captures a code
     - Both take effect at that edge; the threshold alarm compares the new code with the new threshold.
   * - Captured code equal to ``threshold``
     - The threshold alarm is 1 (at or above).
   * - The sensor's ``alarm`` changing in the cycle before the edge that performs a ``TS_CODE`` read
     - The read returns bit 19 as it stood before that edge, and a read at the next edge or later shows the change.
