Protocol models
===============

The fill, free and credit rules of Segovia-WBUF are checked with two Murphi
models in ``model/``. ``fill_protocol.m`` follows the messages between the
DMA, the ingress, the two staging buffers, a slice and the requester.
``slice_pipeline.m`` follows one slice cycle by cycle, from the request
register through the lookup and the banks, with the fill and the free
running beside the reads. Both are checked by Rumur under ``make model``,
which fails when a model finds an error, crashes or runs past five minutes.
The models run outside CI. They need the Debian package ``rumur``.

Both models are far smaller than the design. Each size was chosen as the
smallest at which the requests that matter still meet, and the tables below
give the scale. Every rule and check refers to the fixed protocol in the
interface specification (sections "Fill", "Credit", "Staging" and "Reads
and frees") and to the plan (``plan.rst``, sections "Structure" and "Memories").

Message model
-------------

The DMA sends one block at a time to slice 0 or slice 1, and may also send a
bad header. A block for slice 0 has 1 or 2 payload beats, and its
``fill_tlast`` may come on the header, early, on time or one beat late. The
ingress drops bad headers, steers a good header straight to its slice or to
a staging buffer by the rules of "Staging", holds it while neither can take
it, discards late beats, and closes an early block as a bad slot. A staging
buffer drains a whole block once no older block of the slice is staged in
the other buffer and the slice has room for its charge. The slice writes
headers and beats into a block table and a store, completes blocks and
retires frees. The requester reads any slot, with op 0, and frees with op 2
at any time, including when the slice is empty. It issues op 1 for the head
slot. Reads and frees pass through an in-order queue of two requests before
they retire.

The ingress and a draining buffer write each header and beat into the slice
in the same rule that passes it on, so the hop from the top to the slice is
not a step of the model. The requester's rule is the slice edge, where a
read samples its slot and a free moves the head slot, because the
requester may offer any request at any time and the queue stands for the
slice's own pipeline. The top's register stages (the request stage of every
channel and the fill stage in front of slices 1 and 3) are therefore not in
the model. Each passes its transfers in order and only delays them. Room in
the slice is taken only by the beats that arrive there and given back only
by frees, so a beat that reaches the slice a cycle late finds at least the
room that the ingress counted for it. The bench covers the stages cycle by
cycle in its bank, framing, frees and resets runs.

Slice 1 is kept as accounting only (credit, resident charges and its blocks
in staging), so that a buffer can be bound to either slice. Its blocks have
one payload beat and may be freed at any time once they are resident.

==========================  ====================  ==================
Size                        Design                Model
==========================  ====================  ==================
slots of slice 0            64                    3
capacity of slice 0         512 beats             5 beats
least charge                8 beats               2 beats
payload of a block          up to 24 beats        1 or 2 beats
staging buffer              64 beats, 16 blocks   4 beats, 2 blocks
capacity of slice 1         512 beats             2 beats
block ids                   slot numbers          6 (two per slot)
requests in flight          pipeline              2
==========================  ====================  ==================

The capacity of 5 beats is below three least charges on purpose. With 6
beats every block would go straight to the slice, because three blocks of the
least charge fill it exactly, and slice 0 would never stage.

A message that the receiving state does not expect stops the run: a header
while a block fills, a beat outside a block, a beat past the header length, a
staging write into another slice's block and a retire of a slot that was not
freed.

==============================================  ========================================================
Check                                           How
==============================================  ========================================================
ownership of bytes                              a beat is written only where no live block holds data
ownership of slots                              a header finds its table entry empty, with the slot
                                                given at acceptance
binding                                         every block in a staging buffer is for one slice
data                                            a good read finds the expected block id in the table
                                                and in every beat of the block
order                                           blocks of slice 0 complete in acceptance order, and
                                                frees retire in head order
credit                                          credit equals capacity less the charges of accepted
                                                blocks not freed, and never exceeds capacity
R1                                              a slice with every slot taken has no credit left
compliant DMA                                   a DMA that keeps to the credit is never held for slots
                                                and never stages a block
free of an empty slice                          a free is ignored only when no complete block is left
deadlock                                        a header that waits always has a free, retire or drain
                                                that can run
==============================================  ========================================================

The deadlock check is a state invariant rather than a liveness property,
because Rumur's liveness proof took longer than the run itself. Frees,
retires and drains never add a block, so they cannot run forever, and a
header that waits while none of them can run is the only way for the DMA to
wait for good. Cover properties confirm that slice 0 stages blocks, that
both buffers are bound to slice 0, that the two buffers are bound to
different slices, and that a free meets an empty slice.

Pipeline model
--------------

One rule is one clock cycle. In each cycle the requester offers nothing, a
read of either slot, a read then free of either slot, or a free, and the
top offers the next fill beat or nothing. The slice has a request register,
a lookup stage and a store stage. The lookup keeps the last slot's table
outputs and reads the table when the slot differs or the kept outputs were
invalidated. A table write into the kept slot invalidates them. The banks
and the table are single-port. A read takes the table port when it reads
the table and both banks at the store stage. A header queues one table
write, and data words enter a write queue of two words that writes its
oldest word into the banks in any cycle the read leaves them free. A word or
a table write that has waited ``GUARD`` cycles holds the whole read pipeline
for one cycle, and ``reqN_ready`` is low in that cycle. Fill ready is taken
from the state at the start of the cycle.

The model starts at the slice's request register and leaves out the top's
request stage, so its accepting edge is the slice edge of the interface
specification. A read samples the slot's valid bit at its accepting edge.
A free clears the head slot's valid bit at its accepting edge and returns
the space when it leaves the store stage. A new block goes to a slot only after the free
of the slot's previous block has retired, and it sets the valid bit at the
edge at which its last word and its table entry are both written.

==========================  ==================  ================
Size                        Design              Model
==========================  ==================  ================
slots                       64                  2
words of a block, banks     up to 48, 4 banks   2, 2 banks
write queue                 a few words         2 words
age guard                   8 cycles            2 cycles
block tables                two macros          one table port
read stages                 edges 0 to 8        3
==========================  ==================  ================

=============================================  =====================================================
Check                                          How
=============================================  =====================================================
no stale table output                          a good read uses the table entry of the block that
                                               was valid at its accepting edge
no foreign or partial data                     both words of a good read hold that block
frees behind reads                             no good read of the freed slot is behind the retiring
                                               free
fill progress                                  a queued word and a table write each wait at most
                                               ``GUARD`` cycles, with any pattern of reads
deadlock                                       every reachable state can reach one with no block
                                               filling (liveness), and no state is stuck
=============================================  =====================================================

Reads that alternate between the two slots every cycle are among the
requester's choices, and they keep the table port busy in every cycle. The
fill progress check holds for them because of the table guard.

Results
-------

Each model was run with two threads by ``make model``. Neither model
changed with the register stages, and the run after them, whose figures
are given here, found the same state counts as before.

===================  ============  ==============  =========  ========
Model                States        Rules fired     Time       Result
===================  ============  ==============  =========  ========
``fill_protocol``    10,557,294    45,045,942      222 s      no error
``slice_pipeline``   5,284         63,408          below 1 s  no error
===================  ============  ==============  =========  ========

The message model takes most of the five minutes allowed, so any growth of
it must be paid for by a cut elsewhere.

To show that the checks can fail, changed copies of the models were run
once. With the drain allowed to ignore an older block of its slice in the
other buffer, the message model found a block reaching slice 0 out of
acceptance order, seen as a header whose slot differs from the slot given
at acceptance (41,055 states). Three copies of ``slice_pipeline.m`` were
run. Without the invalidation of the kept outputs, a read used a stale
table entry (1,429 states). Without the age guards, a table write waited
without bound (207 states). The third copy uses the rule as the
plan first worded it, described next.

Counterexample
--------------

The plan first said that the lookup "reads the tables only when the slot
changes". Taken as written, invalidating the kept outputs does nothing,
because a read of the same slot never reads the table again. The model
finds a stale table output in seven cycles.

=====  =========================================================================
Cycle  Event
=====  =========================================================================
1      A read of slot 0 is accepted. Slot 0 has never been filled, so it is an
       error read.
2      The read reads the table at lookup, and the kept outputs hold slot 0's
       old entry. The header of a block for slot 0 is accepted in the same
       cycle.
3      The header's table write hits slot 0 and invalidates the kept outputs.
4, 5   The two data words are written, and slot 0 is complete at the edge
       that ends cycle 5.
6      A read of slot 0 is accepted and sees the slot valid.
7      The slot equals the kept slot, so the table is not read, and the read
       uses slot 0's old entry (start and length of another block).
=====  =========================================================================

The same happens when a freed slot is refilled while no other slot is read.
The lookup must read the tables when the slot changes and also when its kept
outputs were invalidated, by a table write into the kept slot or by a core
reset. The pipeline model uses this rule. A bench test repeats the trace:
read an empty slot, fill that slot with no read of any other slot, then read
it and compare the weights.

Decisions
---------

The specification leaves these points open, and the models decide them as
follows.

#. The head slot of a free is the oldest slot not already freed by an
   accepted free. It moves at acceptance, while the bytes are returned at
   retire. Otherwise a second free accepted before the first retires would
   find the head already freed and be ignored.
#. A staged block counts as waiting, and so sends later blocks of its slice
   to staging, until its last beat has left the buffer.
#. A staging buffer drains a block only after the block's last beat is in
   the buffer.
#. A block's charge moves from staged to resident when its drain starts.
#. The lookup reads the tables when the slot changes or its kept outputs
   were invalidated (see the counterexample).
#. Block completion (valid bit and ``wgtN_blocks``) waits for both the last
   data word and the table entry, in whichever order they are written.
#. An age guard holds the whole read pipeline, request acceptance
   included, for one cycle. A table guard and a word guard may fall in the
   same cycle and then both writes proceed.
#. The DMA obeys the credit that it sees late. Credit rises only through
   frees, and the DMA subtracts its own sends, so its view never exceeds the
   current credit. The model therefore lets the DMA send any block whose
   charge fits the current credit at any later time, which covers every lag,
   and it may also send beyond the credit, which marks it as overrunning.

What is left out
----------------

The message model leaves out the cycle timing of the ports, the credit
shown in bytes and its saturation at zero, ``CONTROL.fill_hold``, the
directory and the register port, the write queue inside the slice, the
top's register stages, and resets. Because its requester acts at the slice
edge, it does not follow a read or free that waits in a request stage while
a block completes, which the specification lets see the block either way.
It does not model the reads and data of slice 1. Blocks of more than two
payload beats are left out, so every block has the least charge, and
the store is kept relative to the head block, so the wrap of the ring at the
end of the store is not exercised. A bad header always ends on its own beat.

The pipeline model has one row per block and one block size, so multi-window
rows, the decode stages and the bank choice of rows that need fewer banks
are left out. The block table and the row-offset table share one port, and
the table read returns its data at the end of the cycle in which it is
issued. Only the start state stands for a reset. The credit is reduced to a
count of live blocks, because the message model covers it. The store's
reuse of the words already in its word register, which the slice gained
after these runs, is not in the model either. A read that reuses them
touches no bank, so it only frees cycles for fill writes, and a fill write
into a bank that the register holds drops the kept words. The bench's
workload and bank runs cover it.
