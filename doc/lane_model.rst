Fixed-point lane model
======================

The package ``sic_lane_model_pkg`` (model/sic_lane_model_pkg.sv) computes the SIC lane's waveform path as release 1.1's RTL does, with the same word widths, rounding, saturation and loop latencies. It covers the pass control of ``sic_lane``, the chip sequence of ``sic_encoder`` and the engine (``sic_engine``, ``sic_nco``, ``sic_acquire``, ``sic_table``), and it gives the cleaned-word stream that the lane hands to ``res_dmd``. The residual demodulator has a model of its own, and the joined model runs the two closed loop, as the lane and ``res_dmd`` run in the chip. We use the lane model to settle the lane's redesign, because it replays the lane of random_collision in about a second where the RTL bench takes 17 to 20 s for that run (run record Lane model check). It is not the reference model of the Reference model chapter, which uses real arithmetic.

The model works on half-words (two samples), the unit in which the engine's pipeline advances. Each half is carried through the engine's stages in one call, with the carrier, trim, amplitude factor and edge position that the RTL's stages see for it. A word's cleaned value, its loop errors and its corrections are formed when the word lands, in landing order.

What is modelled
----------------

- Pass planning. For a pass that the lane starts, the model chooses its type (whole window, block, follow or acquisition), its first and last word, its start index and length, write-back, feed to the residual demodulator and the engine's setup kind. It keeps ``searched``, ``acquired``, ``loop_valid``, ``loop_block``, ``loop_last`` and ``loop_end`` across passes, and a request, a clear or an abandoned loop changes them as in ``sic_lane``.
- Readback and chips. The block's payload bytes are the input. The model finds the last block from the L-field (or from the byte count without block 0), forms the chip count and the CRC, and steps the chip sequence of header, 3-of-6 or NRZ data, CRC and postamble exactly as ``sic_encoder`` does.
- Timing and phase. The setup sequence (first sample, edge position, lead and the first sample's partial step), the pair-wise edge decisions, the base steps with the mode's edge term, the trim, the phase accumulator and the carrier are those of ``sic_nco``.
- Waveform. The quarter-wave table, the rounded products of the amplitude factor and the table, and the saturated subtraction from the window word follow ``sic_table`` and ``sic_engine``.
- Loops. The quadrature, in-phase and timing sums from samples 0 and 2, their shifts by the gain less the amplitude's leading bit, and the updates of carrier, trim, amplitude and edge position.
- Acquisition. The correlation of the window with the unit-amplitude wave, the group rotation of the frequency read, the 12-step vectoring CORDIC, the phase read's start correction and the scaled results of ``sic_acquire``.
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

The predicted stream follows ``sic_lane``'s generation, credit, read and write-back slots and the window port's grant. A sample write takes the port for a cycle, the displaced lane access waits in the port's skid register, and the lane leaves one slot free for each stall that it is told of. Every later lane access also passes through the skid register a cycle late, until the first cycle without a lane access from six cycles after the stall on, which is the lane's free slot. A gap in the stream before then (a pass's first words leave every other cycle free) does not end the delay, so that every landing moves by one cycle together. The cycle counts that it uses are these:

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

Sample counts, open block, resume word and limits are the lane's own registered copies at the record's cycle, since those are what its pass control reads. ``make lane-model-check`` builds the trace bench with scripts/bench_build.sh, runs the collision, review, residual and random_collision (``+seed=1``) runs, and replays each trace on the three schedules (run record Lane model check). The lane hands on the end of a window or block pass that stops before its span's final edge (chapter Units and interfaces, section Lanes), and so does the model by default. ``+unfinished_end=0`` makes the model keep an older pass's end instead, as the lane did before that change, for records of that RTL. The lane sets that end a cycle after the pass's F record, and the model reports its end before the option acts, so the F record of such a pass still shows the older end and the next continued block's records check the new one.

The model sets a sample to zero near a telegram's first or final edge as the lane does (chapter Units and interfaces, section Lanes), with the guard formed in the same half-word as the span bits. ``+edge_guard=N`` sets the distance to N/4096 sample, and ``+edge_guard=0`` replays records of RTL without the guard. The trace keeps no guard field, so the cleaned words check it.

The model moves a request's start by the phase read's correction as the lane does (chapter Units and interfaces, section Lanes). ``+start_read=0`` replays records of RTL without the correction.

With ``+wave_dump=FILE`` the model bench also writes every word that the model lands, with its index, window word, regenerated wave, span bits and cleaned word, and the pass's type. ``make span-replay`` reads it to measure a changed span against the true telegram (run record Lane redesign, The preempted span).

What it leaves out
------------------

- When a pass starts. The lane model alone takes every plan and abandoned loop state at its traced cycle. The joined model can step the idle state itself (section Joined model, Pass planning).
- The window's initial contents. On the predicted schedule the bench keeps an image of the lane's window from the recorded sample writes and the model's write-backs, and compares every word read whose contents it knows. A word that no recorded write has reached is taken from the trace.
- Crossbar contention between lanes. The predicted stream has one lane on the window, as release 1.1 does.
- The residual demodulator, which has its own model (section Residual demodulator). The lane model alone takes the resume word and ``res_active`` from the trace, and the joined model takes them from that model.
- Frame-buffer timing. The payload is taken as read back, and the handover context is passed on unread.
- Lanes 1 and 2. The recorder binds into every lane, but release 1.1 builds one lane, so only lane 0 has been traced.

Residual demodulator
--------------------

The residual demodulator's model is the class ``res_dmd_model`` in the package ``res_dmd_model_pkg`` (``model/res_dmd_model_pkg.sv``). It computes ``res_dmd`` of release 1.1 as the RTL does, one edge of the lane's clock per call of ``step``, with the RTL's word widths, rounding, saturation and pipeline. Every flop of ``res_dmd`` and of the units it instantiates (``dmd_mag``, ``dmd_disc``, ``dmd_timing``, ``dmd_level``, ``dmd_sync``, ``dmd_ted``, ``dmd_decode``, ``dmd_frame``, ``dmd_crc`` and ``dmd_divide``) is a field of one state record. A call forms the cycle's combinational values from that record and the cycle's inputs, writes the records that the cycle produces, and then loads the next state. The widths, the loop and telegram records and the handover context come from ``dmd_pkg``, so a change there reaches the RTL and the model alike.

The model is checked against the RTL by replaying traces of the bench (the run record *Fixed-point model of the residual demodulator against the RTL*). On all twelve bench runs, the collision, review, residual and random_collision runs of the check among them, it reproduces every chip decision, loop register, correction, handover load, resume index, frame-buffer write and done pulse to the cycle.

Boundary
~~~~~~~~

One call of ``step`` takes a ``res_input_t``, the values that ``res_dmd`` sees at one rising edge of its clock. The fields are the boundary of ``res_dmd`` in the chapter *Units and interfaces*, section Lanes, with the reset, the hold and the frame-buffer handshake added.

===============  =====  =================================================
field            width  meaning
===============  =====  =================================================
``rst_n``        1      lane reset, low active
``hold``         1      ``datapath_hold`` as the lane registers it
``channel``      3      the lane's channel, written into the close header
``word_valid``   1      a cleaned word
``pair_ahead``   32     the pair that is stepped in the next cycle
``word_index``   32     sample index of the word's sample 0
``pass_start``   1      pulse before a pass's first word
``search``       1      the pass searches the whole window
``ctx_load``     1      take ``ctx``
``ctx``          100    ``dmd_pkg::handover_t``
``clear``        1      the lane was released or its telegram timed out
``fbw_ready``    1      the frame buffer takes the pending request
``fbw_resp``     1      answer to an open
``fbw_resp_ok``  1      the record was reserved
``fb_open``      16     per writer, a reservation is open
===============  =====  =================================================

``fbw_resp_addr`` is left out because ``res_dmd`` does not use it. The model counts the edges of the lane's gated clock, so its cycle numbers are those of ``res_dmd`` and not of ``core_clk``.

Records
~~~~~~~

Each call appends the records of its cycle to one queue per kind. The trace recorder writes the same kinds with the same fields, and the replay bench compares them field by field in order.

=========  ===============================================================  ===============================
kind       fields                                                           written
=========  ===============================================================  ===============================
``chip``   index, sample, value, loop edge, period, plus, minus, magnitude  each decision (``b_chip``)
``fix``    error, rate term, position, period and lead corrections          each timing error that is taken
``load``   loaded edge, level, start index and timestamp                    two cycles after ``ctx_load``
``state``  resume index, active                                             each change
``fbw``    op, writer, words, offset, mask, data, hold                      each request that ``fb`` takes
``done``   cycle                                                            each ``done`` pulse
=========  ===============================================================  ===============================

A chip record also carries the chip's trailing edge, the decision metric and whether the telegram or the search decided it. These fields are the model's alone and are not compared. With ``keep_samples`` set, the model also keeps every sample of every pair that it takes, with its cycle. The replay bench writes the model's chip and correction records to a file with ``+chip_dump=FILE``, each chip with its trailing edge as a sample position (index less one plus the edge), and ``scripts/res_chip_timing.py`` sets those edges against the chips of a telegram sent from a given sample at a given chip rate.

Formats
~~~~~~~

==========================  ====  =================================================================================
word                        bits  format
==========================  ====  =================================================================================
sample I, Q                 8     signed
discriminator               14    signed, ``(Q*Ip - I*Qp) >>> 3``, saturating (8-bit samples never reach the limit)
chip sum, edge sums         17    signed, discriminator steps
levels ``plus``, ``minus``  16    signed, two fraction bits
decision metric             21    signed, ``(sum << 2) - count * offset`` with ``offset = (plus + minus) >>> 1``
edge ``pos``                20    signed, 16 fraction bits, from the start of the step's first sample interval
period                      19    unsigned, 16 fraction bits, held to 225,986 to 304,087 (4.0/1.16 to 4.0 x 1.16)
timing error                11    signed, 1/256 sample, limited to 2 samples
lead offset                 10    signed, 1/256 sample
magnitude                   11    unsigned 8.3
rate marks                  14    1/256 sample, modulo 2^14
block magnitude sum         20    halved magnitudes of each stepped pair, 12-bit count
block level                 8     quotient rounded as ``(q + 2) >> 2``, saturating at 255
==========================  ====  =================================================================================

The position correction is the timing error shifted right by 3 plus the error shifted right by 7, and the period correction is the error shifted right by 7, in the search and the telegram alike. The open chip's lead offset takes the error shifted right by 3. While searching, both corrections also take the rate term. The rate term is half the change of the edge error over two chips into the same chip value, less the period corrections applied since, limited to 192/256 sample and shifted right by 3. The magnitude filter takes two steps of ``m + ((x - m) >>> 3)`` per pair, in one exact sum. The interior mean divides by the sample count with shifts and adds (a count of 3 uses 1/4 + 1/16 + 1/64 + 1/256) and saturates to 16 bits. The level average then moves by the difference to that mean shifted right by 4 and rounded half up, the shift's top dropped bit entering as the adder's carry. With a floored shift both levels settle up to 15 units (3.75 discriminator steps) below their means, which moves the slicing offset towards the minus level. The live demodulator's level average floors. The timing error's ratio of edge sum to level is rounded half up in 1/64, limited to 5 levels and corrected by the arcsine table of ``dmd_ted``.

Latencies
~~~~~~~~~

Cycles are counted from t, the cycle in which the pair that holds a chip's trailing edge is stepped. During a pass a pair is stepped in every cycle, so a cycle is also a pair step there. The check compares the cycle of every record, so these latencies hold as in the RTL wherever the traced runs reach them.

=================================================  ==================================================
event                                              cycle
=================================================  ==================================================
word with ``word_valid``                           w, its lower pair stepped at w+2, its upper at w+3
resume index after a pair is taken                 one cycle after the pair enters the word register
chip decision (``b_value``, ``b_chip``)            t+2
sync found                                         t+2, telegram state from t+3
level average updated                              t+4
timing error valid                                 t+4
correction registers loaded                        t+6
correction applied                                 the step in t+6, or the first step after it
byte decided                                       t+3
byte written to the frame buffer                   t+5 at the earliest
close of a block                                   19 cycles after its last byte is decided
handover level and start formed                    ``ctx_load`` + 1
handed-over loop loaded                            at the end of ``ctx_load`` + 2
loop restart after ``pass_start`` with ``search``  two cycles later
timestamp written again without a write            after 2^17 cycles
=================================================  ==================================================

The parameter ``FIX_LATENCY`` of the class is the pair step at which a correction lands, counted from the chip's own step, and is 6 by default as in the RTL. The model forms the timing error in one step from the error unit's first stage and the decision, and a line of ``FIX_LATENCY - 4`` registers stands for the later stages, which hold no other logic. The rate detector's marks take their taps from the same delay. A value below 4 would need the decision itself to move earlier and is refused. Only the default has been compared with the RTL.

The class takes seven more parameters for the timing study of the redesign. Their defaults give the release, and only the defaults have been compared with the RTL.

====================  =======  ===========================================================================================
parameter             default  with the other value
====================  =======  ===========================================================================================
``LAND_NEXT``         0        the error is formed in the decision's cycle (t+2) and corrects that cycle's step ahead of
                               its edge compare, so it reaches the next chip's trailing edge (needs ``FIX_LATENCY`` 4)
``LAND_REGISTERED``   0        with ``LAND_NEXT``, that error goes through the correction registers to the step at t+3
``COMPENSATE``        0        each error, before its corrections are formed, loses the position corrections taken at or
                               after its chip's own step and those still waiting in the correction registers
``SEARCH_GAINS``      0        the search takes position and period shifts of 2 and 5 in place of 3 and 7
``RATE_TERM``         1        at 0 the search has no rate term
``EXACT_LEVEL``       0        the error's ratio takes the exact reciprocal of the squared magnitude in place of the table
``RECIPROCAL_BITS``   9        below 9, the table's reciprocal is rounded to that many significant bits
====================  =======  ===========================================================================================

With ``LAND_NEXT`` the rate term still comes from the correction registers, two cycles after the error. A restart, a handed-over start or a hold drops the early errors of the loop that it replaces, including one left in the correction registers.

Left out
~~~~~~~~

- The replay bench runs open loop. The lane's words, passes and clears come from the trace, so a model change that moves the resume index or ``active`` does not change what the lane sends there. The joined model (section Joined model) closes that loop.
- The frame buffer is not modelled. Its readies and answers are inputs.
- ``rst_n`` is taken at each clock edge and not asynchronously. Flops without a reset start at zero, where the RTL bench starts them at Verilator's random initial values. No record of the traced runs depends on one.
- The paths that no traced run takes are listed in the run record. They are modelled from the RTL but not compared.

Joined model
------------

The bench ``lane_join_tb`` (model/lane_join_tb.sv) runs ``lane_model`` and ``res_dmd_model`` together on the traces of one bench run. The lane model's cleaned words, their index, the pass start and the search level drive the residual model, and the residual model's ``resume_index`` and ``active`` go back to the lane model's pass plans and feed exclusions, as ``sic_lane`` reads them. ``done`` goes nowhere, because ``sic_lane`` leaves that port open. The lane model runs on the predicted schedule, so every word's generation and landing cycle comes from the pass's first cycle and the sample writes alone.

Both models are checked against the RTL in the same replay. Every compared field of the lane model's replay bench is compared again, and so are the residual model's records (chips, corrections, loads, state changes, frame-buffer writes and ``done`` pulses) and every stream input of ``res_dmd`` in the cycles in which it reads them. ``make lane-join-check`` traces the collision, review, residual and random_collision (``+seed=1``) runs and requires ``LANE JOIN PASS`` with no mismatch in each (run record Lane model check, section Joined model and sweep).

Boundary and timing
~~~~~~~~~~~~~~~~~~~

The lane's records count ``core_clk`` cycles and the residual demodulator's count the lane's gated clock. The recorder ``gate_trace`` (tb/trace/gate_trace.sv) writes both counts wherever the gated clock resumes, and the joined model maps a core cycle c to the gated cycle g(c) with it. Every cycle of a pass lies in a stretch in which the gate is open. The lane model gives these inputs of ``res_dmd``:

================================  ===========================================================
input                             gated cycle
================================  ===========================================================
``word_valid``, ``word_index``    g(L) + 1 for a fed word that lands at core cycle L
``pair_ahead``                    lower half at g(L) + 1, upper half at g(L) + 2
``pass_start``                    g(Q + 14) for a feeding pass chosen at core cycle Q
``search`` rises                  g(Q + 2) for a whole-window pass
``search`` falls                  g(L + 3) after the pass's last landing L
================================  ===========================================================

Between words ``pair_ahead`` holds the last half, where the RTL drives whatever word the engine forms. ``res_dmd`` does not read it then, and the records of every traced run agree. The lane sees the residual model as follows:

- the resume word in core cycle c is ``resume_index`` of gated cycle g(c) - 1, bits 15:2, since ``sic_lane`` registers it;
- ``res_active`` in core cycle c is ``active`` of gated cycle g(c), read as it is.

Window
~~~~~~

The joined model keeps the lane's window, as the lane replay bench keeps its image, and reads it. The recorded sample writes, which the port takes a cycle after their record, and the model's own write-backs are applied in the order in which the predicted stream's port grants them, and a read sees every write granted before its own port cycle. The recorder writes the sample writes of the lane's channel alone, so a channel's window is unknown again once the lane has been on another channel, after a gap in its sample count and after a BIST hold. The lane's channel is taken from every Q record as well as from the sample writes, because a lane that comes back to a channel can read it before that channel's next sample write. A word that is not known is taken from the trace, which covers the first pass over a new channel. Every known word is compared with the traced read, and the model's word is the one used. ``+window_from_trace`` takes every word from the trace instead.

Pass planning
~~~~~~~~~~~~~

By default the joined model plans and chooses a pass at the cycle of the trace's P and Q records. With ``+plan=predict`` or ``+plan=model`` it also steps the idle state of ``sic_lane`` itself, one gated cycle at a time, from these inputs:

- the requests (R) and handovers (L), and the clears and holds from the residual trace's ``hold`` and ``clear``;
- the sample count of the lane's channel from the sample writes (M), and the open flag of its channel from the residual trace's ``fb_open`` and ``channel``;
- ``active`` and the resume word from the residual model, as the lane reads them;
- the end of each pass and whether the pass ran, which set ``next_wait``, ``retry_wait``, ``rq_done`` and the tail search.

From these it predicts every follow plan, every abandoned loop state and every stale timeout, and checks each against the trace's records in order. It also checks the count word, the open flag and the follow and live limits that it forms against every P record. With ``+plan=predict`` that is all, and the passes still start at the traced cycles.

With ``+plan=model`` the model also runs the follow plans that it predicts. It plans and chooses each with its own inputs and opens the pass itself. A traced follow pass whose Q record falls in the same cycle is compared field by field as before. A traced follow pass that the model did not start is skipped with its records, and a follow pass that only the model starts is replayed from the window image and ends two cycles after its last landing. Such a pass reads no traced word, so a window word that no recorded write has reached stops the replay with a trace error. Plans for a request, acquisition and block passes and the abandons still start at their traced cycles.

The idle state uses these counts, in gated cycles:

==============================================  ======
interval                                        cycles
==============================================  ======
decision in the idle state to the P record      1
follow pass chosen (Q) to the next decision     256
window or block pass end (F) to the next one    2,048
open flag falling to the next decision          2,048
handover (L) to the first decision after it     4
sample write (M) to the count's word            1
sample write (M) to the follow limit            2
last landing to the pass end (F)                2
==============================================  ======

The recorder writes the sample writes of the lane's channel alone, so after a change of channel the count is unknown until that channel's next write. The model does not compare the count or the limits at a plan in that time, and a follow plan of its own there stops with a trace error.

Taken from the trace
~~~~~~~~~~~~~~~~~~~~

The joined model still takes these from the trace, so a model change does not move them:

- when the lane plans a pass for a request (readback, encoder and ``settle`` timing), and the abandoned loop states, also with ``+plan=model``, where the model predicts and checks them;
- when the lane plans a follow pass, unless ``+plan=model`` is given;
- the channel's state that the lane reads at a request's plan or at a landing: sample count, filled words, open block, follow and live limits and the live demodulator's reported telegrams;
- each window word read that no recorded write has reached;
- the inputs of ``res_dmd`` that the lane does not form: reset, hold, channel, the handover (``ctx_load`` and ``ctx``), the clear and the frame buffer's ``fbw_ready``, answers and ``fb_open``;
- the allocation of the lane among the eight channels, since release 1.1 builds one lane.

A change that moves the residual demodulator's frame-buffer requests therefore meets answers timed for the RTL's requests. With ``+plan=model`` a change that moves a follow plan moves it in the model, but a request's plan, and the per-word inputs of a block or whole-window pass that runs longer than the traced one, are still those of the RTL. The count of mismatches against the trace shows how far a changed model has moved from the RTL.

Scoring
~~~~~~~

The residual records of a run are formed from the model's frame-buffer requests as ``fb`` forms them: an open reserves the words, writes fill them by byte, a close writes the header with the record's length, and an abort writes the aborted header. The recorder ``score_trace`` (tb/trace/score_trace.sv) writes the record checker's expected blocks of every case and every record that the host reads. The bench ``lane_score_tb`` (model/lane_score_tb.sv) then scores each case with the bench's own record checker. It builds the case's telegrams again from its seed and number, as the bench draws them, and puts the model's residual records that close within the case in place of the chip's. It scores every case with the chip's records too, and the sweep requires that score to equal the bench's CASE line. Live and residual records never meet the same expected block or timestamp order in the checker, so the two keep their own order and need no interleaving.

The sweep
~~~~~~~~~

``make lane-model-record`` runs the collision sweep (seeds 1001 to 1050, 12 cases each, 2,500 ns per sample), the position probe (offsets 505 to 535 at 9 dB) and random_collision ``+seed=1`` once on sign-off's bench with the lane, residual, gate and score recorders, with the arguments of their own scripts. ``make lane-model-sweep`` replays every recorded run through the joined model, scores it, and writes the per-class table and CASE lines in the format of runs/collision_sweep.txt, the chip's table from the same runs, the cases that differ from the chip, the position probe's count and the seed-1 cases. It fails on a trace that is missing or does not parse, a case count other than 600, a CASE line that it cannot form, and a case whose score on the chip's records differs from the bench's line. ``make lane-model-sweep-fault`` edits a copy of a record five ways and requires each fault to be reported.

A changed model is plugged in without editing the bench:

================================  ===================================================================
variable                          effect
================================  ===================================================================
``LANE_MODEL_PKG``                another lane model package with the same names
``RES_MODEL_PKG``                 another residual model package with the same names
``JOIN_PARAMETERS``               Verilator options of the joined model, ``-GFIX_LATENCY=8`` for example, or
                                  ``-GFIX_LATENCY=4 -GLAND_NEXT=1``, which go to the residual model
``JOIN_ARGS``                     its plusargs, ``+loop_latency=nominal +latency_trim=9`` for example
================================  ===================================================================

With ``+loop_latency=nominal`` the loops take the latency parameters, and the stream to the residual model keeps the predicted cycles. A changed model differs from the traces by design, so the sweep reports those mismatches and does not fail on them.
