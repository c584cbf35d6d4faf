Recorder controller
===================

The recorder controller takes up to sixteen virtual-channel streams from two
source-synchronous links, gathers each stream into 4 KB pages in a block-RAM
pool, protects every 1,024-byte sector with a BCH code and writes the pages
across eight ONFI channels of four targets each. Pages are read back for
playback of named files and for scrubbing, corrected by two shared decoders
and sent out on a link. A small processor owns the file directory, the
bad-block tables and the registers that the spacecraft reads over SPI. The
device is an LFE5U-85F, speed grade 8, in the CABGA554 package.

The image records 160 MB/s, plays back 40 MB/s and scrubs 16 MB/s at the same
time. A later image takes a 32-bit-per-sector code in the same device, pins,
clocks, page layout and register map, and still reads pages written with the
24-bit code.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Document
   * - Link lanes
     - 2
     - ``pN_rx_clk``, ``pN_word_clk``
     - lanes.rst
   * - Data link
     - 2
     - ``pN_word_clk``, ``sys_clk``
     - datalink.rst
   * - Page-buffer switch
     - 1
     - ``sys_clk``
     - switch.rst
   * - ONFI channel with sector encoder
     - 8
     - ``sys_clk``, ``fio_clk``
     - channel.rst, encoder.rst
   * - Sector decoder
     - 2
     - ``ecc_clk``
     - decoder.rst
   * - File, remap and scrub engine
     - 1
     - ``sys_clk``
     - file_engine.rst, scrub.rst
   * - Playback engine
     - 1
     - ``sys_clk``, ``pN_word_clk``
     - playback.rst
   * - Control processor, SPI host port, registers
     - 1
     - ``cpu_clk``
     - processor.rst, registers.rst

Specification
-------------

.. toctree::
   :maxdepth: 1

   link
   page
   units
   registers
   interface
   clocks
   pins
   floorplan
   flash
   flash_timing
   budgets
   lanes
   datalink
   switch
   channel
   encoder
   decoder
   decoder_tests
   read_path_tests
   file_engine
   scrub
   playback
   processor
   firmware
   configuration
   protocol_models
   model
   iss
   flash_model
   link_partner
   verification
   testbench
   planted_faults
   crossings
   design_review
