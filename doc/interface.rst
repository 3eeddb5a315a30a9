Etrog-RRB interface
===================

Etrog-RRB returns NAND page data to the SSD controller. Eight die ports feed
eight port partitions (``rrb_port``), each of which packs the words into
frames, protects them with a CRC-32 and keeps them in a replay ring. The top
level (``etrog_rrb``) grants whole frames to one 256-bit link, decodes the
controller's acknowledge channel and rewinds a port on a NAK. This page gives
what you see at the pins and registers, cycle by cycle where it matters, so
that you can build a testbench or a controller model from it alone.

All signals are active high unless the name ends in ``_n``. Every port except
the APB group and ``pclk`` is on ``clk``. Inputs are sampled and outputs
change at the rising edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset
   * - ``dpN_valid``
     - in
     - 1
     - clk
     - die port N (0 to 7) offers a word
   * - ``dpN_ready``
     - out
     - 1
     - clk
     - die port N accepts a word
   * - ``dpN_data``
     - in
     - 32
     - clk
     - read word
   * - ``dpN_first``
     - in
     - 1
     - clk
     - first word of a transfer
   * - ``dpN_last``
     - in
     - 1
     - clk
     - last word of a transfer
   * - ``dpN_tag``
     - in
     - 8
     - clk
     - command tag, read with the first word
   * - ``dpN_die``
     - in
     - 1
     - clk
     - which of the port's two dies, read with the first word
   * - ``lk_valid``
     - out
     - 1
     - clk
     - a beat is on ``lk_data``
   * - ``lk_first``
     - out
     - 1
     - clk
     - header beat of a frame
   * - ``lk_last``
     - out
     - 1
     - clk
     - last beat of a frame
   * - ``lk_data``
     - out
     - 256
     - clk
     - beat; zero while ``lk_valid`` is low
   * - ``lk_poison``
     - out
     - 1
     - clk
     - the frame had an uncorrectable memory error; valid with ``lk_last``
   * - ``lk_init``
     - out
     - 1
     - clk
     - the bridge waits for a link-init word
   * - ``ak_valid``
     - in
     - 1
     - clk
     - an acknowledge word is on ``ak_data``
   * - ``ak_data``
     - in
     - 32
     - clk
     - acknowledge word
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB address (bits 1:0 are ignored)
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``
     - out
     - 1
     - pclk
     - APB transfer done
   * - ``pslverr``
     - out
     - 1
     - pclk
     - APB transfer failed and had no effect
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 5
     -
     - scan chain inputs; chains 0 to 3 on ``clk``, chain 4 on ``pclk``
   * - ``scan_out``
     - out
     - 5
     -
     - scan chain outputs

Clocks at the boundary
~~~~~~~~~~~~~~~~~~~~~~

The host-link PHY supplies ``clk``. The die-port PHYs and the host-link PHY
must clock their interface registers with ``clk`` at the phase of the mean
arrival at this block's port registers, that is the root phase delayed by the
block's insertion delay (under 595 ps). The input and output budgets below
count from that phase. A PHY that clocks at root phase would lose the whole
insertion delay from its budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Min
   * - ``dpN_*``
     - 410 ps
     - 410 ps
     - 0
   * - ``ak_*``
     - 320 ps
     -
     - 0
   * - ``lk_*``
     -
     - 320 ps
     - 0
   * - APB
     - 5 ns
     - 5 ns
     - 0

Every input is driven by the equivalent of ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF.

Die port
--------

A word moves in a cycle in which ``dpN_valid`` and ``dpN_ready`` are both high
at the rising edge. ``dpN_ready`` comes from a register and does not depend on
``dpN_valid`` in the same cycle. A transfer is the run of words from one with
``dpN_first`` to one with ``dpN_last``, and one word may carry both. The
partition reads ``dpN_tag`` and ``dpN_die`` with the first word only.

The partition packs eight words into a 256-bit beat, word i in bits
32i+31:32i, and closes a frame:

- after 16 payload beats (128 words),
- at the word with ``dpN_last``, which sets the transfer-end flag, or
- at a word with ``dpN_first`` that arrives while a transfer is open. The open
  frame closes without the transfer-end flag, the new word starts a new
  transfer, and ``DP_ERRORS`` counts one.

The first frame of a transfer carries the transfer-start flag. A word that
arrives while no transfer is open and that does not carry ``dpN_first`` is
accepted and discarded, and ``DP_ERRORS`` counts one for each such word. After
a core reset no transfer is open, so the rest of a transfer that was cut by the
reset is discarded up to the next ``dpN_first``.

``dpN_ready`` falls when the ring, the descriptor table or the write buffer
could not take the words already accepted. It is low while the port is
disabled in ``CTRL`` and while the core domain is in reset.

A port holds at most 16 frames that are not yet acknowledged. Once it holds
15, it starts no new frame until an ACK or NAK releases one.

With every port offering a word on 13 of 16 cycles in transfers of 128 words
or more, and the controller returning credit and ACKs promptly, no die port
sees ``dpN_ready`` low while it offers a word.

Link output
-----------

A frame is one header beat followed by 1 to 16 payload beats on consecutive
cycles, with ``lk_first`` on the header and ``lk_last`` on the last payload
beat. Frames of one port leave in sequence order, and frames of different
ports interleave at frame boundaries only.

A frame follows the one before it without an idle cycle when a port offers a
completed frame that the credit covers. A port that holds completed frames
offers none in two cases:

- while a rewind of the port waits for the port's own reads,
- while more than one entry waits in its write buffer, except from the cycle
  in which a rewind of the port takes effect until the rewound frame is
  granted again.

Apart from these cases, waiting frames leave the link idle only when the
credit does not cover them, while ``lk_init`` is high, or in the rewind window
after a NAK or timeout (see Replay timing). The write buffer takes the ring
writes that meet a read of the port's ring, so a port that receives short
transfers while its frames are read can offer none for many cycles, and the
link then idles although frames wait.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - frame CRC-32
   * - 1
     - 7:0
     - command tag
   * - 1
     - 10:8
     - port
   * - 1
     - 11
     - die
   * - 1
     - 23:12
     - sequence number
   * - 1
     - 28:24
     - payload beats, 1 to 16
   * - 1
     - 29
     - transfer start
   * - 1
     - 30
     - transfer end
   * - 1
     - 31
     - zero
   * - 2
     - 3:0
     - words in the last payload beat, 1 to 8
   * - 2
     - 7:4
     - zero
   * - 2
     - 15:8
     - header check, CRC-8 of word 1
   * - 2
     - 31:16
     - zero
   * - 3 to 7
     -
     - zero

Word i of the header beat occupies bits 32i+31:32i of ``lk_data``. Unused words
of the last payload beat are zero.

The frame CRC is CRC-32 as used by IEEE 802.3 (polynomial 0x04C11DB7,
reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It covers a byte
stream made of the payload words in order, the last beat's valid words only,
then header word 1, then header word 2. Each 32-bit word enters the stream
least significant byte first. The CRC-32 of the ASCII string ``123456789`` is
0xCBF43926.

The header check is CRC-8 with polynomial 0x07, initial value 0, no reflection
and no final XOR, over the four bytes of header word 1, least significant byte
first. Its value for ``123456789`` is 0xF4.

Header words 1 and 2 are rebuilt from the partition's frame descriptor each
time a frame is sent, so the identity fields are right even when the stored
header beat had a memory error. The header check therefore stays valid in a
poisoned frame, whose CRC may be wrong. The controller should use the header
check, not the CRC, to trust port, sequence and tag of a poisoned frame.

Poison
~~~~~~

Every ring word is protected by SEC-DED per 64 bits. A single-bit error is
corrected and counted in ``ECC_CORRECTED``. An uncorrectable error in any beat
of a frame, header included, sets ``lk_poison`` on that frame's last beat and
counts in ``ECC_UNCORRECTED`` once for each beat. The error stays in the ring,
so a replayed frame is poisoned again. The controller acknowledges a poisoned
frame and fails the read of its tag.

Acknowledge channel
-------------------

The controller sends one word in each cycle in which ``ak_valid`` is high.
The channel has no ready. Words are acted on in arrival order, one a cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 credit only, 1 ACK, 2 NAK, 3 link init
   * - 29:27
     - port
   * - 26:15
     - sequence number; for link init the absolute credit in beats
   * - 14:8
     - reserved, ignored
   * - 7:0
     - credit returned, in beats; ignored in a link-init word

Credit
~~~~~~

The bridge holds one credit counter for the link, in beats. A frame is granted
only when the counter holds at least its beats, header included, and the grant
takes them. Credit in a word of kind 0, 1 or 2 is added in the cycle after the
word is sampled. When a grant and a credit return fall in the same cycle, both
apply. The counter is 13 bits wide and saturates at 8191.

Link init
~~~~~~~~~

``lk_init`` rises when the core domain enters reset and stays high until a
link-init word is acted on. While it is high nothing is granted. A link-init
word loads the credit counter with bits 26:15 and lowers ``lk_init``. A
link-init word that arrives while ``lk_init`` is low is ignored and counted in
``AK_ERRORS``, because the controller repeats link init until it sees
``lk_init`` low and copies may still be in flight. A link-init word that
arrives while the core domain is in reset is lost, so the controller must keep
repeating it. The controller sends the next copy only after a full round trip,
that is after it has seen the ``lk_init`` level that follows its previous
copy. A copy still in flight when a second core reset raises ``lk_init`` would
otherwise load the credit again, and credit returned for a frame sent before
that reset would then count twice.

After a core reset every port starts at sequence 0, and the frames that were
in the rings are lost. The controller must drop any partial frame, expect
sequence 0 from every port and fail every read that was still open when
``lk_init`` rose.

ACK and NAK
~~~~~~~~~~~

For each port, the window is the frames that have been granted to the link and
not yet acknowledged. A sequence number is in the window if it lies between
the oldest unacknowledged frame and the last granted one, modulo 4096. A
rewind takes its target and every later frame out of the window until each
is granted again.

- An ACK of s, with s in the window, releases every frame of that port up to
  and including s.
- A NAK of s, with s in the window, releases every frame before s and sends s
  and every later frame again, in order.
- An ACK or NAK whose sequence lies outside the window is ignored and counted
  in the port's ``ACK_ERRORS``.
- From a NAK or timeout that is acted on until the rewound frame is granted
  again, every ACK and NAK for that port is ignored and counted in
  ``ACK_ERRORS``, and a timeout of the port is ignored. No ACK can release a
  frame that the rewind still needs. This ignore period ends in the cycle in
  which the rewound frame is granted again (the partition's grant register
  pulse). In that cycle the frame just granted counts in the window, so an
  ACK, NAK or timeout that reaches the port in that cycle is acted on.

For example, when a NAK of s is sampled in cycle S and acted on, and s is
granted again in cycle S+4 as on an idle link, an ACK of s sampled in cycle
S+3 meets that grant and releases s. ACK and NAK words for the port sampled
in cycles S+1 and S+2 are ignored.

The controller must discard a frame whose sequence number it has already
accepted, and acknowledge it again. A replay after a timeout can send such
duplicates.

Replay timing
~~~~~~~~~~~~~

On an idle link, where no granted beat is still to come, the first beat of the
replayed frame appears on ``lk_data`` at most 12 cycles after the cycle in
which the NAK was on ``ak_data``. For three cycles from the cycle after a NAK
is sampled, or after an acknowledge timer reaches ``ACK_TIMEOUT``, no port is
granted, on a busy link as on an idle one, except a rewound port in its own
fourth cycle. In that fourth cycle the rewound port has shown its new frame
count to the arbiter and holds a new precedence. A port that misses its
fourth cycle keeps the precedence until it is granted, and a kept precedence
is served only outside these windows. A port whose rewind waits for its own
frames keeps the precedence, so its replay follows its own frame.

Each grant decision takes the first eligible port in this order:

1. the ports with a new precedence,
2. the ports that keep a precedence,
3. every other port.

Ports that keep a precedence are served in round-robin order, and round-robin
order also decides within the other two groups. A NAK or timeout that the port
ignores holds the grants in the same way, but it gives the port no new
precedence and takes no turn from a port that keeps one. On a busy link the
replay follows the frame that is being sent.

A rewind waits until every frame already granted to the port has been read
from the ring. Link output gives what the port offers meanwhile.

Acknowledge timeout
~~~~~~~~~~~~~~~~~~~

A link error can damage the port field of a frame's header so that the NAK
names the wrong port. To recover, each port has a timer that counts the cycles
in which it holds granted, unacknowledged frames, and that restarts on every
ACK or NAK word that names the port. The timer does not count from the cycle
in which a rewind takes effect until the rewound frame is granted again. When
the timer reaches ``ACK_TIMEOUT``, the port rewinds to its oldest
unacknowledged frame as if that frame had been NAKed, and ``REWINDS`` counts
one. A timeout that the port ignores, because it holds no granted,
unacknowledged frame or a rewind of the port is still in its ignore period,
rewinds nothing and is counted in no register.

The controller must send the ACK or NAK of each frame within 32 cycles after
that frame's last beat is on ``lk_*``. A frame's header is on ``lk_*`` 7
cycles after its grant and a frame has at most 17 beats, so the answer is
sampled at most 55 cycles after the grant and reaches the replay control at
most 57 cycles after it. After a NAK the timer may count up to about 20
cycles until the rewind takes effect, and it then stops until the regrant, so
it counts no more than about 77 cycles between two answers, well below 128,
the smallest nonzero value that ``ACK_TIMEOUT`` holds. With the bound met no
timeout fires for a frame that the controller answers, so a short
``ACK_TIMEOUT`` cannot stop a port's progress.

Arbitration
-----------

The arbiter grants whole frames, one grant decision a cycle, in round-robin
order: after it grants port p, it looks first at port p+1. A port is eligible
when it offers a completed frame that is not yet granted (see Link output),
the credit counter covers that frame's beats, and ``lk_init`` is low. Replay
timing gives the rewind windows and the order of a decision after a NAK or
timeout. The next grant is made two cycles before the current frame's last
read, so a frame granted then follows the current one on the link without an
idle cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ACK and NAK for one port in consecutive cycles
     - acted on in order. After an acted-on NAK, words for the port are
       ignored until the rewound frame is granted again, and a word that
       meets that grant is acted on (see ACK and NAK).
   * - ACK, NAK or timeout of a port in the cycle in which a frame of the
       port is granted (the partition's grant register pulse)
     - acted on, with the frame just granted in the window and the ignore
       period of a rewind ended
   * - credit returned in the cycle of a grant
     - both apply
   * - NAK of a port around a grant of the same port
     - the frame already granted is sent in full, then the rewind takes
       effect; no frame of another length is sent
   * - NAK of s while the rewind to s is pending
     - ignored and counted in ``ACK_ERRORS``
   * - two ports complete frames in one cycle
     - round-robin order decides
   * - APB read of a counter in a cycle in which it counts
     - the read returns the value before that cycle's event
   * - APB write to a counter in a cycle in which it counts
     - the write wins and that cycle's event is not counted
   * - link-init word while ``lk_init`` is low
     - ignored, counted in ``AK_ERRORS``
   * - ACK timeout and a NAK for the same port in one cycle
     - the NAK is acted on and the timer restarts

Registers
---------

The registers are 32 bits wide at word addresses. An access to an address that
is not listed completes with ``pslverr`` and has no effect. Writes to
read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52524201
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000FF
     - 7:0 die-port enable, one bit a port
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001
     - 0 ``lk_init``; 28:16 credit counter
   * - 0x00C
     - ``ACK_TIMEOUT``
     - RW
     - 0x00001000
     - 15:0 acknowledge timeout in core cycles. A write of 1 to 127 stores
       128, which reads back, and 128 and above are stored as written. 0
       disables the timeout. While it is 0 the timers go on counting, so a
       port whose frames have waited longer than a value written later times
       out at once.
   * - 0x010
     - ``INJECT``
     - RW
     - 0x00000000
     - 7:0 port mask; 8 flip data bit 0; 9 flip data bit 1; 11:10 lane;
       12 header beats (1) or payload beats (0)
   * - 0x014
     - ``AK_ERRORS``
     - RO, write clears
     - 0
     - 15:0 ignored link-init words
   * - 0x100 + 0x20 p + 4 k
     - port p counters
     - RO, write clears
     - 0
     - 15:0 count; k = 0 ``FRAMES``, 1 ``REWINDS``, 2 ``ECC_CORRECTED``,
       3 ``ECC_UNCORRECTED``, 4 ``DP_ERRORS``, 5 ``ACK_ERRORS``

``FRAMES`` counts each frame granted, replays included. ``REWINDS`` counts
each rewind that takes effect, by NAK or timeout. ``ACK_ERRORS`` counts ACK
and NAK words that the port ignored, and a timeout is never counted.
Counters are 16 bits and stop at 0xFFFF. A write of any value clears a
counter.

While ``INJECT`` selects a port and bit 8 or 9 is set, every beat of the
selected kind that the port writes into its ring has data bit 0, bit 1 or
both of the selected 64-bit lane inverted after encoding. One bit gives a
correctable error and two an uncorrectable one. Lane k holds bits 64k+63:64k
of the beat.

An APB access takes several ``pclk`` cycles, because the request and its
acknowledge each pass a two-stage synchroniser. ``pready`` stays low until
the access is done.

Resets
------

Both resets are asynchronous at the pins and synchronised inside. Each must be
held low for at least four ``pclk`` periods (40 ns).

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset (``core_rst_n`` low)
     - clears the rings, descriptors, sequence numbers, credit, counters
       and registers; raises ``lk_init``; ``dpN_ready`` and ``lk_valid``
       are low; acknowledge words are lost; APB accesses complete with
       ``pslverr`` and have no effect
   * - APB reset (``presetn`` low)
     - returns the APB bridge to idle within three ``pclk`` cycles after
       ``presetn`` falls, and an access in its access phase may complete in
       those cycles. ``pready`` is then low until the reset ends. The core
       domain keeps its state and goes on moving frames.
   * - both
     - as both rows above

The core domain enters reset within four ``clk`` cycles after ``core_rst_n``
falls and leaves it within six cycles after it rises. Words that a die port
accepted in the cycles before the reset takes hold are lost with the ring.
An APB access that overlaps a core reset, or starts within four ``pclk``
cycles after it ends, may complete with ``pslverr``. An access either
completes without ``pslverr`` and takes full effect, or completes with it and
has none. An APB access that starts in the first cycle after ``presetn``
rises waits, with ``pready`` low, until the bridge leaves reset, and then
completes normally.

Partition ports (``rrb_port``)
------------------------------

Each partition is placed eight times. The top drives ``cf_port_id`` with the
placement number. All ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``dp_valid``, ``dp_ready``, ``dp_data``, ``dp_first``, ``dp_last``,
       ``dp_tag``, ``dp_die``
     - in, out, in
     - 1, 1, 32, 1, 1, 8, 1
     - die port, as ``dpN_*``
   * - ``fb_valid``, ``fb_first``, ``fb_last``, ``fb_poison``
     - out
     - 1
     - frame bus control, registered
   * - ``fb_data``
     - out
     - 256
     - frame bus beat, registered
   * - ``ar_frames``
     - out
     - 5
     - completed frames not yet granted, or 0 while the port offers none
       (see Link output)
   * - ``ar_beats``
     - out
     - 5
     - beats of the next frame to grant, 2 to 17
   * - ``ar_beats_next``
     - out
     - 5
     - beats of the frame after it
   * - ``ar_unacked``
     - out
     - 1
     - the port holds granted, unacknowledged frames. Low from the cycle in
       which a rewind takes effect until the rewound frame is granted again.
   * - ``ar_grant``
     - in
     - 1
     - one-cycle grant of the next frame
   * - ``rp_valid``
     - in
     - 1
     - an ACK or NAK for this port
   * - ``rp_nak``
     - in
     - 1
     - 1 for NAK, 0 for ACK
   * - ``rp_oldest``
     - in
     - 1
     - with ``rp_nak``: rewind to the oldest unacknowledged frame (timeout)
   * - ``rp_seq``
     - in
     - 12
     - sequence number
   * - ``cf_port_id``
     - in
     - 3
     - placement number, written into headers
   * - ``cf_enable``
     - in
     - 1
     - die port enable
   * - ``cf_inject``
     - in
     - 5
     - 0 flip bit 0; 1 flip bit 1; 3:2 lane; 4 header beats
   * - ``st_frame``, ``st_rewind``, ``st_ecc_corrected``,
       ``st_ecc_uncorrected``, ``st_dp_error``, ``st_ack_error``
     - out
     - 1
     - one-cycle event pulses to the port counters
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

The latency from ``ar_grant`` to the header on ``fb_*`` is the same in every
placement. A frame of n beats granted in cycle G is read from the ring in
cycles G+2 to G+n+1, so the arbiter makes the next grant in cycle G+n.

An ACK, NAK or timeout on ``rp_*`` in the same cycle as ``ar_grant`` is
checked against a window that includes the frame granted in that cycle. When
that frame is the rewound one, the grant also ends the ignore period, so the
request is acted on.
