p3: placement after the area and pipelining changes
===================================================

Run s4 synthesized commit 2c4f286, which carries the smaller twiddle lanes, the narrower group serializer, the
registered column selects of ``wino_array``, the registered twiddle settings and table index, the parallel input
maximum and the sign-bit group wrap. Run p3 took that netlist through floorplan, power grid, timing-driven global
placement, repair and detailed placement with ``make place`` in its own work folder (6 threads), and
``make place-report`` gave the figures below: slow corner, ``constraints/func.sdc``, placement parasitics, ideal
clocks.

.. image:: p3-placement.png

============================ ==================================== ====================================
Figure                       p2 (s3 netlist)                      p3 (s4 netlist, commit 2c4f286)
============================ ==================================== ====================================
standard cells at synthesis  194,828                              169,315
cell area at synthesis       23,812 um2                           20,850 um2
SLVT share at synthesis      18.6%                                16.7%
core                         304.8 x 234.4 um                     291.8 x 223.6 um (65,226 um2)
die                          309.2 x 236.5 um                     296.1 x 225.7 um (66,832 um2)
standard cells placed        223,961                              179,400
setup WNS, core_clk          -357 ps                              -288 ps
setup TNS                    -248.8 ns                            -61.2 ns
failing endpoints            2,112                                1,065
setup WNS, ring_clk          +1,922 ps                            +1,847 ps
hold WNS (both corners)      -9.6 ps                              +0.1 ps
global route                 no overflow                          no overflow, 26.6% of the resources
============================ ==================================== ====================================

Synthesis took 16 min 6 s. The placement target was started before ``make place`` lost the post-placement
repair, and a change of the flow scripts during the run restarted global placement after detailed placement had
finished. That second start was stopped, and the report reads the first detailed placement (22:01).

Where setup fails
-----------------

========== ========= ============================================================ =============
Worst (ps) Endpoints Start unit to end unit                                       Cells (med.)
========== ========= ============================================================ =============
-288       233       ``wino_array`` column selects to ``wino_array.g_column``     28
-168       229       ``wino_array.g_row`` to the same row                         29
-160       39        ``wino_array.g_row`` to ``u_rotate_11``                      29
-135       15        ``group_serializer`` to itself                               26
-112       166       ``group_assembly`` to ``wino_array.g_row``                   28
-110       32        ``wino_array.g_row`` to ``u_rotate_12``                      28
-91        184       ``twiddle_rot`` lane to the same lane                        27
-81        34        ``group_assembly`` to ``wino_array.u_dft8``                  28
-77 to -23 129       other ``wino_array`` stages, ``bank_xbar``                   19 to 30
========== ========= ============================================================ =============

The twiddle lanes went from -357 to -91 ps, and the paths from ``addr_gen`` to the lanes (-342 ps), the input
stage (-121 ps) and the read sequencer (-69 ps) now meet. What is left is the Winograd array. Its worst path
starts at the registered select ``radix2_3``, which now sits 158 um from column 1. The select's fan-out of 25 and
18 loads costs 408 ps before the first adder, and the five-operand sum of the column's first stage takes the
remaining 800 ps:

::

    Startpoint: u_wino_array.radix2_3$_DFF_P_
    Endpoint: u_wino_array.g_column[1].u_column.y0_imag_1[22]$_DFF_P_
         4   20.9   75.1   69.3   69.3 v u_wino_array.radix2_3$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        25   42.8  117.4   40.8  199.7 ^ place60987/Y (BUFx5_ASAP7_75t_L)
        18   21.6  101.5  146.7  346.5 ^ place60982/Y (BUFx3_ASAP7_75t_L)
     ...
         1    1.2   34.3   16.1 1223.6 ^ _270440_/Y (OAI22x1_ASAP7_75t_SL)
                                 -287.8   slack (VIOLATED)

The next RTL step is a stage between the input routing of ``wino_array`` and the column sums (the selected
column inputs registered, one copy of the selects per column), and a split of the rows' first stage. Both move the
array's latency, so ``WINO_LATENCY`` and the serializer's landing timing change with them. This was not done in
this run.

Not checked here
----------------

Post-placement repair, a clock tree and routing were not run on this netlist.
