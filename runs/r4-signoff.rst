r4 sign-off: the first clean route and a whole sign-off run on it
=================================================================

Run
---

r4 (``runs/r4-sparser-grid.rst``) was taken on from its global route in ``build/flow_r4``: detailed route, fill,
the final report and the GDS, with the flow of commit 3e8cb26 and the RTL of commit 6d13580 (synthesis r3), at 12
threads. ``signoff run signoff/dft_precoder.toml -j 10 --record`` then ran in both modes on a checkout of commit
9d331a0 (run ``r4s``, 50 minutes). It wrote ``runs/signoff.csv``. The hand-off views and the project's own checks
were made from the same database.

.. image:: r4-route.png

The picture is ``6_final.odb`` with its routing, cells coloured by unit as in the earlier records (``make
layout-image IMAGE_ROUTING=1``).

Detailed route
--------------

The router converged with no violation after its seventh iteration, in 2 h 5 min including pin access, at a peak
of 47.4 GB. No antenna violation was left.

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          57,086      29.0
1          9,320       49.3
2          7,253       25.7
3          345         10.0
4          1           1.5
5 and 6    1, then 0   0.3
=========  ==========  ========

The first iteration matches the earlier try of r4. The first two iterations rip up every net and account for
three quarters of the time, and the machine swapped during them. The M2 pin-access violations that dominated
iteration 0 cleared in iterations 1 to 3. The result has 1,317,857 um of wire (M2 18%, M3 29%, M4 27%, M5 14%, M6
11%, M7 0.5%) and 2,024,962 vias, with nothing above M7. Fill, the final report and the GDS took 9 minutes.

The final database holds 193,135 standard cells besides fill and taps, 36,364 of them repair and hold buffers,
with 24,841 um2 of cell area (sign-off's figure).

Sign-off
--------

The verdict is ``SIGNOFF FAIL``. Nothing failed outside the pending list except the three rows under which
nothing failed any more (``routing``, ``lvs`` and ``slack:hold/*``). Those rows are removed, so the next run on
this layout reads ``SIGNOFF OPEN``. 20 checks passed, among them lock, design, bench, structure, coverage, grid,
equiv, crossings, gatesim, macros, mutants, power, parasitics, corners, exceptions, constrained, sdc, ir, goals and
placement. Routing, LVS and hold passed too.

=========== ========================================================== ==========================================
Check       r4s                                                        r1 (``runs/r1-signoff.rst``)
=========== ========================================================== ==========================================
routing     0 violations, 0 opens, 0 shorts, nothing above M7          route stopped after two iterations
lvs         0 shorts, 0 of 192,992 nets open                           758 shorts
setup (SS)  -136.6 ps, TNS -42.64 ns, 1,259 of 31,661 endpoints        -188.9 ps, TNS -97.3 ns, 1,857 endpoints
setup TT,FF +118.6 ps, +186.8 ps                                       not printed
hold        +35.8, +23.4 and +10.2 ps at SS, TT and FF                 -2.8, -3.1 and -7.3 ps
electrical  slew over 0.32 ns at 14, 10 and 49 pins (SS, TT, FF),      67, 60 and 90 pins, worst 0.391 ns
            worst 0.335 ns; capacitance clean
clocks      port skew 88, 70 and 61 ps (limit 50) and clock slew       80 ps and 158 ps
            124 ps (limit 60) at ``u_bank_xbar.bank_addr[23]``
drc         M8.S.5: 14 markers in the 138 windows run of 690           11 rules, M6.S.1 576 first
ir          VDD 17.7 mV (2.53%), VSS 8.08 mV (1.15%), limit 3%         4.29 mV (0.61%)
power       87.1 mW at TT over the workload run                        87.9 mW
rtl         3,077 of 15,511 next states differ                         2,985 of 15,286
size        153,250 cells besides buffers and ties (limit 150,000)     153,630
=========== ========================================================== ==========================================

Worst path at SS (``timing/func/SS/setup.rpt``): the index of twiddle lane 0 fans out to 214 gates of the twiddle
table through three buffers, which take 437 ps, and the table's logic takes another 530 ps.

::

    0.4055 ^ u_bank_xbar.u_group_serializer.lane_index[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    0.4736 v .../lane_index[0]$_DFF_P_/QN     fanout 3
    0.5237 v place50760/Y (BUFx10)            fanout 68
    0.6946 v place50758/Y (BUFx10)            fanout 97
    0.9110 v place50757/Y (BUFx3)             fanout 49, slew 133 ps
    1.4551 ^ u_twiddle_rot.g_lane[0].u_lane.table_imag_0[8]$_SDFF_PN0_/D
   -0.1366   slack (VIOLATED)

``place50757/A`` is also the worst slew pin of the electrical check.

What each open item needs
-------------------------

``clocks`` and ``ir``
  Both worst points lie at one leaf buffer, ``clkbuf_leaf_242_clk_regs``, which drives the port registers
  ``bank_addr[21]`` to ``[23]`` and, after the tree step hung them there, the clock pins of three SRAMs 21 to 58 um
  away. Its long, heavily loaded net gives ``bank_addr[23]`` a clock slew of 124 ps and an arrival 88 ps after the
  port mean, and the buffer draws the block's largest current, so the supply drop peaks under it (VDD 2.53%, VSS
  1.15% at its neighbour). The tree step now hangs at most one SRAM on a leaf (``flow/cts_repair.tcl``).

``drc``
  Every marker lies where an M8 strap ends on an M9 stripe, at the core edges and beside the SRAMs: the strap's
  100 nm end edge stands 65 nm from the M8 pad of a stack on the next rail of the same net. The rule wants 80 nm
  at such an edge. pdngen drops only the other net's stacks there. The grid now leaves those stacks out
  (``flow/pdn_trim.tcl``). On r4's grid it finds 114, and none is left after it ran. The deck ran on 138 of 690
  windows, so that count, not the 14 markers, is the size of the problem. The 51,809 markers of the 18 rules that
  stock blocks break too are not judged.

``rtl``
  The 26 points of ``runs/r3-layout.rst`` are traced to their cause. Four unnamed registers are decoded ROM
  outputs. Synthesis folded the ``settled_mode`` register into the use tables of the clock-gate enables. The other
  22 are sign-extension copies, or parities shared by four outputs, that synthesis drops or merges. The RTL change
  after this run stores only the bits that carry information and reads ``mode[1]`` in place of ``settled_mode``.
  On its own synthesis the check passes: 14,947 of 15,488 next states proved, the rest undecided products by
  constants, and no difference in 64 random runs of 20,000 cycles (``signoff run --only rtl`` with the floorplan
  database as the layout, 1,310 s). A layout of that RTL has not been signed off yet.

``slack`` (setup) and ``electrical``
  The miss spreads over the large units as in r3. The worst path is a high-fanout select into a constant table, and
  the 14 to 49 slew misses at 0.33 ns lie on such nets after extraction. Both need work on the routed database
  (a scripted ECO stage for the slews) and on the netlist (replicated index registers), which this run did not
  do.

``size``
  Unchanged. The specification corrects the planned size to 170,000 cells.

Hand-off views and own checks
-----------------------------

``make views FLOW_WORK=build/flow_r4`` wrote the GDS, the LEF abstract (296.082 x 225.720 um), the netlist, the
SPEF, both Liberty corners (one session each) and the SDCs. Its check passed: ``VIEWS PASS: 8 views, 416 ports
with pins, supply pins VDD VSS on M9, 1542 reserved M7 tracks open, 3084 own M7 tracks obstructed, M1 to M6
obstructed``.

``make own-checks FLOW_WORK=build/flow_r4`` (``build/checks_r4/summary.txt``):

::

    FAIL fourstate: 0 unknown control output samples in 115 cycles after reset, 3 output beats, 3 errors
    FAIL fourstate-final: 45 unknown control output samples in 115 cycles after reset, 3 output beats, 3 errors
    PASS scan-shift: 8 chains, 15270 flops, longest 2157, 19378 bits shifted out as shifted in
    PASS check-vt: SLVT 15.1% of 169601 standard cells (25562), limit 28%
    PASS check-utilization: core utilization 53.50%, outline 296.082 x 225.720 um (66831.6 um2)
    PASS clock-skew: core_clk max 644.3 ps, min 408.4 ps, skew 235.8 ps; ring_clk max 184.5 ps,
         min 160.9 ps, skew 23.6 ps
    PASS check-sram-power: every fakeram_256x64 at least 2.0 mW, lowest 2.829 mW, default activity
    PASS check-macros-final: 6_final.v has 14 fakeram_256x64 and no fakeram_256x128
    PASS check-views: 8 views, 416 ports with pins, 1542 reserved M7 tracks open

The four-state run fails on both netlists. On the synthesis it sees no unknown control output, but three data beats
of lane 2 and 3 come out unknown: the X pessimism behind an unused Winograd row that ``doc/checks.rst`` describes,
which synthesis r3 brought back. The synthesis of the RTL change below (r5) passes it: ``FOURSTATE PASS: no unknown
control output in 115 cycles after reset, 12-point symbol exact (3 beats)``. On the final netlist ``scan_out`` is
also unknown for 45 cycles, since seven of the eight chains end on flops without a synchronous reset (six where the
stitch put them, one moved there by the tree step for port skew). A rule that took only such flops as chain ends
did not settle it (``runs/r6-fixes.rst``).

What was not run
----------------

The flow's own drop analysis (final report, default activity, 0.75 W) read a worst of 304 mV at the same leaf
buffer, against an average of 11.6 mV. Its activity is far above the workload's, so sign-off's ``ir`` is the
figure that counts. No ECO was made on this database.
