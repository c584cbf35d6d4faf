Flash model
===========

The testbench connects one flash model instance to each ONFI channel. An
instance holds the four targets of its channel as "Flash devices" describes
them, checks every pin change against the timing and the command rules there,
and injects the faults that the recorder must survive. It consists of a C++ core
(``tb/flash/flash_model.cpp``) and a SystemVerilog shim
(``tb/flash/flash_channel.sv``) that calls the core through DPI-C. The shim
calls the core on every change of a pin, with the time in picoseconds, and at
every time that the core asks to be woken. The core returns what the shim
drives on DQ and R/B#.

Ports
-----

The shim is instantiated as ``flash_channel #(.CHANNEL(c))`` for channel c. The
channel number must be unique, and it names the instance in every DPI call,
message and counter.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dq``
     - inout
     - 8
     - data bus, driven only while a target outputs data
   * - ``cle``, ``ale``
     - in
     - 1
     - command and address latch enables
   * - ``we_n``, ``re_n``
     - in
     - 1
     - write and read strobes
   * - ``wp_n``
     - in
     - 1
     - write protect
   * - ``ce_n``
     - in
     - 4
     - chip enable of targets 0 to 3
   * - ``rb_n``
     - out
     - 4
     - ready/busy of targets 0 to 3, driven high or low (no pull-up needed)

The file needs ``timescale 1ns/1ps`` and Verilator 5 with ``--timing``.

Behaviour at the pins
---------------------

Every timing of the target is taken at its worst case. On a falling edge of RE#
the target starts to drive the complement of the next byte and drives the byte
itself from tREA after the edge, or tCEA after CE# fell if that is later. It
holds the byte until tRHOH after RE# rises, drives the complement again and
releases DQ tRHZ after RE# rises. A rising CE# shortens this to tCOH and tCHZ.
A controller that samples outside the valid window therefore reads wrong data
and not a stale copy of the right byte. R/B# falls exactly tWB after the
confirming WE# edge and rises when the array time has passed.

A WE# or RE# pulse while every CE# of the channel is high reaches no target.
It latches no cycle, moves no data column, drives nothing on DQ and leaves
no history for the timing checks of later pulses, and it is counted under
``write_deselected`` or ``read_deselected``. The Open NAND Flash Interface
Specification, section Signal Descriptions, makes CE_n the signal that
selects a target, and a target that is not selected does not respond to the
other control signals. The controller's strobe cells can pulse before its
pins are parked ("ONFI channel", section Channel reset), so a strobe with every CE#
high is not an error. A pulse with more than one CE# low is one.

Storage is sparse. Only programmed pages are stored, 4,352 bytes each, and an
unwritten page reads as 0xFF. All 32 GiB can be addressed across eight
instances, and memory grows only with the pages written.

Configuration
-------------

Settings are a comma-separated list of key=value items. The shim reads
``+flash_config=`` for every instance and then ``+flash<c>_config=`` for
channel c, so a per-channel value overrides a global one. A testbench can also
call ``flash_configure(c, "...")`` at any time. An unknown key or an unparsable
value ends the simulation with exit status 2. Lists use ``/`` between entries
and ``:`` between fields, for example ``factory_bad=0:17/2:4000``.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``seed``
     - 1
     - seed of every random draw of the instance, combined with the channel
   * - ``time_scale``
     - 1.0
     - factor on every array time (tR, tPROG, tBERS, tRST, suspend latency)
   * - ``times``
     - ``distribution``
     - ``distribution``, ``typical`` or ``maximum`` array times
   * - ``ber``
     - 0
     - probability that a bit flips on a read
   * - ``factory_bad_rate``
     - 0
     - probability that a block is factory bad (block 0 is never drawn)
   * - ``factory_bad``
     - none
     - factory bad blocks, ``target:block`` entries
   * - ``program_fail_rate``
     - 0
     - probability that a program fails
   * - ``program_fail``
     - none
     - programs that fail, ``target:block:page`` entries
   * - ``erase_fail_rate``
     - 0
     - probability that an erase fails
   * - ``erase_fail``
     - none
     - erases that fail, ``target:block`` entries
   * - ``slow_read``
     - none
     - reads that stay busy longer than tR, ``target:row:us`` entries (see
       Fault injection)
   * - ``fatal``
     - 0
     - 1 ends the simulation with ``$fatal`` at the first flagged check
   * - ``power_on_mode``
     - 0
     - timing mode of every target before its first RESET (0 or 5)
   * - ``reset_to_mode0``
     - 1
     - 1 makes RESET return the target to timing mode 0
   * - ``suspend_code``
     - 61
     - ERASE SUSPEND command code, hexadecimal
   * - ``resume_code``
     - D2
     - ERASE RESUME command code, hexadecimal
   * - ``suspend_latency_us``
     - 50
     - suspend latency before ``time_scale``
   * - ``max_messages``
     - 10
     - messages printed per check and channel, counting goes on after

A unit test that does not want the mode 0 start-up sets
``power_on_mode=5,reset_to_mode0=0``. The erase-suspend behaviour is set with
the three suspend keys. A code of a command that the model otherwise supports
must not be chosen for them.

The draws are reproducible for a given seed, channel and libstdc++ version,
because the model uses the distributions of the C++ standard library.

DPI functions
-------------

.. list-table::
   :header-rows: 1

   * - Function
     - Effect
   * - ``void flash_configure(int channel, string settings)``
     - apply settings as above
   * - ``void flash_add_factory_bad(int channel, int target, int block)``
     - mark a block factory bad
   * - ``void flash_add_program_fail(int channel, int target, int row)``
     - make the program of that row fail
   * - ``void flash_add_erase_fail(int channel, int target, int block)``
     - make the erase of that block fail
   * - ``void flash_inject_bits(int channel, int target, int row, int sector, int count, int sticky)``
     - flip exactly count bits of the sector's codeword on the next read of
       the row, or on every read when sticky is 1
   * - ``longint flash_count(int channel, string name)``
     - a counter of the channel, or the total over all channels for channel -1
   * - ``int flash_peek(int channel, int target, int row, int column)``
     - a stored byte, without read errors
   * - ``int flash_programmed(int channel, int target, int row)``
     - 1 when the page counts as programmed
   * - ``void flash_load_page(int channel, int target, int row, byte unsigned data[4352])``
     - store a page without pins or checks, as if it had been programmed,
       for example a page written by another image (``const unsigned char *``
       from C++)
   * - ``int flash_operation(int channel, int target)``
     - the array operation under way: 0 none, 1 read, 2 program, 3 erase, 4
       reset, 5 suspend, 6 and 7 SET and GET FEATURES, 8 parameter page, 9 a
       program or erase refused by WP#
   * - ``int flash_last_read_flips(int channel, int target, int sector)``
     - bits flipped in the sector's codeword by the last read of the target
   * - ``void flash_report(int channel)``
     - print every non-zero counter (the shim does this at the end)

Each function is imported in the testbench with the same argument types
(``int``, ``longint`` and ``string``) as listed.

Fault injection
---------------

Array times are drawn when an operation starts, from the distribution of "Flash
devices", and scaled by ``time_scale``. A factory bad block carries 00h at
column 4,096 of pages 0 and 1 and fails every program and erase. A program or
erase fails when its block is bad, when it is listed, or when a draw at the
configured rate says so. The block is then grown bad, and every later program
and erase of it fails. A failed program stores the page with every sixteenth
byte inverted, which no sector code can correct.

A read listed under ``slow_read`` keeps R/B# low for the listed time in
microseconds instead of tR. The time is not multiplied by ``time_scale``, so a
testbench that scales the array times can still hold a target busy past the
controller's own time-out. An entry serves the next read of its row and is
then removed. RESET is accepted during any read ("Flash devices", section
Commands) and ends it. The page register then holds no data, and R/B# rises
tWB plus the tRST of a reading target ("Flash devices", section Array times,
scaled) after the FFh cycle. Such a read counts under ``aborted_reads`` and not
under ``reads``.

Read errors are applied when tR ends, to the copy of the page in the target's
page register and never to the stored page. Forced errors come first, at
distinct random bit positions within the codeword bytes of the chosen sector.
These are the sector's data and the used part of its parity field, plus the
metadata record for sector 3, as laid out in "Page, code and flash layout".
The parity field counts as 42 bytes unless the stored code-strength field has a
majority of 0x20, in which case it counts as 56. Random errors follow, with a
binomially drawn count over all 34,816 bits of the page. They never cancel a
forced error, so with ``ber`` above zero a sector can hold more errors than were
forced.

Every read of a programmed page classifies each sector by the errors that fell
in its codeword. A sector is clean with none, correctable with 1 to t and
uncorrectable with more, where t is 24 or 32 by the same strength rule. These
counts are the expected results for the decoders, so the testbench takes the
corrected and uncorrectable rates from them.

Checks
------

Every check counts under its own name, prints the channel, target, time and
measured value, and adds to ``errors``. The limits of the timing checks are
those of the target's current timing mode in "Flash devices". A timing check
adds to ``timing_errors`` and a protocol check to ``protocol_errors``.

.. list-table::
   :header-rows: 1

   * - Counter
     - Flagged when
   * - ``tWP``, ``tWH``, ``tWC``
     - a WE# pulse, high time or cycle is short
   * - ``tRP``, ``tREH``, ``tRC``
     - an RE# pulse, high time or cycle is short
   * - ``tDS``, ``tDH``
     - DQ changes less than the setup before or the hold after WE# rises
   * - ``tCLS``, ``tCLH``, ``tALS``, ``tALH``
     - CLE or ALE changes too close to a latching WE# edge
   * - ``tCS``, ``tCH``
     - CE# falls too late before, or rises too soon after, a WE# edge
   * - ``tWHR``, ``tCLR``, ``tAR``, ``tCR``
     - RE# falls too soon after WE#, CLE, ALE or CE#
   * - ``tRR``
     - data is read too soon after R/B# rises
   * - ``tWB``
     - RE# falls within tWB of a confirm on that target
   * - ``tADL``
     - the first data byte follows the last address too soon
   * - ``tRHW``
     - WE# falls too soon after RE# rises
   * - ``tWW``
     - WE# falls too soon after WP# changes
   * - ``contention``
     - the bus value differs from the target's output 1 ps after the target
       started driving it, or on any later change while it drives
   * - ``command_while_busy``
     - a command other than READ STATUS, RESET or a valid suspend reaches a
       busy target
   * - ``command_before_reset``
     - a target gets a command before its first RESET
   * - ``address_cycles``
     - a command has too few or too many address cycles
   * - ``incomplete_command``
     - a command sequence other than a program's data input is abandoned, or
       a confirm has no setup command (a command that ends a data input is
       counted as ``data_inputs_ended``)
   * - ``unsupported_command``
     - the command code is not supported
   * - ``row_out_of_range``, ``column_out_of_range``
     - an address is beyond the geometry
   * - ``program_not_erased``
     - a page is programmed a second time since its erase
   * - ``page_order``
     - a page is programmed below the highest page programmed in its block
   * - ``data_in_overrun``, ``data_out_overrun``
     - data passes column 4,351
   * - ``data_without_command``
     - a data cycle arrives outside a data input
   * - ``multiple_targets``
     - a strobe pulses with more than one CE# low
   * - ``read_no_output``, ``read_while_busy``
     - RE# pulses with no output selected, or for data while busy
   * - ``we_re_overlap``, ``cle_ale_both``
     - WE# and RE# are low together, or CLE and ALE high together
   * - ``write_protected``
     - a program or erase is issued with WP# low
   * - ``suspend_misuse``, ``suspended_block_access``
     - erase suspend rules of "Flash devices" are broken
   * - ``feature_address``, ``timing_mode``
     - a feature address other than 01h, or a timing mode other than 0 and 5
   * - ``data_unknown``
     - DQ is unknown when WE# rises (four-state simulators only)

Counters
--------

Besides the check counters above, each instance counts its operations and
injections. ``flash_count(-1, name)`` sums them over the channels, except
``max_sector_flips``, of which it gives the largest.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``reads``, ``programs``, ``erases``, ``resets``
     - array operations started (reads when tR ends)
   * - ``status_commands``, ``status_reads``
     - READ STATUS commands and status bytes output
   * - ``id_reads``, ``parameter_reads``, ``feature_sets``, ``feature_gets``
     - identification and feature commands
   * - ``suspends``, ``resumes``
     - erase suspends and resumes accepted
   * - ``slow_programs``, ``slow_erases``
     - array times drawn from the slow tenth
   * - ``factory_bad_blocks``
     - blocks marked factory bad
   * - ``program_failures``, ``erase_failures``, ``grown_bad_blocks``
     - failed operations and blocks that became bad
   * - ``aborted_reads``, ``aborted_programs``, ``aborted_erases``
     - operations ended by RESET
   * - ``slow_reads``
     - reads held busy by a ``slow_read`` entry
   * - ``bits_flipped``, ``bits_flipped_codeword``, ``erased_page_flips``
     - read errors in all, those inside codewords, and those on erased pages
   * - ``forced_bit_injections``
     - forced error requests applied
   * - ``write_deselected``, ``read_deselected``
     - WE# and RE# pulses with every CE# high, ignored
   * - ``pages_loaded``
     - pages stored with ``flash_load_page``
   * - ``sectors_read``, ``sectors_clean``, ``sectors_correctable``, ``sectors_uncorrectable``
     - sectors of programmed pages read, by class
   * - ``max_sector_flips``
     - the most errors seen in one codeword

Self-test
---------

``make -C tb/flash selftest`` builds ``tb/flash/selftest/flash_selftest.sv``
with the model in Verilator into ``build/flash/selftest`` and runs it. Its host
is a behavioural driver with mode 0 and mode 5 strobe timing, not the channel
RTL. The good run initializes both of its two channels in mode 0, switches them
to mode 5, and then checks READ ID, GET FEATURES, the parameter page and its
CRC, interleaved erases and programs on four targets with their R/B# delays and
busy times, a read back of every page, status while busy, a slow read of 40 us
that is not scaled, a slow read ended by RESET 5 us after its confirm (ready
tWB plus the scaled tRST after FFh, and the next read returns its own row), a
RESET and an RE# pulse with every CE# high that change nothing (the RE# pulses
fall in the middle of a page read, whose data must continue at the same
column), 24 and 25 forced errors with their classification, a page loaded with
``flash_load_page`` whose code-strength field says t = 32, so that 30 forced
errors in one sector are correctable, a factory bad block, an injected program
failure that grows a bad block, a read and a program during a suspended erase,
random errors on the second channel and the totals across channels. It ends
with no check flagged by the model.

Each bad run then drives one fault and passes only if the model flags it under
the expected counter. There is one for every counter in the checks table except
``data_unknown``, which cannot occur in a two-state simulator. Two runs must
fail: one with ``fatal=1`` must stop, and one with ``ber=1e-3`` on channel 0
must fail the self-test's own data comparison. The last run of the target gave
the following.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - good run
     - 112 passed, 0 failed
   * - bad runs (47)
     - every one flagged
   * - fatal and comparison runs
     - both failed as required
   * - ``make -C tb/flash selftest``
     - 50 passed, 0 failed

The checks of the deselected strobes were seen to fail once, on the model
as it was before it ignored them. That model flagged ``write_no_target`` and
``read_no_target``, counted neither strobe and then flagged ``tRHW`` five
times, because the deselected RE# pulses stayed in its timing history, so
the good run ended with 97 passed and 2 failed. The checks of the slow read
were seen to fail once, on a copy of the model that multiplied the listed
time by ``time_scale``. The read was busy for 400 ns instead of 40 us, so the
target was already ready when the RESET came, and the good run ended with 109
passed and 3 failed.

Two behaviours of Verilator 5.046 were met while writing the self-test, and a
testbench that drives the model should avoid both. A computed delay that comes
to zero (``#(x)`` with x = 0) stopped later pin changes from waking other
processes, so the driver skips zero delays. A ``wait`` on an element of an
unpacked array picked by a variable index missed the rise of R/B#, so R/B# is
taken from plain wires with edge-triggered processes.

Limits
------

The model leaves out cache, multi-plane and copy-back operations, CHANGE READ
COLUMN, READ STATUS ENHANCED, the synchronous and NV-DDR interfaces, power-on
busy time and tCEH. SET FEATURES supports the timing mode only, and only modes
0 and 5. Operations on different targets never interact, apart from sharing DQ.

In Verilator the bus resolves two drivers as the OR of their values, so
contention is seen only when the controller drives a 1 where the target drives
a 0. A four-state simulator would show every conflict as an unknown. A
controller that hands DQ from one target to another within tCHZ of a CE# rise
is not flagged as two targets driving, because the model drives for one target
at a time.

Each wake-up from the shim is a forked process, and the contention check adds
one at 1 ps after every output change. A page read therefore costs about five
wake-ups per byte. The good run (3 ms of simulated time, 26 page transfers)
took 0.6 s with the generated code compiled at -O2, and 3.4 s at -O0, which the
self-test build uses to keep its compile time near 90 s.
