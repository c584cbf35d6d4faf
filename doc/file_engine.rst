File engine
===========

The file engine places every recorded page in flash and owns it until flash
holds it. It takes each complete page from the switch, gives it a place in the
open superblock of its stream, writes the page's metadata into the slot's spare
words and appends the page to the queue of its die. A scheduler sends the head
of each die's queue to the channel when the die's target is idle, and the
engine frees the slot only after the program has passed. A failed program is
written again in a replacement block, so a page slot is never lost, not even
to a channel reset (design review DR-08).

The engine also reads pages back. Playback and scrub ask for a page of a
superblock, and the engine takes a free slot from the switch, queues the read
on the die beside its programs and erases, hands the raw page to the decoders
and returns the slot with the decoder's result. The processor reaches flash
through one slot of its own (the access slot) and a register window onto it,
which is how it keeps the directory, the superblock map and the remap tables
in the system area. The same slot serves the factory bad-block scan. Scrub
relocates a block through the engine, which owns the replacement pool.

The engine is one sequential state machine in ``sys_clk`` with its tables in
distributed and block RAM. It handles one event at a time, in this order of
priority: a channel reset, a channel completion, a decoder result, a slot
granted for a read, an access command's slot, a register access, a relocation
operation, a read request, a returned slot, a step of the factory scan, a
page, and one step of the scheduler. A register access is passed over in the
choice right after one was served, so that a processor that polls without
pause cannot starve the rest. The recording rate is 39,063 pages/s, one
page every 2,560 ``sys_clk`` cycles on average, and no event takes more than
about 310 cycles (see "Event times"), so bursts of 16 pages are absorbed
easily.

Ports
-----

Every port is in ``sys_clk``. The page, close, free and alloc signals follow
"Stream pages", the client signals "Switch client port", the channel signals
"File engine to channel", the read clients "Read requests", the decoder
signals "Decoder requests" and the relocation signals "Relocation", all in
"Units and interfaces", with the additions of the section "Erase suspend"
below. Channel signals are eight copies packed side by side, channel c in the
c-th field.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``sys_clk`` and its synchronous reset
   * - ``page_valid``, ``page_stream``, ``page_slot``, ``page_words``
     - in
     - 1, 4, 6, 11
     - a complete page from the switch
   * - ``page_ready``
     - out
     - 1
     - one cycle, the page is taken
   * - ``close_valid``, ``close_stream``
     - out
     - 1, 4
     - close the open page of a stream, held until ``close_ready``
   * - ``close_ready``
     - in
     - 1
     - close accepted
   * - ``free_valid``, ``free_slot``
     - out
     - 1, 6
     - return a slot, held until ``free_ready``
   * - ``free_ready``
     - in
     - 1
     - slot returned
   * - ``alloc_valid``
     - out
     - 1
     - take a free slot for a read or the access slot, held until
       ``alloc_ready``
   * - ``alloc_ready``, ``alloc_slot``
     - in
     - 1, 6
     - one cycle, the slot taken
   * - ``req_valid``, ``req_slot``, ``req_word``, ``req_wdata``
     - out
     - 1, 6, 9, 64
     - client port request, held until ``req_ready``
   * - ``req_write``, ``req_spare``
     - out
     - 1, 1
     - write and spare-area flags of the request, both 1 outside the window
       and scan accesses
   * - ``req_ready``
     - in
     - 1
     - request accepted
   * - ``rsp_valid``, ``rsp_data``, ``rsp_error``
     - in
     - 1, 64, 1
     - read response of the client port
   * - ``pb_rd_valid``, ``pb_rd_superblock``, ``pb_rd_page``, ``pb_rd_tag``
     - in
     - 1, 12, 11, 4
     - playback read request, held until ``pb_rd_ready``
   * - ``pb_rd_ready``
     - out
     - 1
     - one cycle, request taken
   * - ``pb_done_valid``, ``pb_done_tag``, ``pb_done_slot``,
       ``pb_done_die``, ``pb_done_block_page``, ``pb_done_status``
     - out
     - 1, 4, 6, 5, 6, 32
     - playback read result, held until ``pb_done_ready``
   * - ``pb_done_ready``
     - in
     - 1
     - result taken
   * - ``pb_ret_valid``, ``pb_ret_slot``
     - in
     - 1, 6
     - playback returns a slot, held until ``pb_ret_ready``
   * - ``pb_ret_ready``
     - out
     - 1
     - one cycle, slot taken back
   * - ``sc_*``
     -
     -
     - the same eleven signals for scrub
   * - ``dec_valid``, ``dec_slot``
     - out
     - 1, 6
     - decode the page in the slot, held until ``dec_ready``
   * - ``dec_ready``
     - in
     - 1
     - request taken
   * - ``res_valid``, ``res_slot``, ``res_status``
     - in
     - 1, 6, 32
     - decoder result
   * - ``res_ready``
     - out
     - 1
     - one cycle, result taken
   * - ``rl_valid``, ``rl_op``, ``rl_die``, ``rl_superblock``,
       ``rl_block_page``, ``rl_slot``, ``rl_lost``
     - in
     - 1, 2, 5, 12, 6, 6, 4
     - relocation operation, held until ``rl_ready``
   * - ``rl_ready``
     - out
     - 1
     - one cycle, operation taken
   * - ``rl_done_valid``, ``rl_done_status``
     - out
     - 1, 2
     - one cycle, operation finished
   * - ``cmd_valid``, ``cmd_op``, ``cmd_target``, ``cmd_row``, ``cmd_slot``
     - out
     - 8 x (1, 3, 2, 18, 6)
     - command to channel c
   * - ``cmd_strength``
     - out
     - 8 x 1
     - always 0 (t = 24)
   * - ``cmd_ready``
     - in
     - 8 x 1
     - command accepted
   * - ``cpl_valid``, ``cpl_target``, ``cpl_status``
     - in
     - 8 x (1, 2, 2)
     - completion from channel c
   * - ``cpl_ready``
     - out
     - 8 x 1
     - one cycle, completion taken
   * - ``channel_reset``
     - in
     - 8 x 1
     - channel c is held in reset, from the same source as its ``rst``
   * - ``reg_valid``, ``reg_request``
     - in
     - 1, 49
     - register access ``{write, addr[15:0], wdata[31:0]}``, held until
       ``reg_ready``
   * - ``reg_ready``
     - out
     - 1
     - one cycle, access finished
   * - ``reg_response``
     - out
     - 33
     - ``{error, rdata[31:0]}`` with ``reg_ready``

The register port is the target side of the register-bus crossing. The engine
answers every address from 0x2000 to 0x20FF and ends an unlisted one, an
address outside that range or one with bits 1:0 set with ``error``. From the
first clock edge with ``rst`` high, every ready and valid output is low.

The parameter ``ERASE_SUSPEND`` (default 0) enables erase suspend, and
``ERASE_AHEAD`` (default 0) is the number of superblocks whose blocks are
erased ahead on every die (see "Erase ahead"). The top level builds the
engine with 1 and 16.

Placement
---------

Each of the 16 streams (port x 8 + VC) has a record bit and a file number,
set in its STREAM register, and the state of its open superblock: the
superblock number, the offset, the index n (0 to 2,047) of its next page and
the sequence number of the next page within the file.

A page of a stream with no open superblock opens one. Superblocks are taken in
order from NEXT_SUPERBLOCK, which starts at 4 and counts up to 4,031. The
offset is the first die, searching upwards modulo 32 from one above the next
die of the most recently opened superblock, that is not the next die of any
other open superblock.
The next die of a superblock is (n + offset) mod 32. The most recently opened
superblock counts even when it is closed, with the n it had when it closed, and
after a reset it is taken to be stream 0's, with n = 0 and offset 0, so the
first superblock opened gets offset 1. The file number, the offset and an
opened bit are written into the superblock map at the superblock's number.

Page n of the superblock goes to die d = (n + offset) mod 32, which is target
d div 8 of channel d mod 8, at page n div 32 of the die's block. That block is
the superblock number unless the die's remap list names a replacement (see
"Remapping"). A superblock closes after its page 2,047, or with the last page
of a file.

Pages
-----

For each page the engine:

1. reads the stream's state and opens a superblock if it has none,
2. writes spare words 28 to 31 of the slot through the client port,
3. appends the slot to its die's queue, with an erase flag and a first-page
   flag when n div 32 = 0,
4. advances n, the sequence number and the write count, and takes the page.

.. list-table::
   :header-rows: 1

   * - Spare word
     - Bits 63:0
   * - 28
     - superblock in 59:48, sequence number in 47:16, file number in 15:0
   * - 29
     - 0x00 in 63:56, flags in 55:48, valid bytes (4 x ``page_words``) in
       47:32, write count in 31:0
   * - 30
     - 0x1818181818181818
   * - 31
     - 0xF0F0F0F0F0F0F0F0

Words 28 and 29 are the metadata record of "Page, code and flash layout" in
little-endian byte order. Flag bit 0 marks the last page of a file, and bit 1
(system area) is always 0. The write count is device-wide and counts every page
taken, so a page written again after a failure keeps its count.

A page of a stream whose record bit is clear is dropped: its slot is freed at
once and PAGES_DROPPED counts it. While CONTROL bit 0 is clear the engine takes
no pages, so the switch holds them and the streams stall. When a page needs a
superblock and none is left, the engine leaves the page with the switch, sets
STATUS bit 8 and takes no page until the next register write. A page whose die
has failed (see "Stopped and failed dies") is placed and taken as usual, but
not queued: its slot is freed at once and PAGES_LOST counts it.

Close
~~~~~

A write to CLOSE sends ``close_valid`` for the stream and sets the stream's
bit in CLOSING. A second CLOSE write is not answered until the switch has
accepted the first. The page that the switch then reports for the stream has
fewer than 1,024 words, because a full page is reported as soon as it fills.
The engine marks it last (flag bit 0), closes the superblock after it, restarts
the sequence number at 0 and clears the CLOSING bit. A page of 1,024 words that
arrives while the bit is set was already complete before the close and is
placed normally.

A close of an empty open page produces no page, so no page carries the last
flag and the CLOSING bit stays set. The processor finds the file's end from
its own directory and writes the stream's STREAM register, which then closes
the superblock and clears the bit. A STREAM write that changes the file number
also closes the stream's superblock and restarts the sequence number, so a
superblock never holds two files. Software must close a stream before it
changes the file number, because the page being gathered takes the file
number that is current when it completes.

Die queues
----------

Each die has two queues, linked lists through the 48 page slots: the program
queue of its programs and erases, and the read queue. A slot is in at most one
list at a time. An entry of the program queue holds the erase flag, the
first-page flag, the superblock and the page n div 32, a direct flag and a
next pointer. The first-page flag marks an erase flag that the page was queued
with, as opposed to one set after a failure, and is cleared whenever the entry
is written again. Each queue
has a head, a tail and a queued bit per die. The block is not stored in a
recording entry but is looked up from the remap list each time the entry is
issued, so that every queued page of a block follows a remap at once.

Direct entries are those of the access slot and of relocation programs. They
name a block rather than a superblock and are issued at that block, with no
remap. A direct entry with the erase flag is an erase of its block and nothing
more.

The head of the program queue stays in place while its operation is under
way. A program that passes removes it. A failed program leaves it at the head
with the erase flag set, which puts the page back at the front of the queue
behind an erase of the replacement block. A direct entry leaves the queue when
its operation completes, whatever the status, and is never remapped or tried
again. A read leaves the read queue when it is issued.

Scheduler
---------

The scheduler visits one die per three idle cycles in round-robin order. It
issues for a die whose target has no operation under way, whose channel has
no command waiting and is not in reset, and which has work, in this order:

1. a RESET (``cmd_op`` 4) when the die is recovering, after power-up, a
   channel reset, or a completion with status 2 of any other operation (see
   "Completions"),
2. the resumption of a suspended erase, or a read or program that may run
   during it (see "Erase suspend"),
3. the head of the read queue (``cmd_op`` 1, row = block x 64 + page, slot),
4. the erase of a relocation's replacement block (``cmd_op`` 2),
5. the head of the program queue: an erase (``cmd_op`` 2, row = block x 64)
   when its erase flag is set and its block was not erased ahead, otherwise a
   program (``cmd_op`` 0, row = block x 64 + page, slot),
6. an erase ahead (``cmd_op`` 2, see "Erase ahead").

A die therefore has at most one operation under way, and a channel at most
four. Commands are held in one register per channel until the channel accepts
them. Reads go before programs because playback's read-ahead is short, and
they cannot hold programs back for long, because the read queues together
hold at most nine entries (see "Slot shares").

A stopped or failed die gets no commands except the recovery of item 1. The
scheduler still visits it when it has reads queued, and for a failed die also
queued programs or a relocation erase, and ends one of them per visit as
"Stopped and failed dies" describes.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Operation
     - Status
     - Outcome
   * - program
     - 0 pass
     - PAGES_PROGRAMMED counts it, the slot leaves the queue and is freed
   * - program
     - 1 fail, 2 time-out or unknown
     - PROGRAM_FAILURES counts it, the block is remapped from this page and
       the page is written again after an erase of the replacement
   * - erase, resume
     - 0 pass
     - the head's erase flag is cleared, so its program is next
   * - erase, resume
     - 1 fail, 2 time-out or unknown
     - ERASE_FAILURES counts it, the block is remapped from the head's page
       and the replacement is erased
   * - erase, suspend
     - 3 suspended
     - the die's erase is suspended
   * - erase ahead, resume
     - 0 pass
     - the superblock joins the die's erased range
   * - erase ahead, resume
     - 1 fail, 2 time-out or unknown
     - ERASE_FAILURES counts it, the block is remapped from page 0, and the
       next erase ahead of the die goes to the replacement
   * - read
     - 0 pass
     - READS counts it. After 21 cycles the slot goes to the decoders, or
       for a raw read straight to its owner
   * - read
     - 1 fail, 2 time-out or unknown
     - READS and READ_FAILURES count it, and the owner gets the page result
       0x00000003 (kind 3)
   * - direct program or erase
     - any
     - the entry leaves the queue, and its status goes to ACCESS_STATUS or
       ``rl_done_status`` (0 for status 0, 2 otherwise)
   * - relocation erase
     - 0, or 1 or 2
     - ``rl_done_status`` 0, or 2 and the relocation ends
   * - RESET
     - 0, 1
     - the die is back in use
   * - RESET
     - 2
     - the RESET is sent again. The eighth answer of status 2 in a row
       gives the die up (see "Stopped and failed dies")

A completion for a die with no operation under way is taken and ignored.

Status 2 can come from a time-out, after which the target's state is unknown
("ONFI channel", section Operations). So a completion with status 2 of any
operation other than RESET (a read, program, erase, resume, suspend,
relocation erase or erase ahead, direct or not) also marks the die as
recovering, and the die gets a RESET before any other command, as after a
channel reset (see "Channel reset"). The completion keeps its outcome from
the table. The RESET ends an erase that was suspended on the die, so the
head keeps its erase flag and the erase is issued again from the start, and
an erase ahead is issued again.

The 21 cycles after a read are the switch's bound on a pool write being
performed after it was accepted. The channel completes a read once its last
write has been accepted, so the decoders or the engine's own port could
otherwise read a word that is not yet in its bank.

Remapping
---------

Each die has a remap list of up to 64 entries, one per block of its
replacement pool. Entry r of die d names replacement block 4,032 + r and holds
the superblock and the first page (from_page) that it takes over. The block
for page p of superblock s on die d is the replacement of the last entry of d
with superblock s and from_page of p or less, or block s when there is none.
Pages below from_page stay in the old block, and pages of the replacement below
from_page are left erased, which the programming rules of "Flash devices"
allow. Because pages of a block are programmed in order and each die has one
operation under way, every page below from_page has already passed when the
entry is made.

The die's replacement count says how many entries are in use, and only those
are searched. A replacement is taken at the count: the engine reads entry
count, and while that entry's superblock is 4,095 it steps over it and counts
it in. It takes the first entry whose superblock is not 4,095, writes the new
entry there and sets the count to one above it. A remap writes {s, p}, a
factory-marked data block {block, 0} and a relocation start {0, 0}. When the
count reaches 64 without a replacement, a remap stops the die: its bit in
DIES_STOPPED and STATUS bit 9 are set, its program queue is no longer issued
and its slots stay held, so recording soon stops.

An entry whose superblock is not a data superblock (0 to 3 or 4,032 to 4,095)
matches no page. The value 4,095 in an entry at or above the count marks its
replacement block bad, so that it is never handed out. The factory scan writes
it, and the processor saves and restores it with the rest of the lists through
table 1. An entry below the count with superblock 0, as a relocation start or
the processor writes it, marks a replacement as used.

The bad blocks are recorded in the remap list itself rather than in a bitmap
of one bit per die and block, which would take 131,072 bits (8 EBRs) against
2,048 x 18 bits (2 EBRs). The block that entry r replaces is block s, or the
replacement of the previous entry of the same superblock, and the processor
derives its bad-block table in the system area from that. The cost is a search
of up to 64 entries each time a page or an erase is issued, at one entry per
cycle, and up to three cycles per entry stepped over when a replacement is
taken. Note that an entry left by a committed relocation also has from_page 0,
although the old block is not bad.

Before recording starts, the processor loads the lists and counts through
TABLE_DATA, or lets the factory scan make them.

Erase suspend
-------------

With ``ERASE_SUSPEND`` = 1 the engine suspends an erase when a program of
another superblock is queued right behind the erasing head of the die, or
when the head of the die's read queue is a read of another superblock, as
"Rates and budgets" requires in its section "Erases". It sends ``cmd_op`` 5
while the erase is under way. Once the erase is suspended, it issues the head
of the read queue if that is a read of another superblock, else unlinks the
program right behind the head and runs it, and repeats this on each later
visit. When neither is due, that is when the read head is missing or is of the
erasing superblock and the entry behind the head is missing, is a page of the
erasing block or carries an erase flag, it sends ``cmd_op`` 6 to resume the
erase. Only these two entries are looked at, so a read of the erasing
superblock at the head of the read queue holds back the reads queued after
it until the erase ends, and the same holds for programs. A program that fails
during a suspend goes back into the queue right behind the head, with its
erase flag set.

Direct entries and direct reads never run during a suspend, and the erases of
the access slot and of a relocation's replacement are never suspended,
because they are rare and the engine does not compare their blocks.

The channel contract gains two operations and one status:

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Operation
     - Completion
   * - 5
     - erase suspend (ERASE SUSPEND, 61h), sent only while an erase is under
       way on the target
     - one completion for the erase and the suspend together: status 3 when
       the erase is suspended, or the erase's own status when it finished
       first
   * - 6
     - erase resume (ERASE RESUME, D2h), sent only to a target with a
       suspended erase
     - when the resumed erase ends, with its status

``cmd_row`` and ``cmd_slot`` are 0 for both. The top level builds the engine
with the parameter set to 1. With the parameter at 0 neither operation nor
status 3 is ever used, and a read that meets an erasing die waits for the
erase to end.

Erase ahead
-----------

With ``ERASE_AHEAD`` = N above 0 the engine erases the blocks of superblocks
before they are opened, so that the first page of a block finds it erased and
is programmed at once. Rates and budgets, section Erase ahead, derives N = 16.
Each die keeps an erased range, the superblocks from its base up to but not
including its top, whose blocks on that die have been erased ahead and were
not opened when their erase was issued. The range is held in a table of 32
entries and a valid bit per die.

While CONTROL bit 0 is set, a die with nothing else to do (item 6 of
"Scheduler") erases the next superblock T, which is its top when the range is
valid and not below NEXT_SUPERBLOCK, and NEXT_SUPERBLOCK otherwise, in which
case the range restarts empty at T. It does so while T is below
NEXT_SUPERBLOCK + N and at most 4,031. The block is that of page 0 of T after
the remap list, like any erase of a recording block. A pass raises the top to
T + 1. A failure counts in ERASE_FAILURES and remaps T from page 0 (see
"Remapping"), and the die then erases the replacement as its next erase ahead,
so a grown bad block found ahead is handled like any erase failure and a die
out of replacements is stopped.

A page queued with the first-page flag whose superblock lies in its die's
valid range is programmed without its erase. The flags are cleared when it is
issued. A first page of a block that the range does not cover is erased in the
queue as before. When an erase ahead of T is under way while T is opened, the
first page of T on that die waits for it and then finds T in the range.

An erase ahead is suspended for every program and read that becomes due on its
die, with ``ERASE_SUSPEND`` = 1. The program must be at the head of the
program queue, not carry an erase flag unless its block is in the range, not
be a direct entry and not be of superblock T, and the read must be at the head
of the read queue, not be direct and not be of T. After the suspend the engine
runs such reads and programs one at a time, and resumes the erase when neither
is left. A program run this way stays at the head of its queue, so a pass
removes it and a failure leaves it there with its erase flag, and the erase
ahead is then resumed before the replacement is erased. A head that cannot run
waits for the erase ahead to finish, which takes at most one tBERS. Direct
entries and the erase of a relocation's replacement therefore also wait.

The ranges are forgotten, and every die starts again from NEXT_SUPERBLOCK, when
NEXT_SUPERBLOCK is written, when the remap lists or replacement counts are
written through TABLE_DATA, on SCAN_START and at a reset. An erase ahead that
was under way then still completes, but does not extend the range, because its
block may no longer be the one its superblock resolves to. If it fails, it
counts in ERASE_FAILURES but takes no replacement, because the lists may be
in the middle of being loaded, and the block fails again when it is next
erased and is remapped then. Table writes and SCAN_START are therefore
accepted while an erase ahead is still under way after CONTROL bit 0 was
cleared. A channel reset cuts an erase ahead off like any erase, and the die
issues it again after its recovery.

No erase ahead starts while CONTROL bit 0 is clear, because the remap lists are
only known to be loaded once recording is enabled. Before that an erase could
meet a factory bad block, fail and take a replacement that the lists then
loaded would overwrite. Recording must therefore be enabled long enough before
the streams start for the first round to find its blocks erased, about
16 x 2.4 ms at the assumed times.

An erase ahead does not give way to a queued erase. When streams start
together with recording, a die whose queue empties for a moment starts an
erase ahead of the next round, and the next first page of the current round,
which needs its own erase, waits for it. The full-length run with streams
started at once recorded 122.1 MB/s, less than the 140.4 MB/s of the engine
without erase ahead (runs/2026-12-22-long-2.md). No erase ahead should start
on a die while a first page of an open superblock outside its range is still
due there, and that rule is not built.

Channel reset
-------------

The engine watches ``channel_reset``. While a channel is in reset its command
register is withdrawn from ``cmd_valid`` and its completions are not taken. At
the rising edge the engine settles each of the channel's four targets:

* a program the channel had accepted is treated as failed with status 2. A
  recording page is written again in a replacement block, and a direct
  program ends with status 2,
* an erase under way or suspended is cut off. The head keeps its erase flag,
  so the same block is erased again, because a reset leaves an interrupted
  erase's block unchanged. A relocation erase and an erase ahead are issued
  again,
* a read, issued or still held, goes back to the head of its read queue and
  is issued again,
* a command still held in the engine was never issued and runs again later,
* the die is marked as recovering, and a failed die is taken back into
  recovery with its count of status-2 answers cleared.

After the reset ends, each recovering die gets a RESET (``cmd_op`` 4) before
any other command, and the die is back in use when the RESET completes with a
status other than 2. The channel winds its pins down at the reset edge and
finishes only a strobe pulse that had already started ("ONFI channel", section
Channel reset). A target can therefore be left anywhere in a command sequence:
after the address cycles of a READ before 30h, after 60h and the row cycles of
a BLOCK ERASE before D0h, in the data input of a program, or in the output of
a status read. The engine cannot tell which, and the flash lets only RESET end
every one of these sequences ("Flash devices", section Commands). A status
read would end a data input but abandon a read or erase setup, which is a
protocol error.

The RESET loses nothing that the engine relies on. It aborts a recording
program in tPROG, whose page is already counted as failed and written again in
a replacement block. The aborted page is the from_page of that remap, so no
read goes to it. A direct program has already ended with status 2, so its
owner must take the page as undefined. The RESET aborts an erase, or clears a
suspended one, and leaves the block as the reset found it, while the head
keeps its erase flag and the erase is issued again. A read is issued again in
any case. RESET also returns the target to timing mode 0, and the channel's
operation 4 sets mode 5 again before it completes.

A RESET that completes with status 2 has timed out and left the target's
timing mode unknown, so the engine sends RESET again rather than a status
read. A RESET that aborts an erase takes tRST of 500 us, well inside the
channel's reset time-out of 2,000 us, so it does not time out.

After power-up every die is recovering in the same way, because a target must
see RESET before any other command after power-up. STATUS bit 11 is set while
any die is recovering, and the tables accept no write until it clears.

Reads
-----

A read request names a superblock and its page n. The engine reads the
superblock's map entry, takes die d = (n + offset) mod 32 and page n div 32 of
the block, and takes the request. It then asks the switch for a slot with
``alloc_valid``, and once it has one, appends the read to the read queue of
die d. The block is resolved from the remap list when the read is issued, as
for a program. The opened bit of the map entry is not checked, so a read of a
superblock that was never opened reads the die that offset 0 gives.

A read whose status is 0 is handed to the decoders: the slot enters a queue of
up to eight slots in front of ``dec_valid``. A decoder result is matched to its
read by ``res_slot`` and goes to the result queue of the slot's owner, with
``res_status`` as the page result. A result for a slot that no read holds is
taken and dropped, but a second result for a slot that a client holds is
passed on again. The engine hands a result on at once, so a decoder must
have its corrections performed in the pool (see "Switch client port" of the
switch) before it raises ``res_valid``.

A read result carries the request's tag, the slot, the die and the page within
the block that were read. The die and the page come from the request, not from
the remap. The results of one client come out in the order in which their
pages were finished, which need not be the order of the requests. The result
queues hold eight results for playback and two for scrub, at least one per slot
of the client's share, so they never overflow.

The client owns the slot from its result until it returns it with ``ret_*``,
and the engine then frees the slot to the switch. A returned slot that is not
held by that client is taken back and ignored.

Slot shares
~~~~~~~~~~~

Reads may hold at most nine slots at once: six for playback, two for scrub
and the access slot. The engine takes a request of a client only while the
slots that it holds, counted from the taken request until the slot is freed,
are below its share, and it asks for one slot at a time. A slot that scrub
hands over with a relocation program stays in scrub's share until the engine
frees it. The pool budget of "Rates and budgets" counts eight slots of
read-ahead, so the access slot takes one of the four slots of margin. It is
held only while the processor works on the system area or scans.

READ_SLOTS shows the slots that each client holds.

Register access slot and window
-------------------------------

The processor reads, programs and erases system-area pages (blocks 0 to 3)
with ACCESS_ADDRESS and ACCESS_COMMAND. A command acts on the die and row of
ACCESS_ADDRESS, with no remap, and runs through that die's queues like any
other entry. The first command takes a slot from the switch, which the access
keeps until command 5 returns it. ACCESS_STATUS bit 0 is set from the command
until its completion, including any wait for a free slot.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
     - Result
   * - 1
     - read the page into the slot and decode it
     - ACCESS_RESULT is the decoder's page result, or 0x00000003 when the
       read failed
   * - 2
     - read the page into the slot, not decoded
     - ACCESS_RESULT is 0, or 0x00000003 when the read failed
   * - 3
     - program the slot at the row, with spare words 28 to 31 as the window
       wrote them and the parity from the encoder (t = 24)
     - ACCESS_STATUS bits 3:2
   * - 4
     - erase the block of the row
     - ACCESS_STATUS bits 3:2
   * - 5
     - return the slot to the switch
     - ACCESS_STATUS bit 1 clears

ACCESS_STATUS bits 3:2 hold the channel status of the last command (0 pass,
1 fail, 2 time-out or unknown). A command ends with an error while a command
or the factory scan is under way, when its value is not 1 to 5, and for
commands 1 to 4 when the die is stopped or has failed. Command 5 with no slot
held does nothing.

The window reads and writes one 64-bit word of the access slot through the
engine's client port. WINDOW_ADDRESS bit 9 selects the spare area and bits 8:0
the word, of which the spare area uses bits 4:0. A read of WINDOW_LOW or
WINDOW_HIGH reads the word from the pool and returns its low or high half. A
write of WINDOW_LOW only holds the value, and a write of WINDOW_HIGH writes
the whole word with the held low half and reads it back before it answers, so
a command that follows finds the word in the pool. Every access to
WINDOW_HIGH then increments WINDOW_ADDRESS as a 10-bit count, so a walk from
data word 0 runs on into the spare words after word 511. A window access ends
with an error when no slot is held, while a command or the scan is under way,
and when the switch answers with ``rsp_error``. Such an access does not move
WINDOW_ADDRESS.

A system-area page must carry the code-strength field 0x18 and the system-area
flag, which the processor writes into spare words 28 to 31 itself.

Factory scan
------------

The scan reads the factory bad-block mark of every block of SCAN_BLOCKS on
every die. The mark is column 4,096 of pages 0 and 1 ("Page, code and flash
layout", section Flash geometry and layout). Column 4,096 lies in sector 3,
which takes columns 3,240 to 4,263, at its byte 856, which is page data byte
3,928. That is bits 7:0 of pool data word 491.

SCAN_START starts the scan. It takes the access slot if none is held and
leaves it held at the end. The blocks are visited from the last listed down to
the first, so that the replacement pool (blocks 4,032 to 4,095) is marked
before a data block of the same scan takes a replacement from it. For each
block the dies are visited from 0 to 31, and for each die page 0 is read raw,
then page 1 when page 0 is not marked. A page is marked when word 491 bits 7:0
are not 0xFF. A read that fails, a die that fails under it and an
uncorrectable pool word also count as a mark. A die that is stopped or has
failed is skipped.

.. list-table::
   :header-rows: 1

   * - Marked block
     - Action
   * - 0 to 3 (system area)
     - counted only
   * - 4 to 4,031 (data)
     - a replacement is taken with the entry {block, from_page 0}. When none
       is left the die is stopped
   * - 4,032 + r (replacement pool)
     - entry r is written with superblock 4,095 when r is at or above the
       count. A replacement below the count is in use and is only counted

SCAN_STATUS bits 31:16 count the marked blocks since SCAN_START. A scan can
start only when table writes would be accepted (CONTROL bit 0 clear, no page
queued, STATUS bit 11 clear, no relocation under way), no access command runs,
and first + number of blocks is at most 4,096. A scan of 0 blocks ends at
once. The count field has 12 bits, so the whole of a die takes two scans.

The scan reads one page at a time. With the assumed tR of 25 us and 98 us of
data output, a block takes about 32 x 2 x 123 us = 7.9 ms, and all 4,096
blocks take about 32 s.

Relocation
----------

Scrub relocates the block of superblock s on die d through the ``rl_*``
operations, one at a time: ``rl_ready`` is low from an operation's take until
its ``rl_done_valid``. One relocation is under way at most.

.. list-table::
   :header-rows: 1

   * - Operation
     - Action
     - ``rl_done_status``
   * - 0 start
     - take a replacement r of die d (see "Remapping"), write entry r as
       {0, 0} so that it matches no page, and erase block 4,032 + r. It
       finishes when the erase completes
     - 0; 1 when the die is stopped or no replacement is left; 2 when the
       erase fails, when a relocation is under way, when the die has
       failed, when s is the open superblock of a stream, when a page of s
       is queued on die d, or when a program runs on die d during a
       suspend
   * - 1 program
     - write spare word 31 of ``rl_slot`` with ``rl_lost``, read it back,
       and queue a program of row (4,032 + r) x 64 + ``rl_block_page`` at
       the tail of die d's program queue. It finishes when the program
       completes, and the slot is freed after it
     - 0; 2 when the program fails, when no relocation of (d, s) is under
       way or the die has stopped. A slot that scrub does not hold is left
       alone and gives 2
   * - 2 commit
     - write entry r as {s, 0}, so every later read of s on d goes to the
       replacement
     - 0; 2 when no relocation of (d, s) is under way
   * - 3 abandon
     - end the relocation. The replacement stays used
     - 0, also when none is under way; 2 for another (d, s)

Spare word 31 is written as eight bytes of {~``rl_lost``, ``rl_lost``}, so a
clean page carries 0xF0F0F0F0F0F0F0F0 ("Lost-sector field"). Words 28 to 30
stay as scrub read them: the metadata corrected by the decoder and the
code-strength field as read, whose raw bit errors are copied. The majority
over its eight bytes still reads it unless four copies of one bit are wrong.
Until the commit the entry names superblock 0 and matches no read, so reads
go to the old block. The old block is never erased, programmed or marked bad,
and a relocation program is never remapped or written again. The replacement
erase is issued when the die is idle, after its reads and before its
programs, and is not suspended.

Stopped and failed dies
-----------------------

A die is stopped when it has no replacement block left for a remap or a
factory mark. A die fails when eight RESETs in a row during its recovery
complete with status 2. With the channel's reset time-out of 2,000 us, a
target that stays busy fails after about 16 ms. Its bit in DIES_FAILED and
STATUS bit 9 are set, and its recovery ends, so STATUS bit 11 can clear.

.. list-table::
   :header-rows: 1

   * - Work of the die
     - Stopped
     - Failed
   * - queued reads, and reads requested later
     - end with kind 3, one per scheduler visit
     - the same
   * - queued recording pages
     - stay held
     - freed one per scheduler visit and counted in PAGES_LOST
   * - pages placed later
     - queued and held
     - freed once taken and counted in PAGES_LOST
   * - access entries
     - stay queued
     - end with status 2
   * - relocation program or erase
     - program stays queued and scrub waits for it, a pending erase ends
       with 2
     - end with 2, the slot is freed

A channel reset takes a failed die back into recovery. A stopped die stays
stopped until the engine is reset.

Reset and the superblock map
----------------------------

A reset of ``sys_clk`` clears the stream states, the queues, the replacement
counts and the relocation, and every slot held by the engine is forgotten,
because the switch's reset frees the pool as well. The superblock map is then
cleared, one entry per cycle, which takes 4,096 cycles (40.96 us). STATUS bit
11 is set meanwhile, the tables accept no write, and no page and no read
request is taken. Register accesses are answered throughout. A TABLE_DATA read
of the map during the clear returns the old or the cleared entry. The remap
lists are not cleared, so entries above a count can be stale, but only the
value 4,095 in them has a meaning.

Registers
---------

Offsets are from 0x2000. Counters count from the reset of ``sys_clk`` and wrap
modulo 2^32. A write to a read-only register is ignored and answered without
an error, and a write-only register reads as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - CONTROL
     - RW
     - bit 0 recording enabled (pages are taken)
   * - 0x04
     - STATUS
     - RO
     - bits 5:0 pages queued, bit 8 superblocks exhausted, bit 9 a die is
       stopped or has failed, bit 10 erase suspend built in, bit 11 a die is
       being reset or recovered, or the superblock map is being cleared
   * - 0x10 + 4 s
     - STREAM s
     - RW
     - bit 0 record, bits 31:16 file number
   * - 0x60
     - CLOSE
     - WO
     - bits 3:0 stream to close
   * - 0x64
     - PAGES_PROGRAMMED
     - RO
     - programs of recording pages with a passing status
   * - 0x68
     - PROGRAM_FAILURES
     - RO
     - programs of recording pages with a failing or unknown status
   * - 0x6C
     - ERASE_FAILURES
     - RO
     - erases of recording blocks, erases ahead included, with a failing or
       unknown status
   * - 0x70
     - WRITE_COUNT
     - RW
     - write count of the next page
   * - 0x74
     - NEXT_SUPERBLOCK
     - RW
     - next free superblock, 4 to 4,032 (4,032 means none left). Other values
       end with an error
   * - 0x78
     - PEAK_QUEUED
     - RW
     - highest number of pages queued. A write sets it to the present number
   * - 0x7C
     - CLOSING
     - RO
     - bit s set while a close of stream s waits for its page
   * - 0x80
     - PAGES_DROPPED
     - RO
     - pages of streams whose record bit was clear
   * - 0x84
     - TABLE_ADDRESS
     - RW
     - bits 13:12 table, bits 11:0 index
   * - 0x88
     - TABLE_DATA
     - RW
     - entry at TABLE_ADDRESS. Each access increments the index
   * - 0x8C
     - DIES_STOPPED
     - RO
     - bit d set when die d has no replacement block left
   * - 0x90
     - ACCESS_ADDRESS
     - RW
     - bits 22:18 die, bits 17:0 row; no remap is applied
   * - 0x94
     - ACCESS_COMMAND
     - WO
     - 1 read and decode into the access slot, 2 read raw, 3 program the
       access slot (spare words 28 to 31 as written, t = 24), 4 erase the
       block, 5 release the access slot (see "Register access slot and
       window")
   * - 0x98
     - ACCESS_STATUS
     - RO
     - bit 0 command under way, bit 1 slot held, bits 3:2 channel status of
       the last command (0 pass, 1 fail, 2 time-out or unknown)
   * - 0x9C
     - ACCESS_RESULT
     - RO
     - page result of the last read
   * - 0xA0
     - WINDOW_ADDRESS
     - RW
     - bit 9 spare area, bits 8:0 word of the access slot
   * - 0xA4
     - WINDOW_LOW
     - RW
     - bits 31:0 of the word at WINDOW_ADDRESS
   * - 0xA8
     - WINDOW_HIGH
     - RW
     - bits 63:32 of the word; an access to it then increments
       WINDOW_ADDRESS. A write of WINDOW_HIGH writes the whole word with the
       last WINDOW_LOW
   * - 0xAC
     - SCAN_BLOCKS
     - RW
     - bits 11:0 first block, bits 27:16 number of blocks
   * - 0xB0
     - SCAN_START
     - WO
     - read the factory mark of pages 0 and 1 of every listed block on every
       die (see "Factory scan")
   * - 0xB4
     - SCAN_STATUS
     - RO
     - bit 0 scan under way, bits 31:16 marked blocks found
   * - 0xB8
     - READS
     - RO
     - page reads completed by the channels
   * - 0xBC
     - READ_FAILURES
     - RO
     - reads with status 1 or 2
   * - 0xC0
     - PAGES_LOST
     - RO
     - recording pages whose slots were freed because their die failed
   * - 0xC4
     - DIES_FAILED
     - RO
     - bit d set when die d failed its recovery
   * - 0xC8
     - READ_SLOTS
     - RO
     - bits 2:0 slots held by playback, bits 6:4 by scrub, bit 8 the access
       slot held

.. list-table::
   :header-rows: 1

   * - Table
     - Index
     - Entry
   * - 0, superblock map
     - superblock, 0 to 4,095
     - bit 31 opened, bits 20:16 offset, bits 15:0 file number
   * - 1, remap lists
     - die x 64 + r
     - bits 17:12 from_page, bits 11:0 superblock (4,095 marks a bad
       replacement)
   * - 2, replacement counts
     - die, 0 to 31
     - bits 6:0 entries in use, 0 to 64 (larger writes give 64)

TABLE_DATA reads are allowed at any time. Writes are refused with an error
while CONTROL bit 0 is set, any page is queued, STATUS bit 11 is set, a
relocation is under way or the scan runs, and table 3 always ends with an
error. A reset clears the replacement counts, the stream states, the queues
and the superblock map.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - events pending together
     - handled one at a time in the order of the introduction
   * - register accesses back to back
     - every other event choice may take one, the others go to the rest
   * - CLOSE write while ``close_valid`` is still high
     - the access waits until the switch accepts the earlier close
   * - full page of a closing stream
     - placed normally, the stream stays closing
   * - STREAM write while the stream is closing
     - the close ends, the superblock is closed and the sequence restarts
   * - program failure while later pages of the same block are queued
     - they follow the remap when issued, with no queue rewrite
   * - completion in the same cycle as the rising edge of ``channel_reset``
     - not taken. The operation is settled as in "Channel reset"
   * - command held while its channel goes into reset
     - withdrawn and issued again after the recovery's RESET
   * - channel reset that leaves another target of the channel inside a
       command sequence (read or erase setup, data input, status output)
     - the recovery's RESET ends the sequence, and the operation is settled
       as in "Channel reset"
   * - suspend sent as the erase finishes
     - the single completion carries the erase's status (status 0, 1 or 2)
   * - table write while recording, scanning or relocating
     - refused with an error, nothing written
   * - NEXT_SUPERBLOCK write while a page waits for a superblock
     - the page is tried again at once
   * - read of a page whose program is queued or under way
     - the read is not ordered after the program and finds the page as
       flash holds it when the read runs, usually erased (kind 1)
   * - read of a block that a program failure remaps
     - a read issued before the remap reads the old block, a later one the
       replacement
   * - read and erase on one die
     - the read waits for the erase, or runs during a suspend when
       ``ERASE_SUSPEND`` = 1 and it is of another superblock
   * - playback and scrub requests together
     - taken in turn, the one not taken last first
   * - a read request while another waits for its slot
     - not taken until the slot is granted
   * - an access command and a read both waiting for a slot
     - the next grant goes to the access slot
   * - return of a slot that the client does not hold
     - taken and ignored
   * - decoder result for a slot that no read holds
     - taken and dropped
   * - channel reset during a read
     - the read is issued again, and the slot's old content is overwritten
   * - channel reset during an access program or a relocation program
     - the entry ends with status 2
   * - channel reset during a relocation erase
     - the erase is issued again after recovery
   * - access command or SCAN_START while a command or the scan runs
     - ends with an error, nothing changes
   * - window access while a command or the scan runs
     - ends with an error
   * - relocation start of a superblock that is open or has pages queued
       on the die
     - ``rl_done_status`` 2, nothing taken
   * - remap of another superblock of the die during a relocation
     - takes the next replacement, the relocation keeps its own
   * - commit while reads of the old block are queued
     - reads issued after the commit go to the replacement, earlier ones
       read the old block, which keeps its data
   * - die fails with reads, pages, access or relocation entries queued
     - as in "Stopped and failed dies"
   * - read request, page or table write during the map clear
     - the request and the page wait, the write is refused
   * - superblock opened while its erase ahead is under way on a die
     - its first page on that die waits for the erase and is then
       programmed without another erase
   * - NEXT_SUPERBLOCK or table write while an erase ahead is under way
     - the erase completes and is forgotten, a failure takes no
       replacement, and the die erases ahead again from NEXT_SUPERBLOCK
   * - program of a first page erased ahead fails
     - remapped from page 0 like any program failure, and the replacement is
       erased in the queue
   * - access entry, direct read or relocation erase due during an erase
       ahead
     - waits for the erase ahead to finish

Event times
-----------

The cycle counts below are read from the state machine, not measured in a
run. Every event costs three cycles of selection and dispatch, and every table
lookup two cycles. A page takes about 16 cycles plus the client port's waits,
and at most 32 cycles more when it opens a superblock. Issuing an operation
takes about 12 cycles plus one per remap entry of the die, so at most 78, and
about six more for a read or program run during a suspend. An erase ahead is
issued in the same time. A completion takes
about 7 cycles, plus the free handshake, or up to 3 cycles per remap entry
stepped over and the relink after a failure. A read completion takes 21 cycles
more before the slot moves on, and a scan read about 20 more for the mark. A
read request, a result and a returned slot take about 6 cycles each. A
relocation start takes up to 16 cycles for the streams, 2 per queued entry of
the die and the replacement search, about 310 cycles at most. A window access
takes about 40 cycles for the write and the read back. A channel reset takes
about 30 cycles plus the failure handling of each program that was under way.
All are far below the 2,560 cycles between pages.

Implementation
--------------

``rtl/file/file_engine.v`` holds the engine and ``rtl/file/file_queue.v`` the
small queues of results and decode requests. The stream (16 x 78 bits), per-die
queue, read queue, operation, count and status-answer tables (32 entries each),
the slot-entry (64 x 21), next-pointer (64 x 6) and read (64 x 32) tables and
the erased ranges (32 x 24) are distributed RAM. The read table is forced into distributed RAM, because a
block RAM output without its register would start each read event 4.1 ns
late. The die and slot tables have a register on their output, and the state
machine waits two cycles after it changes their address, the second for
registered comparisons on the outputs. The remap lists (2,048 x 18 bits) and
the superblock map (4,096 x 22 bits) are block RAM with a second output
register. Table writes are registered and land one cycle after the state that
makes them. With the registered outputs a write is seen by a read three cycles
after the state that made it, and no state reads an entry sooner than that
after writing it, so no bypass is needed. This rule is kept by the order of
the states and is not checked by an assertion.

The state register is one-hot, with every state tested as one flop. Yosys
does not extract it as a state machine, because it is loaded from return
registers. Events take three cycles before their first action: S_IDLE judges
the scheduler candidate into a flop, S_SELECT registers which event wins, and
S_DISPATCH acts on it. A completion and a scheduler candidate are checked again
in S_DISPATCH, because a channel reset can remove them in between. Die flags that a
decision looks up by a register-held die number, the register decode and the
lock of the tables are registered a cycle ahead of their use.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - LUT4 after synthesis
     - 4,944, with 150 TRELLIS_DPR16X4, 345 CCU2C and 2,826 flip-flops
     - ``make -C rtl/file synth`` (Yosys 0.69, ``synth_ecp5``)
   * - TRELLIS_COMB after placement
     - 6,756, including the read logic of the distributed RAM
     - ``make -C rtl/file ooc``
   * - EBR
     - 8 (6 for the superblock map, 2 for the remap lists)
     - same
   * - Fmax of ``clk`` against 133 MHz, out of context
     - 136.57 MHz (seed 1), 135.46 MHz (seed 2), 139.80 MHz (seed 3)
     - ``make -C rtl/file ooc`` (nextpnr-ecp5 0.11, ``--placer static``)

The figures come from the working tree of 2026-12-22 at 01:21 UTC, built with
``ERASE_SUSPEND`` 1 and ``ERASE_AHEAD`` 16, which ``make -C rtl/file synth``
sets. The top level builds the engine with ``ERASE_AHEAD`` 0. The figures before erase ahead (4,637
LUT4, 6,281 TRELLIS_COMB, 141.38 to 147.97 MHz) were taken with the defaults
(both 0), so the two sets differ by erase suspend as well. They are above the
2,600 LUTs that the plan gives for the whole file, remap and scrub engine,
and the scrub engine is not counted in them. The recording part alone placed
in 3,536 TRELLIS_COMB, so the read part roughly doubled the engine. The first
version of erase ahead took its issue decision from the erased range in the
issuing state and placed at 137.53 and 127.40 MHz on seeds 1 and 2. With the
decision registered in the cycle before it placed at 139.08, 124.50 and
134.35 MHz, the path on seed 2 running from ``die_addr`` through the channel
reset's writes of the die flags. Those writes now take the die from
``cur_die``, like every other write of the flags, which gave the figures in
the table. Hold time
is not reported by the out-of-context run and was not checked.

Verification
------------

``make -C tb/file_smoke smoke`` runs a bring-up bench in Verilator, once with
``ERASE_SUSPEND`` = 0 and once with 1, with stand-ins written in the bench for
the switch (pool, pages, allocator and client port), the channels (a flash
store with factory marks and erase suspend), the decoders and both read
clients. A run that has not finished after 3,000,000 cycles fails. It runs, in
order:

.. list-table::
   :header-rows: 1

   * - Part
     - Checks
   * - reset
     - an access right after reset is answered, a map entry written before a
       second reset reads 0 after it, and STATUS bit 11 stays set for at
       least 4,096 cycles
   * - factory scan of blocks 4,030 to 4,033, then block 5
     - 4 and 1 marked blocks, the bad replacement of dies 9 and 2 written as
       superblock 4,095 and stepped over, the entries of the marked data
       blocks and the counts, SCAN_START and ACCESS_COMMAND refused during
       the scan
   * - access slot on die 6, block 2
     - erase, window writes of data and spare words, program at the right
       row, decoded and raw reads read back through the window, commands
       refused while one runs, command 7 refused, release
   * - recording of 64 pages of streams 0 and 3 with a close and a program
       failure
     - the checks of the recording bench below, with the remap lists that
       the scan made
   * - playback of 7 pages
     - die, page, row read (through the program failure's remap and the
       factory-marked block), page result and metadata of every page, and
       four requests taken of six while no slot is returned
   * - relocation
     - start refused for an open superblock, start, program with a lost
       sector, reads before and after the commit from the old block and the
       replacement with the lost-sector mask, a second start abandoned and a
       program after it refused
   * - a read due on the die of a new superblock's first page while its
       erase takes 20,000 cycles
     - with erase suspend, the read is answered within 3,000 cycles and the
       erase is suspended and resumed, without it the read waits more than
       15,000 cycles and no suspend is sent
   * - end
     - READS equals the reads the stand-in saw (333), no read failure, no
       slot held by anyone, 61 erases

The recording part is the earlier smoke bench. Its switch stand-in feeds 64
pages of streams 0 and 3 (files 0x1234 and 0x0077), closes stream 3 after its
22nd full page, starts file 0x0078 on it and sends one more page. The channel
stand-in answers every command after a fixed busy time and fails the program
of stream 0's page 1. The bench models the placement rules above on its own
and checks every program's die, row and metadata, the programming rules of
every block, the counters, the superblock map and the remap entries. The
first six pages must land on dies 1, 3, 2, 4, 3 and 5, and the page after the
close on die 27.

``make -C tb/file_smoke smoke-bad`` runs the bench five times with a planted
fault and passes only if every run fails: a corrupted metadata word on the
client port, the planned program failure reported as a pass, a factory mark
left out, the lost-sector word of a relocation program dropped by the flash,
and one bit of a window write flipped in the pool.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C tb/file_smoke smoke``, ``ERASE_SUSPEND`` = 0
     - 5,337 checks passed, 0 failed. The read during the long erase was
       answered after 20,339 cycles, with no suspend
   * - ``make -C tb/file_smoke smoke``, ``ERASE_SUSPEND`` = 1
     - 5,344 checks passed, 0 failed. The read during the long erase was
       answered after 473 cycles, with one suspend and one resume
   * - ``make -C tb/file_smoke smoke-bad``
     - all five faults fail the bench
   * - ``make -C tb/unit/file_engine test fault``
     - 19 of 19 pass, two of them with ``ERASE_SUSPEND`` = 1 and five with
       ``ERASE_SUSPEND`` = 1 and ``ERASE_AHEAD`` = 16. The planted fault of
       ``fault`` fails ``placement`` as it must
   * - ``make -C rtl/file lint``
     - Verilator ``-Wall`` reports nothing, with the defaults, with
       ``ERASE_SUSPEND`` = 1, and with the top level's parameters
   * - the 19 tests of the top-level short suite with ``ERASE_AHEAD`` 16 in
       the top level (working tree of 2026-12-21 22:47 UTC, firmware in
       register mode, two at a time), on the engine before its last three
       changes: table writes taken during an erase ahead, the registered
       issue decision and the channel reset's die flags by ``cur_die``
     - 19 of 19 pass in 2,884 s. ``aligned16`` sustained 158.8 MB/s with the
       pool peak at 33 of 48 slots (39 without erase ahead), and
       ``erase_suspend`` saw 44 suspends and 44 resumes

The unit tests ``channel_reset_tprog`` and ``channel_reset_datain`` reset four
channels in turn. They expect exactly one RESET for every target of a reset
channel, one more for the RESET that the stand-in answers with status 2, no
status read, and no other command to a target before its RESET has completed
with a status other than 2. Both counted 17 RESETs after 4 channel resets and
no status read. Built with an engine that reads the status after a channel
reset, both fail with 338 errors, the first "op 3 to die 17 before its reset".

The channel stand-in takes a completion with status 2 of any operation other
than RESET as a time-out. The target then takes no command but RESET, as after
power-up and a channel reset. A RESET forgets a suspended erase and leaves its
block half erased, so a program into that block without a new erase is an
error. Four tests check the commands of the die concerned from the failing one
on, and that no other die takes a RESET. Counters, remap entries and flash
content are checked by the model as in the other tests.

.. list-table::
   :header-rows: 1

   * - Test
     - Status 2 given to
     - Commands of the die
   * - ``program_timeout``
     - program of die 12, block 4, page 2, and the first RESET after it
     - program 4.2, reset, reset, erase 4032, program 4032.2, program 4032.3
   * - ``erase_timeout``
     - erase of die 3, block 4
     - erase 4, reset, erase 4032, program 4032.0, program 4032.1
   * - ``suspend_timeout``, ``ERASE_SUSPEND`` = 1
     - the first program run during a suspended erase (block 5 on die 2,
       page 3 of block 4)
     - program 4.3, reset, erase 5, program 5.0, erase 4032, program 4032.3
   * - ``reset_retry``
     - the first seven power-up RESETs of die 5
     - eight RESETs, then erase 4, program 4.0, program 4.1, and DIES_FAILED
       stays 0

Built with an engine that keeps a die in use after a completion with status 2
(no RESET before its next command), ``program_timeout``, ``erase_timeout`` and
``suspend_timeout`` fail, with "die 12 took: program 4.2, erase 4032, program
4032.2, program 4032.3", "die 3 took: erase 4, erase 4032, program 4032.0,
program 4032.1" and "die 2 took: program 4.3, resume, program 5.0, erase
4032, ...". ``program_failure``, ``erase_failure`` and ``erase_ahead_failure``
fail too, because each has an operation answered with status 2, and
``reset_retry`` passes, since the retry of a RESET did not change. The read
time-outs are tested in the read-part bench ("Read path unit tests"). An
erase ahead answered with status 2 (superblock 4 on die 20 in
``erase_ahead_failure``) is checked by the stand-in's rule alone, and no test
answers a suspend or a resume with status 2.

The unit bench builds the engine a third time with the top level's
parameters. Its model takes an erase of a block with no queued page in it as an
erase ahead, and checks that the block is page 0 of a data superblock after the
remap list, no further than NEXT_SUPERBLOCK + 16, not erased ahead twice and
holding no programmed page of the model. An erase ahead that fails is remapped
in the model from page 0. ``erase_ahead`` enables recording, waits until every
die has erased superblocks 4 to 19 and nothing more, then sends 60 pages on
each of the 16 streams at once. Every one of the 512 first pages must find its
block erased, no page may wait for an erase of its own block, no stream may
stall, and the dies must then erase superblocks 20 to 35 while the streams
record, with programs run during suspended erases ahead. ``erase_ahead_failure``
fails the erases ahead of superblock 7 on die 6 and of superblock 4 on die 20
and of its replacement, and the program of page 0 of superblock 5 on die 11.
It then loads a remap entry for superblock 12 of die 9, which was erased ahead
in its old block, so the engine must forget its ranges or program an unerased
replacement, writes NEXT_SUPERBLOCK to 300 and checks that the dies erase 300
to 315, checks that no erase ahead starts while CONTROL bit 0 is clear, and
that a table write is taken while erases ahead are still under way after
CONTROL bit 0 was cleared. ``program_failure``, ``erase_failure`` and
``channel_reset_tprog`` run again in this build. Reads during an erase ahead
are not covered by a unit test, and neither is an erase ahead that fails after
a table write.

Two planted faults were each built once by hand into a copy of the engine.
With the ranges kept over TABLE_DATA writes, ``erase_ahead_failure`` fails
with "program of die 9 block 4032 page 0 before the block was erased".
Kept over remap-list writes alone, the fault passes, because the count write
that follows also clears the ranges. A fault that left the first-page flag
set on a program failure passed too, because the flag is already cleared when
the erase is skipped, so the engine no longer clears it there.

The smoke bench does not cover channel resets during reads or access and
relocation entries, stopped or failed dies, the result queues under load,
reads of both clients at once, the relocation refusals for queued pages or a
suspend, a read or window access with ``rsp_error``, a scan of a die that
fails, nor a program running during a suspend while a read waits. The unit
test is to cover them from this document.
