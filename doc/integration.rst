Integration of dft_precoder
===========================

``dft_precoder`` is delivered as a hard block: one flat level of standard cells and 14 fakeram_256x64 SRAMs in an
outline of 296.082 x 225.720 um, with its signal pins on M4 and M5 at the edges and its supply pins on M9. Every
third M7 track over the block is left free for the modem's RF interface bus. The block runs on two asynchronous
clocks, ``clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz. This note gives what the top needs to place, connect and
time it. The ports, protocols and registers are in the interface note (Interface of dft_precoder).

The hand-off database is the ECO stage's result of layout r17 (``runs/r17-tree-balance.rst``), synthesized and
placed from the RTL of commit 2e37272 as layout r16, with its clock tree, route and ECO stage of its own, and brought
through ``make signoff`` on the checkout of commit 0f7dfb0. Its netlist, placement and grid are r16's; its clock
tree, wires and scan chain ends are its own, and its ECO stage swapped Vt flavours only, within the bound of 28%
SLVT cells (11.79% after the step). The outline and the pins were measured on r16's final database, whose
floorplan r17 shares, and the supply stripes below were measured there too. The timing, drop, power and M7 wire
figures inside the block come from r17's sign-off run r17s. ``make views`` wrote the views from that result with
calibrated late and early models, and the clock and port tables below are printed from them by ``make
model-figures``. Setup at SS still misses inside the block, and the clock slew check fails at two register clock
pins, so the block is not signed off (README, Closed and open).

Views
-----

``make views`` writes the views into ``build/flow/views`` (``VIEWS_DIR``) from the routed database, and ``make
check-views`` holds them to the rules of the project checks note (Hand-off views). None of them is committed.

============================ =======================================================================
File                         Contents
============================ =======================================================================
``dft_precoder.lef``         abstract: outline, pins and obstructions
``dft_precoder.gds``         layout, a copy of the ECO stage's ``6_final.gds``
``dft_precoder.v``           netlist without taps, fillers and decaps
``dft_precoder.spef``        parasitics of the block alone, from the platform's extraction rules
``dft_precoder_slow.lib``    late timing model at SS (0.63 V, 100 C), functional mode, for max paths
``dft_precoder_typical.lib`` late timing model at TT (0.70 V, 25 C), functional mode, for max paths
``dft_precoder_fast.lib``    late timing model at FF (0.77 V, 0 C), functional mode, for max paths
``dft_precoder_*_early.lib`` early timing model at each corner, for min paths
``func_CORNER.sdc``          functional constraints at each corner (``slow``, ``typical``, ``fast``)
``shift_CORNER.sdc``         scan shift constraints at each corner
============================ =======================================================================

The SDCs are plain SDC in ps and fF. Every port delay in them is a number counted from the clock port, and they
source and read no file, so a top can read them with the netlist and the SPEF alone. They are written one for
each corner because the block's clock insertion delay, which the port budgets include, differs by corner.

Placement
---------

============ ============ ============ ===============================
Outline      Width (um)   Height (um)  Origin of the core in the die
============ ============ ============ ===============================
die          296.082      225.720      --
core         291.762      223.560      (2.160, 1.080)
============ ============ ============ ===============================

The block is placed in R0. The views are written and checked for that orientation only: MX would put the ring pins on
the south edge, and MY and R180 would move the reserved tracks off the top's M7 grid.

The block's origin must lie on a multiple of 0.192 um in x and of 0.048 um in y. The block uses the platform's
track grids (M4 at 0.012 + 0.048 n in y, M5 at 0.012 + 0.048 n in x, M7 at 0.016 + 0.064 n in x), so these
multiples put every pin on a track of the top and every reserved M7 track on one of the top's M7 tracks. Pins
that miss the top's tracks can still be reached, but the bus tracks cannot.

Pins
----

The pins are spread evenly over their span in the order given, each bus from bit 0 up, so that bit 0 lies at the
low end of the span. The spans below are those of the pin centres. Every pin is a rectangle of 0.084 um into the block by 0.024 um along the edge, on a track of
its layer. The obstructions leave one track pitch free around each pin.

====== ===== ===================================================================== ========= =====================
Edge   Layer Pins                                                                  Count     Span (um)
====== ===== ===================================================================== ========= =====================
west   M4    ``in_valid``, ``in_ready``, ``in_first``, ``in_last``, ``in_rb``,     143       y 43.548 to 182.172
             ``in_tag``, ``in_data``
east   M4    ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,            149       y 43.548 to 182.172
             ``out_exp``, ``out_rb``, ``out_tag``, ``out_data``
north  M5    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``           104       x 99.180 to 196.908
south  M5    ``scan_in[k]`` and ``scan_out[k]`` for chain k = 0 to 6, each pair    14        x 12.060 to 265.260
             in the k-th seventh of the core width
south  M5    ``scan_en``, ``test_mode``, ``clk``, ``rst_n``, ``scan_in[7]``,       6         x 144.588 to 151.500
             ``scan_out[7]``
====== ===== ===================================================================== ========= =====================

The input stream thus faces the mapper on the west side and the output stream the IFFT on the east side, both
across the band between the two SRAM rows. The ring enters in the middle of the north edge, and the clock, the
core reset and the test pins in the middle of the south edge.

Every input was closed with a BUFx4_ASAP7_75t_R driving it and every output with a load of 10 fF (the
specification's driver and load), so the top must drive each input at least as strongly and load each output
with no more. The pin capacitances are in the timing models. Note that the abstract carries no antenna figures, so
the top's antenna repair does not see the gates behind the block's inputs. Nets into the block must be checked on
the merged layout.

RF bus over the block
---------------------

The reserved tracks lie at x = 0.144 + 0.192 k um from the block's origin, k = 0 to 1,541, over the whole height.
The block has no shape on them on M7, and no V6 or V7 cut, and the abstract leaves them open.

The bus follows these rules over the block:

- one wire on each reserved track, at the minimum M7 width of 0.032 um, straight over the whole height;
- no wider wire and no jog, because the block's own tracks on either side are obstructed at wire width and a
  reserved-track wire has 0.032 um of spacing to them, the minimum for wires up to 0.033 um wide (wider metal
  needs 0.072 um);
- no via inside the outline, because M6 and M8 are obstructed over the whole block, so each wire enters and
  leaves on M7 across the north and south edges;
- a route guide of its own, or a pre-routed wire: OpenROAD's global router widens a macro's obstructions by the
  layer spacing, counts M7 over the block as blocked and takes the nets around it.

No route of a bus over the abstract is kept among the runs. ``make check-views`` holds the abstract's M7
obstructions to the width-dependent spacing from a minimum-width wire on every reserved track.

Every M7 wire of the block has a reserved track one pitch away, so the bus and the block couple. The block holds
4,791 um of M7 wire (r17, from the RF-bus check's wire lengths), against 1,345,628 um in all. The timing models and the SPEF come from an extraction of
the block without the bus wires, and the effect of the bus on the block's slack is given under Timing models
below. In the other direction, the abstract has no wires, so an extraction of the bus over the abstract
misses the block's M7 neighbours: the bus must be extracted over the block's GDS or DEF.

Power
-----

The supply pins are the M9 stripes of the block's grid, each 0.096 um wide. The VDD stripes and the VSS stripes
over the SRAMs run from y = 1.071 to 224.649 um, and the other 17 VSS stripes from 1.040 to 224.680 um (r16):

====== ======= ======================================
Pin    Stripes x of the stripe centres (um)
====== ======= ======================================
VDD    27      7.728 + 10.752 k, k = 0 to 26
VSS    28      2.352 + 10.752 k, k = 0 to 27
====== ======= ======================================

Below them the block has M8 straps, stacks down to the M1 and M2 rails, and stacks from the SRAMs' M4 supply
pins. The abstract obstructs M9 except for 0.08 um around each stripe and leaves V9 and the Pad layer free, so the
top's grid meets the block from above: V9 cuts from Pad straps or bumps that cross the stripes. An M9 wire from
outside cannot reach the stripes, since they end at least 1.040 um inside the outline under the M9 obstruction.

The block's own static drop was measured in sign-off run r17s with its supply held ideal along every M9 stripe
(the sign-off configuration names no supply sources, so the tool feeds each net over all of its M9 pins):

- 87.9 mW at TT over the workload run (88.0 mW on r16, 87.4 mW on r14), each SRAM at its Liberty power from that run: 40.4 mW for
  the 14, or 2.88 mW a macro on average, above the 2 mW a macro that the plan counts (design review, R10). ``make
  check-sram-power`` in r17's own checks gives every macro at least 2.837 mW at the default activity, so none is
  counted below 2 mW;
- VSS 14.7 mV (2.10%) at ``clkbuf_sram_4`` (160.812, 1.62 um), by the south edge in the gap between two SRAMs of
  the south row, and VDD 12.7 mV (1.82%) at ``_269081_`` (69.255, 182.25 um), beside the west end of the north
  SRAM row.

The top's drop, from its supply to the block's stripes, adds to the block's own, and the specification's limit of
3% of VDD (21.0 mV at 0.70 V) holds for the sum. That leaves the top:

====== ============ =================== =====================
Net    Limit        Block (r17s)        Left to the top
====== ============ =================== =====================
VDD    21.0 mV      12.7 mV (1.82%)     8.3 mV (1.18%)
VSS    21.0 mV      14.7 mV (2.10%)     6.3 mV (0.90%)
====== ============ =================== =====================

Both shares are small, because the block's figures already count every stripe as held at the supply along its
full length. A rough estimate shows what they ask of the top's grid. The block draws 126 mA at 0.70 V, 4.7 mA a
stripe if spread evenly, or i = 21 uA per um along its 223.6 um. A stripe of 0.096 um has r = 4.2 ohm/um at the
0.40 ohm a square that sign-off takes for M9. Fed at both ends of a span of length L, it sags by i r L^2 / 8 in the
middle, which reaches the VSS share of 4.5 mV at L = 20 um and the VDD share of 6.7 mV at L = 25 um. The Pad straps
or bumps must therefore reach every stripe at most about 20 um apart, closer near the worst points, and their own
resistance takes from the same shares. This estimate ignores the block's M8 straps,
which share current between stripes. No top with the block's grid has been analysed, and that analysis must
replace the estimate.

These are the figures of the present grid, without the 114 stacks beside M8 strap ends that the r4 grid held
(specification, Floorplan). r4s had measured VDD 17.7 mV (2.53%) and VSS 8.08 mV (1.15%) with them.

Clocks and port timing
----------------------

``clk`` and ``ring_clk`` are asynchronous, and the top must not time paths between them through the block. Each
port belongs to one clock (interface note, Ports). The clock insertion delay of the block, from the clock pin to
its registers, is given by the timing models and by the register that the SDCs count the port budgets from
(views of layout r17):

====== ======================== =========== ===================== =================== =========== ===================
Corner ``clk`` at the reference Mean of the ``clk`` in the model, ``ring_clk`` at the Mean of the ``ring_clk`` in the
       register, early to late  registers   min to max            reference register  registers   model, min to max
====== ======================== =========== ===================== =================== =========== ===================
SS     450.5 to 509.7 ps        480.1 ps    402.9 to 526.4 ps     116.0 to 133.6 ps   124.8 ps    94.3 to 111.6 ps
TT     328.6 to 376.8 ps        352.7 ps    302.6 to 405.5 ps     84.7 to 97.2 ps     91.0 ps     72.2 to 85.6 ps
FF     263.9 to 300.0 ps        282.0 ps    244.7 to 341.1 ps     67.4 to 77.1 ps     72.3 ps     58.8 to 70.4 ps
====== ======================== =========== ===================== =================== =========== ===================

The reference register is the one nearest the mean of all registers of the clock at every corner, as sign-off
chooses it, and the SDCs hold its late arrival in their ``-max`` delays and its early arrival in their ``-min``
delays. The means equal those of sign-off run r17s. The models' clock tree paths, for the rising edge, span all
registers of the clock.

The port budgets are the specification's, each counted from the clock arrival at the block's registers, which
follows the edge at the clock pin by the insertion delay in the table above:

============================================= ============ ================= ============
Ports                                         Clock        Outside, max      Outside, min
============================================= ============ ================= ============
``in_*`` (input stream, ``in_ready``)         ``clk``      400 ps            0 ps
``out_*`` (output stream, ``out_ready``)      ``clk``      520 ps            0 ps
``ring_in_*``, ``ring_out_*``                 ``ring_clk`` 2,250 ps          0 ps
``scan_en``, ``test_mode``                    ``clk``      500 ps            0 ps
``scan_in[6:0]``, ``scan_out[6:0]``           ``clk``      500 ps            0 ps
``scan_in[7]``, ``scan_out[7]``               ``ring_clk`` 2,500 ps          0 ps
``rst_n``, ``ring_rst_n``                     own clock    0 ps, and at most none
                                                           1,000 ps to the
                                                           synchronizer
============================================= ============ ================= ============

In shift mode every port has 4,000 ps of the 10 ns period outside the block. An input must therefore arrive at
the pin at most the budget after the clock edge reaches the block's registers, and must not change before that
edge. The top must take each output no later than the budget before the next edge at the block's registers,
and the output holds until that edge. Seen from the top, the block's registers are clocked the insertion delay after its clock pin, so the top's
clock tree must reach the block's clock pins earlier than the top's own registers on the same paths by about
that delay. The timing models carry it as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock
pin, and a top that builds its tree with them balances the block in. With the models, the top's timing sees the block's setup and hold directly:

====== ============== ============== ================== ================== ================== ==================
Corner Setup,         Hold,          Setup and hold,    Clock to output,   Clock to output,   Clock to output,
       ``in_*`` and   ``in_*`` and   ``ring_in_*``      ``out_*``, early   ``in_ready``,      ``ring_out_*``,
       ``out_ready``  ``out_ready``                     to late            early to late      early to late
====== ============== ============== ================== ================== ================== ==================
SS     66.3 ps        382.0 ps       644.6 and 46.5 ps  541.2 to 752.8 ps  593.7 to 684.0 ps  258.6 to 506.2 ps
TT     34.3 ps        280.6 ps       453.9 and 40.0 ps  399.1 to 548.9 ps  448.7 to 512.4 ps  188.5 to 347.4 ps
FF     19.9 ps        229.0 ps       344.3 and 35.0 ps  317.6 to 432.0 ps  364.3 to 415.9 ps  147.0 to 258.2 ps
====== ============== ============== ================== ================== ================== ==================

Each figure is the worst arc of its group in the calibrated models of r17's views, against the edge at the
block's clock pin and, for outputs, at a load of 10 fF (``make model-figures`` on the views that ``make signoff``
wrote at commit 0f7dfb0). A clock-to-output is given from the earliest arc of the early model to the latest arc of
the late model. The calibration moved the raw models' arcs by 8.2 to 457.9 ps at SS (Timing models, below). The
hold figures are large because the block's registers are clocked the insertion delay after the pin: data from the
top must stay 382 ps after the edge at ``clk`` at SS, which a top register clocked at about the block's register
time gives by itself.

Inside the block, sign-off run r17s measured hold at +19.3, +18.9 and +5.2 ps at SS, TT and FF, with the SRAM's
check derates, and setup at +110.7 ps at TT and +162.5 ps at FF. Setup at SS misses by 64.1 ps on 91 of 31,646
endpoints (TNS -2.07 ns), the worst in row 2 of the Winograd array, which is open (README, Targets and results), so
the slow model holds those paths as they are. The port registers of ``clk`` are clocked within 36.3 ps of their mean
at SS (31.0 ps at TT, 27.9 ps at FF; limit 50 ps). Two register clock pins see a slew above the limit of 60 ps at
TT: ``u_bank_xbar.bank_addr[12]`` with 88.0 ps and one pin in row 1 of the Winograd array. The clock pins were
closed with a BUFx4 driving them, and the clock slew at the block's pins must be no slower than that.

In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so a top that
times ``shift_CORNER.sdc`` in OpenROAD leaves the registers behind the block's clock gates untimed. For the same
reason the reference register of the shift SDCs is chosen from the free registers only (mean 482.8 ps at SS,
against 480.1 ps in sign-off, r17), a difference of 3 ps against the 4,000 ps budget.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring slave. Both are active low, asserted asynchronously and
released through the block's own synchronizers, so the top needs no synchronizer of its own. The interface note
(Resets) gives what each does at the ports.

- Both clocks must run while a reset is low: the synchronizer clears at once, but the logic resets synchronously
  from it two edges later.
- A low pulse that clears the synchronizer, at least the minimum pulse width of its flops' reset pin, resets the
  whole domain. No longer reset is needed.
- At power-up both resets must be low, since the flops start unknown.
- The order of release is free. After ``rst_n`` rises the core leaves reset four ``clk`` edges later and holds
  ``in_ready`` low until the ring slave, out of its own reset, has sent its register image, within at most 10
  ``ring_clk`` cycles once both sides are out of reset. The first symbol needs nothing else: the source waits for ``in_ready``.
- CONTROL may be written at any time after the ring side is out of reset. A setting reaches the core within 10
  ``ring_clk`` cycles and applies from the first symbol whose first beat is accepted after it has landed.
- In test mode the reset pins bypass the synchronizers and reach the logic through its two reset flops. The tester holds both
  resets high while it shifts.

Test
----

Full scan uses 8 chains, stitched by placement. The flops of the two reset synchronizers and the ring side's two
requests to the core, which clear asynchronously, are the only ones off the chains. Chain lengths, from the
scan-shift check of r17's final netlist (the chains of each layout differ):

====== ============== ============ ============ ========================================
Chain  Clock          Flops (r17)  Inverting    Pins
====== ============== ============ ============ ========================================
0      ``clk``        2,155        yes          ``scan_in[0]``, ``scan_out[0]``
1      ``clk``        2,156        no           ``scan_in[1]``, ``scan_out[1]``
2      ``clk``        2,155        yes          ``scan_in[2]``, ``scan_out[2]``
3      ``clk``        2,156        no           ``scan_in[3]``, ``scan_out[3]``
4      ``clk``        2,155        yes          ``scan_in[4]``, ``scan_out[4]``
5      ``clk``        2,156        no           ``scan_in[5]``, ``scan_out[5]``
6      ``clk``        2,155        yes          ``scan_in[6]``, ``scan_out[6]``
7      ``ring_clk``   174          no           ``scan_in[7]``, ``scan_out[7]``
====== ============== ============ ============ ========================================

To shift, the tester sets ``test_mode`` and ``scan_en`` high, holds both resets high, and runs both clocks at
100 MHz (``shift_CORNER.sdc``). ``test_mode`` also forces every clock gate open. No chain crosses between the
clocks. The capture mode has no SDC yet, and ATPG patterns have not been made.

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. Each ``scan_out`` leaves through an AND
gate with ``scan_en`` at its port, so it is 0 while ``scan_en`` is low and shows its chain in shift (the four-state
run of r17's final netlist, project checks note, Results).

Clock-domain crossings
----------------------

All crossings lie inside the ring slave and its core-side bridge, and none passes through a port. Each is listed
for sign-off (``[[crossing]]`` in its configuration), whose crossings check passed 7 of 7 items in sign-off run
r17s:

+------------------------------------------------------+---------------+----------------------------------------------+
| From                                                 | Scheme        | Into                                         |
+======================================================+===============+==============================================+
| ``rst_n``                                            | reset         | ``u_core_reset_sync``                        |
+------------------------------------------------------+---------------+----------------------------------------------+
| ``ring_rst_n``                                       | reset         | ``u_ring_slave.u_reset_sync``                |
+------------------------------------------------------+---------------+----------------------------------------------+
| ``config_acknowledge``, ``image_needed``,            | synchronizer  | ``sync_2ff`` in the ring domain              |
| ``status_acknowledge`` (core)                        |               |                                              |
+------------------------------------------------------+---------------+----------------------------------------------+
| ``config_request``, ``status_request`` (ring)        | synchronizer  | ``sync_2ff`` in the core domain              |
+------------------------------------------------------+---------------+----------------------------------------------+
| ``u_ring_slave.config_image``                        | qualified     | ``config_round_mode``, ``config_renorm_off`` |
+------------------------------------------------------+---------------+----------------------------------------------+
| ``u_ring_bridge.status_image``                       | qualified     | ``u_ring_slave.status_copy``                 |
+------------------------------------------------------+---------------+----------------------------------------------+

The SDCs bound every path between the clocks to 1,000 ps with ``set_max_delay -ignore_clock_latency`` and take
hold off them. A top that times the block flat must keep both, and must treat ``clk`` and ``ring_clk`` as
asynchronous everywhere else.

Timing models
-------------

Each corner has two models: ``dft_precoder_CORNER.lib``, the late one, for max paths, and
``dft_precoder_CORNER_early.lib``, the early one, for min paths. In OpenSTA the top reads them with
``read_liberty -max`` and ``read_liberty -min``. They carry the block's derates (the SDC's 5% on cells and wires
and the SRAM's own), so the top puts a derate of 1.0 on the block's instance and counts no other derate on it:
``set_timing_derate -cell_delay -cell_check -early 1.0`` and the same with ``-late``, on the instance. On the
wrapper of the model comparison, with the SDC's global derates of 0.95 and 1.05 and these two lines, the models
gave the flat slacks of ``in_ready`` (setup 369.35 ps, hold 159.75 ps at SS, run r13c). A top
that reads the late model alone for both analyses takes an output's late clock-to-output delay as the early one,
which is optimistic for hold.

``write_timing_model`` writes a raw model in an OpenROAD session of its own with only its corner's libraries
loaded, because with several corners loaded the fast model takes the slow clock-to-output times. The session reads
the SPEF and the functional SDC of its corner without its ``set_driving_cell`` lines, since the command would fold
the driver of every input, the clock pins' too, into the arcs, and the top would count its own driver on top. The
models hold the functional mode only. ``scan_en`` and ``test_mode`` are held at 0 there and have no arcs, so shift
timing across the boundary needs the netlist, the SPEF and ``shift_CORNER.sdc``.

The raw model is not fit to hand off. The command builds its arcs with the SDC's derates set aside and gives each
output one clock-to-output delay, the late one. On r13's global route at SS (run r13c), the raw model without
derates was 10.6 to 43.6 ps optimistic on input hold, 12.8 to 45 ps on input setup, 31.7 to 82.9 ps on output hold,
and -11.5 to +31.8 ps on output setup against flat timing with the derates, each port and transition on its own.
The resets showed a third cause: ``set_max_delay -ignore_clock_latency`` on ``rst_n`` and ``ring_rst_n`` counts no
clock latency flat, while the raw recovery arc holds the clock's insertion delay (``rst_n`` 482.2 ps optimistic).

``make views`` therefore calibrates each corner's models against the block's flat timing with the functional SDC
(project checks note, Timing models against flat timing): every setup and hold constraint of an input, and every
clock-to-output delay of an output, late and early, moves by the difference between the raw model's slack and
the flat slack of that port, check and transition, and the reset inputs get the falling-edge constraint that flat
timing has. The written models then agree with flat timing at every port slack within 0.1 ps (r17: 1,612 slacks
a corner within 0.001 ps at SS, TT and FF). The calibration holds at the SDC's context: input delays and transitions as in
``func_CORNER.sdc``, 10 fF on each output (other loads follow the raw model's table, moved by the same offset), and
the resets timed as the SDC times them, without clock latency. A top that times the resets with the clock's
latency is more pessimistic than this model by the insertion delay, which is safe.

``make model-compare`` compares the models with flat timing in fresh sessions, and ``make signoff`` runs it among
the own checks. On r17's views it passed at SS, TT and FF.

These parts are estimates:

- The SRAM has a typical Liberty view only. Every corner uses it, with its cell delays derated by 0.90 early and
  1.10 late, twice the 5% of the standard cells, and its setup and hold checks by 1.10, so the SRAM arcs at SS and
  FF are not characterized figures.
- The platform has one set of extraction rules, so one SPEF serves all three corners and no RC corner is modelled.
- The models and the SPEF come from an extraction without the RF-bus wires (RF bus over the block, above). With
  the reserved M7 tracks filled by wires of the track width (``make rf-coupling`` in r17's own checks), setup at
  SS inside the block went from -64.1 to -64.6 ps, 10 endpoints that met setup missed by up to 0.6 ps, the largest
  loss at one endpoint was 36.8 ps at an SRAM address pin, and hold at FF went from +5.2 to +7.4 ps. The boundary
  arcs were not compared with and without the bus.
- The abstract describes the block's metal coarsely: M1 to M6, M8 and M9 are obstructed whole apart from the pin
  cut-outs, and M7 on the block's own tracks. It has no antenna figures.
- The supply drop is a static analysis with ideal supplies on the M9 stripes, from an activity without cell
  delays and the SRAMs' Liberty power.

The figures of the timing models, the clock insertion and the port timing change with the next routed layout,
whose views then replace those of r17.
