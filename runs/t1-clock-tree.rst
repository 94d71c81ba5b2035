t1: a clock tree balanced from the sink groups
===============================================

Cause
-----

Sign-off run r4s failed ``clocks`` with 88 ps of port skew and 124 ps of clock slew at
``u_bank_xbar.bank_addr[23]``. The group report of ``make clock-skew`` (``doc/checks.rst``) splits the sinks of
``core_clk`` by clock gate. On the tree of r6c (``4_cts.odb``, SS, wires estimated) it shows where the spread of
178 ps comes from:

::

    gate u_bank_xbar.u_group_assembly.g_buffer\[0\].g_slot\[24\]...u_icg     32   420.8   421.2   421.5
    gate u_bank_xbar.u_group_assembly.g_buffer\[1\].g_slot\[25\]...u_icg     32   511.9   512.3   512.9
    ungated                                                   2476   436.3   467.6   559.6   123.3   72.9
    SRAM clock pins                                             14   508.0   537.6   574.6    66.6  245.6
    port skew 80.6 ps at u_bank_xbar.bank_addr[13]$_DFF_P_ (mean 472.7 ps over 327 port registers)
    g_buf_a[0].u_bank.u_ram   573.0 clknet_leaf_230_clk_regs   8   460.3   112.8   128   485.8    87.2

The builder balances each gated branch to the registers by its average, in steps of a buffer, so the 80 gate groups
end with means from 421 to 512 ps. Every SRAM hangs on the nearest register leaf, 29 to 119 um away, and its
25 fF clock pin makes that leaf slow: the SRAMs come 30 to 113 ps after their address registers, with up to 246 ps
of slew. The global-route database of r6c gives the same figures. On the routed r4 with the parasitics of r4s the
report finds the same 328 port registers as sign-off and the same worst pin (84.5 ps at SS).

Design
------

The targets are derived in the specification (Clocking). The tree step keeps the builder and corrects its result
(``flow/cts_repair.tcl``):

- Each SRAM gets a BUFx12 of its own beside its clock pin, fed from a tree net near it, so its pin loads no register
  leaf and at most one SRAM sits on a leaf. Only one SRAM buffer may feed from a given net.
- After the tree, each gate moves to the centre of its registers together with the top buffers of its branch.
- Each branch (a gate's registers, an ungated leaf, an SRAM) is then brought to its target, the ungated mean as the
  builder left it or, for an SRAM, the mean of its address and read registers: early by chains of BUFx4 at its input
  (28 ps each at SS), late by a tap within 40 um (80 um for an SRAM) that arrives earlier. Dead clock buffers are
  removed, and the balance is made four times.
- ``TREE_REPAIR=0`` skips the timing repair.

Runs
----

Every run started from a copy of r6c's ``3_place.odb`` with the ORFS step ``do-4_1_cts`` and the Makefile's
``DONT_USE_CELLS`` and ``CORNERS``, in ``build/flow_<run>`` (``/var/cache/h_clocktree``). The runs up to t1d used 4
threads under the shared lock, t1e 6 threads after the detailed route of r6c had ended.

===== ============================================================= ======= =========================================
Run   Flow                                                          Repair  Outcome
===== ============================================================= ======= =========================================
t1a   gates moved before the tree, gates retapped anywhere within   no      worse: taps 70 to 118 um long on the
      150 um, builder without delay buffers (uncommitted)                   upper register tree slowed it by 50 ps
t1b   delay buffers or taps within 40 um, SRAM taps up to 150 um    no      best spread, SRAMs still up to 110 ps late
      (uncommitted)
t1c   commit bf281f5: SRAM taps within 60 um, hung before the       no      worse: three SRAM buffers moved onto one
      balance                                                               leaf, hold -134.3 ps
t1d   commit 27ea1bf: ungated leaves balanced, gates placed after   no      target rose 480 to 494 ps over the passes
      the tree (beside their top buffers)
t1e   commit 8e7a738: fixed target, gates and top buffers at their  yes     below
      registers, SRAM retaps within 80 um
===== ============================================================= ======= =========================================

A probe session showed why the first gate move did nothing: ``clock_tree_synthesis`` places every gate itself.
The held-clock gate, set at the centre of its registers, stood 51 um from it after the builder, so the gates now move
after the tree.

Figures
-------

``make clock-skew`` on each ``4_cts.odb`` (SS, wires estimated with the platform's clock resistance), and the
flow's own setup and hold at SS and FF from the tree step's log (flow constraints, M5 clock wires):

============================================== ================ ================ ================ ================
Item                                           r6c              t1b              t1d              t1e
============================================== ================ ================ ================ ================
core_clk insertion, min to max (spread)        396.5 to 574.6   436.5 to 569.9   452.4 to 641.7   446.5 to 623.4
                                               (178.1)          (133.4)          (189.3)          (176.9)
ungated registers, mean (range)                467.6 (123.3)    477.6 (117.8)    493.9 (123.8)    488.4 (119.2)
gate group means                               421.0 to 512.3   481.4 to 512.5   487.4 to 540.0   477.2 to 534.2
gates from their registers' centre             up to 50.7 um    up to 50.7 um    up to 49.7 um    up to 1.3 um
SRAM against its address registers             +30.0 to +112.8  -12.0 to +109.6  -19.9 to +131.2  -18.5 to +135.2
port skew at SS (TT)                           80.6 (69.5)      75.6             81.2             71.3 (67.1)
clock-pin slew at TT, all sinks                238.8 (SRAM)     not taken        not taken        45.6
setup before repair                            -132.1           -116.2           -134.3           -90.4
hold before repair                             -116.3           -91.4            -97.7            -98.2
setup after repair (TNS)                       -84.1 (-24.2 ns) not run          not run          -73.7 (-23.5 ns)
hold after repair (hold buffers)               -30.4 (841)      not run          not run          -21.1 (782)
tree step time                                 10 min 35 s at   7 min 16 s at 4  9 min 27 s at 4  21 min 57 s at 6
                                               10 threads       threads, no      threads, no      threads
                                                                repair           repair
============================================== ================ ================ ================ ================

The hold buffers in the table are the repair's printed count, which restarts from zero during a run. Counted
from the cells, the repair added 13,336 cells in r6c and 13,216 in t1e, nearly all of them hold buffers on scan
links (r7: setup after placement and hold at the tree, Hold at the tree).

t1a and t1c made things worse, as the table of runs says: t1a spread 446.7 to 635.9 ps with gate means from 476.1
to 590.3 ps, and t1c 424.8 to 644.5 ps with a port skew of 156.1 ps, both from long or shared taps that loaded the
register tree.

t1e is the committed flow. Against r6c it gains 41.7 ps of setup before the repair and 10.4 ps after it, 9.3 ps of
hold after the repair with 59 fewer hold buffers, and 193 ps of SRAM clock slew, since no SRAM pin is on a long wire
now. The gate groups spread over 57 ps instead of 91 ps. The balance inserted 160 delay buffers (BUFx4) over its
four passes and removed 45 clock buffers left without a load, and the tree has 14 SRAM buffers more.

What failed or stays open
-------------------------

- The targets of the specification are not met by t1e. The ungated mean (488.4 ps) is over 480 ps, the gate groups
  spread 57 ps against 15 ps on each side, the register clock pins spread 144.7 ps against 100 ps, the port skew
  is 71.3 ps against 30 ps (and over the specification's 50 ps), and SRAMs ``g_buf_a[0]``, ``[2]`` and ``[6]`` of
  the south row come 104 to 135 ps after their address registers. No tree net within 80 um of them arrives early
  enough, and delay cannot make an SRAM earlier.
- The port skew is set by the ``bank_addr`` registers, which are port registers through the input stream, on the
  late ungated leaves beside the SRAM rows (``bank_addr[13]`` at 574.4 ps against a mean of 503.1 ps). The leaf
  balance found no earlier tap within 40 um for them.
- The balance runs at SS on estimated wires. It sets wire delay against buffer delay, which scale differently at
  FF, and the figures of ``make clock-skew`` use the platform's clock resistance (51 ohm/um), which reads long clock
  wires later than the flow's M5 estimate: t1e's flow target was 484.0 ps, against 488.4 ps there.
- Neither t1e nor any other run here was routed or extracted, and no sign-off check was run on them.
