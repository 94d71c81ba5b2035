Runs
====

Each run of the flow on the full design that decided something has a record here, and ``runs.csv`` holds its
figures in one table. Names start with the stage that the run was about: ``s`` synthesis, ``f`` floorplan,
``p`` placement, ``r`` clock tree and routing, ``t`` the clock tree alone, ``v`` hand-off views. A layout's name
with ``t`` added is a setup breakdown of that layout (``make setup-breakdown``), and with ``tg`` one of its global
route.

Timing figures are at the slow corner (SS, 0.63 V, 100 C) with ``constraints/func.sdc`` and placement
parasitics, as ``make place-report`` gives them, and hold is taken at both corners with ideal clocks. Before
placement a figure is marked "no wires". Overflow is that of a global route of the placed design. A figure that
was not taken says so. Cell counts are standard cells without taps and endcaps. The figures of r1 come from the flow's
own reports after each stage instead: flow constraints (``constraints/flow.sdc``), propagated clocks, both
corners, and global-route parasitics at global route. Those of r4rf and r6rf come from the extraction of the final
database, with the reserved M7 tracks filled and empty, the functional constraints and propagated clocks.

``signoff.csv`` holds the main figures of the last whole sign-off run, written by ``signoff run
signoff/dft_precoder.toml --record`` (run r10s), against which later runs compare theirs.

The records:

- ``s1-first-synthesis.rst``: cell count, area and Vt mix of the first synthesis against the estimate, by unit
- ``f1-floorplan-repair.rst``: the stock repair in the floorplan step, replaced by removing the synthesis buffers
- ``p1-scan-enable-fanout.rst``: global placement stalled on a 16,000-pin scan enable, now a tree of inverters
- ``p2-first-placement.rst``: the first placement, its timing by unit, congestion and the repair after it
- ``c1-ci-flow.rst``: the CI flow at full size, its time by stage and its checks seen failing
- ``p3-area-and-pipelining.rst``: synthesis s4 and placement p3 after the area and pipelining changes, and the
  repair after placement
- ``s5-hierarchical-synthesis.rst``: hierarchical synthesis of the same RTL, slower and over the SLVT limit
- ``s6-abc-delay-target.rst``: a tighter delay target for ABC, which gave the same netlist
- ``p4-clean-placement.rst``: a clean ``make place`` with the final placement scripts
- ``r1-first-route.rst``: the first clock tree, hold repair, global route and detailed route of the frozen RTL
- ``s7-winograd-paths.rst``: the first RTL change after the freeze, shorter paths in the Winograd array
- ``r1-signoff.rst``: the first whole sign-off run, on the routed r1, its failing checks and what each needs
- ``r2-output-stage-and-layers.rst``: the output stage without its clock gate, the frozen outline and the
  global-route layers, through global route
- ``r3-layout.rst``: names for the register check, the chain ends on the port registers' clock, r3 to global
  route and into detailed routing, the worst paths and the grid's via stacks
- ``r4-sparser-grid.rst``: the power grid with half the via stacks, judged by the first detailed-route iteration
- ``r4-signoff.rst``: the first clean detailed route, its GDS and hand-off views, and the whole sign-off run on it
- ``r6-fixes.rst``: the register-check RTL (r5) and the grid, SRAM-leaf and chain-end fixes (r6), through global route
- ``r4-setup-breakdown.rst``: the setup misses of the routed r4 by unit and cause (run r4t), the skew of its worst
  paths and its bank read path
- ``r6c-setup-breakdown.rst``: the same for r6c at global route (r6ctg) and routed (r6ct), and r4 at global route
  (r4tg), which shows that the global-route estimate puts the wrong cause first
- ``s9-twiddle-index.rst``: the twiddle index a cycle ahead and registered at each lane's table in kept copies,
  synthesis s8 and s9
- ``r6g-scan-out-gate.rst``: each ``scan_out`` gated by ``scan_en`` at the stitch, through placement and the tree
- ``v1-handoff-views.rst``: the hand-off views of r4 with SDCs that read no file and timing models at three corners
- ``v2-model-compare.rst``: the timing models against flat timing, port by port: r12v's views at the slow corner
  (v2), every corner with and without the derates on r13's global route (r13m), and the models calibrated against
  flat timing at the slow corner (r13c)
- ``t1-clock-tree.rst``: the clock tree balanced from its sink groups, runs t1a to t1e on the placement of r6c
- ``r7-regression.rst``: why r7 (synthesis s9, the gate and the balanced tree) lost setup after placement, and
  why its hold repair only seemed to add more buffers than before
- ``s4-rf-coupling.rst``: timing with the RF bus on the reserved M7 tracks (runs r4rf and r6rf), named after review
  case S4 and not after synthesis s4
- ``r6c-route.rst``: the detailed route of r6c, and the first run of the ECO stage on it (r6e), stopped in its route
- ``r8-array-region.rst``: a placement region for the Winograd array (r8, not kept), and r9, the flow of s9 routed
- ``r10-route.rst``: the twiddle index back in the serializer (RTL of 768157e) with the committed flow, routed,
  its ECO stage and its sign-off run
- ``r11-eco.rst``: the ECO stage on routed r10 with useful skew ahead of its repair (r11e), its route that did not
  end clean, its sign-off run (r11s) and its setup breakdown (r11et)
- ``r12-eco-vt.rst``: the ECO's route in a session of its own (r12e), clean for the router but without the
  minimum-area patches, and the Vt step on the routed r10 (r12v), its sign-off run (r12s) and its setup breakdown
  (r12t)
- ``r13-release.rst``: the release build from a clean checkout of commit 6ad240c, routed clean in a second
  session, and its ``make signoff``
- ``r14-release.rst``: the release build again from a clean checkout of commit e48e704 on a new machine, routed
  to r13's database, its ``make signoff`` and the release run
- ``r16-power-up.rst``: the layout after the power-up repair of the ring slave, the SRAM check derates and the SLVT
  bound of the ECO's Vt step (r15 stopped in detailed routing, r16 routed clean), its ECO stage and sign-off run
- ``r17-tree-balance.rst``: r16's placement with the tap rule of the clock balance (r17), its global-route
  breakdown (r17tg), detailed route, ECO stage and sign-off run (r17s)
- ``r18-clock-eco.rst``: the clock step after the ECO stage on r17 (useful skew and clock-slew buffers at single
  registers), its timing before the route, its routes in the router's incremental mode (r18a, r18b), which
  stopped on DRT-1231, its route from the guides (r18c), clean with the patches, and sign-off's timing items on
  it (r18cp)
