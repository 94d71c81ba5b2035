# dft_precoder

`dft_precoder` is the uplink DFT transform precoder of a handset modem. It takes a symbol of M points
(M = 12 x 2^a 3^b 5^c up to 3,240, the 53 NR lengths) four points a cycle, transforms it in two to five passes of
small Winograd modules between two ping-pong buffers, and sends the DFT four points a cycle in natural order with
one block exponent. It runs at 1.0 GHz on ASAP7 with 14 fakeram_256x64 SRAMs, seven per buffer, and has a
register ring slave on its own 200 MHz clock.

![routed design, run r16, registers coloured by unit; its ECO stage changed only Vt flavours](runs/r16-route.png)

## Targets and results

The block is one flat level, so its flat timing is the sign-off timing. The RTL was frozen at commit 2c4f286
(doc/spec.rst, RTL freeze); the RTL changes since then each have a reason from a report and are listed there.

The layout figures come from run r16 (`runs/r16-power-up.rst`): the RTL of commit 2e37272, in which the ring
slave's requests to the core clear asynchronously from its reset synchronizer and no image loads while they are
held clear, the constraints with the SRAM's check derates, laid out from synthesis with the flow of r10 (the twiddle
index in one serializer register a lane, scan flops, the stitch with each `scan_out` gated by `scan_en`, the
balanced clock tree with one SRAM a leaf and the grid trim), routed clean, and its ECO stage of commit 8ddf1a0,
which swapped 9,748 cells to a faster Vt flavour on the routed database, within the SLVT bound, and changed nothing
else. `make signoff` ran at commit ae0dfcd (sign-off run r16s; later commits change documents and run records
only). The earlier layouts are in the run records: r10 and its ECO stage r12v with sign-off run r12s
(`runs/r10-route.rst`, `runs/r12-eco-vt.rst`), and the release build r14 of the RTL before the power-up repair
(`runs/r14-release.rst`), whose setup at SS (-41.3 ps) is the best figure so far. The ECO's repair with useful
skew and its route (`ECO_REPAIR=1`, `flow/eco.tcl` and `flow/eco_route.tcl`, last run at commit 087a2f3 in r12e)
are not part of the default stage: its route has no minimum-area patch shapes. The twiddle index copies of
synthesis s9 were taken back because they displaced the Winograd array at placement (runs r7 and r9,
`runs/r7-regression.rst`, `runs/r8-array-region.rst`).

| Target | Measured | Run (commit) | Status |
|---|---|---|---|
| symbol period, sustained 3,240 points, at most 4,250 cycles | 4,149 cycles | bench `workload` (r16s and r16f, 2e37272) | met |
| latency, last input to first output, at most 3,400 cycles | 3,347 cycles (worst over all 53 lengths) | bench `workload`, `lengths` (r16s, r16f) | met |
| bank-conflict stalls: none | 0 | bench `lengths` (r16s, r16f) | met |
| bit-exact with the model, SQNR at least 60 dB (uniform, QPSK, worst gain) | bit-exact in every run; lowest 60.2 dB (3,240-point tone) | bench in r16s (2e37272); `make model` (e48e704) | met |
| coverage, 90% of lines and branches | 100% of 1,921 lines and 850 branches after 6 listed exclusions | r16f (2e37272), r16s | met |
| mutants: 26 of 30 overall, 14 of 20 in control | 28 of 30 and 17 of 20 | r16f (2e37272), r16s | met |
| cells, at most 340,000 (twice the corrected plan of 170,000) | 169,261 at synthesis r16, 189,911 placed with the tree, hold buffers and taps | r16s (2e37272) | met |
| die area, at most 66,832 um2 (the frozen outline) | 66,831.6 um2, core utilization 53.07% | r16s, `make check-utilization` on r16 | met |
| SLVT at most 28% of cells | 12.0% of 189,911 standard cells in the delivered netlist (16.0% at synthesis); the ECO's Vt step stops at 28% | `make check-vt-final` on r16's ECO result (own checks of r16, 8ddf1a0) | met |
| twiddle index registers at most 64 loads each (project check) | 810 on one index bit, 32 registers over 64 (the index copies of s9 met it with at most 48 and were taken back, `runs/r10-route.rst`) | `make check-index-fanout` on synthesis r16 (own checks of r16) | open |
| outline from 47% and 1.3:1, frozen | core 291.8 x 223.6 um (65,226 um2), die 296.1 x 225.7 um; 47.08% at the floorplan with synthesis r10 | CI (3d25cdb), r10s | met, frozen |
| setup at SS, 0 ps or better | -84.8 ps, TNS -3.96 ns, 131 of 31,646 endpoints (TT +104.8 ps, FF +158.4 ps); best so far -41.3 ps on 32 endpoints in r14, on the RTL before the power-up repair | r16s (ae0dfcd), r14 (be915ca) | open, three attempts |
| setup by cause | at r16's global route 71.5% of the TNS is clock skew (mean -119.9 ps; `u_out_stage`, `u_bank_xbar` and the Winograd array), 27.6% logic depth (about 22 stages); on r12v all 32 endpoints were in the Winograd array, 20 of them by skew | r16tg (2e37272), r12t (bf69af0), `make setup-breakdown` | open |
| bank read path within 800 ps | buf_a +358.0 ps, buf_b +365.3 ps of slack, longest read 500.8 ps, at r16's global route | r16tg (2e37272), r12t (bf69af0) | met |
| hold at SS, TT and FF, with the SRAM's check derates | +26.8, +19.0 and +4.4 ps in both modes | r16s (ae0dfcd) | met |
| RF bus on the reserved M7 tracks: no endpoint that meets setup or hold misses with it | r16: SS setup -84.8 to -84.2 ps, 8 endpoints newly miss (worst -2.1 ps), largest loss 26.8 ps at an SRAM address pin, FF hold +4.4 to +4.6 ps (r12v: 4 endpoints, -2.3 ps) | `make rf-coupling` in the own checks of r16 | open, carried (review case S4) |
| slew at most 0.32 ns, capacitance | none over at SS, TT and FF in both modes, no capacitance violation (r14: 25 pins at FF) | r16s (ae0dfcd) | met |
| clock port skew at most 50 ps, clock slew at most 60 ps | port skew 90.0 ps at SS, 76.7 ps at TT, 71.1 ps at FF, 1 of 321 port registers over (`u_out_stage.reserved[3]`); clock slew 82.3 ps at two pins at TT, SS and FF within the limit (r14: 21.5 ps and 48.7 ps) | r16s (ae0dfcd) | open |
| global route overflow | none (29.2% of resources) | r16 (2e37272) | met |
| detailed route with no violation | 0 after six iterations (2 h 26 min at 8 threads, 48.9 GB) | r16 (2e37272) | met |
| LVS, power, IR drop, placement, grid, macros, crossings, equivalence, gate-level bench, constraints | passed (IR drop 2.36%, 16.5 mV, power 88.0 mW) | r16s (ae0dfcd) | met |
| routing check: nothing above M7, no open or short | passed, 6 of 6 items (59 min) | r16s (ae0dfcd) | met |
| DRC beyond the stock blocks' rules | none | r16s (ae0dfcd) | met |
| register check (`rtl`) | passed on the routed r16 (534 of 47,542 points on 20,000 random cycles) | r16s (ae0dfcd) | met |
| `signoff run` in both modes | SIGNOFF FAIL, 25 checks passed, in r16s: clocks (port skew and clock slew) failed with no row yet, slack (setup at SS) open; with the present rows, clocks, electrical and slack again: electrical passes, clocks and slack are open (r16p), so the whole run stands at SIGNOFF OPEN | r16s (ae0dfcd), r16p (b00683f) | open |
| GDS of the routed block | 6_final.gds of the ECO stage | r16 (8ddf1a0) | made |
| ECO stage on the routed database | r16: 9,748 cells one Vt flavour faster on the paths that miss setup, none for hold or slew, no net routed again; the stage's timing -133.3 (after its first round) to -84.8 ps; SLVT 10.8% to 12.0% of 28%. The repair with useful skew and its route (r11e; r12e) is left out by default, since that route has no minimum-area patches | r16 (8ddf1a0), r12v, r12e (bf69af0) | made; setup open |
| hand-off views of the routed block | GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (one session each), SDCs for both modes at each corner with port delays as numbers, late and early calibrated models; VIEWS PASS with 16 views | `make views` on r16 (ae0dfcd) | met |
| timing models within 2 ps of flat timing at every port (project check) | calibrated late and early models: MODEL COMPARE PASS at SS, TT and FF on r16's views | r16 (ae0dfcd), r14, r13c | met |
| scan shift through all 8 chains | 15,262 flops, longest 2,156, with the `scan_out` gates | `make scan-shift` on r16's final netlist (own checks of r16) | met |
| four-state run: no control output unknown after reset, `scan_out` 0 | passes on synthesis r16 and on r16's final netlist (115 cycles after reset) | `make fourstate`, `fourstate-final` (own checks of r16) | met |
| core_clk tree against the targets of doc/spec.rst (Clocking) | with the SPEF at SS, arrivals at the sinks of `clk` from 448.4 to 590.7 ps (skew 142.2 ps) and of `ring_clk` from 114.0 to 132.9 ps; the spec's gate-group and SRAM targets were last broken down on r12v | `make clock-skew` (own checks of r16), r12v (d3c26fa) | open |
| SRAM power at least 2 mW each | lowest 2.837 mW, default activity | `make check-sram-power` (own checks of r16) | met |
| no fakeram_256x128 in any netlist | none | `check-macros-final` (own checks of r16), CI (2e37272) | met |
| floorplan and scan check (outline, utilization, keep-outs, pin sides, orientation, layers, M7 reservation, chains with their `scan_out` gates) | every item passed in CI (3d25cdb) | CI (3d25cdb), `make check-floorplan` | met |
| `signoff run --early` on the placed database | SIGNOFF PARTIAL, no failure | CI (3d25cdb) | met |

## Closed and open

The block is not signed off. Closed: the specification, interface, integration and review documents; the
bit-exact model with its exhaustive bank-conflict and ordering proof over all 53 lengths; the full RTL with
`LANES` = 4 and 14 `sram_bank` instances, all used, with the ring-side requests cleared from the ring's reset
synchronizer so that no power-up state can send an unwritten image; the testbench with its twelve runs, the
`power_up` run among them; mutants and coverage, both in CI; the functional and shift constraints, with the
SRAM's check derates, and the listed crossings; the flow from synthesis to GDS with a clean detailed route, scan
with 8 chains gated at their outputs, the ECO stage by Vt swaps on the routed database within the SLVT bound, the
hand-off views and their check; on r16 at sign-off (r16s): hold at every corner, slew and capacitance, LVS, DRC,
the routing check, the register check, IR drop and power; the four-state run on the final netlist; the RTL freeze
with its outline; CI.

Open, with what limits each:

- Setup misses by 84.8 ps at SS on r16 (TNS -3.96 ns, 131 endpoints, run r16s). The new RTL moved the placement
  and the tree: at r16's global route 71.5% of the TNS was clock skew (mean -119.9 ps, run r16tg), against a mean
  of -47.2 ps on r12v. The best figure, -41.3 ps on 32 endpoints, was r14's on the RTL before the power-up repair.
  Three different attempts have missed it, so it stays listed: the RTL changes after the freeze, the balanced tree
  with the ECO's repair and useful skew (r11e), and the Vt swaps (r12v, r16). What is left likely needs a tree
  that keeps r10's skew, fewer logic stages in the array's rows, and useful skew on a route that keeps its patches.
- Clock port skew and clock slew, new on r16: `u_out_stage.reserved[3]` is clocked 90.0 ps after the mean of the
  321 port registers at SS (limit 50 ps), and two clock pins in row 1 of the Winograd array see 82.3 ps at TT
  (limit 60 ps). r16s gave SIGNOFF FAIL on them; they now stand in `signoff/pending` with these figures. No repair
  has been tried, since a change to the clock tree on the routed database needs a route that keeps the
  minimum-area patches.
- The ECO's repair path (`ECO_REPAIR=1`) gives no sign-off result. Its route, a whole route from the guides in a
  session of its own, ended clean for the router (run r12e), but the router in that session, as in r11e's
  incremental mode, writes no minimum-area patch shapes: r12e's GDS has 172,190 M2 polygons under the minimum area.
  The cause is not found; the next attempt is the flow's own route stage on the repaired database.
- The twiddle index registers drive up to 810 loads (r16) against the project's limit of 64. The kept copies of s9
  met it but displaced the Winograd array at placement, so they were taken back (`runs/r10-route.rst`).
- The hold repair adds about 13,000 buffers in every run, 80% of them on scan links, which sit at the flow's 25 ps
  hold margin (`runs/r7-regression.rst`). They cost about 4% of the cell area.
- With the RF bus on the reserved M7 tracks 8 endpoints of r16 newly miss setup at SS by up to 2.1 ps (review case
  S4). Closure must carry the bus. The hand-off timing model is still built without it.
- The asynchronous clear of `status_request` is not seen by any bench run: a snapshot that an unreset ring side
  starts leaves no trace at the ports (verification note, What is not checked).
- The block's own supply drop (2.36%, 16.5 mV, in r16s) leaves the top less than 1% of the specification's 3%
  (integration note, Power). No analysis of a top with the block's grid has been made.
- A structured full-scale QPSK sequence gives less than 60 dB at 22 lengths (54.6 dB at 1,728 points). This is a
  weakness of the 16-bit format, printed by `make model` as a listed miss (doc/spec.rst, Number format).
- Scan capture has no SDC and no ATPG patterns have been made (integration note, Test). In shift mode OpenSTA times
  no register behind a clock gate whose test enable is held at 1, so a top that times `shift_CORNER.sdc` leaves
  those registers untimed (integration note, Clocks and port timing).
- Release 1.0 (r14) predates the power-up repair and is not signed off (Release 1.0, below). No release run has
  been made on r16.

The open sign-off items stand in `signoff/pending`. The figures above are from layout r16 (RTL of commit 2e37272,
ECO stage of commit 8ddf1a0), its global-route breakdown r16tg and its sign-off run r16s (`make signoff` at commit
ae0dfcd), the CI function run r16f, and the runs named in each row, unless a row names another.

## Release 1.0

Not released: the block is not signed off. Release 1.0 was built before the power-up repair of the ring slave and the SRAM's check derates, so it is not the present design. The release build is r14 (`runs/r14-release.rst`). The machine that
held r13's build was replaced, so the build ran again from a clean clone of commit e48e704 and was brought by
fast-forward to commit be915ca before `make signoff`; nothing that the flow reads changed between them. Its
synthesis, floorplan and routed database are those of r10 and r13 byte for byte, and its ECO result is r13's.
`make signoff` gave SIGNOFF OPEN, 25 passed, open slack (setup at SS, -41.3 ps) and electrical (slew at FF, 25
pins), both in `signoff/pending`; own checks 10 passed, 2 failed (index fan-out and RF-bus coupling, listed);
the calibrated timing models passed `make model-compare` at SS, TT and FF. `signoff run --release` on this build
(09:01, release record r14) gave SIGNOFF FAIL, 27 passed, lock and record included, and failed only slack and
electrical, the two listed items, since the release bars allow no pending row. Release 1.0 is commit be915ca as
run, with those two items open.

## Documents

The documents are in `doc/`:

- `spec.rst`: the specification (algorithm, pass plan, buffers and banking, number format, cycle budget, clocks,
  resets and test, clocking, floorplan)
- `interface.rst` and `interface_ring.rst`: ports, stream and ring protocols, registers, resets, and the outcome
  wherever two requests meet
- `integration.rst`: what chip integration needs to place, connect and time the block, and its hand-off views
- `design_review.rst`: the review cases and the test or run that covers each
- `verification.rst`: the testbench, its runs, coverage and mutants
- `checks.rst`: the project's own netlist and layout checks
- `pass_plan.rst`: the pass plan of every length, generated by the model

Run records are in `runs/` (`runs/README.rst` and `runs/runs.csv`).

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` is
signed off. It also uses Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`, by default /opt/orfs/flow) with its ASAP7 platform, and Python 3 with
NumPy. The flow works on a run-time copy of the platform in `build/platform` from which every fakeram_256x128
view is removed.

## Test command

    make ci

`.ci/run` checks the tools, installs what is missing, and runs it with an empty HOME. It runs:

1. `make model`: the bit-exact model, the pass plan and address trace of every length, the exhaustive
   bank-conflict and ordering proof, the headroom table and the SQNR of every length;
2. the checks that committed generated files (vectors, length table, plan ROM, twiddle table) equal fresh ones;
3. the unit benches of the SRAM model, the ring, the Winograd array, the twiddle lanes and the pass engine, and
   the RF-coupling comparison, the model figures and the timing models' calibration on small inputs;
4. `signoff run signoff/dft_precoder.toml --only lock,design,bench,coverage,mutants`;
5. `make ci-flow`: synthesis, floorplan and placement in `build/ci`, then the constraint, macro and supply
   checks, the floorplan and scan check, the withdrawn-macro check and `signoff run --early` on the placed
   database.

On clean checkouts with an empty HOME the whole run passed in 28 min 7 s (commit 2e37272, beside a layout run's synthesis, placement and clock tree), 44 min 35 s (commit 7b65ef6, alone on a machine about half as fast as r10's, `runs/r13-release.rst`), 47 min 56 s (commit f6141e0, beside the release build's detailed route), 44 min 36 s (commit 6ad240c, beside the release build's synthesis, floorplan and placement), 23 min 43 s (commit bf69af0, beside a final report and a
sign-off run), 23 min 52 s (commit f77b2fd), 22 min 27 s (commit 2e892bc, beside a sign-off run), 24 min 18 s (commit fa45c44, beside a sign-off run
and a setup breakdown), 22 min 59 s (commit db870ed, beside a partial sign-off run), 26 min 53 s (commit 3d25cdb, beside a sign-off run), 24 min 26 s (commit 84350e7, beside a detailed route), 35 min 50 s (commit 6560044) and 33 min 19 s (commit
d14b612), each beside a sign-off run and an ECO route, and earlier in 22 min 7 s (commit 120ddcb) and 24 min 24 s (commit
bbb18df), each beside a tree step and a global route, 31 min 13 s (commit 3e8cb26, on an otherwise idle machine)
and 32 min 34 s (commit c80c643, beside a placement and a tree step), and earlier in 60 min 39 s (commit 2f20da8),
58 min 59 s (the code of commit 5044d5b) and 44 min 33 s (commit ca3f31b). That is over the 20 minutes aimed at,
because synthesis alone takes 13 to 17 minutes at the present size (runs/c1-ci-flow.rst).

Other targets: `make bench` (all bench runs), `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`
(global route and its repair alone), `make route`, `make final` (fill, final report and GDS), `make views`, `make
check-views` and `make check-views-bad` (hand-off views, their check, and the check run on wrong copies), `make place-report`, `make layout-image`, `make check-floorplan`, `make
fourstate`, `make scan-shift`, `make check-vt`, `make check-index-fanout`, `make check-utilization`, `make
clock-skew`, `make check-sram-power`, `make setup-breakdown` (failing setup endpoints by unit and cause, the skew
of the worst paths and the bank read path, with `make test-setup-breakdown` for its path reader), `make eco` (the
ECO stage on the routed database: Vt swaps, or with `ECO_REPAIR=1` the repair and its route first), `make rf-coupling` (timing with the RF bus on the reserved M7 tracks,
Project checks, RF-bus coupling) and `make test-rf-coupling`, `make model-compare`, `make model-compare-raw`, `make model-compare-nominal`, `make test-model-compare` and `make
test-model-calibrate` (the timing models against flat timing and their calibration, project checks note), and `make own-checks`, which runs each of the project's own checks to its end.

`make signoff` rebuilds every result from a clean checkout to GDS and the ECO stage, then runs
`signoff run signoff/dft_precoder.toml --record` in both modes at 8 jobs and, beside it at 4 threads, the hand-off
views followed by the project's own checks. It takes several hours and runs outside CI.
