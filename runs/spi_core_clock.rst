Lowest core_clk for SPI
=======================

The interface and the integration notes said that SPI answers reads from a ``core_clk`` of 25 MHz and that the first frame may start 200 ns after ``rst_n`` rises. Three cycle counts decide both figures:

- The SPI frame logic stays blocked until the core has seen ``spi_csn`` high. That happens on the sixth core edge after ``rst_n`` rises (three for the core reset, two for the chip-select synchroniser, one for the block flop), 5 to 6 core periods after the release, and on the third core edge after ``spi_csn`` rises when the core is already running.
- A read's answer leaves the core on the fourth core edge after the request toggle is first sampled, so at most 5 core periods after the request's SCK edge.
- The answer must be in the SCK domain's first synchroniser flop by the fourth SCK edge after the request, 200 ns at 20 MHz, to be shifted out with the next byte.

At 25 MHz the answer takes up to 200 ns and meets the SCK edge exactly, and the block clears up to 240 ns after the release. We therefore set the lowest ``core_clk`` to 40 MHz, where the answer takes at most 125 ns. The first frame after a reset may start 8 core periods after the release, with ``spi_csn`` high for the 4 core periods before it, which gives two core periods over the six, or one over the three.

Runs
----

``d14_spi`` is a scratch Icarus testbench around ``girder`` (not kept) with the host of the project bench's timing: 50 ns SCK, 25 ns lead, data and chip-select rise 20 ns after falling SCK. Each case ran at 40 phases of the first core edge, evenly spread over one core period.

==================================================================  ==============  ==============
case                                                                25 MHz          40 MHz
==================================================================  ==============  ==============
write burst 200 ns after a reset (the old rule)                     15 of 40 fail   pass
write burst 5 core periods after a reset                            15 of 40 fail   pass
write burst 8 core periods after a reset                            pass            pass
reset ends 100 ns before chip select rises, next burst 50 ns later  40 of 40 fail   pass
the same, the reset ending 30 or 5 ns before                        40 of 40 fail   40 of 40 fail
the same three, with the rules of 8 and 4 core periods              pass            pass
burst reads of ``SCALE0`` to ``SCALE7``, ``ID`` and ``VERSION``     5 of 40 fail    pass
==================================================================  ==============  ==============

At 25 MHz (period 40 ns in the log) the failing phases read the burst one bit late (``CTRL`` 0x00, ``CHANNEL_ENABLE`` 0xFF) or every byte one byte late:

::

   FAIL period 40.00 phase 0.00 test 1: byte 0 of read at 0x04 is 0x00, want 0x00000007
   FAIL period 40.00 phase 1.00 test 3: byte 1 of read at 0x08 is 0x00, want 0x00000001

The project bench's ``+test=spi`` frames its first write 200 ns after ``rst_n`` rises. It passes at ``+period_ns=25`` (run ``d14_spi_bench40``, 40 MHz) and fails one check at ``+period_ns=40`` (run ``d14_spi_bench25``, 25 MHz):

::

   CHECK FAIL 159491.0 ns: CHANNEL_ENABLE written in the first frame after reset is 0xff, expected 0x81
   BENCH FAIL 1 failed checks in spi

Open: the bench's fb_wrap run still drains the frame buffer with ``core_clk`` at 40 ns (25 MHz), below the figure, and was not changed here. No timing run was made for these figures.
