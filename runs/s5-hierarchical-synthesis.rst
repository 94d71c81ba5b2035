s5: hierarchical synthesis
==========================

After p3 the worst paths ran through adders of ``wino_array`` and ``twiddle_rot``. Mapping each module on its own
(``SYNTH_HIERARCHICAL=1``, modules above the platform's keep size of 1,000 gates kept) is known to shorten such
paths on ASAP7, so the RTL of p3 was synthesized once more that way, in a separate work folder, and both were timed as
netlists before placement: slow corner, ``constraints/func.sdc``, no wires, ideal clocks.

==================================== ===================== =====================
Figure                               s4 (flat, p3)         s5 (hierarchical)
==================================== ===================== =====================
standard cells                       169,315               193,502
SLVT cells                           28,316 (16.7%)        57,159 (29.5%)
setup WNS, core_clk                  -6.7 ps               -132.6 ps
setup TNS                            -11.8 ps              -5,510 ps
failing endpoints                    4                     115
Yosys time                           14 min 18 s           19 min 16 s
==================================== ===================== =====================

The kept module boundaries stop logic from being merged and restructured across them. The netlist grew by 14%, its
SLVT share went above the limit of 28% (``synth_report.py`` failed the synthesis), and it was slower. Flat
synthesis stays. Note that the flat netlist nearly meets the clock before placement, so the 290 ps that p3 lost
came with placement: fan-out trees and wires across a unit spread over up to 220 um.

``synth_report.py`` reads the flat statistics of Yosys. On the hierarchical statistics it counted every cell twice
(387,004 cells, and the instances of submodules as macros), so the counts in the table come from the synthesized
database instead. The script was not changed, since hierarchical synthesis is not used.
