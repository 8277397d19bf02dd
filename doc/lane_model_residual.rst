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

A chip record also carries the chip's trailing edge, the decision metric and whether the telegram or the search decided it. These fields are the model's alone and are not compared. With ``keep_samples`` set, the model also keeps every sample of every pair that it takes, with its cycle.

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

The position correction is the timing error shifted right by 3 plus the error shifted right by 7, and the period correction is the error shifted right by 7, in the search and the telegram alike. The open chip's lead offset takes the error shifted right by 3. While searching, both corrections also take the rate term. The rate term is half the change of the edge error over two chips into the same chip value, less the period corrections applied since, limited to 192/256 sample and shifted right by 3. The magnitude filter takes two steps of ``m + ((x - m) >>> 3)`` per pair, in one exact sum. The interior mean divides by the sample count with shifts and adds (a count of 3 uses 1/4 + 1/16 + 1/64 + 1/256) and saturates to 16 bits. The timing error's ratio of edge sum to level is rounded half up in 1/64, limited to 5 levels and corrected by the arcsine table of ``dmd_ted``.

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

- The replay is open loop. The lane's words, passes and clears come from the trace, so a model change that moves the resume index or ``active`` does not change what the lane sends. A study that changes the demodulator's timing must read its results with that in mind, or join this model to the lane's. Joined, each cleaned word of the lane model enters with ``word_valid`` and its lower half in ``pair_ahead`` in one cycle, its upper half in ``pair_ahead`` in the next, and ``resume_index`` and ``active`` go back to the lane's pass control.
- The frame buffer is not modelled. Its readies and answers are inputs.
- ``rst_n`` is taken at each clock edge and not asynchronously. Flops without a reset start at zero, where the RTL bench starts them at Verilator's random initial values. No record of the traced runs depends on one.
- The paths that no traced run takes are listed in the run record. They are modelled from the RTL but not compared.
