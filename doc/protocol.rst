Replay and ordering models
==========================

The lane decides in H1 whether a request's key {``src``, ``tag``} is outstanding, and H2 writes that decision back a
cycle later, while the response path frees and updates the same entries. We checked these rules with Murphi models
before the lane's tag and order logic was written, and added a third for the sets and the overflow table. All three
are in ``formal/`` and are checked by Rumur.

The message model (``formal/messages.m``) works at the level of whole messages. Requesters send requests and retries of
them, the lane takes one header at a time, the memory controller answers lines in any order, and completions return in
any order. Every step is atomic, and any message that arrives in a state that does not expect it stops the check.

The pipeline model (``formal/pipeline.m``) is one lane, one rule per core cycle. It has H0, H1 and H2, the two way
memories of the tag table as separate one-read one-write memories, the overflow flops, the order-state memory, the H3
registers that hold the previous edge's writes, the response path (R0 reads, R1 decides with its bypass, R2 writes),
the line engine with its job queue and the write-data staging queue. A read returns the word held before the edge it is
sampled at, as the SRAM wrappers do.

The collision model (``formal/collision.m``) is the same lane with two sets, so that one way memory holds entries of
both, and with the overflow table beside the ways. It has the plan's stalls and bypasses and no others:

- H0 picks its read address from flops, so the first cycle of a full-set stall reads for the next header, and H1 is
  stale in the cycle after it.
- H1 corrects each way's word by R2's write of the cycle, else H2's planned insert, else H3, each compared by set. An
  overflow entry that H2 plans to fill counts as taken and as a match.
- H2 stalls when R2 writes the way memory it inserts into, or when the line queue is full.
- R1 corrects its word by R2's write, else H2's insert, else H3, each compared by set. An overflow entry is a flop and
  takes its update at R1's edge.

The memory port may hold ``ready`` low in any cycle.

Sizes
-----

Every model is cut to the smallest size at which requests collide. The states and times are those of one ``make -C
formal model`` run with four threads, which took 4 minutes 17 seconds with compilation.

.. list-table::
   :header-rows: 1

   * - Model
     - Keys
     - Table
     - Lines per request
     - Other limits
     - States
     - Run time
   * - Message
     - 3: two tags of source 0, one of source 1
     - one set, two ways
     - 1 or 2
     - key (0, 0) is retried once and used twice, the others once; sequence modulo 4
     - 4,195,864
     - 65 s
   * - Pipeline
     - 3: two of source 0, one of source 1
     - one set, two ways, no overflow entry
     - 1 or 2
     - two staging slots, two jobs, two lines in flight; sequence modulo 2
     - 3,476,984
     - 138 s
   * - Collision
     - 4 of one source: three of set 0, one of set 1, and a fifth key that holds way 1 of set 0 at the start
     - two sets, two ways, one overflow entry
     - 1
     - reads only, one job, one line in flight, memory port ready or not in any cycle; sequence modulo 2
     - 1,059,610
     - 41 s (53 MB)

The pinned fifth key is a request that was inserted before the start state and whose one line is still at the memory.
It may be answered in any cycle and is never sent again. With it, three keys fill set 0 (way 0, the overflow entry,
and a third that must wait), which would otherwise take a fourth key of set 0 and more states than the time limit
allows.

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
     - all
     - Each line carries a ghost owner (key, use and line index). The requester checks it against the tag's current
       use, and the response path checks that the entry it reaches has the response's key.
   * - Per-source order with consecutive sequence numbers
     - all
     - The memory port holds the next expected number of each source and checks every line.
   * - A way is never held by two keys, and a late free never erases a new owner
     - pipeline, collision
     - An insert must find its place empty and its key not outstanding. The response path may only write an entry
       that its own key holds.
   * - No lost insert and no lost write-back
     - pipeline, collision
     - The count in every valid entry equals the lines of that entry still in the job queue, at the memory or in R0
       to R2.
   * - A write line never takes another request's beat
     - pipeline
     - Beats carry the serial number of their request, and the line engine compares it when it pops a beat.
   * - An entry sits in its own set, and the response path and H2 never write one entry in one cycle
     - collision
     - A way word must hold a key of its set. An insert may not name the entry that R1 is updating.
   * - No deadlock
     - all
     - Message model: a state with no enabled rule before every use has finished. Pipeline and collision models: a
       state whose every cycle leaves it unchanged while work is pending.

All three models pass. ``make -C formal model`` runs them and fails on a non-zero exit or a missing ``No error found``.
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
6. H1 does not bypass the response path's pending free, which R1 is still deciding. A copy in H1 during that cycle is
   answered as a duplicate, which the collision table allows. H1 does take R2's write of the cycle, as the plan's
   bypass does, so a copy in H1 while R2 frees its key's entry runs again as a new request. The pipeline model
   leaves R2's write out of H1's bypass and takes the free through H3 a cycle later, and the collision model has it.
7. R1 bypasses two writes of its way memory, R2's pending write and the previous edge's write, so three back-to-back
   responses of one request each see the count left by the one before.
8. The write port collision is per way memory. H2 holds its decision for a cycle when R2 writes the same way memory.
   The decision stays valid, since R2 only writes entries that a key holds and H2 only inserts into empty ones.
9. H2 also holds while the line engine's job queue is full. A dropped or rejected write enters that queue too, so that
   its beats are freed in arrival order, including beats that arrive after the drop. Lines behind it wait until those
   beats have come.
10. Every bypass of a way memory compares the set as well as the way. With two sets, R1 can check an entry of set 0
    one cycle after H2 inserted an entry of set 1 into the same way memory, and a way-only compare takes the H3 word
    as its own.
11. An overflow entry that H2 plans to fill counts as taken in H1, even while H2 stalls. Otherwise the next header of
    a full set picks the same entry, and its insert overwrites the first.
12. The write-port collision needs an insert that H2 holds for a full line queue. A decision made fresh in H1 cannot
    meet R2, because the same response's R0 read, two cycles before R2, took the cycle in which H1 would have read.
    With the memory port always ready the collision model never reached the collision, so the port's ``ready`` is
    an input of every cycle.

Left out
--------

Access errors are not in the pipeline or collision models, since a rejected request takes the same path through H2 as
a duplicate. Memory errors are tried on writes only, where the error is sticky. With one set and no overflow entry,
the pipeline model never reaches a write port collision between H2 and R2, because a way memory then holds one entry
only. The collision model reaches it, and the overflow table, but within these limits:

- The overflow table has one entry, not eight. A full eight-entry table needs ten keys of one set outstanding and an
  eleventh to find it full. A first version of the model with four keys of set 0 in place of the pinned key, two
  sources, two lines for two keys, two jobs, two lines in flight and the memory port always ready had explored 8.4
  million states in 300 s (0.5 GB, four threads) and was stopped unfinished. The model stops at the first entry and
  the full-set stall behind it.
- Requests are one-line reads, so R2 always frees and never writes back a count. The write-back, R1's bypass between
  responses of one request and the write path are in the pipeline model. A version with two lines for two of the
  keys, two jobs, two lines in flight and the memory port always ready had passed 3.2 million states in 150 s and was
  stopped.
- One line is in flight, so the memory answers in order, and the line queue has one entry. With two lines in flight
  the model has 1,859,260 states and takes 98 s, and with two queue entries as well it had passed 2.9 million states
  in 200 s and was stopped. Responses in any order are in the other two models.
- All keys share one source, so every insert meets the order state's bypass, but the source compare of that bypass
  is checked in the pipeline model only.
- The status completion queue never fills.

The sequence check runs modulo 2 in the pipeline and collision models, so a base that is wrong by exactly two lines
would pass there. The message model checks order modulo 4. Register writes to the tables, resets and the egress
arbitration between lanes are not modeled. The deadlock check of the pipeline and collision models finds a stall that
no cycle can end, and not a cycle of states that never drains.

Counterexamples
---------------

Each variant below carries one known fault and is caught. Each trace is written as a testbench scenario. The
scenarios of the three collision-model variants are in the testbench's ``fullsets`` run, which sweeps the colliding
cycle over a window because it depends on pipeline depths that the interface does not fix.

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
   * - H2 does not stall on the write-port collision
     - Key A of set 0 holds way 0. Key E of set 1 reaches H2 with an insert into way 0 while the memory port holds the
       line queue full, and the queue drains in the cycle in which R2 frees A. The port takes the free, E's insert is
       lost, and E is outstanding with no entry. Found after 9 cycles.
     - Hold ``mem_req_ready`` low until the lane's line queue is full and a read of a set 1 key waits in H2, then
       raise it so that the queue drains in the cycle in which a response frees a set 0 entry of the same way. Both
       reads must complete, and a copy of the set 1 key sent while it is outstanding must get status 3.
   * - An overflow entry that H2 plans to fill counts as free
     - With way 1 of set 0 held, keys A, B and C of set 0 arrive back to back. A takes way 0 and B plans the overflow
       entry. C sees the same entry free and takes it, and its insert overwrites B's. Found after 8 cycles.
     - Hold both ways of a set, then send two back-to-back reads of new keys of that set with the overflow table
       empty. The second must wait, and both must complete with their own data.
   * - R1's bypass compares the way only, not the set
     - Key A of set 0 holds way 0, and H2 inserts key E of set 1 into way 0 one cycle before R1 checks A's response.
       R1 takes E's word from the H3 register as its own and finds another key. Found after 8 cycles.
     - Two one-line reads whose keys map to different sets but to way 0 of each, the second header timed so that its
       insert is written in the cycle before the first one's response is checked. Both must complete, and
       ``ev_stray`` must stay low.
