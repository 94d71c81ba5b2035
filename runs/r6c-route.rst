r6c routed, and the first runs of the ECO stage
=================================================

Detailed route
--------------

r6c's global route (synthesis r5, the grid without the stacks beside M8 strap ends, one SRAM a clock leaf;
``runs/r6-fixes.rst``) was routed with the committed flow at 8 threads, with no other large run beside it for its
first iterations. The violations fell as in r4 and reached none after six iterations:

==========  ======  ======  ======  ======  ======  ======
Iteration   0       1       2       3       4       5
==========  ======  ======  ======  ======  ======  ======
r6c         57,357  9,686   7,905   320     6       0
r4          57,086  9,320   7,253   345     1       1
==========  ======  ======  ======  ======  ======  ======

The route took 2 h 12 min at 8 threads (r4: 2 h 5 min at 12) and peaked at 47.4 GB, the same as r4, so the
thread count does not set the memory. Fill, the final report (extraction and the drop analysis) and the GDS took
9 min 23 s. The route has 1,265,536 um of wire and 2,012,799 vias, 7,480 um of it on M7, and no antenna violation.
``r6c-route.png`` is the final database with its routing, cells coloured by unit.

Timing of the routed r6c, extracted by the final report, at SS with ``constraints/func.sdc`` (run r6ct,
``runs/r6c-setup-breakdown.rst``): setup -111.3 ps, TNS -37.35 ns, 1,282 failing endpoints, 72.5% of the TNS from
clock skew. Hold misses by 0.6 ps at FF at the write enable of ``g_buf_a[3]``'s SRAM, one endpoint (run r6rf).

Sign-off run r6s
----------------

``signoff run`` in both modes on a checkout of commit 452e719 (the RTL and flow of r6c), with ``[files]`` naming
r6c's own ``6_final.odb`` and ``6_final.gds``, since the ECO stage had no result yet, at 10 cores. When the
record was written, every check but routing had given its verdict after 2,166 s::

    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row dft_precoder:drc: remove the row
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row dft_precoder:electrical: remove the row
    FAIL  slack        36 of 39 items passed
            fail hold/func/FF: -0.000566 ns (at least 0), u_bank_xbar.bank_we[3]$_SDFF_PP0_/QN to
                 g_buf_a[3].u_bank.u_ram/we_in; 1 of 31641 endpoints miss
            fail setup/func/SS: -0.11126 ns (at least 0), u_bank_xbar.row_lane[38]$_DFF_P_/QN to
                 u_bank_xbar.u_group_assembly.wino_imag[72]$_DFF_P_/D; 1282 of 31648 endpoints miss, by 37.35 ns in all
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row dft_precoder:rtl: remove the row
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.07046 ns (at most 0.05), u_bank_xbar.bank_addr[13]$_DFF_P_/CLK

The grid trim removed every M8.S.5 marker of r4s, the one-SRAM leaf removed the clock-slew miss and halved the
port-skew miss, the register-check RTL passes the check on a layout, and no pin is over the slew limit. Lock,
size, design, structure, bench, coverage, mutants, equivalence, crossings, gate-level bench, grid, placement,
macros, LVS, power, parasitics, corners, IR drop, exceptions, constraints and SDC passed.

================================  ==================  ==================
Sign-off                          r4s                 r6s
================================  ==================  ==================
setup at SS, worst (TNS)          -136.6 ps (-42.64)  -111.3 ps (-37.35)
setup at TT, FF                   +118.6, +186.8 ps   +116.4, +178.4 ps
hold at SS, TT, FF                +35.8, +23.4,       +34.8, +28.1,
                                  +10.2 ps            -0.6 ps
slew over 0.32 ns (SS, TT, FF)    14, 10, 49 pins     none
clock port skew (SS)              88 ps               70.5 ps
clock slew                        124 ps              met
DRC markers beyond stock rules    14 (M8.S.5)         none
register check                    3,077 differ        passed
================================  ==================  ==================

ECO stage, run r6e
------------------

The ECO stage (``make eco``, ``flow/eco.tcl``) read r6c's final database and the final report's SPEF for both
corners, removed the fillers, repaired and routed the touched nets again. Its first run used the flow's hold
margin of 25 ps::

    eco: before setup violations 1283, hold violations 1, slew violations 0, capacitance violations 0
    [INFO RSZ-0051] Resized 2076 instances: 155 up, 0 up match, 0 down, 1921 VT
    [INFO RSZ-0032] Inserted 583 hold buffers.
    eco: repaired setup violations 501, hold violations 0, slew violations 0, capacitance violations 0
    eco: 2631 cells added or resized
    eco: 83 cells moved, 5877 nets to route again

=======================================  ===================  ======================================
Flow's timing, SS and FF together        before (r6c final)   after the repair (changed nets estimated)
=======================================  ===================  ======================================
setup, worst                             -111.3 ps            -76.0 ps
setup, TNS                               -37.39 ns            -6.34 ns
hold, worst                              -0.6 ps              +25.0 ps
slew and capacitance violations          0                    0
=======================================  ===================  ======================================

The detailed route of the 5,877 nets went through the whole block again: 12,326 violations after its first
iteration and 1,225 after its second, at about 42 GB and with the machine swapping. In its third iteration it
stopped on ``[ERROR DRT-1231] Pin u_wino_array.g_row\[2\].u_row.out_real\[100\]$_DFF_P_/SE does not have access
point``, a scan-enable pin on a net that the repair had not touched, after 2 h 10 min. No result was written.

Two changes followed (commit 2959d67):

- The route runs again when it stops on DRT-1231, with the wires of every net of the named pin's cell removed, up
  to four times.
- The hold margin of the ECO stage is 5 ps. The flow's 25 ps covers the gap between the global-route estimate and
  extraction, and the ECO times the final extraction, which equalled sign-off's parasitics in runs r4t and r6ct.
  With 25 ps the repair put 583 buffers in for a single endpoint at -0.6 ps, and most of the rerouted nets were
  theirs.

On r4's final database the same repair, run as a probe up to the incremental global route, took setup from
-136.6 to -85.9 ps (TNS -42.6 to -12.9 ns) and the 49 slew violations of r4s to none, with 3,498 cells added or
resized and 7,424 nets to route again.

Not done
--------

- The ECO stage has not yet produced a routed database, so nothing of it is signed off. The second run (r6e2)
  was started with the two changes: its repair put in 4 hold buffers (setup -76.0 ps, hold +6.5 ps, 2,052 cells
  added or resized, 4,809 nets to route again), and its route was running when this record was written.
- The routing check of r6s was still running when this record was written, and its ``--record`` figures are not
  in ``runs/signoff.csv``.
- The figures after the repair are the flow's, with the changed nets estimated, not extracted.
