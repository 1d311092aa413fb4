Specification
=============

The ``xcm`` block keeps the exchange contexts of both Fibre Channel ports of the adapter and times out their
exchanges. Four header streams and the host command link feed one context pipeline, which reads an exchange's
context, checks the frame or command against it, writes the update back and returns a result. Commands also arm and
disarm timers, which wait in a min-heap ordered by deadline. Expiries leave on the event link. An APB3 slave in its
own clock domain reaches the register file.

This document gives the design at the logic level. What is seen at the ports and registers, including the header
and command formats, the checks, the result and event formats and the register map, is given in the Interface
document and is not repeated here.

This document gives revision 2, which reads ``ID`` 0x58434D02, and revision 3, which changes only the heap error
log and ``ID`` (see Logs and injection). Revision 3 is the design that is laid out.

Data flow
---------

A header accepted on a stream waits in that stream's queue, and a command in the command queue. The arbiter grants
one queue head per cycle to the context pipeline. The pipeline writes every result into the result queue, which
drives the result link, and pushes the timer operations of a passing command into the heap operation queue. The
sift engine takes operations from that queue one at a time and takes due expiries between them. An expiry loads the
event register, which drives the event link.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Unit
     - Module
     - Work
   * - header queues
     - ``xcm_link_queue``
     - one per stream, ``HDR_QUEUE_DEPTH`` entries of 192 bits
   * - command queue
     - ``xcm_link_queue``
     - two entries of 128 bits
   * - arbiter
     - ``xcm_arbiter``
     - round-robin grant, heap operation credits
   * - context pipeline
     - ``xcm_context_pipe``
     - stages A to W, forwarding, write history, result queue, initialization sweep
   * - timer heap
     - ``xcm_timer_heap``
     - operation queue, sift engine, register levels 0 to 6, SRAM levels 7 to 9, position table, timebase,
       event register
   * - register file
     - ``xcm_registers``
     - timeout classes, tick divider, error counts and logs, injection masks
   * - APB bridge
     - ``xcm_apb_bridge``
     - four-phase request and acknowledge between ``apb_pclk`` and ``clk``

Queues and arbiter
------------------

Each queue shifts toward entry 0, which is the head seen by the arbiter, so the arbiter reads a register. A header
accepted at edge 0 is the head during the next cycle. A queue's ``ready`` is registered and is high while the
queue will have a free entry after the current edge and the core is ready (both initialization sweeps are done). At
a depth of 1 a stream therefore takes a header at most every other cycle. Four such streams still offer two headers
a cycle against the one that the pipeline takes, so throughput does not depend on the depth.

The arbiter grants in turn in the order stream 0, 1, 2, 3, command, starting after the source last granted. A grant
needs all three of the following:

* the core is ready
* the result queue has room (see below)
* for a command, at least two heap operation credits remain

Result room
~~~~~~~~~~~

The result queue holds 8 results. An entry is reserved at the grant and freed when its result is accepted, so the
count of reservations covers the results waiting in the queue and every operation in stages A to C. A grant is
allowed while fewer than 8 entries are reserved in the cycle of the grant, where a result accepted at the edge that
ends that cycle still counts. The pipeline never stalls, and this rule is
what keeps the queue from overflowing.

Seven entries are the least that keep one grant a cycle while ``res_ready`` stays high, because each of the five
operations in A to C holds a reservation, one result waits in the queue's output register for its acceptance, and
the grant being made needs one more. The eighth entry absorbs one cycle of ``res_ready`` low without a gap in the
grants.

Heap operation credits
~~~~~~~~~~~~~~~~~~~~~~

The heap operation queue holds 8 operations. The arbiter keeps a credit count that starts at 8. A command grant
takes 2 credits. The pipeline returns the credits of operations that a command does not push in the cycle that the
command sits in stage W (2 for a command that fails, 1 for an open that arms one timer), and the heap returns one
credit for every operation that leaves its queue. Headers take no credits. At most four commands can therefore hold
operations between the grant and the heap, and the queue cannot overflow however long a sift runs. A credit
returned in a cycle, by W or by the heap, counts for grants from the next cycle. An operation pushed at the edge
that ends W can start in the next cycle.

The heap's credit return is a register loaded from the dequeue in IDLE. A core reset puts the heap in INIT at once,
where nothing is dequeued, and every core reset lasts for at least two ``clk`` edges (its minimum length is 16
cycles, and its release passes through a two-register synchronizer). The register is therefore loaded with 0 during
every reset, and whether it also has a reset of its own cannot be seen at the ports.

Context pipeline
----------------

Stages are named after the register that holds the operation. Edges are counted from the acceptance of a header
that meets no other traffic.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Registered at that edge
   * - A
     - 1
     - the grant: operation fields, local exchange ID, the ID and opcode checks
   * - R
     - 2
     - the context read on port 1 of the four context macros, at the address held in A
   * - M
     - 3
     - the read data, captured in the SRAM wrappers, and the exchange compares for forwarding into D
   * - D
     - 4
     - both codewords decoded and corrected, or the update forwarded from C, W or the write history, and the
       error flags of a read that is used
   * - C
     - 5
     - the bypass from the operation ahead, then the checks, the update, the status, the write decision and the
       timer operations
   * - W
     - 6
     - both codewords encoded, the deadlines and the timer operations, and the result written into the result
       queue
   * -
     - 7
     - the context write on port 0, the timer operations pushed into the heap operation queue, and the result
       accepted while ``res_ready`` is high

A header's result is therefore accepted 7 edges after the header, against the limit of 8. A header with ``ERR_ID``
and a command with ``ERR_ID`` or ``ERR_OPCODE`` read no context and write nothing.

The exchange loop is one cycle. In stage C the operation ahead is taken straight from the C register when it is on
the same exchange and writes, then the checks, the offset add and the update are made, and the result goes back
into the C register. Two operations of one exchange on consecutive cycles are therefore checked at full rate.

Forwarding and write history
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation reads its context at edge 2, while the updates of the operations granted in the five cycles before it
are not yet in the macros. The window is five cycles and not five grants, so it holds at most five operations, and
the update of one granted 6 or more cycles earlier is read from the macros however few grants came between. The
update of the one granted a cycle earlier is taken by the bypass in stage C. Those granted 2 to 5 cycles earlier
are taken when the read data is registered into D, newest first, from the following sources:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operation granted
     - Source at the edge into D
   * - 2 cycles earlier
     - the C register
   * - 3 cycles earlier
     - the W register
   * - 4 cycles earlier
     - history entry 1, the update written at the previous edge
   * - 5 cycles earlier
     - history entry 2, the update written at the edge of the read itself

The exchange compares are made one stage early, in M, against the operations that will be in C, W and the history
when the read data is decoded, which keeps the compare out of the decode path. Only operations that write are
sources. The write history holds the 104 context data bits of each of the last two context writes. Only the newer
entry keeps its exchange ID, since the compare with an entry is made one cycle before it moves to entry 2.

The macros give undefined data to a port 1 read of the word that port 0 writes at the same edge, which is the case
of the operation granted 5 cycles earlier. A read that any source overrides is discarded whole: its data, its
correction and error flags, its ECC field, its error log entry and any write-back of a correction are dropped,
because the word may be undefined. The operation carries the forwarded update, which has no error.

Write-back
~~~~~~~~~~

An operation writes its context when it passes and is not a rearm, or when its read was used and a single-bit error
in it was corrected while neither codeword was uncorrectable. A failing operation and a passing rearm write nothing
otherwise, and they are forwarding sources only for a corrected write-back. Both codewords are written on every write. The context injection
masks act on the data sent to port 0 only, so the update that is forwarded never carries an injected error.

Commands
--------

A command goes through the same stages as a header. Its checks and the context it writes are given in the Interface
document. A passing command pushes up to two timer operations, op 0 ahead of op 1, from stage W.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Command
     - Op 0
     - Op 1
     - Credits returned in W
   * - open
     - insert timer 0, if armed
     - insert timer 1, if armed
     - one for each timer not armed
   * - rearm of timer n
     - delete timer n
     - insert timer n
     - 0
   * - close, abort
     - delete timer 0
     - delete timer 1
     - 0
   * - any command that fails
     - none
     - none
     - 2

A delete is pushed without regard to whether the timer is armed, since the context does not record it. The heap
finds an unarmed timer from its position word and does nothing. An insert carries the deadline, which is the
timebase in the cycle that the command sits in C plus the class register named (for a rearm, the class stored at
open), modulo 2^20. It is registered at the edge into W.

A passing close, abort or rearm holds its deletes as pending deletes while it sits in C and W, and the heap
compares them before it takes an expiry (see Expiry). In the cycle that the command sits in C, the pipeline also
compares ``evt_data`` with the timers that the command deletes. When ``evt_valid`` is high and the timer matches,
the result written at the next edge carries the event-on-link flag with that event's timer number and deadline.

Timer heap
----------

The heap holds up to 1,022 entries of 30 bits, the timer ID and the deadline. Nodes are numbered from 1, so the
children of node n are 2n and 2n + 1 and its parent is n / 2. Slot numbers (node - 1) appear only in position words
and in ``HEAP_ERR_LOG``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Nodes
     - Storage
   * - 0 to 6
     - 1 to 127
     - registers, in an even bank (nodes 2 to 126) and an odd bank (nodes 1 to 127), one 64:1 read multiplexer
       each, one clock gate per node
   * - 7
     - 128 to 255
     - 256x32 macro, upper half unused, address n[6:0]
   * - 8
     - 256 to 511
     - 256x32 macro, address n[7:0]
   * - 9
     - 512 to 1023
     - 512x32 macro, address n[8:0]
   * - position
     - 512 words
     - 512x32 macro, one word for each exchange, written by half-word

A pair read fetches the two children of node k, the even node from the even bank or port 0 of a macro and the odd
node from the odd bank or port 1. Every read takes three cycles: the pair index is registered (issue), the bank
multiplexers and the SRAM capture registers are loaded (load), and the result is used. A sift state issues the next
read in its use cycle, so a step costs two cycles at every level. Every heap and position write goes through one
write register and lands in the cycle after the state that made it. No read is issued while a write is pending, so
a macro never reads and writes one word at the same edge, and a register read never needs forwarding. An operation
starts only when the write register is empty.

A sift step enables the macro of every read that it may issue before its compare settles: the next parent in a
sift-up, the children of the hole where a sift-up may turn down, and the children of either child in a sift-down.
Only the address bit that picks the child waits for the compare. A read that the step does not take is dropped,
because its data is never loaded into the moving entry or the compare. Without this the enables followed the
compare into the macros' setup time, and the path missed the clock by 1 ns at the slow corner.

Entries are ordered by deadline in serial arithmetic and, for equal deadlines, by timer ID, lowest first. Every
compare is therefore strict, and the order in which entries leave depends only on the heap's contents.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - State
     - Work
     - Next
   * - INIT
     - 512 position writes of zero
     - IDLE
   * - IDLE
     - take a due expiry, else dequeue an operation. An insert issues the parent read and a delete the position
       read. A pop loads the event, writes the root's position half-word as unarmed and issues the read of the
       last node
     -
   * - POSITION_CHECK
     - check the half-word's parity, its armed bit and that its slot is below the size, issue the read of that node
     - SLOT_CHECK, SEARCH_CHECK or IDLE
   * - SLOT_CHECK
     - check the word's timer ID and parity, and on a match unarm the position, shrink and issue the read of the
       last node
     - TAKE_LAST, SEARCH_CHECK or IDLE
   * - SEARCH_CHECK
     - compare the timer ID with both words of pair k, k = 0, 1, and so on up to the size
     - as SLOT_CHECK, or IDLE
   * - TAKE_LAST
     - load the moving entry, and issue its children at the root or its parent elsewhere. An upset last word is
       dropped, and the node before it is read as the last
     - DOWN_STEP, UP_STEP, TAKE_LAST or IDLE
   * - UP_STEP
     - compare the moving entry with its parent, then promote the parent and issue the next parent, or write the
       moving entry. After a removal, a failed first compare turns into a sift-down. An upset parent ends the sift
       with the moving entry written into the hole
     - UP_STEP, DOWN_STEP, FINISH, REMOVE_UPSET or IDLE
   * - DOWN_STEP
     - compare both children with each other and with the moving entry, then promote the earlier child and issue
       its children, or write the moving entry. An upset child ends the sift as an upset parent does
     - DOWN_STEP, FINISH, REMOVE_UPSET, REBUILD or IDLE
   * - FINISH
     - write the moving entry into the last hole
     - IDLE or REBUILD
   * - REMOVE_UPSET
     - once the write register is empty, issue the read of the last node, or shrink where the upset word is the
       last
     - REMOVE_TAKE or REBUILD
   * - REMOVE_TAKE
     - write the last entry and its position over the upset word and shrink, or drop an upset last word and shrink
     - REBUILD or REMOVE_UPSET
   * - REBUILD
     - once the write register is empty, issue the read of node k, from the last node with children down to the
       root
     - REBUILD_TAKE or IDLE
   * - REBUILD_TAKE
     - load node k's entry as the moving entry and issue its children, or remove an upset word there
     - DOWN_STEP or REMOVE_UPSET

An insert places the new entry in the next free node and sifts it up. A delete reads the position word of its
timer, checks that the node there holds that timer, writes the half-word as unarmed and moves the last entry into
the hole, which then sifts up or down. Where the hole is the last node, the heap only shrinks. A pop removes the
root and sifts the last entry down from the root. Every promoted entry's position is written with it, and the moving
entry and its position are written when the sift ends.

A word of levels 7 to 9 that fails its parity check is an upset word. It is never compared, moved or written
again, and no position is written under the timer ID that it holds. An upset last word is dropped, and the node
before it becomes the last. Where a sift meets an upset parent or child, the moving entry is written into the hole,
the last entry is written over the upset word, and the heap is rebuilt: every node with children, from the last
such node up to the root, sifts its entry down as a pop does. This restores the order whatever the moving and the
last entry were, since every other word was placed by a compare of good entries. An upset word that the rebuild
meets is removed in the same way, and the rebuild then starts again from the last node with children. The heap
takes no operation from its queue and no expiry until the rebuild ends, while the arbiter goes on granting headers,
and commands as far as their credits allow. An insert's new node counts in the size from the start of the insert, so
the last entry that a removal takes can be the insert's own. Where a dropped last word leaves the hole as the last
node, the operation ends there. A parity failure counts only in a word that a state uses: the parent in UP_STEP, a
child within the size in DOWN_STEP, the last word in TAKE_LAST and REMOVE_TAKE, node k in REBUILD_TAKE and the word
at the slot in SLOT_CHECK. Other words that a step reads and drops are not checked. These rules assume upsets that a
rewrite clears. A bit stuck in one word fails every word written there, and each removal of it then loses the entry
written over it.

The cycle counts run from the cycle in which IDLE starts the operation to the cycle in which the next one can
start, where m is the number of levels that an entry moves up and d the number it moves down.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operation
     - Cycles
   * - insert into an empty heap
     - 2
   * - insert, entry stays below the root
     - 2m + 4 (4 at the bottom)
   * - insert, entry becomes the root
     - 2m + 3 (21 at most)
   * - pop of the only entry
     - 2
   * - pop, sift-down stopped by a compare
     - 2d + 6
   * - pop, sift-down ends at a leaf
     - 2d + 5 (23 at most, 4 for a heap of two)
   * - delete of an unarmed timer
     - 3
   * - delete of the last node
     - 6
   * - delete, moved entry goes up
     - 2m + 10 (2m + 9 when it becomes the root, 27 at most)
   * - delete, moved entry goes down
     - 2d + 12 (2d + 11 at a leaf, 2d + 10 at the root, 2d + 9 at the root where it ends at a leaf, 8 for a heap
       of two)
   * - delete with a search
     - 5 (3 after a position parity error or a slot beyond the size), plus 2 for each pair searched, plus the
       removal
   * - an upset last word dropped
     - plus 2
   * - a sift that meets an upset word
     - the sift up to that step, plus 4 for the removal, plus the rebuild
   * - rebuild of n entries
     - 1, plus 5 + 2h for each node with children, at most, where h is the node's height (4,575 at most, for 1,021
       entries)

A moved entry that stays in its hole counts as going up (m = 0) at a leaf, and as going down (d = 0) elsewhere.
The pairs of a search run from pair 0, which holds the root, to the pair where the timer is found, or to the last
pair within the size. The removal then adds the table's count for that removal less 5, and a search that removes
nothing adds 1.

A search of a full heap visits 512 pairs, so the longest operation without an upset word, a delete whose search
finds the timer in the last pair, takes at most 5 + 1,024 + 30 = 1,059 cycles. One upset word met by its removal
adds at most 4 + 4,575, so 5,638 cycles, and every further upset word met in the same operation adds at most as
much again.

In DOWN_STEP the odd child takes part in the compare only where it is within the size. Beyond the size it holds the
entry that the operation took as the last, or, during a rebuild, a stale copy or a dropped upset word.

Timebase
--------

The timebase is a 20-bit count. A divider counts down from ``TICK_DIV`` and reloads at each tick, so the timebase
advances once every ``TICK_DIV`` + 1 cycles and a new divider value applies from the next tick on. It is an enable,
never a divided clock.

The timebase stops while either of the following holds, and it goes on in the first cycle in which neither does:

* the root is at least 2^17 ticks overdue
* the event that waits on the link is at least 2^17 ticks overdue

The root is judged only while the engine is free (IDLE with the write register empty). During an operation the
last judgement is kept, so a root that is being sifted never stops the timebase, and one that was popped or deleted
releases it in the first free cycle. With ``TICK_DIV`` at 0 and the engine free, the timebase stops exactly 2^17
ticks after the deadline. While the timebase is held, the divider counts down to 0 and waits there, so the timebase
advances in the first cycle after the hold ends.

The hold rule keeps every deadline in the heap, and the timebase, within a span of less than 2^19 ticks, so that
serial comparison gives the true order even when ``evt_ready`` stays low indefinitely. The span is derived as
follows, with ``TICK_DIV`` at 0, where a tick is a cycle and the margins are least, for one upset word. Each further
upset word met adds at most 4,579 ticks to both overdue bounds, so the margin holds for up to 27 upset words met
while a timer waits.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Bound
     - Ticks
   * - latest deadline after the timebase: the largest class
     - 2^18 - 1 = 262,143
   * - root overdue: the hold threshold, plus the longest operation with one upset word, during which the
       judgement is kept
     - 2^17 + 5,638 = 136,710
   * - insert overdue when it lands: 7 operations queued ahead of it and one running, at 1,059 cycles each, one
       upset word met among them (4,579 more), 1,022 pops at 23 cycles each, since expiries are taken first, and
       its own sift of 23 cycles
     - 36,580
   * - span: the larger of the two overdue bounds, plus the latest deadline
     - 398,853
   * - margin to 2^19 = 524,288
     - 125,435

A class register holds 1 to 2^18 - 1 ticks. A new deadline of a timer therefore lies 1 to 2^18 - 1 ticks after
the timebase, while an event of that timer that waits on the link has a deadline at most 2^17 ticks before it. The
two lie less than 2^19 apart and never coincide, so a timer ID and a deadline name exactly one event.

Expiry
------

An expiry is taken in IDLE, ahead of any queued operation, when all of the following hold:

* the engine is free and the heap is not empty
* the root is due (the timebase is not earlier than its deadline)
* the event register is empty, or its event is accepted at the coming edge
* no result of an open or rearm of the root's exchange waits in the result queue, unless the root's delete is
  pending

The last condition makes sure that no event is accepted before the result of the command that armed its timer. The
result queue compares the root's exchange ID with every waiting result whose source is a command, status ``OK``
and opcode open or rearm.

Before the event is loaded, the root's timer ID is compared with every pending delete:

* deletes in the heap operation queue (all 8 entries)
* deletes of a passing command in stage C
* deletes registered in stage W and not yet pushed

On a match the root is popped and its position unarmed, and no event is sent, since the delete that waits would
remove it. Together with the flag that the result samples in C, this gives the rule of the Interface document: an
event of a timer is accepted before the result of a command that deletes it, or it is never sent, or that result
names it by timer and deadline.

With the heap idle, the expiry is taken in the cycle after the edge at which the timebase reaches the root's
deadline, the event register is loaded at the next edge, and the event is accepted at the edge after that, which is
2 edges against the limit of 3.

Errors and logging
------------------

Context codewords
~~~~~~~~~~~~~~~~~

Both codewords are decoded in D. For a read that is used, a single-bit error is corrected, counted in
``ERR_COUNT[7:0]``, logged in ``CTX_ERR_LOG`` and written back corrected (see Write-back). An uncorrectable error in
either codeword gives ``ERR_ECC`` to a header and to every command but abort, is counted in ``ERR_COUNT[15:8]`` and
logged, and the context is left unwritten. An abort of such a context passes, writes a free context with fresh
check bits and deletes both timers, so one upset never strands an exchange. Every codeword with an error is
counted. The log takes one entry for the operation, which names the uncorrectable codeword when there is one, and
codeword 1 when both codewords have errors of the same kind.

The correction and error flags registered in D are the decoder's flags gated by a used read, so they are 0 whenever
M holds no operation. A core reset clears M at once and lasts for at least two ``clk`` edges, so these edges load 0
into the flags, and whether the flags also have a reset of their own cannot be seen at the ports.

Heap and position words
~~~~~~~~~~~~~~~~~~~~~~~

Heap words in the SRAM levels carry two parity bits, checked on every read. The register levels carry no parity. A
word that fails its check is an upset word. When a sift, the take of the last entry or a rebuild reads one, it is
counted in ``ERR_COUNT[23:16]``, logged with its slot and removed from the heap (see Timer heap). Its timer cannot
be restored, since the word's ID and deadline are unknown, so that timer is lost without an event, and the count
and the slot in the log are all that the host learns of it. Its position half-word is left as it was. A later
delete of that timer finds another timer's word at the slot, or a slot beyond the size, searches and removes
nothing. An upset word that no read meets stays where it is, and it never reaches the root, since an entry rises
only through a sift that reads it.

A delete checks its position half-word for parity, for the armed bit and for a slot below the size, and then checks
that the word at that slot holds its timer ID with good parity. A half-word with good parity and the armed bit clear
means that the timer is not armed, and the delete ends. Any other failure makes the delete search the heap for its
timer ID, pair by pair from the root, before any later operation or expiry. These failures are a parity error in the
half-word, a slot beyond the size, and a word at the slot that holds another timer or fails its parity.

* When the search finds the timer in a word with good parity, that entry is removed as in a normal delete. The
  search passes over upset words.
* When it does not, and the half-word had good parity and names a slot whose word failed its parity check, that
  word is removed, because a good position is taken to be right and the word there is the timer's own, upset. A
  good word of another timer in that slot stays.
* In every case the half-word is written as unarmed with good parity.

The error is logged and counted once, when the search ends. A parity error is counted in ``ERR_COUNT[23:16]`` and a
mismatch in ``ERR_COUNT[31:24]``, and ``HEAP_ERR_LOG`` bit 12 is set when the search found the timer.

Without the search, one upset of a position word leaves a deleted timer in the heap, and it later times out the
exchange that reuses the ID.

Logs and injection
~~~~~~~~~~~~~~~~~~

The counts saturate at 255. Any write to ``ERR_COUNT`` clears all four counts and both logs. ``HEAP_ERR_LOG``
keeps the last heap error (revision 3 holds the first; see below). ``CTX_ERR_LOG`` keeps the last context error until an uncorrectable one is logged, and
then holds that one until a clearing write. A context error on another exchange meanwhile sets its overrun bit
[30] (see the Interface document's Context error log). The hold is ``[31] & [10]`` of the log, and the
overrun bit compares the reported exchange ID with the held one's nine bits. Each log register has its own enable
in its data path, since the register file runs on the ungated ``clk``. A clearing write at the edge of a report
comes first, so the report is logged. Revision 1 (``ID`` 0x58434D01) logged the last context error at every report
and held bit [30] at 0.

Revision 3 (``ID`` 0x58434D03) holds the first heap error in ``HEAP_ERR_LOG`` until a clearing write, as the
Interface document's Heap error log gives. The hold is ``[31]`` of the log. A later report sets the overrun bit
``[30]`` when its ``[10:0]`` differ from the held error's, which takes an 11-bit comparison, and so does a sift-down
step that finds both children upset: the heap registers that case in a flag beside its reported error, and the
report still names the even child. Bits ``[12:0]`` load only when the log is empty or cleared at the same edge,
and ``[29:13]`` stay 0. The counts are unchanged. The bench of ``rtl/`` is the locked one of revision 2, so
revision 3's RTL and bench are patches (``eco/rev3/``) that make applies to a copy, and ``rtl/`` stays revision 2.

The injection masks invert the chosen bits of the next write of their kind after ``INJ_ARM`` is written, and the
arm bit clears when that write is made. A context mask acts on the four words sent to port 0, a heap mask
on the next write to levels 7 to 9, and a position mask on the next position write.

Initialization
--------------

When the core reset is released, two sweeps start together and take 512 cycles each. The pipeline writes every
context through stages C and W, so that it gets its check bits from the same encoder, as free with zero fields
(context 511 as reserved). The heap writes every position word as zero, which is unarmed with even parity. The heap
levels are not cleared, since the size of 0 makes them unused. The core is ready when both sweeps are done. Until
then the arbiter grants nothing, every queue's ``ready`` is low, the result and event links are idle, and
``STATUS[0]`` reads 0. The registers take their reset values at the reset itself and can be reached over APB during
the sweep.

Clocks, modes and resets
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

Every register is on ``clk`` except the APB side of the bridge and its two reset synchronizers, which are on
``apb_pclk``. The two clocks are asynchronous. The bridge crosses with a four-phase handshake. The request level
passes to ``clk`` and the acknowledge level back to ``apb_pclk``, each through a two-register synchronizer, and the
address, write data and read data stay in registers without reset while the request is up. A register access is
carried out in one ``clk`` cycle.

Clock gates are placed on the 127 heap register nodes, each enabled by a write to its node, and on the 8 result
queue entries, each enabled by a push into it. Every gate's test enable is ``scan_en``, so every register is clocked
while shifting.

In the functional mode ``scan_en`` and ``test_mode`` are low. In the shift mode both are high, and the raw reset pins
take the place of the synchronized resets, so that shifting never resets a register. Eight chains are stitched
after placement, seven on ``clk`` registers and one on ``apb_pclk`` registers, so no chain crosses a clock. Once
the clock tree is built, each chain is ordered by clock leaf (see the Integration notes, Scan).

Resets
~~~~~~

Both resets assert asynchronously and are released through two-register synchronizers in their own domains. The APB
side has a third synchronizer that sees the core reset, and a single register behind it (the core-down flag), which
has no reset so that it already holds the core's state when the APB reset is released.

The second register of the request synchronizer in the core is loaded from the first, which the core reset clears
at once. Every core reset lasts for at least two ``clk`` edges, because its release passes through the core's own
synchronizer, so the second register is loaded with 0 during every reset. Whether it also has a reset of its own
therefore cannot be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register is cleared at once. Every ``ready`` goes low, ``res_valid`` and ``evt_valid`` go low,
       and queued headers, commands, results, timer operations and armed timers are lost. The APB side sets its
       core-down flag at its next edge. From then on a new access completes in its first access cycle with
       ``apb_pslverr`` high and no effect, and an access in flight is dropped with ``apb_pslverr`` high. After
       release the core runs the initialization sweeps. The core-down flag clears at the third ``apb_pclk`` edge
       after release.
   * - ``apb_presetn`` alone
     - The APB side is cleared, and an access in flight is lost. A request that had reached the core is carried out
       there. The acknowledge synchronizer resets to the raised level, so no new request starts until the core's
       real acknowledge level has been sampled, which is 2 ``apb_pclk`` edges after the synchronized release.
   * - both
     - Both sides are cleared. After release the first access waits for both of the above, and an access
       that the APB side takes before the core-down flag clears completes with ``apb_pslverr`` high.

The minimum lengths are 16 cycles of ``clk`` and 8 of ``apb_pclk`` for ``rst_n``, and for ``apb_presetn`` 8 cycles of
``apb_pclk`` and no less than 3 cycles of ``clk`` and 3 of ``apb_pclk`` in all. They are derived below from what each
reset must clear, with times at the nominal clock periods.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - What must be cleared
     - Needs
     - ns
   * - ``rst_n``: the core-down flag sampled, and the request in flight dropped, before the core leaves reset and
       samples the request again
     - 3 ``apb_pclk`` cycles
     - 60
   * - ``rst_n``: the clock gates' enable latches and the macros' input registers take the idle values of the
       cleared registers
     - 2 ``clk`` cycles
     - 25.1
   * - ``apb_presetn``: the handshake back to idle while the APB side is held, so that the first access after
       release starts at once (request synchronizer, acknowledge register, acknowledge synchronizer)
     - 3 ``clk`` and 3 ``apb_pclk`` cycles
     - 97.65

Sixteen ``clk`` cycles are 200.8 ns and eight ``apb_pclk`` cycles 160 ns, which leaves at least 62 ns over the
longest need. The needs of ``rst_n`` count cycles of one clock each, so its minimum meets them at any period. The need
of ``apb_presetn`` counts both clocks: eight ``apb_pclk`` cycles cover it only while the ``apb_pclk`` period is at
least 7.53 ns (three ``clk`` cycles over five), and at a faster ``apb_pclk`` the bound of 3 ``clk`` and 3
``apb_pclk`` cycles in all holds it. With both resets asserted together, each is held for its own minimum.

Size
----

The register count by unit is taken from the RTL's registers at a header queue depth of 2.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Flip-flops
     - Of which
   * - header queues, 4 x (193 x ``HDR_QUEUE_DEPTH`` + 1)
     - 1,548
     - 1,536 header bits
   * - command queue
     - 259
     -
   * - arbiter
     - 7
     -
   * - context pipeline
     - 1,665
     - 424 result queue
   * - timer heap
     - 4,615
     - 3,810 levels 0 to 6 (127 x 30), 262 operation queue
   * - register file
     - 455
     -
   * - APB bridge
     - 119
     -
   * - reset synchronizers
     - 6
     -
   * - total
     - 8,674
     -

Synthesis keeps fewer, since it removes the header and command bits that the pipeline never reads. The sweep of
the header queue depth at the slow corner gave the following; placement and its repairs add about 10,000 cells to
the synthesized count, and the clock tree and hold repair add their own.

.. list-table::
   :header-rows: 1

   * - ``HDR_QUEUE_DEPTH``
     - Cells
     - Flip-flops
   * - 1
     - 19,713
     - 7,525
   * - 2
     - 21,851
     - 8,047
   * - 3
     - 24,055
     - 8,566
   * - 4
     - 27,314
     - 9,401

``HDR_QUEUE_DEPTH`` is a parameter of ``xcm`` with a range of 1 to 4. It is set to 3, which comes nearest the
planned 34,000 cells. Throughput does not depend on it (see Queues and arbiter).

The planned size is stated as placed cells, since the 34,000 count the placed design and not the synthesized
netlist, which had 24,360 cells at depth 3 in revision 1 (24,335 in the release 1.2 run's netlist by sign-off's
count). In the release 1.2 run (layout of commit 44df8eb) the design has 34,439 placed cells without the hold
buffers and the clock tree's cells, and 36,487 with them: 643 hold buffers and 1,405 tree cells (868 clock buffers,
512 delay cells and 25 copies of clock gates). Antenna diodes are counted, fill and tap cells are not. Release 1.1's
layout had 41,990 placed cells, 6,188 of them hold buffers, with the same 1,405 tree cells. Revision 2's netlist
has 24,084 cells by sign-off's count, with 8,534 registers. In the release 2.0 run (layout of commit 125d92f) the
design has 35,290 placed cells, 168 of them hold buffers and 1,428 tree cells (878 clock buffers, 535 delay cells
and 15 copies of clock gates), and the spare cells that the Integration notes describe come on top: 765 spares and
51 ties, 36,106 placed cells in all. Revision 3 with the heap's rebuild has 24,735 cells by sign-off's count, with
8,609 registers. In the release 3.0 run (layout of commit 9c93985) the design has 36,662 placed cells, 257 of them
hold buffers, and 660 spares and 44 ties come on top, 37,366 placed cells in all.

The floorplan, the band budget, the power grid and the clock tree are given in the Floorplan document.

Model checking
--------------

The exchange protocol and the context pipeline were model-checked in Murphi with rumur before the pipeline's RTL
was final. ``make model`` runs both and fails when a property fails, when a run exceeds five minutes, or when rumur
is missing.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Model
     - Size
     - States
     - Run on 4 threads
   * - messages (``model/exchange.m``)
     - 2 exchanges of 2 timers, heap of 4, result queue of 2, heap operation queue of 4, 3-bit deadlines
     - 3,590,807
     - 95 s
   * - pipeline (``model/pipeline.m``)
     - stages A to W, history of 2, result queue of 8, heap operation queue of 4, one exchange and bubbles
     - 408,624
     - 28 s

The message model runs commands, frames and expiries against each exchange's state, with the context update taken
at the edge into C, the result written and the operations pushed in one step, and the heap reduced to a set ordered
by deadline and timer ID. Ghost marks on every armed timer record which command armed it and which command deleted
it, and how many results must still be accepted before those commands' own results are. It checks:

* ownership: an insert never meets an armed timer, and a timer in the heap belongs to an open exchange or has a
  delete pending
* data: a frame sent in sequence on an open exchange passes its sequence count check
* order: no event is accepted before the result of the command that armed its timer, or after the result of a
  command that deleted it unless that result names it
* a timer and a deadline name one event, and deadlines stay within half the serial range
* the credits account for every operation, and no queue overflows
* deadlock: from every state, traffic can settle with every credit back and every timer gone

The pipeline model runs one exchange through the stages cycle by cycle, with the read collision, the forwarding
sources, the bypass, the write history, the result queue and its reservations, and the heap operation queue and its
credits. It checks that every operation sees every older update, that no undefined read is used, that results leave
in grant order, that no queue overflows and no credit is lost, and that the pipeline can always drain.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each rule below was removed from a copy of a model to see what fails. Every such run gave a counterexample, and each
counterexample is a bench case in Verification.

* The write history must hold two writes. With one, an operation granted five cycles after an update of its
  exchange uses the word that is being written at the edge of its read (case P1).
* Forwarding into D must take the newest source first (case P2).
* The result room must count the operation in C. Without it, the ninth result overflows the queue while
  ``res_ready`` is low (case P3).
* Commands must be granted against credits and not against the room in the heap operation queue (case P4).
* The pending-delete compare must cover the heap operation queue (case E1) and stage C (case E2). The result's flag
  samples the event register in the cycle that the command sits in C, so an expiry taken in that cycle would be
  loaded at the edge at which the result is written and would not be named.
* A delete that meets a damaged position must search for its timer (case E3).
* The timebase must stop on an overdue root (case E4) and on an overdue event that waits on the link (case E6).
  Without the second rule, a rearmed timer can get the deadline of its own stale event.
* An expiry must wait while the result that armed its timer waits for the host (case E5).

The following were decided while the models were written:

* A failing operation and a passing rearm are forwarding sources only for a corrected write-back.
* An event that waits on the link is named by every result that deletes its timer while it waits, and not only by
  the first. The host discards it once, since a timer ID and a deadline name exactly one event.
* Upsets in the models strike one at a time, and a new one only once the last has been cleared.
* The bound of an insert's wait in the heap operation queue is taken from the cycle counts, and the model lets the
  timebase run only while no queued insert is a hold threshold overdue (see Timebase).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out the following:

* cycle timing, since its steps interleave freely, and the one cycle in which operations sit in W, which it merges
  with the push into the heap operation queue (the W compare covers that cycle for the same reason as the C compare)
* the sift steps, the position slots and upsets of heap words, with the removal of the named slot after a failed
  search
* frames on exchange 1, rearm of exchange 1, and upsets other than one context and one position word
* timeout classes other than one tick, and a hold threshold other than one tick
* the exchange-wide arming check of the result queue, which it replaces with a check of the one timer's own arming
  result (the design's check holds expiries back in more cases)
* headers with ``ERR_ID``, commands with ``ERR_OPCODE``, the register file, APB, initialization and resets

The pipeline model leaves out the following:

* other exchanges, which are bubbles to the exchange that it follows, since an operation on another exchange never
  matches a forwarding source and takes a result entry and credits as the followed exchange's operations do
* header fields, since a header only passes or fails and a passing one advances a one-bit count, and command fields,
  since a command only opens (one insert), frees (two deletes), rearms (two operations, no write) or fails
* single-bit corrections and their write-back, the injection masks and the initialization sweep
* the header queues and the round-robin order, which it replaces by a free choice of grant in every cycle
* the heap, whose operation queue drains in cycles chosen freely

Verification
------------

The testbench checks every result and event against the reference model and the rules of the Interface document.
Besides its general runs, it covers the cases below, which come from the model counterexamples and from the rules
for damaged positions, the timebase hold, event deadlines, equal deadlines, the early enables of a sift step and
the initialization sweep. Cases U1 to U4, for upset heap words, run on a bench of their own (``make upset``),
which checks every event against the timers armed at the ports. That bench also runs the timebase with
``TICK_DIV`` at 1,500 (``tick_divider``): two reads of ``TIMEBASE`` 30,020 cycles apart must differ by 20 ticks,
give or take one, and six timers of 1 to 5 ticks, opened early, midway and late in a tick interval, must each leave
within 3 cycles of the edge of their deadline tick. Each case uses ``TICK_DIV`` of 0 unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Stimulus and check
   * - P1
     - Two headers of one exchange, the first of which passes, granted 1 to 7 cycles apart with no other traffic.
       In every run the second header passes its sequence count check and reports no ECC error, and ``ERR_COUNT``
       stays 0. The gap of 5 cycles is the one in which the read meets the first header's write.
   * - P2
     - On one exchange, a header that passes, a close that passes and a header, granted on edges t, t + 2 and t + 4.
       The last header gets ``ERR_STATE``, since it must see the close rather than the first header's update.
   * - P3
     - ``res_ready`` low from the start with all four streams and the command link valid. Exactly 8 operations are
       granted, after which every ``ready`` stays low until ``res_ready`` rises. All results then leave in grant
       order and none is lost.
   * - P4
     - Five closes and opens granted back to back while the heap is busy with a delete that searches (raised with
       ``INJ_POS``). The fifth command waits until credits return, and all operations are carried out in command
       order (``STATUS`` armed count and the events agree with the reference model).
   * - E1
     - Open of X with both timers at class 1 and a rearm of X.0 right behind it, with ``evt_ready`` high, while the
       heap is still working through the open's inserts when X.0 becomes due. No event of the first X.0 follows the
       rearm's result unless the result names it.
   * - E2
     - A close of X granted at each offset from 8 cycles before to 8 cycles after the edge at which X.0 becomes due,
       with the heap idle and ``evt_ready`` high. The event of X.0 is accepted before the close's result, or never,
       or the result names it with the event's deadline.
   * - E3
     - ``INJ_POS`` armed with one bit of the lower half-word before an open of X into an empty heap, so that the
       insert of X.0 writes an upset position. Close X. ``HEAP_ERR_LOG`` shows a position parity error with bits 10
       and 12 set and X in bits 9 to 0, the armed count drops by two, and no event of X.0 is ever sent. Reopen X
       with a longer class and run past the first deadline. No event comes until the new deadline. Repeat with the
       timer found only in the last pair of a full heap. Repeat with ``INJ_HEAP`` upsetting the word of X.0 in an
       SRAM level, where the search does not find X.0, the word at the slot that the position names is removed,
       and bit 12 is clear.
   * - E4
     - A due root with its event held on the link by ``evt_ready`` low for 2^17 + 100 ticks. ``TIMEBASE`` stops
       exactly 2^17 ticks after the deadline of the waiting event, and ``STATUS`` shows the armed count unchanged.
       Then open an exchange with a class of 2^18 - 1 and raise ``evt_ready``. Events leave in deadline order, the
       new timer last.
   * - E5
     - An open of X with timer 0 at class 1, with ``res_ready`` held low. X.0 becomes due while the open's result
       waits. No event of X.0 is sent before that result is accepted, and the event follows at most 3 cycles after.
   * - E6
     - An event of X.1 waits on the link with ``evt_ready`` low and the heap otherwise empty. After 2^17 + 10
       ticks, rearm X.1, then raise ``evt_ready``. The rearm's result names the waiting event by its deadline, the
       first event of X.1 carries that deadline, and the next event of X.1 carries a different one.
   * - E7
     - Timers with equal deadlines inserted in descending timer ID order, in random order, and moved by deletes of
       other entries. Their events leave in ascending timer ID order.
   * - E8
     - Rearm of X.0 while its event waits on the link and is accepted before the result, and again after it. Both
       times the result names the event by its timer and deadline, and the event of the rearmed timer carries a
       different deadline, so the host can drop exactly the stale event.
   * - E9
     - ``INJ_POS`` armed so that the unarm write of an expiry of X.0 is upset, once in parity and once into a good
       half-word that names a slot beyond the size, then X is closed. Each time ``HEAP_ERR_LOG`` shows the search
       that found nothing and the armed count is unchanged. X is then reopened with timer 0 unarmed and closed
       again after X.1 expires, and this second close logs nothing.
   * - E10
     - Class 0 raised so that new deadlines have bit 17 set, which no earlier deadline of the run has, then rearms
       of 72 exchanges fill level 7 with 144 such entries, and closes read them back through both ports of its
       macro. ``ERR_COUNT`` shows no heap error.
   * - E11
     - An open of X with timer 0 at class 1, with ``res_ready`` held low for 2^17 + 600 cycles, so that X.0 is due
       but waits for the open's result. Two reads of ``TIMEBASE`` 300 cycles apart give the same value, which is
       exactly 2^17 ticks after the deadline of the event of X.0 that follows the result.
   * - U1
     - Classes 0 to 5 of 240,000 to 245,000 ticks, class 6 of 30,000 and class 7 of 262,000. Exchanges 0 to 299
       open with both timers at classes 0 to 5, then 477.0 at class 6. ``INJ_HEAP`` inverts timer ID bit 1 of the
       insert of 476.0 at class 7, which stays in the last node (slot 601) and reads as 477.0. A close of 86 moves
       the last word: ``ERR_COUNT`` reads 0x00010000 and ``HEAP_ERR_LOG`` 0x80000259. A close of 476 passes with no
       event flag, and ``ERR_COUNT`` reads 0x01010000. 477.0 leaves once, at its own deadline, no event follows the
       close of 476 under any ID, and every other timer leaves once, in order. A second run closes 477 before its
       deadline, and no event of 477.0 follows that close (the upset bench, ``upset_a`` and ``upset_a_close``).
   * - U2
     - As U1 with 358.0 upset to read as 359.0, then a close of 0, whose delete moves the last word, an open of 464
       with both timers at class 7 and a close of 358 (``ERR_COUNT`` 0x01010000). 464.1 stays in the heap and
       leaves at its deadline, and no event follows the close of 358 (``upset_b``).
   * - U3
     - 0.0 at 12,000 ticks, then 1.0 to 127.0 at 14,000, each insert ended before the next, and 128.0 at 14,000
       with deadline bit 19 inverted by ``INJ_HEAP``, in node 129 beside 127.0 in node 128. Then 129.0 to 256.0 at
       60,000. The pop of 0.0 meets the upset word in its sift-down, and 127.0 leaves before every timer of the
       later group, within 3 cycles of its deadline (``upset_c``).
   * - U4
     - 0.0 at 24,000 ticks, then 1.0 to 309.0 at 30,000, each insert ended before the next, so that x.0 sits in
       node x + 1. 8.0, 36.0 and 74.0 take 29,800, which puts nodes 9, 37 and 75 ahead of their even siblings, and
       299.0 has deadline bit 10 inverted by ``INJ_HEAP`` in node 300 of level 8. The pop of 0.0 sifts down through
       nodes 2, 4, 9, 18, 37, 75 and 150 and meets the upset word as a child of node 150. ``ERR_COUNT`` then reads
       0x00010000, ``HEAP_ERR_LOG`` 0x8000012B and ``STATUS`` 308 armed timers, and every other timer leaves
       once, in order, at its own deadline (``upset_d``).
   * - S1
     - Exchanges opened in order with both timers at the largest class, which fills nodes 1 to 200 in insertion
       order. Closes of the exchanges whose timers sit in nodes 65 to 80 delete entries of level 6, and the last
       entry moved into each hole turns down into children in level 7. The remaining exchanges are then closed, and
       the heap ends empty with ``ERR_COUNT`` and ``HEAP_ERR_LOG`` unchanged.
   * - C1
     - An open exchange receives one frame for each of the 128 bits of its two codewords, with ``INJ_CTX0`` to
       ``INJ_CTX3`` upsetting that bit of the frame's context write. Every next frame passes with ECC field 1, and
       ``CTX_ERR_LOG`` and ``ERR_COUNT[7:0]`` follow each correction.
   * - R1
     - Timers of 16 exchanges armed, then a core reset of 16 cycles. Opens of the same exchanges without timers and
       their closes find no armed timer, so ``ERR_COUNT`` and ``HEAP_ERR_LOG`` stay 0.
   * - R2
     - A core reset of 16 cycles, a second one 300 cycles after its release, and ``INJ_ARM`` bit 2 written 300 cycles
       after the second release. The sweep starts again from the first word at the second release, so it takes the
       position mask at once. ``INJ_ARM`` bit 2 then reads 0 while ``STATUS[0]`` still reads 0.
   * - H1
     - Exchange 5 opened as originator holding the sequence initiative, and a sent frame of SEQ_ID 7 that passes.
       A received frame of that sequence with SEQ_CNT 1, end of sequence and the initiative bit gets
       ``ERR_INITIATIVE`` and changes nothing, so the next sent frame with SEQ_CNT 1 passes.
   * - L1
     - The context error log (``+test=ecc``): every row of the Interface document's table; a corrected and
       an uncorrectable codeword in one operation, each way round, raised with ``INJ_CTX0`` to ``INJ_CTX3``;
       repeats on the held exchange leave ``[30]`` at 0 and an error on another exchange sets it; the host's order,
       and a clear before the abort; an error at the edge of a clearing write, swept over 25 offsets; a read of
       ``CTX_ERR_LOG`` swept over the edge that logs an error; a core reset while the log holds, alone and with
       ``apb_presetn``, with an access in the first cycle after each; and errors among headers on all four streams
       every cycle.
