Units and interfaces
====================

This chapter fixes the boundaries between the units of ``girder_core``: their ports, the formats that cross them and the rules that hold where two requests meet. Every unit is written against it. Widths marked as the model's are set in the model chapter and repeated in ``rtl/girder_pkg.sv``, which is the only place the RTL takes them from.

Conventions
-----------

- All core units run on ``core_clk`` with the core reset ``core_rst_n`` (low active, asserted asynchronously and released synchronously by ``reset_sync``). ``datapath_hold`` is a second, synchronous clear that BIST raises, delivered as one flop per receiving unit, all switching in the same cycle. ``win_wr`` and ``sic_alloc`` take it through local copies, one per group of registers, so their state clears one cycle after the hold rises and resumes one cycle after it falls. ``win_wr`` still blocks window writes and ``dmd_valid`` from the hold's first cycle, so the last sample write reaches the macro pins two cycles after the hold rises, ``A_BIST_EN`` rises at the window macros' pins three cycles after that (at the frame buffer's two), and every macro is idle in between. Each large unit has its own ``reset_sync`` in ``u_test_ctrl`` (``g_unit_reset[u].u_reset``), followed by one registered copy (``g_unit_reset[u].g_copy[c]``) that the raw reset clears and the synchroniser releases, so every flop of a unit leaves reset on the same edge and each copy drives only its own unit. The copies are kept apart in synthesis, which would otherwise merge the identical synchronisers into one. Units that BIST discards (``win_wr``, ``live_dmd``, the lanes and the frame-buffer pointers) clear on ``!core_rst_n || datapath_hold``.
- A *pulse* is high for exactly one ``core_clk`` cycle. A *valid/ready* pair transfers when both are high at a rising edge.
- Samples are signed two's complement. A window sample is ``{I[7:0], Q[7:0]}``.
- Sample index: every channel counts its samples from reset in a 32-bit counter. The sample with index ``n`` lies in window word ``n[10:2]`` at position ``n[1:0]``, and position ``k`` of a word occupies bits ``16k+15 .. 16k``. Every timestamp, block span and resume point in the chip is a sample index.
- Lanes are numbered 0 to ``N_SIC-1``. Frame-buffer writers are numbered 0 to 7 (the live demodulator's channel contexts) and ``8+lane`` (each lane's residual demodulator).
- Macro numbers for BIST: 0 to 7 are ``win_ram0`` to ``win_ram7``, 8 and 9 are ``fb_ram0`` and ``fb_ram1``.

Hierarchy and instance names
----------------------------

The flow finds objects by these names.

==================================  =====================  ===================================================
instance                            module                 contents
==================================  =====================  ===================================================
``girder``                          ``girder``             pads (``pad_<port>``, ``pad_<port>_<bit>``, supply pads) and the core
``u_core``                          ``girder_core``        everything below
``u_test_ctrl``                     ``test_ctrl``          reset synchronisers, BIST start, test-mode control
``u_smp_rx``                        ``smp_rx``             sample port registers, pairing, Gray FIFO
``u_smp_scale``                     ``smp_scale``          12-bit to 8-bit scaling
``u_win_wr``                        ``win_wr``             window writer and sample counters
``u_win_port0`` .. ``7``            ``win_port``           window macro port, read capture, BIST compare
``win_ram0`` .. ``7``               ``win_ram``            wrapper, holds ``u_sram`` (RM_IHPSG13_1P_512x64_c2_bm_bist)
``u_win_xbar``                      ``win_xbar``           lane to window crossbar, registered both ways
``u_live_dmd``                      ``live_dmd``           time-shared live demodulator
``u_sic_alloc``                     ``sic_alloc``          lane allocation and request routing
``g_sic_lane<l>.u_sic_lane<l>``     ``sic_lane``           SIC engine, pass control, readback, ``res_dmd``
``u_fb``                            ``fb``                 frame-buffer ring, arbiter, reservations
``fb_ram0``, ``fb_ram1``            ``fb_ram``             wrapper, holds ``u_sram`` (RM_IHPSG13_1P_512x32_c2_bm_bist)
``u_spi_if``                        ``spi_if``             SPI slave in the ``spi_sck`` domain
``u_regs``                          ``regs``               register file, status pins, interrupt
``u_mbist``                         ``mbist``              March C- controller
==================================  =====================  ===================================================

Lanes stand inside a conditional generate block per lane, so that ``N_SIC`` sets their number and each keeps its name.

Wrappers: ``sync_bit`` (two-flop synchroniser, flops ``stage1_reg`` and ``stage2_reg``), ``reset_sync`` (asynchronous assertion, synchronised release, bypassed by ``tst_mode``), ``clock_gate`` (``sg13g2_slgcp_1``, test enable on ``tst_mode``), ``win_ram`` and ``fb_ram``. No other module instantiates a kit cell.

Sample path
-----------

``smp_rx`` registers the pads on rising ``smp_clk``, pairs an I beat and the following Q beat of one channel into ``{ch, I12, Q12}`` and writes it into an 8-entry Gray-coded FIFO read in the core domain.

=================  ====  =====  ============================================================
signal             dir   width  meaning (core domain)
=================  ====  =====  ============================================================
``pair_valid``     out   1      pulse, one sample pair
``pair_channel``   out   3      its channel
``pair_i``         out   12     I, signed
``pair_q``         out   12     Q, signed
``port_error``     out   1      pulse for each dropped pair (Q without I, repeated I, channel change)
=================  ====  =====  ============================================================

A pair that finds the FIFO full is dropped and also raises ``port_error``. The sample domain accepts beats only while the core is out of reset, which it learns through the synchroniser ``u_sync_core_ready``. The FIFO is read whenever it is not empty, so ``pair_valid`` comes at most once every cycle and in practice once every 9.6 cycles at the port's full rate. A pair that arrives while ``smp_rst_n`` or ``core_rst_n`` is low is not accepted. The FIFO's empty flag is a register compared with the synchronised write pointer of the cycle before, so a pair is read one core cycle after its write pointer leaves the synchroniser.

``smp_scale`` turns each 12-bit value into 8 bits with the channel's shift ``s`` (0 to 4, from ``scale_shift[3c+2:3c]``, values 5 to 7 read as 4): ``y = sat8((x + round) >>> s)`` with ``round = 2^(s-1)`` for ``s > 0``. Its output, two cycles after ``pair_valid``, is ``sample_valid``, ``sample_channel[2:0]``, the one-hot ``sample_select[7:0]`` (all zero in cycles without ``sample_valid``), ``sample_i[7:0]`` and ``sample_q[7:0]``. A change of ``scale_shift`` takes effect one cycle after the register write.

``win_wr`` counts the samples of each channel and packs four into one word.

=======================  ====  =======  ========================================================
signal                   dir   width    meaning
=======================  ====  =======  ========================================================
``ww_valid``             out   8        one-hot write request to a window port
``ww_addr``              out   9        word address, ``n[10:2]`` of the word's samples
``ww_data``              out   64       the word, sample 0 in bits 15:0
``dmd_valid``            out   1        pulse, one sample for the live demodulator
``dmd_channel``          out   3
``dmd_i``, ``dmd_q``     out   8 each
``dmd_index``            out   32       the sample's index
``sample_count``         out   8 x 32   per channel, index of the next sample to arrive
``words_filled``         out   8 x 10   per channel, words written since reset or BIST, saturating at 512
=======================  ====  =======  ========================================================

``win_wr`` registers its inputs, so ``dmd_valid`` comes two cycles after the ``sample_valid`` of its sample, and ``sample_count`` and ``words_filled`` change in the same cycle. ``ww_valid`` comes two cycles after the ``sample_valid`` of the word's last sample, and ``ww_addr`` and ``ww_data`` hold until the next word is complete. A window port always takes a sample write at once, so ``ww_valid`` needs no handshake. The write reaches the macro pins two cycles after ``ww_valid``. ``words_filled`` lets a lane skip words that hold nothing written since the last reset or BIST.

Window ports and BIST
---------------------

A ``win_port`` registers every macro input, captures ``A_DOUT`` in a 64-bit register next to the pins in the cycle after the read edge, and grants one access per cycle in the order BIST, sample write, lane. A lane's write-back to a word that the sample writer has written since the lane read it is dropped, so a new chip is never lost.

The BIST bundle is driven by ``mbist`` from registers and goes to all ten ports.

================  =====  ======================================================================
signal            width  meaning
================  =====  ======================================================================
``bist_en``       1      level on every macro's ``A_BIST_EN``
``bist_sel``      10     macro ``m`` takes part in the current access
``bist_wen``      1      write
``bist_ren``      1      read
``bist_addr``     9      address
``bist_code``     2      background: 0 zeros, 1 ones, 2 checkerboard (bit ``i`` is ``i[0] ^ addr[0]``), 3 inverse checkerboard
``bist_check``    1      compare the data of this read
``bist_invert``   10     self-check, macro ``m`` compares against the complement
``bist_clear``    1      pulse at the start of a run, clears every fail bit
================  =====  ======================================================================

A port drives ``A_BIST_MEN = bist_sel[m] & (bist_wen | bist_ren)``, expands the write data from ``bist_code`` and ``bist_addr`` to its width with all mask bits set, and carries ``bist_check``, the code and the address along its pin register and capture register. It compares at the capture register and keeps a sticky ``bist_fail``. A window port registers the bundle on entry. The bundle registered in ``mbist`` in cycle t reaches a window macro's pins in cycle t+2, is read at the edge that ends t+2 and is compared in cycle t+4, one 16-bit slice to a flop, and ``bist_fail`` is set at the end of cycle t+5.

``mbist`` runs March C- on five groups of two macros: (0,1), (2,3), (4,5), (6,7), (8,9). A start is a rising ``tst_bist`` (synchronised) or a write of 1 to ``CTRL.bist_start``. The start sequence is: ``datapath_hold`` rises, two idle cycles, ``bist_en`` rises, two idle cycles, the run, two idle cycles, ``bist_en`` falls, two idle cycles, ``datapath_hold`` falls. ``bist_busy`` is high from the start to the end of that sequence, and ``bist_done`` rises at its end and stays until the next start.

Live demodulator and SIC requests
---------------------------------

``live_dmd`` takes ``dmd_*`` from ``win_wr`` into registers before any logic, so a sample's processing and every ``sic_req_*``, ``handover_*`` and ``fbw_*`` output that it causes come one cycle after ``dmd_valid`` would otherwise give. On a CRC pass of a block it closes the block's record with the hold flag set (see the frame buffer) and then raises a SIC request. The estimate behind the close and the request takes about 41 cycles a block, and up to seven ended blocks wait for it in order, so the blocks of all eight channels can end in one round of slots and each still closes its record.

========================  =====  =========================================================================
signal                    width  meaning
========================  =====  =========================================================================
``sic_req_valid``         1      pulse; there is no back-pressure
``sic_req_channel``       3
``sic_req_mode``          1      0 mode T, 1 mode C
``sic_req_block``         5      block index, 0 is the first block and includes preamble and sync
``sic_req_bytes``         5      data bytes in the block, CRC excluded
``sic_req_record``        10     ring address of the block's record header
``sic_req_start``         32     sample index at or just before the span's first chip boundary
``sic_req_start_frac``    12     that boundary's position after sample ``sic_req_start``, in 1/4096 sample
``sic_req_end``           32     index of the span's last sample
``sic_req_rate``          16     chip period in samples, unsigned with 12 fraction bits (4.0 is 16384)
``sic_req_freq``          16     frequency offset as phase step per sample, signed, 2 pi is 65536
``sic_req_phase``         16     carrier phase at the boundary, unsigned, 2 pi is 65536
``sic_req_amp``           8      amplitude, peak magnitude in 8-bit sample steps
========================  =====  =========================================================================

At preemption ``live_dmd`` hands the preempted telegram to the channel's lane: ``handover_valid`` (pulse), ``handover_channel[2:0]`` and ``handover_ctx[dmd_pkg::CTX_W-1:0]``, a context that only ``res_dmd`` interprets. The context is that of the preempted telegram's current block. Where that block began after the preempting telegram came on air, which ``live_dmd`` takes to be 64 chips before its sync ends, the block before it is handed over instead, unless that block passed its CRC. A passed block has been cancelled from the window, so the residual demodulator would read noise there. ``sic_alloc`` registers the handover and raises ``lane_ctx_load`` two cycles after ``handover_valid``, and the lane takes ``handover_ctx`` in that cycle, so ``live_dmd`` keeps ``handover_ctx`` stable for at least three cycles from ``handover_valid`` (it loads the context only once per eight-cycle slot) and pulses ``handover_valid`` at most once in three cycles.

``sic_alloc`` sends a request to the lane that holds the channel, else to a free lane, else drops it with ``sic_drop`` (pulse) and releases the record's hold. A request whose span has left the window is dropped the same way. A handover is routed like a request and takes a free lane for the channel when none holds it. ``sic_alloc`` registers ``sic_req_channel`` before it selects the channel's sample count, so a request reaches its lane (``lane_req_valid``) five cycles after ``sic_req_valid``. It registers ``sic_enable`` and each lane's ``req_free``, ``idle``, ``fb_release`` and ``report_valid``/``report_index`` on entry and acts on them one cycle later, so a lane's ``fb_release`` reaches ``fb_release[c]`` two cycles after it.

Lanes
-----

A lane is one ``sic_lane``: pass control, the payload readback from the frame buffer, chip re-encoding, the waveform engine and ``res_dmd``. The engine reads one word and writes it back later, one word every two cycles with read and write slots interleaved. The latency from a word's read request to its write-back request is 7 cycles without contention (the lane issues the read three cycles after it starts generating a word, ``READ_DELAY``), and the phase accumulator advances two samples in one cycle. Each lane exposes ``lane_busy`` (it holds a channel), ``lane_in_pass`` (it is streaming a pass), and ``pass_cycles[11:0]`` with a ``pass_done`` pulse at the end of each whole-window pass, giving that pass's length from its first read request to its last write-back request, stalls included. ``regs`` keeps the longest such length since reset.

A block pass that continues the previous block of the same telegram does not start from its own request's span. It takes the sample, edge position and chip at which the lane's last window or block pass stopped regenerating, so that no sample between the two blocks is cleaned twice or left out. A pass normally stops at its span's final edge, the edge after the block's last chip, and hands on the first sample after that edge, the edge's position in that sample and the block's last chip. A pass ends with the word that holds its request's end sample, and the final edge can lie after that word's last sample (in 1012/7 of the collision sweep the end sample is 16087 and the last edge lies at 16087.8). Such a pass ends before its span's final edge and hands on instead:

- the sample after the last one that it regenerated;
- the edge position that a finish in that sample would have set (the timing state after the pass's last half-word plus one sample, in 1/4096 sample), or 0 where that is negative;
- the chip in progress in that sample.

Edge corrections whose words land after the pass's last half-word do not move the position handed on. The next continued block then regenerates its first chip from that chip's remaining part, as after a pass that finished.

The edge guard (Girder-SIC specification, section Units, SIC lanes) is formed in ``sic_nco`` beside the span bits and travels with them to the subtraction. Positions are those of the timing state, in 1/4096 sample, and a sample is near an edge when its position relative to that edge lies in [-512, 512). A guarded sample's cleaned value is 0 in the write-back and in the words fed to ``res_dmd``, and it adds nothing to the loop errors. The guard applies in these cases:

- the first sample of a block-0 span that is not continued, and the sample before it, each when near the span's first edge (from ``sic_req_start`` and ``sic_req_start_frac``), provided that the sample lies in the pass;
- a sample near the final edge of the telegram's last block, on either side, as the lane's timing state places that edge.

An acquisition read ignores the guard, and a pass with regeneration off has none.

The phase read of an acquisition also measures the span's start. ``sic_acquire`` sums samples 0 and 2 of each word signed by their chip, turns that sum with the phase sum's vector in the CORDIC and divides its quadrature part by the phase sum's magnitude. The quotient times 2/dev (2.547 in mode T, 2.828 in mode C) is the wave's lead in 1/4096 sample. A lead of 1/16 sample or more, limited to half a sample, is added to the request's start and fraction, so the pass and the guard at the first edge take the corrected start. Below 1/16 sample the start stays as requested, because corrected starts still lie up to 0.05 sample from the true one, so a smaller correction is not known to help. The live demodulator places a stronger telegram's block-0 start about 0.3 sample rms off when a weaker telegram comes first, and the lane's edge loop takes about 16 chips to remove such an error, which leaves the stronger telegram's first chips in the cleaned window. The read's result comes 15 cycles after its last word, and the pass after it starts that much later.

``res_dmd`` inside the lane has this boundary:

=========================  ====  ============  =====================================================
signal                     dir   width         meaning
=========================  ====  ============  =====================================================
``word_valid``             in    1             a cleaned word, at most every other cycle
``pair_ahead``             in    32            the two samples that it steps in the next cycle: a word's lower half in the cycle of its ``word_valid``, the upper half in the cycle after
``word_index``             in    32            sample index of its sample 0
``pass_start``             in    1             pulse before a pass's first word
``search``                 in    1             level during a pass that searches the whole window
``ctx_load``               in    1             pulse, take ``ctx`` (a handover)
``ctx``                    in    CTX_W
``clear``                  in    1             pulse, the lane was released
``channel``                in    3             the lane's channel, written into its records
``resume_index``           out   32            first sample index that it still needs
``active``                 out   1             holds or is searching for a telegram, or has a record open
``done``                   out   1             pulse, its telegram ended, failed or timed out
frame-buffer writer port   both                as below, writer number ``8+lane``
=========================  ====  ============  =====================================================

``res_dmd`` steps one pair of samples per cycle during a pass, so a timing correction lands six pair steps after the decision of the chip that measured it, about three chips later than in ``live_dmd``. Its loop therefore keeps the telegram loop's gains (shifts 3 and 7) while searching as well. Those gains alone move the chip period too slowly to follow a preamble at a chip-rate error of 12%, so while searching the period also takes a rate term: half the change of the edge error between two edges into the same chip value, two chips apart, less the position and period corrections applied in between, limited to 0.75 sample per chip and shifted right by 3. Comparing edges into the same chip value cancels the opposite biases that a frequency offset gives rising and falling edges. The rate term is off once a telegram is held. Unlike the live search, it has no half-chip move and no period replacement.

Frame buffer
------------

The ring has 1,024 words, even words in ``fb_ram0`` and odd words in ``fb_ram1``. The record format is in the chapter *Interface*.

Writer ports: ``live_dmd`` has one (writers 0 to 7), each ``res_dmd`` has one.

=================  ====  =====  ===================================================================
signal             dir   width  meaning
=================  ====  =====  ===================================================================
``fbw_valid``      out   1      request, held until ``fbw_ready``
``fbw_ready``      in    1
``fbw_op``         out   2      0 open, 1 write, 2 close, 3 abort
``fbw_writer``     out   4      writer number
``fbw_words``      out   3      open: record length in words
``fbw_offset``     out   3      write: word within the record (1 to 5)
``fbw_mask``       out   4      write: byte enables
``fbw_data``       out   32     write: data; close: the header
``fbw_hold``       out   1      close: keep the record until ``fb_release`` for its channel
``fbw_resp``       in    1      pulse, answer to an open
``fbw_resp_ok``    in    1      the record was reserved (else dropped for lack of room)
``fbw_resp_addr``  in    10     its base address
``fb_open``        in    16     per writer, a reservation is open
=================  ====  =====  ===================================================================

Each writer has at most one open reservation, kept in flops in ``fb``. An open while one is open aborts the old one first. A write or close from a writer with no open reservation is ignored. A reservation with no write or close for more than 229,376 and at most 262,144 cycles (a tick every 2^15 cycles, abort on the eighth) is closed as aborted. A residual record that has had no write for 2^17 cycles gets its timestamp written again by its lane, so a residual block held while a strong block is cancelled is not aborted as stalled. On a close ``fb`` writes the header with bits 31:28 from its own flops, so the reader never depends on a writer's idea of the length. With no room for a record the open is answered with ``fbw_resp_ok`` low and the overflow counter and sticky flag are set. No unread or held record is ever overwritten.

Lane readback ports, one per lane: ``fbr_valid``, ``fbr_ready``, ``fbr_addr[9:0]`` out, ``fbr_rvalid``, ``fbr_rdata[31:0]`` in, in request order. ``fbr_ready`` comes from a flop behind a one-entry slot per lane, so a lane issues at most one read every two cycles. The answer ``fbr_rvalid`` comes five cycles after the cycle of ``fbr_ready``, later where a host prefetch or a writer command takes the cycle, and ``fbr_rvalid`` and ``fbr_rdata`` leave a register per lane. ``fbw_resp`` comes three cycles after the cycle of ``fbw_ready``, later where an old reservation must be aborted first or the previous command is still executing. A host prefetch may wait one cycle for a writer command. The command register takes at most one command every two cycles. ``fbw_ready`` comes from a flop behind a one-entry slot per port, so each port takes at most one request every two cycles. Both readies are low while ``fb`` is in reset and from the second cycle of a hold. A request taken in the first cycle of a hold is discarded, and its writer is cleared by the same hold. ``fb_release[7:0]`` pulses release the held record of a channel (from a lane after its readback, or from ``sic_alloc`` on a drop). A newer hold on the same channel replaces the older one.

The reader (the host's data port) starts at the oldest record. A record is readable once it is committed, which ``fb`` knows from its flops and never from SRAM contents. The reader stops at the oldest open reservation. A record is freed when the host has read its last word and no hold is outstanding on any channel. Holds last one readback, far shorter than the time between records, so the room lost is small. Lane writer ports need no writer number and take no hold, since lane ``l`` is always writer ``8+l``.
