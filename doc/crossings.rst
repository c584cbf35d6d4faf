Clock crossings
===============

Every path between two clock domains of the image is found in the
synthesized netlist by ``scripts/check_crossings.py`` and must be one of
three kinds:

* a two-flop synchronizer, whose first flop has a name ending in ``_meta``
  (``reset_meta`` in the reset synchronizers), takes its D input straight from
  a flop of the source domain, a pin or a PLL lock output, and feeds the
  second flop alone,
* a value that the design holds stable, or changes by one Gray step, while
  the far side samples it, listed with its reason in
  ``tests/crossings/allowed.csv``,
* a timed path between the related outputs of the LRC PLL (``sys_clk`` and
  ``fio_clk``).

Anything else is an error. The inputs that stop, reset or gate a clock
(STOP of ECLKSYNCB, RST and ALIGNWD of CLKDIVF, CE of DCCA) must come
straight from a flop or be constant, because logic there can glitch. The
mechanisms and bounds are those of Clocks and resets, section Crossings, and
this document lists what the netlist holds.

Method
------

The check reads the flattened Yosys JSON netlist, either after
``synth_ecp5`` (TRELLIS_FF, DP16KD, TRELLIS_DPR16X4 and the I/O registers) or
a generic one (``$_DFF_*`` and ``$dff`` cells). A MULT18X18D without
registers is logic. With registers it is one clocked cell on the input (CLK0
to CLK3) that its ``REG_*_CLK`` parameters name, and every data input counts
as captured, which can only add crossings. Registers on two clocks, and input
registers on one operand while the product passes the cell unregistered, are
refused. The pin and parameter names are those of the installed Yosys ECP5
library (``ecp5/cells_bb.v``). A DP16KD in its 36-bit mode is one write port
on CLKA, with the data on DIA and DIB, and one read port on CLKB, with the
data on DOA and DOB. At the other widths each pin belongs to the port of its
letter. A block RAM port that synthesis ties off (a constant clock, constant
inputs and no loads on its outputs) is left out. The clock of every clocked
cell
is traced to the cell that makes it (EHXPLLL, CLKDIVF, ECLKSYNCB, DCCA or a
pin) and named by that net, mapped to the names of the clock plan by
``tests/crossings/clocks.csv``. A clock made by logic or by a flop, or a clock
net with no name in the map, is an error.

Each data, enable and reset input of a clocked cell is traced back through
combinational cells to the flops, RAM ports, pins and PLL lock outputs that
drive it. A source on another clock net is a crossing. A dual-port RAM is
split into its ports, each on its own clock, so the memory of a dual-clock
block RAM is not a crossing. The read data of a LUT RAM is launched by its
write clock, so an asynchronous read in the other domain is one. A pin into
an I/O register (DQ, lane inputs) is interface timing and is not listed.
Crossings are grouped by source domain, destination domain and destination
register, and each group is one check.

A group that fails any of these rules is an error:

* the first flop of a synchronizer takes its D input through logic, or a
  foreign source reaches its enable or reset,
* the first flop feeds anything besides the second flop's D input, or the
  second flop is on another clock or edge,
* a reset synchronizer is fed from another domain anywhere except its
  asynchronous set, or has one stage,
* a flop outside a reset synchronizer has an asynchronous set or reset,
* a group of more than one synchronized bit has no ``bus`` or ``pin`` entry
  in the allowed list,
* a crossing that is not a synchronizer has no ``held`` or ``memory`` entry,
* a clock control input is driven through logic.

An allowed entry matches on the source and destination clocks and on any name
of the destination register's output net, so that a register renamed by
synthesis after one of its loads still matches.

Routed delays
~~~~~~~~~~~~~

With ``--routed`` the check also reads the nextpnr report of a placed and
routed run (``--report`` with ``--detailed-timing-report``), and compares two
figures of each clock pair with the bound of that pair in
``tests/crossings/bounds.csv``:

* the worst path of the pair in ``critical_paths``, which nextpnr reports but
  does not time, taken as the sum of every step from clock to output to setup,
* the largest arrival time, from the launching clock edge, at any load of a
  routed net whose driver and load nextpnr assigns to the two clocks, from
  ``detailed_net_timings``. This covers every crossing made of a plain wire
  (synchronizer inputs, Gray pointers and held words) one net at a time.

A cross-clock pair in the report without a bound, a clock pair that has
crossings in the netlist but no path in the report, and a report with no
cross-clock path or no net timings are errors. Clock names in the report are
mapped through every name of the clock net in the netlist.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ns)
     - Reason
   * - ``pN_rx_clk``, ``pN_word_clk``
     - ``pN_word_clk``, ``pN_rx_clk``
     - 8.0
     - one period of 125 MHz (lane FIFO, clock presence, receive reset)
   * - ``pN_word_clk``, ``sys_clk``
     - ``sys_clk``, ``pN_word_clk``
     - 8.0
     - VC buffer pointers, the faster clock's period
   * - ``sys_clk``, ``ecc_clk``
     - ``ecc_clk``, ``sys_clk``
     - 10.0
     - decoder FIFOs
   * - ``cpu_clk``
     - ``pN_word_clk``, ``sys_clk``, ``ecc_clk`` and back
     - 8.0, 10.0, 13.3
     - register bus words, the faster clock's period
   * - ``sys_clk`` rising
     - ``fio_clk`` rising, and back
     - 4.0
     - strobe plan and read samples (ONFI channel, section Clock crossings)
   * - ``sys_clk`` rising
     - ``fio_clk`` falling
     - 1.9
     - phase toggle (ONFI channel, section Out-of-context timing)

A path through logic is seen only if it is the worst of its pair. Every
figure is checked against the one bound of its pair, so a pair whose
crossings need different bounds must carry the smallest of them.

Running the check
-----------------

.. code-block:: sh

   make synth
   make -C tests/crossings design
   make pnr
   make -C tests/crossings design-routed
   make -C tests/crossings test

``design`` writes ``build/crossings/report.md`` with the clock domains, every
crossing and the related-clock paths. ``NETLIST=`` and ``ROUTED=`` select
other files. Every target exits non-zero on any failed check, and the check
ends with the line "N passed, N failed".

Clock domains
-------------

These are the clock nets that drive clocked cells in the netlist of the run
below. The edge clocks ``pN_tx_eclk`` and ``pN_rx_eclk`` drive only the ECLK
inputs of the gearing cells, which take their data on the ``SCLK`` side, and
``ref_clk`` drives only PLLs, so none of them appears as a domain.

.. list-table::
   :header-rows: 1

   * - Clock
     - Net
     - Made by
   * - ``sys_clk``, ``fio_clk``, ``ecc_clk``, ``cpu_clk``
     - same names
     - EHXPLLL (LRC) CLKOP, CLKOS, CLKOS2, CLKOS3
   * - ``pN_word_clk``
     - ``word_clk[N]``
     - CLKDIVF CDIVX
   * - ``pN_rx_clk``
     - ``link[N].lanes.rx_clk``
     - CLKDIVF CDIVX
   * - ``pN_tx_pll_clk``
     - ``tx_pll_clk[N]``
     - EHXPLLL (ULC, URC) CLKOP

Crossing list
-------------

The list comes from the netlist that ``flow/synth.tcl`` (Yosys 0.69,
``synth_ecp5 -nowidelut``) made of the files of commit 46fd0d8 in
``rtl/files.f``, the top level with every unit, on 2026-12-21. The check gave
239 passed and 0 failed: 191 crossing groups, of which 8 are clock controls,
and 48 related-clock groups. N stands for port 0 and 1, C for channels 0 to
7 and D for decoders 0 and 1. Register names are those of the flattened
netlist. The bound is that of the pair in ``tests/crossings/bounds.csv``,
which only the routed check uses.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Mechanism
     - Destination
     - Bound (ns)
     - Result
   * - ``cpu_clk``
     - ``ecc_clk``
     - held word
     - ``decoders.write``
     - 13.3
     - pass
   * - ``cpu_clk``
     - ``ecc_clk``, ``pN_word_clk``, ``sys_clk``
     - held word, 8/48 bits
     - ``fabric.crossing[0..3].cdc.dst_request``
     - 8.0, 10.0, 13.3
     - pass
   * - ``cpu_clk``
     - ``ecc_clk``, ``pN_word_clk``, ``sys_clk``
     - two-flop synchronizer
     - ``fabric.crossing[0..3].cdc.request_cross.d_meta``
     - 8.0, 10.0, 13.3
     - pass
   * - ``cpu_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``resets.ecc_soft.request_cross.d_meta``
     - 13.3
     - pass
   * - ``cpu_clk``
     - ``pN_word_clk``
     - held word
     - ``link[N].registers.wdata_retrain``
     - 8.0
     - pass
   * - ``cpu_clk``
     - ``pN_word_clk``
     - held word
     - ``link[N].registers.write``
     - 8.0
     - pass
   * - ``cpu_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``resets.port[N].word_soft.request_cross.d_meta``
     - 8.0
     - pass
   * - ``cpu_clk``
     - ``sys_clk``
     - held word
     - ``playback.reg_write_access``
     - 10.0
     - pass
   * - ``cpu_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``resets.channel[C].channel_soft.request_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``, ``pN_word_clk``, ``sys_clk``
     - ``cpu_clk``
     - two-flop synchronizer
     - ``fabric.crossing[0..3].cdc.acknowledge_cross.d_meta``
     - 8.0, 10.0, 13.3
     - pass
   * - ``ecc_clk``, ``pN_word_clk``, ``sys_clk``
     - ``cpu_clk``
     - held word
     - ``fabric.crossing[0..3].cdc.src_error``
     - 8.0, 10.0, 13.3
     - pass
   * - ``ecc_clk``, ``pN_word_clk``, ``sys_clk``
     - ``cpu_clk``
     - held word, 33 bits
     - ``fabric.crossing[0..3].cdc.src_response``
     - 8.0, 10.0, 13.3
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer per bit, 5 bits
     - ``decoders.counts.rd_pointer_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.counts.wr_side.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.counts.wr_side.req_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - dual-clock memory read, 22 bits
     - ``decoders.decoder[D].unit.fixes.rd_data``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.fixes.rd_side.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.fixes.rd_side.req_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer per bit, 6 bits
     - ``decoders.decoder[D].unit.fixes.wr_pointer_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.sys_link.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.sys_link.req_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer per bit, 10 bits
     - ``decoders.decoder[D].unit.words.rd_pointer_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.words.wr_side.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.words.wr_side.req_cross.d_meta``
     - 10.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - two-flop synchronizer per bit, 64 bits
     - ``link[N].lanes.error_count_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].lanes.heartbeat_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - dual-clock memory read, 36 bits
     - ``link[N].lanes.lane_fifo.rd_data``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].lanes.lane_fifo.rd_side.ack_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].lanes.lane_fifo.rd_side.req_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - two-flop synchronizer per bit, 5 bits
     - ``link[N].lanes.lane_fifo.wr_pointer_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - dual-clock memory read
     - ``link[N].lanes.rx_error``
     - 8.0
     - pass
   * - ``pN_rx_clk``
     - ``pN_word_clk``
     - two-flop synchronizer per bit, 34 bits
     - ``link[N].lanes.status_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_tx_pll_clk``
     - ``clock control``
     - clock control from a flop
     - ``link[N].lanes.tx_divider RST``
     - none
     - pass
   * - ``pN_tx_pll_clk``
     - ``clock control``
     - clock control from a flop
     - ``link[N].lanes.tx_edge_sync STOP``
     - none
     - pass
   * - ``pN_tx_pll_clk``
     - ``pN_word_clk``
     - held word
     - ``link[N].lanes.tx_clock_aligned``
     - 4.0
     - pass
   * - ``pN_tx_pll_clk``
     - ``pN_word_clk``
     - held word, 4 bits
     - ``link[N].lanes.tx_lane_pin``
     - 4.0
     - pass
   * - ``pN_tx_pll_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].lanes.tx_started_cross.d_meta``
     - 4.0
     - pass
   * - ``pN_word_clk``
     - ``clock control``
     - clock control from a flop
     - ``link[N].lanes.rx_divider RST``
     - none
     - pass
   * - ``pN_word_clk``
     - ``clock control``
     - clock control from a flop
     - ``link[N].lanes.rx_edge_sync STOP``
     - none
     - pass
   * - ``pN_word_clk``
     - ``cpu_clk``
     - two-flop synchronizer
     - ``fabric.status_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_rx_clk``
     - two-flop synchronizer per bit, 5 bits
     - ``link[N].lanes.lane_fifo.rd_pointer_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_rx_clk``
     - two-flop synchronizer
     - ``link[N].lanes.lane_fifo.wr_side.ack_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_rx_clk``
     - two-flop synchronizer
     - ``link[N].lanes.lane_fifo.wr_side.req_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_rx_clk``
     - held word, 4 bits
     - ``link[N].lanes.rx_bits``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_rx_clk``
     - reset synchronizer, 3 bits
     - ``link[N].lanes.rx_reset.reset_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_rx_clk``
     - two-flop synchronizer
     - ``link[N].lanes.rx_reset_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``pN_tx_pll_clk``
     - two-flop synchronizer
     - ``link[N].lanes.tx_hard_reset_cross.d_meta``
     - 4.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer per bit, 88 bits
     - ``link[N].link_layer.buffers.commit_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].link_layer.buffers.port_reset_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].link_layer.buffers.sys_side.ack_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].link_layer.buffers.sys_side.req_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer per bit, 16 bits
     - ``link[N].sender.count_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].sender.hard_reset_cross.toggle_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].sender.port_reset_cross.toggle_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].sender.reset_level_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer per bit, 5 bits
     - ``link[N].sender.transmit_fifo.rd_pointer_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].sender.transmit_fifo.wr_side.ack_cross.d_meta``
     - 8.0
     - pass
   * - ``pN_word_clk``
     - ``sys_clk``
     - two-flop synchronizer
     - ``link[N].sender.transmit_fifo.wr_side.req_cross.d_meta``
     - 8.0
     - pass
   * - ``pin``
     - ``cpu_clk``
     - two-flop synchronizer
     - ``host.cs_cross.d_meta``
     - none
     - pass
   * - ``pin``
     - ``cpu_clk``
     - two-flop synchronizer
     - ``host.mosi_cross.d_meta``
     - none
     - pass
   * - ``pin``
     - ``cpu_clk``
     - two-flop synchronizer
     - ``host.sck_cross.d_meta``
     - none
     - pass
   * - ``pin``
     - ``cpu_clk``
     - held word
     - ``processor.cfg_spi.received``
     - none
     - pass
   * - ``pin``, ``pll lock``
     - ``cpu_clk``
     - reset synchronizer, 3 bits
     - ``resets.cpu_reset.reset_meta``
     - none
     - pass
   * - ``pin``, ``pll lock``
     - ``ecc_clk``
     - reset synchronizer, 3 bits
     - ``resets.ecc_reset.reset_meta``
     - none
     - pass
   * - ``pin``, ``pll lock``
     - ``fio_clk``
     - reset synchronizer, 3 bits
     - ``resets.fio_reset.reset_meta``
     - none
     - pass
   * - ``pin``, ``pll lock``
     - ``pN_word_clk``
     - reset synchronizer, 3 bits
     - ``resets.port[N].word_reset.reset_meta``
     - none
     - pass
   * - ``pin``
     - ``sys_clk``
     - two-flop synchronizer per bit, 4 bits
     - ``flash[C].controller.pins.rb_meta``
     - none
     - pass
   * - ``pin``, ``pll lock``
     - ``sys_clk``
     - reset synchronizer, 3 bits
     - ``resets.sys_reset.reset_meta``
     - none
     - pass
   * - ``pll lock``
     - ``cpu_clk``
     - two-flop synchronizer per bit, 3 bits
     - ``fabric.status_cross.d_meta``
     - none
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.busy_0_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.busy_1_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - dual-clock memory read, 19 bits
     - ``decoders.counts.rd_data``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.counts.rd_side.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.counts.rd_side.req_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer per bit, 5 bits
     - ``decoders.counts.wr_pointer_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.ecc_link.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.ecc_link.req_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer per bit, 6 bits
     - ``decoders.decoder[D].unit.fixes.rd_pointer_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.fixes.wr_side.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.fixes.wr_side.req_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.words.rd_side.ack_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer
     - ``decoders.decoder[D].unit.words.rd_side.req_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - two-flop synchronizer per bit, 10 bits
     - ``decoders.decoder[D].unit.words.wr_pointer_cross.d_meta``
     - 10.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - two-flop synchronizer per bit, 88 bits
     - ``link[N].link_layer.buffers.read_cross.d_meta``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].link_layer.buffers.word_side.ack_cross.d_meta``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].link_layer.buffers.word_side.req_cross.d_meta``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - dual-clock memory read
     - ``link[N].sender.entry_end``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - dual-clock memory read
     - ``link[N].sender.entry_single``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - dual-clock memory read, 67 bits
     - ``link[N].sender.transmit_fifo.rd_data``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].sender.transmit_fifo.rd_side.ack_cross.d_meta``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - two-flop synchronizer
     - ``link[N].sender.transmit_fifo.rd_side.req_cross.d_meta``
     - 8.0
     - pass
   * - ``sys_clk``
     - ``pN_word_clk``
     - two-flop synchronizer per bit, 5 bits
     - ``link[N].sender.transmit_fifo.wr_pointer_cross.d_meta``
     - 8.0
     - pass

The read path brought four kinds of crossing, each a ``dcfifo``, a
``sync_bit`` or a Gray count of the kinds above. The LUT RAM reads of the
playback FIFO (``link[N].sender.transmit_fifo``), the correction FIFO of each
decoder (``decoders.decoder[D].unit.fixes``) and the result-count FIFO
(``decoders.counts``) have ``memory`` entries, and the count of words taken
(``link[N].sender.count_cross``, Playback, section Count of words taken) has
a ``bus`` entry. The pool-word FIFO of each decoder is a DP16KD pair in the
36-bit mode, so its memory is not a crossing.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - check of commit 9a36794
     - 9a36794
     - stops at the first MULT18X18D (unknown cell type)
   * - check of commit 46fd0d8
     - 9a36794
     - 208 passed, 17 failed
   * - check of commit 46fd0d8
     - 46fd0d8
     - 228 passed, 11 failed
   * - with the 36-bit mode and the new entries
     - 9a36794
     - 219 passed, 0 failed
   * - with the 36-bit mode and the new entries
     - 46fd0d8
     - 239 passed, 0 failed

The 11 failures were the four missing entries, on both ports and both
decoders. The 6 more on the netlist of 9a36794 were the pool-word FIFOs,
whose DP16KD pins were split by letter, so the write data on DIB seemed to
reach the read port from ``sys_clk`` and the read data on DOA seemed to leave
from it. No crossing of the design was found at fault.

The related-clock paths, 48 groups in all, are the same in every channel.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Destination in ``flash[C].controller.pins``
     - Bound (ns)
   * - ``sys_clk``
     - ``fio_clk``
     - ``we_fio``, ``re_fio``, ``dq_fio_first``, ``dq_fio_second``
     - 4.0
   * - ``sys_clk``
     - ``fio_clk`` falling
     - ``toggle_fall``
     - 1.9
   * - ``fio_clk``
     - ``sys_clk``
     - ``dq_samples``
     - 4.0

Routed results
~~~~~~~~~~~~~~

The netlist of the list above has not been placed and routed. The routed
figures come from place and route run 7, the netlist of commit 9a36794 with
every unit (A with the floorplan of run 5 on seeds 3 and 4, B with only its
EBR part on seeds 1 and 2), checked on 2026-12-21 with the check as described here
against that run's reports. A seeds 3 and 4 gave 261 passed and 0 failed
each, B seeds 1 and 2 gave 259 passed and 2 failed each. The table gives the
larger of the worst path and the worst net of each pair.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - A seed 3 (ns)
     - A seed 4 (ns)
     - B seed 1 (ns)
     - B seed 2 (ns)
     - Bound (ns)
     - Result
   * - ``cpu_clk``
     - ``ecc_clk``
     - 1.72
     - 1.68
     - 1.89
     - 2.21
     - 13.3
     - pass
   * - ``cpu_clk``
     - ``p0_word_clk``
     - 1.64
     - 1.74
     - 2.58
     - 2.18
     - 8.0
     - pass
   * - ``cpu_clk``
     - ``p1_word_clk``
     - 2.11
     - 1.52
     - 1.92
     - 1.92
     - 8.0
     - pass
   * - ``cpu_clk``
     - ``sys_clk``
     - 2.09
     - 2.36
     - 1.91
     - 2.89
     - 10.0
     - pass
   * - ``ecc_clk``
     - ``cpu_clk``
     - 1.94
     - 1.61
     - 1.54
     - 2.63
     - 13.3
     - pass
   * - ``ecc_clk``
     - ``sys_clk``
     - 1.93
     - 2.78
     - 1.92
     - 2.03
     - 10.0
     - pass
   * - ``fio_clk``
     - ``sys_clk``
     - 1.97
     - 2.14
     - 2.35
     - 2.89
     - 4.0
     - pass
   * - ``p0_rx_clk``
     - ``p0_word_clk``
     - 1.65
     - 1.42
     - 1.39
     - 1.35
     - 8.0
     - pass
   * - ``p0_word_clk``
     - ``cpu_clk``
     - 5.05
     - 5.93
     - 5.37
     - 5.76
     - 8.0
     - pass
   * - ``p0_word_clk``
     - ``p0_rx_clk``
     - 1.42
     - 1.15
     - 1.15
     - 1.20
     - 8.0
     - pass
   * - ``p0_word_clk``
     - ``sys_clk``
     - 1.38
     - 1.27
     - 1.13
     - 1.13
     - 8.0
     - pass
   * - ``p1_rx_clk``
     - ``p1_word_clk``
     - 1.90
     - 1.88
     - 1.45
     - 1.36
     - 8.0
     - pass
   * - ``p1_word_clk``
     - ``cpu_clk``
     - 2.56
     - 2.06
     - 2.19
     - 2.41
     - 8.0
     - pass
   * - ``p1_word_clk``
     - ``p1_rx_clk``
     - 1.20
     - 2.33
     - 1.40
     - 1.20
     - 8.0
     - pass
   * - ``p1_word_clk``
     - ``sys_clk``
     - 1.38
     - 1.39
     - 1.21
     - 1.45
     - 8.0
     - pass
   * - ``sys_clk``
     - ``cpu_clk``
     - 1.97
     - 1.75
     - 1.40
     - 1.95
     - 10.0
     - pass
   * - ``sys_clk``
     - ``ecc_clk``
     - 2.12
     - 1.91
     - 3.33
     - 2.18
     - 10.0
     - pass
   * - ``sys_clk``
     - ``fio_clk``
     - 1.91
     - 2.19
     - 2.43
     - 2.39
     - 4.0
     - pass
   * - ``sys_clk``
     - ``fio_clk`` falling
     - 1.47
     - 1.85
     - 2.70
     - 2.72
     - 1.9
     - FAIL in B
   * - ``sys_clk``
     - ``p0_word_clk``
     - 1.17
     - 1.15
     - 1.15
     - 1.32
     - 8.0
     - pass
   * - ``sys_clk``
     - ``p1_word_clk``
     - 1.15
     - 1.38
     - 1.25
     - 1.31
     - 8.0
     - pass

Both failures of B are the phase toggle of channel 1
(``flash[1].controller.pins.sys_toggle`` to ``toggle_fall``), 2.70 and
2.72 ns against 1.9 ns, in the runs without the channel regions, where the
channels spread across the die. A seed 4 leaves 0.05 ns. The largest figure
against its bound elsewhere is 5.93 ns of 8.0 from ``p0_word_clk`` to
``cpu_clk``, the net into ``fabric.crossing[0].cdc.src_error``. Paths
between pins and clocks (``<async>`` in the report) have no bound in the
clock plan and are listed by the check without a result. The largest were
8.17 ns from ``cpu_clk`` to a pin and 7.62 ns from a pin to ``p0_word_clk``.

The netlist of 9a36794 has no crossing between ``pN_tx_pll_clk`` and
``pN_word_clk``, which the start-up sequence added later, so those pairs have
no routed figure. ``make pnr`` does not run the routed check.
``scripts/pnr_report.py`` writes the worst path of every clock pair into
``summary.md`` and fails only on a missed clock target, so a crossing over
its bound is found only by ``make -C tests/crossings design-routed`` on the
same netlist and report.

Self-test
---------

``make -C tests/crossings test`` builds the cases in
``tests/cases/crossings`` with Yosys, both with ``synth_ecp5`` and with a
generic ``synth -flatten``, runs the check on each and compares the exit code
and the message with ``tests/crossings/cases.csv``. It then places and routes
the held-word case out of context with both clocks constrained and runs the
routed check against good, tight and incomplete bounds. The cases with ECP5
cells (the clock controls, the PLL lock, the multipliers and the block RAMs)
are built with ``synth_ecp5`` only. Last, it runs ``lane-reset`` and
``lane-reset-fault`` (section Findings, CR-5). The run of 2026-12-21 on the
tree of commit 46fd0d8 with the changes of this section gave 39 passed and
0 failed for the cases, and 26 passed and 0 failed for ``lane-reset``, and
``lane-reset-fault`` failed on its edge check, in 3 minutes. The check of
commit 46fd0d8 fails ``ram_wide`` with two crossings that are not there, and
refuses every registered multiplier case, ``dsp_same_clock`` among them.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Expected
   * - ``good_sync``
     - ``sync_bit`` on a flop of the other clock
     - pass
   * - ``no_sync``
     - flop sampling the other clock directly
     - fail
   * - ``logic_between``
     - an AND gate between the ``_meta`` and ``_sync`` flops
     - fail
   * - ``logic_before``
     - an XOR of two source flops into ``sync_bit``
     - fail
   * - ``gray_bus``
     - Gray count through ``sync_bus``
     - fail without an allowed entry, pass with one
   * - ``held_word``
     - ``handshake_cdc`` between two clocks
     - fail without allowed entries, pass with them
   * - ``reset_cross``
     - ``reset_sync`` released by the other clock
     - pass
   * - ``async_reset``
     - a counter with an asynchronous clear from the other clock
     - fail
   * - ``clock_control``
     - STOP of an ECLKSYNCB and RST of a CLKDIVF from flops of another clock
     - pass
   * - ``clock_control_logic``
     - STOP from an AND of two flops
     - fail
   * - ``pll_lock``
     - an EHXPLLL lock output into ``sync_bit``
     - pass
   * - ``pll_lock_logic``
     - the lock ANDed with a flop before ``sync_bit``
     - fail
   * - ``dsp_registered``
     - MULT18X18D with its output register on one clock, sampled on the other
     - fail
   * - ``dsp_same_clock``
     - MULT18X18D with input and output registers, operands and product on
       its own clock
     - pass
   * - ``dsp_input_crossing``
     - operands from flops of the other clock into the input registers
     - fail
   * - ``dsp_two_clocks``
     - input registers on CLK0 and the output register on CLK1
     - fail
   * - ``dsp_input_only``
     - one input register, the product unregistered
     - fail
   * - ``ram_single``
     - a single-port memory, which synthesis maps to a DP16KD with its second
       port tied off
     - pass
   * - ``ram_wide``
     - a 512 x 36 memory in two clocks, one DP16KD in the 36-bit mode
     - pass
   * - ``ram_wide_address``
     - the same with its read address from the write clock
     - fail
   * - ``truncated.json``, a hierarchical netlist, an unnamed clock
     - netlists the check must refuse
     - fail
   * - held-word routed
     - bounds of 10 ns, of 0.2 ns, a pair without a bound, and the report
       without its cross-clock paths or its net timings
     - pass, then fail four times

Findings
--------

The RTL in ``rtl/common``, ``rtl/lane``, ``rtl/dlink``, ``rtl/switch``,
``rtl/channel``, ``rtl/file``, ``rtl/ctrl`` and ``rtl/top`` was read for reset
and crossing hazards, together with the netlist results of an earlier run.
Each row stays open until the fix and a test that shows it exist.

.. list-table::
   :header-rows: 1
   :widths: 6 8 20 40 26

   * - Ref
     - Severity
     - Where
     - Failing case
     - Fix
   * - CR-1
     - high
     - ``rtl/dlink/dlink_rx.v`` line 298, ``rtl/dlink/dlink_vc_buffers.v``
       lines 76 and 78
     - The commit pointer jumps by the length of a frame when its EDF is
       checked, and its Gray code is synchronized bit by bit. A 256-word frame
       moves the pointer from 0 to 256, which is Gray 0x000 to 0x180, two
       bits. If ``sys_clk`` samples bit 8 new and bit 7 old it reads Gray
       0x100, which is 511. ``vc_avail`` then offers 511 words with 256
       committed, and the switch reads 255 words of the previous lap or of a
       frame that may still fail its CRC.
     - Carry each commit pointer across with a held-word handshake, or step
       the synchronized copy towards the commit pointer by one word per
       ``pN_word_clk`` cycle.
   * - CR-2
     - medium
     - ``rtl/lane/lane_train.v`` line 37, ``rtl/lane/lane_port.v`` lines 280
       and 291
     - ``trained`` is a decode of the 3-bit training state and enters the
       status synchronizer without a flop. The step from COUNT (3) to STEP (4)
       changes all three bits, so the decode can pulse high between two
       states that are not RUN, and the first flop can catch it. ``lane_up``
       then rises for a word-clock cycle during training and ``retrains``
       counts a loss that did not happen.
     - Register ``trained`` in ``pN_rx_clk`` before the synchronizer.
   * - CR-3
     - medium
     - ``rtl/top/reset_gen.v`` lines 30 and 46, ``rtl/switch/switch_link_port.v``
       lines 87 and 98, ``rtl/dlink/dlink_vc_buffers.v`` line 131
     - A core PLL that drops out of lock asserts ``sys_rst`` at once but does
       not reset the ports, while Clocks and resets, section Resets, has every
       domain reset by any PLL out of lock. ``sys_rst`` then reaches the
       retained VC read pointers through ``vc_rd``, which the switch gates
       with ``!rst`` without a flop. A read that moves a pointer from 255 to
       256 while ``sys_rst`` rises inside the setup window can load some bits
       of each value (511 or 0), and the pointer is kept, so up to 256 words
       of the VC are read twice or skipped.
     - Add ``~core_locked`` to the port reset synchronizers as the clock plan
       states, and take ``vc_rd`` from a flop or gate it with the registered
       ``vc_ready`` only.
   * - CR-4
     - low
     - ``rtl/ctrl/reg_fabric.v`` line 122, ``rtl/top/recorder_top.v`` line 565
     - The STATUS register samples ``link_up`` of both ports and the three
       PLL lock outputs straight into ``reg_rdata`` in ``cpu_clk``. A read
       while a link comes up can capture a metastable bit, which is shifted
       out on SPI. The netlist check reports both crossings.
     - Pass the five bits through ``sync_bit`` in ``cpu_clk``.
   * - CR-5 (fixed)
     - low
     - ``rtl/lane/lane_port.v`` lines 159 and 266, ``rtl/common/fifo_reset_side.v``
       line 46, ``rtl/common/dcfifo.v`` lines 76 and 78 (lines as found)
     - The receive reset also asserts at once when the forwarded clock is
       running (``retrain`` and the port reset). It reaches the lane FIFO
       write enable without a flop. If it rises inside the setup window, the
       write pointer can advance while the LUT RAM entry is not written, and
       the word side reads the entry of 16 words earlier before the reset
       request arrives, with ``lane_up`` still high. Inside a frame the CRC
       fails and the frame is sent again.
     - Register the write side's reset on ``pN_rx_clk`` before the FIFO, and
       keep the immediate assertion for a stopped clock only.

CR-1 is fixed: each VC's commit pointer is published to the crossing one
word per cycle, so its Gray code changes one bit at a time, and the data
link's smoke bench checks that every value seen in ``sys_clk`` was published.
CR-2 is fixed: ``trained`` is a flop. CR-3 is fixed for the PLL: the ports
are now reset when the core PLL loses lock. CR-4 is fixed: the STATUS
register synchronizes its flags.

CR-5 is fixed. The port reset and the retrain request reach the receive
domain through a two-flop synchronizer on ``pN_rx_clk``
(``link[N].lanes.rx_reset_cross``), so the lane FIFO's write side enters
reset on an ``rx_clk`` edge. Only a lost clock, declared after 64
word-clock cycles without a heartbeat change, still sets the reset
synchronizer ``link[N].lanes.rx_reset`` at once (Link lanes, section Reset
behaviour). ``make -C tests/crossings lane-reset`` checks the rule with two
lane ports, 100 ppm apart: port B takes 16 port resets and retrains, six of
them with the link up and traffic from A, and one loss of its forwarded
clock. Every change of B's lane FIFO write reset and write enable must fall
on an ``rx_clk`` edge unless the clock has been still for 64 ns, and every
word that B passes with ``lane_up`` must be newer than the one before.
``lane-reset-fault`` builds the bench with every request asserting the reset
at once, as before the fix, and must fail on the edge check.

.. list-table::
   :header-rows: 1

   * - Run
     - Write reset changes off an edge
     - Write enable changes off an edge
     - Result
   * - ``lane_port.v`` of commit 1de5666, before the fix
     - 16 of 35
     - 1 of 4,758
     - 22 passed, 4 failed
   * - ``lane-reset-fault``
     - 16 of 35
     - 1 of 4,794
     - 24 passed, 2 failed
   * - ``lane-reset``
     - 0 of 35
     - 0 of 4,790
     - 26 passed, 0 failed

The run of ``lane_port.v`` of commit 1de5666 also fails the two start-up
checks, because that version never resets its dividers. The simulation has
no setup window, so the bench shows the cause (a reset that changes between
``rx_clk`` edges) and not the stale word itself.

The other hazards that were looked for were not found:

* Register-controlled resets (DR-12). The port, channel and ecc resets pass
  through ``soft_reset_sync``, which asserts and releases on the target clock,
  and the data link gates every retained register with ``~rst & ~hold``.
* Dual-clock FIFOs reset on one side (DR-07). The lane FIFO is reset from both
  sides through the handshake. The VC buffers clear both pointers only on the
  external reset of the word side and keep them through ``sys_rst`` and the
  port reset, as Link layer, section Retained state, requires.
* Register access on a stopped clock (DR-15). Every domain is behind
  ``handshake_cdc``, which ends an access after 256 ``cpu_clk`` cycles. The
  port register blocks run on ``pN_word_clk`` from the transmit PLL, so a lost
  forwarded clock does not stall them. After a time-out the crossing refuses
  every access to that domain until the late answer arrives, so a domain
  whose clock never returns stays unreadable.
* Other control signals were all found to cross through ``sync_bit``,
  ``reset_sync`` or the FIFO handshake, which the netlist list confirms.

Limits of the check
-------------------

* Whether a value listed as ``bus`` or ``held`` really changes by one Gray
  step or stays stable is not proved by the check. It rests on the reason
  in the allowed list, and finding CR-1 was such a value that did not hold
  until it was fixed. The commit pointers are now listed as ``bus`` on the
  strength of the data link's smoke bench, and the gearing resets as
  ``held`` on the strength of the start-up sequence checks in
  ``tb/prims`` and ``tests/crossings``.
  The playback count is listed as ``bus`` on the strength of its RTL, which
  publishes it one step per cycle. Its clear by the external reset changes
  many bits at once and rests on the order of events that Playback, section
  Count of words taken, describes.
* An allowed entry covers every input of its destination register, so the
  ``held`` entries of the ODDRX2F and IDDRX2F cells would also hide a data
  input from the other clock.
* The clock controls are checked for logic only. That STOP and RST are
  released in the right order, and RST while the edge clock is stopped, is
  shown by simulation alone.
* A routed path through logic between two clocks is compared with its bound
  only if it is the worst path of its pair.
* The trace treats every output of a combinational cell as depending on
  every input, which can report a source that cannot reach the destination
  in practice.
* Word-level memories (``$mem_v2``) and latches are refused, so a generic
  netlist must have its memories mapped.
* A registered MULT18X18D is one flop for the check. Registers on
  different clocks would hide a crossing inside the cell, so they are
  refused. Only the ECP5 cells named in
  the script are known; ALU54B and the other cells of the library stop the
  check.
* The routed check runs on the netlist and report given to it. The release
  netlist with every unit has not been routed, and ``make pnr`` does not
  run the check.
