Clocks and resets
=================

Three PLLs make every clock of the image from the 50 MHz ``ref_clk``. The LRC
PLL, fed directly from its dedicated input pin, makes the four core clocks from
one 600 MHz VCO, so they are phase aligned. Each port has its own transmit PLL
on its side of the die, fed from ``ref_clk`` over the primary clock network,
because a PLL reaches only the edge clocks of its own side. The receive side
of a port runs on the clock that the far end forwards. The LLC PLL is spare.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Logic
   * - ``ref_clk``
     - 50 MHz
     - pin W25 (LRC_GPLL0T_IN)
     - dedicated PLL input, primary
     - PLL inputs
   * - ``sys_clk``
     - 100 MHz
     - LRC PLL, CLKOP
     - primary
     - switch, channels, encoders, file and playback engines
   * - ``fio_clk``
     - 200 MHz
     - LRC PLL, CLKOS
     - primary
     - strobe patterns, the ODDRX1F cells of WE# and RE#, the I/O cells of DQ
   * - ``ecc_clk``
     - 75 MHz
     - LRC PLL, CLKOS2
     - primary
     - decoders
   * - ``cpu_clk``
     - 50 MHz
     - LRC PLL, CLKOS3
     - primary
     - processor, SPI host port, registers, configuration-flash access
   * - ``pN_tx_pll_clk``
     - 250 MHz
     - ULC PLL (port 0), URC PLL (port 1), CLKOP
     - primary, and the ECLKSYNCB of ``pN_tx_eclk``
     - transmit start-up sequence of port N
   * - ``pN_tx_eclk``
     - 250 MHz
     - ``pN_tx_pll_clk`` through ECLKSYNCB
     - edge clock 0 of bank 7 or bank 2
     - ODDRX2F cells of the transmit lanes and the forwarded clock
   * - ``pN_word_clk``
     - 125 MHz
     - CLKDIVF (divide by 2) of ``pN_tx_eclk``
     - primary
     - transmit lanes and data link of port N
   * - ``pN_rx_eclk``
     - 250 MHz
     - ``pN_rx_p[4]`` on PCLKT7_0 or PCLKT2_0, through ECLKSYNCB
     - edge clock 1 of bank 7 or bank 2
     - IDDRX2F cells of the receive lanes
   * - ``pN_rx_clk``
     - 125 MHz
     - CLKDIVF (divide by 2) of ``pN_rx_eclk``
     - primary
     - receive lanes up to the lane FIFO, DELAYF control

The configuration-flash clock is a register output in ``cpu_clk`` driven onto
MCLK through USRMCLK, at most 12.5 MHz, and the SPI host clock ``spi_sck`` (at
most 12.5 MHz) is sampled as data. Neither clocks any register.

PLL settings
------------

The settings below are those of the pin check image, which nextpnr placed and
routed with every clock met (pin check run, seed 1). Every output uses the
zero-phase setting CPHASE = DIV - 1 and FPHASE = 0, the convention of the
Trellis PLL calculator. All PLLs use the CLKOP feedback path with CLKI_DIV = 1,
so the phase detector runs at 50 MHz.

.. list-table::
   :header-rows: 1

   * - PLL (nextpnr site)
     - CLKFB_DIV
     - VCO
     - Output
     - DIV
     - CPHASE
     - Frequency
   * - LRC (EHXPLL_LR)
     - 2
     - 600 MHz
     - CLKOP ``sys_clk``
     - 6
     - 5
     - 100 MHz
   * -
     -
     -
     - CLKOS ``fio_clk``
     - 3
     - 2
     - 200 MHz
   * -
     -
     -
     - CLKOS2 ``ecc_clk``
     - 8
     - 7
     - 75 MHz
   * -
     -
     -
     - CLKOS3 ``cpu_clk``
     - 12
     - 11
     - 50 MHz
   * - ULC (EHXPLL_UL), URC (EHXPLL_UR)
     - 5
     - 500 MHz
     - CLKOP ``pN_tx_eclk``
     - 2
     - 1
     - 250 MHz

The PLL sites are fixed with BEL attributes (X124/Y94/EHXPLL_LR,
X1/Y4/EHXPLL_UL, X125/Y4/EHXPLL_UR). nextpnr ignores a LOC attribute on
EHXPLLL and, left free, placed the three PLLs on the wrong corners.

Only CLKOP and CLKOS of a PLL reach an edge clock, and only on the PLL's own
side. Tried in nextpnr, with the result matching the ECLK mux tables of the
Trellis database:

.. list-table::
   :header-rows: 1

   * - PLL
     - Edge clocks of banks 7 and 6
     - Edge clocks of banks 2 and 3
   * - ULC, LLC
     - routed
     - refused
   * - URC, LRC
     - refused
     - routed

``fio_clk`` comes from the odd divider 3. Its duty cycle matters to the strobe
widths and is an assumed figure in the flash interface budget.

Link clocking
-------------

Each port bank has two edge clocks, and nextpnr placed them as ECLKSYNC0 for
transmit and ECLKSYNC1 for receive in both banks. The CLKDIVF cells are CLKDIV0
and CLKDIV1 of the same side.

The forwarded transmit clock is made by an ODDRX2F on ``pN_tx_eclk`` with the
pattern 1, 0, 1, 0, which puts its edges on the bit boundaries of the lanes. To
centre it, its pad is driven through a DELAYG set to 40 taps (DEL_MODE
USER_DEFINED, DEL_VALUE 40), about 1 ns or a quarter period of 250 MHz with an
assumed tap of 25 ps. A 90 degree PLL output on a second edge clock is not
possible, because the receive clock holds the other edge clock of the bank, and
nextpnr refused a third. The exact phase is not critical: the receiver trains
the DELAYF of each lane over its 128 taps to the centre of the eye, which
covers the 2 ns bit period if a tap is at least 16 ps.

ODDRX2F and IDDRX2F need the edge clock and its CLKDIVF output to start in a
known phase. Each port therefore stops the edge clock (ECLKSYNCB STOP),
resets and releases the CLKDIVF and the gearing cells while it is stopped,
and then lets it go, as Lattice's technical note "ECP5 and ECP5-5G High-Speed
I/O Interface" describes. The transmit sequence runs on ``pN_tx_pll_clk``
at each release of the port's external reset, which follows the lock of its
PLL, and the receive sequence on ``pN_word_clk`` whenever the forwarded clock
starts or returns (Link lanes, section Start-up sequence). The note was not
consulted for this design, so the order and the step lengths were not
checked against it.

The transmit sequence needs a clock that keeps running while the edge clock
is stopped, and inside the lane unit only the PLL output itself does. It
therefore clocks about ten flops of each port at 250 MHz on a primary clock
of its own. In a probe run outside the repository's flow, the pin check
image with a counter of the same size on each port PLL, driving STOP and RST,
was placed, routed and packed by nextpnr (seed 1) and ecppack. Both PLL
outputs reached their edge clock and a global clock, and the counters ran at
382 and 569 MHz.

Timing
------

``constraints/recorder.lpf`` gives the frequency of ``ref_clk`` and of the
forwarded receive clocks only. nextpnr derives the constraint of every PLL and
CLKDIVF output from them and times each clock at the frequency of the table
above (its report names them ``$glbnet$sys_clk``, ``$glbnet$word_clk[0]`` and so
on). Each unit's chapter records its out-of-context timing, taken a third
above its clock. The frequencies reached on the whole device are recorded in
"Floorplan", section Timing results, and the routed delays of the crossings
against their bounds in the run record of each place-and-route run.

Crossings
---------

Every crossing is a Gray-pointer FIFO, a request and acknowledge handshake, or
a two-flop synchronizer on a quasi-static or single-bit signal. nextpnr treats
all clock pairs, including the related outputs of the LRC PLL, as unrelated: it
reports the largest routed delay of each pair ("Max delay" in its log) and does
not time it. Each crossing's bound below is therefore checked against that
report for the full design.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Mechanism
     - Bound on routed delay
   * - Lane FIFO
     - ``pN_rx_clk``, ``pN_word_clk``
     - Gray-pointer FIFO after deskew, one per port
     - 8 ns
   * - Clock presence
     - ``pN_rx_clk``, ``pN_word_clk``
     - toggle flop, two-flop synchronizer
     - 8 ns
   * - Receive reset
     - ``pN_word_clk``, ``pN_rx_clk``
     - two-flop synchronizer while the forwarded clock runs, reset
       synchronizer with asynchronous assertion once it has stopped
     - 8 ns
   * - Transmit start-up
     - ``pN_word_clk``, ``pN_tx_pll_clk``, both ways
     - two-flop synchronizers (hard reset in, done out)
     - 4 ns
   * - Gearing resets
     - ``pN_tx_pll_clk`` to the ODDRX2F cells, ``pN_word_clk`` to the
       IDDRX2F cells
     - changes only while the edge clock and its divided clock are stopped
     - the destination's period
   * - VC receive buffers
     - ``pN_word_clk``, ``sys_clk``
     - dual-clock EBR, Gray write and commit pointers
     - 8 ns
   * - Playback transmit FIFO
     - ``sys_clk``, ``pN_word_clk``
     - Gray-pointer FIFO
     - 8 ns
   * - Decoder request and correction FIFOs
     - ``sys_clk``, ``ecc_clk``, both ways
     - Gray-pointer FIFOs
     - 10 ns
   * - Register bus and counter snapshots
     - ``cpu_clk``, every other core and word domain, both ways
     - request and acknowledge, data held until acknowledged
     - the faster clock's period
   * - Register-controlled resets
     - ``cpu_clk``, port, channel and ecc domains
     - register bus write, synchronized by the target domain
     - the target clock's period
   * - External reset and PLL locks
     - pin and lock outputs, every domain
     - one reset synchronizer per domain
     - the domain's period
   * - Strobe patterns, write data and channel reset
     - ``sys_clk``, ``fio_clk``
     - related clocks at 1:2, captured at the ``fio_clk`` edge 5 ns after the
       launching ``sys_clk`` edge
     - 4.0 ns
   * - Read samples
     - ``fio_clk``, ``sys_clk``
     - related clocks at 1:2, launched at the ``fio_clk`` edge 5 ns before the
       capturing ``sys_clk`` edge and held for two ``fio_clk`` cycles
     - 4.0 ns
   * - Flash R/B#
     - pin, ``sys_clk``
     - input register and one more flop
     - none (asynchronous input)
   * - SPI host pins
     - pin, ``cpu_clk``
     - two-flop synchronizers, SCK at most 12.5 MHz, at least four samples
       per SCK period
     - none (asynchronous input)
   * - ``cfg_miso``
     - pin, ``cpu_clk``
     - sampled a full ``cpu_clk`` cycle after the MCLK edge that launches it
     - none (timed by the MCLK rate)

A Gray pointer is bounded by the period of the faster clock, so that at most
one pointer bit is in flight when the far side samples. The bound for a
synchronizer keeps most of the destination period for resolution. The
crossings between ``sys_clk`` and ``fio_clk`` are the only ones between related
clocks. A
``fio_clk`` register that takes a value from ``sys_clk`` loads only at the
``fio_clk`` edge in the middle of the ``sys_clk`` cycle, with an enable from a
phase flag in ``fio_clk``. Its setup budget is 5 ns less the assumed skew of
0.3 ns between the two clocks at their sinks and the register setup, which the
4.0 ns bound covers, and the next launch comes 5 ns after the capture, so hold
is not at risk. Read samples cross the other way under the same rule, launched
at the ``fio_clk`` edge in the middle of a ``sys_clk`` cycle. The channel
testbench must assert that these registers load only in the ``fio_clk`` cycle
whose phase flag is set.

In the pin check run (seed 1) the largest routed crossing delays were 0.94 ns
(``p1_rx_clk`` to ``p1_word_clk``), 1.58 ns (``sys_clk`` to ``fio_clk``),
1.14 ns (``fio_clk`` to ``sys_clk``) and 2.47 ns (``cpu_clk`` to ``fio_clk``).
Those paths are test logic, so the bounds still have to be checked on the full
design.

Resets
------

Every domain has an active-high reset that is synchronous to its clock, driven
by a reset synchronizer of its own (Units and interfaces, section Conventions). The resets
differ in what asserts them and in how they assert.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Assertion
     - Domains
   * - External
     - ``reset_n`` low, or the LRC PLL out of lock
     - asynchronous, released on each domain's clock
     - all
   * - Transmit PLL of port N
     - port N's transmit PLL out of lock
     - asynchronous, released on ``pN_word_clk``
     - ``pN_word_clk``, retained link state included, and through the receive
       reset ``pN_rx_clk``, so the other port keeps recording
   * - Receive of port N
     - loss of the forwarded clock, the port N reset or a retrain request
     - asynchronous for a lost clock, otherwise through a synchronizer on
       ``pN_rx_clk``; released on ``pN_rx_clk`` once the clock has run
       without a gap for 1,024 word clock cycles
     - ``pN_rx_clk``
   * - Port N
     - processor register
     - synchronous on ``pN_word_clk``, assert and release
     - ``pN_word_clk`` and, through the receive reset, ``pN_rx_clk``
   * - Channel C
     - processor register
     - synchronous on ``sys_clk``, carried to ``fio_clk`` over the related
       crossing
     - the channel's logic in ``sys_clk`` and ``fio_clk``
   * - ecc
     - processor register
     - synchronous on ``ecc_clk``, assert and release
     - ``ecc_clk``

The register-controlled resets (port, channel, ecc) are asserted and released
synchronously on the target clock, and only after updates to retained state
are blocked. The external reset asserts asynchronously, and so does the
receive reset when the forwarded clock has stopped.
``sys_clk``, ``fio_clk`` as a whole and ``cpu_clk`` have no reset of their own,
so a reset that reaches the switch, the file engine or the processor is an
external reset.

What each reset does alone:

* **External reset.** Every domain is cleared, retained link state included.
  A port that comes up after it reports COLD at link initialization
  (Link layer, section Link initialization).
* **Receive reset of port N.** The aligners, deskew and lane FIFO write side of
  port N are cleared. The lane FIFO is reset as a whole, so its read side in
  ``pN_word_clk`` holds its pointer and reports no word until both sides are
  out of reset. ``lane_up`` is low throughout, the port retrains, and the other
  port and the flash side keep running.
* **Port N reset.** The lane layer and the data link of port N return to
  initialization. The retained state listed in Link layer, section Retained
  state, is kept, and its updates are held off while the reset is asserted.
  The VC buffers keep their words and pointers, and their read side in
  ``sys_clk`` drops ``vc_ready`` for the length of the reset, because the
  switch's read pointers are retained state too. The playback transmit FIFO is
  reset as a whole, and the playback engine issues the lost words again.
* **Channel C reset.** The command sequencer, the strobe patterns and the I/O
  registers of channel C are cleared. CE# goes high, WP# low, the DQ drivers
  off, and WE# and RE# stay high (see below). The flash may still be busy with
  an operation, so the file engine sends RESET (operation 4) to every die of
  the channel before any other command (File engine, section Channel reset).
  Die queues and slots belong to the file engine and are not
  touched.
* **ecc reset.** Both decoders are cleared. The request and correction FIFOs
  are reset as a whole, both pointers held until both sides are out of reset,
  and every sector whose correction had not completed is requested again from
  ``sys_clk``.

No port accepts a transfer while the logic behind it is in reset. Every ready
that a unit in reset drives is low, and the crossings carry a reset across by
handshake, so that the far side of a crossing refuses transfers too: the VC
buffer read side drops ``vc_ready``, a channel in reset drops ``cmd_ready`` and
``cpl_valid``, and the decoder FIFOs refuse requests from ``sys_clk``.

The register bus crossing ends an access with ``reg_error`` when the target
domain enters reset, or when no acknowledge arrives within 256 ``cpu_clk``
cycles. It then resynchronizes its request and acknowledge handshake before the
next access, so that a late acknowledge from the target is ignored
(Units and interfaces, section Register bus).

A reset ODDRX1F drives 0, which is an active WE# or RE#. The strobe cells
therefore never use their RST input. Their pattern registers reset to all ones,
so both strobes stay high through a channel reset and until the first
transfer.
