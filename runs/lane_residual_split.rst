Residual demodulator against cleaning over the whole sweep
==========================================================

The reference-gap record left open how the gap between the joined model and the specification divides between the residual demodulator and the lane's cleaning. We measured it on every drawn sweep case. The joined model replays a case as before. The reference model's residual demodulator then reads the cleaned samples that the joined model fed, and every case is scored again with the reference's residual reads in place of the joined model's. The live reads stay those of the joined model, which are the chip's. We did this for the chip's own spans and for the full bound of the run record Lane bound. No RTL was changed.

With the bound's cleaned samples, the reference's residual demodulator meets the specification in every class (run split_bound, 433 of 490 against the joined model's 394). With the chip's own spans it closes stronger_first and sync_last_block, but weaker_first and sync_block0 stay 13 and 5 cases short (run split_traced, 384 of 490 against 370). The residual side therefore holds the whole remaining gap of the bound, and on the chip's spans the cleaning holds most of the gap in weaker_first and sync_block0.

Most of the bound's gain is not in the demodulator's arithmetic. 27 of its 54 recovered cases are those that the chip's lane clear cuts off in the replay, and 8 are the handover to an already cancelled block, which main's RTL mends. 10 are thin decisions of the joined model's residual demodulator, and in 9 the reference model itself loses a block that the split reads. In the other direction the split loses 15 cases, 11 of them in rate_limit, that the joined model's residual demodulator keeps on the same samples. The chip's search rate term accounts for 8 of them.

Results
-------

Cases in which every block of both telegrams is read. Seed 1032 is left out of every column, since it stops on the true spans, which leaves 490 drawn cases. "Reference" is the reference model's own reading, "chip" the record's CASE lines, "joined" the joined sweep and "split" the joined sweep's live reads with the reference's residual reads:

=================  =====  =============  =========  ====  ======  =====  ======  =====
class              cases  specification  reference  chip  chip's spans   bound
-----------------  -----  -------------  ---------  ----  -------------  -------------
\                                                         joined  split  joined  split
=================  =====  =============  =========  ====  ======  =====  ======  =====
stronger_first     98     0.917          92         88    88      92     87      95
weaker_first       79     0.833          66         47    47      53     58      73
weaker_first_band  19     0.333          18         10    10      13     12      18
rate_limit         98     none           60         55    55      51     67      62
sync_block0        98     0.917          89         81    81      85     84      90
sync_last_block    98     0.917          91         89    89      90     86      95
all                490                   416        370   370     384    394     433
=================  =====  =============  =========  ====  ======  =====  ======  =====

The runs are sweep_traced and split_traced for the chip's spans, and sweep_bound and split_bound for the bound. The bound's split gives 0.969 in stronger_first, 0.924 in weaker_first, 0.918 in sync_block0 and 0.969 in sync_last_block. sync_block0 passes by one case.

The gap is counted in cases below the specification's fraction of the class (90 of 98, 66 of 79). "Residual" is the part that the split closes, and "cleaning" the part that remains with the reference's residual reads:

=================  ====  ===  ========  ========  ===  ========  ========
class              need  chip's spans             bound
-----------------  ----  -----------------------  -----------------------
\                        gap  residual  cleaning  gap  residual  cleaning
=================  ====  ===  ========  ========  ===  ========  ========
stronger_first     90    2    2         0         3    3         0
weaker_first       66    19   6         13        8    8         0
sync_block0        90    9    4         5         6    6         0
sync_last_block    90    1    1         0         4    4         0
=================  ====  ===  ========  ========  ===  ========  ========

weaker_first_band meets its figure in every column. The 49 cases between the two splits (384 to 433) are what the exact spans and the lane's fixes add to the cleaning.

Where the split gains and loses
-------------------------------

Each case that the split changes was given the group of ``scripts/reference_gap_cases.py`` on the same dumps (listings gap_traced and gap_bound). That script only lists cases that the reference model recovers, and the rest are counted here as "reference loses":

=================  =====  ========  =========  =========  ====  =====  ========  =========  =========  ====
class              chip's spans                                 bound
-----------------  -------------------------------------------  -------------------------------------------
\                  clear  handover  decisions  reference  lost  clear  handover  decisions  reference  lost
                                    and sync   loses                             and sync   loses
=================  =====  ========  =========  =========  ====  =====  ========  =========  =========  ====
stronger_first     0      0         5          0          1     7      0         1          1          1
weaker_first       0      4         4          3          5     4      5         4          3          1
weaker_first_band  0      2         2          0          1     2      3         1          0          0
rate_limit         0      0         4          4          12    2      0         1          3          11
sync_block0        0      0         5          1          2     4      0         3          1          2
sync_last_block    0      0         4          0          3     8      0         0          1          0
all                0      6         24         8          24    27     8         10         9          15
=================  =====  ========  =========  =========  ====  =====  ========  =========  =========  ====

- The reference's demodulator, which the chip's clear does not stop, reads all 27 clear cases on the bound's cleaned samples. The Lane bound record counted 27 cut cases by its own rule, with a slightly different split by class. On the chip's spans the joined residual demodulator is the chip's, so a clear always follows its own failure and none appears.
- The handover group is the one that the RTL now mends. The reference's demodulator starts from the reference's own handover, so the split takes the mend in.
- The 10 decisions on the bound are thin chips as in the reference-gap record, which candidate D does not mend. The section below traces 1015/6.

On the bound's samples the reference's demodulator still loses 21 cases that the reference model recovers on its own:

- 6 cases that the joined model's residual demodulator keeps: 1002/8, 1017/8 and 1050/2 in rate_limit, 1003/6 in stronger_first, and 1038/3 and 1043/3 in sync_block0. In the first four the reference's demodulator finds no sync. In 1038/3 and 1043/3 it takes a false sync 170 to 190 samples before the weaker telegram's own, fails that block and misses the true sync.
- 11 cleaning cases, in which the joined model's residual demodulator also fails: 1015/4, 1015/10, 1020/7, 1021/7, 1031/8, 1035/9, 1036/2, 1037/6, 1040/3, 1042/1 and 1046/8. 1021/7, 1035/9, 1036/2 and 1040/3 are the cases whose stronger block 0 the reference-gap record found regenerated at a small fraction of its amplitude, and 1037/6 is the Lane bound record's case whose span ends one sample late.
- 4 live cases, 1004/2, 1015/3, 1031/3 and 1047/8, where a block that the reference reads live is missing from the chip's trace. In three of them the joined model never fed the channel.

The rate term of the search
---------------------------

The one difference that stands out is the search's rate term, and it favours the chip. The chip's residual demodulator searches with the telegram gains (shifts 3 and 7) and a rate term on the period. The reference's demodulator searches with shifts 2 and 5 and no rate term. We built the bound's joined model with each difference of the residual model set as the reference has it:

===============================  ======================  ===  ==========  ====  ====  ====
residual model                   run                     all  rate_limit  held  lost  kept
===============================  ======================  ===  ==========  ====  ====  ====
bound (D)                        sweep_bound             394  67          0     0     0
search shifts 2 and 5            bound_search_gains      395  67          1     0     0
no rate term                     bound_no_rate           356  29          1     39    8
exact level reciprocal           bound_exact_level       394  66          2     2     0
corrections in flight taken off  bound_compensate        394  67          0     0     0
shifts, level and in flight      bound_gains_level_comp  395  67          2     1     0
===============================  ======================  ===  ==========  ====  ====  ====

"Held" is the number of the 54 cases gained by the split on the bound that the variant recovers. "Lost" counts the cases that the variant loses against sweep_bound, and "kept" the number of the 15 cases lost by the split that the variant loses too. Without the rate term the joined model loses 38 rate_limit cases and 8 of those 15. In seed 1002 case 8 (weaker telegram 12% slow, period 4.545 samples) the search's period reads, from the joined model's dumps::

  with the rate term:    19406 4.001   19438 4.099   19474 4.484   19512 4.541   19620 4.543   telegram from 19616
  without the rate term: 19406 4.001   19438 4.028   19502 4.012   19566 4.027   19630 4.002   no telegram

The reference's own run finds the sync at 19612 on its own cleaned samples (``S 1 19612 sync 0 20.31``). On the joined model's samples, which differ from its own by 1.3 to 3.7 RMS per component in 64-sample segments against about 11.5 for the weaker telegram, it finds none (``REPLAY telegram 1 samples 1818: - -``).

In the thin decisions the two demodulators read the same samples, and their decisions keep a constant offset of one sample over the stretch, so their timing does not drift apart. The joined model's slicing level moves instead. 1015/6 is the case whose stronger block 1 the Lane bound record found regenerated at a gain of 0.93 by the amplitude loop. In the joined model the level of 1 chips falls from 28 to 15 over the 50 samples before the stronger telegram ends at 13679, while the level of 0 chips stays at -51. The midpoint between them, from which every chip is decided, moves from -12 to -18 towards the level of 0 chips, and the isolated 0 chips 127 and 132 come out as 1 at +4. The reference's demodulator decides them at -65 and -48 on the same samples, with a median margin of 353 against 40 in the joined model's own steps::

  joined 13642 value 1 plus 25 minus -51 metric 38.0
  joined 13646 value 1 plus 25 minus -51 metric 4.0     (chip 127, sent 0)
  joined 13666 value 1 plus 20 minus -51 metric 4.0     (chip 132, sent 0)
  reference: chips 127 and 132 decided 0 at -65.0 and -48.5

We did not trace why the reference's levels hold there, since its trace does not print them. No single difference explains these decisions. The search shifts recover one of the 54 held cases and the exact level two, and the latter loses two others. Taking the corrections in flight off changes no case, and the three together recover two and lose one. Candidate D on the chip's spans (run traced_d, correction at the next chip) gains 7 cases and loses 7, and recovers 5 of the 38 cases that the split gains there. To keep both groups, a demodulator would need the reference's decisions together with the chip's rate term.

How it was run
--------------

Every folder below is in /var/cache/girder/s18/resref, on this branch with the options built in. The two joined sweeps replay the copies of the Lane bound record::

  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/bound/jrec_traced \
    LANE_SWEEP_OUT=/var/cache/girder/s18/resref/sweep_traced LANE_SWEEP_JOBS=2
  make lane-model-sweep LANE_SWEEP_RECORD=/var/cache/girder/s18/bound/jrec_oracle \
    LANE_SWEEP_OUT=/var/cache/girder/s18/resref/sweep_bound LANE_SWEEP_JOBS=2 \
    JOIN_PARAMETERS='-GFIX_LATENCY=4 -GLAND_NEXT=1' \
    JOIN_ARGS='+edge_open +loop_latency=nominal +latency_carrier=8 +latency_trim=10 +latency_amplitude=6 +latency_edge=13 +edge_turn=2 +block_restart +unfinished_end'

sweep_traced ends in ``LANE MODEL SWEEP PASS`` with zero mismatches and the chip's table, and so does sweep_traced_check, built from the committed options at 89bb5b9, with every option at its default. sweep_bound gives bound_unfinished's figures in every drawn class and ends in ``LANE MODEL SWEEP FAIL`` on seed 1032 as before. The split then ran once per copy::

  make reference-split SPLIT_OUT=/var/cache/girder/s18/resref/split_traced \
    REFERENCE_RECORD=/var/cache/girder/s18/bound/jrec_traced REFERENCE_SWEEP=/var/cache/girder/s18/resref/sweep_traced

and for the bound ``scripts/reference_residual_split.py`` with split_traced's binaries, the copy jrec_oracle, sweep_bound and ``--join-args`` set to the bound's plusargs. Each split took under 2.5 minutes at four jobs.

The new options are all off by default:

======================================  ===================================================================================
option                                  change
======================================  ===================================================================================
``+block_marks``                        ``lane_score_tb`` also prints each block's source, L for live and R for residual,
                                        for every scored case
``+replay_fill=received``               ``reference_trace_tb`` puts the received samples where the other model fed
                                        nothing, instead of the reference's own cleaned samples
``JOIN_PARAMETERS``                     ``lane_join_tb`` passes ``COMPENSATE``, ``SEARCH_GAINS``, ``RATE_TERM`` and
                                        ``EXACT_LEVEL`` on to the residual model, with the residual model's defaults
``make reference-split``                builds the reference trace bench and the scorer and runs the split
======================================  ===================================================================================

For every seed the split reruns the joined model with ``+pass_dump``, checks that its records equal the sweep's, and scores the sweep's records with ``+block_marks``. For every drawn case it writes the case file, runs the reference trace bench with the joined model's cleaned samples in ``+replay`` twice (unfed samples received and reference-cleaned), and checks the bench's MODEL lines against the record. A block counts when the joined model reads it live or the reference's demodulator reads it. The split's figures above use the received samples. With the reference's own samples the splits are 385 and 434, one sync_last_block case more in each (1015/10 on the bound). In 13 cases the joined model never fed the channel.

The groups of the gains table came from the split's own dumps, for example::

  cd scripts && python3 reference_gap_cases.py /var/cache/girder/s18/resref/split_traced/obj/reference_trace \
    /var/cache/girder/s18/bound/jrec_oracle /var/cache/girder/s18/resref/sweep_bound \
    /var/cache/girder/s18/resref/split_bound/dumps /var/cache/girder/s18/resref/gap_bound --skip 1032

The variants of the residual model are ``make lane-model-sweep`` on jrec_oracle with the bound's options and one parameter more in ``JOIN_PARAMETERS`` (``-GSEARCH_GAINS=1``, ``-GRATE_TERM=0``, ``-GEXACT_LEVEL=1``, ``-GCOMPENSATE=1``), and traced_d on jrec_traced with ``-GFIX_LATENCY=4 -GLAND_NEXT=1``. Every variant on jrec_oracle stops on seed 1032 alone, and traced_d ends in ``LANE MODEL SWEEP PASS``. Their figures are counted on the same 490 cases. The dumps of seed 1002 (folder trace_rate) came from the joined models of sweep_bound and bound_no_rate.

Not run, and weaknesses
-----------------------

- The split replaces the whole residual side, including the chip's lane clear and its handover, which are not demodulator differences. The table of gains separates them.
- The reference's demodulator starts from the reference's own window start and handover, not from the chip's.
- The live reads are the chip's. The 4 live cases were not traced.
- The review class, random_collision ``+seed=1`` and the probe were not split, because the trace bench handles drawn cases only. Seed 1032 is left out.
- Of the 10 thin decisions on the bound only 1015/6 was traced, and the reference's levels there were not printed. Only the one combination of the residual model's parameters in the table was run, and no variant was split.
- The rate term was not tried in the reference's demodulator.
- The no-sync cases other than 1002/8 were not traced.
- No RTL was changed, and nothing was synthesized.
