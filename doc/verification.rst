Verification
============

The design is checked against its own models: the bit-exact reference model
(doc/model.rst), two Murphi models of the data-link protocol
(doc/protocol_models.rst), a flash model (doc/flash_model.rst) and a link
partner for each port (doc/link_partner.rst). The models are written from the
specification, not from the RTL.

Testbench structure
-------------------

Every simulation runs in Verilator 5 with ``--timing`` and a time unit of
1 ns with 1 ps precision. The top-level testbench instantiates the real top
level with its pins. Its only clock is the 50 MHz ``ref_clk``; the behavioural
models of the ECP5 cells (tb/prims) make every other clock, including the
PLL outputs, the edge clocks and their dividers. Each port is driven by a link
partner whose forwarded clock may drift by up to 200 ppm and may stop. Each
channel is connected to a flash model instance with four targets.

The models are C++ behind SystemVerilog shims with DPI-C. The scoreboard is
C++ as well and uses the reference model through its C interface. Every page
that a flash model programs is compared byte for byte with the page that the
model builds from the expected stream data and metadata, and is decoded by the
model. The stream word i of stream s is a fixed function of s and i, defined
in doc/link_partner.rst, so that the expected content of every page follows
from its metadata.

Corrected and uncorrectable counts are taken from the models only, never from
the design's own counters.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - ``smoke``
     - both ports up, interleaved streams on all 16 VCs, pages programmed and
       compared
   * - ``lane_errors``
     - lane bit errors on both ports, the NACKs and retries they cause, every
       page still exact
   * - ``aligned16``
     - 16 equal-rate streams started in the same cycle, sustained rate and
       peak pool occupancy
   * - ``clock_drop``
     - a dropped forwarded clock on one port, retraining, no acknowledged
       frame lost, the other port's recording uninterrupted
   * - ``port_reset_ack``
     - a port reset with an ACK pending, the frame accepted exactly once
   * - ``port_reset_commit``
     - a port reset asserted in the cycle a frame commits
   * - ``reset_<domain>``
     - a reset of each domain alone in mid-traffic with its FIFOs part full,
       and an access in the first cycle after the reset ends
   * - ``channel_reset_tprog``, ``channel_reset_datain``
     - a channel reset during tPROG and during data in, every page still in
       flash
   * - ``program_failure``
     - a failed program rewritten in a replacement block
   * - ``erase_suspend``
     - a slow erase suspended for queued programs and reads
   * - ``reg_clock_loss``
     - a register access to a port whose receive clock stops, ended with an
       error, the other port unaffected
   * - ``unknown_strength``, ``relocate_lost``, ``playback_port_reset``,
       ``boot_unconfirmed``
     - decoder, scrub, playback and processor cases of the design review
   * - ``long_assumed``, ``long_allmax``
     - full-length runs under the assumed array times and with every array
       time at its maximum

Reset tests
~~~~~~~~~~~

Each clock domain is reset alone while traffic runs. The test then makes an
access through every interface into that domain in the first cycle after its
reset ends. The scoreboard must see no lost, repeated or stale data. Every
dual-clock FIFO is part full when the reset is applied.

Continuous integration
----------------------

CI runs ``make test``: lint of every RTL file, the model's unit tests, the
self-tests of the flash model and the link partner, the unit tests, the short
top-level testbench, synthesis of the whole top level and packing for the
device. Full-length runs, the Murphi models and place and route are make
targets outside CI (README.md).

Release checks
--------------

The release checks run on the whole top level outside CI, because each
takes from minutes to hours. The runs below were made on 2026-12-23 on the
RTL of commit 1d4cb19, whose netlist is that of place and route run 13.
Line coverage was last run on the tree of commit 3332383, whose data link
lacks the COLD rules of 1d4cb19, and was not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
     - Run
   * - Place and route, seeds 1 to 4
     - ``make pnr-seeds``
     - every seed misses ``sys_clk`` (87.2 to 92.7 MHz) and ``fio_clk``
       (128.6 to 198.3 MHz), seeds 1 and 4 a ``word_clk``; 0 hold violations
       reported; the target fails
     - run 13
   * - Crossing check of the synthesized top level
     - ``make synth``, then ``make -C tests/crossings design``
     - 239 passed, 0 failed
     - run 13
   * - Crossing check with routed delays
     - ``make -C tests/crossings design-routed ROUTED=build/top/seedN/report.json``
     - 287 passed, 2 failed on seeds 2 to 4 (phase toggle 2.46 to 3.77 ns
       against 1.9 ns); 285 passed, 4 failed on seed 1 (also one DQ
       crossing, 4.06 ns against 4.0 ns)
     - run 13
   * - Four-state run
     - ``make xcheck``
     - 29 passed, 0 failed; the planted fault fails
     - 1d4cb19
   * - Smoke test on the synthesized netlist
     - ``make netlist-smoke``
     - passes, 524 scoreboard checks, 32 pages compared; the planted block
       RAM fault fails (build 658 s, run 533 s)
     - run 13
   * - Line coverage of ``rtl/`` by the short tests
     - ``make coverage``
     - 91.3% of 6,297 lines against 90%, the 28 short tests passing
     - 3332383

Crossing check
~~~~~~~~~~~~~~

The check and its figures are in Clock crossings, sections Crossing list and
Routed results. It now knows the registered MULT18X18D and the 36-bit mode
of DP16KD, and the read path added four allowed entries. The routed check
has run only on the netlist of run 7, which is older than the one checked
above, and both B runs exceed the bound of the phase toggle.

Four-state run
~~~~~~~~~~~~~~

Icarus Verilog 13 (``-g2012``) runs the top level with the cell models of
``tb/prims`` for 20 us. ``ref_clk`` runs at 50 MHz and ``reset_n`` is
released at 1 us. Both ports' receive pins are held low, every R/B# is high,
the SPI host port is deselected and ``cfg_miso`` is high. The bench pulls
every DQ pin down and ``spi_miso`` and ``cfg_reload_n`` up, as the board
does, so that a released pin reads as a level and a pin driven unknown still
reads X.

The bench watches 29 groups: the control pins of each channel (CE#, CLE,
ALE, WE#, RE#, WP#), the DQ pins of each channel, the transmit pins of each
port (four lanes and the forwarded clock), ``spi_miso``, ``cfg_cs_n``,
``cfg_mosi``, MCLK at the USRMCLK cell, ``cfg_reload_n``, and the PLL locks
and the cpu, sys, port and channel resets. From 2 us, after the PLL models
lock (1 us after start) and every reset synchronizer has released, to the
end of the run, each group must be 0 or 1 whenever it changes and when the
window opens. A group that is X or Z then is a failure, and the bench ends
with ``$fatal``.

Icarus refuses a name used before its declaration, which Verilator and Yosys
accept. ``tests/xcheck/icarus_copies.py`` therefore copies the files of
``rtl/files.f`` and moves five declarations (in ``dlink_rx.v``,
``switch_link_port.v`` and ``recorder_top.v``) to the end of their module's
port list, and replaces the ``LOAD`` state in the port list of
``lane_train.v`` by its value. Each edit must apply exactly once, so a
changed source stops the run. The logic is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Known from
     - Changes in the window
   * - ``make -C tests/xcheck good``
     - 29 passed, 0 failed
     - flash control pins 90 ns, every other group 0 ns
     - 84 on each channel's control pins, 26 or 27 on each channel's DQ,
       13,626 on each port's transmit pins, none on the configuration pins
   * - ``make -C tests/xcheck bad``, ``XCHECK_PLANT``
     - 28 passed, 1 failed, exit 1
     - ``cfg_cs_n`` never
     - the same, none on ``cfg_cs_n``

The planted fault gives the configuration chip select register
(``cfg_select`` in ``cpu_subsystem.v``) neither reset nor initial value, so
``cfg_cs_n`` stays unknown. ``make -C tests/xcheck -j2 test`` ran both in
7 min 49 s, so the check stays outside CI. The run covers 20 us after reset
with idle links and the processor on its idle program. The RTL in a
four-state simulator is optimistic where a condition is unknown (an ``if``
takes its ``else`` branch), so the run shows that no unknown reaches these
pins in this sequence, not that none can.

Smoke test on the synthesized netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` turns the netlist of ``make synth``
(``build/top/recorder.json``) into Verilog with Yosys (``write_verilog
-noattr``) and runs the test ``smoke`` of the top-level testbench on it with
the short arguments. The cells are simulated with the models of the
installed Yosys (``ecp5/common_sim.vh`` and the files it includes,
``ecp5/ccu2c_sim.vh``, and ``simcells.v`` for the tristate buffers), the
project's own models in ``tb/prims`` for the clock, I/O register and block
RAM cells, and three more in ``tests/netlist``:

* ``MULT18X18D``, without registers, for which Yosys has only a black box. It
  stops the simulation if a register is configured. Its ports and defaults
  equal the library's (``tb/prims/check_cell_ports.py``, 5 passed).
* ``DP16KD_WIDE`` for the 36-bit mode, which ``tb/prims/DP16KD.v`` does not
  model and 116 of the netlist's 170 block RAMs use. It is two cells of the
  project's model in the 18-bit mode, one on the even and one on the odd
  18-bit words, with the same initial values.
* ``DP16KD_PORT_A`` for the two cells of the program memory, which read 4
  bits on port A and leave an 18-bit port B unused, a pair of widths that
  the project's model refuses.

The conversion gives those cells the new names (``tests/netlist/retype.ys``).
``make -C tests/netlist ebr`` compares three memories as written and as Yosys
maps them, over 2,000 cycles: a 512 x 36 memory with four byte lanes on two
clocks, the decoders' 69-bit pool-word FIFO, and the processor's program
memory. It gave 6 passed and 0 failed (1,018 reads of the wide memory, 1,424
FIFO words, 1,034 fetches of the idle loop). ``ebr-fault`` keeps the upper
half of each 36-bit word on the even words and fails on the first case.

The testbench of 46fd0d8 reaches 31 signals inside its dut.
``tests/netlist/make_shim.py`` writes a module ``recorder_top`` around the
netlist with a scope for each, driven from the netlist net of that name or
another name of the same net. Synthesis kept no name for 3 of them
(``dec_valid``, ``dec_ready``, ``res_valid``), which are tied low, so the
decoder counts of ``ecc_reset_decoding`` read zero. A force on a shim wire
does not reach the netlist, so the register-driven resets of the reset tests
are not applied. The netlist is built with ``PRIMARY`` = 1 and no firmware,
while the testbench sets ``PRIMARY`` = 0, so the BOOT register reads as the
primary image. The flags of
``tb/top/Makefile`` are copied into ``tests/netlist/Makefile`` with the
include folder of the Yosys models and the compiler levels of
``tests/netlist/optimize.mk``.

The netlist is one class of about 280 MB of C++. gcc spends about two
minutes reading that class's declaration in each file it compiles (measured
with ``-ftime-report`` on one file), so with every file compiled alone the
build would have taken some four hours. The build therefore joins the files
into three per kind, as Verilator does by default for three build jobs, and
compiles them at ``-O1``, the start-up code at ``-O0``.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Run time
     - Result
   * - ``smoke`` on the netlist of 46fd0d8
     - 70 min 10 s (Verilator 16 min, then 54 min for the file that holds
       the testbench's own code)
     - 16 min 46 s for 3,685 us
     - PASS, 34 passed and 0 failed, 32 pages programmed and compared, 524
       scoreboard checks and 0 failed, 12,000 words acknowledged per port
   * - ``smoke`` on the netlist of run 13 (1d4cb19)
     - 658 s
     - 533 s for 3,685 us
     - PASS, 32 pages programmed and compared, 524 scoreboard checks and 0
       failed
   * - ``smoke`` on the RTL of 46fd0d8, for comparison (coverage build)
     - 5 min
     - 1 min 56 s for 3,685 us
     - PASS, 34 passed and 0 failed, 524 scoreboard checks

The netlist run gives the figures of the RTL run (links up at 2,670 us, 32
pages, no protocol or CRC error). Only the smoke test has run on the
netlist, so the reset tests, whose forces do not reach it, and the read-path
tests have not. The check takes 20 to 90 minutes, so it stays outside CI. It
did not build on the testbench of b0b6c6c to 3332383 until the shim tied
the buses that synthesis dropped 256 bits wide, because the bench indexes
``dut.cmd_valid``.

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the top-level testbench with Verilator's
``--coverage-line`` into its own folder, with ``tests/coverage/coverage.vlt``
turning coverage off for everything under ``tb/``, runs the short tests four
at a time with one data file each, merges them with ``verilator_coverage``
and counts the lines of ``rtl/`` in its lcov output. The target is 90%, and
the report fails below it or when a test leaves no data. The testbench ends
through ``std::exit`` in its scoreboard, which skips the write of the
generated main, so ``tests/coverage/write_at_exit.cpp`` writes the data at
exit. The flags of ``tb/top/Makefile`` are copied into
``tests/coverage/Makefile`` and must follow any change there.

The run on 3332383 passed the 28 short tests in 1,639 s, four at a time on
a machine shared with place-and-route runs, and reached 91.3%, 5,751 of 6,297
lines, which meets the target. ``make -C tests/coverage report-fault`` feeds
the report the data of ``smoke`` alone and a test without data, and fails on
both.

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines hit
     - Lines
     - Coverage
   * - ``rtl/channel``
     - 730
     - 752
     - 97.1%
   * - ``rtl/common``
     - 144
     - 150
     - 96.0%
   * - ``rtl/cpu``
     - 338
     - 396
     - 85.4%
   * - ``rtl/ctrl``
     - 325
     - 344
     - 94.5%
   * - ``rtl/dlink``
     - 660
     - 756
     - 87.3%
   * - ``rtl/ecc``
     - 614
     - 628
     - 97.8%
   * - ``rtl/file``
     - 1,444
     - 1,711
     - 84.4%
   * - ``rtl/lane``
     - 622
     - 642
     - 96.9%
   * - ``rtl/playback``
     - 452
     - 480
     - 94.2%
   * - ``rtl/switch``
     - 409
     - 425
     - 96.2%
   * - ``rtl/top``
     - 13
     - 13
     - 100.0%
   * - all
     - 5,751
     - 6,297
     - 91.3%

The least covered files:

.. list-table::
   :header-rows: 1

   * - File
     - Lines hit
     - Coverage
     - Not reached
   * - ``rtl/dlink/dlink_crc.vh``
     - 0 of 64
     - 0.0%
     - functions that only compute constants at elaboration, which the
       count takes as lines never run
   * - ``rtl/ecc/bch_encoder.v``
     - 7 of 17
     - 41.2%
     - the same, for the division by the generator
   * - ``rtl/switch/secded72.vh``
     - 20 of 29
     - 69.0%
     - the table function, which only computes constants
   * - ``rtl/cpu/cpu_core.v``
     - 262 of 316
     - 82.9%
     - not listed line by line
   * - ``rtl/file/file_engine.v``
     - 1,120 of 1,348
     - 83.1%
     - not listed line by line
   * - ``rtl/file/scrub_engine.v``
     - 310 of 349
     - 88.8%
     - not listed line by line

The short suite now runs the golden firmware in every test and holds the
read-path tests (``relocate_lost``, ``bad_blocks``, ``unknown_strength``,
``three_flows``), which reach the processor, relocation and scrub that the
run on 46fd0d8 (81.9%, 17 tests) left out.

Place-and-route targets
~~~~~~~~~~~~~~~~~~~~~~~

``make pnr`` places and routes the top level with the committed seed (1), and
``make pnr-seeds`` does so with seeds 1 to 4, each in its own folder
``build/top/seedN``. nextpnr runs without an allow-fail or
allow-unconstrained option. The outputs of an earlier run in the folder are
removed before nextpnr starts. A seed gives a result when nextpnr logs
"Routing complete" and writes its report and configuration within
``PNR_TIME_LIMIT``. Setup is judged per clock from the fmax section of the
report, against the clock's constraint, and from every failing frequency
(``ERROR: Max frequency for ... FAIL``) in the timing summary that follows
routing in the log, which also covers a path between related clocks. Hold is
judged from the count of hold (min time) violations in that summary. A
non-zero exit status of nextpnr with no miss found counts as a miss.
A seed that stops early, passes the time limit or has no timing summary
after routing gives no result.

``make pnr-seeds`` lets every seed run to its end and then prints one row per
seed: met, missed with what missed, or no result. It fails unless the
committed seed and at least one other seed meet every clock, setup and hold.
``make images`` judges each image in the same way and packs no image that
misses or gives no result, so the flash layout is built only from images
that meet.

``make -C tests/flow test`` runs these targets of the root Makefile in CI,
with stand-ins for nextpnr-ecp5 and yosys first on the path and a build
folder of its own (``build/flow``). For each seed or image the stand-in
nextpnr writes the log lines, report sections and exit status of
nextpnr-ecp5 0.11.1 for the outcome that the case files in
``tests/cases/pnr`` give it. It refuses ``--timing-allow-fail``,
``--lpf-allow-unconstrained``, ``--ignore-rel-clk``, ``--ignore-loops`` and
``--force``. ecppack, ecpmulti and ecpunpack are the installed tools, so the
layout case builds a real ``flash.bin`` from empty-device bitstreams. The
firmware is not built, and each image gets a prepared hex file through
``FW_BUILD``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Expected
   * - ``seeds_all_meet``
     - every seed meets
     - exit 0, four rows met
   * - ``seeds_all_miss``
     - every seed misses a clock, seed 4 on hold
     - fails, four rows missed
   * - ``seeds_committed_only``, ``seeds_committed_misses``
     - only seed 1 meets, or only seed 1 misses
     - fails
   * - ``seeds_committed_hold``
     - seed 1 meets setup with three hold violations after routing
     - fails, seed 1 missed on hold
   * - ``seeds_fourth_stops``, ``seeds_fourth_time_limit``
     - seeds 1 and 3 meet, seed 4 stops in placement or passes a 5 s limit
     - exit 0, seed 4 no result
   * - ``seeds_no_timing``
     - seed 1 meets, seed 2 has no timing summary after routing, 3 and 4 miss
     - fails, seed 2 no result
   * - ``seeds_stale_report``
     - after ``seeds_all_meet`` in the same folder, seed 4 stops in placement
       and two others miss
     - fails, seed 4 no result
   * - ``seeds_every_clock_misses``
     - seed 2 misses every clock
     - seed 2 missed
   * - ``seeds_related_clocks``
     - seed 1 fails a path from ``sys_clk`` to ``fio_clk``
     - fails, seed 1 missed
   * - ``pnr_committed_meets``, ``pnr_committed_hold``
     - ``make pnr``, seed 1 meets or has hold violations
     - summary verdict yes and exit 0, or no and a failure
   * - ``images_both_meet``
     - both images meet
     - both bitstreams and ``flash.bin`` built
   * - ``images_golden_misses``, ``images_golden_stops``
     - the golden image misses ``sys_clk`` or stops in placement
     - fails, no golden bitstream, chain, jump or layout file
   * - ``images_primary_hold``
     - the primary image has hold violations
     - fails, no primary bitstream and no layout file
   * - ``images_stale_bitstream``
     - after ``images_both_meet`` in the same folder, the golden image misses
       ``sys_clk``
     - fails, no golden bitstream and no layout file left
   * - ``report_*``
     - the report script alone on one good and four bad inputs (hold
       violations listed without their count, no fmax section, no DCCA row,
       no timing summary after routing)
     - verdict yes, or a failure with its reason and no summary

A listed miss is run and printed but not counted, and it fails the test once
it passes, so that the list is kept up to date. ``make -C tests/flow fault``
runs ``seeds_all_miss`` and ``images_golden_misses`` with ``make -i``, which
ignores every failed command as the seed targets once did, and must see both
fail.

.. list-table::
   :header-rows: 1

   * - Flow
     - ``make -C tests/flow test``
     - ``fault``
   * - this revision
     - 23 passed, 0 failed
     - both cases fail
   * - 9eb0143
     - 3 passed, 17 failed, 3 not counted (``make pnr-seeds`` exits 0
       when every seed misses, and ``make images`` packs a golden image
       that misses)
     - both cases fail

In a trial with two outputs of one PLL, nextpnr 0.11.1 did not treat the
clocks as related and gave only the largest delay between them, so a failing
path between related clocks is not known to arise with this design's clocks.
An image placed again first loses its bitstream and the chain, jump and
layout files, so a failed image never leaves the layout of an earlier netlist
beside it.

The two targets took 68 s to 126 s together on a machine shared with four
place-and-route runs. Most of it is the layout check of ``images_both_meet``
and of the earlier run of ``images_stale_bitstream``, in which ecpunpack
reads three full bitstreams.
