Project checks of dft_precoder
==============================

Sign-off judges function, timing, layout and power of the block. A few targets of the specification are outside
what it measures, and the project checks them with short scripts of its own: a four-state simulation after reset,
a scan shift through every chain, the threshold-voltage mix, the loads of the twiddle index registers, the
utilization and outline of the placed design, clock skew and insertion after clock tree synthesis, the power of
every SRAM, the hand-off views, and the timing with the RF bus on the reserved M7 tracks. Each script reads one
netlist or database, prints one line that starts with PASS or FAIL and carries its figure, and exits with a
non-zero status on FAIL. A missing file, a line that cannot be read, a tool that stops and a result line that does
not appear all count as FAIL.

============================ ========================================== =================================================
Target                       Script                                     Passes when
============================ ========================================== =================================================
``make fourstate``           ``scripts/fourstate.sh``,                  no control output is unknown after both resets,
                             ``tests/fourstate_tb.sv``                  ``scan_out`` stays 0, and a 12-point symbol leaves
                                                                        exactly as the model gives it
``make scan-shift``          ``scripts/scan_shift.sh``,                 every scan flop is on one of the 8 chains, each
                             ``scripts/scan_chains.py``,                chain is on its clock, and a pattern shifted
                             ``tests/scan_shift_tb.sv``                 through each chain leaves scan_out unchanged
``make check-vt-final``      ``scripts/check_vt.py``                    SLVT cells are at most 28% of the standard cells
``make check-index-fanout``  ``scripts/check_index_fanout.py``          every index copy that the twiddle table's parts
                                                                        read is in the netlist, and no index register
                                                                        drives more than 64 loads
``make check-utilization``   ``scripts/check_utilization.tcl``          every instance is placed and the outline is
                                                                        1.3:1 within 1.5%
``make clock-skew``          ``scripts/clock_skew.tcl``                 the database has a clock tree and every register
                                                                        clock pin has an arrival
``make check-sram-power``    ``scripts/check_sram_power.tcl``           every fakeram_256x64 draws at least 2 mW
``make check-views``         ``scripts/check_views.py``                 every hand-off view is written, every port has a
                                                                        pin on its edge and layer, the LEF abstract
                                                                        keeps the reserved M7 tracks open and obstructs
                                                                        the others, the SDCs read no file and give every
                                                                        port delay as a number, and there is a timing
                                                                        model at each corner, written without driving
                                                                        cells
``make check-views-bad``     ``tests/check_views_bad.py``               each of 14 views made wrong in a copy fails
                                                                        ``make check-views`` with its own message
``make model-compare``       ``scripts/model_compare.py``,              at each corner, no port's worst setup or hold
                             ``scripts/model_compare.tcl``              slack on the views' timing model is more than
                                                                        2 ps above its flat slack on the routed
                                                                        database with the views' SPEF, and no port has
                                                                        paths on one side only
``make rf-coupling``         ``scripts/rf_extract.tcl``,                no endpoint that meets setup or hold at SS or FF
                             ``scripts/rf_fill.tcl``,                   without the RF bus fails with the reserved M7
                             ``scripts/rf_timing.tcl``,                 tracks filled
                             ``scripts/rf_coupling.py``
============================ ========================================== =================================================

The targets take their input from the latest flow stage that exists (``CHECK_NETLIST``, ``SCAN_DESIGN``,
``UTILIZATION_DESIGN``, ``SKEW_DESIGN``, ``POWER_DESIGN`` override it), and every script prints the name of the
file it read. Work files go to ``build/checks`` (``CHECKS_BUILD``).

Four-state simulation
---------------------

Icarus Verilog 13 cannot read the RTL (unpacked subroutine ports in ``twiddle_lane``, a variable index in a
constant expression in ``in_stage``), so the subject is the synthesized netlist. It is simulated with the ASAP7
cell models of the kit and the project's model of the SRAM. The kit ships RVT models only, so the script writes
LVT and SLVT copies into the work folder at run time. In these copies every flop and latch output is delayed by 10 ps,
because a flop behind a clock gate receives its edge some delta cycles after its neighbours in a zero-delay run and
would otherwise take their new values.

The testbench holds both resets for 20 ring clock cycles with both clocks running, releases them between clock
edges, and starts checking five ``clk`` edges later, once the core has left reset. From then on ``in_ready``,
``out_valid``, ``out_first``, ``out_last`` and ``scan_out`` are sampled on every falling edge of ``clk``, and all
five ``ring_out_*`` fields on every falling edge of ``ring_clk``. ``out_exp``, ``out_rb`` and ``out_tag`` are
sampled while ``out_valid`` is high. ``scan_en`` is held low, so ``scan_out`` must also be 0 in every sample
(interface note, Scan). Flops without reset (interface note, Flops without reset) start unknown, as Icarus starts
every flop. One symbol of ``tests/cases/rand_0012.hex`` is then sent, and its three output beats must match the file
bit for bit. Note that Icarus 13 returns 1 for ``$isunknown`` of any concatenation, so the bench tests each port on
its own.

Scan shift
----------

The flow stitches the chains after global placement. ``scan_shift.sh`` takes the stitched netlist, or a database
from which it writes one with OpenROAD. ``scan_chains.py`` then traces each chain backwards from ``scan_out[k]``
through buffers, inverters, the port's scan-enable gate and the QN to SI links of the scan flops, until it reaches
``scan_in[k]``. The gate is an AND2 between the port and the last flop, and exactly one of its inputs must come from
``scan_en`` through buffers and an even number of inverters. Repair may swap the two inputs, so the trace does not
take the chain from a fixed pin. It fails on a chain that ends anywhere else, on a gate with no input or two inputs
from ``scan_en``, on a gate inside a chain, on a loop, on a scan flop that is on no chain or on two, and on a chain
whose flops are not all clocked from ``clk`` (chains 0 to 6) or ``ring_clk`` (chain 7), through buffers and clock
gates. It prints for each chain whether the gate is there, but a chain without it still passes, so the netlists
from before the gate (r4) can be shifted. The floorplan check is the one that requires the gate. The length and the
inversion of each chain go to the testbench, which runs with ``scan_en`` high, where the gate passes the chain
unchanged.

The testbench sets ``test_mode`` and ``scan_en`` high, holds both resets released and all functional inputs low,
and pulses both clocks together at 100 MHz for twice the longest chain plus 16 edges. Each chain gets its own
random sequence in blocks of 32 equal bits, and after each edge past its length every chain's ``scan_out`` must
equal the bit that entered it that many edges before, inverted when the chain inverts. Long blocks keep the logic
behind the flops quiet: with a new random bit on every edge Icarus needs about half a second an edge.

Vt mix
------

``check_vt.py`` reads the netlist and counts the standard cells by their ``_R``, ``_L`` and ``_SL`` suffix. The own
checks run it on the delivered netlist (``make check-vt-final``, the ECO stage's ``6_final.v``), since placement
repair and the ECO's Vt step change flavours after synthesis. ``make check-vt`` reads ``CHECK_NETLIST``, by default
the synthesized netlist. Taps,
fillers and decaps are left out, so after placement the share is not diluted by cells without logic, and macros
do not count. On the synthesized netlist it gives the same counts as ``scripts/synth_report.py`` gives from the
Yosys statistics. A cell without a known suffix fails the check.

Twiddle index registers
-----------------------

A twiddle lane's table index must reach at most 64 loads from any one register. ``check_index_fanout.py`` takes
the list of index copies from the table generator (``tools/gen_twiddle_table.py``), so that it follows the
committed table. A table in parts names one copy for each part, and the check looks for each by its register
name in the netlist. A table read whole, as committed now (specification, Twiddles), names no copy, and the
serializer's ``lane_index`` registers are then the index registers.
Any flop named as a copy, as the lane's quadrant copy or as the serializer's ``lane_index`` counts as an
index register. The loads of a register are the input pins that its output reaches, through any buffers and
inverters that synthesis put in between, and the pin directions come from the kit's Verilog cell models. The
check fails when a copy is missing (synthesis merged or dropped it), when a copy drives nothing, and when an index
register drives more than 64 loads. A cell without a model fails it too. Every index register found and its loads
are listed in ``build/checks/index_fanout.txt``.

Utilization and outline
-----------------------

``check_utilization.tcl`` counts cells, taps and macros over the core area, as sign-off does, and leaves out
fillers and decaps. It prints the outline (the die), the core and the areas in um and um2. The starting
utilization of 47% is a floorplan setting and is checked by the floorplan check, so this script only reports the
figure of the placed or final database. It fails on an unplaced instance and on an outline that is not 1.3:1.

Clock skew and insertion
------------------------

``clock_skew.tcl`` reads the slow-corner (SS) libraries, ``constraints/func.sdc`` with propagated clocks and
parasitics estimated from placement (``SKEW_SPEF`` takes extracted ones instead). For each clock it reports the
latest and the earliest arrival of the rising clock edge at any register clock pin, SRAM clock pins included, and
their difference as the skew. The OCV derates are set to 1 for these figures, since insertion and skew are
properties of the tree. A database before clock tree synthesis has no buffer on a clock net, and the script then
prints its figures and fails. It needs the database of the clock tree stage or later.

Below the per-clock table the script reports the sinks of ``core_clk`` in groups, each sink under the last clock
gate above it: one row for each gate, the ungated registers, all gated registers, the SRAM clock pins and the port
registers (those with a path from a data input or to an output, the clock, reset, scan enable and test mode ports
left out). A row gives the count, the least, mean and largest late arrival, their spread and the largest clock-pin
slew. A gate's row also gives the arrival at the gate's clock pin, the mean delay of its branch below it and the
distance of the gate from the centre of its registers. The port skew is the largest distance of a port register's
arrival from the mean of the port registers, as sign-off measures it. A second table gives each SRAM's clock
arrival against the mean arrival of the registers that drive its address pins and of those that take its read
data.

``SKEW_CORNER`` (``SS``, ``TT`` or ``FF``, default ``SS``) selects the corner. The specification's clock-slew limit
applies at TT. Without ``SKEW_SPEF`` the figures use the platform's estimate of clock wires (51 ohm/um), while the
flow builds and times the tree with M5 (19 ohm/um), so long clock wires read later here than in the flow's own
reports. On the routed r4 with the parasitics of sign-off run r4s, the group report found the same 328 port
registers as sign-off and a port skew of 84.5 ps at SS and 67.8 ps at TT at ``bank_addr[23]`` (sign-off: 87.9 and
69.9 ps with its derates), and a register clock-pin slew of 124.5 ps at TT (sign-off: 124.5 ps).

``make clock-skew`` passes the extraction (``6_final.spef``) as ``SKEW_SPEF`` when it reads a final database, since
r10's figures with the placement estimate disagreed with sign-off's: port skew 67.7 ps at SS with the estimate,
27.6 ps with r10's SPEF and 21.5 ps at sign-off (run r10s), and the issue gate's registers at a mean of 466.0 ps
with the estimate against 417.9 ps with the SPEF. The remaining 6 ps of port skew were not traced. The two readings
differ in the derates (this check sets them to 1) and possibly in the set of port registers: this check counts
every register with a path from a data input or to an output, whatever the case values, while sign-off holds
``scan_en`` at 0 in ``func``. Both counted 321 port registers on r10.

The group report fails when a clock pin has no arrival or slew, when a clock passes a cell that is no buffer,
inverter or clock gate, when no register lies on a port path, when an SRAM has no timed address or read register,
and when the report stops on an error.

Note that the first Liberty file read sets the units of the SDC, which is written in ps. Both OpenROAD scripts
therefore read the SRAM's Liberty (in ns) last, and stop if the time unit is not 1 ps. With the SRAM's file first,
the 1,000 ps clock period read as 1,000 ns and the SRAM power came out a thousand times too low. These two scripts,
the setup breakdown, the RF-bus timing and the hand-off views read the libraries of their corner and the database
through ``scripts/read_corner.tcl``. It names the release of every library, because the kit also holds a later
SIMPLE RVT FF library.

SRAM power
----------

``check_sram_power.tcl`` reads the typical-corner (TT) libraries, the functional constraints and estimated
parasitics, and reports each fakeram_256x64 instance with ``report_power``. No activity file of the workload exists
yet (the sign-off power step simulates the workload on the final netlist), so the check uses the default activity:
0.1 toggles a cycle on inputs, and the clocks of the SDC. ``POWER_ACTIVITY`` and ``POWER_SCOPE`` name a VCD or SAIF
file of the workload when one is written. The SRAM's clock pin is on the ungated ``clk``, and its Liberty energy of
1.345 pJ a clock edge gives 2.69 mW at 1 GHz, so the figure depends little on the activity of the other pins.

Hand-off views
--------------

``check_views.py`` reads the views of ``make views`` (integration note, Views), the M7 rules of the technology LEF
(pitch 0.064 um, width 0.032 um, spacing 0.032 um) and the reservation of ``flow/views.mk``, every third M7 track
from x = 0.144 um at a period of 0.192 um. It fails when

- a view is missing or empty,
- a port of the netlist has no pin in the LEF, or a signal pin is no port,
- a signal pin has a shape above M7, a supply pin has a shape off M9, or ``VDD`` or ``VSS`` is missing,
- a signal pin has a shape off its edge or layer: ``in_*`` on the west edge and ``out_*`` on the east edge on M4,
  ``ring_*`` in the middle third of the north edge and the clock, reset and test pins on the south edge on M5,
- a pin lies under an obstruction of its own layer, where the top router cannot reach it,
- an M7 obstruction or M7 pin shape comes closer to a minimum-width wire on a reserved track than the spacing that
  the tech LEF gives for its width (0.032 um, and 0.072 um above 0.033 um wide), or a V6 or V7 shape touches such
  a wire,
- one of the block's own M7 tracks inside the outline is not obstructed at wire width over the full height,
- one of M1 to M6 is obstructed over less than 99% of the outline (the pin cut-outs take under 0.01%),
- one of the six hand-off SDCs (``func`` and ``shift`` at each corner) is missing, holds a command that is not
  plain SDC, sources or reads a file, or uses a Tcl variable, gives a port delay as anything but one number or
  against a reference pin, or leaves a port other than a clock without a ``-min`` and a ``-max`` delay,
- an SDC that a timing model was written from is not plain SDC or sets a driving cell (its port delays may count
  from reference pins, which the session that reads it can resolve),
- a timing model is missing at one of the three corners, its nominal voltage and temperature are not those of its
  corner (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C), or it lacks a pin for a port, a clock tree path on
  ``clk`` or ``ring_clk``, a clock-to-output arc on an output, or setup and hold on a stream or ring input. The
  models are functional, with ``scan_en`` held at 0, so ``scan_out`` is constant there and must have no arc.

The SDC check knows the SDC commands and queries by name, so a command it does not know fails as well. The writer
takes the reserved tracks from the floorplan's M7 obstructions in the database, and the check takes them from
``flow/views.mk``, so an abstract that follows a moved reservation fails.

``make check-views-bad`` makes one view wrong at a time in a copy under ``build/checks/views_bad`` and runs the
check on it. It passes only when every case fails with its expected message, and fails when a view it needs is
missing.

``make model-figures`` (``scripts/model_figures.py``) prints the two tables of the integration note's Clocks and
port timing from the views: the reference register's arrivals and the registers' mean, as the SDC writer logged
them for each corner, the models' clock tree paths for the rising edge, and the worst setup, hold and
clock-to-output arc of each port group, the last at 10 fF by linear interpolation in the table. It fails on a
missing model or log, a missing log line, a group without the arc it needs, and a pin that belongs to no group.
``make test-model-figures``, in CI, runs it on an empty folder and requires that failure.

Timing models against flat timing
---------------------------------

``make model-compare`` times the block's ports twice at each corner with the same constraints, in OpenROAD
sessions of their own with one corner loaded (``scripts/model_compare.tcl``). The flat side reads the routed
database that the views come from and the views' SPEF. The model side reads the technology LEF, the views' LEF and
the views' two Liberty models of the corner, the late one with ``read_liberty -max`` and the early one with
``-min``, and links a wrapper ``model_top`` that ``scripts/model_compare.py`` writes from the views' netlist
header, with one ``dft_precoder`` instance on ports of the same names. Both read the views' ``func_CORNER.sdc``
without its ``set_driving_cell`` and ``current_design`` lines, as the models were written without driving cells;
the model side also leaves out the ``set_timing_derate`` lines, since the models carry the block's derates. For
every port but the clocks, each side writes the worst setup and the worst hold slack of the paths from an input or
to an output, once with the data rising at the port and once falling, or none. The check fails when a model slack
is more than 2 ps (``--optimism-limit``) above the flat slack of the same port, check and transition, when one of
them has paths on one side only, when the two sides name different ports, and on a session that stops, a table
line it cannot read or a time unit other than 1 ps. A model may be pessimistic; the largest pessimism is printed,
not judged. ``make own-checks`` runs it.

The models are calibrated against the same flat timing when ``make views`` writes them (``model_compare.py
--calibrate``, one run a corner). ``write_timing_model`` builds its arcs with the SDC's derating factors set aside
(OpenSTA, ``MakeTimingModel``, which moves the port delays, the port loads and the derating factors out of the way
while it builds the model) and writes one clock-to-output delay for each output, the late one, for the early and
the late analysis alike; its model is kept as ``work/dft_precoder_CORNER.raw.lib``. The calibration times the raw
model without derates and the flat design with them, as above, and moves each arc by the raw model's slack minus
the flat slack of its port, check and transition: an input's setup or hold constraint up by it, an output's
clock-to-output delay up by the setup difference in the late model and down by the hold difference in the early
model. Where flat timing has a path with one transition of an input's data and the raw model has a constraint for
the other transition only (the resets, whose recovery arc the raw model writes for the rising edge), the missing
constraint is written beside the other, moved by the difference of the two flat slacks; the raw model's arcs
are scalar there, and a table would stop the run. A model session then reads the written models, and every slack
must agree with the flat one within 0.1 ps either way. The calibration fails on a slack with paths on one side
only, on a slack that moves no arc, on an arc with no slack to move it by, and on a timing type it does not know.
``make test-model-calibrate`` (in ``make ci``) runs it on a small model in ``tests/cases/model_calibrate``: the
arcs must come out as the case lists, and five bad inputs must stop it with their own messages.

Since the calibration and the check read the same flat timing, the check passes on calibrated models by
construction, unless the written models read back wrong or the flat sessions differ; it does not show that the
models hold for a top's context other than the SDC's (another input slew, or a load far from the SDC's 10 fF,
where the tables come from ``write_timing_model`` unchanged but for the offset).

``make model-compare-raw`` compares the raw model with the derates on both sides, as a top with its own derates
would read it, and ``make model-compare-nominal`` with the derates left out on both sides; both are diagnoses.
``make test-model-compare`` reads the fast models at the slow corner and requires the check to fail. In run r13m,
with one model a corner then, it did, with 537 port slacks over the limit (``runs/v2-model-compare.rst``).

Setup breakdown
---------------

``make setup-breakdown`` says where the setup misses of a layout are and why. ``scripts/setup_breakdown.tcl`` times
the database in one OpenROAD session at the slow corner alone, with the libraries of the hand-off views,
``constraints/func.sdc`` (which carries the SRAM's derate) and propagated clocks. The parasitics are read from
``TIMING_SPEF``, estimated from the global route as the flow does (``TIMING_PARASITICS=global_route``, an estimate
and not an extraction), or extracted in the same session with the platform's rules
(``TIMING_PARASITICS=extract``). The technology LEF gives the cuts no resistance, so before an extraction they take
the via values of the platform's ``setRC.tcl``. The parasitics are in place before the SDC is read, since its port
delays count from the mean clock arrival at the registers.

The script reports the worst path of every failing endpoint with both clock paths expanded and reads each path for
its launch and capture clock latency, the reconvergence credit and the delay of every cell and wire. The skew of a
path is the capture latency plus that credit minus the launch latency, so a negative skew costs setup. Each failing
setup endpoint gets the first cause that fits:

============ ==========================================================================================
Cause        Rule
============ ==========================================================================================
clock skew   the skew is below the slack, so the path would pass with zero skew
fan-out      stages that drive more than 16 loads, and buffers next to other buffers, take at least 25%
             of the data path together with the nets that they drive
wire         wires take at least 25% of the data path
logic depth  every other path; its figure is the number of logic stages (cells other than buffers after
             the launching register)
============ ==========================================================================================

The data path runs from the launching clock pin to the endpoint. Endpoints are grouped by the top-level instance in
their name (``(top)`` for a name without one), and a unit with at least 40% of the failing endpoints or of the setup
TNS is split again by its next level, as is the unit of the largest group (the unit and cause with the largest part
of the TNS). Failing ``set_max_delay`` and recovery checks are counted but not grouped.

The bank read path is timed from each SRAM's clock pin, and the worst path of each of the 14 macros must leave by
``rd_out`` and end on a ``u_bank_xbar.row_lane`` register. The line of a buffer is the worst of its seven. Its access
is the macro's 218 ps with the 10% derate of the SDC (239.8 ps), the wire runs from ``rd_out`` to the first gate,
and the mux column holds the bank mux, the point select and the wire to the register.

The files go to ``TIMING_REPORT``:

==================== ==============================================================================
File                 Contents
==================== ==============================================================================
``breakdown.txt``    the tables: units by cause, all units by cause, the next level of a large unit,
                     the skew of the 100 worst paths and the bank read path of each buffer
``endpoints.tsv``    every failing setup endpoint with its unit, next level, cause and figures
``worst_paths.tsv``  the 100 worst setup paths with both latencies, their difference, the credit, the
                     skew, its share of the slack and the slack at zero skew
``bank_read.tsv``    the worst read path from each SRAM
``*.rpt``            the path reports that were read
==================== ==============================================================================

The script stops with ``SETUP BREAKDOWN ERROR`` when no SPEF is given and no other source of parasitics is asked for,
when a file is missing or cannot be read, when a loaded driver has no parasitics (the clock tree's dummy loads
drive nothing and are allowed), when ``core_clk`` or ``ring_clk`` is missing, ideal or reaches no register, and when
no setup path or no read path of an SRAM is found. Every line of a path report must be of a known kind, and every
running time must equal the one before plus its delay within 0.02 ps. The stage delays must add up to the data
path, the slack must equal required minus arrival time, and the report must hold exactly as many failing endpoints
as the timer counts. The target also fails when the tool stops, runs past ``TIMING_TIMEOUT`` (30 minutes) or does
not print its last line. ``make test-setup-breakdown`` runs the path reader without a design on the worst path of
r4 (``tests/cases/setup_path_r4.rpt``) and on three inputs that must stop it.

RF-bus coupling
---------------

The modem routes its RF interface bus over the block on the reserved M7 tracks (specification, Floorplan), so in
the modem every M7 wire of the block has bus metal one pitch away, at 0.032 um spacing, and every M6 wire crosses
under a bus wire every 0.192 um. The flow extracts the block with those tracks empty. ``make rf-coupling
RF_DB=<routed database>`` measures what the bus changes. It runs six OpenROAD sessions in
``build/checks/rf_coupling`` (``RF_WORK``):

1. ``rf_extract.tcl`` with ``rf_fill.tcl`` on the routed database. The fill takes the tracks at ``RF_OFFSET`` plus
   multiples of ``RF_PERIOD`` on ``RF_LAYER`` (0.144 um, 0.192 um and M7, as in ``flow/views.mk``). Every such track
   must lie on the layer's track grid, carry the floorplan's obstruction over the full die height and have no shape
   of the block within the layer's spacing for that shape's width, supply vias and pins included. Each track then
   gets a net of its own, ``rf_bus_<k>``, with one wire of the minimum width of the technology LEF (0.032 um) over
   the die height and no pin, so nothing drives it. The copy goes to ``filled.odb``, and it is extracted.
2. ``rf_extract.tcl`` on the routed database itself.
3. Four ``rf_timing.tcl`` sessions, one for each SPEF at SS and at FF.

Both extractions are those of the flow's final report: ``extract_parasitics`` with the platform's
``rcx_patterns.rules`` and the default coupling threshold of 0.1 fF. The extraction of the unfilled database gives
the flow's own ``6_final.spef`` line for line. Before the fill, both scripts check that every signal net with two or
more pins has a routed wire.

The timing sessions read the libraries of one corner as the hand-off views do, the SPEF, then
``constraints/func.sdc`` with propagated clocks, and the SPEF once more, because a load that the SDC sets after
the SPEF is not timed until the SPEF is read again. Each reports the worst setup and hold slack of every endpoint,
and the slack through the driver of the 25 nets (``RF_NET_COUNT``) whose capacitance the bus raises most.
``rf_coupling.py`` then compares the two SPEF files net by net and the four reports endpoint by endpoint.

The extraction rules hold one table for each metal layer and context (over, under, between and diagonal to other
layers), for the minimum width alone, giving coupling and fringe capacitance per um against the distance to the
next wire on the same layer. For an M7 wire over M6 they give 0.064 fF/um of fringe and no coupling when the next
wire is 0.288 um away or farther, and about 0.112 fF/um of coupling with 0.022 fF/um of fringe at 0.032 um
(interpolated between the rows for 0.024 and 0.048 um). A coupling capacitor under the threshold is added to ground
by the extractor. The others are written to the SPEF between the two nets. OpenSTA without crosstalk analysis reads
each of them as a capacitance to ground at its full value on both nets (``read_spef`` scales them by its coupling
reduction factor, 1 by default), so the undriven bus is timed as a grounded neighbour. That is exact for a quiet
bus. A bus wire that switches against a block net during its transition would count up to twice, and one that
switches with it less, and this check does not cover either case.

OpenSTA's SPEF reader stops with a syntax error on a net that has no connection, which the bus nets are, so the
timing sessions read a copy of the filled SPEF without the bus nets' own sections (``filled_timing.spef``). The
coupling capacitors in the block's nets stay in it.

The check fails when an endpoint that meets setup or hold at SS or FF without the bus misses it with the bus. It
also fails when a reserved track cannot be filled, when the database has no routing or an unrouted net, when the
filled SPEF does not hold one net for each filled track or no net couples to the bus, when the two SPEF files or
the two reports of a corner do not list the same nets and endpoints, when a report section is missing or a line
cannot be read, when the endpoint slacks do not add up to the timer's own WNS and TNS, and when a session stops or
runs past ``RF_TIMEOUT`` (1,800 s). ``make test-rf-coupling`` runs the comparison on the small reports in
``tests/cases/rf_coupling``, which pass, and on copies with a new setup miss, without the nets section and with an
endpoint left out, which must each fail with their own message. ``HEAVY_LOCK`` names a lock file that every session
takes first, for a machine shared with other full-design runs.

Failures on bad inputs
----------------------

Each check was run once on an input made wrong on purpose, in a copy under ``build/``.

================== ========================================================= ==============================================
Check              Bad input                                                 Result
================== ========================================================= ==============================================
four-state         first synthesis with the inverter that drives             FOURSTATE FAIL: bit 5 of lane 0 wrong in all
                   ``out_data[5]`` replaced by a buffer                      three beats
four-state         tree netlist of r6, stitched without the scan_out gate    FOURSTATE FAIL: ``scan_out`` unknown in 37
                                                                             samples, not 0 in 78 more
scan shift         tree netlist of r6g with the scan_en input of             SCAN SHIFT FAIL: chain 3: gate
                   ``scan_out_gate_3`` moved to ``test_mode``                ``scan_out_gate_3`` has 0 inputs from scan_en
floorplan          CI placement of commit e486f8b (synthesis s9) with        FAIL utilization: 47.84% at the floorplan,
                   ``PLACE_DENSITY`` given as 0.45 in its settings file      outline frozen, wanted at most the placement
                                                                             density of 45%
floorplan          tree database of r6c, stitched without the gate           FAIL scan_chains: chain 0 reaches
                                                                             ``scan_out[0]`` without a scan_en gate, and
                                                                             chains 1 to 7 alike
scan shift         stitched netlist with the SI connections of flops 100     SCAN SHIFT FAIL: chain 2 has 1,459 flops, and
                   and 900 of chain 2 exchanged                              800 scan flops are on no chain
scan shift         stitched netlist with ``SE`` of flop 500 of chain 5 tied  SCAN SHIFT FAIL: 1,050 of 2,276 bits of chain 5
                   low                                                       wrong, the other chains right
Vt mix             synthesized netlist with every RVT AO and OA cell made    VT FAIL: SLVT 42.3% of 194,828 standard cells
                   SLVT
Vt mix             netlist cut off in an instance                             VT FAIL: cannot read the netlist
index fan-out      synthesis r5 (one index register a lane in the            INDEX FANOUT FAIL: 892 copies missing, 32
                   serializer)                                               index registers above 64 loads, the most 830
index fan-out      synthesis s8 (the table in 25 parts of up to 32 entries)  INDEX FANOUT FAIL: 464 copies missing, 29
                                                                             index registers above 64 loads, the most 79
index fan-out      synthesis s9 with the lane 0 quadrant copy removed and    INDEX FANOUT FAIL: 1 copies missing
                   its loads moved to the window copy of the same bit
utilization        floorplan database (cells not placed)                     UTILIZATION FAIL: 177,253 instances are not
                                                                             placed
clock skew         placed database (no clock tree)                           CLOCK SKEW FAIL: no clock tree
clock skew         tree database of r6c with the clock of ``core_reset``     CLOCK SKEW FAIL: clock of ``core_reset$_DFF_P_``
                   taken through an AND2 (own copy)                          passes ``bad_clock_and``, which is no buffer,
                                                                             inverter or clock gate
SRAM power         database with the clock pin of ``g_buf_a[3]``'s SRAM      SRAM POWER FAIL: 1 of 14 below 2.0 mW
                   disconnected                                              (0.268 mW)
views              abstract as ``write_abstract_lef -bloat_occupied_layers`` VIEWS FAIL: pins under an obstruction of their
                   writes it, every occupied layer covered whole             layer: 418, reserved M7 tracks obstructed:
                                                                             1542 of 1542
views              own abstract with one 0.096 um stripe over each pair of   VIEWS FAIL: reserved M7 tracks obstructed:
                   own M7 tracks (wide metal, 0.072 um spacing)              1542 of 1542
views              own abstract with the M7 obstructions moved by one track  VIEWS FAIL: reserved M7 tracks obstructed:
                   (0.064 um)                                                1542 of 1542, own M7 tracks not obstructed:
                                                                             1542 of 3084
views              own abstract without the pin of ``in_data[5]``, with      VIEWS FAIL: ports without a pin: 1
                   ``clk`` on M8 and the first port of ``VDD`` on M8         (``in_data[5]``), signal pins above M7: 1
                                                                             (``clk``), pins under an obstruction of their
                                                                             layer: 2, supply pins off M9: 1 (``VDD``)
views              views of the placed database, no GDS                      VIEWS FAIL: views missing or empty: 1
                                                                             (``dft_precoder.gds``)
views              ``func_slow.sdc`` of run v1 with ``source                 VIEWS FAIL: hand-off SDC: wrong lines: 1
                   /opt/signoff/sdc.tcl`` added                              (``func_slow.sdc:1272: reads a file
                                                                             (source)``)
views              ``shift_fast.sdc`` of v1 with ``read_sdc other.sdc``      VIEWS FAIL: ... reads a file (read_sdc)
                   added
views              the project's ``constraints/func.sdc`` given as           VIEWS FAIL: hand-off SDC: wrong lines: 33
                   ``func_slow.sdc``                                         (``func.sdc:35: reads a file (source)``, then
                                                                             ``if``, ``set`` and variables)
views              one input delay of ``func_typical.sdc`` against a         VIEWS FAIL: ... delay against a reference pin
                   reference pin
views              one output delay of ``func_fast.sdc`` as ``$outside``     VIEWS FAIL: ... a Tcl variable
views              ``func_slow.sdc`` without the delays of ``in_data[5]``    VIEWS FAIL: ports without a -min and a -max
                                                                             delay: 1 (``in_data[5]``)
views              the hand-off ``func_slow.sdc`` as the model's SDC         VIEWS FAIL: 208 set_driving_cell, which the
                                                                             timing model would fold into its arcs
views              no typical model                                          VIEWS FAIL: no timing model at the typical
                                                                             corner
views              the slow model of r10 with the arc of ``out_valid`` on    VIEWS FAIL: 1 problems (scan_out[0] has a
                   ``scan_out[0]``                                           clock-to-output arc, though scan_en holds it
                                                                             at 0)
views              the slow model copied as ``dft_precoder_typical.lib``     VIEWS FAIL: 0.63 V, 100.0 C, not 0.7 V, 25.0 C
views              v1 abstract with ``in_data[5]`` moved to the east edge    VIEWS FAIL: pins under an obstruction of their
                                                                             layer: 1, signal pins off their edge or
                                                                             layer: 1 (``in_data[5]``)
views              v1 abstract with ``clk`` on M4                            VIEWS FAIL: the same for ``clk`` (M4, not south
                                                                             on M5)
views              v1 abstract with an M7 shape of ``ring_in_data[0]`` on    VIEWS FAIL: signal pins off their edge or
                   the reserved track at x = 96.144 um                       layer: 1, reserved M7 tracks obstructed: 1 of
                                                                             1542
views              v1 abstract with a V7 obstruction on that track           VIEWS FAIL: reserved M7 tracks obstructed: 1
                                                                             of 1542 (x = 96.144 um)
setup breakdown    run without ``TIMING_SPEF`` and without another source    SETUP BREAKDOWN ERROR: no SPEF given
                   of parasitics
setup breakdown    final database of r4, the functional SDC with its ring    SETUP BREAKDOWN ERROR: clock ring_clk is
                   clock named ``ring_clock``                                missing
setup breakdown    final database of r4 with the clock pin of                SETUP BREAKDOWN ERROR: ... holds 6 read paths,
                   ``g_buf_a[3]``'s SRAM disconnected                        not one from each SRAM of buf_a
setup breakdown    worst path of r4 with a latch line added (``time          SETUP BREAKDOWN ERROR: ...:80: unparsed line:
                   borrowed from endpoint``)                                 0.00 1355.30 time borrowed from endpoint
setup breakdown    path report that holds only ``No paths found.``           SETUP BREAKDOWN ERROR: no path found in ...
RF-bus coupling    final database of r4 with ``RF_OFFSET=0.176`` (half an    RF COUPLING FAIL: 1542 of 1542 tracks carry no
                   M7 pitch off the reservation)                             reservation over the die, 1542 tracks are off
                                                                             the M7 track grid, 276 of 1542 tracks have a
                                                                             block shape within spacing
RF-bus coupling    the same with ``RF_LAYER=M6``                             RF COUPLING FAIL: M6 runs horizontal, and the
                                                                             reserved tracks are vertical
RF-bus coupling    the same with ``RF_LAYER=M5``                             RF COUPLING FAIL: 1542 of 1542 tracks carry no
                                                                             reservation, off the M5 grid, 1474 blocked
RF-bus coupling    global-route database of r6c (``5_1_grt.odb``)            RF COUPLING FAIL: ... has no routing (no signal
                                                                             net has a wire)
RF-bus coupling    the reports of r4rf with the totals section deleted from  RF COUPLING FAIL: ...timing_filled_fast.rpt:
                   the filled FF report                                      section 'totals' is missing
================== ========================================================= ==============================================

The 14 ``views`` rows are the cases of ``make check-views-bad``. The first 13 were run on the views of v1
(``VIEWS BAD PASS: all 13 bad inputs failed with the expected message``, 48 s), and all 14 on the views of r10
(50 s). Before the SDC check existed, the hand-off SDCs of r4s were such
copies of the project's SDCs and passed.

The setup breakdown's last two rows are ``make test-setup-breakdown``, which runs them with the no-SPEF case on
every call. The disconnected SRAM clock first stopped the reader on the line ``No paths found.`` that OpenSTA
writes between two paths, as an unparsed line. The reader now knows that line, and the run names the missing read
path instead.

The RF-bus rows ran ``make rf-coupling`` on the bad input in a work folder of its own (``build/rf_coupling/bad_*``),
which stopped at the fill or the routing check before any extraction. The last one ran the comparison step alone on
a copy of the reports. ``make test-rf-coupling`` repeats that kind of failure on small committed reports.

The exchanged SI connections are found by the chain trace before any simulation, because the flops between them
form a loop that no scan input reaches. The tied scan enable is found only by the simulation.

The first form of the abstract covered each pair of own M7 tracks with one stripe 0.096 um wide. It passed the
check while the check used the plain M7 spacing, and a detailed route of 20 nets across a slice of it gave 38
spacing violations beside the reserved tracks. The check now takes the spacing from the width table.

The floorplan check (``make check-floorplan``) also reads a routed database. Its first form walked the signal wires
with an iterator that OpenROAD's Tcl interface lacks, and stopped with an error on the routed r4. It now walks each
wire by its paths and each via by its own boxes.

Its utilization item held the starting utilization to 47% within 0.5 until the outline was frozen. The RTL
changes after the freeze add area inside the frozen outline (47.84% with synthesis s9, in the CI run of commit
e486f8b), so with a frozen outline the item holds the cells under the global placer's density instead, and the
outline item holds the frozen outline.

Its chain item also requires the scan-enable gate. Each chain must reach its ``scan_out`` through an AND2 whose
other input carries ``scan_en`` through buffers and pairs of inverters, and no such gate may sit between two flops.
A database stitched before the gate, such as the tree of r6c, fails the item, while ``make scan-shift`` still
shifts its netlist.

Results
-------

The first rows come from synthesis s9, the RTL of the twiddle index copies, then from run r6g, the stitch with
the ``scan_out`` gate through placement and the clock tree (``runs/r6g-scan-out-gate.rst``), and from the final
netlists of r4 and r6c, stitched before it. The two setup breakdown rows after them come from runs r6ct and r4t
(``make setup-breakdown``), and the RF-bus rows from the run record of review case S4. The rows after those come
from run r4 and the synthesis of the RTL after it (``runs/r4-signoff.rst``, where the other own checks of the
routed r4 are listed too). The older figures below come from the flow's synthesis that follows commit da34937
(``1_2_yosys.v``, 194,828 standard cells and 14 macros) and from its placement (``3_place.odb``, 223,961 cells).
The four-state run was also made on the first synthesis, from the RTL before commit f11cc3e.

============== ======================================= ===========================================================
Check          Subject                                 Result
============== ======================================= ===========================================================
index fan-out  synthesis s9 (commit 86a4d4b)           INDEX FANOUT PASS: 892 index registers, all 892 copies
                                                       present, at most 48 loads each, limit 64
Vt mix         synthesis s9                            VT PASS: SLVT 14.6% of 171,840 standard cells (25,037)
four-state     tree database of r6g (written netlist,  FOURSTATE PASS: no unknown control output, scan_out 0, in
               gated scan_out)                         115 cycles after reset, 12-point symbol exact (3 beats)
scan shift     tree database of r6g (written netlist)  SCAN SHIFT PASS: 8 chains, 15,264 flops, longest 2,156,
                                                       19,368 bits shifted out as shifted in, 8 of 8 gated
scan shift     final netlist of r4 (no gate)           SCAN SHIFT PASS: 8 chains, 15,270 flops, longest 2,157,
                                                       19,378 bits, 0 of 8 gated
floorplan      placed and tree databases of r6g        every item passed, chains of 2,155 and 2,156 flops and one
                                                       of 176, each gated by scan_en
four-state     final netlist of r6c (no gate)          FOURSTATE FAIL: ``scan_out`` unknown in 92 samples after
                                                       reset and not 0 in 23 more; 12-point symbol exact, 0 errors
setup          final database of r6c, extracted in     -111.3 ps, TNS -37.35 ns, 1,282 endpoints; clock skew
breakdown      the run (r6ct)                          930 endpoints and 72.5% of the TNS, ``u_bank_xbar`` by
                                                       skew the largest group (37.7%); bank reads +330.6 ps
                                                       or more
setup          final database of r4 with the SS SPEF   -136.6 ps, TNS -42.64 ns, 1,259 endpoints as in r4s;
breakdown      of r4s (r4t)                            clock skew 830 endpoints and 56.7% of the TNS; bank
                                                       reads +302.2 ps or more
RF bus         final database of r4 (run r4rf)         RF COUPLING FAIL: 21 endpoints newly failing setup at SS
                                                       (worst -5.2 ps), SS setup WNS -136.6 to -137.3 ps, SS hold
                                                       35.8 to 37.8 ps, FF setup 186.8 to 185.0 ps, FF hold 10.2
                                                       to 10.4 ps, largest loss 42.58 ps (setup at SS)
RF bus         final database of r6c (run r6rf)        RF COUPLING FAIL: 19 endpoints newly failing setup at SS
                                                       (worst -1.9 ps), SS setup WNS -111.3 to -112.1 ps, SS hold
                                                       34.8 to 34.7 ps, FF setup 178.4 to 175.8 ps, FF hold -0.6
                                                       to 0.4 ps, largest loss 38.73 ps (setup at SS)
four-state     synthesis r5 (the register-check RTL)   FOURSTATE PASS: no unknown control output in 115 cycles
                                                       after reset, 12-point symbol exact (3 beats)
four-state     tree database of r6 (written netlist)   FOURSTATE FAIL: ``scan_out[1]`` unknown in 37 samples
                                                       after reset (its chain ends on ``route_dft8``, whose input
                                                       is unknown for a while); 12-point symbol exact, 0 errors
four-state     final netlist of r4 (``6_final.v``)     FOURSTATE FAIL: ``scan_out`` unknown in 45 samples (chain
                                                       ends on data registers without reset), and the three data
                                                       beats of synthesis r3 below
four-state     synthesis r3                            FOURSTATE FAIL: no unknown control output, but beats 0 and
                                                       2 of lanes 2 and 3 unknown (3 errors)
floorplan      final database of r4                    every item passed: signals on M2 to M7, nothing above M7
                                                       but supplies, 112,296 M7, V6 and V7 shapes clear of the
                                                       1,542 reserved tracks, 8 chains
floorplan      the same with one M7 wire added on a    FAIL m7_reservation: 1 shapes on reserved tracks; with an M8
               reserved track (own probe)              wire instead, FAIL routing_layers: above M7
scan shift     final netlist of r4                     SCAN SHIFT PASS: 8 chains, 15,270 flops, longest 2,157,
                                                       19,378 bits shifted out as shifted in
clock skew     final database of r4 (extracted)        CLOCK SKEW PASS: core_clk 408.4 ps to 644.3 ps (skew 235.8
                                                       ps), ring_clk 160.9 ps to 184.5 ps (skew 23.6 ps)
four-state     synthesis s7                            FOURSTATE PASS: no unknown control output in 115 cycles
                                                       after reset, 12-point symbol exact (3 beats)
four-state     synthesis s4 (commit 2c4f286)           FOURSTATE PASS: no unknown control output in 115 cycles
                                                       after reset, 12-point symbol exact (3 beats)
four-state     synthesis after da34937                 FOURSTATE FAIL: ``out_first`` and ``out_last`` unknown for
                                                       92 cycles after reset, until the first output beat, and
                                                       every data lane and ``out_exp`` of the symbol unknown
four-state     first synthesis                         FOURSTATE FAIL: ``out_first`` and ``out_last`` unknown for
                                                       92 cycles after reset. The symbol is exact (3 beats, 0
                                                       errors), and every other control output is known
scan shift     placed database                         the written netlist does not compile (see Open items).
                                                       With the 521 clashing instances renamed in a copy: SCAN
                                                       SHIFT PASS, 8 chains, 15,996 flops, longest 2,260, 20,300
                                                       bits shifted out as shifted in
scan shift     own stitch of the first floorplan       SCAN SHIFT PASS, 8 chains, 15,989 flops, longest 2,259,
                                                       20,291 bits
scan shift     database after the tree of run r1       SCAN SHIFT PASS: 8 chains, 15,092 flops, longest 2,131,
               (``4_cts.odb``)                         19,140 bits shifted out as shifted in
clock skew     database after the tree of run r1       CLOCK SKEW PASS: core_clk 396.5 ps to 636.3 ps (skew 239.8
               (``4_cts.odb``), wires estimated        ps), ring_clk 241.2 ps to 307.2 ps (skew 66.0 ps)
Vt mix         synthesis after da34937                 VT PASS: SLVT 18.6% of 194,828 standard cells (36,183)
utilization    placed database                         UTILIZATION PASS: 52.79%, outline 309.150 x 236.520 um
                                                       (73,120.2 um2, 1.307:1), core 304.830 x 234.360 um
                                                       (71,440.0 um2)
clock skew     placed database                         CLOCK SKEW FAIL: no clock tree on either clock. Unbuffered,
                                                       core_clk reaches its sinks between 627 ps and 18,234 ps
SRAM power     placed database                         SRAM POWER PASS: lowest 2.830 mW (2.701 mW internal,
                                                       0.129 mW leakage), default activity
views          views of r4's final database (run v1)   VIEWS PASS: 13 views, 416 ports with pins (149 east M4, 104
                                                       north M5, 20 south M5, 143 west M4), supply pins VDD VSS on
                                                       M9, 1542 reserved M7 tracks open, 3084 own M7 tracks
                                                       obstructed, M1 to M6 obstructed; 6 hand-off SDCs with 4968
                                                       port delays as numbers and no file read; timing models at
                                                       slow, typical, fast without driving cells
views          views of the placed database of p4      VIEWS PASS: 6 views, 416 ports with pins, supply pins VDD
               (``3_place.odb``, 178,919 cells), no    VSS on M9, 1542 reserved M7 tracks open, 3084 own M7
               SPEF and no GDS                         tracks obstructed, M1 to M6 obstructed
views          views of the flow's first clock tree    the same line as for p4
               database (``4_cts.odb``), no SPEF and
               no GDS
============== ======================================= ===========================================================

The clock skew script was also run on a database made for the purpose from the placed one by a plain
``clock_tree_synthesis`` with default settings, only to see it pass: core_clk 633.5 ps to 1,297.8 ps (skew
664.3 ps), ring_clk 198.2 ps to 229.8 ps (skew 31.6 ps). These are not the block's figures, which come from the
flow's clock tree.

The data lanes of the four-state run after da34937 are unknown because of X pessimism in the netlist, not because
of a wrong value. The flops of ``u_wino_array.g_row[2]`` are pipeline data without reset, and they are never loaded in
this run, so they stay unknown. The bit of column 0 that the trace reaches does not depend on that row in this
mode, but the synthesized netlist computes it as NOR2 of b and not b (``_288722_`` with ``_288720_`` and
``_288721_``), which is 0 for either value of b and unknown in a four-state simulation. The unknown then reaches
the column's pipeline, the twiddle lane, the SRAMs and every output point. The first synthesis did not have this
structure.

Open items
----------

- ``out_first`` and ``out_last`` were loaded with the rest of the output register from the beat FIFO, whose
  entries have no reset. They now reset (commit 2238c98), and the run on synthesis s4 passes.
- The unknown data of the run after da34937 came from X pessimism in one mapped gate behind the never-used row 2
  of the module array. Synthesis s4 does not have that structure and gives known points. The design still relies
  on the mapper for this, since the rows' pipeline has no reset, so a later synthesis can bring it back.
- ``flow/scan_swap.tcl`` gives each scan-enable buffer the same name as the net it drives
  (``scan_enable_branch_N``, ``scan_enable_leaf_N``), which is not legal in a written Verilog netlist. The clock
  tree step renames every instance whose name is also a net's (``flow/cts_prepare.tcl``), so the netlists from
  the tree on compile, and scan shift passes on the database after the tree. The placed netlist keeps the
  clashing names.
- The specification sets targets for the clock tree (Clocking), not limits, so the clock skew check measures and
  does not judge them. The figures of r1 are discussed in ``runs/r1-first-route.rst``, those of the balanced tree in
  ``runs/t1-clock-tree.rst``.
- The SRAM power uses the default activity until an activity file of the workload on the netlist exists.
- The views of the routed block come from r4 (run v1), whose RTL predates the register-check change. No top has
  read them yet, and the shift SDCs leave the registers behind clock gates untimed in OpenSTA (integration note,
  Clocks and port timing).
- The RF-bus check grounds the coupling to the bus, which holds for a quiet bus only. A bus that switches against a
  block net would need crosstalk analysis, which the flow does not run. The hand-off timing model is still written
  from the SPEF without the bus.
