Configuration images and boot
=============================

The configuration flash holds a golden image and a primary image in the ECP5
multiple-boot layout. The golden image is loaded at power-up and starts the
primary only under the boot rule below, so a primary that fails to configure,
hangs or fails its own checks leads back to the golden image and is not
started again until the host confirms a new one. The processor reaches the
flash through its SPI master (CFG_DATA and CFG_CONTROL) on the bank 8 pins,
with the clock driven onto MCLK through USRMCLK ("Control processor",
section "Configuration flash"). The firmware writes only the primary region
and the boot-state sector.

Flash layout
------------

The layout needs a 128 Mbit (16 MB) flash with 64 KB sectors and 256-byte
pages, and 3-byte addresses. The part is not chosen. "Pin plan", section
"Configuration bank", assumes a 3.3 V part.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
     - Next image
   * - 0x00_0000
     - golden image (image 0)
     - 0x40_0000
   * - 0x40_0000
     - primary image
     - 0x00_0000
   * - 0x80_0000
     - copy of the golden image, target of the jump record
     - 0x40_0000
   * - 0xFE_0000
     - boot-state sector, 4,096 records of 16 bytes
     -
   * - 0xFF_0000
     - jump record to 0x80_0000, as ecpmulti writes it
     -

Each image slot is 4 MB. An uncompressed bitstream holds the frames of the
LFE5U-85F and the block-RAM initialization, a little over 2.3 MB in the
images runs below, and is placed 256 bytes into its slot, as ecpmulti does.
The next-image address is the bitstream's BOOTADDR setting, which holds
address bits 23:16, so every image starts on a 64 KB boundary.

Device behaviour relied on
--------------------------

The design relies on the following behaviour of the device's configuration
engine, as the project understands the Lattice technical note "LatticeECP3,
LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature". The
note was not available when this chapter was written, so these are
assumptions, and no section of the note is named for them.

* At power-up the device loads image 0 at address 0 of the flash.
* A low pulse on PROGRAMN makes a configured device load the next image of
  the multiple-boot chain, the image at the BOOTADDR of the image that ran.
* A configuration that fails, for example on a CRC error, falls back to the
  golden image through the jump record at the end of the flash.
* The 20.48 us pulse of the watchdog is long enough for PROGRAMN. The
  minimum low time was not checked ("Control processor", section
  "Watchdog").
* After configuration the master SPI pins become user pins and MCLK is
  reached through USRMCLK, with the master SPI port not kept by the
  bitstream settings.

ecpmulti (Project Trellis 1.4) sets BOOTADDR of every input to the address of
the next input and of the last one back to 0. Its golden option also places
the golden copy into that chain, so the image after image 0 would be the
golden copy. The layout therefore takes the chain of a run without the golden
option and adds the jump record of a second run, which puts a golden copy at
0x80_0000.

Boot rule
---------

The firmware keeps a boot-state record in the boot-state sector. The golden
image decides at start-up from the newest record, and the primary confirms
itself. A start of the primary is a reload: the golden image stops feeding
the watchdog, which pulses PROGRAMN through ``cfg_reload_n`` 2^26
``cpu_clk`` cycles (1.34 s) later, and the device loads the image at the
golden image's BOOTADDR, the primary. The primary's BOOTADDR is the golden
image, so any reload of the primary returns to the golden image.

.. list-table::
   :header-rows: 1

   * - Newest record
     - Golden image at start-up
     - Primary image at start-up
   * - untried
     - records tried, then starts the primary
     - confirms
   * - confirmed
     - records tried, then starts the primary
     - stays confirmed
   * - tried
     - stays, serving commands
     - confirms
   * - writing
     - stays
     - confirms
   * - none (no valid record)
     - stays
     - confirms

The primary confirms when its self-checks of the firmware chapter pass: it
records confirmed, unless the newest record already says so, and writes BOOT
bit 1. Then it feeds the watchdog and runs. When a check fails it stops
without feeding the watchdog, and the reload 1.34 s later brings back the
golden image, which finds the record tried. A primary that hangs is left in
the same way, and a primary that fails to configure falls back to the golden
image at once. A confirmed primary is tried again at every power-up, and a
primary that failed once is not started again.

IMAGE_WRITE records writing before its first write, so a half-written primary
is never started. IMAGE_CONFIRM records untried and reloads, so the golden
image tries the new primary once.

Note that the host must not write WATCHDOG while the golden image waits for
the reload, because that would hold off the start of the primary.

Boot-state record
~~~~~~~~~~~~~~~~~

Records are appended from slot 0 of the sector at 0xFE_0000, each in one page
program of 16 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - 0x544F_4F42, little-endian
   * - 4 to 7
     - sequence number, one more than the record before
   * - 8 to 11
     - state: 1 untried, 2 tried, 3 confirmed, 4 writing
   * - 12 to 15
     - checksum of the first three words (firmware chapter, section "Build")

The written slots form one run from slot 0, so the firmware finds the first
erased slot by halving (12 reads of a first word). The newest of the last
four records whose magic and checksum are right is the state, so a record
torn by a power loss is skipped. With the sector full, the firmware erases it
and writes at slot 0. A power loss between that erase and the next program
leaves no record, and the golden image then stays until the host confirms an
image. ``scripts/flash_layout.py`` writes one untried record into the layout.

Building the images
-------------------

``make images`` builds both images and the flash layout into
``build/fw-images``. It is not part of ``make test`` and is not run in CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
   * - firmware
     - ``make -C fw all``
   * - synthesis, once per image
     - ``flow/synth.tcl`` with ``chparam -set FIRMWARE`` (the image's hex
       file) and ``-set PRIMARY`` (0 or 1) on ``recorder_top`` before the
       hierarchy is built
   * - place and route, both images side by side
     - nextpnr-ecp5 with the options of ``make pnr`` (seed 1, static placer,
       floorplan), then ecppack
   * - chain
     - ``ecpmulti --input golden.bit --input primary.bit --address 0x400000
       --flashsize 128``
   * - jump record
     - ``ecpmulti --input golden.bit --input golden.bit --address 0xC00000
       --golden golden.bit --goldenaddr 0x800000 --flashsize 128``
   * - layout
     - ``scripts/flash_layout.py`` composes ``flash.bin`` (16 MB) and checks
       with ecpunpack that the three images at 0x00_0000, 0x40_0000 and
       0x80_0000 carry the next-image addresses of the table above

Each image is placed and routed as ``make pnr`` does and judged by the same
report script, setup and hold, so an image that misses a clock is not packed
and the layout is not built. The figures are in each image's ``summary.md``
and ``pnr.log``. ``make images-layout-bad`` places the
primary at 0x41_0000 and passes only if ``flash_layout.py`` refuses the
layout.

The golden and primary images differ in PRIMARY (BOOT bit 0) and in the
firmware build. Each one takes a whole-device synthesis and place and route,
and the two run side by side with ``make -j2 images``. The target took 39
minutes on an earlier state of the design, and on the present one a golden
image took 2 hours 22 minutes while the primary's placement did not finish
(see "Images runs").

SPI NOR model
-------------

``tb/spinor`` holds a byte-level C++ model of the flash (``spinor.cpp``) and
a pin-level SystemVerilog wrapper for SPI mode 0 (``spinor_pins.sv``, through
DPI). The firmware tests on the instruction-set model use the byte level and
the boot bench uses the pins.

.. list-table::
   :header-rows: 1

   * - Command
     - Model
   * - 03h READ
     - three address bytes, then data, wrapping at the end of the flash
   * - 0Bh FAST READ
     - as READ after one dummy byte (the firmware does not use it)
   * - 06h WREN, 04h WRDI
     - set and clear WEL at the rise of chip select
   * - 02h page program
     - 1 to 256 bytes, wrapping within the 256-byte page, ANDed into the
       array at the rise of chip select, busy for the program time, WEL
       cleared
   * - D8h, 20h sector erase
     - 64 KB and 4 KB, busy for the erase time, WEL cleared
   * - 05h RDSR
     - bit 0 WIP, bit 1 WEL, repeated while chip select stays low
   * - 9Fh RDID
     - three identification bytes, 0xC2, 0x20, 0x18 unless set

The model reports as an error: a program or erase without WREN (ignored), a
command other than RDSR while busy (ignored), a program of more than 256
bytes, a program that wraps within its page, a program that would set a bit
that is not erased, a chip select that rises within a byte of a write
command (ignored), an unknown command, an address outside the flash, and at
the pins a chip-select edge with SCK high or an SCK phase shorter than
10 ns. MISO changes 7 ns after the falling edge of SCK.

The busy times are assumptions of this model and no part's figures: 0.8 ms
for a page program, 400 ms for a 64 KB erase and 60 ms for a 4 KB erase. The
benches shorten them.

``make -C tb/spinor selftest`` runs 29 byte-level checks, the script
``tests/cases/spinor/program_read.txt`` and the pin-level bench
``spinor_pins_tb``. ``make -C tb/spinor selftest-bad`` runs
``tests/cases/spinor/program_without_wren.txt`` and the pin bench with its
WREN left out, and passes only if both fail. Both targets passed, and both bad
runs failed on the program without WREN.

Boot bench
----------

``make -C tb/boot boot_unconfirmed`` runs the test ``boot_unconfirmed`` of
design review DR-14 in Verilator. The bench has two instances of
``boot_device``, the processor subsystem with the register fabric, the SPI
host port and a read-back stand-in for each other clock domain, built with
PRIMARY 0 and PRIMARY 1. The watchdog is shortened to 2^18 cycles. A
behavioural configuration engine (``config_engine.sv``) reads images through
the flash pins of the NOR model at 50 MHz, copies the program words of a good image
into the program memory of the instance of its kind, clears its data memory
and releases its reset. The instance that is not loaded stays in reset with
its pins released. PROGRAMN is the open-drain OR of the running instance's
``cfg_reload``.

The engine has its own image format. At the image address come 256 bytes of
0xFF, then the marker "RCFG", the kind (0 golden, 1 primary), the next-image
address bits 23:16, two zero bytes, the number of program words, the words,
all little-endian, and the CRC-32 (as zlib computes it) of everything from
the marker on. The jump record at 0xFF_FF00 is "JUMP" and a 24-bit address,
most significant byte first. ``tb/boot/make_flash.py`` writes the flash
content from the firmware hex files in the layout above, with an untried
record. The engine loads image 0 at power-up and the next image on a PROGRAMN
pulse, and falls back to the jump record's image when the marker or the CRC
is wrong.

Each scenario powers the device up, waits until three watchdog periods pass
without a load, checks the loads, the newest record and BOOT as read by the
host over SPI, and then does it all again after a second power-up.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Primary in the flash
     - Loads after the first power-up
     - After the second
   * - ``unconfirmed``
     - the idle image (``jal x0, 0``), which never feeds the watchdog
     - golden, primary, golden. Record tried, BOOT 0
     - golden. Record tried
   * - ``selfcheck``
     - the primary firmware with one bit of its checksum word flipped
     - golden, primary, golden. Record tried, BOOT 0
     - golden. Record tried
   * - ``bad_bitstream``
     - the primary firmware with one payload bit flipped after the CRC
     - golden, primary failed, golden copy. Record tried, BOOT 0
     - golden. Record tried
   * - ``confirmed``
     - the primary firmware
     - golden, primary. Record confirmed, BOOT 3
     - golden, primary. Record confirmed, BOOT 3

Every scenario passed with no flash-model error. ``make -C tb/boot
boot-bad`` runs the confirmed flash against the expectations of
``unconfirmed`` and ``bad_bitstream`` and passes only if both fail, which
they did. A scenario takes 12 to 23 s of wall time for 51 to 66 ms of
simulated time.

Not shown by the simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench shows the firmware's rule and the flash traffic, not the device.
The engine is a model of the assumptions above, so the bench cannot show
that the device loads image 0 at power-up, follows BOOTADDR on PROGRAMN,
falls back through the jump record, or what it does when the golden image
itself is bad. It cannot show the real bitstream format, its CRC or
configuration time, the minimum PROGRAMN low time, how long the device
drives or releases the bank 8 pins around configuration, that USRMCLK drives
MCLK once the device is configured, or the timing of the real flash. The
bench images carry the firmware only, and no real bitstream built by ``make
images`` was loaded into a device.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C fw test``
     - 12 scripts with 303 checks passed, and the 3 bad scripts failed as
       required
   * - ``make -C tb/spinor selftest selftest-bad``
     - 29 checks, one script and the pin bench passed, and both bad runs
       failed
   * - ``make -C tb/boot boot_unconfirmed boot-bad``
     - 4 scenarios passed, and both bad runs failed
   * - ``make images images-layout-bad``
     - see "Images runs" below

Images runs
~~~~~~~~~~~

The first run used the commands of ``make images`` from a script, on a state
of the design whose file list lacked ``rtl/file/file_queue.v``, which was
added by hand. Synthesis took 536 s and 529 s and place and route 1,794 s and
1,826 s, 39 minutes for both images side by side. Both bitstreams were
2,321,785 bytes, and ecpmulti refused the first layout of 2 MB slots because
the golden image overran the primary's address 0x20_0000. With the 4 MB slots
of the table above, the same bitstreams passed every check of
``flash_layout.py``, and a chain with the primary at 0x41_0000 was refused.

The second run was ``make -j2 images images-layout-bad`` on the design with
the decoders, scrub and playback. Synthesis took 13 minutes for each image.
The golden image was placed and routed in 2 hours 9 minutes into a bitstream
of 2,335,693 bytes, with ``word_clk[0]`` at 109.82 MHz against 125 MHz and
``sys_clk`` at 97.08 MHz against 100 MHz, the other seven clocks meeting. The
placement of the primary image stayed in nextpnr's strict legalisation
(``Strict legalising 77087 cells``) for 2 hours 8 minutes and was stopped,
so the target failed after 9,102 s.

The same primary netlist was then placed and routed by hand with seed 2,
which is not the committed seed, in about 2 hours. Its bitstream was also
2,335,693 bytes, with ``word_clk[1]`` at 120.60 MHz, ``word_clk[0]`` at
103.97 MHz and ``sys_clk`` at 82.87 MHz against their targets. The chain of
the seed 1 golden image and the seed 2 primary, with the jump record of the
second run, passed every check of ``flash_layout.py``. The second run and
the seed 2 run used the firmware of the committed sources, and the first run
an earlier firmware. No layout was written to a flash or
loaded into a device.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Place and route
     - Bitstream
     - Layout
   * - first, earlier design
     - 536 s, 529 s
     - 1,794 s, 1,826 s
     - 2,321,785 bytes
     - passed with 4 MB slots
   * - second, golden, seed 1
     - 13 min
     - 2 h 9 min
     - 2,335,693 bytes
     - passed with the seed 2 primary
   * - second, primary, seed 1
     - 13 min
     - stopped in placement after 2 h 8 min
     - none
     - none
   * - second, primary, seed 2
     - the seed 1 netlist
     - about 2 h
     - 2,335,693 bytes
     - passed with the seed 1 golden image
