run,netlist,stage_reached,wns_ps,tns_ns,hold_wns_ps,overflow,drc,standard_cells,cell_area_um2,record
s1,first full RTL,synthesis,-198 (no wires),not taken,not taken,not routed,not routed,195276,23870,s1-first-synthesis.rst
s2,RTL of 18:12,synthesis,not taken,not taken,not taken,not routed,not routed,194298,23731,s1-first-synthesis.rst
f1,s2,floorplan (stock repair stopped),-177 (no wires),-173.8 (no wires),not taken,not routed,not routed,194298,not taken,f1-floorplan-repair.rst
p1,s2,global placement (stopped),not taken,not taken,not taken,not taken,not routed,not taken,not taken,p1-scan-enable-fanout.rst
s3,RTL of 19:11,synthesis,not taken,not taken,not taken,not routed,not routed,194828,23812,s1-first-synthesis.rst
p2,s3,detailed placement,-357,-248.8,-9.6,0,not routed,223961,27645,p2-first-placement.rst
s4,commit 2c4f286,synthesis,-6.7 (no wires),-0.01 (no wires),not taken,not routed,not routed,169315,20850,p3-area-and-pipelining.rst
p3,s4,detailed placement,-288,-61.2,0.1,0,not routed,179400,23023,p3-area-and-pipelining.rst
p3r,s4,repair after placement,-115,-22.9,0.1,0,not routed,179414,23033,p3-area-and-pipelining.rst
s5,commit 2c4f286 (hierarchical),synthesis,-132.6 (no wires),-5.5 (no wires),not taken,not routed,not routed,193502,not taken,s5-hierarchical-synthesis.rst
s6,commit 2c4f286 (ABC target 750 ps),synthesis (same netlist as s4),-6.7 (no wires),-0.01 (no wires),not taken,not routed,not routed,169315,20850,s6-abc-delay-target.rst
p4,s4 (synthesized again),detailed placement with repair,-84,-20.9,-8.9,0,not routed,178919,22983,p4-clean-placement.rst
c1,s4 (synthesized again),CI placement (timing-driven and routability off),not taken,not taken,not taken,not taken,not routed,161957,not taken,c1-ci-flow.rst
r1,s4 (p4 placement),global route; detailed route in its second iteration,-205.7,-116.2,+10.0,0,58668 after the first iteration,187498 (taps included),not taken,r1-first-route.rst
s7,RTL after the freeze (Winograd paths),synthesis,no failing endpoint (no wires),0 (no wires),not taken,not routed,not routed,169437,20913,s7-winograd-paths.rst
r1s,s4 (routed r1),sign-off run on the route of two iterations (no verdict printed),-188.9 (sign-off),-97.3 (sign-off),-7.3 at FF (sign-off),0,758 shorts in lvs; 11 rules outside the stock markers,not taken,not taken,r1-signoff.rst
r2,s8 (RTL of commit 9865303),global route (its repair not collected),-94.2 after the tree,-28.7 after the tree,+8.9 after the tree,0,not routed,169070 (synthesis),20867.7 (synthesis),r2-output-stage-and-layers.rst
r3,r3 synthesis (RTL of commit 6d13580),detailed route stopped in its second iteration,-164.5 at global route,-91.0 at global route,+2.6 at global route,0,"66,265 after the first iteration; 40,012 at 70% of the second",193288 (global route),not taken,r3-layout.rst
r4,r3 synthesis (RTL of commit 6d13580),"detailed route (clean after seven iterations), fill, GDS",-162.2 at global route,-69.1 at global route,+25.0 at global route,0,"57,086 after the first iteration, 0 after the seventh",193135 (final),not taken,r4-sparser-grid.rst
r4s,r3 synthesis (routed r4),whole sign-off run on the clean route (SIGNOFF FAIL: three stale pending rows),-136.6 (sign-off),-42.64 (sign-off),+10.2 at FF (sign-off),0,"routing 0; deck M8.S.5 14 in 138 of 690 windows",193135 (final),24841 (sign-off),r4-signoff.rst
r5,r5 synthesis (RTL of commit 768157e),tree (global route stopped),-84.1 after the tree,not taken,-30.4 after the tree,not routed,not routed,169595 (synthesis),20925.6 (synthesis),r6-fixes.rst
r6,r5 synthesis with the grid and tree fixes,global route,-114.4 at global route,-62.6 at global route,+22.9 at global route,0,not routed,not taken,not taken,r6-fixes.rst
r6c,r5 synthesis with the grid and SRAM-leaf fixes (committed flow),detailed route and final,-111.3 extracted (r6ct; -116.7 at global route),-37.35 extracted (-62.1 at global route),-0.6 at FF extracted (r6rf; +19.3 at global route),0,0 after six iterations,not taken,not taken,r6c-route.rst
s8,RTL of commit 9c7a2bf,synthesis,not taken,not taken,not taken,not routed,not routed,168347,20907.5,s9-twiddle-index.rst
s9,RTL of commit 86a4d4b,synthesis,-4.0 (no wires),-0.004 (no wires),not taken,not routed,not routed,171840,21292.9,s9-twiddle-index.rst
r6g,r5 synthesis (r6c floorplan) with scan_out gated at the stitch,tree,-75.1 after the tree,-24.3 after the tree,-69.0 after the tree,not routed,not routed,not taken,not taken,r6g-scan-out-gate.rst
v1,r3 synthesis (routed r4),"hand-off views of the final database (no flow stage run)",not taken,not taken,not taken,not routed again,not taken,193135 (final),not taken,v1-handoff-views.rst
t1e,r5 synthesis (placement of r6c),tree with its repair,-73.7 after the tree,-23.5 after the tree,-21.1 after the tree,not routed,not routed,not taken,not taken,t1-clock-tree.rst
r4rf,r3 synthesis (routed r4),"extraction with the reserved M7 tracks filled, SS and FF timing (RF COUPLING FAIL: 21 new setup misses at SS)",-137.3 with the bus (-136.6 without),-43.30 with the bus (-42.64 without),+10.4 at FF with the bus (+10.2 without),not taken,not taken,193135 (final),not taken,s4-rf-coupling.rst
r6rf,r5 synthesis with the grid and SRAM-leaf fixes (routed r6c),"extraction with the reserved M7 tracks filled, SS and FF timing (RF COUPLING FAIL: 19 new setup misses at SS)",-112.1 with the bus (-111.3 without),-38.29 with the bus (-37.35 without),"+0.4 at FF with the bus (-0.6 without, at g_buf_a[3] we_in)",not taken,not taken,not taken,not taken,s4-rf-coupling.rst
r6e,r6c final database,ECO stage (route stopped on DRT-1231 in its third iteration),-76.0 after the repair (changed nets estimated),-6.34 after the repair,+25.0 after the repair,not taken,997 when it stopped,not taken,not taken,r6c-route.rst
r7,s9 with the scan_out gate and the balanced tree,"tree; global route stopped before its database",-163.2 after the tree (-100.2 after placement),-74.1 after the tree,-20.3 after the tree,not taken,not routed,197278 at the tree (taps included),not taken,r7-regression.rst
r7t,s9 (copy of the placement of r7),tree with its repair (flow of branch r7an),-163.2 after the tree,-74.1 after the tree,-20.3 after the tree,not routed,not routed,197278 at the tree (taps included),not taken,r7-regression.rst
r8,s9 (synthesis again),placement (Winograd array in a placement region during global placement; not kept),-93.0 after the placement repair,-76.97 after the placement repair,not taken,not taken,not routed,not taken,not taken,r8-array-region.rst
r9,s9 (synthesis again; flow of commit 006dd3b),"detailed route (clean after five iterations), fill, GDS",-176.7 at global route (-162.9 after the tree),-130.4 at global route,+23.9 at global route,0,0 after five iterations,not taken,not taken,r8-array-region.rst
r10,r10 synthesis (RTL of commit 768157e again; flow of commit f612e5a),"detailed route (clean after seven iterations), fill, GDS",-135.7 extracted (r10t; -125.9 at global route; -81.2 after the tree; -28.9 after placement),-37.47 extracted (-64.9 at global route),+2.4 at FF extracted (+24.8 at global route),0,0 after seven iterations,169595 (synthesis),20925.6 (synthesis),r10-route.rst
r10e,r10 final database,ECO stage (route stopped on DRT-1231 in its first iteration),-45.2 after the repair (changed nets estimated),-3.16 after the repair,+9.5 after the repair,not taken,"7,327 when it stopped",not taken,not taken,r10-route.rst
r10s,r10 synthesis (routed r10),"whole sign-off run on the route before its ECO (SIGNOFF FAIL: setup, slew, two stale pending rows)",-135.7 (sign-off),-37.47 (sign-off),+2.4 at FF (sign-off),0,"routing 0; deck clean in 138 of 690 windows",169595 (synthesis),24677.9 (sign-off),r10-route.rst
r11e,r10 final database (ECO stage with useful skew of commit fa45c44),"ECO stage: useful skew, repair, route run twice (stopped on DRT-1231, then stalled), fill, GDS",-85.9 extracted (-45.2 after the repair with the changed nets estimated; -113.1 after the skew),-5.53 extracted (-3.72 after the repair),-5.5 extracted (+5.0 after the repair),not taken,"8,292 left by the router",not taken,not taken,r11-eco.rst
r11s,r10 synthesis (the ECO's result r11e),"whole sign-off run without --record (SIGNOFF FAIL: routing rules, DRC, LVS, setup, hold at one endpoint)",-85.9 (sign-off),-5.53 (sign-off),-7.4 at FF (sign-off),0,"routing: 39,361 M2 minimum-area and 20,242 corner-spacing markers; deck: 54,044 V1 enclosures in its windows",169595 (synthesis),24795 (sign-off),r11-eco.rst
r12e,r11e's repaired database (ECO route of commit 087a2f3 in a session of its own),"ECO route of the whole block from the guides, fill, GDS (not taken to sign-off: no minimum-area patches)",-88.3 extracted,-6.01 extracted,-5.2 extracted,not taken,"0 for the router; 172,190 M2 polygons under the minimum area in the GDS",not taken,not taken,r12-eco-vt.rst
r12v,r10 final database (Vt step of commit bf69af0),"ECO stage by Vt swaps alone on the flow's own route (8,017 swaps), final report, GDS",-41.3 extracted,-0.53 extracted,+2.4 extracted,not taken,unchanged wires of r10,169595 (synthesis),not taken,r12-eco-vt.rst
r12s,r10 synthesis (routed r10 after the Vt step r12v),"whole sign-off run with --record (SIGNOFF OPEN: setup at SS and slew, both pending)",-41.3 (sign-off),-0.53 (sign-off),+2.4 at FF (sign-off),0,"routing 0; deck clean (258 rules)",169595 (synthesis),24677.9 (sign-off),r12-eco-vt.rst
r12t,r12v final database and SPEF,setup breakdown,-41.3,-0.53,not taken,not taken,not taken,not taken,not taken,r12-eco-vt.rst
r12w,r10 final database (Vt step of commit 6ad240c with its slew rule),"ECO stage by Vt swaps for setup, hold and slew (3 drivers for slew), final report, GDS",-41.3 extracted,-0.53 extracted,+2.4 extracted,not taken,unchanged wires of r10,169595 (synthesis),not taken,r12-eco-vt.rst
v2,r10 synthesis (views of r12v),"timing models against flat timing at SS (MODEL COMPARE FAIL: 666 of 806 port slacks optimistic by more than 2 ps)",not taken,not taken,not taken,not routed again,not taken,not taken,not taken,v2-model-compare.rst
r13,r10 synthesis (clean clone of commit 6ad240c; netlist and floorplan identical to r10),"make final to the detailed route (stopped in its first optimization iteration, swapping; 56,809 violations after the 0th, as r10)",not taken,not taken,not taken,not taken,not finished,not taken,not taken,r13-release.rst
r13m,r10 synthesis (r13 global route; views with the placement estimate),"timing models against flat timing at SS, TT and FF, with and without derates (MODEL COMPARE FAIL: 1,818 and 606 port slacks; bad-input test fails as it must)",not taken,not taken,not taken,not routed,not taken,not taken,not taken,v2-model-compare.rst
r13c,r10 synthesis (r13 global route; views of r13m with the placement estimate),"timing models calibrated against flat timing at SS, TT and FF (MODEL CALIBRATE PASS: 1,612 port slacks a corner within 0.001 ps of flat; raw model without derates up to 82.9 ps optimistic outside the resets)",not taken,not taken,not taken,not routed,not taken,not taken,not taken,v2-model-compare.rst
r14,r10 synthesis (clean clone of commit e48e704 brought to be915ca; netlist floorplan and route identical to r13),"make final (detailed route clean in 2 h 30 min; 0 GRT overflow) then make signoff with the ECO stage: SIGNOFF OPEN, 25 passed, open slack and electrical (pending); own checks 10 of 12",-41.3 extracted,-0.53 extracted,+2.4 extracted,0,0,169595 (synthesis),24677.9,r14-release.rst
r14r,r14 (commit be915ca),"signoff run --release on the r14 build: SIGNOFF FAIL, 27 passed, failed slack and electrical (the pending setup and slew items), lock and record passed",-41.3 extracted,-0.53 extracted,+2.4 extracted,0,0,169595 (synthesis),24677.9,r14-release.rst
r15,RTL of commit 34ae900 (ring-side requests cleared asynchronously; SRAM check derates),"make final stopped in detailed route: the ring unit test showed an image load while the requests were held clear (fixed in 2e37272)",-108.0 (global-route estimate),-42.81 (global-route estimate),+12.5 (global-route estimate),0,not routed,not taken,not taken,r16-power-up.rst
r16tg,r16 global route (commit 2e37272),"setup breakdown of the global route (make setup-breakdown, global-route estimate): 2,828 endpoints fail, clock skew 71.5% of the TNS",-197.4 (global-route estimate),-137.94 (global-route estimate),not taken,0,not routed,not taken,not taken,r16-power-up.rst
r16f,RTL of commit 2e37272,"CI's signoff run --only lock,design,bench,coverage,mutants: 12 runs pass, coverage 100%, mutants 28 of 30 and 17 of 20",not taken,not taken,not taken,not routed,not routed,not taken,not taken,r16-power-up.rst
r16,RTL of commit 2e37272 (ring-side requests cleared from the ring reset synchronizer; SRAM check derates),"make final (detailed route clean in 2 h 26 min; 0 GRT overflow), then the ECO stage of commit 8ddf1a0 (9,748 Vt swaps, SLVT 12.0%)",-84.8 extracted,-3.96 extracted,+4.4 extracted,0,0,169261 (synthesis),24560.1,r16-power-up.rst
r16s,r16 (make signoff at commit ae0dfcd),"SIGNOFF FAIL, 25 passed: clocks (port skew 90.0 ps, clock slew 82.3 ps) failed, slack open (setup at SS), electrical failed only on the removed slew row; own checks 10 of 12",-84.8 extracted,-3.96 extracted,+4.4 extracted,0,0,169261 (synthesis),24560.1,r16-power-up.rst
r16p,r16 (pending rows of commit b00683f),"signoff run --only clocks,electrical,slack: electrical passed, clocks and slack open under their rows",-84.8 extracted,-3.96 extracted,+4.4 extracted,0,0,169261 (synthesis),24560.1,r16-power-up.rst
r17tg,r17 global route (commit 419c2ca),"setup breakdown of the global route (make setup-breakdown, global-route estimate): 2,034 endpoints fail, clock skew 58.7% of the TNS",-192.6 (global-route estimate),-70.78 (global-route estimate),not taken,0,not routed,not taken,not taken,r17-tree-balance.rst
r17,r16's placement (RTL of commit 2e37272) with the tree step of commit 419c2ca (tap rule of the clock balance),"make grt then make final (detailed route clean in 2 h 31 min; 0 GRT overflow), then the ECO stage of commit 8ddf1a0 (6,715 Vt swaps for setup and 2 for hold, SLVT 11.8%)",-64.1 extracted,-2.07 extracted,+5.2 extracted,0,0,169261 (synthesis),24581.5,r17-tree-balance.rst
r17s,r17 (make signoff at commit 0f7dfb0),"SIGNOFF OPEN, 26 passed: slack (setup at SS) and clocks (clock slew at TT) open under their rows; port skew 36.3 ps passes; own checks 10 of 12",-64.1 extracted,-2.07 extracted,+5.2 extracted,0,0,169261 (synthesis),24581.5,r17-tree-balance.rst
r18,r17's ECO result with the clock step of flow/eco_clock.tcl (commit c237dd9),"clock step: 234 clock buffers at 174 registers, 38 before scan inputs; a new session on the edited database before its route, new nets not extracted",-18.0 (r17's extraction),-0.04 (r17's extraction),+5.2 (r17's extraction),not taken,not routed,169261 (synthesis),not taken,r18-clock-eco.rst
r18a,r18 (ECO route in the router's incremental mode; 396 nets without wires),"do-5_2_route at 8 threads: 1,059 then 548 violations, stopped in iteration 2 on DRT-1231",not taken,not taken,not taken,not taken,548 after iteration 1 (stopped),169261 (synthesis),not taken,r18-clock-eco.rst
r18b,"r18 with the nets of the new buffers' neighbours too (2,342 nets without wires)","do-5_2_route at 8 threads: 3,996 then 681 violations, stopped in iteration 2 on DRT-1231",not taken,not taken,not taken,not taken,681 after iteration 1 (stopped),169261 (synthesis),not taken,r18-clock-eco.rst
r18c,"r18's clock step at commit 640a5d8, routed from the guides of every net","make eco-clock at 8 threads: detailed route clean after six iterations (1 h 57 min, 47.7 GB), fill, final report and GDS; 339,584 patch shapes; a new session with the final report's extraction, not a sign-off run",-15.1 (final report's extraction),-0.05 (final report's extraction),+0.5 (final report's extraction),not taken,0,169261 (synthesis),not taken,r18-clock-eco.rst
r18cp,r18c (signoff run -D variant=eco_clock --only clocks/slack/electrical at commit fa9c9f6),"sign-off's timing items alone, no sign-off run: electrical pass; clocks pass but for the stale clock-slew pending row (slew 56.9 ps at TT, port skew 32.9 ps); slack open (setup at SS)",-15.1 extracted,-0.05 extracted,+0.5 extracted,0,0,169261 (synthesis),not taken,r18-clock-eco.rst
