# dft_precoder

`dft_precoder` is the uplink DFT transform precoder of a handset modem. It takes a symbol of M points
(M = 12 x 2^a 3^b 5^c up to 3,240, the 53 NR lengths) four points a cycle, transforms it in two to five passes of
small Winograd modules between two ping-pong buffers, and sends the DFT four points a cycle in natural order with
one block exponent. It runs at 1.0 GHz on ASAP7 with 14 fakeram_256x64 SRAMs, seven per buffer, and has a
register ring slave on its own 200 MHz clock.

![routed design, run r17, registers coloured by unit; its ECO stage changed only Vt flavours](runs/r17-route.png)

## Targets and results

The block is one flat level, so its flat timing is the sign-off timing. The RTL was frozen at commit 2c4f286
(doc/spec.rst, RTL freeze); the RTL changes since then each have a reason from a report and are listed there.

The layout figures come from run r17 (`runs/r17-tree-balance.rst`): the RTL of commit 2e37272, in which the ring
slave's requests to the core clear asynchronously from its reset synchronizer and no image loads while they are
held clear, the constraints with the SRAM's check derates, synthesized and placed with the flow of r10 (the twiddle
index in one serializer register a lane, scan flops, the stitch with each `scan_out` gated by `scan_en`, the grid
trim) as run r16, then the balanced clock tree with one SRAM a leaf and the tap rule of commit 419c2ca, routed
clean, and its ECO stage of commit 8ddf1a0, which swapped cells to a faster Vt flavour on the routed database,
within the SLVT bound, and changed nothing else. r17 starts from a copy of r16's placement, which `make final` at 8
threads built from synthesis at commit 2e37272 (nothing that the flow reads up to placement has changed since); the
release builds r13 and r14 reproduced synthesis, floorplan and route byte for byte, but r17 itself has not been
built again from an empty build folder. `make signoff` ran at commit 0f7dfb0 (sign-off run r17s; later commits change documents, run records
and `signoff/pending` only). The earlier layouts are in the run records: r10 and its ECO stage r12v with sign-off
run r12s (`runs/r10-route.rst`, `runs/r12-eco-vt.rst`), the release build r14 of the RTL before the power-up
repair (`runs/r14-release.rst`), whose setup at SS (-41.3 ps) is the best figure so far, and r16, the first layout
of the present RTL, whose tree failed the port skew and clock slew items (`runs/r16-power-up.rst`). The ECO's
repair with useful skew and its route (`ECO_REPAIR=1`, `flow/eco.tcl` and `flow/eco_route.tcl`, last run at
commit 087a2f3 in r12e) are not part of the default stage: its route has no minimum-area patch shapes. The twiddle
index copies of synthesis s9 were taken back because they displaced the Winograd array at placement (runs r7 and
r9, `runs/r7-regression.rst`, `runs/r8-array-region.rst`). The clock step (`make eco-clock`, run r18,
`runs/r18-clock-eco.rst`), useful skew and clock-slew buffers at single registers after the ECO stage, has no
signed-off result yet: its two routes in the router's incremental mode stopped on DRT-1231, and its route from the
guides of every net (r18c) ended clean with the minimum-area patches, and sign-off's timing items alone (r18cp)
read setup at SS -15.1 ps, hold met at every corner (+0.5 ps at FF) and the clock slew (56.9 ps) and port skew
(32.9 ps) within their limits, but no whole sign-off run has read it.

| Target | Measured | Run (commit) | Status |
|---|---|---|---|
| symbol period, sustained 3,240 points, at most 4,250 cycles | 4,149 cycles | bench `workload` (r17s and r16f, 2e37272) | met |
| latency, last input to first output, at most 3,400 cycles | 3,347 cycles (worst over all 53 lengths) | bench `workload`, `lengths` (r17s, r16f) | met |
| bank-conflict stalls: none | 0 | bench `lengths` (r17s, r16f) | met |
| bit-exact with the model, SQNR at least 60 dB (uniform, QPSK, worst gain) | bit-exact in every run; lowest 60.2 dB (3,240-point tone) | bench in r17s (2e37272); `make model` (e48e704) | met |
| coverage, 90% of lines and branches | 100% of 1,921 lines and 850 branches after 6 listed exclusions | r16f (2e37272), r17s | met |
| mutants: 26 of 30 overall, 14 of 20 in control | 28 of 30 and 17 of 20 | r16f (2e37272), r17s | met |
| cells, at most 340,000 (twice the corrected plan of 170,000) | 169,261 at synthesis r16 (r17 shares it), 190,085 placed with the tree, hold buffers and taps | r17s (2e37272, 419c2ca) | met |
| die area, at most 66,832 um2 (the frozen outline) | 66,831.6 um2, core utilization 53.10% | r17s, `make check-utilization` on r17 | met |
| SLVT at most 28% of cells | 11.8% of 190,085 standard cells in the delivered netlist (16.0% at synthesis); the ECO's Vt step stops at 28% | `make check-vt-final` on r17's ECO result (own checks of r17, 8ddf1a0) | met |
| twiddle index registers at most 64 loads each (project check) | 810 on one index bit, 32 registers over 64 (the index copies of s9 met it with at most 48 and were taken back, `runs/r10-route.rst`) | `make check-index-fanout` on synthesis r16 (own checks of r17) | open |
| outline from 47% and 1.3:1, frozen | core 291.8 x 223.6 um (65,226 um2), die 296.1 x 225.7 um; 47.08% at the floorplan with synthesis r10 | CI (3d25cdb), r10s | met, frozen |
| setup at SS, 0 ps or better | -64.1 ps, TNS -2.07 ns, 91 of 31,646 endpoints (TT +110.7 ps, FF +162.5 ps); r16: -84.8 ps; best so far -41.3 ps on 32 endpoints in r14, on the RTL before the power-up repair | r17s (0f7dfb0), r16s, r14 (be915ca) | open, four attempts |
| setup by cause | at r17's global route 58.7% of the TNS is clock skew (mean -79.7 ps), 41.3% logic depth (22.7 stages); the worst paths are 23.8 stages in the Winograd array, where the 5% OCV derates on about 500 ps of latency that two gates do not share make most of the skew (r16: 71.5% skew, mean -119.9 ps) | r17tg (419c2ca), r16tg, `make setup-breakdown` | open |
| bank read path within 800 ps | buf_a +325.8 ps, buf_b +404.5 ps of slack, longest read 510.1 ps, at r17's global route | r17tg (419c2ca), r16tg | met |
| hold at SS, TT and FF, with the SRAM's check derates | +19.3, +18.9 and +5.2 ps in both modes | r17s (0f7dfb0) | met |
| RF bus on the reserved M7 tracks: no endpoint that meets setup or hold misses with it | r17: SS setup -64.1 to -64.6 ps, 10 endpoints newly miss (worst -0.6 ps), largest loss 36.8 ps at an SRAM address pin, FF hold +5.2 to +7.4 ps (r16: 8 endpoints, -2.1 ps; r12v: 4 endpoints, -2.3 ps) | `make rf-coupling` in the own checks of r17 | open, carried (review case S4) |
| slew at most 0.32 ns, capacitance | none over at SS, TT and FF in both modes (worst 0.3144 ns at FF), no capacitance violation (r14: 25 pins at FF) | r17s (0f7dfb0) | met |
| clock port skew at most 50 ps | 36.3 ps at SS, 31.0 ps at TT, 27.9 ps at FF, none of 321 port registers over (r16: 90.0 ps at SS; r14: 21.5 ps) | r17s (0f7dfb0) | met |
| clock slew at most 60 ps at TT | 88.0 ps at `u_bank_xbar.bank_addr[12]`, 2 of 15,268 pins over in both modes (r16: 82.3 ps; r14: 48.7 ps) | r17s (0f7dfb0) | open |
| global route overflow | none (29.2% of resources) | r17 (419c2ca) | met |
| detailed route with no violation | 0 after six iterations (2 h 31 min at 8 threads, 47.8 GB) | r17 (419c2ca) | met |
| LVS, power, IR drop, placement, grid, macros, crossings, equivalence, gate-level bench, constraints | passed (IR drop 2.10%, 14.7 mV, power 87.9 mW) | r17s (0f7dfb0) | met |
| routing check: nothing above M7, no open or short | passed, 6 of 6 items (50 min) | r17s (0f7dfb0) | met |
| DRC beyond the stock blocks' rules | none | r17s (0f7dfb0) | met |
| register check (`rtl`) | passed on the routed r17: all 200 outputs, 14,892 of 15,488 register next states, every clock, reset and macro input proved equal to the RTL, no difference in 64 random runs of 20,000 cycles | r17s (0f7dfb0) | met |
| `signoff run` in both modes | SIGNOFF OPEN, 26 checks passed; open: slack (setup at SS) and clocks (clock slew at TT), both under their rows in `signoff/pending` | r17s (0f7dfb0) | open |
| GDS of the routed block | 6_final.gds of the ECO stage | r17 (8ddf1a0) | made |
| clock step after the ECO stage (`make eco-clock`) | r18: 234 clock buffers at 174 registers, 38 before scan inputs; routes r18a and r18b (incremental) stopped on DRT-1231 in their third iteration; r18c, routed from the guides of every net, clean after six iterations (1 h 57 min) with 339,584 patch shapes; sign-off's timing items alone (r18cp, `--only clocks,slack,electrical`): setup at SS -15.1 ps (16 endpoints, TNS -0.05 ns), hold +18.7 / +18.3 / +0.5 ps in both modes, clock slew 56.9 ps at TT (passes), port skew 32.9 ps (passes), electrical passes | r18c (640a5d8), r18cp (fa9c9f6) | routed; no whole sign-off run |
| ECO stage on the routed database | r17: 6,715 cells one Vt flavour faster on the paths that miss setup and 2 one flavour slower for hold, none for slew, no net routed again; the stage's timing -126.4 (after its first round) to -64.1 ps; SLVT 10.8% to 11.8% of 28%. The repair with useful skew and its route (r11e; r12e) is left out by default, since that route has no minimum-area patches | r17 (8ddf1a0), r12v, r12e (bf69af0) | made; setup open |
| hand-off views of the routed block | GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (one session each), SDCs for both modes at each corner with port delays as numbers, late and early calibrated models; VIEWS PASS with 16 views | `make views` on r17 (0f7dfb0) | met |
| timing models within 2 ps of flat timing at every port (project check) | calibrated late and early models: MODEL COMPARE PASS at SS, TT and FF on r17's views | r17 (0f7dfb0), r16, r14, r13c | met |
| scan shift through all 8 chains | 15,262 flops, longest 2,156, with the `scan_out` gates | `make scan-shift` on r17's final netlist (own checks of r17) | met |
| four-state run: no control output unknown after reset, `scan_out` 0 | passes on synthesis r16 and on r17's final netlist (115 cycles after reset) | `make fourstate`, `fourstate-final` (own checks of r17) | met |
| core_clk tree against the targets of doc/spec.rst (Clocking) | with the SPEF at SS, arrivals at the sinks of `clk` from 440.0 to 569.3 ps (skew 129.3 ps) and of `ring_clk` from 116.7 to 134.7 ps; the spec's gate-group and SRAM targets were last broken down on r12v | `make clock-skew` (own checks of r17), r12v (d3c26fa) | open |
| SRAM power at least 2 mW each | lowest 2.837 mW, default activity | `make check-sram-power` (own checks of r17) | met |
| no fakeram_256x128 in any netlist | none | `check-macros-final` (own checks of r17), CI (419c2ca) | met |
| floorplan and scan check (outline, utilization, keep-outs, pin sides, orientation, layers, M7 reservation, chains with their `scan_out` gates) | every item passed in CI (3d25cdb) | CI (3d25cdb), `make check-floorplan` | met |
| `signoff run --early` on the placed database | SIGNOFF PARTIAL, no failure | CI (3d25cdb) | met |

## Closed and open

The block is not signed off. Closed: the specification, interface, integration and review documents; the
bit-exact model with its exhaustive bank-conflict and ordering proof over all 53 lengths; the full RTL with
`LANES` = 4 and 14 `sram_bank` instances, all used, with the ring-side requests cleared from the ring's reset
synchronizer so that no power-up state can send an unwritten image; the testbench with its twelve runs, the
`power_up` run among them; mutants and coverage, both in CI; the functional and shift constraints, with the
SRAM's check derates, and the listed crossings; the flow from synthesis to GDS with a clean detailed route, scan
with 8 chains gated at their outputs, the clock balance with its tap rule, the ECO stage by Vt swaps on the routed
database within the SLVT bound, the hand-off views and their check; on r17 at sign-off (r17s): hold at every
corner, port skew at every corner, slew and capacitance, LVS, DRC, the routing check, the register check, IR drop
and power; the four-state run on the final netlist; the RTL freeze with its outline; CI.

Open, with what limits each:

- Setup misses by 64.1 ps at SS on r17 (TNS -2.07 ns, 91 endpoints, run r17s; r16: -84.8 ps). r17 mended r16's
  tree but kept r16's placement, whose repair after placement had left -112.6 ps against r15's -15.1 ps: at r17's
  global route the worst paths are 23.8 logic stages in the Winograd array, and most of their skew is the 5% OCV
  derates on about 500 ps of latency that the launching and capturing gates do not share (run r17tg). The best
  figure, -41.3 ps on 32 endpoints, was r14's on the RTL before the power-up repair, so r17 does not reach it. Four
  different attempts have missed it, so it stays listed: the RTL changes after the freeze, the balanced tree with
  the ECO's repair and useful skew (r11e), the Vt swaps (r12v, r16), and the tap rule of the tree balance (r17).
  A fifth, the clock step's useful skew at single registers after the ECO stage (run r18), is routed but not
  signed off: its two routes in the router's incremental mode stopped on DRT-1231, a pin without an access point
  on a net whose wires they had kept; its route from the guides of every net (r18c) ended clean, and sign-off's
  timing items alone read -15.1 ps at SS (16 endpoints) with hold met at every corner (r18cp). It needs `make
  signoff` with the clock step in the ECO stage's delivered variant.
- Clock slew at TT: `u_bank_xbar.bank_addr[12]` sees 88.0 ps and `u_wino_array.g_row[1].u_row.out_imag[93]` 67.4 ps
  (r17s). Both hang at the far end of a long wire, so a faster driver does not mend them (`runs/r17-tree-balance.rst`,
  `runs/r18-clock-eco.rst`). The clock step gives each a buffer of its own beside it; on its routed result r18c
  sign-off's clocks items read at most 56.9 ps at TT and passed (r18cp), but r18c is not the delivered layout. The
  item stands in `signoff/pending`.
- The ECO's repair path (`ECO_REPAIR=1`) gives no sign-off result. Its route, a whole route from the guides in a
  session of its own, ended clean for the router (run r12e), but the router in that session, as in r11e's
  incremental mode, wrote no minimum-area patch shapes: r12e's GDS has 172,190 M2 polygons under the minimum area.
  The cause is not found: on ORFS's `gcd` design a plain session routing from the guides and an incremental route of
  every 20th net both kept the patches, and the clock step's route in the flow's own route stage kept them on the
  full block (run r18, Minimum-area patches).
- The twiddle index registers drive up to 810 loads (synthesis r16, which r17 shares) against the project's limit
  of 64. The kept copies of s9 met it but displaced the Winograd array at placement, so they were taken back
  (`runs/r10-route.rst`).
- The hold repair adds about 13,000 buffers in every run, 80% of them on scan links, which sit at the flow's 25 ps
  hold margin (`runs/r7-regression.rst`). They cost about 4% of the cell area.
- With the RF bus on the reserved M7 tracks 10 endpoints of r17 newly miss setup at SS by up to 0.6 ps (review
  case S4; r16: 8 endpoints, 2.1 ps). Closure must carry the bus. The hand-off timing model is still built without
  it.
- The asynchronous clear of `status_request` is not seen by any bench run: a snapshot that an unreset ring side
  starts leaves no trace at the ports (verification note, What is not checked).
- The block's own supply drop (2.10%, 14.7 mV, in r17s) leaves the top 0.90% of the specification's 3% (integration
  note, Power). No analysis of a top with the block's grid has been made.
- A structured full-scale QPSK sequence gives less than 60 dB at 22 lengths (54.6 dB at 1,728 points). This is a
  weakness of the 16-bit format, printed by `make model` as a listed miss (doc/spec.rst, Number format).
- Scan capture has no SDC and no ATPG patterns have been made (integration note, Test). In shift mode OpenSTA times
  no register behind a clock gate whose test enable is held at 1, so a top that times `shift_CORNER.sdc` leaves
  those registers untimed (integration note, Clocks and port timing).
- r17 has not been built again from an empty build folder: its tree step ran on a copy of r16's placement.
- `flow/eco_clock.tcl` repeats lines of `flow/eco_vt.tcl` and `flow/eco.tcl` (loading the routed database, the
  nets' pin lists, the wire removal); they were not moved into one shared file, since the Vt step's script is an
  input of r17's delivered ECO result and a change to it makes that stage run again.
- Release 1.0 (r14) predates the power-up repair and is not signed off (Release 1.0, below). No release run has
  been made on r16 or r17.

The open sign-off items stand in `signoff/pending`. The figures above are from layout r17 (RTL of commit 2e37272,
tree step of commit 419c2ca, ECO stage of commit 8ddf1a0), its global-route breakdown r17tg and its sign-off run
r17s (`make signoff` at commit 0f7dfb0), the CI function run r16f, and the runs named in each row, unless a row
names another.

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

On clean checkouts with an empty HOME the whole run passed in 19 min 56 s (commit fa9c9f6, beside a partial sign-off run), 24 min 20 s (commit 640a5d8, beside an ECO route), 31 min 39 s (commit c237dd9, beside an ECO route), 28 min 7 s (commit 2e37272, beside a layout run's synthesis, placement and clock tree), 44 min 35 s (commit 7b65ef6, alone on a machine about half as fast as r10's, `runs/r13-release.rst`), 47 min 56 s (commit f6141e0, beside the release build's detailed route), 44 min 36 s (commit 6ad240c, beside the release build's synthesis, floorplan and placement), 23 min 43 s (commit bf69af0, beside a final report and a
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
ECO stage on the routed database: Vt swaps, or with `ECO_REPAIR=1` the repair and its route first), `make
eco-clock` (the clock step on the ECO stage's result and its route, outside `make signoff`), `make rf-coupling` (timing with the RF bus on the reserved M7 tracks,
Project checks, RF-bus coupling) and `make test-rf-coupling`, `make model-compare`, `make model-compare-raw`, `make model-compare-nominal`, `make test-model-compare` and `make
test-model-calibrate` (the timing models against flat timing and their calibration, project checks note), and `make own-checks`, which runs each of the project's own checks to its end.

`make signoff` rebuilds every result from a clean checkout to GDS and the ECO stage, then runs
`signoff run signoff/dft_precoder.toml --record` in both modes at 8 jobs and, beside it at 4 threads, the hand-off
views followed by the project's own checks. It takes several hours and runs outside CI.
