s1: first synthesis of the full design
======================================

The first synthesis of the whole RTL (``LANES`` = 4, flat, slow corner, LVT, RVT and SLVT, empty adder map) gave
3.9 times the cells that the Units section of the specification estimates. ``make synth NUM_CORES=8`` ran for
18 min 20 s in Yosys. Two later syntheses of changed RTL (s2, s3) gave the same size, and in s3 the ABC mapping
alone took 822 s.

================================= ========= ========== ========== ==========
Figure                            Estimate  s1         s2         s3
================================= ========= ========== ========== ==========
standard cells                    50,000    195,276    194,298    194,828
flip-flops                                  15,993     15,993     16,000
cell area (um2)                   8,000     23,870     23,731     23,812
SLVT share (limit 28%)                      19.0%      16.5%      18.6%
LVT share                                   10.9%      10.5%      10.9%
clock gates (ICGx1)                         81         81         81
macros (fakeram_256x64)           14        14         14         14
================================= ========= ========== ========== ==========

No netlist names ``fakeram_256x128`` (``check-macros`` passed on each). The Vt mix is within the limit.

Where the cells are
-------------------

The flat netlist keeps unit names only on registers, so the same RTL was synthesized once more with its hierarchy
kept and mapped it to generic gates (229,504 gates against 194,828 mapped cells). Shares by unit:

=============================================== ======= ====== ===========
Unit                                            Gates   Share  Flip-flops
=============================================== ======= ====== ===========
``twiddle_rot`` lanes, without tables           50,232  21.9%  2,048
``twiddle_rot`` tables (four copies)            35,520  15.5%  0
``wino_array`` rows                             29,949  13.0%  1,983
``wino_array`` columns                          21,110  9.2%   1,340
``wino_array`` dft8, rotators and own logic     20,760  9.0%   2,200
``bank_xbar.u_group_serializer``                20,496  8.9%   1,833
``bank_xbar.u_group_assembly``                  16,215  7.1%   2,406
``bank_xbar`` own logic                         14,293  6.2%   1,073
``addr_gen`` (with ``plan_rom``, 4,971)         12,154  5.3%   1,090
``out_stage``                                   5,609   2.4%   1,628
``in_stage``                                    2,584   1.1%   497
``ring_slave`` and ``ring_bridge``              553     0.2%   265
=============================================== ======= ====== ===========

Against the estimate, ``twiddle_rot`` is 86k gates for 14k planned, ``wino_array`` 72k for 20k and ``bank_xbar``
51k for 6k. Each of the four lanes holds its own copy of the twiddle table.

Consequences
------------

- At 47% the core becomes 304.8 x 234.4 um (s3), where the specification's Floorplan section assumed about
  222 x 171 um. The macro rows need 153 um and fit either way.
- The synthesized netlist is above 1.5 times the planned cells of the locked limits, so sign-off's ``size`` check
  will fail until the count or the plan is corrected.
- With the first RTL, the worst setup path at the slow corner without wires already missed by 198 ps: ``out_ready``
  fed a 16-bit counter of ``out_stage`` through 11 gates. The RTL of s3 registers the counter's event, but
  ``out_ready`` still reaches the output FIFO through 11 cells (p2).
- Synthesis time alone is above the CI budget of the flow.
