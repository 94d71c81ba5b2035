r6g: scan_out gated by scan_en, through placement and the tree
==============================================================

Cause
-----

The four-state run failed on every layout netlist so far: ``scan_out`` was unknown for 45 cycles after reset on
the final netlist of r4 and for 37 on the tree of r6 (``runs/r6-fixes.rst``). Each port showed the last flop of its
chain, a data register whose input is unknown for some cycles after reset, and no choice of chain end avoided that.
On the final netlist of r6c, routed since, the same run reads:

::

    FOURSTATE FAIL: scan_out unknown in 92 samples, from 103.0 ns to 194.0 ns
    FOURSTATE FAIL: scan_out not 0 in 23 samples with scan_en low, the first at 195.0 ns

Fix
---

The stitch now puts an AND2x2 at each ``scan_out`` port buffer, with the chain's last flop on one input and
``scan_en`` (after its port buffer) on the other. The port is therefore 0 whenever ``scan_en`` is low and shows the
chain in shift. The gate does not invert, so each chain keeps the polarity that its length gives. The tree step's
chain-end move (``flow/chain_end_clock.tcl``) walks from the port through buffers and the gate, tells the gate's
inputs apart by which one carries ``scan_en`` (repair may swap them), and hands the new end the gate's chain input.

Run
---

r6g starts from the floorplan database of r6c (``2_floorplan.odb``, synthesis r5 with the grid fix) and runs the
flow of commit 47e6a64 through placement and the tree, at 4 threads, with the ORFS steps called directly. The first
tree step stopped after 3 minutes with ``FLW-0923 no gate or buffer from u_bank_xbar.bank_addr[15] to
scan_out[0]``: the port name was matched as a glob pattern, in which ``[0]`` is a character class. With an exact
match the step ran through in 13 min 5 s at 3.5 GB.

::

    scan chain 0: 2155 flops on core_clk, gated by net210
    cts: chain end u_bank_xbar.bank_addr\[15\]$_DFF_P_ at 490.1 ps replaced by
         u_wino_array.g_row\[2\].u_row.dft3_1\[0\]$_DFF_P_ at 440.9 ps, 46.5 um from the path to the port,
         port mean 436.3 ps
    cts: 3 chain ends replaced

========================================  ==============================  ==============================
Flow report at SS, flow constraints       r6c (placement of r6)           r6g
========================================  ==============================  ==============================
placement, setup after repair             -29.1 ps                        -28.9 ps
tree, setup before its repair             -132.1 ps                       -109.8 ps
tree, setup after its repair              -84.1 ps                        -75.1 ps
tree, hold after its repair               -30.4 ps, a scan input          -69.0 ps, a scan input
hold buffers at the tree                  841                             809
chain ends moved                          3 of 8                          3 of 8
four-state run of the tree netlist        ``scan_out`` unknown in 37      PASS, ``scan_out`` 0
                                          samples (r6)
========================================  ==============================  ==============================

The hold buffers in the table are the repair's printed count, which restarts from zero during a run. Counted
from the cells, the repair added 13,336 cells in r6c and 13,526 in r6g (r7: setup after placement and hold at the
tree, Hold at the tree).

The worst hold point after the tree is again a scan input of a ``bank_addr`` register, a link of a chain whose flop
before it is clocked 137 ps earlier. The gate is not on that path. In r6 the repair after global route closed such
misses, and r6g has no global route, so its hold figure is not judged here.

Checks
------

On the netlist written from ``4_cts.odb``, and on the database itself:

::

    FOURSTATE PASS: no unknown control output, scan_out 0, in 115 cycles after reset, 12-point symbol exact (3 beats)
    SCAN SHIFT PASS: 8 chains, 15264 flops, longest 2156, 19368 bits shifted out as shifted in
    PASS scan_chains          8 chains of 2155 2156 2155 2156 2155 2156 2155 176 flops, each gated by scan_en

The floorplan check passed every item on ``3_place.odb`` as well. All 8 gates kept their size (AND2x2), and
placement repair did not swap their inputs. The scan-shift trace still passes r4's final netlist, which has no gate
(15,270 flops, longest 2,157). The three checks were each seen failing once on a bad input, listed in the project
checks note (Failures on bad inputs).

Constraints
-----------

Each mode's SDC was read into OpenSTA on the tree database with the slow corner and placement parasitics. None of
the three gave a warning, so every name in them matches. The figures at the gates:

======== ============================== =========================================================================
Mode     Gate inputs                    ``scan_out`` paths
======== ============================== =========================================================================
func     ``scan_en`` 0, output 0        none to any ``scan_out`` (constant)
shift    ``scan_en`` 1, chain timed     ``scan_out[7]`` setup +5,369.9 ps, hold +261.8 ps through the gate
flow     both timed                     chain ends: setup +236.1 to +350.3 ps, hold +95.3 to +193.6 ps;
                                        from ``scan_en``: +8,633.5 ps (ten cycles), +6,102.7 ps to ``scan_out[7]``
======== ============================== =========================================================================

In the shift mode OpenSTA leaves ``scan_out[0]`` to ``scan_out[6]`` untimed, because their chain ends lie behind
clock gates whose test enable is held at 1, and such a gate passes no edge in OpenSTA. The tree database of r6c,
without the gate, shows the same 19,792 unconstrained endpoints in that mode, so the gate adds none. Sign-off times
those registers in its own way. In the functional mode the chain ends are no longer on any port path, so the
sign-off clock check should no longer count them among the port registers. The chain-end move after the tree stays
for the flow's own timing, which leaves ``scan_en`` free.

What was not run
----------------

Global and detailed route of r6g, sign-off, and the four-state and scan-shift runs on a routed netlist with the
gate. The effect on the sign-off clock check (port skew in ``func``) is expected from the constant ports but is
not measured. The CI flow uses the same stitch and was not run with it.
