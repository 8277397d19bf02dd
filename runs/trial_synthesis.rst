Trial synthesis and the number of lanes
=======================================

The first RTL with every unit real was synthesized whole with Yosys (``read_slang``, ``synth``, ``dfflibmap`` and ``abc`` on the slow Liberty), once flat and once with the hierarchy kept for the count by unit. ``N_SIC`` was 2, as planned.

===================  ===========  ===========
unit                 cells        plan
===================  ===========  ===========
``live_dmd``         31,300       8,000
``sic_lane``, each   27,061       6,500
``win_wr``           2,941        1,500
``fb``               2,488        1,500
``sic_alloc``        2,381
``win_xbar``         2,155
``smp_rx``           897          600
``win_port``, each   744          600
``regs``             667          1,500 with ``spi_if``
``smp_scale``        371          400
``mbist``            281          1,200
``spi_if``           188
``test_ctrl``        12           200 with the synchronisers
whole chip, flat     97,551       32,700
===================  ===========  ===========

A lane holds about 12,500 cells of residual demodulator and 12,000 of engine, and the live demodulator about 7,000 flops of channel context, because the reference model needs about 600 to 800 bits per channel where the plan assumed 300. The plan sets ``N_SIC`` to whichever of 1, 2 or 3 brings the placed count nearest 32,000. One lane gives about 70,000 cells, two about 97,500 and three about 124,600, so ``N_SIC`` is 1 from commit b5a3cc7 on. The chip is still about three times the planned size. The locked limits plan 32,000 cells and the size check passes at most 1.5 times that, 48,000 in the synthesized netlist, so the chip fails it (row ``girder:size:cells``).

The same RTL in the flow's own synthesis (``ABC_AREA = 1``) gave 245,505 cells, of which 126,216 were ABC buffers, and 17,632 flops (run ``first_rtl_place``). With one lane the flow placed 95,967 cells (run ``ci_place``).
