r5 and r6: the fixes of sign-off run r4s, through the tree and global route
===========================================================================

Run
---

r5 took the register-check RTL change (commit 768157e) through synthesis, floorplan, placement and the tree with
the flow of r4, at 4 threads in a build folder of its own. r6 added the three flow fixes of ``runs/r4-signoff.rst``
and ran again from the power grid on, at 8 to 10 threads: the grid without the stacks beside M8 strap ends (commit
1e9132c), one SRAM a clock leaf (8fcc97f) and chain ends on flops with a synchronous reset on an ungated clock
(67804ea and 0903c73, taken out again after this run). Neither was routed: a detailed route takes about two
hours at 47 GB.

Synthesis r5
------------

169,595 cells and 20,925.6 um2 against 169,601 and 20,929.6 um2 for r3, with 15,268 flip-flops against 15,274.
No flip-flop is left without a name. ``signoff run --only rtl``, with the floorplan database renamed as the tree
step renames it, passed 7 of 7 items in 1,310 s: 14,947 of 15,488 next states proved, all clocks, resets, outputs
and macro inputs proved, and no difference in 64 random runs of 20,000 cycles. The 541 undecided points are
products by constants. ``make fourstate`` passed, with the 12-point symbol exact. The function run
(``r5_function``) passed lock, design, bench, coverage and mutants (28 of 30, 17 of 20).

Grid, placement and tree
------------------------

The grid step removed 114 stacks (``pdn: 114 stacks beside an M8 strap end removed``); a second pass over its
output finds none. The tree figures of r6 equal those of r5 to 0.1 ps, and the SRAMs that kept their leaf kept its
distance, so the removed stacks did not move the placement.

========================================  =====================  =====================  =====================
Flow report at SS, flow constraints       r4                     r5                     r6
========================================  =====================  =====================  =====================
tree, setup before its repair             -166.4 ps              -132.1 ps              -132.1 ps
tree, setup after its repair              -118.4 ps              -84.1 ps               -84.1 ps
tree, hold after its repair               -22.1 ps               -30.4 ps               -30.4 ps
SRAMs sharing a leaf                      3 leaves (3, 2, 3)     3 leaves (2 each)      none
chain ends moved                          2 of 8                 3 of 8                 7 of 8
global route, setup (TNS) after repair    -162.2 ps (-69.1 ns)   not run                -114.4 ps (-62.6 ns)
global route, hold after its repair       +25.0 ps               not run                +22.9 ps
global route overflow                     none, 28.6%            not run                none, 27.5%
========================================  =====================  =====================  =====================

The tree of r5 and r6 misses setup by 34 ps less than r4's. The worst hold point after the tree is the scan input
of ``u_bank_xbar.bank_addr[22]`` (-30.4 ps), which the tree step's repair could not mend within its margin; in r4
the repair after global route closed the same kind of miss. So it did in r6: after global route hold is +22.9 ps
with 220 more hold buffers, and setup misses by 114.4 ps against r4's 162.2 ps, with no overflow. On r4, sign-off
read 25.6 ps less miss on the routed layout than the flow did at global route.

In r6 the SRAMs hang on 14 different leaves, 29 to 119 um from their pins. Chain 5 kept its end
(``u_wino_array.u_rotate_11.second_imag[9]``, no reset), since no flop of that chain with a reset on a free clock
lies within 15 ps of the port mean. The new ends lie 26 to 153 um from their scan-out buffers.

r6 was then run once more from the tree with the committed flow, the chain-end reset rule taken out again (run
r6c, 10 threads). Its tree equals r5's (3 chain ends moved, setup -84.1 ps, hold -30.4 ps), with each SRAM on a
leaf of its own. After global route and its repair: setup -116.7 ps, TNS -62.1 ns, hold +19.3 ps after 36 more
hold buffers, no overflow (27.5% of resources), 1,587,845 um of wire. Its database is the start of the next
detailed route.

Checks on the tree database of r6
---------------------------------

The netlist of ``4_cts.odb`` (written by OpenROAD) and the database itself:

::

    FOURSTATE FAIL: scan_out unknown in 37 samples, from 103.0 ns to 139.0 ns (0 errors in the symbol)
    SCAN SHIFT PASS: 8 chains, 15264 flops, longest 2156, 19368 bits shifted out as shifted in
    CLOCK SKEW PASS: core_clk max 574.6 ps, min 396.5 ps, skew 178.1 ps; ring_clk max 187.7 ps,
                     min 163.8 ps, skew 23.9 ps

The spread of ``core_clk`` insertion fell from 235.8 ps (r4, routed) to 178.1 ps, with wires estimated. The
unknown ``scan_out`` bit is chain 1, whose new end is ``u_wino_array.route_dft8``. That register has a synchronous
reset on the free clock, so it is 0 in reset, but once reset is released it loads ``in_mode == MODE_DFT8``, and
``in_mode`` is unknown until the first pass sets it. A first try, with the reset rule but gated clocks allowed,
left ``scan_out[5]`` unknown for 49 cycles behind a twiddle lane's clock gate, which is off in reset. So no choice
of chain end makes ``scan_out`` known in every cycle after reset, and the rule was taken out again (commit
96d397e). Gating each ``scan_out`` with ``scan_en`` at the stitch would settle it.

What was not run
----------------

Detailed route, the final report, the GDS and a sign-off run of r5 or r6. The effect of the grid change on the
deck's M8.S.5 and on ``ir``, and of the SRAM leaves on ``clocks``, is therefore not measured at sign-off.
