Interface
=========

This chapter gives what is seen at the chip's pins and registers: pin timing, the SPI frame, the register map, the record format and the window word, the resets, and the outcome wherever two requests meet on one address or resource. The pinout and pad order are in the specification's *Ports and pads*.

Pins
----

=================  ===  ====================================================================================
pin                dir  timing
=================  ===  ====================================================================================
``core_clk``       in   120 MHz (8.333 ns), 40 ns in scan shift
``rst_n``          in   asynchronous, low active, at least 200 ns low
``smp_clk``        in   25 MHz (40 ns), forwarded with the data
``smp_vld``        in   valid beat; with ``smp_iq``, ``smp_ch[2:0]``, ``smp_d[11:0]`` at most 18 ns after rising ``smp_clk`` at the pin and held until it (minimum input delay 0)
``smp_iq``         in   0 for the I beat, 1 for the Q beat of a pair
``smp_ch``         in   channel of the beat
``smp_d``          in   12-bit sample, two's complement
``spi_sck``        in   20 MHz (50 ns), stopped low between frames (mode 0)
``spi_csn``        in   low active chip select, at most 20 ns after falling ``spi_sck``
``spi_mosi``       in   at most 20 ns after falling ``spi_sck``, sampled on the rising edge
``spi_miso``       out  launched on rising ``spi_sck``, valid at most 25 ns later into 10 pF; high impedance while ``spi_csn`` is high
``irq``            out  level, high while the interrupt is enabled and a committed record is at the read pointer
``sts[7:0]``       out  levels, the ``STATUS`` register
``tst_mode``       in   0 in functional use
``tst_se``         in   scan enable, 0 in functional use
``tst_bist``       in   a rising edge starts BIST, and so does a high level when ``rst_n`` rises; 0 in functional use
``tst_si[5:0]``    in   scan inputs, 10 ns after the shift clock's rising edge
``tst_so[5:0]``    out  scan outputs, valid 10 ns before the next rising edge at the tester
=================  ===  ====================================================================================

``irq`` and ``sts`` settle within 20 ns of their registers. They are levels read by software and carry no relation to any clock at the host. ``spi_miso`` is driven within about 15 ns of a falling ``spi_csn`` at the slow corner and released within the same time after a rising one.

Sample port
-----------

Each rising ``smp_clk`` with ``smp_vld`` high takes one beat. A pair is an I beat (``smp_iq`` low) followed by a Q beat of the same channel, with any number of idle cycles between them. The outcome of every other sequence is:

==================================================================================  ==============================================================
sequence                                                                            outcome
==================================================================================  ==============================================================
Q beat with no I before it                                                          dropped, one error counted
I beat after an I beat                                                              the first is dropped and counted, the second starts a new pair
channel change between the I and the Q beat                                         the pair is dropped and counted
beats while ``rst_n`` is low or before the fourth ``smp_clk`` edge after it rises   ignored, nothing counted
==================================================================================  ==============================================================

Every dropped pair sets ``STATUS.6`` and increments ``ERROR_COUNT``. A channel's samples must arrive in order and without pauses, and every channel takes one pair every 2.5 us at the nominal rate. A SIC lane that holds a channel is freed only when the window writer overtakes the lane's resume point, so a channel whose pairs pause keeps its lane until they resume. The port carries 12.5 M pairs per second, about four times what eight channels need.

SPI frame
---------

The interface is mode 0, MSB first. A frame is a command byte (bit 7 set for a read, bits 6:0 the address), for reads one turnaround byte, and then any number of data bytes. The address increments after every data byte and wraps from 0x7F to 0x00, except at ``FB_DATA``, which pops one byte of the frame buffer per read. A write takes effect a few core cycles after the eighth rising edge of its data byte, so a frame cut inside a data byte writes nothing for that byte. ``spi_miso`` is 0 outside data bytes. Chip select must stay high for at least 50 ns between frames, and the first rising edge must come at least 25 ns after chip select falls. SPI needs a ``core_clk`` of at least 40 MHz. The answer to a read leaves the core 4 core cycles after the request's toggle is first sampled, so at most 5 core periods after the request, and it must be ready 4 SCK periods (200 ns) after the request. At 40 MHz that is 125 ns, which leaves 3 core periods of margin.

Registers
---------

=======  ====================  ====  ==============================================================
address  name                  acc   contents
=======  ====================  ====  ==============================================================
0x00     ``ID``                r     0x47
0x01     ``VERSION``           r     0x01
0x02     ``STATUS``            r     the ``sts`` pins: 0 ready, 1 frame buffer not empty, 2 overflow (sticky), 3 any lane busy, 4 BIST done, 5 BIST fail, 6 sample-port error (sticky), 7 SIC request dropped (sticky)
0x03     ``STICKY_CLEAR``      w     a 1 in bit 2, 6 or 7 clears that ``STATUS`` bit alone, and the counters are kept
0x04     ``CTRL``              rw    0 interrupt enable, 1 SIC enable, 2 live demodulator enable; bit 7 ``bist_start`` (write 1, reads 0)
0x05     ``CHANNEL_ENABLE``    rw    one bit per channel, reset 0xFF
0x08+c   ``SCALE<c>``          rw    bits 2:0 the shift of channel ``c``, reset 4
0x10     ``BIST_CTRL``         rw    bits 3:0 macro for the self-check (10 to 15 select none), bit 4 self-check enable
0x11     ``BIST_FAIL_LO``      r     fail bits of macros 0 to 7
0x12     ``BIST_FAIL_HI``      r     fail bits of macros 8 and 9 in bits 1:0
0x14     ``OVERFLOW_COUNT``    r     saturating count of dropped records
0x15     ``DROP_COUNT``        r     saturating count of dropped SIC requests
0x16     ``ERROR_COUNT``       r     saturating count of dropped sample pairs
0x18     ``RECORD_WORDS``      r     length in words of the record at the read pointer, 0 while none is committed
0x1A     ``PASS_MAX_LO``       r     bits 7:0 of the longest whole-window pass in cycles since reset, shorter first passes after a reset or BIST included
0x1B     ``PASS_MAX_HI``       r     bits 11:8 of it in bits 3:0
0x1C     ``LANE_STATUS``       r     bit ``l`` lane ``l`` holds a channel, bit ``4+l`` lane ``l`` is in a pass
0x20     ``FB_DATA``           r     pops the next byte of the record at the read pointer (bits 7:0 of each word first); reads 0 and pops nothing while none is committed
=======  ====================  ====  ==============================================================

Other addresses, and the bits that the table does not name (``CTRL`` 6:3, ``SCALE<c>`` 7:3, ``BIST_CTRL`` 7:5), read 0 and ignore writes. Reset values are 0 unless the table says otherwise. While ``CTRL.2`` is clear no channel is demodulated, and while a bit of ``CHANNEL_ENABLE`` is clear its channel is not. The channel's live telegram then ends and an open record is closed as aborted, but its samples are still counted and written to its window, so timestamps run on. ``irq`` is high while ``CTRL.0`` is set and a committed record is at the read pointer. ``sts[0]`` (ready) is high when the core is out of reset and no BIST run is in progress.

Records
-------

The frame buffer holds one record per decoded block, in the order in which the blocks started. A record is a header word, a timestamp word and up to four payload words, read over ``FB_DATA`` as bytes, bits 7:0 of each word first. The host reads ``RECORD_WORDS`` and then that many words.

=======  ==========================================================================================
word     contents
=======  ==========================================================================================
0        header: bit 31 committed (always 1 as read), 30:28 length in words (2 to 6), 27 source (0 live, 1 residual), 26:25 lane (0 in live records), 24:22 channel, 21 mode (0 T, 1 C), 20 CRC good, 19 aborted, 18:15 block index modulo 16 (L = 250 to 255 gives 17 blocks), 14:10 data bytes (0 to 16), 9:8 zero, 7:0 level (the block's amplitude estimate)
1        timestamp: sample index of the first sample of the block's first data chip (for block 0 that of the L-field), within two samples
2 to 5   data bytes in order, byte ``k`` of the block in bits ``8(k mod 4)+7 .. 8(k mod 4)`` of word ``2 + k/4``; CRC bytes are not stored
=======  ==========================================================================================


An aborted record carries the committed bit, its length, its source, lane or channel and the aborted bit. The other header fields are 0. The timestamp and payload words hold what was written before the abort, and are undefined where nothing was. A record is aborted when its block stalls for about 2 ms (a timeout of 229,376 to 262,144 core cycles), when its telegram is preempted by a stronger one, or when its writer opens a new record first.

Window word
-----------

Every window macro holds its channel's last 512 chips, one chip period of four samples per word. The sample with index ``n`` of a channel (counted from reset or the end of BIST) lies in word ``n[10:2]`` at position ``n[1:0]``, and position ``k`` occupies bits ``16k+15 .. 16k`` as ``{I[7:0], Q[7:0]}``. The window is not visible to the host. Samples are scaled from 12 to 8 bits with the channel's ``SCALE`` shift ``s``: ``y = sat8((x + 2^(s-1)) >>> s)``, and ``y = sat8(x)`` for ``s = 0``.

Resets
------

==========================  =================================================================================================
reset                       effect
==========================  =================================================================================================
``rst_n`` low               the whole chip, registers included, returns to its reset state. No sample beat, SPI bit or BIST start is taken while it is low. A frame that was running when it fell is ignored to its end, and the first frame after it is the one that starts with the next falling ``spi_csn``.
``spi_csn`` high            the SPI frame logic alone is cleared, so a frame cut at any bit is forgotten and the next one starts clean. The core goes on.
BIST start                  the window writer, both demodulators, the lane and the frame-buffer pointers are cleared and held until the run ends. Samples are dropped meanwhile, the frame buffer reads as empty, and the registers, counters, stickies and the SPI work on. After the run every channel's sample index starts again at 0.
==========================  =================================================================================================

``rst_n`` must be low for at least 200 ns. Every flop is cleared asynchronously, so no clock needs to run meanwhile. The core runs from its third ``core_clk`` edge after the release, the sample domain from its second ``smp_clk`` edge, and the sample port takes beats from its fourth ``smp_clk`` edge, at most 160 ns after the release. The SPI frame logic stays blocked until 5 to 6 core periods after the release, so the first frame may start 8 core periods after it (67 ns at 120 MHz, 200 ns at 40 MHz). Chip select must also have been high for 4 core periods before that frame, which the 50 ns gap between frames covers from 80 MHz up.

Where requests meet
-------------------

========================================================  ======================================================================================================
case                                                      outcome
========================================================  ======================================================================================================
sample write and a lane's write-back on one window word   the sample is kept; a write-back to a word written by the sample writer after the lane read it is dropped
sample write and a lane access in one cycle on a window   the sample write goes first; the lane access waits one cycle, the lane leaves one read slot empty, and every lane access until that slot reaches the port is granted one cycle late
BIST and any access on a macro                            BIST owns every macro from one idle cycle before ``A_BIST_EN`` rises to one after it falls; nothing else is issued then
BIST start during traffic                                 the records not yet read are discarded; after the run the host reads only records of blocks that started after it
lane readback and host read of one record                 both read committed words that never change, so the order does not matter; the record is freed only when both are done
SPI read of ``FB_DATA`` while a record commits            a read before the record is readable (7 cycles after its close, 8 where a writer command takes the header read's cycle) returns 0 and pops nothing; the next read returns the header's first byte
frame cut inside an ``FB_DATA`` byte                      a byte of which at least one bit was clocked out is popped and lost, and a byte whose first bit was only driven is not popped
two frame-buffer accesses on one macro in one cycle       one access per cycle in the order writer command, host prefetch, lanes; a read never overtakes a write accepted before it
writer opens a record while one is open                   the old one is closed as aborted first, even when the new one finds no room
SIC request and no free lane                              the request is dropped, ``DROP_COUNT`` and ``STATUS.7`` count it and the record's hold is released
sticky clear and a new event in one cycle                 the flag stays set
SPI write to ``CTRL.bist_start`` while BIST runs          ignored
========================================================  ======================================================================================================
