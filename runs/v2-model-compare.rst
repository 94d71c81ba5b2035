v2: the timing models of r12v's views against flat timing, slow corner
======================================================================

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

Not run
-------

The typical and fast corners, ``make model-compare-nominal`` (both sides without the derates, which would confirm
or refute the cause), and ``make test-model-compare`` (the fast model at the slow corner, which must fail) have not
run: the views of r12v were lost with the machine before they could, and the release build that would give new
views had not finished its route. The check has therefore not yet been seen failing on a bad input.
