Floorplan
=========

The floorplan fixes where every block RAM goes, keeps the logic of each
flash channel and of each sector decoder in a region of its own, and leaves the
other logic to the placer. It is applied by ``flow/floorplan.py``, which
nextpnr runs before placement (``--pre-place``) in ``make pnr`` and ``make
pnr-seeds``. Three measures outside the placer belong with it: synthesis keeps
the units that appear more than once apart, every unit takes its own copy of
its reset, and the handshakes that cross the die are registered at both ends.
The paths on which place-and-route run 2 missed its clocks were made long by
the lack of the first two.

Block RAM
---------

The LFE5U-85F has 208 EBRs in four rows of 52 sites, in tile rows 22, 46, 70
and 82. The sites of a row are counted 0 to 51 from the left (tile columns 4
to 120, with a gap at the centre spine between columns 64 and 69).

.. list-table::
   :header-rows: 1

   * - Row
     - Sites
     - Use
     - EBRs
   * - 22
     - 0 to 23
     - VC receive buffers, retry buffer and playback transmit buffer of
       port 0, level with bank 7 (port 0 pins in rows 11 to 44 on the left)
     - 20, and 1 with playback
   * - 22
     - 24, 25 and 26, 27
     - FIFOs of channels 6 and 7, whose buses are on the top side
     - 1 each
   * - 22
     - 28 to 51
     - the same for port 1, level with bank 2
     - 20, and 1 with playback
   * - 46
     - 0 to 3
     - spare-area RAM, sub-arrays 6 and 7
     - 4
   * - 46
     - 4 to 51
     - page pool banks 0 to 3, twelve sites each, left to right
     - 48
   * - 70
     - 0, 1
     - spare-area RAM, sub-array 8
     - 2
   * - 70
     - 4 to 51
     - page pool banks 4 to 7, each below bank b - 4
     - 48
   * - 82
     - 0 to 5
     - FIFOs of channels 3, 5 and 4 (buses on the left side), two sites each
     - 1 each
   * - 82
     - 6 to 45
     - every other EBR (file engine, processor, decoders and playback
       engine)
     - up to 40
   * - 82
     - 46 to 51
     - FIFOs of channels 0, 2 and 1 (buses on the right side), two sites each
     - 1 each

The page pool has 8 banks of 3,072 words of 72 bits, 12 EBRs each, and the
spare-area RAM 6 EBRs, so 102 EBRs fill 102 of the 104 sites of the two middle
rows. Four banks of 12 take 48 sites of a row, which leaves too little room
there for the 40 EBRs of the ports, so these go to row 22, at the ends level
with the port banks. Each port has 16 EBRs of VC buffers and 4 of retry
buffer, and its region has four more sites for the frame buffer of the
playback sender, which sits under the port's instance. The bank layout is the one the switch was timed with out of context
("Page-buffer switch", section Timing). Row 82 keeps 40 sites for the
remaining units, against 36 EBRs in the plan (file engine 12, decoders 8,
playback 4, processor 12).

The script sorts the EBRs by instance path:

.. list-table::
   :header-rows: 1

   * - Instance path
     - Region
   * - ``switch.g_bank[b].u_bank.g_sub[s].*``
     - bank b for sub-arrays 0 to 5, the spare-area sites of row 46 for 6 and
       7, those of row 70 for 8
   * - ``link[p].*``
     - the end of row 22 of port p
   * - ``flash[c].controller.*``
     - the FIFO sites of channel c
   * - anything else
     - row 82, sites 6 to 45

An EBR of a new unit therefore needs no change to the script. The script
stops nextpnr with an error, rather than place a design the floorplan does not
describe, in these cases:

* the device does not have four rows of 52 EBR sites;
* the switch does not have exactly 102 pool and spare-area EBRs;
* a port has no buffer EBR, or any channel has no logic cell, which means
  that an instance was renamed;
* a region is given more EBRs than it has sites.

Run against the channel's out-of-context netlist, which has no switch, the
script stopped nextpnr with ``floorplan: expected 102 pool and spare-area
EBRs, found 0`` and exit status 125.

Logic regions
-------------

The logic cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW) of each channel and of
each decoder are held in a rectangle. The I/O cells are placed by their pins
and the EBRs by the table above.

.. list-table::
   :header-rows: 1

   * - Region
     - Instance path
     - Columns
     - Rows
   * - ``channel0_logic``
     - ``flash[0].controller.*``
     - 64 to 124
     - 44 to 86
   * - ``channel1_logic``
     - ``flash[1].controller.*``
     - 64 to 124
     - 60 to 93
   * - ``channel2_logic``
     - ``flash[2].controller.*``
     - 64 to 124
     - 30 to 68
   * - ``channel3_logic``
     - ``flash[3].controller.*``
     - 2 to 62
     - 60 to 93
   * - ``channel4_logic``
     - ``flash[4].controller.*``
     - 2 to 62
     - 30 to 68
   * - ``channel5_logic``
     - ``flash[5].controller.*``
     - 2 to 62
     - 44 to 86
   * - ``channel6_logic``
     - ``flash[6].controller.*``
     - 20 to 100
     - 2 to 44
   * - ``channel7_logic``
     - ``flash[7].controller.*``
     - 50 to 124
     - 2 to 44
   * - ``decoder0_pages``
     - ``decoders.decoder[0].unit.*`` outside ``core``
     - 30 to 66
     - 64 to 93
   * - ``decoder1_pages``
     - ``decoders.decoder[1].unit.*`` outside ``core``
     - 24 to 60
     - 64 to 93
   * - ``decoder0_core``
     - ``decoders.decoder[0].unit.core.*``
     - 16 to 62
     - 20 to 84
   * - ``decoder1_core``
     - ``decoders.decoder[1].unit.core.*``
     - 2 to 48
     - 8 to 64

The logic tiles span columns 2 to 124 and rows 2 to 93, less the EBR rows and
rows 10, 34 and 58, which hold no logic. Each channel region reaches from the
channel's bus pins (see "Pins and banks") to the middle of the die. The page
side of a decoder, with its two FIFOs, sits beside the file engine and the
decoder EBRs of row 82, and its sector pipeline above it. A channel has 3,975
logic cells (2,450 TRELLIS_COMB), a decoder's page side 1,993 (1,138) and its
pipeline 6,572 (5,051). The CE# registers of channels 2, 4 and 5 sit in I/O
cells on the top side, up to 60 rows from their channel's bus. These paths
are single routes from a plan register, so their length costs no logic level.

The regions are large because of the way the static placer treats them. In
the static placer's source in the nextpnr repository (its version against
0.11.1 was not checked), cells are spread without regard to their regions,
and a region is honoured only in the strict legalization. For each cell the
legalizer draws random sites in a square around the cell's spread position,
widens the square after every few draws, and takes a legal site inside the
region, ripping up a placed cell once the square has grown past a limit. Each
ripped-up cell is queued again. A region that leaves out many of the
positions the spread gives its cells lengthens that search. The channel
regions therefore reach from the pins to the middle of the die, and the
decoder regions were drawn around the decoder cells of place-and-route run 7
seed 3, of which they hold 94% to 100% for each part. They stop the stray
cells, such as those of the page side that run 7 put 40 rows from the rest.

At 90% of the logic sites the strict legalization is the weak point of the
flow, and the regions are not its only cause.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic regions
     - Seeds
     - Strict legalization
   * - run 7 (commit 9a36794)
     - channels beside their pins (runs 3 to 7)
     - 1, 2 / 3, 4
     - not done after 25 minutes / completed
   * - run 7
     - none
     - 1, 2
     - completed, placement done 16 minutes after the start
   * - run 7
     - channels to the middle of the die (as in the table above)
     - 1
     - done in under 8 minutes
   * - run 8 (commit 46fd0d8 with the changes of run 8)
     - as in the table above
     - 1, 2, 5, 6 / 3, 4
     - not done after 94 to 156 minutes / after 27 minutes, all stopped
   * - run 8
     - channels only / channel pin logic only / no decoder pipelines
     - 1
     - not done after about 36, 24 and 42 minutes, stopped
   * - commit 46fd0d8 alone
     - channels to the middle of the die
     - 1
     - not done after 23 minutes, stopped

The heap placer keeps cells inside their regions while it spreads them, but
on the netlists of runs 7 and 8 it stopped in its first iterations, with and
without logic regions and with ``--placer-heap-cell-placement-timeout 20000``,
on an ``fio_clk`` register of the strobe logic (``Unable to find legal
placement for cell 'flash[5].controller.pins.we_fio_TRELLIS_FF_Q_3'`` and
``'flash[3].controller.pins.pair_late_TRELLIS_FF_Q_15'``), so the flow stays
with the static placer.

Without any channel region (run 7 B) a channel spread over up to 90 columns,
``fio_clk`` missed, and the strobe toggle crossing exceeded its bound.

The script fails, rather than place a design it does not describe, when a
region holds no cell, and when the TRELLIS_COMB cells of one region, or of two
regions together, take more than 60% of the TRELLIS_COMB sites they cover.
The largest such share is 33% (the two decoder pipelines). With the limit set
to 20% the script stopped nextpnr with ``decoder0_core and decoder1_core fill
33% of their TRELLIS_COMB sites, limit 20%`` and exit status 125. The check
guards the capacity of the regions only, and a floorplan that passes it can
still legalize slowly.

Kept hierarchy
--------------

``flow/synth.tcl`` marks ``onfi_channel``, ``data_link`` and ``lane_port`` with
``keep_hierarchy`` before ``synth_ecp5`` and flattens the mapped netlist
afterwards, for nextpnr and the crossing check. Flattened first, synthesis
had merged gates of different channels that saw the same inputs, so cells
named after one channel served another, and one channel's reset reached the
state of a channel across the die (place-and-route run 2). With the hierarchy
kept, each channel has the same number of cells. The cost is that constants
at a kept unit's ports are not propagated into it: the transmit source of
each data link, tied off while the playback engine is not connected, keeps
logic that synthesis removed before. The data link synthesized alone has
3,945 LUTs (LUT4 and two per CCU2C) with its source free and 3,104 with the
source tied off, and both ports together grew by 1,755 in place-and-route
run 3. The script fails if a listed module is missing, so that a rename
cannot drop the attribute silently. With ``lane_port`` misspelt in its list,
yosys stopped with ``Assertion failed: selection is empty`` and exit status
1.

Reset fan-out
-------------

``reset_gen`` registers every reset once more after its synchronizer and
gives each unit its own copy (``sys_unit_rst``, ``word_unit_rst``,
``word_unit_hard_rst``, ``channel_unit_rst``), so that no reset net has to
reach from one place to units on different sides of the die. The copies of a
clock all load in the same cycle, so every unit of a clock sees a reset in
the same cycle, one cycle after its synchronizer. Each copy is an instance of
``reset_copy``, which carries ``keep_hierarchy`` in its source, because
synthesis merges flops that have the same input.

.. list-table::
   :header-rows: 1

   * - Copy
     - Unit
   * - ``sys_unit_rst[0]``
     - page-buffer switch
   * - ``sys_unit_rst[1]``
     - file engine
   * - ``sys_unit_rst[2]``
     - system registers
   * - ``sys_unit_rst[3]``
     - ``sys_clk`` side of the decoders
   * - ``sys_unit_rst[4]``
     - playback engine
   * - ``sys_unit_rst[5]``
     - scrub engine
   * - ``sys_unit_rst[6 + 2p]``
     - ``sys_clk`` side of the data link of port p
   * - ``sys_unit_rst[7 + 2p]``
     - ``sys_clk`` side of the playback sender of port p
   * - ``word_unit_rst[4p]``, ``word_unit_hard_rst[4p]``
     - lanes of port p
   * - ``word_unit_rst[4p + 1]``, ``word_unit_hard_rst[4p + 1]``
     - data link of port p
   * - ``word_unit_rst[4p + 2]``
     - port registers of port p
   * - ``word_unit_rst[4p + 3]``, ``word_unit_hard_rst[4p + 3]``
     - playback sender of port p
   * - ``channel_unit_rst[c]``
     - channel c, while ``channel_rst[c]`` goes to the file engine

The top level sets ``SYS_UNITS`` to 10 and ``WORD_UNITS`` to 4. The decoders
keep the single ``ecc_rst``, and the processor and the register fabric
``cpu_rst``. Place-and-route runs 3 to 5 had no read path, and their top level
had five ``sys_clk`` copies and three per port.

The placer puts a copy somewhere inside the spread of its loads, often at the
edge that faces the synchronizer, not at their centre. A unit with thousands
of reset loads is still reached by one net, and in run 4 the routes from the
port reset copies to the far side of their data links took 2.5 to 3.0 ns.
These routes start the worst word-clock path on three of the four seeds. A
new unit takes a new copy by raising ``SYS_UNITS`` or ``WORD_UNITS``.

Registered paths across the die
-------------------------------

Some units meet only through a handshake whose ends the floorplan puts far
apart. These are registered at both ends, so that each crossing of the die is
a single route from one register to the next.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Latency added
   * - file engine to channel c, command (``cmd_*``)
     - ``flash[c].command_slice``, a ``register_slice`` of 30 bits
     - one ``sys_clk`` cycle
   * - channel c to file engine, completion (``cpl_*``)
     - ``flash[c].completion_slice``, a ``register_slice`` of 4 bits
     - one ``sys_clk`` cycle
   * - register crossing to the port registers (``reg_request``)
     - the request is held in ``port_regs``, each group of four registers
       picks its word into a register, then the group is picked
     - two word-clock cycles (``reg_ready`` three cycles after ``reg_valid``)

``register_slice`` (``rtl/common/register_slice.v``) is a two-entry skid
buffer: ``in_ready`` comes from its own register, never from ``out_ready``,
and it passes one word per cycle. Both slices of a channel are reset with the
channel (``channel_unit_rst[c]``), so a command or a completion held in a slice
is dropped with the channel's own, as the file engine's channel reset
expects. The file engine already registered ``cpl_ready``, but ``cmd_ready``
came from the channel's target state through a path from the file engine's
command register and back. The register crossing waits for ``reg_ready``
for up to 256 ``cpu_clk`` cycles (see "Register bus" and "Clock crossings"),
so the two added cycles only lengthen an access to 0x0100 to 0x02FF by 16 ns.

Timing results
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - ``sys_clk`` (100 MHz)
     - ``p0_word_clk`` (125 MHz)
     - ``p1_word_clk`` (125 MHz)
     - Other clocks
   * - 2, seed 1
     - none, hierarchy flattened, one reset net per domain
     - 89.1
     - 107.3
     - 132.0
     - met
   * - 3 A, seed 1
     - EBRs and channel regions
     - 98.2
     - 135.4
     - 147.3
     - met
   * - 3 B, seed 1
     - EBRs alone
     - 106.1
     - 147.0
     - 136.1
     - met
   * - 3 C, seed 1
     - EBRs, channel and port regions
     - 104.8
     - 127.2
     - 142.4
     - met
   * - 4, seeds 1 to 4
     - EBRs and channel regions, channel busy flags registered, processor
       added
     - 107.5, 101.3, 101.4, 107.4
     - 130.6, 140.4, 129.1, 138.5
     - 136.6, 132.8, 142.8, 137.6
     - met
   * - 5, seeds 1 and 2
     - as run 4, with port regions of 24 sites and the FIFO of channel 7 at
       sites 26 and 27
     - 110.2, 105.7
     - 125.6, 127.9
     - 130.9, 126.2
     - met
   * - 6, seed 1
     - as run 5 on the tree of 16:01, read path and golden firmware added
     - 97.1
     - 109.8
     - 133.1
     - met
   * - 7 A, seeds 3 and 4 (1 and 2 stopped in legalization)
     - as run 5, read path and playback senders added
     - 91.7, 95.0
     - 110.4, 115.2
     - 125.9, 146.5
     - met
   * - 7 B, seeds 1 and 2
     - as run 7 A without the channel regions
     - 74.6, 68.2
     - 97.6, 113.5
     - 143.7, 139.6
     - ``fio_clk`` 164.5, 159.1
   * - 8, seeds 1 to 6
     - the committed floorplan, with the registered paths above
     - no figure, no seed finished placement
     - no figure
     - no figure
     - no figure

The figures are in MHz and come from the run records of 2026-12-21 and
2026-12-22. The committed floorplan is that of run 8, which has no timing
figure yet. Runs 3 to 5 had no read path. Runs 6 and 7 have the whole design,
and no seed meets every clock (see their run records).

Without the read path the word clocks have the least margin. Their worst
paths run from the lane's ALIGN counter through ``tx_ready`` into the
transmitter, and from the register crossing through the read multiplexer of
the port registers, at 6.8 to 7.9 ns against 8 ns, and they vary by seed
rather than with the floorplan. ``sys_clk`` is then limited by the bus
arbitration inside a channel and by the scheduler of the file engine, at 9.1
to 9.9 ns. With the read path, 90 to 92% of the logic sites are used and the
worst paths are mostly wire: ``sys_clk`` misses on the decoders' page logic,
the completion handshake between a channel and the file engine, and reset
copies (10.3 to 10.9 ns, of which 7.7 to 9.8 ns routing), and
``p0_word_clk`` on the read of the port registers and a reset copy (9.1 ns).
The page count, the completion handshake and the port register read are
registered since (see `Registered paths across the die`_ and "Sector
decoders", section Timing closure), but no placement of that netlist has
finished, so their effect on the whole device is not measured.

What is checked
---------------

The JSON report of nextpnr-ecp5 0.11.1 has utilization, maximum frequency,
critical paths and the routed delay of every net, and no hold figure. Hold
appears only in the log. The timing summary after routing gives the number
of hold (min time) violations and the ten worst, and leaves these lines out
when there are none. ``make pnr`` takes setup from the report and hold from
that count (Verification, section Place-and-route targets). Runs 10 and 11
were judged on it and printed no hold line, so their count is 0; no run here
has shown that the count finds a real hold violation on this device. The cases where hold is at risk are
the ones where the clock arrives late at the capturing register: registers
on different clock networks (the edge clocks of the lanes against their
divided clocks, and ``sys_clk`` against ``fio_clk``) and I/O registers
against fabric registers.

.. list-table::
   :header-rows: 1

   * - Check
     - State
   * - setup of every path inside a clock, against the clock's frequency
     - checked by nextpnr in every run
   * - every clock met on the committed seed and on one of three others
     - met without the read path: seeds 1 to 4 in run 4, and seeds 1 and 2
       in run 5, with 0.5% to spare on ``p0_word_clk`` (run 5, seed 1). Not
       met with the whole design: ``sys_clk`` and ``p0_word_clk`` miss on
       every seed that completed (runs 6 and 7), no seed of run 8 finished
       placement, and every seed of runs 9 to 12 misses ``sys_clk`` and
       ``fio_clk`` with the EBR regions alone
   * - routed delay of each clock crossing against its bound
     - ``scripts/check_crossings.py`` with ``--routed``, run by hand and
       recorded in the run record: all 38 routed delays within their bounds
       in run 3 B. On run 4 it stops on the processor's MULT18X18D, a cell
       type it does not know. No make target of the flow runs it, so the
       largest delay of each clock pair is also taken from the nextpnr log
   * - hold
     - judged by ``make pnr`` from the violation count in the log after
       routing: 0 on every seed of runs 10 to 12
   * - EBR rows of DR-05
     - checked in each run record from the placed netlist
