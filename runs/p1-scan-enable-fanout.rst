p1: scan enable on one net
==========================

The floorplan script swaps every flop for its scan twin and, in this run, tied every scan enable straight to the
``scan_en`` port. Global placement then stopped making progress at its first timing-driven step:

::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 289, overflow: 0.634, keep resizer changes at: 1, HPWL: 1029879171
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    178769

For over 15 minutes the table did not move. Stack samples of the process showed the resizer inside
``RepairDesign::repairNet``, rebuilding the Steiner tree and parasitics of one net after each buffer it placed.
A count of the nets by pins named the cause:

::

    15989 scan_en SIGNAL
     2387 clk SIGNAL
     1400 _141852_ SIGNAL

The run was stopped after about half an hour of global placement.

Fix
---

``flow/scan_swap.tcl`` now builds a tree for the scan enable as it swaps the flops: 500 leaf inverters of up to 32
flops each, taken in name order so that a leaf holds one register or its neighbours, and 21 branch inverters of
up to 24 leaves on the port. Inverters are used because the timing-driven placer removes every buffer before it
starts. In p2 the same step ran through:

::

    scan enable: 21 branches, 500 leaves of up to 32 flops
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       179000 |     +7.1% |    5976 |    46457 |       391
        final |     +7.1% |    5993 |    46508 |         0

========================================== ===================== =====================
Item                                       p1 (one net)          p2 (inverter tree)
========================================== ===================== =====================
pins on the largest data net               15,989 (scan_en)      1,373
first timing-driven repair                 not finished, 15 min  finished
global placement                           stopped at ~30 min    31 min in all
========================================== ===================== =====================
