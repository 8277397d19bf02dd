Whole-window pass slowed by a sample write at its start
=======================================================

A whole-window pass that a sample write meets within its first few words takes 1,085 cycles in the bench's ``pass_stall`` run (PASS_MAX, ``FIGURE sic_window_cycles_stalled 1085``), against the specification's limit of 1,040 and 1,029 to 1,030 without such a write. A write later in the pass costs one cycle. The fault is open in the RTL of run r14 (df0b0fb, row ``girder:bench:run/test=pass_stall`` there), and the window port's mend after it is in runs/pass_stall_slot.rst.

Cause
-----

``sic_lane`` keeps at most ``CREDITS`` = 6 words in generation or in flight. Without a stall a credit returns 12 cycles after its word starts, so six credits keep one word every two cycles. A sample write takes the window port for a cycle, the displaced lane access waits in the port's skid register, and the lane leaves one read slot free for each stall that it is told of. At the start of a pass the port has idle cycles, so the skid register has already emptied when the lane leaves its slot. The displaced read then lands a cycle late on a read slot, pushes the next waiting read two cycles later, and its own landing seven cycles on does the same to another. The loop becomes 13 cycles long, and six credits hold the stream to 11 cycles per 5 words for the rest of the pass.

A Python port of the lane model's stream timing (``stream_timing`` in model/sic_lane_model_pkg.sv, kept outside the repository) gives the cost of one stall at every position of a pass:

=================  ==============  ========================================
pass               no stall        worst stall (pass cycles 6, 8 and 10)
=================  ==============  ========================================
511 words          1,035 (model)   +102 to +103
149 words                          +30
40 words                           +9
=================  ==============  ========================================

Attempts
--------

=========================================================  =====================================================================
attempt                                                    result
=========================================================  =====================================================================
seven credits (run c14_bench_after)                        the pass keeps its rate (block pass 305 cycles worst against 304),
                                                           but generation runs 13 cycles ahead of landing, corrections reach
                                                           the words a word later, the residual run's mode-T quiet figure
                                                           rises from 1.434 to 1.473 rms, and with this round's other
                                                           changes random_collision loses case 3 (run int_bench3)
no word start in a write-back cycle                        +291 on 511 words in the model, 1,320 cycles in the RTL
no word start 3 cycles after a read                        +337 in the model, 8 cycles per 3 words
hold generation 1 to 4 cycles at the stall report          +103 to +130
hold generation while a read waits for its slot            +171
=========================================================  =====================================================================

Rules on generation alone cannot mend it, because the words already in flight have fixed read times and the late landing meets one of them. A mend must keep the lane from leaving its free slot once the port has caught up, or move the whole in-flight stream by two cycles once. Seven credits were not taken, since they lengthen the lane's correction loop, which is the cause that the collision losses trace to.
