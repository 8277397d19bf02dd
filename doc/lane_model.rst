Fixed-point lane model
======================

The package ``sic_lane_model_pkg`` (model/sic_lane_model_pkg.sv) computes the SIC lane's waveform path as release 1.1's RTL does, with the same word widths, rounding, saturation and loop latencies. It covers the pass control of ``sic_lane``, the chip sequence of ``sic_encoder`` and the engine (``sic_engine``, ``sic_nco``, ``sic_acquire``, ``sic_table``), and it gives the cleaned-word stream that the lane hands to ``res_dmd``. We use it to settle the lane's redesign, because it replays the lane of random_collision in about a second where the RTL bench takes 17 to 20 s for that run (run record Lane model check). It is not the reference model of the Reference model chapter, which uses real arithmetic.

The model works on half-words (two samples), the unit in which the engine's pipeline advances. Each half is carried through the engine's stages in one call, with the carrier, trim, amplitude factor and edge position that the RTL's stages see for it. A word's cleaned value, its loop errors and its corrections are formed when the word lands, in landing order.

What is modelled
----------------

- Pass planning. For a pass that the lane starts, the model chooses its type (whole window, block, follow or acquisition), its first and last word, its start index and length, write-back, feed to the residual demodulator and the engine's setup kind. It keeps ``searched``, ``acquired``, ``loop_valid``, ``loop_block``, ``loop_last`` and ``loop_end`` across passes, and a request, a clear or an abandoned loop changes them as in ``sic_lane``.
- Readback and chips. The block's payload bytes are the input. The model finds the last block from the L-field (or from the byte count without block 0), forms the chip count and the CRC, and steps the chip sequence of header, 3-of-6 or NRZ data, CRC and postamble exactly as ``sic_encoder`` does.
- Timing and phase. The setup sequence (first sample, edge position, lead and the first sample's partial step), the pair-wise edge decisions, the base steps with the mode's edge term, the trim, the phase accumulator and the carrier are those of ``sic_nco``.
- Waveform. The quarter-wave table, the rounded products of the amplitude factor and the table, and the saturated subtraction from the window word follow ``sic_table`` and ``sic_engine``.
- Loops. The quadrature, in-phase and timing sums from samples 0 and 2, their shifts by the gain less the amplitude's leading bit, and the updates of carrier, trim, amplitude and edge position.
- Acquisition. The correlation of the window with the unit-amplitude wave, the group rotation of the frequency read, the 12-step vectoring CORDIC and the scaled results of ``sic_acquire``.
- Stream to the residual demodulator. Every landed word of a pass that feeds it, less the words that ``sic_lane`` excludes, with its index and cleaned value. A pass start and the search level are given per pass.
- Stream timing. The cycle of every generation, read, write-back and landing of a pass, from its first cycle and the sample writes into the lane's window, with the window port's grant, its skid register and its dropped write-backs (class ``stream_timing``).

Formats
-------

=========================  ===========  =====================================================
quantity                   bits         format
=========================  ===========  =====================================================
window and wave sample     8 + 8        I in the upper and Q in the lower byte, two's complement, sample 0 in bits 15:0
carrier phase              20           unsigned, 2 pi is 2^20, rounding bias 2,048 at a fresh setup
phase accumulator          20           unsigned, as the carrier
step per sample            20           deviation plus or less ``freq`` shifted left by four bits
trim                       24           signed, phase step per sample with four fraction bits
edge position              17           signed, 1/4,096 sample
amplitude                  12           unsigned 8.4, saturated to 0 and 4,095
amplitude factor           8            7.1, 255 above 2,047, 254 in acquisition
table index, magnitude     8, 7         256 points a turn, magnitude at most 127
error sums                 11           signed, two samples
carrier, trim, edge steps  20, 24, 17   signed, after the gain shift
acquisition sums           16, 22       phase read and group rotation, signed
CORDIC                     17, 16       vector and angle, 2 pi is 2^16
=========================  ===========  =====================================================

Loop latencies
--------------

A correction reaches each loop at a different stage of the engine's pipeline, so each loop has its own latency. The model counts it in half-words from the first half of the word whose error it is to the first half that the correction changes. In the RTL a word lands 11 cycles after its generation starts, its correction comes 3 cycles after the landing, and one half enters the pipeline each cycle while words start every two cycles. The stage that uses each loop's register then gives the latency below. These are the defaults of the named parameters, which a later design can shorten.

=========  ====================  ===========  ==========================  =====================
loop       stage that uses it    half-words   first word reached          parameter
=========  ====================  ===========  ==========================  =====================
amplitude  multiply (S6)         9            second half of word j + 4   ``LATENCY_AMPLITUDE``
carrier    table index (S4)      11           second half of word j + 5   ``LATENCY_CARRIER``
trim       pair sum (S2)         13           second half of word j + 6   ``LATENCY_TRIM``
edge       timing (S0)           16           first half of word j + 8    ``LATENCY_EDGE``
=========  ====================  ===========  ==========================  =====================

The edge correction is taken only while the span is started and not finished, read three half-words before it takes effect (``EDGE_STATE_LEAD``). Note that the amplitude that normalises a word's errors is the register after the previous word's correction, not the factor that the word's own samples used.

A window read that meets a sample write lands a cycle late, and the words after it start a cycle late. Around such a stall the latency is one half-word longer or shorter for a few words, which the fixed parameters cannot show. The model therefore has three schedules:

- nominal, with the parameters above, for design work;
- predicted, in which the model steps the pass's stream cycle by cycle from the pass's first cycle and the sample writes into the lane's window, and each correction reaches the half that the RTL's stage timing gives;
- traced, with the cycles of each word's start and landing taken from a trace, which checks the arithmetic apart from the stream timing.

The predicted stream follows ``sic_lane``'s generation, credit, read and write-back slots and the window port's grant. A sample write takes the port for a cycle, the displaced lane access waits in the port's skid register, and the lane leaves one slot free for each stall that it is told of. The cycle counts that it uses are these:

==============================================  ======
interval                                        cycles
==============================================  ======
pass chosen to its first stream cycle           14
generation start to read issue, at the least    4
lane issue to the port's input register         3
port access to the landing at the lane          4
displaced access to the lane's stall input      2
landing to the loop correction                  3
==============================================  ======

A correction made in cycle c reaches the halves that enter the pipeline in cycle c - 1 or later for the trim (S2), c - 3 for the carrier (S4), c - 5 for the amplitude (S6) and c + 2 for the edge (S0). The edge correction's enable is the span's state in cycle c.

An acquisition read lands every eight cycles and each of its eight cycles adds one product term. After a stalled read the next one can land seven cycles later. The RTL then restarts its term sequence, so the word before loses its last quadrature term, and the predicted and traced schedules model that.

How it is fed
-------------

The recorder ``lane_trace`` (tb/trace/lane_trace.sv) is bound into every ``sic_lane`` of a trace build of sign-off's bench and writes one text file per lane (``+lane_trace=PREFIX`` gives ``PREFIX_lane0.txt``). Its header names the format and the fields of each record, and the model bench ``sic_lane_model_tb`` (model/sic_lane_model_tb.sv) reads that header, replays the records through ``lane_model`` and compares every result field.

======  ===========================================  ==================================================
record  written                                      model input, or result compared
======  ===========================================  ==================================================
R       request taken                                request fields (input)
B       readback done                                payload (input), chip count and last block (compared)
L, C    handover load, clear, hold or stale          clears the pass state (input)
A       loop state abandoned in idle                 input
P       pass planned                                 sample count, filled words, open block, resume word, limits (input), pass state (compared)
Q       pass chosen                                  sample count and channel (input), pass type, range and setup (compared)
G       word generation starts                       cycle (input to the traced schedule, else compared), edge position and chip count (compared)
W       word lands                                   window word and exclusion inputs (input), cycle (as for G), wave, span, cleaned word and exclusion (compared)
E       loop correction                              errors, steps, carrier, trim, amplitude and edge step (compared)
X       acquisition result                           compared
F       pass ends                                    timing end state and accumulator (compared)
V, T    residual demodulator's input                 cleaned words, pass starts and search level (compared)
M       sample write into the lane's channel         cycle, address and data (input to the predicted schedule and the window image)
D       write-back dropped by the lane's port        cycle and address (compared)
======  ===========================================  ==================================================

A bench that drives the model itself calls the methods of ``lane_model`` in the lane's order of events:

=================  ==========================================================================
method             does
=================  ==========================================================================
``request``        takes a request's fields
``readback``       takes the payload, forms the last block, chip count, CRC and chip sequence
``clear``          a clear or hold, which ends the pass state as the lane's wipe does
``abandon``        drops the loop state, as the idle state does after its wait
``plan``           plans a pass from the sample count and the residual demodulator's state
``choose``         decides whether the pass runs, and sets up the engine if it does
``land``           lands one word of the pass and gives its wave, cleaned value, feed and correction
``finish_pass``    ends the pass, applies an acquisition result and updates the pass state
=================  ==========================================================================

For the predicted schedule, ``stream_timing.run`` gives the pass's generation and landing cycles, which go into ``gen_cycle`` and ``land_cycle`` before the first ``land``.

The cleaned-word stream for the residual model is every ``land`` result with ``word_valid`` set, in order, with its ``index`` and ``clean`` word (low half first). A pass that feeds it starts with a pass start, and a whole-window pass has the search level set.

Sample counts, open block, resume word and limits are the lane's own registered copies at the record's cycle, since those are what its pass control reads. ``make lane-model-check`` builds the trace bench with scripts/bench_build.sh, runs the collision, review, residual and random_collision (``+seed=1``) runs, and replays each trace on the three schedules (run record Lane model check).

With ``+wave_dump=FILE`` the model bench also writes every word that the model lands, with its index, window word, regenerated wave, span bits and cleaned word, and the pass's type. ``make span-replay`` reads it to measure a changed span against the true telegram (run record Lane redesign, The preempted span).

What it leaves out
------------------

- When a pass starts. The idle state's waits (``next_wait``, ``retry_wait``, ``settle``, ``handover_settle``), the tail search and the stale timeout are cycle counts, so the trace says when the lane plans a pass and when it abandons its loop state. Given that, the model decides the rest.
- The window's initial contents. On the predicted schedule the bench keeps an image of the lane's window from the recorded sample writes and the model's write-backs, and compares every word read whose contents it knows. A word that no recorded write has reached is taken from the trace.
- Crossbar contention between lanes. The predicted stream has one lane on the window, as release 1.1 does.
- The residual demodulator, which is modelled from the cleaned-word stream by its own model.
- Frame-buffer timing. The payload is taken as read back, and the handover context is passed on unread.
- Lanes 1 and 2. The recorder binds into every lane, but release 1.1 builds one lane, so only lane 0 has been traced.
