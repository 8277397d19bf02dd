Girder-SIC specification
========================

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. An external transceiver with eight sector antennas delivers one complex baseband stream per antenna. The chip demodulates every channel in real time and, where two telegrams collide on one channel, recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, about 32,000 standard cells and ten SRAM macros, with its pad ring.

The unit boundaries, record format and register map are in the chapter *Units and interfaces*, the pin timing and the outcome wherever requests meet in *Interface*, the signal processing and its word widths in *Reference model*, and the floorplan, power grid and scan chains in *Floorplan*.

Data flow
---------

- Samples enter on the west edge in the ``smp_clk`` domain, are paired into ``{channel, I, Q}`` and cross to the core through an asynchronous FIFO.
- Every sample is scaled to 8 bits and goes two ways. ``win_wr`` packs four samples into one word of the channel's window SRAM, which holds the channel's last 512 chips, and ``live_dmd`` decodes the channel in real time.
- When a block of the strongest telegram on a channel passes its CRC, ``live_dmd`` raises a SIC request. A SIC lane reads the block's payload back from the frame buffer, re-encodes its chips, regenerates the block's 2-FSK waveform and subtracts it from the window in place.
- The lane's residual demodulator takes each cleaned word as it is written back and decodes the weaker telegram.
- Both demodulators write one record per block into the frame buffer. The host drains it over SPI on the east edge, driven by ``irq``.

Clocks
------

The three clocks are mutually asynchronous. There are no generated or divided clocks.

=============  ============================  ================  ============
clock          source                        func and mbist    shift
=============  ============================  ================  ============
``core_clk``   pad, south-east               8.333 ns          40 ns
``smp_clk``    forwarded by the transceiver  40 ns             40 ns
``spi_sck``    SPI host, east edge           50 ns             40 ns
=============  ============================  ================  ============

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and no clock groups are used. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, with a 5% derate early and late on cells and nets. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, transparent while ``tst_mode`` is high. They gate each SIC lane while it holds no channel.

The crossings are:

- the sample FIFO's Gray pointers and the port-error toggle, from ``smp_clk`` to ``core_clk``, and the core-ready flag back to ``smp_clk``
- the SPI request toggle with its held command, address and data, from ``spi_sck`` to ``core_clk``, and the answer toggle with its held data back
- ``spi_csn`` into the core, which clears the SPI frame block after a reset, and that block back into the SPI frame reset
- ``rst_n`` into each domain's reset synchroniser, and ``tst_bist`` into the core

Modes
-----

=========  ============  ==========  ============  ==========================================================
mode       ``tst_mode``  ``tst_se``  ``tst_bist``  what is timed
=========  ============  ==========  ============  ==========================================================
``func``   0             0           0             every functional path, and the BIST paths that SPI starts
``shift``  1             1           0             scan shift on all three clocks at 25 MHz
``mbist``  0             0           1             BIST of all ten macros at 120 MHz with SPI live
=========  ============  ==========  ============  ==========================================================

With ``tst_mode`` high, clock gates are transparent, every internal reset follows ``rst_n`` directly, and every macro's ``A_MEN`` and ``A_BIST_EN`` are held low.

Resets
------

``rst_n`` asserts asynchronously in every domain. Its release is synchronised by two flops in each of the ``core_clk`` and ``smp_clk`` domains and, in the ``core_clk`` domain, by one registered copy for each unit. The SPI frame logic is cleared asynchronously while ``spi_csn`` is high or ``rst_n`` is low, and after ``rst_n`` has been low it stays cleared until ``spi_csn`` has been high, so its release always comes from a falling ``spi_csn``. That release is timed as a recovery check against the first rising ``spi_sck``, because mode 0 gives no clock edge between frames.

==========================  =====================================  ==================================================================
reset                       clears                                 while it is active
==========================  =====================================  ==================================================================
``rst_n`` low               every flop of the chip but the macros  no sample pair, SPI frame or BIST start is accepted
``spi_csn`` high            the SPI frame logic                    no SPI bit is taken, ``spi_miso`` is high impedance; the core keeps running
BIST (``datapath_hold``)    window writer, demodulator contexts,   samples are dropped, the frame buffer is empty to the host; registers and the SPI keep working
                            lanes, frame-buffer pointers
==========================  =====================================  ==================================================================

The minimum length of ``rst_n`` low is 200 ns. That covers five ``smp_clk`` periods and 24 ``core_clk`` periods, and more than two of each domain's clock edges reach the synchronisers. It does not depend on ``spi_sck``, which is often stopped. The first SPI frame after a reset may start 8 ``core_clk`` periods after ``rst_n`` rises (67 ns at 120 MHz) if ``spi_csn`` has been high for the 4 core periods before it, and the first sample beat 200 ns after it.

Ports and pads
--------------

The die has 68 pads. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and ``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``, which is high impedance while ``spi_csn`` is high. Every output is timed into 10 pF.

======  ==================================================================================  ================================
edge    signal pads                                                                         supply pads
======  ==================================================================================  ================================
west    ``smp_clk``, ``smp_vld``, ``smp_iq``, ``smp_ch[2:0]``, ``smp_d[11:0]`` (18)          VDD, VSS, IOVDD, IOVSS
east    ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``irq``, ``sts[7:0]`` (13)      VDD, VSS, IOVDD, IOVSS
south   ``core_clk``, ``rst_n``, ``tst_mode``, ``tst_se``, ``tst_bist``, ``tst_si[5:0]``,   2 VDD, 2 VSS, IOVDD, IOVSS
        ``tst_so[5:0]`` (17)
north   none                                                                                2 VDD, 2 VSS, IOVDD, IOVSS
======  ==================================================================================  ================================

``smp_clk`` stands in the middle of its edge. ``core_clk`` and ``rst_n`` stand in the south-east, east of the southern window band, so the clock root enters where no macro stands.

Memories
--------

======================================  ========================================  =================  ====================================
instances                               macro                                     size (um)          contents
======================================  ========================================  =================  ====================================
``win_ram0`` to ``win_ram7``            RM_IHPSG13_1P_512x64_c2_bm_bist           784.48 x 191.34    the channel's last 512 chips
``fb_ram0``, ``fb_ram1``                RM_IHPSG13_1P_512x32_c2_bm_bist           416.64 x 191.34    frame-buffer ring, even and odd words
======================================  ========================================  =================  ====================================

The macro area is 1,360,259 um². Pins lie on the bottom edge only, on Metal2 to Metal4, and the obstructions stop at Metal4. Read data arrives 6.4 to 6.7 ns after ``A_CLK`` at the slow corner and up to 7.06 ns with the derate, so ``A_DOUT`` drives only its capture flop, placed within 100 um of the pins. Each macro's ``A_DLY`` is tied to 1.

Units
-----

Sizes are first estimates in IHP cells, buffers aside. ``N_SIC`` is 2 as planned and is set to 1, 2 or 3 after the first synthesis, whichever brings the placed count nearest 32,000.

=================  ==========  ======  ====================================================================
unit               clock       cells   function
=================  ==========  ======  ====================================================================
``smp_rx``         smp_clk     600     pad registers, I and Q pairing, Gray FIFO of 8 entries by 27 bits
``smp_scale``      core        400     per-channel right shift of 0 to 4 bits, rounding and saturation
``win_wr``         core        1,500   four samples to one window word, per-channel 32-bit sample counter
``win_port`` x 8   core        600     one window macro's pins, read capture, arbitration, BIST compare
``live_dmd``       core        8,000   time-shared demodulator and estimator for the eight channels
``sic_lane`` x N   core        6,500   SIC engine and residual demodulator
``fb``             core        1,500   frame-buffer ring over both 512x32 macros
``spi_if``,        spi_sck,    1,500   SPI slave and the register file
``regs``           core
``mbist``          core        1,200   March C- controller for all ten macros
clock, reset,      all         200     reset synchronisers, test-mode control
test
=================  ==========  ======  ====================================================================

Sample port
~~~~~~~~~~~

Each beat is registered on rising ``smp_clk``. ``smp_rx`` pairs an I beat (``smp_iq`` low) with the Q beat that follows it on the same channel. A Q beat with no I before it, an I beat after an I beat, or a channel change between the two beats drops the pair and sets the sticky sample-port error. Eight channels at 400 kS/s give 3.2 M pairs per second, 3.6 M at the mode-T chip-rate tolerance of 12%, and the port carries 12.5 M.

Windows
~~~~~~~

A window word holds one chip period, four samples of ``{I, Q}`` with sample 0 in bits 15:0. ``win_wr`` writes a channel's word once all four samples are in, about every 1,200 cycles. Each ``win_port`` stands at its macro's pin edge, registers the address, data and controls, and captures ``A_DOUT`` in a 64-bit register next to the pins. It grants one access per cycle in the order BIST, sample write, lane. A lane's write-back to a word that the sample writer has written since the lane read it is dropped, so a new chip is never lost.

Live demodulator
~~~~~~~~~~~~~~~~

``live_dmd`` takes at most one sample every 8 cycles (15 M per second), so a channel's context of about 300 bits is written back before that channel's next sample enters, and no forwarding path is needed. Per sample it computes the FSK discriminator ``I[n]Q[n-1] - Q[n]I[n-1]`` and recovers chip timing at four samples per chip, both phase and chip rate. While no telegram is framed, seven search-loop chips decided alike in a row move that loop's next edge half a chip later, because half a chip off a 0101 preamble a frequency offset makes every chip decide the same way and no edge is seen. A sync with one chip wrong holds at most six alike chips in a row, so the move never acts inside a sync that the compare accepts. Also while no telegram is framed, the search loop's period is replaced by half the time between two measured edges into the same chip value, two chips apart, whenever that estimate and the one before it both lie 1/16 of nominal or more from the period and within 1/16 of each other, because at the chip-rate limits the loop alone slips chips through the preamble. Neither move acts on the chip at which the sync compare matches, so a new telegram starts from the loop that decided its sync. A search period more than 1/16 from nominal returns to nominal while the channel is below the squelch. It searches for the mode-T and mode-C syncs of frame format A, frames the blocks from the L-field and checks each block's CRC-16 (polynomial 0x3D65). The sync search stays armed during a telegram, and a sync that is sufficiently stronger preempts the current telegram, so the live telegram is the stronger of two. The preempted telegram's context is handed to the channel's lane as its residual telegram. Per block the context keeps the frequency offset, the timing phase and chip rate, the carrier phase at the block's first sample and the amplitude. Payload bytes go to the frame buffer as they are decided, and a CRC pass raises a SIC request with the channel, the block span, the estimates and the ring address of the block's record.

SIC lanes
~~~~~~~~~

- A lane is taken by a channel at its first request and held until the residual telegram ends, fails or times out. It times out when the window writer overtakes the residual demodulator's resume point, so a channel whose samples stop holds its lane until they resume. A channel holds at most one lane, and its later requests go to that lane.
- A request that finds no free lane, or whose span has left the window, is dropped and counted.
- Before a pass the lane reads the block's payload back from the frame buffer and re-encodes the chips, since no other unit keeps them.
- A pass starts only after ``win_wr`` has written the word that holds the block's last sample, at most 900 cycles after the CRC.
- The first pass of a telegram covers the whole window from the word after the write pointer, 511 words in about 1,030 cycles. After a reset or BIST it covers only the words written since, so it is shorter, and ``PASS_MAX`` counts it too. Later passes run from the residual demodulator's resume point to the block's end.
- While a lane holds a residual telegram and has no request pending, it runs passes with regeneration off from the resume point towards the newest word, at least every 64 words, so the residual demodulator follows the channel after the strong telegram ends. Such a pass stops before the first sample of any live block that is not yet cancelled, and stays one preamble-and-sync length behind the newest word.

The engine reads one word and writes it back later, one word every two cycles with read and write slots interleaved. The latency from a word's read to its write-back is odd and at most 7 cycles, within the 8 that the statement of work allows, and it is exactly 7: the crossbar and the window port each register the lane's request before the macro, the port captures ``A_DOUT``, and the lane's own stages make up the rest. The phase accumulator advances two samples in one cycle. The waveform is regenerated from the preamble, the sync and the block's chips, with the deviation and frequency offset per sample, a sine and cosine table and the amplitude, and is subtracted with saturation. A decision-directed loop tracks carrier phase and amplitude along the block, because a 10 Hz offset error turns the phase by 0.14 rad over a 216-chip block.

A telegram's first and final chip edges are estimates, and their error reaches about 0.08 sample. A sample that lies within 1/8 sample of either estimated edge (from 1/8 before the edge up to, but not including, 1/8 after it) is therefore set to zero in the window instead of being subtracted or left. The error that such a sample leaves is then at most the weaker telegram's own sample there, where a whole sample of the stronger telegram would otherwise remain or be added. Edges between the blocks of one telegram are not guarded, since the stronger telegram goes on at full level on both sides of them.

The residual demodulator has a front end of two samples per cycle, followed by the chip-level functions of ``live_dmd`` for one channel. Its search loop has no half-chip move and no period replacement, and takes a rate term instead (chapter *Units and interfaces*, section Lanes). Its state is kept between passes, and on the first pass it searches the whole window for sync. Its records carry the lane's number.

Frame buffer
~~~~~~~~~~~~

The two 512x32 macros form one ring of 1,024 words, even words in ``fb_ram0`` and odd words in ``fb_ram1``. An arbiter serializes accesses that meet on one macro. A record's words are reserved when its block starts, and bytes are written with the bit mask as they are decided. Each writer's open reservation is held in flops. The reader stops at the oldest open reservation and never judges a record by SRAM contents, which are stale after a lap and undefined after power-up or BIST. A stalled block is closed as aborted by a timeout. A record is freed once the host has read it and any SIC readback of it is done. With no room for a record the block is dropped and the overflow counter and sticky flag are set, and no unread record is ever overwritten.

SPI
~~~

The interface is mode 0, MSB first. ``spi_mosi`` is sampled on the rising edge, and ``spi_miso`` is launched on the rising edge, a full period ahead of the host's capture, because a falling-edge launch cannot meet the 25 ns output delay. A write request is launched on the eighth rising edge of its byte. Requests cross to the core by a toggle synchroniser with held data, and answers return within the turnaround byte. The next frame-buffer byte is prefetched.

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- through each macro's own BIST port. All ten macros are 512 deep and share one address sequence, and they are tested in five groups of two, because March C- on all ten at once draws about 81 mW of macro power against about 18 mW in the storm run, for which the grid is sized. Solid and checkerboard backgrounds are expanded at each port from a broadcast code. Each port compares at its read-capture register and keeps one sticky fail bit, and there is one done flag. BIST is started by a rising ``tst_bist`` or over SPI. BIST discards the windows and the frame buffer, and its results and the registers survive it. A self-check inverts the expected data for one chosen macro, so the fail path can be tested.

Budgets
-------

- The slow-corner path from ``A_DOUT`` to its capture register has about 0.85 ns for wire, skew and clock derate (8.08 ns of period left after uncertainty, 6.84 ns of access at 0.19 ns of clock slew and 20 fF, 0.33 ns of setup and 0.06 ns more for the derate).
- A window port to a lane is one full cycle, registered at both ends, budgeted as 2 ns of repeated wire for up to 1.9 mm. Any other path deeper than about 30 gate levels is pipelined in the RTL.
- The sample port has an 18 ns input delay of 40 ns against ``smp_clk`` at its pin, captured on the rising edge by flops at the pads. Hold from a minimum input delay of 0 is repaired with delay cells.
- SPI inputs have a 20 ns delay of 50 ns against the falling edge on which a mode-0 host launches, which leaves 5 ns at the pins, and ``spi_miso`` a 25 ns output delay into 10 pF from the rising-edge launch.
- The path from ``spi_csn`` to the enable of the ``spi_miso`` pad is combinational, because chip select rises while SCK is idle. It takes about 5.5 ns at the slow corner and has its own exception, a ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on that path alone, since the host's chip-select lead and lag times govern it.
- ``irq`` and ``sts[7:0]`` are levels read by software. They are bounded by a ``set_max_delay`` from their registers and carry no output delay, as the statement of work's exception for them allows.

Throughput
----------

- A lane clears one window word every two cycles, so a whole-window pass of 511 words takes about 1,030 cycles, and the specification's limit is 1,040. The storm run of the testbench prints the longest pass as ``FIGURE sic_window_cycles N``.
- The storm run reaches all channels live and every lane streaming within about 600,000 core cycles, and marks the window in which every lane is in a pass with ``FIGURE storm_start_ns T`` and ``FIGURE storm_end_ns T``. The power for the IR-drop limit is taken over that window.
