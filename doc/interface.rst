Interface of dft_precoder
=========================

The block takes symbols of M = 12 x ``in_rb`` complex points on a 128-bit input stream, computes their DFT and
sends the result, with one block exponent a symbol, on a 128-bit output stream. Both streams run on ``clk``.
Settings and status sit behind a register ring slave on ``ring_clk``. This note gives what is seen at the ports
and registers. The algorithm, the pass plan and the cycle budget are in the specification (DFT transform
precoder specification).

Ports
-----

============== ===== ===== ========== ==========================================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==========================================================
clk            in    1     --         core clock, 1.0 GHz
rst_n          in    1     --         core reset, active low, asserted asynchronously
in_valid       in    1     clk        input beat valid
in_ready       out   1     clk        input beat accepted when in_valid and in_ready are high
in_data        in    128   clk        four points, point p in bits 32p+31:32p, I in the upper 16 bits
in_first       in    1     clk        first beat of a symbol
in_last        in    1     clk        last beat of a symbol
in_rb          in    9     clk        resource blocks, M = 12 x in_rb, sampled with in_first
in_tag         in    2     clk        carrier tag, sampled with in_first
out_valid      out   1     clk        output beat valid
out_ready      in    1     clk        output beat taken when out_valid and out_ready are high
out_data       out   128   clk        four points, same packing as in_data
out_first      out   1     clk        first beat of a symbol
out_last       out   1     clk        last beat of a symbol
out_exp        out   6     clk        signed block exponent of the symbol, on every beat
out_rb         out   9     clk        in_rb of the symbol, on every beat
out_tag        out   2     clk        in_tag of the symbol, on every beat
ring_clk       in    1     --         register ring clock, 200 MHz, asynchronous to clk
ring_rst_n     in    1     --         ring reset, active low, asserted asynchronously
ring_in_*      in    51    ring_clk   ring message in (valid, write, ack, addr[15:0], data[31:0])
ring_out_*     out   51    ring_clk   ring message out, same fields
scan_en        in    1     clk        scan shift enable, 0 in functional mode
test_mode      in    1     clk        test mode, 0 in functional mode
scan_in        in    8     see note   scan chain inputs, chains 0 to 6 on clk and chain 7 on ring_clk
scan_out       out   8     see note   scan chain outputs, same clocks as scan_in, 0 while scan_en is low
============== ===== ===== ========== ==========================================================

``clk`` and ``ring_clk`` may have any phase. The bounds counted in ``ring_clk`` cycles hold with ``clk`` at 1.0 GHz
and ``ring_clk`` within 10% of 200 MHz.

``scan_en`` and ``test_mode`` are static: they must be held at 0 in functional operation and change only between
tests. In functional operation ``scan_out[k]`` is 0, since the stitch gates it with ``scan_en``.

Every stream output is driven by a flop. The stream inputs reach flops through a few gates only: ``in_valid``,
``in_first``, ``in_last`` and ``in_rb`` also drive the port-side beat count that decides ``in_ready``, and
``out_ready`` enables the output register and the beat FIFO. These gates sit at the edge of the block, and the
port budgets (400 ps for the input stream, 520 ps for the output stream, both ways) are timed with them. Points
are two's complement, I and Q 16 bits each.

Input stream
------------

A beat is transferred on a rising edge of ``clk`` with ``in_valid`` and ``in_ready`` high. A symbol is M/4
beats: point n of the symbol is point n mod 4 of beat n div 4. The first beat carries ``in_first``, and
``in_rb`` and ``in_tag`` are read on that beat only. ``in_valid`` may drop between beats at any time.

``in_ready`` is high while the block waits for a symbol or is taking one, and low otherwise. It falls in the cycle
after the last beat of a symbol and rises again when the output of the previous symbol starts, so the input of
symbol n+1 runs beside the output of symbol n. It is low while both buffers are busy and during and after a core
reset until the register image has reached the core. The wait is not a stall of the block.

The output stage starts a symbol once at most nine beats of earlier symbols remain to be sent (its eight-beat FIFO
and the output register). ``in_ready`` rises no later than the previous symbol's first output beat, and that beat
follows at most 8 cycles after the rise, or after the earlier beats have gone.

The valid lengths are the 53 values M = 12 x 2^a 3^b 5^c up to 3,240, that is ``in_rb`` in
{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40, 45, 48, 50, 54, 60, 64, 72, 75, 80,
81, 90, 96, 100, 108, 120, 125, 128, 135, 144, 150, 160, 162, 180, 192, 200, 216, 225, 240, 243, 250, 256, 270}.

The input stage handles the following cases exactly as stated:

+--------------------------------------------+---------------------------------------------------------------------+
| Case                                       | Outcome                                                             |
+============================================+=====================================================================+
| beat without ``in_first`` while no symbol  | accepted and dropped (this includes the rest of a symbol that a     |
| is open                                    | core reset cut, since the mapper is not reset with the block)       |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_first`` while ``in_ready`` is low     | no transfer, nothing happens                                        |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_first`` with an ``in_rb`` outside the | the beat and the rest of the symbol up to the next ``in_first`` are |
| list                                       | accepted and dropped; the length error count rises by one           |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_first`` while a symbol is open        | the open symbol is dropped, the length error count rises by one,    |
|                                            | and the beat starts a new symbol                                    |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_last`` before beat M/4                | the symbol is dropped with this beat, the length error count rises  |
|                                            | by one, and beats are dropped up to the next ``in_first``           |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_last`` low on beat M/4                | the symbol is complete and is processed, the length error count     |
|                                            | rises by one, and beats are dropped up to the next ``in_first``     |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_first`` and ``in_last`` on one beat   | the beat is dropped as in the row for an early ``in_last``, since   |
|                                            | M/4 is at least 3                                                   |
+--------------------------------------------+---------------------------------------------------------------------+
| ``in_first`` and ``in_last`` on one beat   | the beat and the rest of the symbol are dropped, and the length     |
| with an ``in_rb`` outside the list         | error count rises by one (by two while a symbol is open)            |
+--------------------------------------------+---------------------------------------------------------------------+
| a first beat that is dropped itself        | the open symbol is dropped too, and the length error count rises by |
| (outside list or ``in_last``) while a      | two                                                                 |
| symbol is open                             |                                                                     |
+--------------------------------------------+---------------------------------------------------------------------+

A dropped symbol produces no output and leaves ``in_ready`` high.

Output stream
-------------

A symbol leaves as M/4 beats in natural order: output point k is point k mod 4 of beat k div 4. The first beat
carries ``out_first`` and the last ``out_last``. ``out_exp``, ``out_rb`` and ``out_tag`` hold on every beat of the
symbol. With X the DFT of the input points x (X[k] is the sum of x[n] exp(-2 pi j n k / M)), out_data
approximates X[k] / 2^out_exp. ``out_exp`` is a signed 6-bit value and saturates at -32 and +31.

``out_data`` and the sideband are held while ``out_valid`` is high and ``out_ready`` is low, including on the
last beat. The block inserts no idle cycle inside a symbol while ``out_ready`` has stayed high since the
symbol's first beat was offered. Otherwise idle cycles may occur. Back-pressure delays the first pass of the next symbol (its buffer is
still being read) but never loses or reorders points.

Symbols leave in the order they arrived, each with the settings (rounding, renormalization) that held in the
core when its first beat was accepted, and with its own ``in_rb`` and ``in_tag``.

Timing of a symbol
------------------

Latency is counted from the edge that transfers the last input beat of a symbol to the edge that transfers
its first output beat, with ``out_ready`` high. It is at most 3,400 cycles for every length. The latency column of
the pass plan holds for a symbol alone or after one no longer than itself. After a longer symbol the first pass
also waits for that symbol's output to leave its buffer, and the latency stays within 3,400 cycles. For 3,240
points the
specification's budget is 3,362 cycles, and the testbench measured 3,347 (``workload`` and ``lengths`` runs,
README). In sustained traffic of 3,240-point symbols with ``out_ready`` high, a symbol enters every 4,149 cycles
in the ``workload`` run, against a budget of 4,164 and a bound of 4,250. A bank conflict would need a stall cycle, and the design has no stall path, so the stall count
is zero by construction. The bank-conflict counter in the status registers counts any such event.

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. Each domain enters reset asynchronously through its reset
synchronizer, followed by two more flops, and the flops of the domain reset synchronously from the second of
them. In the core, ``in_ready`` and ``out_valid`` reset from the first of the two, one edge earlier (below). In
the ring domain the logic resets from the second, and ``ring_out_valid`` is held low from it. The two ring-side
requests to the core (CONTROL image and status snapshot) clear asynchronously from the synchronizer as well, so
that they are low from the moment ``ring_rst_n`` falls.

At power-up both resets are low and may rise in either order. ``in_ready`` stays low until the ring slave, out of
its own reset, has sent its default image, so the first symbol takes CONTROL = 0.

Core reset alone (``rst_n`` low, ring running):

- Up to two more transfers can complete on each stream, at the first two ``clk`` edges after ``rst_n``
  falls. ``in_ready`` and ``out_valid`` are reset by the first of the two flops after the reset synchronizer,
  one edge before the rest of the logic, so both transfers reach logic that is still running. They belong to
  symbols that the reset aborts. From the second edge on, ``in_ready`` and ``out_valid`` are low until after
  release.
- Every symbol in flight is dropped. The ring registers keep their values.
- After ``rst_n`` rises, the core leaves reset four ``clk`` edges later. ``in_ready`` then stays low until the
  ring slave has sent its whole register image again and it has landed in the core, which takes at most 10
  ``ring_clk`` cycles. The core reset is seen by the ring side however short it is, because it sets a flag in
  the core that stays set until the image lands.
- The input stage then drops beats until one has ``in_first``.
- The IFFT side must drop a partial symbol when a new ``out_first`` arrives. The block never sends one after a
  reset, but the partner may have taken part of an aborted symbol.

Ring reset alone (``ring_rst_n`` low, core running):

- The ring registers return to their reset values, ``ring_out_valid`` is low, and ring messages that arrive
  are dropped while the ring domain is in reset.
- Symbols already started finish with the settings they took. After release the ring slave sends its default
  image to the core, and symbols whose first beat is accepted after it has landed take the defaults.
- The core's status counters are not reset. The ring side's copies of them are refreshed after release.

Flops without reset
-------------------

Every flop resets synchronously from its domain's reset, or asynchronously as given under Resets, except the
following, which need no reset because a reset value would never be read:

- the data flops of the streams (the input beat register and ``out_data``, ``out_exp``, ``out_rb``, ``out_tag``;
  ``out_first`` and ``out_last`` do reset), the memories' address and data registers, the assembly registers, the
  modules' pipeline data and the beat FIFO, whose contents are read only under a valid flag that is reset;
- the ring's forwarding flops other than ``ring_out_valid`` (``ring_out_write``, ``ring_out_ack``,
  ``ring_out_addr``, ``ring_out_data``), which a ring node reads only under ``ring_out_valid``;
- the flops of ``sync_2ff`` and ``reset_sync``, and the acknowledge flops of the core side of the crossings, which
  follow the synchronized request;
- the ring side's holding register of the CONTROL image (case S5 of the design review), loaded only while the
  handshake is idle;
- the core's copy of CONTROL, which is loaded by the first image after reset. ``image_needed`` keeps
  ``in_ready`` low until then, so no symbol reads it before.

Scan
----

Every flop except those of the two reset synchronizers and the two ring-side requests, which reset
asynchronously, is an ASAP7 scan flop, and the flow stitches them into 8 chains after placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``ring_clk``. Each ``scan_out[k]`` is the AND of ``scan_en`` and the last flop of chain k, so the port
shows the chain only while ``scan_en`` is high.

============ ========= =========== ===============================================================================
Mode         scan_en   test_mode   scan_out[k]
============ ========= =========== ===============================================================================
functional   0         0           0
shift        1         1           the last flop of chain k, which after n shift edges holds the first bit shifted in,
                                   inverted when the chain has an odd number n of flops
capture      0         1           0
============ ========= =========== ===============================================================================

The scan flops have only an inverted output, so every flop of a chain inverts and the gate does not. The chain
lengths, and with them the polarity of each chain, are set by the layout, and ``make scan-shift`` prints them for a
netlist. The first bit of an unload appears once ``scan_en`` is high, before the first shift edge. The RTL ties
``scan_out`` to 0, the value of the gated port in functional operation.

Status counters
---------------

+---------------------------------+--------------------------------------------------+------------------------------+
| Counter                         | Event                                            | Width and overflow           |
+=================================+==================================================+==============================+
| symbols sent (SYMBOLS[15:0])    | transfer of a beat with ``out_last``             | 16 bits, wraps               |
+---------------------------------+--------------------------------------------------+------------------------------+
| length errors (SYMBOLS[31:16])  | each case of the input table that names it       | 16 bits, saturates           |
+---------------------------------+--------------------------------------------------+------------------------------+
| saturated points (EVENTS[15:0]) | a pass output point with either component        | 16 bits, saturates           |
|                                 | clipped                                          |                              |
+---------------------------------+--------------------------------------------------+------------------------------+
| bank conflicts (EVENTS[31:16])  | a cycle with two requests to one bank, whatever  | 16 bits, saturates           |
|                                 | their rows                                       |                              |
+---------------------------------+--------------------------------------------------+------------------------------+
| last exponent (EXPONENT[5:0])   | ``out_exp`` of the beat with ``out_last``        | 6 bits                       |
+---------------------------------+--------------------------------------------------+------------------------------+
| symbols in flight               | symbols handed from the input stage to the       | 8 bits                       |
| (EXPONENT[15:8])                | passes whose last beat has not been sent         |                              |
+---------------------------------+--------------------------------------------------+------------------------------+

Each counter changes within 4 ``clk`` cycles of its event at the ports, and a symbol counts in flight from at
most 8 cycles after the transfer of its last input beat. The counters live in the core and are not reset by a
ring reset. An illegal ``in_rb`` does not open a symbol, so
the beats that follow it up to the next ``in_first`` are dropped without a further error. A first beat accepted on
the edge on which a new CONTROL image lands in the core, or later, takes the new settings.

Saturation and bank conflicts cannot occur in the design: every pass's gain stays below its headroom bound or, in
the one untwiddled radix-4 pass whose bound is exact, reaches exactly 32,767, and the access orders are free of
conflicts by construction. Both counters are kept as watchdogs.

Register ring
-------------

.. include:: interface_ring.rst

Concurrent requests
-------------------

The table lists every place where two requests can meet on one register, buffer or handshake, and what happens.
The ring delivers at most one message a cycle, so two ring messages never meet in one cycle.

+------------------------------------------------+----------------------------------------------------------------+
| Case                                           | Outcome                                                        |
+================================================+================================================================+
| a ring read of a register in the cycle after a | returns the new value                                          |
| write to it                                    |                                                                |
+------------------------------------------------+----------------------------------------------------------------+
| a CONTROL write on the ``ring_clk`` edge on    | the transfer carries the old CONTROL value; the write still    |
| which a configuration transfer starts          | marks the image as changed, so the next transfer carries the   |
|                                                | new value                                                      |
+------------------------------------------------+----------------------------------------------------------------+
| a CONTROL write during a transfer              | sent in the next transfer; a write of the value that CONTROL   |
|                                                | holds starts none                                              |
+------------------------------------------------+----------------------------------------------------------------+
| two CONTROL writes before a transfer starts    | the transfer carries the last value, even where it equals the  |
|                                                | value in the core                                              |
+------------------------------------------------+----------------------------------------------------------------+
| a read of CONTROL during a transfer            | returns the ring-side value; no register shows the value in    |
|                                                | use in the core                                                |
+------------------------------------------------+----------------------------------------------------------------+
| a status register read on the ``ring_clk``     | returns the previous snapshot; the read in the next cycle      |
| edge on which a snapshot is copied             | returns the new one                                            |
+------------------------------------------------+----------------------------------------------------------------+
| a core counter event on the ``clk`` edge on    | the snapshot holds the count before the event, which appears   |
| which the core captures a snapshot             | in the next snapshot                                           |
+------------------------------------------------+----------------------------------------------------------------+
| configuration and status handshakes            | independent, with their own registers and synchronizers; the   |
|                                                | order of their phases is free                                  |
+------------------------------------------------+----------------------------------------------------------------+
| a CONTROL image landing in the core on the     | the symbol takes the new settings; a first beat accepted one   |
| edge on which a first beat is accepted         | edge earlier takes the old ones                                |
+------------------------------------------------+----------------------------------------------------------------+
| a CONTROL write while a symbol is in flight    | the symbol keeps the settings it took at its first beat        |
+------------------------------------------------+----------------------------------------------------------------+
| a core reset on the edge on which an image is  | the core's copy takes the image and ``image_needed`` stays     |
| taken                                          | set, so the ring side sends the image again                    |
+------------------------------------------------+----------------------------------------------------------------+
| ring messages while the ring domain is in      | dropped; writes change no register                             |
| reset                                          |                                                                |
+------------------------------------------------+----------------------------------------------------------------+
| a read and a write of one bank in one cycle    | cannot occur: in every cycle one buffer is only read and the   |
|                                                | other only written (below)                                     |
+------------------------------------------------+----------------------------------------------------------------+
| two requests to one bank in one cycle          | cannot occur for any legal length (model check of every        |
|                                                | access); if it did, the bank would take the OR of both rows    |
|                                                | and write data, write if either request writes, and count the  |
|                                                | cycle in EVENTS[31:16]                                         |
+------------------------------------------------+----------------------------------------------------------------+

The buffers have one writer at a time. The input stage is granted a buffer when the passes of the previous
symbol have written their last word, and the passes of a symbol start when its input is complete, so input
writes and pass writes never overlap. A pass starts only after the previous pass has written its last word,
and the first pass of a symbol waits until the buffer it writes holds no unread result, so the output stage
reads a buffer only while no pass reads or writes either buffer. In a cycle the block therefore either reads
one buffer and writes the other for a pass, or writes the input into one buffer while the output stage reads
the other. Inside one buffer, the two words that a pass or the input stage writes in a cycle, the two words
that a pass reads, and the four points that the output stage reads lie in different banks (specification,
Buffers and banking). A write cycle of a bank returns the old word.

Hand-off views
--------------

``make views`` writes them from the ECO stage's result:

================================= ===============================================================================
File                              Contents
================================= ===============================================================================
``dft_precoder.lef``              abstract: outline, pins and obstructions
``dft_precoder.v``                netlist without taps, fillers and decaps
``dft_precoder.spef``             parasitics extracted with the platform's extraction rules
``dft_precoder.gds``              layout, a copy of the ECO stage's ``6_final.gds``
``dft_precoder_CORNER.lib``       late timing model, for max paths, functional mode
``dft_precoder_CORNER_early.lib`` early timing model, for min paths, functional mode
``func_CORNER.sdc``               functional constraints, every port delay a number
``shift_CORNER.sdc``              scan shift constraints, every port delay a number
================================= ===============================================================================

CORNER is ``slow`` (SS libraries, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) or ``fast`` (FF, 0.77 V,
0 C).

The abstract has the signal pins on M4 (west and east edges) and M5 (north and south edges), and the supply pins
``VDD`` and ``VSS`` as the M9 stripes of the grid. M1 to M6, M8 and M9 are obstructed over the whole outline
except for a cut-out of one track pitch around each pin. On M7 each of the block's own tracks is obstructed over
the full height at the wire width of 0.032 um. Every third M7 track (x = 0.144 + 0.192 k um from the block's
origin) is left open, with the M7 spacing of 0.032 um to the obstructions on either side, so the top can route the
RF interface bus on these tracks. The integration note (Placement) gives the placement grid that puts them on
the top's M7 tracks. An obstruction wider than 0.033 um counts as wide metal and needs 0.072 um of
spacing, so one stripe over two own tracks would close the reserved track between them.

OpenROAD's global router widens the obstructions of a macro by the layer spacing, counts M7 over the block as
blocked and takes nets around the block. The bus therefore needs route guides of its own over the block, or
pre-routed wires.

Each raw timing model is written by ``write_timing_model`` in an OpenROAD session of its own with only its
corner's libraries loaded, because with several corners loaded the fast model takes the slow clock-to-output
times. The SRAM has one typical view at every corner, derated in ``func.sdc``. The session reads the SPEF and then
the corner's functional SDC with propagated clocks, so the models carry the block's clock insertion delay. The
driving cells are left out, since ``write_timing_model`` would fold the driver of the clock port into every arc
and the top would count its own driver on top of it. The late and early models are the raw model calibrated
against the block's flat timing with the SDC's derates, port by port (integration note, Timing models), so they
carry the derates and the top puts none on the block. ``scan_en`` and ``test_mode`` are held at 0 in functional
mode, which also holds ``scan_out`` at 0, so none of these ports has an arc. Shift timing across the boundary
needs the netlist, the SPEF and ``shift_CORNER.sdc``.

The platform has one set of extraction rules, so a single SPEF serves every corner. The hand-off SDCs are written
with each port delay as a number, the clock arrival at the register that the project's SDC names already added,
and source no file; the project's own constraints keep using the sign-off tool's ``sdc.tcl``.

The views for chip integration, and what the top needs to place, connect and time the block, are in the
integration note (Integration of dft_precoder).
