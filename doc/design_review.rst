Design review
=============

The plan was reviewed against the statement of work and the kit's views before design work began (rows R1 to R11), and a second review worked four more cases through it (rows S1 to S4). Each row gives the failing case as found, its severity, the fix now in the specification, and the test or run that covers it. Runs named ``+test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In mode 0 no rising SCK comes while ``spi_csn`` is high, so a frame end is never seen, two frames merge into one, and a release synchroniser on SCK eats the first bits after reset.
     - critical
     - The frame logic is cleared asynchronously while ``spi_csn`` is high or ``rst_n`` is low, and its release is timed as recovery against the first rising SCK. A write is launched on the eighth rising edge of its byte. The request and answer toggles are reset by ``rst_n`` only.
     - ``+test=spi`` (minimum chip-select gap, a frame cut mid-byte, a read in the first frame after reset); recovery check in signoff timing
   * - R2
     - After the ring wraps, the reader takes last lap's word at an open reservation as a header and loses alignment for good; after power-up or BIST the contents are undefined.
     - critical
     - Open reservations are kept in flops and the reader stops at the oldest one. ``irq`` and not-empty follow the record at the read pointer being committed.
     - ``+test=fb_wrap`` (the ring filled to overflow from empty and drained, then the writer carried past the wrap point with the host draining promptly, so every word read past the wrap lies over a committed record of the previous lap, and a drain right after reset and right after BIST)
   * - R3
     - The SIC request carries no chips and no unit keeps them.
     - high
     - The request carries the record's ring address. The lane reads the payload back and re-encodes the chips, and the record stays held until that readback is done.
     - ``+test=collision`` with the host draining each record as soon as it commits
   * - R4
     - A pass started at the CRC reads last lap's chip for the block's tail, and a write-back can overwrite a sample written after the lane's read.
     - high
     - A pass starts only after the word holding the block's last sample is written. The window port drops a write-back to a word that the sample writer has written since the lane read it.
     - ``+test=collision`` (blocks ending on each of the four sample positions of a word)
   * - R5
     - Passes ran only on a strong CRC, so the residual demodulator starved after the strong telegram ended, and a preemption split one collision over two lanes.
     - high
     - Regeneration-off passes run at least every 64 words while a residual telegram is held. A channel holds at most one lane, and the preempted context is handed to that lane.
     - ``+test=collision`` (a weak telegram outlasting the strong one by two blocks, and a weak one that arrives first)
   * - R6
     - BIST started during traffic corrupts the memories, can leave the frame buffer stalled, and breaks the macros' rule of no access next to a change of ``A_BIST_EN``.
     - high
     - A start holds the window writer, contexts, lanes and frame-buffer pointers in reset, idles every port around each change of ``A_BIST_EN``, and keeps it up for the whole run.
     - ``+test=bist`` (BIST over SPI during traffic, then only new records are read)
   * - R7
     - The path from ``spi_csn`` to the ``spi_miso`` pad enable misses setup by 23 to 26 ns as an ordinary SPI path.
     - high
     - That path alone gets a ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - signoff timing and exceptions in every mode; ``+test=spi`` checks high impedance while ``spi_csn`` is high
   * - R8
     - An 80 um frame-buffer channel cannot hold the two ports' flops and hold cells.
     - medium
     - The channel is 160 um, about 40% full.
     - placement density and global-route congestion around the frame-buffer macros
   * - R9
     - Lanes stream for a small part of the storm run, so a whole-run average judges the IR limit at the wrong power.
     - high
     - The storm run overlaps the first passes of all lanes and marks that window, and the power is taken over it.
     - signoff power and ir on the storm window: run ``rt7`` (drop 1.30% on VDD and 1.26% on VSS over the 17.4 us window)
   * - R10
     - A uniform spare grid loses its nodes to macros and the keep-out and misses both the count and the reach.
     - medium
     - Groups stand on a 220 um grid, each moved to the nearest free row, and a group is added wherever a row location is still farther than 195 um from every group. Each group's size brings the spares to 2% of the instances.
     - the spare-reach script on the final layout: run ``rt7`` (3,696 spares, 2.57% of the cells, farthest row location 164.0 um)
   * - R11
     - 8,000 decap cells cover only 3.4 to 3.8% of the row area.
     - medium
     - At least 5% of the real row area in ``sg13g2_decap_8``, spread over the free sites of every row before detailed routing.
     - the decap-share script on the final layout: run ``rt7`` (27,490 cells, 5.60% of the row area)
   * - S1
     - A strong mode-T telegram has several 216-chip blocks. After its block 1 passes, the lane holds the weaker telegram and must run regeneration-off passes while strong block 2 is still on air, so the residual demodulator decides the weak chips under block 2 from uncancelled samples and its blocks fail.
     - high
     - Regeneration-off passes stop before the first sample of any live block that is not yet cancelled, stop at the end of the last cancelled span while the strong telegram goes on, and stay one preamble-and-sync length (64 words) behind the newest word.
     - ``+test=review``, case 1, and the collision sweep's review_shift class, which moves cases 1 and 3 by 1 to 3 samples and recovers them at every shift (run rec_lane)
   * - S2
     - A weak telegram is preempted 60 chips into a block. The 48 chips of the strong preamble and sync were already decided into its context, so the handed-over context holds wrong bytes and a wrong CRC, and the block is lost although all its samples are still in the window.
     - high
     - Each channel keeps the start of the block before the current one. At preemption the latest block start that precedes the strong telegram's first sample is handed over with its sample position, and the residual demodulator decodes again from there after cancellation.
     - ``+test=review``, case 2. Moved by 1 to 3 samples in the collision sweep's review_shift class it is recovered at 4 of 60 shifts, and at the others the stronger telegram loses a block, as it does in the reference model, which is open (signoff/pending, collision_sweep_review_shift)
   * - S3
     - The whole-window search of a first pass finds an older, already reported telegram again, reports it twice and releases the lane at its end, before the real weak telegram. After ``rst_n`` it finds telegrams from before the reset and stamps them from the restarted counter.
     - medium
     - Each channel keeps the sync positions of its reported telegrams while they remain in the window, and the search ignores them. Words not written since reset or BIST are left out of a pass. The lane is released only after the search has reached the pass end.
     - ``+test=review``, case 3, and the collision sweep's review_shift class, which moves cases 1 and 3 by 1 to 3 samples and recovers them at every shift (run rec_lane)
   * - S4
     - ``rst_n`` rises in the middle of an SPI write burst. The frame logic starts at once with its bit counter at 0, takes the next eight data bits as a command and may write any register or start BIST. The release is also asynchronous to SCK.
     - high
     - After ``rst_n`` the frame logic stays cleared until the core has seen ``spi_csn`` high, so every release comes from a falling ``spi_csn`` and is covered by the recovery check.
     - ``+test=spi`` (reset in a write burst), ``+test=review``, case 4
