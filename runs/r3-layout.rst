r3: names for the register check, clock gate drive, hold and slew margins
==========================================================================

Run
---

r3 takes the RTL of this record's commit (``wino_dft8`` with plain odd-term vectors) through the flow in
``build/flow_r3``: synthesis with ``SYNTH_ARGS = -noabc -nofsm``, floorplan on the frozen outline, placement at 12
threads, and the tree and global route with the changes below.

Synthesis and the register check
--------------------------------

Synthesis (13 min): 169,601 cells, 15,274 flip-flops, 20,929.6 um2 of standard cells, SLVT 15.1%, 80 clock gates,
14 fakeram_256x64 and no fakeram_256x128. The floorplan gives a core of 65,226 um2 (the frozen outline), 47.1%
utilized.

``signoff run --only rtl`` on this synthesis, with the floorplan database as the layout (its scan-enable inverters
renamed as the tree step renames them, since their names clash with their nets otherwise), failed in 511 s: 3,077
of 15,511 next states differ. The recoded state register of ``u_write_sequencer`` is gone from the list, and the
odd-term registers of ``wino_dft8`` keep their names. What is left comes through 22 registers of the Winograd
array that have no partner in the netlist (bits 21 and 22 of the 22-bit fields of ``radix2_out_real`` and
``radix2_out_imag``, bit 43 of ``bypass_*_4`` and ``bypass_*_5``, bit 21 of ``x0_*_1`` in columns 0, 2 and 4)
and 4 netlist registers without an RTL name (``_313976_`` to ``_313979_``). These look like registers that
synthesis merged with an equal one, whose survivor lost its name; that is not yet traced.

Bench on this RTL (run ``r3_function``, ``signoff run --only lock,design,bench,coverage,mutants``): all passed,
mutants 28 of 30 and 17 of 20 in control, the same survivors as r2. The Winograd unit bench passed.

Placement, tree and global route
--------------------------------

Flow reports at SS with the flow constraints, as in ``runs/r2-output-stage-and-layers.rst``.

=====================================  ================================  ==============================
Step                                   r3                                r2
=====================================  ================================  ==============================
placement (12 threads), after repair   -75.7 ps, TNS -7.8 ns, 418        -40.6 ps, TNS -1.06 ns, 84
                                       endpoints; 25 min                 endpoints; 43 min at 6 threads
tree, setup before its repair          -160.4 ps, 1,369 endpoints        -94.2 ps
tree, after the setup repair           -141.2 ps (2,002 cells resized,   not run
                                       1,999 of them by Vt), TNS
                                       -47.6 ns
tree, hold                             -150.9 ps before, -19.4 ps        -147.8 ps before, +8.9 ps
                                       after 13,850 hold buffers         after 5,429
                                       (margin 25 ps)                    (margin 10 ps)
core_clk setup skew                    319.5 ps                          283 ps
global route                           no overflow, 29.3% of             no overflow, 27.4%
                                       resources, 1,660,102 um
after its repair                       setup -164.5 ps, TNS -91.0 ns;    not collected
                                       hold +2.6 ps after 607 more
                                       buffers; 193,288 cells
=====================================  ================================  ==============================

Placement of the same netlist size gave twice the setup miss of r2, and the tree step 50% more: run-to-run
spread of the placer, not a change of this run, since the changes of r3 act after placement or only rename
registers. The bounded setup repair after the tree gained 19 ps in under a minute, mostly by Vt swaps. The hold
margin of 25 ps cost 13,850 buffers in the tree step against 5,429 at 10 ps, 3.9% of the cell area, and left one
scan input (``u_wino_array.radix2_3[0]``) at -19.4 ps that the repair could not mend within its margin.

Worst paths at global route
---------------------------

With global-route parasitics at SS and the sign-off constraints (``constraints/func.sdc``, propagated clocks),
1,915 endpoints fail, in every large unit: the Winograd rows (446), the group assembly (323), the twiddle lanes
(307), the Winograd columns (217), the group serializer (141) and the output register (128). The worst path runs
from ``u_wino_array.route_dft5[1]`` to ``g_row[1].u_row.base_real_1[18]``: the launch clock arrives at 521 ps on
the free registers' tree, which the tree builder delayed with four ``delaybuf`` stages to meet the gated trees, and
the capture clock at 414 ps behind the row's clock gate, so 107 ps of the miss is skew; the logic from the
control register to the row's base register (29 cells, 935 ps) would miss by about 60 ps even with none. The
gated trees and the free tree need balancing at the gates (their clock pins are the tree's early leaves), and the
row's base select needs a shorter path.

Port skew
---------

On the tree database, a structural walk from the block's data ports to the registers they reach (own probe, not
committed) found every core port register within 50 ps of their mean (461.5 ps at the inputs, 467.8 ps at the
outputs) but one: ``u_bank_xbar.bank_addr[14]``, 101 ps late, which is the last flop of chain 1 and drives
``scan_out[1]``. The SRAMs' leaves of the free tree come 75 to 85 ps after the mean. A buffer of its own for
each SRAM clock pin (tried on a copy of the database) took only 12 ps off that flop's clock, so it was not kept.
The chain is reordered instead (``flow/chain_end_clock.tcl``): on a copy of the tree database the end became
``g_row[1].u_row.q_real[16]`` at 0.9 ps from the mean, every core port register was within 50 ps, and ``make
scan-shift`` passed on all 8 chains. The ring-side port registers are timed against their own clock's mean.
The change takes effect from the next tree step; the route of r3 below has the old chain end.

The clock-slew miss of sign-off run r1 (158 ps on a leaf of ``ring_clk`` with 35 pins at
``u_ring_slave.scratch[8]``) is not a clock gate's: in r3 that register's leaf has 12 pins on a BUFx12 over
15 x 49 um, and no clock gate drives more than 8 pins directly, so the gate resize tried first changed nothing
and was removed.

The register check
------------------

The RTL registers without a partner are all bits that synthesis can merge with a neighbour: bit 21 of
``out_real[0]`` in ``wino_dft8`` is the sum of two values that fit in 21 bits, so it equals bit 20, and the
netlist has ``u_dft8.out_real[20]`` and ``[22]`` but no ``[21]``; bit 0 of ``out_real[1]`` and of ``out_real[5]``
is the same exclusive-or of two inputs. The RTL names these bits through the parent's ``radix2_out_real``. A
second probe listed the 22 registers under ``[[retimed]]`` in a copy of the configuration (not committed): it
failed the same way, with a note that no listed register reaches the 3,051 that differ. Those are fed by the 4
netlist registers without a name. They take a decode of ``u_bank_xbar.u_group_assembly.wino_mode`` and feed the
Winograd array's mode logic; the array's ``mode`` pipeline is an unpacked array (``logic [2:0] mode
[WINO_LATENCY:1]``), whose bits appear in the netlist as ``mode[0][3]`` to ``mode[0][17]``, and the first stage's
three bits, equal to ``settled_mode``, are missing. So the remaining cause is the same as in r1: unpacked register
arrays whose bits synthesis merges or renames. 26 unpacked arrays remain in the RTL (``in_stage``,
``out_stage``, ``twiddle_lane``, ``wino_array``, ``wino_dft8``, ``wino_row``, ``wino_scale``); the register check
needs them packed, or the merged bits named. This is a reading of the netlist, not yet a proof.

Power grid and detailed routing
-------------------------------

The grid joins the M1 and M2 rails to the M9 stripes by a via stack at every crossing: 20,986 stacks on VDD and
21,345 on VSS in the floorplan database, with a pad on M4, M6, M7 and M8 at each, one column of stacks every
2.7 um across the core. Detailed route of r3 (12 threads, started from the global route of r3): iteration 0 took
32 min (peak 47.8 GB, with swap) and left 66,265 violations, 22,182 of them end-of-line keep-outs on M2, 11,182
metal spacing on M6, 8,579 rechecks on M2 and 3,399 shorts on M2. Along every rail M6 carries a stack's pad every
5.4 um, and the layer adjustment of r2 and r3 sends more wires there.

The second iteration ran at about 54 minutes (with 15 to 30 GB in swap) and had 40,012 violations at 70%. At that
rate the route would have needed several more hours, so it was stopped, and r4 judges a sparser grid instead.
