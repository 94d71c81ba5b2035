s8 and s9: the twiddle index registered at the table
=====================================================

Cause
-----

The worst setup path of sign-off run r4s starts at the twiddle index of lane 0 in the serializer and ends in the
table register of that lane (``timing/func/SS/setup.rpt``):

::

    0.4055 ^ u_bank_xbar.u_group_serializer.lane_index[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    0.5237 v place50760/Y (BUFx10)            fanout 68
    0.6946 v place50758/Y (BUFx10)            fanout 97
    0.9110 v place50757/Y (BUFx3)             fanout 49, slew 133 ps
    1.4551 ^ u_twiddle_rot.g_lane[0].u_lane.table_imag_0[8]$_SDFF_PN0_/D
   -0.1366   slack (VIOLATED)

The register sat in the serializer and the table in the lane, far apart, and one register drove the whole table.
Counted through the buffers and inverters of the netlist, ``lane_index[0]`` reaches 782 pins in the final netlist
of r4 and 758 in synthesis r5, and the worst bit of any lane 830 (``make check-index-fanout`` on synthesis r5). The
paths into the register were tight as well: -16.6 ps from the base counter in ``addr_gen`` through the base
select and the multiplier in r4s.

Change
------

The index of a lane is the twiddle base of its group times its output digit. It cannot be formed in front of the
pick registers, because the digit comes out of the pick stage's own logic with 16.5 ps to spare in r4s, and the
next state of the base counter with 13.0 ps. The change therefore keeps the product in the cycle after the pick
and gives the wire to the lanes that whole cycle:

- The base counter in ``addr_gen`` steps one cycle earlier, when a call is about to leave the module array
  (``arrival``), so the base of a call that lands in the next cycle is on its port when the serializer decides the
  emission. The serializer takes each lane's base in that cycle into a pick register beside the digit (commit
  9db6a0c).
- The index is the product of the two pick registers and leaves the serializer a cycle ahead of its point
  (``lane_next_index`` and ``lane_next_valid``). Each lane registers it at its table, and the lane's clock gate
  also opens for the cycle before a point (commit 9c7a2bf).
- The table is cut into aligned windows of one dimension's table, halved until each holds at most 16 used
  entries, which gives 50 parts a lane. Each part reads its own copy of the index bits below its window, one copy
  of bits 9 to 4 selects the window, and the words of the parts are ORed before the table register, which stays
  where it was. Every copy carries ``(* keep *)`` on its ``always_ff``, as the pointer copies of the serializer do
  (commit 86a4d4b).

Synthesis s8 (commit 9c7a2bf) had 25 parts of at most 32 used entries. It kept every copy, but 29 copies drove more
than 64 pins, the most 79 at ``low_18[1]``, the 64-entry window of 32 used entries. A synthesis of the table alone
with parts of 16, 24 and 32 entries gave at most 47, 65 and 71 pins, so s9 has parts of 16.

Synthesis
---------

``make synth FLOW_WORK=build/flow NUM_CORES=4``, 9 minutes of Yosys each. For s8 only the Yosys part ran, and for
s9 the whole target, whose database step waited 49 minutes for the machine's lock on full-design sessions:

=============================== ============ ============ ============
Figure                          r5           s8           s9
=============================== ============ ============ ============
RTL                             768157e      9c7a2bf      86a4d4b
standard cells                  169,595      168,347      171,840
flip-flops                      15,268       15,844       16,176
cell area                       20,925.6 um2 20,907.5 um2 21,292.9 um2
SLVT share                      15.1%        14.8%        14.6%
index registers                 40           560          892
largest loads of one of them    830          79           48
=============================== ============ ============ ============

Against synthesis r3 (169,601 cells, 15,274 flip-flops), s9 has 2,239 more cells, 902 more flip-flops and 1.7%
more cell area. ``make check-index-fanout`` on s9:

::

    index registers   892 found, 892 expected
    lane 0            223 registers, loads 1 to 42, 4951 in all
    lane 1            223 registers, loads 1 to 48, 5057 in all
    lane 2            223 registers, loads 1 to 45, 5051 in all
    lane 3            223 registers, loads 1 to 47, 4949 in all
    INDEX FANOUT PASS: 892 index registers, all 892 copies present, at most 48 loads each, limit 64

The copies of bits 0 to 3 drive 1 to 48 pins (half of them 23 or fewer), those of higher bits 1 to 47, the window
copies 5 to 27 and each quadrant copy 1. ``make check-vt`` passes (SLVT 14.6%), ``check-macros`` passes, and ``make
fourstate`` on s9 passes: no unknown control output in 115 cycles after reset, 12-point symbol exact.

Timing at synthesis
-------------------

OpenSTA on each synthesized netlist with the SS libraries and ``constraints/func.sdc``, ideal clocks and no wires
(a probe script in ``build/sta``, not committed; run after the detailed route of r6c had ended). The figures are
the worst setup slack into each group of registers:

================================================== ================== ==================
Endpoints                                          r5                 s9
================================================== ================== ==================
whole design                                       +5.2 ps            -4.0 ps, 1 endpoint
table words ``table_real_0``, ``table_imag_0``     +295.2 ps          +352.1 ps
index registers (``lane_index``, then the copies)  +54.4 ps           +242.0 ps
``pick_base``                                      (none)             +49.1 ps
``pick_digit``                                     +139.3 ps          +49.1 ps
``pick_place``                                     +74.4 ps           +57.7 ps
base counter in ``addr_gen``                       +106.6 ps          +91.5 ps
================================================== ================== ==================

In r5 the worst table words start at ``lane_index``. In s9 they start at ``lane_dim``, so every path from the
copies has more than 352 ps to spare, and the copies' own inputs have 242 ps for the wire from the serializer. The one failing
endpoint of s9, ``imag_low_2`` in stage 2 of lane 2, lies in logic that this change did not touch, and ABC moves
such figures by tens of picoseconds between runs. The cost is in the pick stage: the base of a lane is selected by
``high_group``, which comes from the pick pointer through the group compare, and ``pick_base``, ``pick_digit`` and
``pick_place`` now end 49 to 58 ps from the edge, where r5 had 74 ps at least. In r4s ``pick_place`` already missed
by 35.6 ps after routing. If the layout shows the same, the pick stage can register both bases of the lane's call
and leave the choice by ``high_group`` to the next cycle, in front of the multiplier.

Function
--------

The eleven runs of ``make bench`` print the same lines as on the RTL before the change, run for run. A lockstep
probe (a copy of the bench whose top holds the old and the new RTL side by side, built in ``build/lockstep2`` and
not committed) compared every output port on every falling edge of both clocks in all eleven runs with seeds 1
and 7: 0 mismatches in 22 runs. With the two quadrant bits of a lane swapped, it found mismatches in the
``lengths`` runs. The ``workload`` run, whose 3,240 points have no power-of-2 twiddle, did not see that change.

The serializer asserts, in the cycle after the pick, that each lane's base equals the one that the old selection
reads from the stores in that cycle (``base_of_landing``, ``base_of_newest``, ``base_of_held``), and ``addr_gen``
that no call arrives in the setup cycle of a pass, when the counter restarts. The pass bench and the top-level bench
with ``--assert`` pass. With the newest store replaced by the held one in the pick, ``base_of_newest`` failed in
the pass bench; with the high base ignored for a landing call, ``base_of_landing`` failed. The twiddle bench now
sets each point a cycle ahead and delays all but the index, and it failed with 78 errors of 48,300 when the lane's
clock gate ignored ``in_next_valid``.

``signoff run signoff/dft_precoder.toml --only lock,design,bench,coverage,mutants`` on commit 86a4d4b (run
``s9_function``, output in ``build/signoff_tw``) passed every check:

========== ================================== ==========================================
Check      ``r5_function`` (commit 768157e)   ``s9_function`` (commit 86a4d4b)
========== ================================== ==========================================
bench      11 runs, symbol 4,149 cycles,      the same
           latency 3,347 cycles, no stall
coverage   100% of lines and branches         100% of 2,067 lines and 943 branches
mutants    28 of 30, 17 of 20 in control      28 of 30, 17 of 20 in control (838 s)
========== ================================== ==========================================

The survivors are the lost core reset of ``current`` in the serializer, the EVENTS read decode, an assembly slot's
clock gate without the reset, ``u_bank_xbar.conflict`` stuck at 0, and ``accept`` held at 1 as the load enable of
``length`` in ``addr_gen``. The last is a new draw in logic that this change did not touch, and no port test reaches
it (Verification of dft_precoder, Mutants). Of the mutants drawn in the changed logic, one table bit was caught and
the lane's clock-gate enable held at 1 was proved to change no output.

Not run
-------

The layout of s9: floorplan, placement, tree and route, so no setup figure of the new paths exists yet. The
serializer's two new paths (the arrival base into the pick register, and the product of the pick registers to
the lane copies across the block) and the table paths must be judged after placement. Each of the low four
product bits of a lane reaches the copies of all 50 parts, so that cycle holds the multiplier, the wire and a tree
of 50 flop inputs. The register check
``rtl`` was not run on s9. ``lane_dim`` is still one pair of registers for all four lanes, since synthesis merges
the four copies, and its decode reaches the window select of every part (13 pins on each register in s9).
