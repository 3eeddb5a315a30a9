Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it by reading, and reported only faults that they could show with a
failing case. A second review of the same kind followed, and the protocol
models added their own findings. The table keeps each fault, the fix, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next grant was registered in the cycle of the current frame's last
       read. Reads start two cycles after a grant, so every frame switch left
       one idle link cycle (17 beats in 18 cycles).
     - high
     - The next grant is decided in cycle t+n, when two reads remain.
     - ``saturation`` (``FIGURE link_idle_cycles`` 0); pipeline model
   * - R2
     - With the earlier grant, a port that sends a 2-beat frame and then
       another of its own is granted before ``ar_beats`` shows the first grant,
       so the second frame is sized as 2 beats and cut short.
     - high
     - Partitions also export ``ar_beats_next``; for a port granted two cycles
       before, the arbiter uses it and needs ``ar_frames`` of at least 2.
     - ``credit`` (two-beat frames back to back on one port and on two
       ports); pipeline model
   * - R3
     - A NAK arrives while the arbiter grants that port from pre-rewind
       ``ar_*``. The partition rewinds at once and sends a frame of another
       length, so credits leak or the owner mask cuts a frame.
     - high
     - The arbiter grants the port nothing from NAK decode until the rewound
       ``ar_*`` arrive, and the partition defers a rewind until every granted
       frame has been read, with ``ar_frames`` at 0 meanwhile.
     - ``acknak`` (a NAK in each cycle around a grant of the same port, and a
       timeout around a grant); pipeline model
   * - R4
     - On an idle link, port 2 gets a NAK while port 3 closes a 17-beat frame.
       Round-robin grants port 3 first and the replay's first beat leaves in
       cycle 26.
     - high
     - On an idle link no other port is granted while a rewind is pending, and
       the rewound port is then served first.
     - ``replay`` (``FIGURE replay_cycles`` 11 with a competing frame
       closing at the NAK); pipeline model
   * - R5
     - A 4-entry write buffer sized for 17 reads overflows in the 20-cycle
       stretch of two back-to-back frames of one port, and ``dp_ready`` did not
       watch the buffer, so a beat was lost.
     - high
     - ``dp_ready`` counts the words in flight against the buffer; the depth is
       at least 6 (see S1); the guarantee holds for transfers of 128 words or
       more.
     - ``workload`` (``FIGURE stall_cycles`` 0); ``credit`` (back-to-back
       frames of one port with a transfer ending in the window)
   * - R6
     - A core reset alone clears the credit counter, so the link never grants
       again, and the first frame after it carries sequence 0 where the
       controller expects s+1.
     - high
     - ``lk_init`` is high from a core reset until a link-init word loads the
       credit; every port restarts at sequence 0.
     - ``core_reset`` (traffic resumes at sequence 0 after link init)
   * - R7
     - A double-bit error in a stored lane fails the controller's CRC, the
       replay re-reads the same words, and the NAK repeats forever.
     - medium
     - ``lk_poison`` marks a frame with an uncorrectable error on its last
       beat; the controller acknowledges it and fails the tag's read.
     - ``ecc`` (double errors in payload and header, first send and replay)
   * - R8
     - During a core reset the APB bridge answers ``pslverr``, but the core
       side, leaving reset, sees the request level and performs the write
       anyway; a short reset could pass unseen by the APB side.
     - medium
     - The core serves a request only after seeing it low since its reset
       ended; the bridge holds address and data; resets last four periods of
       the slower clock; ``pslverr`` means no effect.
     - ``core_reset`` (APB accesses in the cycle of, during and in the first
       cycle after a core reset); ``apb_reset``
   * - R9
     - One CRC register at 32 bits a cycle cannot fold in the closing header
       fields while the next frame's words arrive, so the die port would stall
       once a frame.
     - medium
     - A running CRC plus a one-cycle finish stage.
     - ``workload`` (frames close inside 13-word bursts, ``FIGURE
       stall_cycles`` 0)
   * - R10
     - A column of three macros (126 um) does not fit in the inner two thirds
       (113 um) of a 170 um partition.
     - medium
     - The three-macro column runs about 130 um from the inner edge and the
       two-macro column about 86 um; the outer logic fits in the L that
       remains.
     - first placement of ``rrb_port`` (runs/ and its picture);
       ``scripts/check_floorplan.tcl``
   * - R11
     - With the owner register at the arbiter, the select travels about 290 um
       out and the data 290 um back in one cycle.
     - medium
     - The owner register is copied beside each partition's AND gates.
     - placed timing of ``etrog_rrb`` at SS (runs/)
   * - R12
     - The replay table counted the link register's cycle as the beat at the
       pins, so it claimed two spare cycles where there is one.
     - medium
     - The table counts 11 cycles to the pins, and no stage may be added
       between the acknowledge and link registers.
     - ``replay`` (``FIGURE replay_cycles``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In a 129-word transfer, word 128 closes a 16-beat frame and word 129
       completes a one-word tail beat in the next cycle, so a header and a beat
       reach the single encoder together. The 20-cycle stretch then needs six
       write-buffer entries, not five.
     - high
     - A one-beat holding stage ahead of the encoders keeps both in order and
       counts in ``dp_ready``; ``WBUF_DEPTH`` is at least 6.
     - ``workload`` (1024-word and 129-word transfers, ``FIGURE
       stall_cycles`` 0); reference model test of the 129-word transfer
   * - S2
     - A link error changes the port field of the last frame of port 3 to 2.
       The NAK names port 2 and is ignored, and port 3 never learns of the
       loss.
     - high
     - A per-port acknowledge timeout rewinds to the oldest unacknowledged
       frame; the controller discards duplicates and acknowledges them again.
     - ``acknak`` (acknowledge timeout after a NAK that named the wrong port);
       message model
   * - S3
     - A double-bit error in the header lane holding port, tag and sequence
       sends a poisoned frame whose identity fields are wrong, so the
       controller may acknowledge another port's frames.
     - high
     - Header words 1 and 2 are rebuilt from the frame descriptor on every
       send, and a CRC-8 header check over word 1 stays valid in a poisoned
       frame.
     - ``ecc`` (double error in header lanes, header check checked on every
       frame)
   * - S4
     - A link-init word sent during a core reset is lost; a controller that
       repeats it can reload the credit after frames were granted.
     - medium
     - The controller repeats link init until it sees ``lk_init`` low, and the
       bridge ignores link-init words while ``lk_init`` is low.
     - ``credit`` (link init repeated in consecutive cycles, link init while
       ``lk_init`` is low); message model
   * - S5
     - After a core reset in mid-transfer, the rest of the page arrives without
       ``dp_first`` and leaves as frames of sequence 0, so the page ends with a
       hole and good CRCs.
     - medium
     - After reset, words are discarded until ``dp_first`` and counted; the
       controller fails every read open when ``lk_init`` rose.
     - ``core_reset``; ``registers`` (die-port framing: cut transfer and stray
       words)
   * - S6
     - The port budgets leave out the clock insertion delay, which can use up
       the output budget if the PHYs clock at root phase.
     - medium
     - The PHYs clock at the phase of the mean arrival at the port registers,
       stated in the interface; the SDC counts budgets from that arrival.
     - sign-off ``sdc`` and ``clocks`` checks with ``at_mean_arrival``

Protocol models
---------------

The message and pipeline models (:doc:`protocol_models`) found the cases below
with counterexample traces. Each model keeps the corrected rule, and ``make
model-bad`` shows the trace again with the rule switched off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The controller repeats link init before it sees ``lk_init`` low, and a
       core reset falls between the copies. The leftover copy reloads the
       credit after the reset, and credit for a frame sent before the reset
       is added on top, so the credit exceeds the receive buffer.
     - medium
     - The controller sends another link-init copy only after a full round
       trip (interface, Link init).
     - message model; bench controller obeys the rule and every reset run
       checks ``AK_ERRORS`` stays 0
   * - C2
     - Every port was excluded only on an idle link, so on a busy link
       another port could be granted between the frame being sent and the
       replay.
     - low
     - Every port is excluded in the three decisions after every NAK or
       timeout.
     - pipeline model; ``replay`` (NAK of port 0 in the cycle after port 1's
       grant)
   * - C3
     - A second port's exclusion window that opens in the first port's
       cycle-4 decision also excluded the first port, whose replay then
       missed the 12-cycle bound.
     - high
     - A port whose replay precedence is due is not excluded by another
       port's window.
     - pipeline model; ``replay`` (NAKs of ports 0 and 1 three cycles apart,
       counted in ``FIGURE replay_cycles``)
   * - C4
     - A timeout without its own exclusion window repeats fault R3: a 2-beat
       frame is read against a 3-beat booking.
     - high
     - A timeout opens the same window and gets the same precedence as a NAK.
     - pipeline model; ``acknak`` (timeout swept around a grant of the same
       port)
   * - C5
     - A bench run showed that an ignored NAK still gave its port the replay
       precedence, so round-robin order broke.
     - low
     - The precedence is dropped when the partition reports the NAK ignored.
     - pipeline model (decision 10); ``order``

Signed-off design
-----------------

The design signed off in runs r9 and r16 was checked against what an
integration team needs, and four gaps were found (S1 to S4); the clean runs
r18 and r19 found a fifth (S5). Each now has a check or a record.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing showed that the partition budgets hold in all eight
       placements. Flat timing of r16, split at each partition pin, found the
       top taking more than its budget on the frame bus, the frame counts,
       the die port, configuration and ``scan_en``, and short of hold on the
       frame counts, status pulses, frame bus and the last scan hop, though
       every flat slack was positive.
     - medium
     - The budgets were corrected (``doc/budgets.rst``, section Budgets in
       the eight placements) and the partition rebuilt on them.
     - ``make own-checks`` (flat timing, one line for each group and
       placement in both modes); runs r18, r19 and r22
   * - S2
     - The run records gave slacks but no paths.
     - low
     - Flat timing and ``make path-classes`` give the worst setup and hold
       path of each class with its largest stages.
     - run r18 record
   * - S3
     - No placed-cell total stood against the plan, and the top was planned
       at 16,000 cells where it needs about 12,000.
     - low
     - The plan reads 12,000 for the top (``doc/plan.rst``, section Size),
       and the README gives the placed cells of each level.
     - README, run r18
   * - S4
     - The self-contained hand-off SDC was compared with the project's
       constraints by the worst setup slack at SS only.
     - medium
     - The comparison also covers the worst hold at FF and the number of
       violating and timed endpoints in each mode.
     - ``make handoff``; ``make handoff-sdc-bad``
   * - S5
     - The partition's timing model gives each input's setup and hold
       constraint as one value, taken with an ideal slew at the pin. In r19
       the top drove ``u_port5/rst_n`` at 222 ps of slew over a long wire;
       the top alone read +31.2 ps on the reset path into a clock gate, and
       flat timing -23.7 ps. 113 partition inputs arrived with more than
       100 ps.
     - high
     - The model limits every partition input but ``scan_en`` to 80 ps, so
       that the top's repair buffers long wires into the partitions and the
       sign-off of the top judges the limit (``flow/rrb_port/views.tcl``);
       the top's ECO buffers an input whose wire alone breaks it. In r22 the
       reset path had +40.5 ps; ``scan_en``, limited too in that run, reached
       two placements' clock gates 25 and 85 ps past its budget, and one
       input stayed 1.4 ps over the limit.
     - ``make own-checks`` (flat setup and the boundary groups); records of
       r19 and r22
