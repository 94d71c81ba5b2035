f1: timing repair in the floorplan step
=======================================

The stock floorplan step of ORFS sizes gates and removes synthesis buffers against wire-load timing before the
floorplan script runs. On the s2 netlist it found 1,672 failing endpoints and worked through them one by one:

::

    [INFO RSZ-0094] Found 1672 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 1672 out of 1672 (100.00%) violating endpoints...
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
         3830* |       0 |    2189 |        0 |      0 |   916 |    +0.1% | -177.417 |  -173807.7 |  -115955.2 |   1672

After four minutes the worst slack had moved from -177.9 to -177.4 ps. The timing-driven global placer removes
buffers again as it starts, so this work is lost, and the run was stopped.

Fix
---

``REMOVE_ABC_BUFFERS = 1`` in ``flow/floorplan.mk`` replaces that repair by a plain removal of the synthesis
buffers (17,043 on s2). The floorplan stages then took 80 s together: 40 s for the floorplan and its script,
11 s for the macro step (it finds all 14 banks fixed and skips placement), 10 s for 4,296 endcaps and 3,944 taps
and 19 s for the power grid.

============================== ====================== ======================
Item                           stock repair           buffers removed
============================== ====================== ======================
floorplan step                 stopped after 4+ min   40 s
worst slack in the step        -177.4 ps              not computed
============================== ====================== ======================

``check-floorplan`` passed on the floorplan database of this run, with the scan chains left out because they are
stitched after global placement.
