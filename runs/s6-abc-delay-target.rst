s6: ABC delay target
====================

p3 lost about 280 ps between synthesis and placement, so ABC was given a 750 ps delay target instead of the
1 ns clock (``ABC_CLOCK_PERIOD_IN_PS=750``, same RTL as p3, separate work folder), to leave room for wires. ABC was
called with the new target:

::

    abc -script .../abc_speed.script ... -constr .../abc.constr -D 750
    Took 858 seconds: abc -script ...

The netlist came out identical to that of s4, byte for byte (the same MD5 sum of ``1_2_yosys.v``), with 169,315
cells and 16.7% SLVT. The speed script maps for delay without a target (``&nf``), and its sizing steps changed
nothing at 750 ps. The placement of this run was stopped, since it would have repeated p3. The delay target is not
a lever for this design, and ``flow/synth.mk`` keeps 1,000 ps.
