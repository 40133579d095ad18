Design review
=============

The plan was reviewed twice before design work, and once more when the block went from four to six lanes, each time by
people who had no part in it and who worked concrete cases through it.
Each fault below was shown with a failing case. The table gives the fix that went into the plan or the specification and
the test, model or run that covers it. Bench runs are named by their ``+test`` value; model properties are in the
protocol models document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Three copies of one key at H0 in consecutive cycles: the third misses because the bypass reaches only H2, so the
       key is inserted twice. Sources S, Q, S break the order sequence the same way.
     - high
     - H1 bypasses two writes, H2's and the one written at the previous edge (H3 register), for inserts, frees and
       order state.
     - bench ``duplicates``; pipeline model (bypass variant fails)
   * - Table B has one write port and two writers (insert and response write-back), so about one write-back in four
       collides and an update is lost.
     - high
     - The response path owns the write port when it needs it; H2 stalls one cycle on a collision.
     - bench ``duplicates`` (responses timed against inserts); pipeline model
   * - A queued free erases a way that a new key took through the free bypass.
     - high
     - No queued frees; a way is allocatable only after its free is written.
     - pipeline model (ownership); bench ``fullsets``
   * - Macro rows do not fit the die with channels on every side.
     - high
     - Macros abut at pinless edges and in mirrored pairs; channels only at pin edges; buses on M6 over macros.
     - floorplan check script on the routed layout; runs ``place-1`` and ``route-5`` (44 macros and the sensor fit
       189.54 x 246.51 um in columns by lane)
   * - The port opens after the sweep while the permission and decoder tables still hold power-up contents.
     - high
     - ``CONTROL.enable``, cleared by core reset, keeps ``fab_req_ready`` low until software sets it.
     - bench ``enable``; four-state reset simulation
   * - A memory error on a non-final line of a write is lost, since the one completion follows the last response.
     - medium
     - Sticky error bit in the request state, reported by the write completion.
     - bench ``ordering`` (error on line 1 of a four-line write)
   * - A short register-port reset pairs a stale sensor acknowledge with the next access.
     - medium
     - A domain's request rises only while its synchronised acknowledge is low; held data and acknowledge
       synchronisers are not cleared by ``rst_cfg_n``; a 40-cycle quiet interval after that reset.
     - bench ``reset_cfg``
   * - Retries after the free make tag reuse ambiguous.
     - medium
     - Every copy gets exactly one answer; a dropped copy gets one duplicate completion; the requester reuses a tag
       after the last completion.
     - message model; bench ``duplicates`` (retry racing the last response)
   * - Status counters on ``clk_cfg`` cannot count core-rate events.
     - medium
     - Counters count in ``clk_core`` and are read through the handshake.
     - bench ``registers`` (burst of duplicates, counter read back)
   * - Clock-gated port registers break the 35 ps port-register window.
     - medium
     - Port registers are never gated; gates only on inner wide registers.
     - ``make clocks`` on ``route-5``: port registers within 18.0 ps of the mean arrival at SS
   * - The stage budget holds only with SLVT flops, which would spend half the SLVT cap.
     - medium
     - LVT flops and clock tree, stages planned to about 530 ps, SLVT only where slack needs it.
     - placed timing at SS (``place-1``, +4.2 ps) and the SLVT share on ``route-5`` (10.9%)
   * - Data pins spread over whole edges force about 450 wires through each port column.
     - medium
     - Each 512-bit field's pins lie within the span of its bus path.
     - pin spans in the floorplan check; global route ``route-5`` (14 single gcell edges over the reserve, all with
       free tracks)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A 128x64 tag macro written whole-word for one way destroys the other way of the set, since the request
       state is not read back before the write.
     - high
     - Each way has its own macro, with key and state in one word; the response path has priority on the read port.
       The platform's views of the 128x64 macro do carry a bit mask, but the requirements list it as plain two-port,
       so the design does not rely on it.
     - bench ``fullsets`` (both ways of one set busy with multi-line reads); pipeline model (ownership)
   * - A write header runs ahead of its data, so a line can leave with stale staging data, and a dropped write's late
       beats leak their slots.
     - high
     - A write line waits for its staged beat; a dropped or rejected write frees its slots up to the last beat,
       including beats that arrive after the decision.
     - bench ``errors`` (delayed beats, dropped write with late beats, full staging load afterwards); pipeline model
   * - A write-port stall loses a bypassed insert, so a retry runs twice.
     - high
     - Every H1 stall re-reads the tag tables and the order state at H1's addresses.
     - bench ``duplicates`` (O, P, Q with a colliding response); pipeline model (stale-read variant fails)
   * - One status means both a failed line and a rejected request.
     - medium
     - A parity failure is an access error (status 1, ends the request) and is counted separately; status 2 is for
       memory errors only.
     - bench ``errors`` (parity case and counters)
   * - After a short register-port reset a stale acknowledge completes a new write that is never performed.
     - medium
     - 40-cycle quiet interval after ``rst_cfg_n``; the target cancels an access whose request fell before it was
       performed.
     - bench ``reset_cfg``
   * - Full-set stalls keep 64-byte requests near 0.8 lines per cycle at a 141-cycle memory latency.
     - medium
     - An eight-entry overflow table per lane, searched in parallel with the two ways.
     - bench ``workload`` (``FIGURE lines_per_cycle``, 141-cycle memory latency)

Review of the six-lane change
-----------------------------

The change from four to six lanes was reviewed once, from the requirements, the plan and the block as built at four
lanes, against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The column floorplan with one channel per lane does not scale. Scaled from the four-lane runs, six lanes need
       about 16,200 um² of routed cells and 20,300 um² of macros and sensor, about 213 x 277 um at 62%. One channel
       per lane then runs past the east edge, and fitting it needs a width of at least 239 um (49% utilisation). The
       script also indexed four permission slices a lane and one staging macro a stack.
     - high
     - A new macro arrangement for 56 macros in which stacks serve more than one lane, drawn as a row sketch with
       coordinates in the floorplan document and scripted by query.
     - row sketch in *Floorplan*; floorplan check on the routed layout (run ``six-7``); run records ``six-1`` to ``six-7``
       and sign-off ``signoff-4`` in *Six-lane layout and closure*
   * - At six lanes the steering function is real arithmetic (four divisions by six and a five-digit sum) in series
       with the accept fan-out into staging, the slot map and six queues, estimated at 570 to 670 ps against 514 ps.
     - high
     - Lane and index are registered in a steering stage after the port skid buffer, and the lane is read from a
       constant table built from the digit rule. The register unit steers in a decode cycle of its own.
     - six-lane synthesis (run ``synth-6``, steering off the worst paths; ``synth-6a`` with the arithmetic form at
       -16.8 ps); sign-off slack (``signoff-4``); bench ``latency`` (10 cycles)
   * - The bench and the reference model carried their own ``LANES`` = 4, and the per-macro permission test looped
       over ``SOURCES / LANES / 256`` macros, two at six lanes, so the third slice of every lane went untested.
     - medium
     - Bench and model take the lane count from one stated value; the loop uses the rounded-up macro count.
     - bench at six lanes (``registers``) and mutants at six lanes, both in ``signoff-4``

Review of the block at the six-lane freeze
------------------------------------------

The block as signed off at the six-lane freeze was read once for its hand-off: the sensor views, the hand-off
scripts, the sign-off records and the layout picture. No flow was run for that review.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The sensor views gave 1.2 ns as both the earliest and the latest change of ``code``, ``done`` and ``alarm``.
       The data sheet gives only "valid 1.2 ns after the clock edge" and no output hold, so hold at the capturing
       flops was credited with about 1.08 ns that nothing promises (FF hold slack about +1,090 ps).
     - high
     - Each output has a latest arc at 1.2 ns and an earliest arc at the clock edge (0 ns) at every corner, told
       apart by a Liberty mode. The flow repairs hold at the capturing flops. The integration notes list the
       assumption for the sensor team to confirm.
     - ``make view-test`` (the views against the data sheet figures, failing on the old form in
       ``tests/cases/``); sensor interface record at SS and FF in *Sensor interface, keep-out and supply*; project
       fault ``sensor_early_arc_at_latest``
   * - The block's abstract was written with ``write_abstract_lef -bloat_occupied_layers``, which obstructs the whole of
       every layer that carries a shape. The block routes on M7, so the abstract blocked all of M7, including the
       one track in three reserved for the chip's routes over the block.
     - high
     - The M7 obstruction is the whole layer less a 0.096 um strip over each reserved track, which covers every M7
       shape of the block because the block keeps off those tracks.
     - ``make abstract-check`` (every reserved track open over the block, every M7 shape of the routed layout
       covered, failing on the bloated form); project fault ``abstract_m7_bloated``

Review of the threshold alarm (release 1.1)
-------------------------------------------

The threshold alarm of release 1.1 was reviewed once, from the requirements, the interface document and the RTL change
alone. The reviewer worked the sensor and register-port resets through every phase of a ``TS_THRESHOLD`` write, a write
at a capture edge, codes at and below the threshold, threshold 0, the enable cleared while the alarm is up, the release
1.0 behaviour with the enable at 0, the address decode, and the scan and reset behaviour of the new flops, in a small
simulation of the two changed modules of their own. These cases were found sound. The faults:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the threshold alarm up, ``TS_CODE`` bit 17 is 1 whatever the sensor's own alarm does, so software cannot
       see the sensor's alarm while the threshold alarm holds.
     - medium
     - The interface document says that bit 17 names the sensor's alarm only while bit 18 is 0, and how software sees
       the sensor's alarm alone (clear ``enable``, read again two ``clk_ts`` cycles later). No register bit was added:
       the change request fixes the fields of ``TS_CODE``, and the pin is the OR of both sources either way.
     - bench ``sensor`` (both sources, bits 17 and 18 read at each step)
   * - A ``TS_CODE`` read at a capture edge returns the old code, and bits 17 and 18 of one read can be a cycle apart,
       which the document did not say.
     - low
     - The document says that a read returns every field as it stood before its edge, and that bit 17 follows bit 18
       one cycle later.
     - bench ``sensor`` (reads compared with a reference of the sensor registers at every ``clk_ts`` edge)
   * - ``enable`` named both ``CONTROL`` bit 0 and ``TS_THRESHOLD`` bit 16.
     - low
     - The document names the threshold's bit as ``TS_THRESHOLD`` bit 16 wherever the two could be confused.
     - document only
   * - The example of a write at a capture edge gave the threshold but not the written word, whose bit 16 decides the
       outcome.
     - low
     - The example gives the word, 0x0001_03FF.
     - bench ``sensor`` (write at the capture edge)
   * - 0x0102 was unmapped in release 1.0 and answered in the register port at once, also during a sensor reset;
       software of release 1.0 that writes it now sets and can enable a threshold.
     - low
     - The interface document and the integration notes say so, and that release 1.0 software must not write 0x0102.
     - bench ``registers`` (the unmapped-address check moves to 0x0103); release 1.0's unchanged bench on the changed
       RTL fails at its 0x0102 check, as listed in the ECO record
   * - At power-up, a sensor reset that ends before the register-port reset has acted leaves the register request
       unknown, so the threshold registers and, after the first capture, ``ts_alarm`` can stay unknown. Release 1.0
       kept ``ts_alarm`` at 0 in that order.
     - low
     - The interface document gives the power-up order: ``rst_cfg_n`` must have acted before ``rst_ts_n`` ends, which
       holding all three resets low together gives.
     - four-state reset check on the changed RTL (all resets together)
   * - The 14 new flops must join the ``clk_ts`` scan chain, which the RTL change cannot show.
     - medium
     - The ECO stage stitches them into chain 15 as one run (85 flops).
     - scan shift through all 16 chains of the ECO layout; floorplan check of the chains
   * - New bits cross from ``clk_cfg`` into the sensor domain (``cmd_wdata[16]``, ``cmd_wdata[11:0]`` into the
       threshold) and back (``ts_rdata[18]``); a crossing list that named only release 1.0's bits would leave them
       unjudged.
     - low
     - The crossing entries name the whole held command and read-data registers, so the new bits are covered.
     - sign-off ``crossings`` on the ECO layout
   * - The alarm's direction rests on the code rising with temperature, which the data sheet does not state.
     - medium
     - Listed in the integration notes for the sensor team to confirm. No polarity bit was added.
     - none; the sensor team's statement closes it

Review of the 1.5 GHz speed grade
---------------------------------

The plan's speed-grade section was reviewed once, from the requirements, the plan, the two grades' limits and the
block as released (1.0 and 1.1), mainly against the budgets. Nothing was run for that review.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Two cures for the H1 hold break the lane. Capturing H1 whatever the outcome loses a header that finds its set
       full while the next one is at the queue head. Replaying a full-set header from H2 behind later ones lets a
       later header of its lane pass it.
     - high
     - Neither is used. The decision is cloned per group of H1 registers, each clone from its own copies of
       ``h1_valid`` and ``h1_fresh``, and H1's offset is taken every edge and picked by a register of the decision, so
       no header is lost and the lane's order stays. No stall or replay changed for it.
     - locked bench ``fullsets``, ``latency`` and ``ordering``; equivalence of both netlists with the RTL
   * - Registering the tag ways' write ports leaves the bypass one write short: a third copy of a key reads a word
       that neither bypass covers and is inserted a second time.
     - high
     - The write ports stay as they were. Only the H0 read select is a register, and H1's freshness follows it, so
       idle latency stays at 10 cycles.
     - locked bench ``duplicates``; pipeline and collision models with three new fault variants
   * - The plan did not say which testbench is locked. Release 1.0's bench fails on the merged RTL at 0x0102, which
       would block sign-off and leave the threshold alarm untested.
     - high
     - The locked bench is release 1.0's with release 1.1's testbench change applied.
     - lock check; bench 17 of 17 on the merged RTL; fault ``threshold_above``
   * - A counter with a registered carry between its halves reads 65,536 low for a cycle after the low half wraps.
       The locked bench reads counters only after traffic stops.
     - medium
     - A read returns the high half plus the pending carry, on the read path.
     - ``make counter-test`` (fails on the copy without the carry add)
   * - The drop-in list held pins and outline but not the clock insertion delay, against which the chip's tree is
       balanced.
     - medium
     - The mean ``clk_core`` insertion must stay within 10 ps of release 1.1's at SS and FF, and the clock script
       holds it there, with the period taken from ``CORE_PERIOD``. Release 2.0 reads 319.1 ps and 211.6 ps.
     - ``make clocks`` (fails on a table 15 ps late); integration notes

Review of the changed lane pipeline
-----------------------------------

The lane's header pipeline as changed for 666 ps was reviewed once, from the requirements, the interface document and
the change alone, on paper. The reviewer worked three copies of one key across a one- and a two-cycle H2 stall, a full
set freed by a response in the cycle it is found full and in the cycle after, a response write against an insert in
H2, a core reset in the middle of a stall with the first header after it, and scan loads followed by a functional
reset. It also checked that the group copies equal ``h1_valid`` and ``h1_fresh`` at every edge, that the taken and
held offset behaves as a load-enable register, that comparing each bypass source before selecting equals the old
select-then-compare, that H1 never decides on words read for another header, and that the tag set and line carry in
the queue entry equal what H0 and H1 worked out before. These were found sound. The faults:

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - An H2 stall now costs the headers behind it one more cycle: after a one-cycle write-port collision the header
       in H1 moves a cycle later and the next one decides a cycle later, because the read select learns of the stall
       and of its end a cycle late. The stalled header itself still waits one cycle.
     - low
     - Accepted, as the price of keeping the stall off the tables' address pins. No timed rule of the interface
       document breaks, since the header behind a collision always waits for the stalled header's lines anyway.
     - none measures the cycles; bench ``latency`` and ``workload`` hold the limits (10 cycles, 0.999 lines per
       cycle)
   * - A comment above the H2 stall still says that H0 re-reads for H1 in the same cycle.
     - low
     - To be reworded at the next RTL change; the comment at H0 gives the behaviour.
     - none (comment only)
   * - Synthesis could merge each group's copies of ``h1_valid`` and ``h1_fresh`` with the originals, which would undo
       the fan-out split.
     - low
     - The synthesis script keeps equal registers. The synthesized netlist holds six copies a lane (36 of each).
     - synthesized netlist; setup at 666 ps

Review of the spare cells and ECO 2
-----------------------------------

The plan's spare cells (release 2.1) and the metal-only ECO 2 (release 2.2) were reviewed once, from the
specification, the plan, the block as released at 2.0 and the sign-off command's rules for a frozen layout. Nothing
was run for the review. Its four faults changed the plan as the table says. The covers of the ECO layout do not exist
yet, since the metal-only stage is still to be written.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Spare flops with a tied clock pin are unclocked registers to the timer, by the register port and the sensor
       controller as everywhere, and the constraint check of sign-off needs that list empty. The flops that ECO 2
       leaves unused would fail the ECO's configurations the same way.
     - high
     - Every spare flop is clocked in the base by its region's clock (``clk_core``, ``clk_cfg`` or ``clk_ts``). Only
       data, scan input and scan enable are tied.
     - ``make spare-check`` (spare clocks, with no clock gate on the way); sign-off of release 2.1 (run
       ``record-666-c``: the constraint check passed with the 168 spare flops clocked) and of both ECO 2
       configurations (open)
   * - A ``clk_ts`` flop of ECO 2 stitched into the nearest chain lands in a ``clk_core`` chain, since the sensor
       controller sits among lane logic. In shift mode the link from the ``clk_ts`` flop, on a one-buffer tree, to a
       core flop clocked about 200 ps later at FF misses hold by about 150 ps.
     - high
     - New flops go into the ``clk_ts`` chain by rewiring, next to its nearest flop, and that link is timed at FF in
       shift mode.
     - scan shift through every chain on the ECO layout; shift-mode hold at FF in both ECO configurations (open)
   * - Bit 19 of the sensor read data is a constant in release 2.0, which synthesis removed, so ECO 2 adds a ``clk_ts``
       to ``clk_cfg`` path and changes ``u_cfg_port.cfg_rdata[19]``. The crossing entry for the held read value
       matches by name, and a spare flop under its spare name would be an unlisted crossing.
     - medium
     - The ECO's list of changed registers holds the new path's ends, and the ECO gives the new flops the names
       that the crossing entry matches (``u_ts_ctrl.read_value[19]``).
     - ``eco/eco2/changed_registers.txt``; crossing check of both ECO 2 configurations and equivalence of the ECO
       netlist (open)
   * - The project's scan check wants every scan flop in a chain, and the scan stage chains every scan flop of each
       clock, so spare flops placed before it would be stitched and spare flops left out would fail the check.
     - medium
     - Spare flops are placed after the scan stage and stay outside the chains and the full-scan count. The
       floorplan check leaves out the ``spare_`` prefix and fails if a spare flop is stitched.
     - ``make check`` on the layout with spare cells (passes with 168 spare flops left out) and on a copy with a
       functional flop left out of its chain (fails)

Review of the sensor alarm in TS_CODE (ECO 2)
---------------------------------------------

ECO 2, which makes ``TS_CODE`` bit 19 read the sensor's own alarm through a register on ``clk_ts``, was reviewed once,
from the requirements, the interface document and the RTL patch. The hunks' context does not show the alarm port
register, the sensor handshake or the register port's sampling of the sensor read data, so ``pau_ts_ctrl`` and
``pau_cfg_port`` were read whole. The block's top level, which the patch does not change, was not read, and the 32-bit
read data ports of the two modules are taken to be joined whole there. The cases were worked edge by edge on
``clk_ts`` and ``clk_cfg``: the sensor's alarm rising and falling with the threshold alarm disabled and with it up
throughout, both orders of rise and of fall of the two alarms, a ``TS_CODE`` read at the first edge after a sensor
reset, a sensor reset in mid-alarm, and a register-port reset in the middle of a ``TS_CODE`` read. Nothing was run. No
fault was found in the patch, and the one fault found is in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The *Threshold alarm* section says that while bit 18 is 1, bit 17 is 1 whatever the sensor's alarm does, and
       gives this as the reason to read bit 19. It fails in the cycle after the threshold alarm rises. With the
       sensor's alarm at 0 and a capture at edge *n* raising the threshold alarm, a read at *n* + 1 returns bit 18 at 1
       and bit 17 at 0, because ``ts_alarm`` takes the threshold alarm only at *n* + 1. The new example table and the
       section's later sentence on bits 17 and 18 give the same read, so a testbench that checks the first sentence as
       a rule fails on correct RTL.
     - low
     - The sentence is reworded: bit 17 is 1 from the edge after the threshold alarm rises to the edge after it falls,
       whatever the sensor's alarm does. The RTL needs no change.
     - document only

Checked and found sound: with the threshold alarm disabled, reads at *a*, *a* + 1, *f* and *f* + 1 return bits 19, 18
and 17 as 000, 101, 101 and 000, and with the threshold alarm up throughout as 011, 111, 111 and 011, as the example
table gives. With the sensor's alarm up, the threshold alarm rising at *n* gives 101 then 111, and falling at *n* gives
111 then 101, and the threshold alarm alone leaves bit 19 at 0 at *n*, *n* + 1 and *n* + 2. A read at *r* with the
sensor's alarm up returns 000 and one at *r* + 1 returns 101, because the reset holds the new register, ``ts_alarm``,
``enable`` and ``captured`` at 0 until *r*. A reset in mid-alarm gives the same whether the threshold alarm was up
before it or not. A read in flight at that reset is performed at *r* or later, or before the reset acts, and then the
register port samples it within four ``clk_cfg`` cycles, while the reset can clear the held value no sooner than one
``clk_ts`` cycle (40 ns) after the read. A register-port reset in mid-read abandons the access, a read changes no state,
and the new register takes nothing from the register port. The new register and the 20-bit held read value reset to 0,
bits 17 and 18 keep their position and source, and ``TS_INTERVAL`` and ``TS_THRESHOLD`` reads return 0 in bit 19. A
write to 0x0101 or 0x0102 leaves the new register alone. The register port never samples the new register itself, only
the held read value, which is loaded at the edge that raises the sensor acknowledge and cannot be loaded again until the
port has dropped its request at the edge at which it samples, so bit 19 crosses under the same scheme as bits 0 to 18,
and the port passes all 32 bits of the sensor read data. Bits 19 and 17 of one read come from one sample of the sensor's
alarm, so bit 19 at 1 never comes with bit 17 at 0. After reset the new register is unknown only while the sensor's
alarm itself is unknown, as ``ts_alarm`` is.

The patch adds two ``clk_ts`` flops, the new register and bit 19 of the held read value, and cannot show that both
join the ``clk_ts`` scan chain, that the crossing entries match the new read data bit, or that hold is repaired at the
new register. Its input is the sensor's ``alarm``, whose earliest change the sensor views put at the clock edge. A hold
failure there would let the new register take the alarm one edge before ``ts_alarm`` does, and a read could then return
bit 19 at 1 with bit 17 at 0. These are left to the sign-off of the ECO layout.

Review of the register table access mends (ECO 2)
-------------------------------------------------

The two mends that join ECO 2, the one-cycle bound on a table access's wait and the held ``DECODER`` write, were
reviewed twice, from the requirements, the plan, the interface document, the fault report that asked for them and the
RTL patch, with the released lane, register and register-port modules read whole. The first review took an earlier
form, in which the wait rose only when H0 had kept the access out and the hold was decoded from the state and the
table command. The second took the final form, in which every table access raises the wait in the cycle after it
arrives and a register of its own holds a ``DECODER`` write. Both worked the lookup cases by hand, cycle by cycle (an
access arriving while H0 reads for the queue head, while it re-reads for an H1 held by an H2 stall or a full set, and
in the cycle of a response read), and checked the register cases in small simulations of the core registers with six
lane table units and stand-in SRAMs: accesses to two lanes in turn and back to back, a ``DECODER`` read and a
``PERMISSION`` access whose request falls in each cycle, a ``DECODER`` write abandoned before any lane, after some and
after all, a core reset in each cycle of a held write, and the one-cycle acknowledge against the register port's
handshake. The second also ran one lane with a table access at chosen offsets from a header. The top level was not
simulated, and timing, scan and the ECO netlist were not looked at. The faults:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset that acts in the cycle in which a lane is held out of a ``DECODER`` write, with the register
       port's request already gone (a reset of both domains), clears ``pending`` and leaves that lane's copy with the
       old entry while the other five have the new one, against the new sentence that an abandoned ``DECODER`` write
       reaches every copy or none. Release 2.1 had the same split with a window without bound.
     - low
     - The ``rst_cfg_n`` row of *Resets of one domain* says that a core reset during the write can leave the copies
       different and that software writes the entry again after a reset of both domains. The specification defines
       each domain's reset alone, so the RTL keeps its core reset.
     - document only
   * - The plan still described the released behaviour: the register port's falling request cancels every table
       access, and an access waits for a cycle in which H0 leaves the macro alone, with no bound.
     - low
     - *Unit interfaces*, *Stalls and re-reads*, *Memories*, *Resets* and *Changes from the architecture* give the
       registered wait, the cycle in which H0 reads nothing, the one-cycle bound and the held ``DECODER`` write from
       release 2.2.
     - document only
   * - In the final form an access that H0 does not block still costs the lane one header cycle. A 1-line read whose
       line leaves at *a* + 10 on an idle lane leaves at *a* + 11 when a ``PERMISSION`` or ``DECODER`` read arrives one
       cycle before H0 reads its header, and the plan then said that only a blocked access raises the wait. No bound
       is broken: *a* + 11 is within 12, a lane loses at most one header cycle in the 34 or more of a register access,
       and line throughput does not change.
     - low
     - The plan's *Stalls and re-reads* and the interface's collision row for a register access to a table give the
       lost header cycle. The RTL keeps the wait, whose input reads flops only, off the header stages' timed paths.
     - document only

Found sound: an access kept out in its first cycle is made in the wait cycle, since H0 reads nothing then and no
response read touches the permission or decoder macros, so the one-cycle bound holds. The wait rises only in the first
cycle of an access and is 0 in the next two and in the acknowledge cycle, so no access is made twice, and in the
back-to-back runs every access was made exactly once. A wait that rises as the request falls costs H0 one cycle and
writes nothing. ``decoder_write_held`` equalled "state TABLE for a ``DECODER`` write" in every cycle of the 206
reset and request-drop runs, so the local command copy and the IDLE transition are as released. A ``DECODER`` write
that loses its request before the lanes reaches none, and once in the lanes reaches all six, with the acknowledge high
for exactly one ``clk_core`` cycle, inside the register port's reset and quiet interval, and after that interval the
port raises a request only with the synchronised acknowledge at 0. A header still reads either the old or the new
entry, since a decoder write is made only in a cycle in which H0 reads nothing and H1 decides on one read. With no
register traffic the wait stays 0, so the latency of 10 cycles and the throughput are as released, and every new
register is known after reset.
