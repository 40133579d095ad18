Replay and ordering models
==========================

The lane decides in H1 whether a request's key {``src``, ``tag``} is outstanding, and H2 writes that decision back a
cycle later, while the response path frees and updates the same entries. We checked these rules with two Murphi models
before the lane's tag and order logic is written. Both are in ``formal/`` and are checked by Rumur.

The message model (``formal/messages.m``) works at the level of whole messages. Requesters send requests and retries of
them, the lane takes one header at a time, the memory controller answers lines in any order, and completions return in
any order. Every step is atomic, and any message that arrives in a state that does not expect it stops the check.

The pipeline model (``formal/pipeline.m``) is one lane, one rule per core cycle. It has H0, H1 and H2, the two way
memories of the tag table as separate one-read one-write memories, the overflow flops, the order-state memory, the H3
registers that hold the previous edge's writes, the response path (R0 reads, R1 decides with its bypass, R2 writes),
the line engine with its job queue and the write-data staging queue. A read returns the word held before the edge it is
sampled at, as the SRAM wrappers do.

Sizes
-----

Both models are cut to the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Model
     - Keys
     - Table
     - Lines per request
     - Other limits
     - States
     - Run time (4 threads)
   * - Message
     - 3: two tags of source 0, one of source 1
     - one set, two ways
     - 1 or 2
     - key (0, 0) is retried once and used twice, the others once; sequence modulo 4
     - 4,195,864
     - 103 s
   * - Pipeline
     - 3: two of source 0, one of source 1
     - one set, two ways, no overflow entry
     - 1 or 2
     - two staging slots, two jobs, two lines in flight; sequence modulo 2
     - 3,476,984
     - 218 s

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - How it is checked
   * - Every copy that reaches the unit gets exactly one answer
     - message
     - Ghost counts of copies taken and answers given per key. Answers never exceed copies, and they are equal
       whenever the lane is idle. The requester also rejects any answer beyond the copies it sent.
   * - A duplicate never causes a memory access
     - message
     - An insert while a line of the same key is at the memory stops the check.
   * - A completion's data belongs to its own request
     - both
     - Each line carries a ghost owner (key, use and line index). The requester checks it against the tag's current
       use, and the response path checks that the entry it reaches has the response's key.
   * - Per-source order with consecutive sequence numbers
     - both
     - The memory port holds the next expected number of each source and checks every line.
   * - A way is never held by two keys, and a late free never erases a new owner
     - pipeline
     - An insert must find its place empty and its key not outstanding. The response path may only write an entry
       that its own key holds.
   * - No lost insert and no lost write-back
     - pipeline
     - The count in every valid entry equals the lines of that entry still in the job queue, at the memory or in R0
       to R2.
   * - A write line never takes another request's beat
     - pipeline
     - Beats carry the serial number of their request, and the line engine compares it when it pops a beat.
   * - No deadlock
     - both
     - Message model: a state with no enabled rule before every use has finished. Pipeline model: a state whose every
       cycle leaves it unchanged while work is pending.

Both models pass. ``make -C formal model`` runs them and fails on a non-zero exit or a missing ``No error found``.
``make -C formal model-faults`` builds the variants below from the same sources and fails unless every one of them is
caught.

Decisions
---------

These are the rules we had to fix to make the models pass. Each one is needed by the lane's RTL and belongs in the
interface specification.

1. A requester may reuse a tag once every copy it sent of the request has been answered. A read answers a copy with one
   completion per line, a write with its one completion, and a status 1 or 3 completion is one answer. Waiting only for
   the original's last completion is not enough, because a retry still in flight then runs as a new request after the
   free, and its data arrives for the tag's next use.
2. Copies made by the fabric that the requester never sees cannot be counted by it. Each one brings a status 3
   completion that the requester cannot place, so the fabric must not create copies of a request, or it must remove
   them before the unit. The assumption that they arrive while the original is outstanding is not enough.
3. The two ways are separate memories, each word holding {valid, key, write, remaining, error} of one entry, so a
   write to one way never touches the other.
4. The response path reads the way memory named by ``mem_rsp_id`` and has priority on its read port. In that cycle the
   header read does not happen, so the header in H0 waits a cycle, and a header held in H1 marks its read stale and
   holds another cycle. No response waits.
5. Every H1 hold re-reads the way memories and the order state at H1's own set and source. H1 decides only on a read
   made in the previous cycle, corrected by H2's pending write and the previous edge's write (H3).
6. H1 does not bypass the response path's pending free. A way freed at an edge can be taken from the next cycle on,
   through H3. A copy in H1 during the free's cycle is answered as a duplicate, which the collision table allows.
7. R1 bypasses two writes of its way memory, R2's pending write and the previous edge's write, so three back-to-back
   responses of one request each see the count left by the one before.
8. The write port collision is per way memory. H2 holds its decision for a cycle when R2 writes the same way memory.
   The decision stays valid, since R2 only writes entries that a key holds and H2 only inserts into empty ones.
9. H2 also holds while the line engine's job queue is full. A dropped or rejected write enters that queue too, so that
   its beats are freed in arrival order, including beats that arrive after the drop. Lines behind it wait until those
   beats have come.

Left out
--------

Access errors are not in the pipeline model, since a rejected request takes the same path through H2 as a duplicate.
Memory errors are tried on writes only, where the error is sticky. With one set and no overflow entry, the pipeline
model never reaches a write port collision between H2 and R2, because a way memory then holds one entry only, and the
overflow flops are not exercised. The full-set hold is covered, since three keys share two ways. The sequence check
runs modulo 2 in the pipeline model, so a base that is wrong by exactly two lines would pass there. The message model
checks order modulo 4. Register writes to the tables, resets and the egress arbitration between lanes are not modeled.
The pipeline's deadlock check finds a stall that no cycle can end, and not a cycle of states that never drains.

Counterexamples
---------------

Each variant below carries one known fault and is caught. Each trace is written as a testbench scenario.

.. list-table::
   :header-rows: 1

   * - Variant
     - What the model found
     - Testbench scenario
   * - H1 bypasses H2 only (no H3)
     - Copies of key K enter H0 in cycles c, c+1 and c+2. The third reads the way memory at the edge where the first
       is written, gets the old word, sees H2 holding a drop, and inserts K into the way that K already holds.
       Found after 6 cycles.
     - Three back-to-back copies of one key into an idle lane. Expect one run, two status 3 completions, one memory
       access per line and ``CNT_DUPLICATES`` of 2. Repeat with source S, Q, S (S's two headers with different tags)
       and check the sequence numbers.
   * - H1 keeps its old read while it holds
     - Keys A and B of source 0 take both ways in consecutive cycles. Key C of source 1, right behind them, finds the
       set full and holds. A cycle later the old read shows the way that A took as empty, since the H3 register now
       shows only B's write, and C overwrites A.
     - Fill the lane's overflow table, then send three back-to-back reads of keys that map to one set. The third must
       wait until a response frees a way, and all three must complete with their own data.
   * - Requester reuses a tag after the first full answer
     - The requester sends a request and a retry of it. The first copy's answer arrives and the tag is released while
       the retry is still on its way. The retry's answer then arrives for a tag that is no longer in use. In the
       shortest trace both copies are rejected with status 1, and with a good read the retry runs again after the free.
     - A read with a retry sent before its last memory response. The testbench's requester must hold the tag until it
       has two answers, and a retry that arrives after the free must run again with its own data.
   * - The fabric makes a copy the requester cannot see
     - The fabric copies a one-line read while it is outstanding. The copy's status 3 completion arrives first, so the
       requester takes it as the answer of its only copy, and the read's data then arrives beyond the count. Had the
       requester released the tag, the data would have reached its next use.
     - None in the unit's testbench, since the rule is on the fabric. The unit's own behaviour (status 3 for a copy
       while outstanding) is covered by the first scenario.
