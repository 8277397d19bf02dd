Residual search: a geared rate term
===================================

The bench run collision_sync_block1 loses its weaker telegram because the residual search loop's rate term walks the chip period about 4% short on the weaker preamble, so the loop slips a chip inside the sync (run record *Trace of collision_sync_block1*). The walk comes from the scatter of the measured timing errors, which the rate term takes at a gain of 1/8 on every step. We tried two ways of keeping that scatter out of the period on the fixed-point residual model and one of them in RTL. Both mend the traced run and both lose cases that main's RTL recovers, so the RTL is unchanged.

- The gear keeps the rate term's shift of 3 for its first N steps on a signal and then takes a shift of 4. Its count restarts at every chip whose error the squelch drops, at a restart or handover and while a telegram is framed, so each new telegram is pulled in at full gain.
- The agreement test takes a rate step only when the rate error lies within a bound of the one before it, as the live demodulator's search takes a new period only from two estimates that agree.

How it was run
--------------

Run rec_s23 recorded the collision sweep (seeds 1001 to 1050 at the specification's run lengths), random_collision ``+seed=1`` and the position probe with every recorder, ``scripts/lane_model_sweep.sh record`` at five jobs on main at ab7e25e (RTL of 8fc3f14, bench of c799fe6), in 3,376 s beside a layout run. Its summaries repeat run sweep_guard: 411 of 600 and every block at 29 of 31 probe offsets.

The joined model takes both options as plusargs (``+gear_steps``, ``+gear_shift`` and ``+rate_agree``, model parameters ``GEAR_STEPS`` and ``GEAR_SHIFT``), so every variant replayed the record on one build with the replay and summary steps of ``scripts/lane_model_sweep.sh``, at five or six jobs and 100 to 180 s a variant. With both options off the replay gives the chip's table, with 0 mismatched values and no residual record other than the chip's (run f_g0, and again as run v_def on the model as committed, where run v_g12 repeats f_g12 case for case).

For the RTL, a copy of ``res_dmd`` took the gear at 8 steps, a 4-bit count beside the rate detector and a shift of 3 or 4 selected by a flop:

.. code-block:: systemverilog

  rate_pos = (POS_W'(rate_limited) <<< TAU_POS_SHIFT) >>> (gear_low ? GEAR_SHIFT : RATE_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gear_count <= '0;
    end else if (reset_loop || restart || preload || tel_active
                 || (p_chip && p_ted_ready && (mag < MAG_W'(SQUELCH << MAG_FRAC)))) begin
      gear_count <= '0;
    end else if (tau_ready && rate_use && !gear_low) begin
      gear_count <= gear_count + 4'd1;
    end
  end

``make res-model-check`` on that copy with collision_sync_block1 added to its runs (run rmc) replayed all five traces with 0 mismatches against the model at ``GEAR_STEPS=8`` (``RES MODEL PASS``).

Joined sweep
------------

Cases recovered per class on record rec_s23:

=================  =====  =============  =====  ======  =======  ============  ==========  ==========
class              cases  specification  chip   gear 8  gear 12  shift 4       agreement   agreement
                                                                 throughout    within 64   within 32
=================  =====  =============  =====  ======  =======  ============  ==========  ==========
stronger_first     100    0.917          83     83      84       83            82          83
weaker_first       80     0.917          44     44      44       44            44          44
weaker_first_band  20     0.333          14     14      14       14            14          14
rate_limit         100    none           60     60      60       49            51          37
sync_block0        100    0.917          75     77      77       77            77          75
sync_last_block    100    0.917          95     94      94       94            92          94
review_shift       100    0.917          40     40      40       40            40          40
all                600                   411    412     413      401           400         387
=================  =====  =============  =====  ======  =======  ============  ==========  ==========

The runs are f_g0, f_g8, f_g12, f_g16 (a count of 16 wraps the 4-bit gear to 0 steps, so the shift is 4 throughout), f_a64 and f_a32. Against the chip:

- Gear 8 gains 1034/9, 1043/3 and 1047/3 (sync_block0) and loses 1010/3 (sync_block0) and 1046/4 (sync_last_block).
- Gear 12 gains the same and 1001/6 (stronger_first), and loses the same two.
- A shift of 4 throughout loses 11 rate_limit cases, which is why the gear keeps its first steps at full gain.
- The agreement test loses 9 and 23 rate_limit cases, because at ±12% the scattered estimates rarely agree within the bound and the pull-in stalls.

In random_collision ``+seed=1`` both gears lose case 3, a mode-C weaker telegram 14.7 dB down whose sync lies in the stronger block 0, which main recovers. The position probe reads every block at 29 of 31 offsets with either gear, and at 28 with the agreement test.

RTL runs
--------

Sign-off's bench with the gear at 8 steps (build bench_g8), against main's RTL:

========================  ===============================  ==============================
run                       gear 8                           main
========================  ===============================  ==============================
collision_sync_block1     BENCH PASS, weaker 3 of 3        no residual record
collision_last_block      12 of 12 draws                   12 of 12
collision_rate_mix        weaker 2 of 3                    2 of 3
collision_stronger_onset  weaker 0 of 5                    0 of 5
collision_start_edge      6 of 6 draws pass                6 of 6
random_collision, seed 1  6 failed checks, cases 3 to 5    3 failed checks, cases 4 and 5
========================  ===============================  ==============================

In case 3 of seed 1 both loops find the weaker sync at sample 11,760. With the gear the search period there is 3.988 samples against 4.013 without, and the loop enters the telegram 0.18 to 0.30 sample off, where without the gear it is within 0.06 sample. The telegram loop then loses block 0. Up to sample 11,638, 30 chips before the sync, the two runs take the same steps, and from there they differ only in the gain of the rate term.

Result
------

The gear mends the traced failure of collision_sync_block1 and keeps the ±12% pull-in. Over the sweep it trades cases, +3 and -2 at 8 steps and +4 and -2 at 12, and it loses case 3 of random_collision ``+seed=1`` in sign-off's bench. A mend must not lose what main recovers, so neither option went into the RTL, and with the lane's start read below the gear still loses that case. The model keeps both as study options, off by default, and at their defaults it is the RTL.

With the lane's start read
--------------------------

The lane's span start read (run record *Span start read in the acquisition*) was taken into the RTL afterwards. On its record (run rec_lane, 434 of 600) the joined model with both options off gives the chip's table with 0 mismatches (run l_g0). The gear then loses no case of the sweep:

=================  ==========  ======  =======
class              chip        gear 8  gear 12
=================  ==========  ======  =======
stronger_first     83          83      84
sync_block0        74          77      77
all                434         437     438
=================  ==========  ======  =======

Both gears gain 1034/9, 1047/3 and 1049/3 (sync_block0), and gear 12 also 1001/6 (stronger_first). Every other class is unchanged, and the probe stays at 29 of 31. Case 3 of random_collision ``+seed=1`` is still lost with either gear (runs l_g8 and l_g12), where the chip reads it in full, so the gear stays out of the RTL here as well. That case is the next thing to trace before the gear can be taken.

Not run
-------

- The collision sweep was not run on RTL with the gear. The joined model stands for it, and it was compared with that RTL only on the five runs of rmc.
- The gear was not synthesized. It adds a 2-to-1 select on the rate term ahead of ``fix_pos``, the path that ends the residual demodulator's deepest logic.
- Cases 1010/3 and 1046/4 were not traced. Only case 3 of seed 1 was.
- The agreement test was not written in RTL.
