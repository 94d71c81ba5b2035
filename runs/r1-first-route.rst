r1: first clock tree and route
==============================

r1 continues placement p4 (RTL of commit 2c4f286, the frozen RTL) through the clock tree and global and detailed
routing, with ``make cts`` and ``make route`` at 8 to 12 threads. From the tree on, the flow times the slow (SS)
and the fast (FF) corner together.

Clock tree
----------

.. image:: r1-clock-tree.png

The picture is the database after the tree and the hold repair (``4_cts.odb``). Registers are coloured by unit
as in p2: ``twiddle_rot`` green, ``wino_array`` yellow, ``bank_xbar`` cyan, ``addr_gen`` magenta, ``in_stage``
red, ``out_stage`` dark green.

The tree builder took the SRAM clock pins off before it ran and hung each SRAM on the nearest register leaf of
``clk`` after it (11 to 74 um away). Clock wires were estimated on M5. The builder made a tree of its own for the
81 clock gates (three levels) and one for the 2,309 registers on ``clk`` (seven levels and a leaf), and then
balanced the two with 49 delay buffers at the root of the register tree. ``make clock-skew`` on ``4_cts.odb``:

::

    clock       sinks  buffers  max insert ps  min insert ps    skew ps
    core_clk    14932     1501          636.3          396.5      239.8
    ring_clk      178       16          307.2          241.2       66.0

Among the flip-flops alone, 90% lie between 419 and 514 ps. The late end is the group assembly's slots and one
SRAM 57 um from its leaf, and the early end is the registers behind the serializer's and the twiddle lanes' clock
gates. The gates themselves are clocked at 200 to 340 ps, so every gate enable that starts at a register loses
150 to 250 ps of its cycle. The worst such path comes from ``out_ready``, whose input delay is set against the
mean arrival at the port registers (about 480 ps): -183 ps at the output stage's gate. The 5% derate on an
insertion of about 480 ps also costs some 40 ps on every path between branches that part at the root.

=================================== ============ ============ ============
Figure (SS unless noted)            p4 (placed)  r1 tree      r1 global route
=================================== ============ ============ ============
setup WNS                           -84.1 ps     -182.9 ps    -205.7 ps
setup TNS                           -20.9 ns     -60.5 ns     -116.2 ns
hold WNS, SS and FF                 -8.9 ps      +9.8 ps      +10.0 ps
hold buffers added                  none         5,366        232
instances, taps included            not taken    187,480      187,498
=================================== ============ ============ ============

Hold first failed on 5,398 endpoints, by up to -121 ps on SRAM write data. The launching registers behind the
serializer's gate are clocked about 240 ps ahead of the SRAMs' leaves. Scan shift paths made most of the rest.

Setup repair was left out after the tree and at global route. A fifth of the 1,390 failing endpoints ran for 20
minutes and gained 4 ps, and the worst path alone ran for 10 minutes and gained nothing, since the misses are
logic depth in the Winograd array and the gate enables above.

Global route
------------

No overflow. Usage by layer after the repair:

::

    M2   47.39%    M3   38.87%    M4   34.71%
    M5   11.78%    M6   11.28%    M7    0.44%    total 27.24%, wire length 1,667,930 um

The worst setup endpoints of the database after global route, timed at SS alone with its own constraints and
wires estimated from placement (TNS -54.6 ns in that setting):

::

    Endpoint                                                       Required  Actual   Slack
    u_out_stage.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)             1239.8  1433.4  -193.6
    u_bank_xbar.u_group_serializer.lane_index[9]$_DFF_P_/D           1316.3  1473.6  -157.3
    u_wino_array.g_row[0].u_row.base_imag_1[18]$_DFF_P_/D            1404.3  1554.3  -150.0
    u_bank_xbar.u_group_serializer.lane_index[8]$_DFF_P_/D           1300.9  1446.6  -145.7
    u_wino_array.g_row[0].u_row.y0_imag_1[17]$_DFF_P_/D              1396.0  1540.9  -144.9
    u_out_stage.reserved[3]$_SDFF_PP0_/D                             1380.7  1516.3  -135.5
    u_wino_array.u_rotate_11.first_imag[18]$_DFF_P_/D                1449.6  1582.2  -132.5

In the same setting the worst hold endpoint is a scan input of the output FIFO at -1.0 ps, which the flow's own
figure with global-route wires at both corners (+10.0 ps) does not show. Sign-off, with extracted wires, decides.

Detailed route
--------------

The first detailed route ran with the router's default of up to 64 iterations at 10 threads. Its first iteration
had reached 80% after 59 minutes, with 45,765 violations and 47 GB of memory, so all iterations would have taken
several hours on this machine. It was stopped, and the route was run again with only the first iteration
(``make route NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1``, a command-line setting of this run only). Every net is
then routed, and the violations of the first iteration stay in the layout for the next pass.

The second route finished its first iteration in 1 h 17 min with 58,668 violations (peak 47.5 GB, 12 threads).
The setting of one end iteration runs iterations 0 and 1, so the router went on with a second iteration, which
was still running when this record was written. The routed database, the fill, the final report, the GDS, the
hand-off views and the sign-off run of r1 are therefore not done yet, and the checks that need them (``make
own-checks``, ``make views``, ``make signoff``) have not been run on a routed layout.

What the next pass needs
------------------------

- The clock gates are clocked 150 to 250 ps ahead of the registers they gate. One gate drives up to 896
  registers (``radix2_clk``), so its own tree is five levels deep. Gates cloned per group of registers and placed
  beside them would shorten the gated trees and bring the gates' clock pins to the registers' arrival.
- ``out_ready`` feeds the output stage's clock gate directly. Its input delay is set against the mean arrival at
  the port registers, so the gate, clocked about 180 ps earlier, loses that much. The path needs a register or a
  gate enable that does not depend on the port in the same cycle.
- Detailed routing at this size needs about 80 minutes an iteration and 47 GB at 10 to 12 threads, and the first
  iteration leaves 58,668 violations, so a full route takes several hours. It has to be planned as a run of its
  own, started early in a session, and memory limits the threads.
- Setup still misses by logic depth in the Winograd array (run s7 shortens those paths in the RTL).
