Design review
=============

Rows R1 to R10 and S1 to S5 are failing cases found against the requirements and the plan, each a concrete case
worked through both. Each row gives the failing
case, its severity, the fix that the design carries, and the test or run that covers it. Bench runs are named as
in the verification note, and ``make`` targets as in the README.

======= ======== ====================================================== ===================================================== ================================================
Id      Severity Failing case                                           Fix                                                   Covered by
======= ======== ====================================================== ===================================================== ================================================
R1      serious  A 3,240-point symbol followed by a 12-point symbol:    Each buffer has a busy flag, set when a result is     bench runs ``interleave``, ``backpressure``,
                 pass 1 of the short symbol overwrites results that the handed to the output stage and cleared by its last    ``workload`` (latency in sustained traffic)
                 output stage has not read yet.                         read. No pass writes a busy buffer. ``in_ready`` for
                                                                        the next symbol rises when the previous output
                                                                        starts.
R2      serious  A fixed downshift of ceil(log2 R) overflows 16 bits:   Headroom is ceil(log2 g) with g the worst gain of one ``make model`` (headroom and SQNR over 53
                 full-scale QPSK clipped and fell to 37.6 dB SQNR.      component, twiddle included. Saturation is counted.   lengths and three inputs), bench run ``special``
                                                                                                                              (worst-gain tone symbols)
R3      serious  ``rst_n`` falls between edges and the registered       Superseded by S2: ports and logic reset synchronously bench run ``core_reset``; ``make fourstate``
                 ``in_ready`` takes one more beat into a stage in       from one signal, and every clock-gate enable is ORed  (netlist, control outputs after reset)
                 reset; gated stages at reset get no edge.              with the reset.
R4      serious  After a core reset alone the core returns to default   Settings and sideband are copied at the first beat    bench runs ``core_reset``, ``ring_reset``,
                 settings while the ring keeps its registers; two       and travel with the symbol. After either reset the    ``registers`` (rounding change between
                 symbols in flight share one copy of settings.          ring slave sends its image again, and ``in_ready``    overlapping symbols), ``make test-ring``
                                                                        stays low after a core reset until it lands.
R5      serious  The platform's fakeram_256x64 model ORs each write     The project's own model overwrites and is named as    every bench run, ``make test-sram-model``
                 into the old word, so every pass that rewrites a word  the macro's model for RTL and netlist simulation.
                 fails.
R6      serious  LANES taken from the first cell count could be 5 or 6  LANES stays 4, and the specification derives why      synthesis record (cell count at LANES = 4)
                 and miss the scaled period, or 3 and miss latency.     other values miss.
R7      serious  An abstract that obstructs the reserved M7 tracks      The abstract obstructs M7 except the reserved         ``make check-floorplan`` (reserved tracks free
                 leaves none to the top router; power vias cover        tracks, and power cuts on M7 use only the free        in the DEF); ``make check-views`` (reserved
                 reserved tracks.                                       tracks.                                               tracks open in the abstract, no V6 or V7 on them)
R8      minor    An all-zero symbol shifts by 15 every pass and the     A largest output of zero gives a read shift of 0;     bench run ``special`` (all-zero symbols)
                 exponent wraps.                                        ``out_exp`` saturates.
R9      minor    With R0 and MY only, the south row's read pins face    ``buf_a`` uses MX and R180, ``buf_b`` R0 and MY.      ``make check-floorplan`` (orientation per row)
                 the core edge and the longest read wire is 108 um.
R10     minor    Adding 2 mW per macro on top of the Liberty power      IR counts each SRAM at its Liberty power from the     sign-off ``ir`` of run r4s (2.88 mW a macro on
                 counts 4.8 mW a macro.                                 workload, which covers 2 mW.                          average), ``make check-sram-power``
S1      serious  A core reset shorter than one ring clock period is     The core reset sets ``image_needed``, a core flop     ``make test-ring`` (short core reset), bench run
                 never seen by a ring slave that synchronizes the reset that stays set until the image lands, and the ring  ` `core_reset`` (short reset)
                 level, so no image is sent and ``in_ready`` stays low. slave sends the image while it is set.
S2      serious  ``in_ready`` and ``out_valid`` fall asynchronously     The reset synchronizer output passes two more flops,  structure of ``dft_precoder`` and ``in_stage``;
                 through the reset AND, into neighbours that still run. and ports and logic reset synchronously from that     bench run ``core_reset``
                                                                        signal, with no asynchronous gate on a port.
S3      serious  The rest of a symbol cut by a core reset is taken as a After a core reset, and whenever no symbol is open,   bench run ``core_reset`` (source not reset)
                 new symbol.                                            the input stage drops beats until one has
                                                                        ``in_first``. The interface note states that the
                                                                        IFFT must drop a partial symbol on a new
                                                                        ``out_first``.
S4      serious  Extraction leaves out the RF bus on the reserved M7    Close timing with the reserved tracks filled in a     ``make rf-coupling``. Carried: 21 endpoints of r4
                 tracks beside every M7 wire of the block, so timing    copy of the routed database and build the timing      (run r4rf) and 19 of r6c (run r6rf) newly miss
                 and the timing model are optimistic.                   model from it. The check fills every track with an    setup at SS, and one loses 42.6 ps. Closure must
                                                                        undriven minimum-width wire, extracts the copy and    pass the check on the final layout or keep 43 ps
                                                                        times SS and FF with it. The timing model is not      of SS setup margin behind nets with M7 wire, and
                                                                        built from it yet.                                    3 ps of hold margin at SS and FF (run record of
                                                                                                                              S4)
S5      serious  A ring reset during a settings transfer changes the    The crossing is driven from a holding register        ``make test-ring`` (ring reset in mid-transfer)
                 data while the core copies it, and mixes old and       without reset, loaded only while the handshake is
                 default bits.                                          idle, after a ring reset only once the synchronized
                                                                        acknowledge shows it idle.
======= ======== ====================================================== ===================================================== ================================================

Notes that bind the design:

- The word order of a layout decides whether passes conflict. The design uses residue-class reads in twin or chain
  order and sequential writes, whose steps are never a multiple of seven words. ``make model`` checks every access
  of every length.
- The memory organisation of the specification (twin and chain read orders, the output layout with words k and
  k + M/2) refines the plan's. Its bank-conflict and ordering properties rest on the model's exhaustive check.

Review of the specification
---------------------------

The memory organisation of the specification changed the plan's, so the specification and the interface note
were read again against the requirements, with the model at hand, looking for failing cases. Rows V1 to V9 are the
cases found. No fault was found in the access orders, the headroom bounds or the crossings.

======= ======== ====================================================== ===================================================== ================================================
Id      Severity Failing case                                           Fix                                                   Covered by
======= ======== ====================================================== ===================================================== ================================================
V1      serious  The LANES derivation said LANES = 5 fails on full-word The specification gives period and latency for        specification, section Lanes
                 writes, which a held point would solve, and did not    LANES 3 to 6 against the scaled bounds; 3 misses
                 show LANES = 3.                                        latency, 5 and 6 miss the period.
V2      serious  The interface said stream inputs go straight into      The interface states the gates between the stream     sign-off port budgets (timing), bench runs
                 flops, yet ``in_ready`` must fall in the cycle after   inputs and their flops, which the port budgets time.  ``workload`` and ``backpressure``
                 the last beat and ``out_ready`` must advance the
                 output register in the same cycle.
V3      minor    The third transfer after ``rst_n`` falls reached       ``in_ready`` and ``out_valid`` reset from the first   bench run ``core_reset``
                 logic already in reset.                                flop after the synchronizer, one edge ahead of the
                                                                        logic, so at most two transfers complete.
V4      minor    Busy-flag events and the sustained-traffic latency     The cycle budget states the events and gives the      bench run ``workload`` (latency and period in
                 were not stated as bounds; back-to-back output and     measured bounds, mixed lengths included.              sustained traffic), ``interleave``
                 pass 1 overlap adds up to 8 cycles.
V5      minor    The stated exponent range was wrong for a zero symbol  Stated: sum of headroom, 4 to 16.                     bench run ``special`` (zero symbols)
                 (out_exp equals the sum of headroom, up to 16).
V6      minor    60 dB SQNR is not a floor: a structured QPSK sequence  Listed as an open weakness of the 16-bit format in    ``make model`` prints it as a listed miss
                 gives 54.6 dB at 1,728 points and 22 lengths fall      the specification and the README.
                 below 60 dB.
V7      minor    Saturation, the ``out_exp`` clamp and the              Kept as watchdogs with the proof in the interface     coverage exclusions with that reason
                 bank-conflict counter can never fire.                  note.
V8      minor    Flops without reset were not listed.                   Listed in the interface note.                         ``make fourstate``
V9      minor    Counter widths, overflow, the event of each counter    Table of counter events in the interface note.        bench run ``registers``
                 and same-edge outcomes were missing.
======= ======== ====================================================== ===================================================== ================================================
