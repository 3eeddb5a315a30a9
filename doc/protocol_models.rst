Protocol models
===============

Two Murphi models check the replay protocol of Etrog-RRB before its ring,
replay and arbiter RTL is final. The message model (``model/messages.m``)
follows frames and acknowledge words between the bridge and the controller. The
pipeline model (``model/pipeline.m``) follows the top and two partitions cycle
by cycle, with the descriptor table, the pointers, the ``ar_*`` registers and
their lag, the grant register, the rewind windows and the credit counter. Both
are checked with rumur 2025.02.02 (Debian package ``rumur``) at the smallest size at which
requests collide.

Running the models
------------------

You run both with ``make model`` from the top of the repository. The make
fragment ``model/model.mk`` generates each verifier into ``build/model/``,
compiles it with ``gcc -O2 -mcx16``, runs it with two threads and a limit of
300 seconds, and prints the cover counts and the state count. A model passes
only when rumur reports no error and every cover was hit. A missing tool, a
time-out or a crash fails. ``make model-messages`` and ``make model-pipeline``
run one model each. These runs are not part of CI.

``make model-bad`` shows that the checks can fail. It switches off one rule at
a time (a ``RULE_*`` constant at the top of each model), runs the model again
and requires an error trace. A variant that passes or times out fails the
target.

The figures below are from one run on this project's build machine, with two
threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - messages
     - 2 ports, 3 frames a port, 3-bit sequence, 5 beats of credit, frames
       of 2 and 3 beats, link queue 6, acknowledge queue 3
     - 4,632,238
     - 28,666,154
     - 95 s
   * - pipeline
     - 2 ports, 2 descriptors a port, frames of 2 and 3 beats, 5 beats of
       credit, at most two replay requests in flight
     - 924,952
     - 6,139,245
     - 123 s

Message model
-------------

The bridge holds for each port a ring of completed frames, a grant pointer
and its oldest unacknowledged sequence number. A grant sends the whole frame
at once into an in-order link queue. The link queue also carries each change
of ``lk_init``, so the controller sees it in order with the beats. The
controller takes one message at a time and answers on an in-order acknowledge
queue with ACK, NAK, credit and link-init words. A core reset can happen at
any time, clears the rings and the credit, raises ``lk_init``, and loses every
acknowledge word that arrives while it lasts. The acknowledge timeout can fire
at any time while a port holds granted, unacknowledged frames, so order and
data are checked for a timeout that fires before the acknowledge can return.
The model does not check progress under such timeouts. The floor of
``ACK_TIMEOUT`` and the controller's answer bound in the interface's
Acknowledge timeout section keep them from happening.

A link error can change what the controller receives:

- a damaged payload, so the CRC fails and the header check passes,
- a damaged header that the header check catches,
- a damaged port field that the header check misses (second review S2), in
  which case the sequence number either happens to be the one the other port
  expects next, and that port is NAKed, or it does not, and the frame is
  dropped.

The controller behaves as decision 4 below states. It accepts the frame it
expects, acknowledges it and returns its credit.

The model checks:

- ownership: a frame is released only after the controller has accepted it;
- data and order: the controller accepts, for each port, the ring's frames
  exactly once and in ring order, and never sees a trusted header outside the
  window;
- credit: after link init the credit never exceeds the controller's free
  buffer, and once no link init is in progress the credit, the beats in
  flight, the credit in acknowledge words and the controller's unreturned
  credit add up to the buffer;
- unexpected messages: a frame or an ``lk_init`` change that the controller's
  state does not expect is an error, and so is a link-init word that reaches
  the bridge while ``lk_init`` is low;
- deadlock: from every state, a state is reachable in which every frame has
  been accepted and released (rumur ``liveness``). Resets stop for good at a
  point the model chooses, so that a reset cannot stand in for progress. The
  check assumes that every message is eventually delivered.

The message model leaves out:

- poison as a separate case. The protocol treats a poisoned frame with a good
  header check like an intact one (decision 5);
- header errors that the header check misses in any field but the port;
- loss of acknowledge words other than during a core reset;
- partial frames cut by a reset, which the controller drops like a frame with a
  damaged header;
- delayed or merged ACKs (the controller answers every accepted frame);
- cycle timing, which the pipeline model covers.

Pipeline model
--------------

One rule is one ``clk`` cycle. Every register is loaded from the values of the
previous cycle, as the plan's pipeline and latency section states. The model
follows the acknowledge word through the acknowledge register (cycle 1), the
replay register (cycle 2) and the partition's ``rp_*`` register (cycle 3),
and the grant through the grant register (cycle t+1), the partition's grant
register (cycle t+2) and the ring reads (cycles t+2 to t+n+1). The later
stages (SEC-DED, frame bus, link register) have a fixed latency, so the model
checks the link at the ring reads.

Each cycle takes one event from outside: an acknowledge word (credit, link
init, ACK, NAK), an acknowledge timeout, the completion of a frame in a cycle
without a ring read, or the write buffer filling during a read. The write
buffer withholds ``ar_frames`` until the first cycle without a read, except
from a rewind until the regrant of the rewound frame, in which the port offers
its frames whatever its write buffer holds.

The model checks:

- framing (R2, R3): every ring read falls on a beat that the top booked for
  that port, the header on the first booked beat and the last beat on the last
  booked one, and no grant arrives while a frame is read or a rewind waits or
  without a completed frame;
- credit (R3): the credit, the booked beats not yet read, the beats read and
  not yet returned, and the credit in the acknowledge register add up to the
  link-init value;
- link order: the frame a port sends is the one after the last it sent, or the
  target of a rewind that took effect since, and no frame is released before it
  was sent;
- replay ordering (R4): from the decode of a NAK or timeout until the rewound
  ``ar_*`` are visible, no port is granted except one that is served for an
  earlier rewind, and in cycle 4 the rewound port is granted if it is eligible;
- deadlock: every frame can be released from every state (rumur
  ``liveness``), a waiting rewind always has a read to finish, and ignored
  words always end at a grant.

The pipeline model leaves out:

- descriptor tables of three or more frames. A third descriptor gave more than
  13 million states and ran past 15 minutes;
- more than one outside event in a cycle, and more than two replay requests
  in flight at once, so a timeout and a word for the same port never meet in
  one cycle (the interface fixes that case: the word wins);
- ACKs of anything but all granted frames, NAKs of the oldest frame (the
  timeout stands for them) and NAKs of released sequence numbers;
- credit carried in ACK and NAK words (kind 0 words only);
- core reset, and link init other than the first;
- the write buffer's depth and its drain time beyond one cycle;
- a precedence kept past cycle 4, since the model gives the precedence in
  cycle 4 only;
- payload, SRAM contents and the stages after the ring read.

Decisions
---------

The models needed these rules, which the plan or the interface left open. They
belong in the specification.

1. The controller samples ``lk_init`` in order with the beats. A rise means
   that every beat before it was sent before the core reset.
2. The controller sends another link-init word only after a full round trip
   (its own acknowledge and link latencies plus two bridge cycles) has passed
   without ``lk_init`` falling. With this rule no link-init word reaches the
   bridge while ``lk_init`` is low, so that ``AK_ERRORS`` count stays 0 with a
   compliant controller. See counterexample C1.
3. The window of a port ends at the last frame granted since the last rewind
   (the grant pointer), not at the highest sequence number ever sent. ACKs of
   frames beyond the rewind target are then ignored until those frames are
   sent again. At message level this already ignores every word between an
   acted-on NAK and the rewound header's grant, so the separate ignore rule
   matters only while a rewind waits for reads.
4. The controller NAKs only the sequence number it expects next on that port,
   and only for a frame whose header check passes and whose CRC fails. It
   drops a frame that fails the header check, drops frames ahead of the
   expected one without an answer, and acknowledges a duplicate again with an
   ACK of the duplicate's own sequence number. A NAK then never releases a
   frame that the controller has not accepted, even when it names the wrong
   port, and the timeout recovers every dropped frame.
5. A poisoned frame with a good header check is accepted (as a failed read)
   like an intact one. If the header check misses an error in the port or
   sequence field of a poisoned frame, the controller fails the wrong read and
   later discards the real frame as a duplicate. The models leave this case
   out. The specification must state it as a residual risk of trusting the
   header check alone.
6. A sequence number space of more than twice the number of unacknowledged
   frames lets the controller tell duplicates, the expected frame and frames
   ahead of a loss apart. With 3 bits and 3 frames the model never sees a
   trusted header outside that range, and 12 bits with 16 descriptors have a
   wide margin.
7. A timeout opens the same rewind window as a decoded NAK, in the cycle the
   replay unit raises it and the two after, and gives the same precedence. See
   counterexample C4.
8. During a rewind window every port is excluded, on a busy link as well as
   on an idle one. The arbiter then needs no idle detector. See counterexample
   C2.
9. A port in its precedence cycle (cycle 4) is not excluded by another port's
   window. See counterexample C3.
10. Precedence in cycle 4 goes only to a port whose NAK or timeout the
    partition acted on in cycle 3, whether the rewind took effect then or
    waits for the port's own reads. A NAK or timeout that the partition
    ignores opens the window but leaves round-robin order as it was.
11. In the cycle of a grant register pulse, the frame just granted counts in
    the window, and that grant ends the ignore period of a rewind. An ACK in
    the same cycle is acted on.
12. An ACK may release a frame while it is being read. The ring is
    single-ported and drains no write during the read, so the slot cannot be
    overwritten before the read ends.
13. The model passes with the rewind wait removed (``RULE_R3_WAIT`` off; the
    safety checks pass, the liveness check was not run for that variant).
    The exclusion window and the pacing of grants already keep every grant
    decided before the NAK ahead of the rewind, provided the ring read address
    is a counter of its own and not the grant pointer. Keep the wait as
    specified, because it protects an implementation that reads from the grant
    pointer.

Counterexamples
---------------

The first four rows of the table are rules that the plan or interface got
wrong. The model keeps the corrected rule, and ``make model-bad`` replays the
failing case by switching the correction off. The last three rows replay
faults R2 to R4 of the plan review.

.. list-table::
   :header-rows: 1

   * - Id
     - Constant switched off
     - Failure
   * - C1
     - ``RULE_INIT_ROUND_TRIP`` (messages)
     - credit covers only free buffer
   * - C2
     - ``RULE_EXCLUDE_BUSY`` (pipeline)
     - another port granted inside a rewind window
   * - C3
     - ``RULE_PRIORITY_OVERRIDES`` (pipeline)
     - rewound port not served first
   * - C4
     - ``RULE_TIMEOUT_EXCLUDES`` (pipeline)
     - frame cut short or sent too long
   * - R2
     - ``RULE_R2_NEXT`` (pipeline)
     - grant without a completed frame
   * - R3
     - ``RULE_R3_EXCLUDE`` (pipeline)
     - frame cut short or sent too long
   * - R4
     - ``RULE_R4_IDLE`` (pipeline)
     - another port granted inside a rewind window

``RULE_TIMEOUT`` (messages) is switched off as well. The model then deadlocks
after a frame whose header is lost, which shows that the timeout is what
recovers the second review's case S2.

C1: link init repeated before the controller sees ``lk_init`` low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface lets the controller repeat link init until it sees ``lk_init``
low. A copy that is still in flight when a core reset follows reloads the
credit after the reset, and credit returned for a frame sent before the reset
then arrives on top of it::

   controller  sends link init (a)
   bridge      acts on (a): credit 5, lk_init low
   bridge      sends port 0 frame 0 (3 beats): credit 2
   bridge      core reset asserted and released: credit 0, lk_init high
   controller  has not yet seen lk_init fall, sends link init (b)
   bridge      acts on (b): credit 5, lk_init low
   controller  sees lk_init fall, accepts frame 0, ACK with 3 beats of credit
   bridge      credit 8, above the controller's 5-beat buffer

The rule change is decision 2. The second review's fix (S4) does not cover
this case.

Bench case: drive two link-init words in consecutive cycles, let one frame
leave, pulse ``core_rst_n`` so that the second word arrives after the reset
ends, then return the frame's credit in an ACK. ``STATUS`` then shows the
link-init credit plus the returned beats, which documents the hazard. In every
other run with a core reset, the testbench's controller must keep the round
trip rule and ``AK_ERRORS`` must stay 0.

C2: another port granted during a rewind window on a busy link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan excludes every port only on an idle link. On a busy link a frame of
another port can be granted after the NAK is decoded, so the replay follows a
frame that was not yet granted when the NAK arrived. That contradicts the
interface ("on a busy link the replay follows the frame that is being sent")::

   cycle -4  port 0 granted, 2-beat frame
   cycle -2  port 1 granted, 2-beat frame, back to back
   cycle  0  NAK (or timeout) of port 0 sampled
   cycle  1  decode; port 1's beats are still to come, so the link is busy
             and only port 0 is excluded; port 1's next frame is granted

The rule change is decision 8. It costs at most three idle link cycles after a
NAK on a busy link and removes the idle detector from the arbiter.

Bench case: give ports 0 and 1 two-beat frames back to back and NAK port 0's
frame in the cycle after port 1's grant. No grant may be decided in cycles 1
to 3 after the NAK, and port 0's replayed header must follow port 1's first
frame on ``lk_*``, ahead of port 1's next frame.

C3: a second rewind window blocks the first port's precedence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a second port's NAK or timeout is decoded in the first port's cycle 4,
its window excludes every port, the first port included, and the first port
loses its precedence::

   cycle 0  timeout of port 0 sampled; port 1 granted a 3-beat frame
   cycle 3  timeout of port 1 sampled; port 0 rewinds
   cycle 4  port 0's precedence cycle and port 1's decode: every port is
            excluded, port 0 is not granted although it is eligible
   cycle 7  port 1's own precedence; port 0 follows its frame

The same happens on an idle link when port 1's frame was sent earlier and its
timeout or NAK falls three cycles after port 0's NAK. Port 0's replayed header
then reaches the pins after cycle 12. The rule change is decision 9.

Bench case: on an idle link with frames waiting in ports 0 and 1, NAK port 0
in cycle 0 and port 1 in cycle 3. Port 0's replayed header must reach the pins
in cycle 11 (``FIGURE replay_cycles`` at most 12), and port 1's replay follows.

C4: a timeout outside the exclusion window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's replay budget starts the exclusion at the decode of the
acknowledge register, which a timeout does not pass through. Without its own window a
timeout reproduces R3::

   cycle -3  port 0 granted its 2-beat frame; its next frame has 3 beats
   cycle  0  timeout of port 0 raised (rp_oldest registered at the end of 1)
   cycle  3  arbiter grants port 0 from the old ar_*: 3 beats booked;
             the partition, reading nothing, rewinds to the 2-beat frame
   cycle  5  the partition reads the 2-beat frame against a 3-beat booking

The rule change is decision 7.

Bench case: with frames of 2 and 3 beats on one port, set ``ACK_TIMEOUT`` so
that the timeout falls in each cycle from three before to three after a grant
of that port. Every frame on ``lk_*`` must end with ``lk_last`` at the length
in its header, and ``STATUS`` must show the link-init credit again once every
frame is acknowledged.
