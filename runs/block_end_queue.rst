Block ends that meet at the live estimator, and block 16
========================================================

Eight channels whose one-block mode-C telegrams start within a quarter sample of each other end their blocks one 8-cycle slot apart. ``dmd_estimate`` took one job beside the one it was working on, and ``live_dmd`` cancelled the record of a block whose job found ``job_ready`` low, so five of the eight records came out aborted and their SIC requests were never raised. Two ends together never lost a block, three or more did.

We give the estimator six waiting jobs in front of its queue register, written in arrival order and read one at a time into the queue register. ``live_dmd`` no longer cancels on a busy estimator, and ``closing`` is a register per channel, set when a job arrives and cleared when its close is taken, so the channel's next open waits behind its close. A job takes about 41 cycles. Eight ends one slot apart close by cycle 333, about 270 cycles after the last arrives, which is less than one sample period of that channel (300 cycles), and a channel's next block ends at least 80 samples later. ``res_dmd`` aborted a block's record when a cancel fell in the cycle of its block end; that block now closes.

The places where a block end, open or close can meet a busy unit were read in the RTL:

=====================================  ==================================================================  ==============
place                                  finding                                                             change
=====================================  ==================================================================  ==============
live block end to ``dmd_estimate``     record cancelled while the estimator was busy                       waiting jobs
live record open                       waits for the writer port and for ``closing``                       none
live record close                      waits for a free port                                               none
``res_dmd`` block end and close        a cancel in the block-end cycle aborted the ended block             closes it
``res_dmd`` data byte                  one pending byte; the open after a close comes in about 21 cycles,  none
                                       the first mode-C bytes at 16 and 32
frame-buffer writers                   one slot per writer with a handshake                                none
``sic_alloc``                          requests come at least one job apart; a request with no lane is     none
                                       dropped and counted as specified
=====================================  ==================================================================  ==============

Block 16 of a 17-block telegram (L = 250 to 255) reached the lane as block 0, because ``sic_req_block`` carried bits 3:0 of the index. The lane then put a preamble and sync in front of it and read its first byte as an L-field. The index now goes from ``dmd_estimate`` through ``sic_alloc`` to ``sic_lane`` with five bits. The record header keeps the index modulo 16 in bits 18:15.

Checks
------

- A unit bench of ``dmd_estimate`` with eight jobs one slot apart, one of them block 16 (kept outside the repository): 3 of 8 closes and requests on 47d7e25, 8 of 8 after the change, with block 16 requested as 16.
- The bench's ``block_ends`` run (eight ends in one round, SIC on and off) fails on 47d7e25 with 31 failed checks and passes with the change; ``last_block`` (a 12 dB weaker one-block telegram under block 16 of L = 255) fails on 47d7e25 and passes (run int_bench3).
- The other runs give the same results as on 47d7e25 (runs bench_before and bench_after). Most logs move by one check count or 8 ns, from the extra cycle of estimator latency.
- ``dmd_estimate`` alone in Yosys: 30 generic gate levels before, 29 after, and 828 flops before against 1,991 after. The chip's synthesized cell area rises from 2,177,953 to 2,302,728 um² (runs b14 and int_fp at the floorplan).

The collision sweep ran 2 of 50 seeds with the change (run sweep_fix), and every case lost there is lost in sweep_s12 too. The whole sweep was not run.
