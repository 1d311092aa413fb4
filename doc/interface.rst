Interface
=========

The ``xcm`` block keeps the exchange contexts of both Fibre Channel ports of the adapter and times out their
exchanges. This document gives everything that can be seen at its ports and registers. Bit positions are numbered
from the least significant bit, and a field written ``[a:b]`` is taken from the bus named in its table.

Ports
-----

All links use valid and ready. A transfer takes place on a rising edge of ``clk`` (``apb_pclk`` for APB) at which
both are high. Once ``valid`` is high it stays high, with its data unchanged, until the transfer. Every ``ready``
and ``valid`` output of the block comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Use
   * - ``hdr_rx0_valid``, ``hdr_rx0_ready``, ``hdr_rx0_data[191:0]``
     - in, out, in
     - ``clk``
     - frame headers received on port 0 (stream 0)
   * - ``hdr_tx0_valid``, ``hdr_tx0_ready``, ``hdr_tx0_data[191:0]``
     - in, out, in
     - ``clk``
     - frame headers sent on port 0 (stream 1)
   * - ``hdr_rx1_valid``, ``hdr_rx1_ready``, ``hdr_rx1_data[191:0]``
     - in, out, in
     - ``clk``
     - frame headers received on port 1 (stream 2)
   * - ``hdr_tx1_valid``, ``hdr_tx1_ready``, ``hdr_tx1_data[191:0]``
     - in, out, in
     - ``clk``
     - frame headers sent on port 1 (stream 3)
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - in, out, in
     - ``clk``
     - host commands
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - out, in, out
     - ``clk``
     - one result for every header and every command
   * - ``evt_valid``, ``evt_ready``, ``evt_data[31:0]``
     - out, in, out
     - ``clk``
     - timer expiries
   * - ``apb_pclk``, ``apb_presetn``
     - in
     -
     - APB clock and active-low reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - APB3 requests
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB3 completions
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock (12.55 ns) and active-low core reset
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - scan shift enable, test mode, chain inputs; held low in normal operation
   * - ``scan_out[7:0]``
     - out
     -
     - chain outputs

Frame headers
-------------

A header is the 24-byte Fibre Channel frame header, word 0 in the most significant bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[191:184]``
     - R_CTL
   * - ``[183:160]``
     - D_ID
   * - ``[159:152]``
     - CS_CTL
   * - ``[151:128]``
     - S_ID
   * - ``[127:120]``
     - TYPE
   * - ``[119:96]``
     - F_CTL (F_CTL bit n is header bit 96 + n)
   * - ``[95:88]``
     - SEQ_ID
   * - ``[87:80]``
     - DF_CTL
   * - ``[79:64]``
     - SEQ_CNT
   * - ``[63:48]``
     - OX_ID
   * - ``[47:32]``
     - RX_ID
   * - ``[31:0]``
     - Parameter, the relative offset

Only these F_CTL bits are used: bit 23 (exchange context, set when the sender is the exchange's responder), bit 19
(end of sequence) and bit 16 (sequence initiative transferred with the last frame of the sequence). R_CTL, CS_CTL,
TYPE and DF_CTL are not checked.

The adapter is the exchange's originator when a received frame has exchange context 1 or a sent frame has exchange
context 0. The ID field is then OX_ID, otherwise RX_ID. A field above 510 gives ``ERR_ID``, and its low nine bits are
the local exchange ID reported in the result. Exchange ID 511 is reserved.

Header checks
~~~~~~~~~~~~~

The checks are made in the order of the table, and the first that fails gives the status. A header that fails a
check changes nothing in its context.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Order
     - Status
     - Fails when
   * - 1
     - ``ERR_ID``
     - the ID field is above 510
   * - 2
     - ``ERR_ECC``
     - the context holds an uncorrectable error
   * - 3
     - ``ERR_STATE``
     - the context is not open
   * - 4
     - ``ERR_PORT``
     - the stream's port (0 for streams 0 and 1) differs from the context's port
   * - 5
     - ``ERR_ROLE``
     - whether the adapter is the originator, as the frame gives it, differs from the context's role
   * - 6
     - ``ERR_REMOTE``
     - S_ID of a received frame, or D_ID of a sent one, differs from the context's remote port ID
   * - 7
     - ``ERR_SEQ_ID``
     - a sequence is open and SEQ_ID differs from its sequence ID
   * - 8
     - ``ERR_INITIATIVE``
     - the sender does not hold the sequence initiative (the adapter holds it for sent frames), whether or not a
       sequence is open
   * - 9
     - ``ERR_SEQ_CNT``
     - SEQ_CNT differs from the expected sequence count
   * - 10
     - ``ERR_OFFSET``
     - the relative offset differs from the expected relative offset

A header that passes updates its context. The expected sequence count becomes SEQ_CNT + 1, modulo 2^16. A frame
with end of sequence closes the sequence and sets the expected offset to 0, and with the initiative bit as well it
hands the sequence initiative to the other side. Any other frame opens or continues the sequence under its SEQ_ID
and adds the context's payload size to the expected offset, modulo 2^32. Every frame that passes stores its SEQ_ID,
one with end of sequence included.

Host commands
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Use
   * - ``[127:120]``
     - tag
     - returned in the result
   * - ``[119:117]``
     - opcode
     - 1 open, 2 rearm, 3 close, 4 abort; other values give ``ERR_OPCODE``
   * - ``[116:101]``
     - exchange ID
     - at most 510, else ``ERR_ID``
   * - ``[100]``
     - port, or timer
     - open: the adapter port (0 or 1); rearm: the timer number
   * - ``[99]``
     - role
     - open: 1 when the adapter is the originator
   * - ``[98]``
     - initiative
     - open: 1 when the adapter holds the sequence initiative
   * - ``[97:74]``
     - remote port ID
     - open
   * - ``[73:62]``
     - payload size
     - open: bytes added to the expected offset by each frame
   * - ``[61]``, ``[60:58]``
     - arm 0, class 0
     - open: arm timer 0, and its timeout class
   * - ``[57]``, ``[56:54]``
     - arm 1, class 1
     - open: arm timer 1, and its timeout class
   * - ``[53:0]``
     - reserved
     - ignored

Commands take their turn with the headers and return their results in the same order.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Command
     - Needs
     - Effect
   * - open
     - a free context
     - writes an open context with no sequence open, expected count 0 and offset 0, and the command's fields;
       inserts each timer whose arm bit is set
   * - rearm
     - an open context
     - deletes the named timer if it is armed, and inserts it again with the class stored at open
   * - close
     - an open context
     - frees the context and deletes both timers
   * - abort
     - an open context, or one with an uncorrectable error
     - frees the context with fresh check bits and deletes both timers

A command checks, in this order: the opcode (``ERR_OPCODE``), the ID (``ERR_ID``), an uncorrectable context
(``ERR_ECC``, except for abort) and the state (``ERR_STATE``). A command that fails changes nothing. A deadline is
the timebase in the cycle that ends with the edge at which the command's result is written, plus the class register
named, modulo 2^20.

Every operation that reads its context and corrects a single-bit error writes the corrected context back, and
every passing operation but rearm writes its update. An operation that fails or a rearm that passes writes
nothing otherwise.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Use
   * - ``[63]``
     - source
     - 0 header, 1 command
   * - ``[62:61]``
     - stream
     - header: stream number; command: 0
   * - ``[60:57]``
     - status
     - see below
   * - ``[56:55]``
     - ECC
     - 0 no error, 1 a single-bit error was corrected, 2 an uncorrectable error was found
   * - ``[54:46]``
     - exchange ID
     - the local exchange ID (low nine bits of the ID field)
   * - ``[45:30]``
     - SEQ_CNT
     - header: the frame's SEQ_CNT
   * - ``[29:22]``
     - SEQ_ID
     - header: the frame's SEQ_ID
   * - ``[45:38]``
     - tag
     - command
   * - ``[37:35]``
     - opcode
     - command
   * - ``[34]``
     - event on link
     - command: ``evt_valid`` was high, for a timer that the command deletes, in the cycle before the edge at which
       the result was written (both timers for close and abort, the named one for rearm)
   * - ``[33]``
     - timer
     - command, with bit 34: that event's timer number
   * - ``[32:13]``
     - deadline
     - command, with bit 34: that event's deadline
   * - other
     - reserved
     - 0

.. list-table::
   :header-rows: 1

   * - Status
     - Code
   * - ``OK``
     - 0
   * - ``ERR_ID``
     - 1
   * - ``ERR_ECC``
     - 2
   * - ``ERR_STATE``
     - 3
   * - ``ERR_PORT``
     - 4
   * - ``ERR_ROLE``
     - 5
   * - ``ERR_REMOTE``
     - 6
   * - ``ERR_SEQ_ID``
     - 7
   * - ``ERR_INITIATIVE``
     - 8
   * - ``ERR_SEQ_CNT``
     - 9
   * - ``ERR_OFFSET``
     - 10
   * - ``ERR_OPCODE``
     - 11

An abort of a context with an uncorrectable error returns ``OK`` with ECC field 2. A header with ``ERR_ID`` or a
command with ``ERR_OPCODE`` or ``ERR_ID`` reads no context, and its ECC field is 0.

Events
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:30]``
     - reserved, 0
   * - ``[29:21]``
     - exchange ID
   * - ``[20]``
     - timer number
   * - ``[19:0]``
     - deadline

A timer ID is the exchange ID followed by the timer number (``evt_data[29:20]``).

Timers
------

The timebase is a 20-bit count that advances by one every ``TICK_DIV`` + 1 cycles of ``clk``. Deadlines are
compared in serial arithmetic: deadline a is earlier than b when (a - b) modulo 2^20 is 2^19 or more. A timer is due
when the timebase is not earlier than its deadline. Every armed timer waits in the heap, and the earliest leaves
first. Of timers that wait in the heap together, those with equal deadlines leave in order of timer ID, lowest
first. An insert lands in the heap when the heap operation queue reaches it, after the operations queued ahead of it.

A due timer leaves as an event when the event link is free. With no heap operation running, its event is accepted
within 3 cycles of the edge at which the timebase reaches its deadline, while ``evt_ready`` is high. An expiry is
taken only between heap operations, so it can wait for a running insert or delete. An expiry also waits while
the result of an open or rearm of its exchange waits in the result queue, so that no event is accepted before the
result of the command that armed its timer.

A timer whose heap word is upset in memory (see Stored words) cannot be restored. When the heap first uses that
word, in a sift, in the take of the last entry, in a rebuild or in the slot check of the timer's own delete, the
timer is removed without an event, and the use is counted and logged as a parity error with the slot
(``ERR_COUNT``, ``HEAP_ERR_LOG``). ``STATUS[26:16]`` no longer counts it. No other timer is removed, doubled, held
behind a later timer or sent under another ID because of it. A sift that meets the word ends with a rebuild of the
heap, so expiries and heap operations wait up to 4,579 cycles for each upset word met. A close or abort of the
upset timer's exchange completes as usual, and no event of that timer follows. Where its delete comes first, it
removes the word and counts one parity error with the slot. Where the word was removed before, the delete finds
another timer's word at the slot, or a slot beyond the size, and counts and logs a mismatch.

While the earliest timer, or the event that waits on the link, is at least 2^17 ticks overdue (for example while
``evt_ready`` stays low), the timebase stops, and it goes on once that timer has left or been deleted and that
event has been accepted. Deadlines in the heap therefore never lie more than 2^19 ticks apart. A class register
holds 1 to 2^18 - 1 ticks, since a write of 0 stores 1. A new deadline of a timer therefore always lies after the
deadline of an event of that timer that waits on the link, so the timer and the deadline name exactly one event.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two headers of one stream
     - results in acceptance order
   * - headers of different streams, and commands
     - results in grant order. The arbiter grants in turn, in the order stream 0, 1, 2, 3, command, starting after
       the last one granted. After reset the turn starts at stream 0, so stream 0 is served first when all are valid
   * - two operations on one exchange, back to back
     - the second sees the first's update, at full rate
   * - an expiry and a command that deletes that timer
     - the event is accepted before the command's result, or is never sent. Where the event was on the link when
       the result was written, the result says so in bits 34 to 13, and names the event by its deadline so that the
       host can discard exactly that event, whether it arrived before or after the result
   * - a delete and an insert of one timer
     - carried out in command order
   * - an APB write to a class register and a command that uses it
     - the command uses the value held when its result is written
   * - an APB write to ``TICK_DIV``
     - takes effect at the next tick
   * - a context error and a clearing write to ``ERR_COUNT`` at one edge
     - the counts are cleared and then count the error, and ``CTX_ERR_LOG`` takes the error with ``[30]`` 0
   * - a context error while ``CTX_ERR_LOG`` holds an uncorrectable error
     - the log keeps the held error; ``[30]`` is set if the new error is on another exchange (see Context error log)
   * - an APB read of ``CTX_ERR_LOG`` served at the edge at which an error is logged
     - the read returns the log before that edge
   * - revision 3: a heap error while ``HEAP_ERR_LOG`` holds an error
     - the log keeps the held error; ``[30]`` is set if the new error's ``[10:0]`` differ (see Heap error log)
   * - revision 3: a heap error and a clearing write to ``ERR_COUNT`` at one edge
     - the counts are cleared and then count the error, and ``HEAP_ERR_LOG`` takes the error with ``[30]`` 0, or 1
       for a step with both children upset
   * - revision 3: a heap error reported between an APB read of ``HEAP_ERR_LOG`` and a clearing write
     - cleared unseen by the write (see Heap error log)
   * - an injection mask armed and a write in the same cycle
     - the mask applies to the first write after the arm register is written
   * - an operation granted 1 to 5 cycles after an operation whose context write is injected, on the same exchange
     - it takes the update forwarded inside the pipeline, which carries no error. If it writes its context, that
       write removes the injected error, otherwise the error stays for later operations. An operation granted 6 or
       more cycles after reads the stored words and sees the error. The gap is counted in cycles, not in grants,
       and equals the gap between the two acceptances when neither waits in its queue
   * - a delete whose position is good but whose slot holds an upset word or another timer
     - the heap is searched for the timer, passing over upset words. If it is not found, an upset word in the slot
       that the position names is removed, since a good position is taken to be right, and another timer's word
       there stays

Registers
---------

The registers are reached over APB3 at byte addresses and are 32 bits wide. They live in the ``clk`` domain. An
access completes 6 to 8 cycles of ``apb_pclk`` after its setup cycle begins (``apb_pready`` is low meanwhile), and up
to 3 cycles later where it follows the completion of the access before it at once, since the core's acknowledge of
that access must first fall. It acts at one edge of ``clk``, the third or the fourth after the ``apb_pclk`` edge at which
the bridge takes it (the edge that ends the setup cycle, but not before the third ``apb_pclk`` edge after the
completion of the access before it), and either may be the one. These bounds hold at the nominal periods of both
clocks and at any phase between them. The access completes as follows while the core is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Access
     - Outcome
     - ``apb_pslverr``
   * - write to an RW register
     - the fields listed are stored, and the other bits are dropped
     - low
   * - write to an RO register
     - no effect, but for the clearing write to ``ERR_COUNT``
     - low
   * - read of a listed register
     - the fields listed, with 0 in every other bit
     - low
   * - read or write of an address that is not listed, including one that is not a multiple of 4
     - no effect, and the read data is 0
     - high

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x58434D02
     - block identity and version: revision 2 (revision 1 read 0x58434D01). Revision 3 reads 0x58434D03
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] initialization done; [26:16] armed timers
   * - 0x008
     - ``TICK_DIV``
     - RW
     - 0
     - [19:0] timebase divider
   * - 0x00C
     - ``TIMEBASE``
     - RO
     - 0
     - [19:0] timebase
   * - 0x020 + 4k
     - ``CLASS0`` to ``CLASS7``
     - RW
     - 1
     - [17:0] timeout of class k in ticks, at least 1 (a write with 0 in [17:0] stores 1)
   * - 0x040
     - ``ERR_COUNT``
     - RO, write clears
     - 0
     - [7:0] corrected context errors, [15:8] uncorrectable context errors, [23:16] heap and position parity
       errors, [31:24] deletes whose position did not name their timer; each saturates at 255. Any write clears
       these counts and both logs.
   * - 0x044
     - ``CTX_ERR_LOG``
     - RO
     - 0
     - context error: [8:0] exchange ID, [9] codeword 1 (else codeword 0), [10] uncorrectable, [30] overrun,
       [31] valid. Holds the first uncorrectable error until a clearing write, and otherwise the last error (see
       Context error log)
   * - 0x048
     - ``HEAP_ERR_LOG``
     - RO
     - 0
     - last heap error: [9:0] heap slot, or exchange ID when bit 10 is set, [10] position table, [11] timer ID
       mismatch (else parity), [12] the timer was found by a search, [31] valid. A mismatch logs the slot that the
       position named, with [10] 0. A heap word in memory that
       fails its parity check is logged and counted as a parity error, also when its timer ID does not match.
       Revision 3: holds the first heap error until a clearing write, with [30] overrun (see Heap error log)
   * - 0x060 + 4k
     - ``INJ_CTX0`` to ``INJ_CTX3``
     - RW
     - 0
     - bits inverted in context word k of the next context write (the initialization sweep's writes excepted). Word
       2k holds bits [31:0] of codeword k, and word 2k + 1 bits [63:32]
   * - 0x070
     - ``INJ_HEAP``
     - RW
     - 0
     - bits inverted in the next write to a heap level in memory (levels 7 to 9), a write of a rebuild included
   * - 0x074
     - ``INJ_POS``
     - RW
     - 0
     - bits inverted in the next position table write
   * - 0x078
     - ``INJ_ARM``
     - RW
     - 0
     - [0] context, [1] heap, [2] position: a bit written 1 arms its masks for one write, and clears when used

Context error log
~~~~~~~~~~~~~~~~~

``CTX_ERR_LOG`` changes only at a rising edge of ``clk``, as the table gives. A context error is reported at the
edge at which it is counted in ``ERR_COUNT``, once for each operation that reads a context with a corrected or
uncorrectable codeword, and a clearing write is any APB write to ``ERR_COUNT``. The log holds an uncorrectable
error when bits [31] and [10] are both set.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Log before the edge
     - Context error reported at the edge
     - Clearing write at the edge
     - Log after the edge
   * - empty, or a corrected error
     - yes
     - no
     - the new error, ``[30]`` 0
   * - an uncorrectable error
     - yes
     - no
     - ``[31]`` and ``[10:0]`` unchanged; ``[30]`` set to 1 if the new error's exchange ID differs from ``[8:0]``,
       and otherwise unchanged
   * - any
     - no
     - no
     - unchanged
   * - any
     - yes
     - yes
     - the new error, ``[30]`` 0: the clear comes first
   * - any
     - no
     - yes
     - 0

* When one operation finds errors in both codewords, the entry names the uncorrectable codeword if there is one, so
  an uncorrectable error is held even when the other codeword is corrected by the same operation. With errors of
  one kind in both codewords, the entry names codeword 1.
* ``[30]`` (overrun) means that a context error on another exchange was reported while an uncorrectable error was
  held, so that at least one report was not logged. The held exchange's own later operations report the same error
  again, since its context stays uncorrectable until it is aborted, and they leave ``[30]`` as it is.
* The counts in ``ERR_COUNT`` count every error as before, held or not.
* An APB read of ``CTX_ERR_LOG`` returns the log as it stands before the edge at which the read is served, so a
  read served at the edge that logs an error returns the entry before that error.
* A core reset (``rst_n``) clears the log, ``[30]`` included. ``apb_presetn`` alone leaves it.

The host's order after an uncorrectable context error is:

1. read ``CTX_ERR_LOG`` and take the exchange ID from ``[8:0]``;
2. abort that exchange with the host command;
3. wait for the abort's result;
4. clear with a write to ``ERR_COUNT`` (after reading ``ERR_COUNT`` if the counts are wanted).

A clear before the abort's result lets the exchange's next operation report the error again, and the log then
holds it again: after the abort, that entry names an exchange that is free, and a later error elsewhere only sets
``[30]``. If ``[30]`` reads 1, errors on other exchanges were not logged; the ECC fields of their operations'
results report them.

Revision 1 (``ID`` 0x58434D01) logged the last context error at every report, so a corrected error on another
exchange could overwrite an uncorrectable one before the host read it, and bit [30] read 0.

Heap error log
~~~~~~~~~~~~~~

This section is revision 3's (``ID`` 0x58434D03). In revision 2 ``HEAP_ERR_LOG`` takes every heap error as it is
reported, with ``[30]`` 0, and a clearing write without an error sets it to 0.

``HEAP_ERR_LOG`` changes only at a rising edge of ``clk``, as the table gives. A heap error is reported at the edge
at which it is counted in ``ERR_COUNT`` (``[23:16]`` parity, ``[31:24]`` mismatch): once for each read of an upset
heap word by a sift, by the take of the last entry or by a rebuild, and once for each delete whose position check
failed, when its search ends.
A clearing write is any APB write to ``ERR_COUNT``. The log holds an error when ``[31]`` is set. The reported
error's fields are those of the Registers table: ``[9:0]`` slot or exchange ID, ``[10]`` position table, ``[11]``
mismatch, ``[12]`` found by the search. "Both children upset" is a sift-down step whose two children both fail
their parity check; it is reported once, naming the even child, as in revision 2.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 40

   * - Log before the edge
     - Heap error reported at the edge
     - Clearing write at the edge
     - Log after the edge
   * - empty (``[31]`` 0)
     - yes, one child or one word
     - no
     - the new error, ``[31]`` 1, ``[30]`` 0
   * - empty
     - yes, both children upset
     - no
     - the new error (the even child), ``[31]`` 1, ``[30]`` 1
   * - holding (``[31]`` 1)
     - yes, with ``[10:0]`` equal to the log's ``[10:0]`` (a repeat of the held error), not both children upset
     - no
     - unchanged, ``[30]`` included
   * - holding
     - yes, with ``[10:0]`` that differ from the log's ``[10:0]``
     - no
     - ``[31]`` and ``[12:0]`` unchanged; ``[30]`` set to 1
   * - holding
     - yes, both children upset (whether or not the even child repeats the held error)
     - no
     - ``[31]`` and ``[12:0]`` unchanged; ``[30]`` set to 1
   * - any
     - no
     - no
     - unchanged
   * - any
     - yes, one child or one word
     - yes
     - the new error, ``[30]`` 0: the clear comes first
   * - any
     - yes, both children upset
     - yes
     - the new error (the even child), ``[30]`` 1: the clear comes first
   * - any
     - no
     - yes
     - 0

* Bits ``[29:13]`` read 0. While the log holds an error, ``[12:11]`` and ``[31]`` keep the held error's values:
  a later report that differs only in ``[12:11]`` is a repeat and leaves ``[30]`` as it is.
* ``[30]`` (overrun) means that at least one heap error was reported and not logged: a report that named another
  slot, exchange or table while the log held an error, or a step with both children upset, whose odd child is
  reported later in the same operation. An upset word is removed when a sift, the take of the last entry or a
  rebuild reads it. One that a delete's slot check met and left, because the search found the timer elsewhere,
  repeats the held error when it is read again, and leaves ``[30]`` as it is.
* The counts in ``ERR_COUNT`` count every report as before, held or not: a step with both children upset counts
  one parity error.
* An APB read of ``HEAP_ERR_LOG`` returns the log as it stands before the edge at which the read is served, so a
  read served at the edge that logs an error returns the entry before that error.
* A report that arrives after the edge that serves the host's read of the log and before the edge of its
  clearing write is cleared unseen: the clear sets the log and the counts to 0, whatever was reported in that
  window, as for the counts and ``CTX_ERR_LOG`` since revision 1. Neither the log nor ``[30]`` tells of it. A clear
  of single fields is not offered in revision 3.
* A core reset (``rst_n``) clears the log, ``[30]`` included. ``apb_presetn`` alone leaves it.

Stored words
------------

These words are not visible at the ports, but the injection masks act on them.

A context is two codewords of a (64,57) SEC-DED code, each stored as data in bits [56:0] and check bits in
[63:57]. Word 2k of a context holds bits [31:0] of codeword k, and word 2k + 1 bits [63:32]. Data bit i takes the i-th position of 1 to 63 that is not a power of two. Check bit k (k = 0 to 5) is
the XOR of the data bits whose position has bit k set, and check bit 6 is the XOR of all 63 other bits.

.. list-table::
   :header-rows: 1

   * - Codeword
     - Bits
     - Field
   * - 0
     - ``[31:0]``
     - expected relative offset
   * - 0
     - ``[47:32]``
     - expected sequence count
   * - 0
     - ``[55:48]``
     - sequence ID
   * - 0
     - ``[56]``
     - sequence open
   * - 1
     - ``[1:0]``
     - state: 0 free, 1 open, 2 reserved
   * - 1
     - ``[2]``
     - port
   * - 1
     - ``[3]``
     - role, 1 originator
   * - 1
     - ``[4]``
     - the adapter holds the sequence initiative
   * - 1
     - ``[28:5]``
     - remote port ID
   * - 1
     - ``[40:29]``
     - payload size
   * - 1
     - ``[43:41]``, ``[46:44]``
     - class of timer 0, of timer 1
   * - 1
     - ``[56:47]``
     - 0

A heap word in memory holds the timer ID in [29:20] and the deadline in [19:0]. Bit 31 is the even parity of bits
[29:15] and bit 30 that of [14:0]. A position word holds timer 0 in [15:0] and timer 1 in [31:16]. Each half holds
the slot in [9:0], the armed bit in [10] and zeros in [14:11], and its bit 15 makes the half's parity even.

Reset and initialization
------------------------

``rst_n`` is asserted asynchronously and released through a two-register synchronizer. It must stay low for at
least 16 cycles of ``clk`` and 8 of ``apb_pclk``. After release the block writes every context as free (context
511 as reserved) and every position word as unarmed, which takes 512 cycles. Until then every ``ready`` output is
low and ``res_valid`` and ``evt_valid`` are low, and ``STATUS[0]`` reads 0. The registers take their reset values.

The timebase is 0 while the core is in reset. Counting the first ``clk`` edge after ``rst_n`` rises as edge 1, it
first advances at edge 3, the first edge after the reset synchronizer releases. It therefore runs during the
initialization sweep, and with ``TICK_DIV`` left at 0 it reads 514 at edge 516, at which the ``ready`` outputs first
rise.

``apb_presetn`` must stay low for at least 8 cycles of ``apb_pclk``, and for no less than 3 cycles of ``clk`` and 3
of ``apb_pclk`` in all. It resets only the APB side of the bridge. A request that had reached the core is carried
out there, and its APB transfer is lost.

While the core is in reset, an APB access completes in its first access cycle with ``apb_pslverr`` high and has
no effect, and an access in flight is dropped.

Scan
----

With ``test_mode`` high the raw reset pins take the place of the synchronized resets, so that shifting never
resets a register. With ``scan_en`` high every register shifts, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 hold the ``clk`` registers and chain 7 the ``apb_pclk`` registers.
