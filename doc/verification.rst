Verification of dft_precoder
============================

The block is tested at its ports by one self-checking SystemVerilog testbench, ``dft_precoder_tb``, run in
Verilator with ``--binary --timing``. The bench drives the two streams and the register ring, and compares every
output beat with vectors from the bit-exact model. It never looks inside the design, overrides no parameter, uses
no DPI and writes no file, so the same runs serve the RTL, the synthesized netlist and the final netlist.
``make bench`` builds it into ``build/bench`` and runs every run that ``design.json`` lists, with the seed that
sign-off uses, and the target fails if any run fails.

Vectors
-------

``model/vectors.py`` writes the vectors into ``tests/cases``. Each file holds the length M, the CONTROL setting
the symbol needs, the expected ``out_exp``, the expected number of saturated points, the M input points and the M
expected output points. There is a uniform random symbol for each of the 53 lengths, four full-scale QPSK symbols
of 3,240 points, the worst-gain sign patterns of 2,700, 3,000, 3,072 and 3,240 points, all-zero symbols of 12 and
3,240 points, two symbols with truncation, and a small-amplitude 60-point pair with renormalization on and off.

Seventeen symbols place the largest magnitude where a wrong comparison would change a read shift. In
``negative_0060`` and ``input_peak_0012_0`` to ``_7`` the largest input is a negative component between -16,383
and -8,192. In the twelve-point files it is the only component above 4,000 in magnitude, and it sits at a
different one of the eight component places of a beat in each file. In ``pass_peak_0012_0`` to ``_7`` the largest
output of the first pass is exactly -16,384 in one part, and the other part is 16,301 to 16,304. That output is
the sum of two equal input points, it comes once at each of the four points of a cycle and once with each part
negative. Taking the smaller part as the largest would raise the second pass's read shift by one, which changes
the output points.

The bench loads a file on first use and checks that it is complete. A missing or short file stops the run.
Before a symbol whose file needs another CONTROL value, the bench writes CONTROL and waits 22 ring cycles. That
allows two transfers of the register ring note (10 cycles each), since a write during a transfer goes out with the
next one.

The two small 60-point files are also sent with every component shifted left by 1 to 6 bits. The first read shift
takes up an exact left shift of the input, so the block must send the same output points with ``out_exp`` larger
by the shift. The model gives exactly this for both files and every shift.

How the bench checks
--------------------

A reference model of the input stage follows every accepted beat and applies the case table of the interface note
(Input stream). It knows which symbols must come out, in which order, with which ``in_rb`` and ``in_tag``, and
how many length errors the block must have counted. The output side then checks, in every cycle:

- every beat of every symbol against the file, bit for bit, together with ``out_first``, ``out_last``,
  ``out_exp``, ``out_rb`` and ``out_tag``;
- that a beat held by ``out_ready`` low stays unchanged with ``out_valid`` high;
- that no output appears without a symbol to explain it;
- that no idle cycle occurs inside a symbol while ``out_ready`` has stayed high since its first beat;
- the latency of every symbol against 3,400 cycles, in the runs that keep ``out_ready`` high.

``in_ready`` is checked against the rules of the interface note. It must be low in the cycle after a symbol's
last beat, and high whenever no complete symbol waits for its output (from the second cycle after the last one
started). While a complete symbol waits, ``in_ready`` may rise when the output stage starts that symbol:

- with ``out_ready`` high since the output was last empty, at most 9 cycles before the symbol's first beat (the
  output stage sends it at most 8 cycles after it starts);
- after a beat has been held, only while at most nine beats of earlier symbols are left to be sent, and then at
  most 9 cycles before the first beat once those beats have gone.

Around a core reset the bench ignores transfers at the first two ``clk`` edges after ``rst_n`` falls, then
requires ``in_ready`` and ``out_valid`` low, ``in_ready`` low for four edges after release, and ``in_ready`` high
again no later than 4 edges plus 10 ring cycles after release, with 4 edges of margin. The model drops every
symbol in flight and clears its counters, as the register ring note states for the core counters.

The ring side checks every message one ring cycle after it was sent: served messages with the register value and
ack set, all others unchanged. During a ring reset, messages meeting the third rising edge after ``ring_rst_n``
falls, and up to the fourth after it rises (the second in test mode), must be dropped. Status registers are read at
least 11 ring cycles after the last counted event, with the block idle. They must show the symbols sent, the length
errors (saturating at 65,535), the saturated points of the files, no bank conflict, the last exponent and no symbol
in flight.

The ``lengths`` runs send their lengths in ascending order. A symbol then never waits for the output of a longer
predecessor, and the latency figure is the block's own. Each symbol's latency is printed with it. For the SQNR,
these runs compute a double-precision DFT of each input and compare it with the received output scaled by
``out_exp``. A symbol below 60 dB fails the run.

Stimulus changes only on the falling edge of ``clk`` (and of ``ring_clk`` for the ring). In Verilator a process
woken by a rising edge can be seen by clocked logic at that same edge, so a source that drives there loses beats.
The ring clock starts 1.3 ns after time zero, so none of its edges meets a core edge.

Runs
----

Every run gets ``+period_ns`` for ``clk`` (1.0 ns). ``ring_clk`` runs at 5.0 ns in every run, and the
``power_up`` run also holds it low for 40 ``clk`` cycles at a time. ``scan_en`` and
``scan_in`` stay at 0, and ``test_mode`` rises only for the test-mode ring reset. Each run ends with
``BENCH PASS``, or prints ``BENCH FAIL`` with the cycle and the signals and stops with ``$fatal``. A watchdog stops a
run that exceeds its cycle budget, and the ``lengths`` runs have a budget of 50,000 cycles each.

The review cases are those of the design review note: R1 to R10 from the review of the plan, S1 to S5 from its
second review, and V1 to V9 from the review of the specification.

===================================== =================================================================== ================
Plusargs                              What the run does                                                   Review cases
===================================== =================================================================== ================
``+test=workload``                    five 3,240-point QPSK symbols back to back with ``out_ready`` high  R1, V2, V4
                                      and ``in_valid`` high whenever the block can take a beat
``+test=lengths +group=G``            G = 0 to 3: every fourth of the 53 lengths in ascending order,      R5
                                      back to back, bit-exact and SQNR checks, worst latency and stall
                                      cycles printed and bounded
``+test=interleave``                  3,240, 12, 3,240 and 24 points with different tags, so the short    R1, V4
                                      symbol runs beside the output of the long one
``+test=backpressure``                ten lengths with 30% input gaps and ``out_ready`` patterns from     R1, V2
                                      10% to 95% random, bursts and toggling every cycle
``+test=core_reset``                  a 20 ns core reset during output and input, with ring traffic, the  R3, R4, S1, S2,
                                      cut symbol continued by the source and a ring read at the first     S3, V3
                                      ring edge after release; a 2.6 ns reset between two ring edges with
                                      a first beat waiting from the start of the reset; a reset while the
                                      passes of a 1,080-point symbol run. CONTROL and SCRATCH must
                                      survive, and the settings must reach the symbols after the reset
``+test=ring_reset``                  a ring reset during a truncated 3,240-point symbol with ring        R4
                                      traffic, six messages from the first ring edge after release,
                                      default settings for later symbols, counters kept; a symbol
                                      accepted while the ring side is in reset, which keeps the core's
                                      settings; a ring reset in test mode, where the third edge serves
``+test=registers``                   reset values, SCRATCH patterns read in the cycle after the write,   R4, V9
                                      unmapped offsets and read-only registers, foreign and acknowledged
                                      messages, CONTROL bits, six CONTROL writes to an idle handshake,
                                      each followed 2.7 ring cycles later by a symbol that needs the new
                                      value, a rounding change while a 3,240-point symbol is in flight
                                      and the next one overlaps it, renormalization off and on, the
                                      shifted small symbols, length errors from an illegal ``in_rb`` and
                                      an early ``in_last``, and the length error count driven to
                                      saturation, also by two errors in one beat
``+test=special``                     the four worst-gain tones, the zero symbols, the symbols with a     R2, R8, V5
                                      placed largest magnitude, stray beats, ``in_rb`` of 0, 7, 271 and
                                      511, ``in_last`` early, missing and on the first beat, and
                                      ``in_first`` while a symbol is open
``+test=power_up``                    eight starts in which ``rst_n`` rises while the ring clock is held,
                                      so that the ring flops keep a state that their reset has not
                                      cleared, as at power-up: CONTROL written to 1 and then 3, the ring
                                      clock stopped 0 to 7 ring edges after the second write is served,
                                      both resets pulsed, a 12-point symbol offered from the core's
                                      release. ``in_ready`` must stay low until the ring side has left
                                      reset and sent its image, and the symbol must take CONTROL = 0
===================================== =================================================================== ================

R6, R7, R9, R10, S4, S5, V1, V6, V7 and V8 are not matters of the port bench. S5 and the short core reset of S1
are also run by ``make test-ring``.

For debugging, ``+trace`` prints the symbols as they enter, ``+probe_from=C +probe_to=D`` prints the stream
ports in every cycle from C to D, and ``+max_failures=N`` lets a run go on past the default of eight failures.

Figures
-------

============================ ============================================================================
Line                         Meaning
============================ ============================================================================
``FIGURE symbol_cycles N``   workload: largest distance between the first beats of consecutive symbols,
                             from the second pair on; fails above 4,250
``FIGURE latency_cycles N``  workload and lengths: worst latency from the edge of the last input beat to
                             the edge of the first output beat; fails above 3,400
``FIGURE stall_cycles N``    workload and lengths: bank conflicts read from EVENTS at the end plus idle
                             cycles inside a symbol with ``out_ready`` high; every such cycle also fails
============================ ============================================================================

The ``lengths`` runs also print the worst SQNR of the group.

Results
-------

The figures below are from the sign-off bench check (``signoff run signoff/dft_precoder.toml --only
lock,design,bench,coverage,mutants`` in the CI run r16f of commit 2e37272), which passed all 12 runs in 3.8 s
of simulation. The runs are named by their plusargs.

========================= ============= ============== ============ ========================
Run                       symbol cycles latency cycles stall cycles worst SQNR
========================= ============= ============== ============ ========================
test=workload             4,149         3,347          0
test=lengths,group=0                    3,347          0            65.07 dB at 1,500 points
test=lengths,group=1                    3,121          0            65.09 dB at 2,916 points
test=lengths,group=2                    3,108          0            64.36 dB at 1,944 points
test=lengths,group=3                    3,177          0            64.29 dB at 3,072 points
========================= ============= ============== ============ ========================

The longest lengths run ends at cycle 21,910. The latency of 3,347 cycles is that of the 3,240-point symbol, below
the specification's budget of 3,362. The symbol period of 4,149 cycles is below the budget of 4,164.

Coverage
--------

``signoff run ... --only coverage`` over all runs reaches 100% of the counted lines (1,921) and branches (850) in
run r16f.
On the RTL of the twiddle index copies (run ``s9_function``) it reaches 100% of 2,067 counted lines and 943
branches, with the same exclusions.
Without the exclusions below and the stimulus added for coverage, the runs reached 84.0% of lines and 76.1% of
branches, and almost all of the gap was in the twiddle table. The exclusions stand in ``signoff/dft_precoder.toml``,
each with its reason:

- 458 entries of the power-of-3 and power-of-5 twiddle tables that no legal length uses. The table index depends
  only on the length and the position in the pass, all 53 lengths run, and the model's pass geometry gives exactly
  these indices as unused.
- the default arms of the read state machine and of the two ``plan_rom`` tables, which no legal length reaches;
- the clamp of ``out_exp``, which the specification's exponent range never reaches;
- the saturation of the saturated-point count and the bank-conflict counter and its detector, because no model
  vector saturates and the access orders have no conflict for any length.

The saturation of the length error count and the reset synchronizer's test-mode bypass were reached by new
stimulus rather than excluded.

Mutants
-------

``signoff run ... --only lock,design,bench,coverage,mutants`` (run ``pipe_fn``, RTL of run s7 with the bench
and vectors described here) catches 28 of the 30 mutants drawn over all modules (the bar is 26) and 16 of the 20
control mutants (the bar is 14), so the check passes. The draw follows the text of each expression, and s7
rewrote parts of the Winograd array, the group assembly and serializer and the twiddle lane, so part of the set
is new. The same run on the RTL of r2 (``r2_function``, output stage without its clock gate) and of r3
(``r3_function``, the odd-term registers of ``wino_dft8`` as plain vectors) caught 28 of 30 and 17 of 20; the
survivors of r3 are the five listed below. On the RTL of the register-check change after r4 (run ``r5_function``)
it caught 28 of 30 and 17 of 20 again, with one control mutant drawn differently: the radix-2 clock gate always on
was not drawn, and ``u_bank_xbar.conflict`` stuck at 0 survives in its place. On the RTL of the twiddle index
copies (run ``s9_function``, commit 86a4d4b) it caught 28 of 30 and 17 of 20. That RTL changed expressions in the
serializer, ``addr_gen`` and the twiddle lane, so part of the draw moved: the capture counter's ``prior_back`` is
not drawn, and ``accept`` held at 1 as the load enable of ``length`` in ``addr_gen`` survives in its place
(control). No mutant drawn in the changed logic survived. Run r16f, on the RTL of commit 2e37272 with the
``power_up`` run, caught 28 of 30 and 17 of 20. Its survivors are five of those listed below: the lost reset of
``current``, the EVENTS read decode, ``prior_back``, the assembly slot's clock gate and ``conflict`` stuck at 0.

On the frozen RTL of commit 2c4f286, run ``mut2`` caught 27 and 16, and the run before it (``lead_function``) 23
and 15. Three additions to the bench catch four of the survivors of ``lead_function``, and each addition was seen
to fail on the mutant that it answers:

- The ``input_peak_0012`` symbols catch bit 13 of the negated input stuck at 0 in the magnitude of the parallel
  maximum in ``in_stage``. The mutant sits at one component place of a beat, and ``negative_0060`` missed it
  because that file has components beyond -8,192 at several places, so another place supplied the largest value.
- The ``pass_peak_0012`` symbols catch bit 7 of the real part inverted in the ones' complement that orders the
  two parts in lane 3 of ``twiddle_lane``. The lane then takes 16,302 as larger than -16,384, and the second pass
  reads with a shift of 1 instead of 0.
- The CONTROL writes to an idle handshake in the ``registers`` run catch the ``image_needed`` synchronizer stuck
  at 1 and ``config_dirty`` never cleared. With either one, the ring side starts a new transfer whenever the
  handshake is idle. A write then usually meets a transfer that is already running and waits for the next one, so
  it can land about six ring cycles after the write instead of within two.

The clock gate test pin held at 0 is set aside by the tool's rule for clock gate test pins, because the sign-off
configuration holds ``test_mode`` at 0 as an input for inserted scan. The survivors of ``r3_function``, with the
reason that no port test reaches them:

- the lost core reset of ``current`` in ``group_serializer``. Every pass starts with a restart that clears it,
  and no call can be emitted before that restart.
- the EVENTS read decode in ``ring_slave``. EVENTS reads 0 for every input. A point can saturate only in the
  untwiddled radix-4 last pass, whose gain bound is exact, and only when two of its input components are -32,768.
  A component of -32,768 reaches only the first pass, because no read shift produces it. The access orders have
  no bank conflict.
- the capture counter loading ``prior_back`` in every cycle (control). ``prior`` holds its value through a pass.
- an assembly slot's clock gate without the reset (control). The slot register has no reset and is read only
  under a valid flag that has one.
- the radix-2 clock gate always on (control, r3 only), which costs only power.
- ``u_bank_xbar.conflict`` stuck at 0 (control, r5 only). The access orders have no bank conflict for any length
  (model check of every access), so the flag never rises.
- ``accept`` held at 1 as the load enable of ``length`` in ``addr_gen`` (control, ``s9_function``). The register
  then follows the input stage's length of the last complete symbol in every cycle. That value changes only when
  the next symbol's input is complete, and a symbol's input can start only when the output of the one before has
  started, after the last pass that reads ``length`` through the plan table. ``out_length_index``, the other reader,
  drives no port.

Checking the checks
-------------------

Before the RTL existed, the bench was run against a throwaway behavioural stand-in that looks its outputs up in
the same files. Each check was seen to fail on a deliberately wrong stand-in: a flipped output bit, a wrong
exponent, tag or ``in_rb``, a missing ``out_last``, 100 extra cycles of latency, an idle cycle inside a symbol, a
beat changing or ``out_valid`` falling under back-pressure, settings copied at the last beat instead of the first,
a missed length error, ``in_first`` ignored while a symbol is open, ``in_ready`` early, late, dipping or stuck low
after reset, ``in_ready`` or ``out_valid`` not reset, a wrong symbol counter, a bank conflict, noise that drops
the SQNR to 14 dB, a corrupted foreign ring message, a message forwarded during ring reset, and a symbol that
never comes out (watchdog).

The later checks were seen to fail on altered copies of the RTL: an output FIFO of 32 beats (``in_ready`` high
with 20 earlier beats left), ``out_valid`` reset one edge late (caught at the third edge after ``rst_n`` falls),
a length error count that wraps when two errors meet 65,534, and a reset synchronizer without the test-mode bypass.
``power_up`` was seen to fail on the ring slave of commit 188eb2b, whose requests reset only synchronously:
``in_ready`` rose before the ring side had left reset, and the symbol left with ``out_exp`` 4 instead of 3, taken
with CONTROL = 3.
Built with ``--assert``, every run also checks the RTL's assertions. The serializer's assertions on the twiddle
base taken a cycle ahead (``base_of_landing``, ``base_of_newest`` and ``base_of_held``) pass in all eleven runs of
synthesis s9's RTL, and each of the first two was seen to fail in the pass bench on a copy of the RTL that took the
wrong store for its case.
The mutant runs above add 37 more failing designs.

What is not checked
-------------------

- The value of the symbols-in-flight field while symbols are in flight (only 0 at rest).
- Saturation, since no vector saturates in the model, and the wrap of the 16-bit symbol count.
- The exact cycle on which a CONTROL write lands in the core. A write to an idle handshake must have landed 2.7
  ring cycles later, and any other write within two transfers.
- The asynchronous clear of ``status_request`` in ``ring_slave``. Without it a ring side that no reset has
  cleared can start a status snapshot, which the core answers, but the ring side's copy is reset afterwards, so
  no port shows it. ``power_up`` passes on a copy of the RTL without that clear.
- Scan shift in the bench (``scan_en`` stays low). It is checked on the stitched netlist by ``make scan-shift`` (the project checks note).

Planned timing check
--------------------

The reserved M7 tracks are empty when the block is extracted but carry the modem's RF interface bus, one pitch
from every M7 wire of the block (specification, Floorplan). The planned check fills every reserved track with a
wire in a copy of the routed database, extracts that copy, and closes setup and hold with the coupling to those
wires, with the neighbours switching against the victim. The timing model is then built from that extraction.
The check needs a routed database and is not built yet. It is listed as open in the README.
