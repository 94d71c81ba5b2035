The ring slave sits on the control ring and runs on ``ring_clk`` alone. Every message passes through one register
stage, so a message that enters on ``ring_in_*`` at one rising edge leaves on ``ring_out_*`` at the next. The slave
answers messages for its own page (0xD000 to 0xD0FF) and passes all others on unchanged.

Messages
~~~~~~~~

A message is one ``ring_clk`` cycle with ``ring_in_valid`` high. The fields of a cycle with valid low carry no
meaning.

====== ===== ================================================================
Field  Width Meaning
====== ===== ================================================================
valid  1     a message is present
write  1     1 for a write, 0 for a read
ack    1     set by the slave that served the message
addr   16    register address, the page in addr[15:8] and the offset in addr[7:0]
data   32    write data, or read data once the message has been served
====== ===== ================================================================

The slave serves a message when valid is high, ack is low and addr[15:8] is 0xD0. A served write updates the
register at addr[7:0] if it is writable, and leaves with ack set and its data unchanged. A served read leaves with
ack set and the register value in data. Offsets without a register read 0 and ignore writes, and writes to
read-only registers are ignored as well. Both are still acknowledged. Messages that arrive with ack set, and
messages for other pages, leave exactly as they came.

A read in the cycle after a write to the same register returns the new value.

Registers
~~~~~~~~~

====== ======== ====== ========== ==========================================================================
Offset Name     Access Reset      Fields
====== ======== ====== ========== ==========================================================================
0x00   ID       RO     0x44465431 [31:0] block identifier ("DFT1" in ASCII)
0x01   CONTROL  RW     0          [0] round_mode (0 round half up, 1 truncate),
                                  [1] renorm_off (1 the output stage does not renormalize)
0x02   SYMBOLS  RO     0          [15:0] symbols sent, [31:16] length errors
0x03   EVENTS   RO     0          [15:0] saturated points, [31:16] bank conflicts
0x04   SCRATCH  RW     0          [31:0] free for software
0x05   EXPONENT RO     0          [5:0] ``out_exp`` of the last symbol sent, [15:8] symbols in flight
====== ======== ====== ========== ==========================================================================

Bits not listed read 0. CONTROL and SCRATCH are held in the ring domain. The read-only status registers show
the ring side's copy of core counters, described below.

Crossings to the core
~~~~~~~~~~~~~~~~~~~~~

Two four-phase request and acknowledge handshakes connect the ring side to the core. Each control signal passes
through a two-flop synchroniser in the receiving domain, and the data words are taken only with an enable that
follows from those synchronisers.

==================== ====== ======== ===================================================================
Signal               From   Clock    Meaning
==================== ====== ======== ===================================================================
config_request       ring   ring_clk an image is offered in config_image
config_image[1:0]    ring   ring_clk holding register for CONTROL[1:0], without reset
config_acknowledge   core   clk      the offered image has been taken
image_needed         core   clk      the core has been reset and has not received an image since
status_request       ring   ring_clk a snapshot of the core counters is wanted
status_acknowledge   core   clk      a snapshot is waiting in status_image
status_image[77:0]   core   clk      snapshot, packed as SYMBOLS [31:0], EVENTS [63:32], ``out_exp`` [69:64]
                                     and symbols in flight [77:70]
==================== ====== ======== ===================================================================

The core uses the outputs ``config_round_mode`` and ``config_renorm_off``, which change only when an image is
taken, and ``image_needed``, which holds ``in_ready`` low.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A transfer runs in four steps:

1. The ring side starts when config_request is low, its synchronised config_acknowledge is low, and CONTROL has
   changed since the last transfer or the synchronised image_needed is high. On that edge it copies CONTROL into
   config_image and raises config_request.
2. The core takes config_image on the first ``clk`` cycle in which its synchronised request is high and
   config_acknowledge is still low. On the same edge it raises config_acknowledge and clears image_needed.
3. The ring side drops config_request when it sees the acknowledge.
4. The core drops config_acknowledge once it sees the request low. The ring side starts no new transfer, and leaves
   config_image alone, until it sees the acknowledge low again.

config_image is therefore stable from the moment it is offered until the acknowledge has returned low, and every
capture in the core sees a settled value.

config_request and status_request also clear asynchronously from the ring's reset synchronizer. They are low from
the moment ``ring_rst_n`` falls until the ring logic has left reset, because the core acts on them as soon as its
own reset has ended, which can be first. At power-up the other ring flops start unknown and keep that state until
the third ``ring_clk`` edge, so without the clear an image that the ring side never loaded could be taken. For
the same reason the ring side loads no image while its synchroniser holds the requests clear, so that a ring
reset that cuts a transfer short leaves config_image as offered while the core may still take it.

The core's flops that cross to the ring need no such clear. At power-up the core logic resets within four ``clk``
edges, and the ring side acts on its synchronisers only after its own reset, at the fifth ``ring_clk`` edge at the
earliest, on samples taken two ring periods or more after power-up. With the nominal clocks a transfer takes about six ``ring_clk`` cycles,
and the value of a CONTROL write is in the core within 10 ``ring_clk`` cycles of the write. A write of the value
that CONTROL already holds starts no transfer. A write during a transfer is sent in the next one.

The core copies round_mode and renorm_off into the context of a symbol when it accepts the symbol's first beat
(``in_first``). A CONTROL write while a symbol is in flight therefore never changes that symbol. It is taken by
the first symbol whose first beat is accepted after the new image has landed, so a setting that must apply from a
given symbol has to be written at least the transfer time above before that symbol's first beat.

Status snapshots
~~~~~~~~~~~~~~~~

The status handshake runs all the time. The ring side raises status_request whenever the request and its
synchronised acknowledge are both low. The core captures all six counters into status_image on the first cycle
in which it sees the request, and raises status_acknowledge. When the ring side sees the acknowledge, it copies
status_image into its readable copy and drops the request. A new snapshot lands about every six ``ring_clk``
cycles, and a change of a core counter can be read on the ring within 10 ``ring_clk`` cycles of the change
(Status counters gives when a counter changes).

The readable copy changes on one ``ring_clk`` edge, all 78 bits together. A read of a status register during an
update therefore returns its fields from either the previous or the new snapshot, never a mix. Two status
registers read in separate messages can come from different snapshots, for example SYMBOLS from one and EVENTS
from the next.

Reset of the ring side
~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` enters the ring domain through its reset synchroniser and two more flops, as given under Resets
above. config_request and status_request clear as soon as ``ring_rst_n`` falls (see Configuration transfer).
Seen from the ring ports:

- The messages at the first two rising edges of ``ring_clk`` after ``ring_rst_n`` falls are still served. From
  the third edge on, ``ring_out_valid`` is low and incoming messages are dropped.
- After ``ring_rst_n`` rises, the messages at the next four rising edges are dropped and the message at the fifth
  is served. In test mode the reset synchroniser is bypassed, and the third edge serves.

A ring reset alone has these effects:

- CONTROL and SCRATCH return to 0. SYMBOLS, EVENTS and EXPONENT read 0 until the first snapshot after release has
  landed. The core counters themselves keep counting.
- The ring side marks its image as changed, so the default image is sent to the core as soon as the handshake is
  idle. If the reset cut a transfer short, the core may still be taking the old image, so the ring side reloads
  config_image only after it has seen the core's acknowledge low.
- The synchronisers have no reset, so they show the core's handshake signals correctly from the first cycle
  after release.
- The core keeps its settings until the default image lands, and image_needed stays low, so ``in_ready`` is not
  affected.

A core reset alone has these effects on the crossings:

- The core sets image_needed, which holds ``in_ready`` low until an image lands. The flag is a core flop, so the
  ring side sees even a core reset shorter than one ``ring_clk`` period, and it sends the current image as soon
  as the handshake is idle.
- The reset changes neither the acknowledges nor the core's copy of the settings, so a transfer that the reset
  interrupts ends normally. An image taken while the core is still in reset leaves image_needed set, and the ring
  side then sends the image again.
- Ring messages and the ring registers are not affected. The status registers show the reset counters from the
  next snapshot on.

When both resets overlap, each side behaves as above and the image that lands is the default one. This holds at
power-up in either order of release: the core keeps ``in_ready`` low until the ring side, out of its own reset,
has sent the default image, and the first symbol takes CONTROL = 0.
