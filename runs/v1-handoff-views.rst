v1: hand-off views of r4 with SDCs a top can read and models at three corners
=============================================================================

Run
---

v1 is ``make views`` on r4's final database (``6_final.odb``, the RTL of commit 6d13580) at 4 threads, writing into
a build folder of its own::

    make views FLOW_WORK=<r4's build/flow_r4> VIEWS_DIR=build/views_r4 NUM_CORES=4

With the scripts of commit 2c372eb it ran ten OpenROAD sessions one after the other, each of 1 min 25 s to 2 min
9 s and at most 2.8 GB, 18 min in all. ``make check-views`` passed, and ``make check-views-bad`` on the same views
saw all 13 wrong copies fail (48 s). The SDCs and models were then written again with the model SDC of commit 9163aa9
(below), in nine sessions of 1 min 24 s to 1 min 56 s and at most 2.9 GB, 15 min in all. Every SDC and model came
out byte for byte the same, and both checks passed again.

Cause
-----

The views of r4s had three faults that chip integration would have met:

- The hand-off SDCs were copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``. These source the
  sign-off tool's ``sdc.tcl`` and place every port budget with ``at_mean_arrival`` against a register clock pin
  chosen in the session, so a top without that file could not read them, and a top with it would have chosen its
  own pin.
- There was no model at TT, the corner at which sign-off measures power and one of the three at which it times.
- The models were written from ``constraints/func.sdc`` with ``set_driving_cell`` renamed to a procedure that does
  nothing. That worked, but the SDC that a model came from existed nowhere, so no check could read it.

Fix
---

``scripts/write_views_sdc.tcl`` reads the project's SDC of a mode in a session with one corner's libraries and the
SPEF, writes it back with ``write_sdc``, and turns each port delay with a reference pin into a number against the
clock port: the reference register's late clock arrival is added to a ``-max`` input delay and taken from a
``-max`` output delay, and its early arrival likewise for ``-min``. That is how the timer counts a reference pin,
so the numbers give the same port timing at that corner. Since the arrival differs by corner, there is one SDC
for each mode and corner. The same session writes the project's SDC back as ``write_sdc`` gives it, reference
pins kept and ``set_driving_cell`` left out, for the model of its corner, and ``scripts/write_views_timing.tcl``
reads that file. ``make check-views`` now fails on an
SDC that sources or reads a file, uses a variable, or leaves a port delay that is not a number, and on a model
SDC with a driving cell. It also holds the abstract's pins to their edge and layer, and keeps V6 and V7 off the
reserved tracks.

The header of ``func_slow.sdc``::

    # Port delays count from the clock ports. They hold the clock arrival at the register
    # that the project's SDC names for each clock, late for -max and early for -min:
    #   core_clk at u_out_stage.fifo_entry[6][73]$_DFFE_PP_/CLK, early 361.6 ps, late 419.9 ps (mean of the registers 390.7 ps)
    #   ring_clk at u_ring_slave.scratch[16]$_SDFFE_PP0P_/CLK, early 133.4 ps, late 153.0 ps (mean of the registers 143.2 ps)

and two of its port delays, for the 400 ps input budget of the stream::

    set_input_delay 361.6 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {in_data[0]}]
    set_input_delay 819.9 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {in_data[0]}]

The mean arrivals of the functional mode equal those of sign-off run r4s (390.7, 287.3 and 229.8 ps on
``core_clk`` at SS, TT and FF), and at SS the register is the one that r4s chose.

Results
-------

To see that the numbers time the ports as the project's SDC does, a probe session at SS and one at FF read
r4's database, the v1 SPEF and either ``constraints/func.sdc`` or the hand-off SDC of that corner, and reported
the worst slack of the paths from the inputs and to the outputs (``build/probe``, six sessions of 73 to 103 s, at
most 2.9 GB):

======================== ============== ================== ============== ==================
Worst slack (ps)         SS, project    SS, ``func_slow``  FF, project    FF, ``func_fast``
======================== ============== ================== ============== ==================
inputs, setup            -37.30         -37.34             186.78         186.82
inputs, hold             35.80          35.81              16.49          16.52
outputs, setup           147.62         147.65             273.42         273.38
outputs, hold            93.38          93.36              47.68          47.69
``in_valid``, setup      -3.56          -3.60              283.93         283.97
``ring_in_data[3]``      2,425.22       2,425.26           2,509.74       2,509.69
``out_data[100]``        307.82         307.86             378.54         378.50
======================== ============== ================== ============== ==================

The slacks agree within 0.05 ps, the rounding of the written delays to 0.1 ps, and the arrival times at the
outputs are equal (``in_ready`` 752.37 ps at SS). The same sessions show that r4 misses the input budget at SS:
the worst path from an input misses setup by 37.3 ps, and the one from ``in_valid`` by 3.6 ps. Both are part of
the setup miss that is open (README, Targets and results).

=============================== ============================================ ============================================
Item                            r4s views                                    v1
=============================== ============================================ ============================================
hand-off SDCs                   2, source ``/opt/signoff/sdc.tcl``           6 (2 modes x 3 corners), 4,968 port delays
                                                                             as numbers, no file read
timing models                   SS, FF                                       SS, TT, FF
model SDC                       ``func.sdc`` read with ``set_driving_cell``  ``work/func_CORNER.model.sdc``, no
                                turned off                                   ``set_driving_cell``
``clk`` insertion in the model  300.5 to 529.7 ps (SS)                       300.5 to 529.7 ps (SS), 226.0 to 411.4 ps
                                                                             (TT), 183.2 to 346.5 ps (FF)
``in_ready`` clock to output    687.8 ps (SS, 10 fF)                         655.4 ps (SS, 10 fF)
check-views                     VIEWS PASS (8 views)                         VIEWS PASS (13 views), 143 west M4, 149
                                                                             east M4, 104 north M5, 20 south M5
=============================== ============================================ ============================================

The models' setup, hold and clock tree arcs equal those of the r4s views to the last digit, but their
clock-to-output arcs are 20 to 33 ps lower. The old script, run again on the same database and SPEF, wrote the r4s
model byte for byte. Writing the models once more from the project's SDC as written back, reference pins kept
(commit 9163aa9), gave the v1 models byte for byte, so the form of the SDC is not the cause. The old session
differs in that it sources the sign-off tool's ``sdc.tcl``, updates timing in the middle of the SDC, and turns
``set_driving_cell`` into a procedure that does nothing. Two more sessions at SS timed ``in_ready`` with the model
SDC:

================================================================ ===========
``in_ready``, clock to output at SS, 10 fF, no driver on ``clk``  ps
================================================================ ===========
flat timing, with the SDC's 5% derates                            710.0
flat timing, derates set to 1.0                                   676.2
v1 model                                                          655.4
r4s model (old script)                                            687.8
================================================================ ===========

On a small test netlist without parasitics the v1 model equals the un-derated flat arrival to 0.1 ps, which points
at the parasitics of the output nets. The cause was not found. The v1 model lies 20.7 ps below the un-derated
flat figure, so its clock-to-output arcs are optimistic, and the r4s model lay 11.6 ps above it. Neither carries
the derates.

In shift mode OpenROAD's mean arrival of ``core_clk`` is 411.7 ps at SS against 390.7 ps in the functional mode,
because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. It leaves the registers
behind the gates out of the mean, and a top that times ``shift_CORNER.sdc`` in OpenSTA leaves them untimed. Sign-off
reports 390.7 ps for both modes. The difference is 21 ps against a shift budget of 4,000 ps.

What was not checked
--------------------

- No top has read the views. The SDCs were read back by OpenROAD only, and the models were not compared with flat
  timing of the block inside a top.
- The views are those of r4, whose RTL predates the register-check change. The next routed layout needs its own
  ``make views``.
- The shift SDCs inherit the OpenSTA behaviour above, and there is no capture-mode SDC.
- The cause of the low clock-to-output arcs of the models is not found. Only ``in_ready`` was compared with flat
  timing.
- The abstract has no antenna figures, and nothing checks the merged layout of a top.
