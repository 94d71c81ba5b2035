v2, r13m and r13c: the timing models against flat timing
=========================================================

Why
---

Run v1 found the clock-to-output of ``in_ready`` optimistic in r4's slow model, and compared that one arc only.
The integration note therefore tells the top to sign off the interface paths flat. ``scripts/model_compare.py``
compares every port (project checks note, Timing models against flat timing).

Run v2
------

``scripts/model_compare.py --corners slow`` with ``--optimism-limit 2``, on the views that ``make views`` wrote
from r12v's final database, with the script of commit f6141e0 before its ``--strip-derates`` option was added
(the comparison itself is the same), about 2 min. Each side in an OpenROAD session of its own, the flat side on
r12v's final database with the views' SPEF, the model side on the views' LEF and slow model in the generated
wrapper, both with ``func_slow.sdc`` without its ``set_driving_cell`` and ``current_design`` lines.

The check failed: ``MODEL COMPARE FAIL``, 666 of the 806 port slacks that both sides have were more than 2 ps
better on the model than flat.

==================  =======  ============  =============
Port                Kind     Flat (ps)     Model (ps)
==================  =======  ============  =============
``in_first``        setup    22.73         62.73
``rst_n``           setup    458.3         895.2
``in_ready``        setup    317.61        327.37
``in_ready``        hold     204.22        211.26
``out_data[0]``     hold     85.74         102.01
==================  =======  ============  =============

Over the inputs the model was optimistic by about 27 to 40 ps for setup and 26 to 34 ps for hold; the outputs by
less. The table is a selection; the whole lists were in the run's work folder, which was not kept.

Cause
-----

- ``rst_n``: the SDC bounds it with ``set_max_delay -ignore_clock_latency``, which counts no clock latency flat,
  while the model's recovery arc to ``clk`` holds the block's insertion delay (about 437 ps here). A Liberty arc
  cannot express that exception.
- The rest, read from the source of OpenSTA's ``write_timing_model`` (``MakeTimingModel``) and not yet
  confirmed by a run: the command moves the SDC's port delays, port loads and derating factors aside while it
  builds the arcs, so the inputs' setup and hold arcs carry none of the SDC's 5% derates (the clock insertion of
  about 430 ps alone gives about 21 ps at 5%), and each output gets one clock-to-output delay, the late one,
  which the top's hold analysis uses as the early one.

Run r13m: every corner, with and without the derates
----------------------------------------------------

The views of r12v were lost with its machine, and the release build r13 did not finish its detailed route. Its
global route (``5_1_grt.odb``) was taken instead: ``make`` of the models, the netlist, the LEF and the functional
SDCs with ``VIEWS_PARASITICS=placement`` (4 min at 4 threads, three sessions side by side), then ``make
model-compare``, ``make model-compare-nominal`` and ``make test-model-compare``, side by side at 4 threads, with
the flat side on the same placement estimate (``--parasitics placement``, commit 7b65ef6). The estimate differs
from an extraction, but it is the same on both sides, and the causes below do not depend on it.

::

    model-compare:          MODEL COMPARE FAIL: 1818 port slacks where the model is more than 2.0 ps optimistic or one-sided
    model-compare-nominal:  MODEL COMPARE FAIL: 606 port slacks where the model is more than 2.0 ps optimistic or one-sided
    test-model-compare:     the comparison fails with the fast model at the slow corner (537 port slacks)

Model slack minus flat slack over the ports (positive: the model is optimistic), the two resets left out; 202
inputs with setup and hold, and 200 outputs:

=========  ==============  ================  ===============  ================  ===============
Corner     Constraints     Inputs, setup     Inputs, hold     Outputs, setup    Outputs, hold
=========  ==============  ================  ===============  ================  ===============
SS         with derates    +12.8 to +45.4    +11.2 to +40.0   -34.2 to -0.8     +10.0 to +46.5
SS         without         0.0               0.0              -32.5 to -0.8     +10.5 to +48.9
TT         with derates    +9.6 to +33.0     +8.5 to +30.2    -24.2 to -0.5     +7.0 to +34.4
TT         without         0.0               0.0              -23.1 to -0.5     +7.4 to +36.2
FF         with derates    +7.6 to +26.3     +7.1 to +24.7    -18.7 to -0.4     +5.2 to +27.6
FF         without         0.0               0.0              -17.8 to -0.4     +5.4 to +29.1
=========  ==============  ================  ===============  ================  ===============

(ps; "0.0" is every port within 0.01 ps). The resets:
``rst_n`` +488.8 ps at SS (flat 391.1, model 879.9) and ``ring_rst_n`` +162.7 ps (759.6 against 922.3); at FF
+332.4 and +101.4 ps.

Causes, now from the runs
-------------------------

- Inputs: without the derates the model and flat timing agree at every input port to 0.01 ps at all three
  corners; with them the model is 7 to 45 ps optimistic. ``write_timing_model`` builds the inputs' setup and hold
  arcs with the SDC's derates set aside, and a top's cell derates do not reach check arcs.
- Outputs: with or without the derates, the model's hold slack is 5 to 49 ps better and its setup slack up to 34
  ps worse than flat. Each output has one clock-to-output delay, the late one, so the top's hold analysis takes
  the late delay as the early one.
- Resets: ``set_max_delay -ignore_clock_latency`` on ``rst_n`` and ``ring_rst_n`` counts no clock latency flat,
  while the model's arc holds the insertion delay of each clock. A Liberty arc cannot express the exception.

The bad-input test fails as it must, but the check fails on the good views too, so the test shows only that a
wrong model fails it, not that a right one passes.

Run r13c: calibrated models
---------------------------

``scripts/model_compare.py --calibrate --corners slow --parasitics placement`` at 4 threads (5 min 7 s; the
first try stopped, as it must, on the resets' falling-edge slacks, which the raw model has no constraint for, and
the script then learnt to add them), on a copy of r13m's views whose models were renamed to
``work/dft_precoder_CORNER.raw.lib``, with the script as it was before its commit 270fd03 (the same calibration, run from a probe that read the tables). The flat side is
r13's global route with the placement estimate and ``func_slow.sdc`` with its derates; the raw side the raw model
without the derates; both now give each port's slacks with the data rising and falling at the port.

Raw model minus flat, in ps, each port, check and transition on its own (1,610 slacks, and 2 added):

==========  ================  ==========================================================
Ports       Check             Raw minus flat
==========  ================  ==========================================================
inputs      setup             +12.8 (``ring_in_data[27]`` fall) to +482.2 (``rst_n`` rise)
inputs      hold              +10.6 (``ring_in_data[11]`` rise) to +43.6 (``scan_in[1]`` fall)
outputs     setup             -11.5 (``ring_out_data[0]`` rise) to +31.8 (``out_data[115]`` rise)
outputs     hold              +31.7 (``ring_out_addr[6]`` fall) to +82.9 (``in_ready`` rise)
==========  ================  ==========================================================

The falling-edge recovery constraints added for ``rst_n`` and ``ring_rst_n`` lie 6.5 ps above and 2.3 ps below
their rising ones, as the flat slacks do. The late and the early model read back together (``read_liberty -max``
and ``-min``, no derates) gave every one of the 1,612 slacks within 0.001 ps of flat:

::

    slow setup: largest optimism 0.001 ps at ring_in_addr[11] rise (flat 1901.485, model 1901.486)
    slow setup: largest pessimism 0.001 ps at ring_in_data[11] fall (flat 2418.150, model 2418.149)
    slow hold: largest optimism 0.001 ps at out_data[114] rise (flat 151.427, model 151.428)
    slow hold: largest pessimism 0.001 ps at out_data[118] rise (flat 156.800, model 156.799)
    slow: 1612 port slacks compared, 414 ports

A probe on the same wrapper read the SDC with its global derates (0.95 early, 1.05 late) and set
``set_timing_derate -cell_delay -cell_check`` 1.0, early and late, on the block's instance: ``in_ready`` then had
369.35 ps of setup and 159.75 ps of hold slack, the flat figures, so a top keeps its own derates off the models
that way (integration note, Timing models).

The script of commit 270fd03 was then run as it stands, one corner after the other at 4 threads beside the
release's detailed route (about 4 to 5 min a corner, the flat session most of it), and ``scripts/check_views.py``
passed the six models (its only failure was the shift SDCs, which r13m's views lack; with the early typical model
left out it failed, as it must, on "no early timing model at the typical corner"):

::

    MODEL CALIBRATE PASS: slow; late and early models written, every port slack within 0.1 ps of flat
    MODEL CALIBRATE PASS: typical; late and early models written, every port slack within 0.1 ps of flat
    MODEL CALIBRATE PASS: fast; late and early models written, every port slack within 0.1 ps of flat

=======  ==========================  ===========================================
Corner   Raw minus flat (ps)         Written models against flat
=======  ==========================  ===========================================
SS       -11.5 to +482.2             1,612 slacks within 0.001 ps
TT       -7.8 to +381.5              1,612 slacks within 0.001 ps
FF       -6.0 to +323.9              1,612 slacks within 0.001 ps
=======  ==========================  ===========================================

The largest figures are the resets' (the clock insertion that ``-ignore_clock_latency`` leaves out). ``make
model-compare`` on calibrated models in fresh sessions was not run on these views; the release's own checks run it.
