run,netlist,stage_reached,wns_ps,tns_ns,hold_wns_ps,overflow,drc,standard_cells,cell_area_um2,record
s1,first full RTL,synthesis,-198 (no wires),not taken,not taken,not routed,not routed,195276,23870,s1-first-synthesis.rst
s2,RTL of 18:12,synthesis,not taken,not taken,not taken,not routed,not routed,194298,23731,s1-first-synthesis.rst
f1,s2,floorplan (stock repair stopped),-177 (no wires),-173.8 (no wires),not taken,not routed,not routed,194298,not taken,f1-floorplan-repair.rst
p1,s2,global placement (stopped),not taken,not taken,not taken,not taken,not routed,not taken,not taken,p1-scan-enable-fanout.rst
s3,RTL of 19:11,synthesis,not taken,not taken,not taken,not routed,not routed,194828,23812,s1-first-synthesis.rst
p2,s3,detailed placement,-357,-248.8,-9.6,0,not routed,223961,27645,p2-first-placement.rst
s4,commit 2c4f286,synthesis,not taken,not taken,not taken,not routed,not routed,169315,20850,p3-area-and-pipelining.rst
p3,s4,detailed placement,-288,-61.2,0.1,0,not routed,179400,23023,p3-area-and-pipelining.rst
