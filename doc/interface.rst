.. ==========================================================================
.. interface.rst
.. Naknek-SPM ports, registers and ordering rules
.. ==========================================================================

==============================
Naknek-SPM Interface Datasheet
==============================

1. Overview
===========

Naknek-SPM is the 32 KB scratchpad of one processing tile. Four core ports
load and store 64-bit words, a fill port writes 128-bit gather beats that
arrive out of order, a write-back port streams regions out at thread handoff,
and an AHB-Lite slave on the fabric clock holds configuration and status.
Data lives in sixteen word-interleaved banks of 256 words of 64 bits. A line
of 64 bytes can be used by the cores only while its valid bit is set, which
happens when a DMA fill has delivered all four of its beats or when the host
validates it.

The level is ``naknek_spm``. Its parameter ``NUM_TAGS`` sets the number of
fill tags (16 to 48, default 28). Revision 3 adds ``NUM_LINES``, which keeps
its default of 512 in this block and is 256 in the 16 KB derivative
(section 12). Except where section 12 says otherwise, this datasheet gives
the 32 KB block.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
clk           in     1      core clock, 850 MHz
rst_n         in     1      core domain reset, active low, synchronized inside
                            the block (section 10.1)
hclk          in     1      fabric clock, 400 MHz, asynchronous to ``clk``
hresetn       in     1      fabric domain reset, active low
scan_en       in     1      scan shift enable
test_mode     in     1      held high in every test mode; bypasses reset
                            synchronizers and forces clock gates open
scan_in       in     8      scan chain inputs
scan_out      out    8      scan chain outputs
============  =====  =====  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are low. With
``test_mode`` high the clock gates that the RTL instantiates are open, so
their registers capture every cycle. The block is then defined for scan and
for register accesses, core loads and stores, VALIDATE and FLUSH only, and
fill beats must not be sent. Clock gates inferred by synthesis open with
``scan_en`` alone. ``scan_out`` is driven by the last flop of each
chain.

2.2 Core ports
--------------

Each core port ``coreN_`` (N = 0 to 3) has the signals below. All are
synchronous to ``clk``.

==================  =====  =====  ============================================
Port                Dir    Width  Description
==================  =====  =====  ============================================
coreN_req_valid     in     1      request valid
coreN_req_ready     out    1      request ready, driven from a register
coreN_req_write     in     1      1 for a store, 0 for a load
coreN_req_addr      in     12     word address (one word is 8 bytes)
coreN_req_mask      in     8      byte enables of a store, bit i for byte i
coreN_req_wdata     in     64     store data, byte i in bits 8i+7 to 8i
coreN_rsp_valid     out    1      response valid, driven from a register
coreN_rsp_ready     in     1      response ready
coreN_rsp_rdata     out    64     load data, driven from a register
coreN_rsp_error     out    1      access failed, driven from a register
==================  =====  =====  ============================================

2.3 Fill port
-------------

The fill port takes one 128-bit beat per handshake. All signals are
synchronous to ``clk``.

==============  =====  =====  ================================================
Port            Dir    Width  Description
==============  =====  =====  ================================================
fill_valid      in     1      beat valid
fill_ready      out    1      beat ready, driven from a register
fill_tag        in     6      transfer tag
fill_line       in     9      line number
fill_beat       in     2      beat number within the line
fill_data       in     128    two words: bits 63:0 are word 8L+2b, bits 127:64
                              are word 8L+2b+1
==============  =====  =====  ================================================

2.4 Write-back port
-------------------

The write-back port carries one 128-bit beat per handshake. All outputs are
driven from registers and are synchronous to ``clk``.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
wb_valid      out    1      beat valid
wb_ready      in     1      beat ready
wb_line       out    9      line number
wb_beat       out    2      beat number within the line
wb_data       out    128    same word order as ``fill_data``
wb_last       out    1      last beat of the FLUSH region
============  =====  =====  ==================================================

2.5 AHB-Lite slave
------------------

The AHB-Lite slave is 32 bits wide and synchronous to ``hclk``. Only the
signals below are present. ``hburst``, ``hprot`` and ``hmastlock`` are not
used by a register slave and are left out.

=========  =====  =====  =====================================================
Port       Dir    Width  Description
=========  =====  =====  =====================================================
hsel       in     1      slave select
haddr      in     12     byte address within the register window
htrans     in     2      transfer type, NONSEQ and SEQ start a transfer
hwrite     in     1      1 for a write
hsize      in     3      transfer size, only 3'b010 (word) is accepted
hwdata     in     32     write data, in the data phase
hready     in     1      previous transfer complete on the bus
hreadyout  out    1      this slave's transfer complete
hresp      out    1      0 OKAY, 1 ERROR
hrdata     out    32     read data
=========  =====  =====  =====================================================

2.6 Drivers and loads
---------------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` through the abutting or
neighbouring block, and every output drives 4 fF, which is about two cell
inputs and the short wire to the neighbouring block. Input and output delays
are the budgets of the Naknek-SPM Specification, section 4.4.

3. Address Map and Banking
==========================

A core address is a word address ``W``. Word ``W`` lies in bank ``W[3:0]`` at
row ``W[11:4]``. Line ``L`` holds words ``8L`` to ``8L+7``, so ``L = W[11:3]``.
Even lines use banks 0 to 7 and odd lines banks 8 to 15, all at row ``L >> 1``.
Beat ``b`` of line ``L`` is words ``8L+2b`` and ``8L+2b+1``, which always lie
in the bank pair ``(2k, 2k+1)`` with ``k = 4(L & 1) + b``, at row ``L >> 1``.

4. Line State
=============

Each of the 512 lines has a valid bit, a pending bit and four beat-arrival
bits. After ``rst_n`` every bit is clear.

The state of a line decides every core access to it, at the cycle in which
the access is arbitrated:

=======  =======  ===========================================================
valid    pending  Outcome of a core access
=======  =======  ===========================================================
1        0        proceeds: the load reads or the store writes
0        1        parks: the access waits and decides again later
0        0        fails at once: ``rsp_error`` is high, ``rsp_rdata`` is zero,
                  nothing is written
=======  =======  ===========================================================

A line is never valid and pending at once. The arrival bits of a line stay
set after the line becomes valid and are cleared only by OPEN, by CANCEL (for
lines that are not valid) and by ``rst_n``, so a repeat of a beat of a
completed line is dropped with code 3 while its tag is open. FLUSH and
VALIDATE leave them as they are.

5. Core Ports
=============

5.1 Requests and responses
--------------------------

A request is taken on a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high, and ``req_valid`` may fall before the request is
taken. Every request gets exactly one response, and a port returns its
responses in the order of its requests. A response is held until a rising
edge at which ``rsp_ready`` is high.

A load returns the 64-bit word at ``req_addr``, and ``req_mask`` is ignored.
A store writes the bytes that ``req_mask`` selects and returns a response with
``rsp_rdata`` zero. A store with a zero mask writes nothing and is otherwise a
store. A failed access returns ``rsp_error`` high and ``rsp_rdata`` zero, and
a failed store writes nothing.

``req_ready`` can drop when responses are not taken, when a bank is busy, and
while an access is parked. It never depends combinationally on any input.

5.2 Load latency
----------------

A load to a valid line that meets no bank conflict has its response valid
four cycles after its request: with the request taken at edge 0, ``rsp_valid``
rises just after edge 3 and the response can be taken at edge 4. The limit in
the specification is five cycles.

5.3 Throughput
--------------

Each port takes one request per cycle while the banks that it uses are not
wanted by another source and its responses are taken. This holds for loads,
for stores with a full mask, and for runs of partial stores that complete
their words.

Each bank has a one-entry write buffer (row, word, byte mask, data). A store
to a valid line is taken into the buffer with no bank access when the buffer
is empty or holds the same word, and its bytes merge there. A store to
another word first writes the old entry: in the same cycle when its mask is
full, or by a read and then a write when it is not. A bank with no other
grant in a cycle uses it to do the same. A load of a word in the buffer reads
the SRAM and takes the buffered bytes in their place. Sustained partial
stores that leave each word incomplete, to different words of one bank, are
therefore taken at one every two cycles. This is the single-port limit.

Every core access, a store into the buffer included, takes its bank's grant
for the cycle and is decided in the cycle in which it is granted. The word
read for a partial write-back is merged into the buffer, which then holds a
full word and writes it in a later cycle, so the second cycle of an ordinary
write-back gives way to any other grant and no load waits for it.

5.4 Parking
-----------

An access to a pending line parks. A parked access holds its port, and later
requests of that port wait behind it. It decides again, with the rules of
section 4, once its line becomes valid or stops being pending. A replayed
access needs its bank grant like a new request, and decides on the line state
of the cycle in which it is granted.
The parked state of each port can be read in ``PARK_STATUS``.

6. Fill Port
============

6.1 Intake
----------

A beat is taken on a rising edge at which ``fill_valid`` and ``fill_ready``
are both high, and ``fill_valid`` may fall before the beat is taken.
``fill_ready`` does not depend on the beat's tag, line or checks. A beat is
accepted when its tag is open, its line lies in the tag's range and its
arrival bit is clear. The arrival bit and the tag's count of outstanding
beats are updated when the beat is accepted, so that a repeat of the beat one
cycle later is caught.

A beat is dropped, and logged in ``ERR_LOG`` and ``ERR_COUNT``, when:

====  ========================================================================
Code  Cause
====  ========================================================================
1     the tag is ``NUM_TAGS`` or above, or is not open (free, cancelling or
      fenced)
2     the line lies outside the tag's range
3     the beat's arrival bit is already set (a repeat)
====  ========================================================================

6.2 Completion
--------------

An accepted beat is written to its bank pair as soon as arbitration grants
the pair. A line becomes valid, and stops being pending, on the edge at which
a beat of it is written while all four of its arrival bits are set and no
other accepted beat of it is still waiting to be written. A tag closes, and
its done bit in ``TAG_DONE`` is set, on the edge at which its last beat is
written, which is the edge at which its last line becomes valid. A closed tag
is free. A cancelling tag never closes and its done bit is not set, even when
its last beat is written during the cancel.

The host must not open a closed tag again until the gather engine has
confirmed that no beat of the completed transfer, a repeat included, is still
on its way, because the block cannot tell such a beat from a beat of the new
transfer.

6.3 Throughput
--------------

Accepted beats are written in the order of acceptance from a queue of four,
so a beat that waits for its bank pair holds back later beats. The fill port
takes one beat per cycle while the bank pairs that the beats use are not
wanted by a write-back that an OPEN or FLUSH waits on, or by an aged
requester. Fill writes have priority over core accesses.

7. Write-back Port
==================

A FLUSH streams its region line by line in ascending order, and the four
beats of each line in ascending order. ``wb_valid`` stays high, and the beat
stays unchanged, until a rising edge at which ``wb_ready`` is high.
``wb_last`` is high on the last beat of the region only. The region's done
bit is set on the edge at which that beat is taken.

With ``wb_ready`` held high and no other traffic, a FLUSH sends four beats in
every six cycles. Each line takes its clear, its buffer check and its four
reads in six ``clk`` cycles, and the four beats of a line leave on four
consecutive cycles. Up to four beat reads are in flight, and every beat in
flight is held while ``wb_ready`` is low, so none is lost.

8. Registers
============

8.1 Access
----------

Registers are 32-bit words at byte offsets within the 4 KB window. Every
access crosses to the core clock domain and back, so a transfer takes a
number of wait states (about 8 ``hclk`` cycles, more for a tag command as
given in section 8.3). The response is:

======================================================  ======================
Condition                                               Response
======================================================  ======================
``hsize`` other than word                               ERROR, no effect
core domain in reset, as seen by the bridge             ERROR, no effect
                                                        that survives the
                                                        reset
any other address, mapped or not                        OKAY
======================================================  ======================

Unmapped addresses read as zero, and writes to them and to read-only
registers are ignored.

8.2 Register map
----------------

The registers are listed below.

======  ==============  ====  ================================================
Offset  Name            Type  Description
======  ==============  ====  ================================================
0x000   ID              RO    [31:16] 0x5350, [15:8] version (the revision
                              number, 1 to 4), [7:0] ``NUM_TAGS``
0x004   TAG_CMD         WO    tag command (section 8.3), reads as zero
0x008   REGION_CMD      WO    region command (section 8.4), reads as zero
0x00C   CMD_STATUS      RO    [3:0] result of the last TAG_CMD or REGION_CMD
0x010   REGION_STATUS   RW    [0] busy, [1] done (write 1 to clear, a new
                              command leaves it set), [2] kind of the last
                              accepted command (0 FLUSH, 1 VALIDATE)
0x014   ERR_LOG         RW    first dropped beat since cleared: [31] valid
                              (write 1 to clear the register), [29:28] code,
                              [25:20] tag, [18:10] line, [1:0] beat
0x018   ERR_COUNT       RW    [15:0] dropped beats, saturating; any write
                              clears it
0x01C   PARK_STATUS     RO    bit N: port N has a parked access
0x020   TAG_DONE0       RW    done bits of tags 0 to 31, write 1 to clear
0x024   TAG_DONE1       RW    done bits of tags 32 to 47, write 1 to clear
0x028   TAG_OPEN0       RO    open bits of tags 0 to 31
0x02C   TAG_OPEN1       RO    open bits of tags 32 to 47
0x030   TAG_FENCE0      RO    fenced bits of tags 0 to 31
0x034   TAG_FENCE1      RO    fenced bits of tags 32 to 47
0x038   PARK_COUNT      RW    [15:0] the written value plus the accesses
                              that first parked since, saturating at 0xFFFF
                              (section 8.5). Revision 2 and later
0x03C   LINE_COUNT      RO    [10:0] number of lines, 0x200 (section 12.4).
                              Revision 3 and later
0x040   PARK_LINE0      RO    [8:0] line of port 0's parked access, defined
                              only while bit 0 of ``PARK_STATUS`` is set
0x044   PARK_LINE1      RO    port 1, as PARK_LINE0
0x048   PARK_LINE2      RO    port 2
0x04C   PARK_LINE3      RO    port 3
0x100   TAG_INFO[t]     RO    at 0x100 + 4t for tag t below ``NUM_TAGS``:
                              [31:30] state (0 free, 1 open, 2 cancelling, 3
                              fenced), [29:19] beats outstanding, [18:10]
                              first line, [9:0] line count. The count of beats
                              outstanding saturates at 2,047. Beats
                              outstanding, first line and count are defined
                              only while the tag is open or cancelling
======  ==============  ====  ================================================

Bits of tags at or above ``NUM_TAGS`` read as zero.

8.3 Tag commands
----------------

A write to ``TAG_CMD`` carries ``[31:29]`` the operation, ``[27:22]`` the tag,
``[20:12]`` the first line and ``[9:0]`` the line count. The operations are:

==  ===========  =============================================================
Op  Name         Effect
==  ===========  =============================================================
1   OPEN         open the tag on lines first to first + count - 1
2   CANCEL       cancel an open tag
3   RELEASE      free a fenced tag
4   RELEASE_ALL  free every fenced tag; tag and range are ignored
==  ===========  =============================================================

Each command sets ``CMD_STATUS`` to one of the result codes below, checked in
the order shown. Other operation codes give code 9 and no effect, whatever
the tag.

====  =========================================================================
Code  Meaning
====  =========================================================================
0     accepted
1     tag at or above ``NUM_TAGS``
2     OPEN: tag not free (open, cancelling or fenced)
3     OPEN: count zero, or first + count beyond the line count (512, or
      256 on the derivative)
4     OPEN: range overlaps the range of an open or cancelling tag (in
      revisions 1 to 4 also of a tag that closed one cycle earlier, see
      the erratum below)
5     OPEN: range overlaps the region of a running FLUSH or VALIDATE
6     CANCEL: tag not open; RELEASE: tag not fenced
7     REGION_CMD: a region command is running
8     REGION_CMD: region overlaps the range of an open or cancelling tag
      (in revisions 1 to 4 also of a tag that closed one cycle earlier)
9     unknown operation
====  =========================================================================

An accepted OPEN takes these steps, in this order, before its AHB transfer
completes:

1. Clear the valid bit, set the pending bit and clear the arrival bits of
   each line of the range. From here on an access to the range parks.
2. Wait until no write buffer holds a word of the range. Such buffers write
   back ahead of every other request of their bank. The wait starts in the
   cycle after the clear, so that it also sees a store decided in the clear's
   own cycle.
3. Set the tag open, with its range and an outstanding count of four beats
   a line, and complete the AHB transfer.

An OPEN leaves the tag's done bit as it is. The gather engine may send
beats for the tag once the host has seen the response. A load or store to
the range that is taken by a port while the OPEN is in progress finds the
line either valid, with its old data, or pending; the order is free.

An accepted CANCEL stops the tag from accepting beats at once (state
cancelling), waits until no accepted beat of the tag is still waiting to be
written, then clears the pending and arrival bits of each of its lines that
is not valid, and sets the tag fenced. Accesses parked on those lines then
fail. The AHB transfer completes after these steps.

An accepted OPEN completes its AHB transfer at most 9 ``hclk`` cycles plus
N + 13 ``clk`` cycles after its address phase, where N is the line count of
the range. At the clocks of section 2.1 that is N + 33 ``clk`` cycles,
against about N + 20 in a typical case. The same bound holds for a CANCEL,
with N the line count of the tag, plus at most 32 ``clk`` cycles while
accepted beats of the tag are still in the queue of four (section 6.3).

A fenced tag accepts no beats and cannot be opened. The host frees it with
RELEASE or RELEASE_ALL once the gather engine has confirmed that no beat of
the cancelled transfer is still on its way, so that a late beat of that
transfer can never be taken by a new one. After ``rst_n`` every tag below
``NUM_TAGS`` is fenced, for the same reason.

Revisions 1 to 4 have an erratum in the overlap checks of codes 4 and 8.
A tag that closes on the edge that ends core cycle *t* is free from cycle
*t* + 1 on (section 6.2), and the check of code 2 sees it free in that
cycle. The overlap checks of a command served in cycle *t* + 1, however,
still count the tag's range as the range of an open tag. From cycle *t* + 2
on they see the tag as free. No other check is affected.

An OPEN of the closing tag itself, on a range that overlaps the range just
closed, therefore returns the codes below, by the cycle in which the core
domain serves it. They differ from the rules above in cycle *t* + 1 only.

==================  ===========================================================
Cycle served        Result
==================  ===========================================================
*t* or earlier      code 2, since the tag is still open
*t* + 1             code 4, even where the rules above give code 0 or 5
*t* + 2 or later    the code that the rules above give for a free tag
==================  ===========================================================

An OPEN of the tag on a range clear of the one just closed is not affected.
An OPEN of another tag, or a REGION_CMD, whose range overlaps the closing
tag's range and which is served in cycle *t* + 1 likewise returns code 4
or code 8 where the rules above give code 0 (or code 5 for an OPEN). Served
in cycle *t* or earlier it is refused with the same code by those rules, so
for these commands the refusal lasts one cycle longer.

The host cannot see the cycle in which a register access is served, so it
must expect code 4 from an OPEN, and code 8 from a REGION_CMD, written
while the last beat of an overlapping tag may still be waiting to be
written. Software avoids the
race by reading the closing tag's bit in ``TAG_DONE`` as set before it
writes the command, because a command written after that read is served
after it, in cycle *t* + 2 or later. Software that does not wait writes an
OPEN refused with code 4, or a REGION_CMD refused with code 8, again once
``TAG_OPEN`` and ``TAG_INFO`` show no open or cancelling tag over the
range. The retry follows a read that found the tag closed, so it is served
in cycle *t* + 2 or later and is not affected.

8.4 Region commands
-------------------

A write to ``REGION_CMD`` carries ``[31:29]`` the operation, ``[20:12]`` the
first line and ``[9:0]`` the line count. Operation 1 is FLUSH and 2 is
VALIDATE. The result codes are those of section 8.3, checked in the order 9,
7, 3, 8. The AHB transfer completes when the command is accepted or rejected,
and ``REGION_STATUS`` shows its progress.

VALIDATE sets the valid bit of each line of the region, one line a cycle, and
then sets done. Lines already valid stay valid.

FLUSH takes the lines of its region in ascending order. For each line it
clears the valid bit, waits from the next cycle until no write buffer holds
a word of the line (such buffers write back ahead of every other request of
their bank), reads
the four beats and sends them on the write-back port. Every store to the line
that was decided before the clear is in the written-back data, and every
access decided after it fails. The lines of the region stay neither valid
nor pending. Done is set when the last beat is taken.

Only one region command runs at a time.

8.5 Park count
--------------

``PARK_COUNT`` counts the core accesses that park, over all four ports. An
access counts once, the first time it parks (its port's bit of
``PARK_STATUS`` rises). Its replay does not count, whether it proceeds, fails
or parks again. A replay parks again if its line becomes pending again
before the replay proceeds, which an OPEN can do while the replay waits for
its bank grant. A parked access keeps its response credit, so its replay
never waits for one.
When several ports park in one cycle, each counts. The count saturates at
0xFFFF and then holds until it is written or reset. Bits [31:16] read as
zero and ignore writes.

The count is taken from registered signals of each port (the parked flag,
and the flag that the access in the request register has left it), so it
lags the park. A park decided in core cycle *t* raises the port's parked
flag at the end of *t* and is added to the count at the end of cycle
*t* + 1. A read served by the core domain in cycle *c* returns every park decided up to
cycle *c* - 2 and none decided later. Since a register access takes an
unknown number of core cycles to cross the mailbox, the order of a read
against a park in flight is free.

A write served in cycle *c* loads bits [15:0] of the written data. Parks
that would be added in that same cycle are added to the written value, with
the same saturation, so a write neither loses a park nor counts one twice.
Writing zero clears the count, and writing a value near 0xFFFF starts it
close to saturation.

The core reset clears the count and the ports' parked flags (section 10.1).
Parks decided while the core domain is in reset cannot occur, since no port
takes a request then. Every park decided after the core reset ends is
counted.

9. Ordering Rules
=================

Where requests can meet on one word, line or resource, the outcome is as
follows.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
one port, store then load or store  in request order; a load sees every
to the same word                    earlier store of its port
two ports on one word in the same   order free; the result equals some serial
or nearby cycles                    order that keeps each port's own order
store against a fill                cannot meet: a fill writes only pending
                                    lines, and a store to a pending line parks
                                    until the line is valid
store or load against a FLUSH       decided by the line's clear: before it,
                                    the store is in the written-back data;
                                    after it, the access fails
fill against FLUSH on a bank pair   both proceed; the fill beat wins the pair
                                    until the FLUSH read has lost seven
                                    cycles, and the aged read then wins it
tag OPEN or CANCEL against a        OPEN overlapping the region is rejected
running FLUSH or VALIDATE           (code 5); CANCEL cannot overlap, since the
                                    region cannot overlap an open tag
REGION_CMD against a running one    rejected (code 7)
register read against a running     the read returns the state at the cycle
operation                           in which the core domain serves it
``PARK_COUNT`` read or write        order free: a read returns the parks
against a park in flight            decided two or more cycles before it is
                                    served; a write adds the parks counted in
                                    its own cycle (section 8.5)
OPEN or REGION_CMD against the      decided by the close. Served in the
close of a tag whose range it       cycle of the close or earlier, it finds
overlaps, the tag's own included    the tag open (code 2 for an OPEN of the
                                    same tag, else code 4 or 8). Served in
                                    the next cycle, it gets code 4 or 8 in
                                    revisions 1 to 4, an erratum (section
                                    8.3). Served later, it finds the tag free
==================================  ==========================================

Per bank the order is: a write-back that an OPEN or FLUSH waits on (both
of its cycles), a requester that has waited long enough to be aged (FLUSH,
then fill, then the cores), a fill beat, the cores in round-robin order, a
FLUSH read, and a write-back in an otherwise idle cycle. Round robin starts
from the port after the one last served in that bank, and idle cycles do not
move it. After ``rst_n`` it starts from port 0.

A core counts as aged after six lost cycles, and a fill beat at the head of
the queue (section 6.3) or a FLUSH read after seven. The aged cores of a
bank are served in round-robin order, so a core that ages later can be
served before one that aged earlier. Each takes one grant, and a store that
must first read back the partial word in the buffer (section 5.3) holds the
bank for one cycle more. Against a stream of fill beats alone, every core
is served by its tenth cycle while every store to the bank pair writes a
full word, and by its fifteenth cycle otherwise. An aged FLUSH read gives
way only to a write-back that an OPEN waits on, and an aged fill beat also
to one that a FLUSH waits on and to an aged FLUSH read of its bank pair. A
FLUSH read is served by its thirteenth cycle, and a fill beat by its
fifteenth cycle at the head of the queue.

An OPEN waits at most six cycles on the buffers. A bank's range flag lags
its buffer by one cycle, so a bank whose last buffered word lay in the
range and that takes a store of another line during the wait holds the
OPEN for one cycle more. A FLUSH waits at most three cycles on the buffers
for each line.

10. Resets
==========

10.1 Core reset
---------------

``rst_n`` is sampled by a two-flop synchronizer. The core domain is in reset
from the edge at which the synchronized reset is first seen low, which is the
third ``clk`` edge after ``rst_n`` falls, or the fourth if the first stage
resolves late. It leaves reset on the third or fourth edge after ``rst_n``
rises. While it is in reset:

- ``req_ready``, ``fill_ready``, ``rsp_valid`` and ``wb_valid`` are low;
- every accepted request, response, fill beat, write-buffer entry and parked
  access is discarded, with no response;
- the line state is cleared, every tag is fenced, ``TAG_DONE``, ``ERR_LOG``,
  ``ERR_COUNT``, ``PARK_COUNT``, ``CMD_STATUS`` and ``REGION_STATUS`` are
  cleared, and a running region command is abandoned;
- the SRAM contents are kept, except that a write under way at reset entry
  may be lost.

The bridge answers ERROR from its own synchronized copy of the core reset,
which follows the core domain's state within three ``hclk`` edges.

10.2 Fabric reset
-----------------

``hresetn`` resets the AHB bridge and its half of the mailbox only. Like
``rst_n``, it is sampled by a two-flop synchronizer. The fabric domain is in
reset from the third ``hclk`` edge after ``hresetn`` falls, or the fourth if
the first stage resolves late. Counting the first ``hclk`` edge after
``hresetn`` rises as edge 1, the synchronized reset is released at edge 2, or
at edge 3 if the first stage resolves late, and the domain runs normally from
the next edge.

The master drives IDLE while ``hresetn`` is low. A transfer whose address
phase comes at any edge after ``hresetn`` rises is taken. One whose address
phase comes while the fabric domain is still leaving reset is held with wait
states (``hreadyout`` low) and served once the reset has ended. No transfer
completes OKAY without being performed. Apart from such a transfer,
``hreadyout`` is high and ``hresp`` is OKAY while the fabric domain is in
reset.

A register access whose request was raised before the fabric domain entered
reset, even in its last cycle, may still be executed by the core domain,
although the master never gets its response. Its acknowledge is never
mistaken for the answer to a later access. The first transfer after
``hresetn`` waits until such an access has finished, which for a tag command
can take as long as section 8.3 gives.

10.3 Both resets
----------------

Each reset acts alone as above, and the two together leave the block in the
state that both describe.

10.4 Minimum lengths
--------------------

Each reset pin must stay low for at least 24 ``clk`` cycles and 12 ``hclk``
cycles, whichever is longer (30 ns at the functional clocks). This covers the
synchronizers of both domains and the mailbox's last capture on either side,
with about twice the margin that the derivation below needs.

The derivation uses Tc = 1.176 ns and Th = 2.5 ns.

=========  ==================================================  ===========
Reset      Bound                                               Length
=========  ==================================================  ===========
rst_n      the bridge sees the core reset (Th + Tc)            3.7 ns
rst_n      a request raised as the bridge sees the reset is    14.7 ns
           withdrawn (3Th + Th) and seen low by the core
           (3Tc), plus one Tc for a late first stage
hresetn    the core's busy level, raised within 3Tc of the     15.0 ns
           last request, reaches the fabric side (5 Th edges)
           plus one edge for a late first stage
=========  ==================================================  ===========

10.5 First access after a reset
-------------------------------

A core port or the fill port takes its first transfer at the first edge at
which its ``ready`` is high. An AHB transfer whose address phase starts six
or more ``hclk`` cycles after ``rst_n`` rises is served normally. One started
earlier may get ERROR.

11. Measurement in the Testbench
================================

The workload run keeps all four core ports and the fill port busy on banks
that do not collide, with 32-bit store streams among the loads, over a window
of at least 2,000 cycles after the lines are filled. It prints:

==========================  ==================================================
Figure                      Definition
==========================  ==================================================
``core_accepts_per_cycle``  core request handshakes in the window, all ports,
                            divided by the window's cycles
``fill_beats_per_cycle``    fill handshakes in the window divided by the
                            window's cycles
``load_latency_cycles``     the largest number of edges from a load's request
                            handshake to the edge at which its response is
                            taken, over loads to valid lines with no bank
                            conflict and ``rsp_ready`` high
==========================  ==================================================

12. 16 KB Derivative
====================

12.1 Level
----------

The 16 KB derivative is the level ``naknek_spm_16k``. It holds 256 lines of
64 bytes in sixteen word-interleaved banks of 128 words of 64 bits, and it
instantiates ``naknek_spm`` of revision 3 or 4 with ``NUM_LINES`` at 256 and
``NUM_TAGS`` at 28. Its LEF macro, Liberty cell and GDS cell carry the
level's name. Every rule of sections 1 to 11 applies to it, with the errata
of its revision (section 13), except for the line count and what follows
from it below.

12.2 Port widths
----------------

The ports whose widths differ from the 32 KB block are listed below. Every
other port, its direction and its width are as in section 2.

==================  =====  ===============  ===============  =================
Port                Dir    Width, 32 KB     Width, 16 KB     Bits
==================  =====  ===============  ===============  =================
coreN_req_addr      in     12               11               [10:0]
fill_line           in     9                8                [7:0]
wb_line             out    9                8                [7:0]
==================  =====  ===============  ===============  =================

12.3 Address map
----------------

A core address is a word address ``W`` of 11 bits, over 2,048 words. Word
``W`` lies in bank ``W[3:0]`` at row ``W[10:4]``, and its line is
``L = W[10:3]``. Lines, beats and bank pairs are arranged as in section 3,
with 128 rows in each bank. Even lines use banks 0 to 7 and odd lines
banks 8 to 15, at row ``L >> 1``.

12.4 Line count and version
---------------------------

``LINE_COUNT`` (offset 0x03C, read-only) gives the number of lines in
bits [10:0] and reads 0x100 on the derivative. Its other bits read as zero,
and writes are ignored. The ``ID`` register's version field reads the
revision, 3 or 4. Both hold at either line count, so the 32 KB block of
revision 3 or 4 reads 0x200 and its revision number. In revisions 1 and 2
offset 0x03C is unmapped and reads as zero.

12.5 Line ranges
----------------

``TAG_CMD`` and ``REGION_CMD`` keep their fields at both line counts:
[20:12] the first line and [9:0] the line count. Every bit of both fields
is stored and checked. An OPEN, FLUSH or VALIDATE returns code 3 when the
count is zero or first + count is above 256, so line 256 never aliases
line 0. The table below gives examples.

===========  =====  ======  =================================================
First line   Count  Code    Note
===========  =====  ======  =================================================
0            256    0       the whole memory
255          1      0       the last line
255          2      3       one line past the end
256          1      3       bit 8 of the first line is kept and checked
300          1      3       every first line from 256 on is refused
any          0      3       count zero
===========  =====  ======  =================================================

12.6 Read-only line fields
--------------------------

The read-only line fields keep the positions and widths of section 8.2. At
256 lines their top bit reads 0: bit 8 of ``PARK_LINEn``, bit 18 of
``ERR_LOG`` and bit 18 of ``TAG_INFO[t]``. The line count field of
``TAG_INFO[t]`` is at most 256.

13. Errata
==========

The errata are listed below with the section whose rule each one breaks.
They apply to every configuration of the revisions named, the 16 KB
derivative included.

=======  =========  ==========================================================
Section  Revisions  Erratum
=======  =========  ==========================================================
2.1      1 to 3     With ``test_mode`` high, registers behind the clock gates
                    that the RTL instantiates change when they should hold.
                    A load can return another word, a partial store can
                    answer with ``rsp_error``, a response waiting in the
                    queue can be overwritten, and ``TAG_INFO[t]`` reads
                    2,047 beats outstanding.
7        1 to 3     A FLUSH sends one line in eight cycles, its beats in
                    pairs two cycles apart.
8.3      1 to 4     The overlap checks of codes 4 and 8 still count a tag
                    that closed one cycle earlier.
9        1 to 3     A fill beat wins one cycle more against an aged core. An
                    aged core is served after seven lost cycles, and the
                    second of two aged cores in its ninth cycle.
10.2     1 to 3     An address phase that comes while the fabric domain is
                    still leaving reset is answered with a zero-wait OKAY
                    and never performed. The first transfer after
                    ``hresetn`` must therefore have its address phase at the
                    fourth ``hclk`` edge after the rise or later.
=======  =========  ==========================================================
