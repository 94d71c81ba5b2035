# dft_precoder

`dft_precoder` is the uplink DFT transform precoder of a handset modem. It takes a symbol of M points
(M = 12 x 2^a 3^b 5^c up to 3,240, the 53 NR lengths) four points a cycle, transforms it in two to five passes of
small Winograd modules between two ping-pong buffers, and sends the DFT four points a cycle in natural order with
one block exponent. It runs at 1.0 GHz on ASAP7 with 14 fakeram_256x64 SRAMs, seven per buffer, and has a
register ring slave on its own 200 MHz clock.

![routed design, run r10, registers coloured by unit; its ECO stage r12v changed only Vt flavours](runs/r10-route.png)

## Targets and results

The block is one flat level, so its flat timing is the sign-off timing. The RTL was frozen at commit 2c4f286
(doc/spec.rst, RTL freeze); the RTL changes since then each have a reason from a report and are listed there.

The release build r14 (`runs/r14-release.rst`, commit be915ca) rebuilt this layout from a clean checkout, and its sign-off run gave r12s's figures, apart from slew, which the ECO stage's slew rule of commit 6ad240c changed. The layout figures come from run r12v and its whole sign-off run r12s (`runs/r12-eco-vt.rst`): the routed r10
(`runs/r10-route.rst`: synthesis r10, the RTL of commit 768157e with the twiddle index in one serializer register
a lane, the flow of commit f612e5a with scan flops, the stitch with each `scan_out` gated by `scan_en`, the
balanced clock tree with one SRAM a leaf and the grid trim, routed clean to GDS in an empty build folder), and its
ECO stage of commit bf69af0, which swapped 8,017 cells to another Vt flavour on the routed database and changed
nothing else. `signoff run` ran in both modes on that result. The ECO's repair with useful skew and its route
(runs r11e and r12e) is not the default stage: its route, clean for the router in r12e, has no minimum-area patch
shapes. The twiddle index copies of synthesis s9 were taken back because they displaced the Winograd array at
placement (runs r7 and r9, `runs/r7-regression.rst`, `runs/r8-array-region.rst`). The earlier layouts r6c
(sign-off run r6s) and r4 (r4s) are in `runs/r6c-route.rst` and `runs/r4-signoff.rst`.

| Target | Measured | Run (commit) | Status |
|---|---|---|---|
| symbol period, sustained 3,240 points, at most 4,250 cycles | 4,149 cycles | bench `workload` (r10s, f612e5a) | met |
| latency, last input to first output, at most 3,400 cycles | 3,347 cycles (worst over all 53 lengths) | bench `workload`, `lengths` (r10s, f612e5a) | met |
| bank-conflict stalls: none | 0 | bench `lengths` (r10s, f612e5a) | met |
| bit-exact with the model, SQNR at least 60 dB (uniform, QPSK, worst gain) | bit-exact in every run; lowest 60.2 dB (3,240-point tone) | bench in r10s (f612e5a); `make model` (e48e704) | met |
| coverage, 90% of lines and branches | 100% after 6 listed exclusions | r6s (452e719), `s9_function` (86a4d4b); passed in r10s (f612e5a) | met |
| mutants: 26 of 30 overall, 14 of 20 in control | 28 of 30 and 17 of 20 | r4s, `r5_function`, `s9_function` (86a4d4b); r6s and r10s (f612e5a) passed | met |
| cells, at most 340,000 (twice the corrected plan of 170,000) | 169,595 in all at synthesis r10 (as r5) | r10 (f612e5a) | met |
| die area, at most 66,832 um2 (the frozen outline) | 66,831.6 um2 | r10s (f612e5a), `make check-utilization` on r10 | met |
| SLVT at most 28% of cells | 15.1% | `make check-vt` on synthesis r10 (f612e5a) | met |
| twiddle index registers at most 64 loads each (project check) | 830 on one index bit, 32 registers over 64 (the index copies of s9 met it with at most 48 and were taken back, `runs/r10-route.rst`) | `make check-index-fanout` on synthesis r10 (f612e5a) | open |
| outline from 47% and 1.3:1, frozen | core 291.8 x 223.6 um (65,226 um2), die 296.1 x 225.7 um; 47.08% at the floorplan with synthesis r10 | CI (3d25cdb), r10s | met, frozen |
| setup at SS, 0 ps or better | -41.3 ps, TNS -0.53 ns, 32 of 31,648 endpoints (TT +135.2 ps, FF +181.9 ps); -135.7 ps, TNS -37.47 ns, 1,364 endpoints on r10 before its ECO stage | r14 (be915ca), r12s (bf69af0), r10s (f612e5a) | open, three attempts |
| setup by cause | on r12v all 32 endpoints in the Winograd array: clock skew 20 (45.8% of the TNS, mean skew -47.2 ps), logic depth 12 (54.2%, about 25 stages); 20 of the 32 would pass with zero skew; on r10 before the ECO clock skew made 65.9% of the TNS | r12t (bf69af0), r10t (f612e5a), `make setup-breakdown` | open |
| bank read path within 800 ps | buf_a +314.9 ps, buf_b +403.1 ps of slack, longest read 490.3 ps | r12t (bf69af0), r10t (f612e5a) | met |
| hold at SS, TT and FF | +16.7, +15.7 and +2.4 ps in both modes | r14 (be915ca), r12s (bf69af0), as r10s | met |
| RF bus on the reserved M7 tracks: no endpoint that meets setup or hold misses with it | r12v: SS setup -41.3 to -42.2 ps, 4 endpoints newly miss (worst -2.3 ps), largest loss 30.4 ps, FF hold +2.4 to +2.5 ps (r10: 15 endpoints, -2.7 ps) | `make rf-coupling` on r12v (d3c26fa), the same in the own checks of r13 (c9011e6) and r14 (be915ca) | open, carried (review case S4) |
| slew at most 0.32 ns, capacitance | none over at SS and TT, 25 pins at FF in both modes (worst 0.3249 ns) after the ECO's slew rule; before it 1 at SS (0.3238 ns) and 26 at FF (0.3276 ns), as on r10; no capacitance violation | r14 (be915ca); r12s (bf69af0) | open, three attempts |
| clock port skew at most 50 ps, clock slew at most 60 ps | port skew 21.5 ps at SS, 18.0 ps at TT, 18.3 ps at FF (sign-off's measure, from its reference register), 0 of 321 port registers over; clock slew at most 48.7 ps | r14 (be915ca), r12s (bf69af0) | met |
| global route overflow | none (27.5% of resources) | r10 (f612e5a) | met |
| detailed route with no violation | 0 after seven iterations (1 h 58 min at 8 threads, 48.9 GB; r13 the same counts in 4 h 24 min on a slower machine) | r10 (f612e5a), r13 (6ad240c) | met |
| LVS, power, IR drop, placement, grid, macros, crossings, equivalence, gate-level bench, constraints | passed (IR drop VDD 1.71%, VSS 1.93%, power 87.4 mW) | r14 (be915ca), r12s (bf69af0) | met |
| routing check: nothing above M7, no open or short | passed, 6 of 6 items (49 min in r12s) | r14 (be915ca), r12s (bf69af0) | met |
| DRC beyond the stock blocks' rules | none (the deck's 258 rules) | r14 (be915ca), r12s (bf69af0) | met |
| register check (`rtl`) | passed on the routed r12v (579 of 47,542 points on 20,000 random cycles) | r12s (bf69af0) | met |
| `signoff run` in both modes | SIGNOFF OPEN, 25 checks passed: slack (setup at SS) and electrical (slew at FF) fail, each under its pending row (r12s: 26 passed, with the record check) | r14 (be915ca), r12s (bf69af0) | open |
| GDS of the routed block | 6_final.gds of the ECO stage, with r10's wires | r12v (bf69af0) | made |
| ECO stage on the routed database | r12v on r10: 8,017 cells one Vt flavour faster on the paths that miss setup, none slower for hold, no net routed again; the stage's timing -135.7 to -41.3 ps. The repair with useful skew and its route (r11e; r12e, whose route in a session of its own ended clean for the router) is left out by default, since that route has no minimum-area patches (172,190 M2 polygons under the minimum area) | r12v, r12e (bf69af0) | made; setup open |
| hand-off views of the routed block | GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (one session each), SDCs for both modes at each corner with port delays as numbers, late and early calibrated models; VIEWS PASS with 16 views | `make views` on r14 (be915ca); r12v (bf69af0) before the calibration | met |
| timing models within 2 ps of flat timing at every port (project check) | calibrated late and early models: MODEL COMPARE PASS at SS, TT and FF on the release builds' views; the calibration moved the raw models by up to 430.6 ps (routed views of r13 and r14, SS, the resets) | r14 (be915ca), r13 (c9011e6), r13c (`runs/r13-release.rst`, `runs/v2-model-compare.rst`) | met |
| scan shift through all 8 chains | 15,264 flops, longest 2,156, with the `scan_out` gates | `make scan-shift` on r12v's final netlist (d3c26fa), and in r13's own checks (c9011e6) | met |
| four-state run: no control output unknown after reset, `scan_out` 0 | passes on synthesis r10 and on r12v's final netlist (115 cycles after reset) | `make fourstate`, `fourstate-final` on r12v (d3c26fa), and in r13's own checks (c9011e6) | met |
| core_clk tree against the targets of doc/spec.rst (Clocking) | with the SPEF at SS, flat arrivals without derates at every sink of `clk`: 368.1 to 524.3 ps, gate group means 412.9 to 445.9 ps against an ungated mean of 432.4 ps (target 420 ps extracted), port skew 27.6 ps (largest distance of a port register from their mean), SRAM clocks up to 74.8 ps after their address registers (target 20 ps); the same on r10 and r12v | `make clock-skew` on r12v (d3c26fa) | open |
| SRAM power at least 2 mW each | lowest 2.837 mW, default activity | `make check-sram-power` on r12v (d3c26fa), and in r13's own checks (c9011e6) | met |
| no fakeram_256x128 in any netlist | none | `check-macros-final` on r12v (d3c26fa), CI (e48e704) | met |
| floorplan and scan check (outline, utilization, keep-outs, pin sides, orientation, layers, M7 reservation, chains with their `scan_out` gates) | every item passed in CI (3d25cdb) | CI (3d25cdb), `make check-floorplan` | met |
| `signoff run --early` on the placed database | SIGNOFF PARTIAL, no failure | CI (3d25cdb) | met |

## Closed and open

The block is not signed off. Closed: the specification, interface, integration and review documents; the
bit-exact model with its exhaustive bank-conflict and ordering proof over all 53 lengths; the full RTL with
`LANES` = 4 and 14 `sram_bank` instances, all used; the testbench with its twelve runs; mutants and coverage, both
in CI; the functional and shift constraints and the listed crossings; the flow from synthesis to GDS with a clean
detailed route, scan with 8 chains gated at their outputs, the ECO stage by Vt swaps on the routed database, the
hand-off views and their check; on the ECO's results r12v and r14 at sign-off: hold at every corner, clock port skew and
clock slew, LVS, DRC, the routing check, the register check, IR drop and power; the four-state run on the final
netlist; the RTL freeze with its outline; CI.

Open, with what limits each:

- Setup misses by 41.3 ps at SS on r12v and r14 (TNS -0.53 ns, 32 endpoints, runs r12s and r14), against -135.7 ps on r10 before
  its ECO stage. All 32 endpoints are in the Winograd array: 20 are clock skew (mean -47.2 ps; -91.5 ps on the
  four of column 1 and -70.6 ps on the four of `u_rotate_11`), and 12 are logic depth of about 25 stages in the
  array's rows, 7 of them in row 2 (run r12t). The stage's Vt rule stalled at -41.3 ps from its fifth round. Three different attempts have missed it, so it stays listed with this figure: the RTL
  changes after the freeze, the balanced tree, the ECO's repair with useful skew (r11e, -85.9 ps at sign-off on a
  route that was not clean), and the Vt swaps (r12v). What is left likely needs fewer logic stages in the array's
  rows, and useful skew on a route that keeps its patches.
- The ECO's repair path (`ECO_REPAIR=1`) gives no sign-off result. Its route, now a whole route from the guides
  in a session of its own, ended clean for the router (run r12e), but the router in that session, as in r11e's
  incremental mode, writes no minimum-area patch shapes: r12e's GDS has 172,190 M2 polygons under the minimum area,
  against none on r10, whose route came from the flow's own route stage with the same arguments and rules. The
  cause is not found; the next attempt is the flow's own route stage on the repaired database.
- Slew: 1 pin over 0.32 ns at SS and 26 at FF on r12s, as on r10 (worst 0.3276 ns). The ECO's slew rule (commit
  6ad240c) stepped 3 drivers one flavour faster and left 25 of 27 at the two corners (run r12w). At sign-off in
  r14 that leaves none at SS and 25 pins at FF (worst 0.3249 ns). The rest hang on
  nets of 64 and 78 loads behind placement buffers, whose far pins' slew is the wire's (327.7 ps with an L driver,
  324.9 ps with SL): they need the net split, a change to the routing that the ECO's route cannot yet make with its
  patches. Three attempts have missed the limit (the RTL index changes, the ECO's repair_design in r11e, the Vt rule
  in r12w), so it stays listed (`runs/r12-eco-vt.rst`).
- The twiddle index registers drive up to 830 loads against the project's limit of 64. The kept copies of s9 met
  it but displaced the Winograd array at placement, so they were taken back (`runs/r10-route.rst`).
- The hold repair adds about 13,000 buffers in every run, 80% of them on scan links, which sit at the flow's 25 ps
  hold margin (`runs/r7-regression.rst`). They cost about 4% of the cell area.
- With the RF bus on the reserved M7 tracks 4 endpoints of r12v newly miss setup at SS by up to 2.3 ps (review
  case S4). Closure must carry the bus. The hand-off timing model is still built without it.
- The raw timing models of `write_timing_model` are optimistic: `make model-compare` failed at 1,818 port slacks
  of the three corners (run r13m, on r13's global route), since the command sets the SDC's derates aside, gives
  each output one, late, clock-to-output delay, and cannot hold the resets' `set_max_delay -ignore_clock_latency`.
  `make views` now calibrates a late and an early model a corner against the block's flat timing (project checks
  note, Timing models against flat timing); on r13's global route every one of 1,612 port slacks a corner then
  agreed with flat timing within 0.001 ps at SS, TT and FF (run r13c). The models carry the block's derates, and the top reads the early one
  with `-min` and puts no derate on the block (integration note, Timing models). On the release build's routed views
  `make model-compare` passed at all three corners (run r13).
- The block's own supply drop (VDD 1.71% and VSS 1.93% in r12s) leaves the top 1.29% (VDD) and 1.07% (VSS) of the
  specification's 3% (integration note, Power). No analysis of a top with the block's grid has been made.
- A structured full-scale QPSK sequence gives less than 60 dB at 22 lengths (54.6 dB at 1,728 points). This is a
  weakness of the 16-bit format, printed by `make model` as a listed miss (doc/spec.rst, Number format).
- Scan capture has no SDC and no ATPG patterns have been made (integration note, Test). In shift mode OpenSTA times
  no register behind a clock gate whose test enable is held at 1, so a top that times `shift_CORNER.sdc` leaves
  those registers untimed (integration note, Clocks and port timing).
- Release 1.0 ran to its end and is not signed off (Release 1.0, below).

The open sign-off items stand in `signoff/pending`. The figures above are from commit f612e5a (r10), the ECO stage
of commit bf69af0 on it (r12v) and its sign-off run r12s, the ECO stage of commit 6ad240c on r10 (r12w), the model
comparisons v2 and r13m and the release builds r13 and r14, and the runs named in each row, unless a row names another.

## Release 1.0

Not released: the block is not signed off. The release build is r14 (`runs/r14-release.rst`). The machine that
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
