r3: bench, coverage and mutants
===============================

The bench has twelve runs and takes 3.5 s on the RTL. Its figures are
``stall_cycles`` 0, ``link_idle_cycles`` 0 and ``replay_cycles`` 11.

The first mutant run at the top caught 21 of 30 mutants over all modules,
under the bar of 26. The survivors showed gaps in the bench: errors were
injected in one lane only, the window was never taken across sequence 4095,
counters of most ports were never read, and no test checked round-robin
order after an ignored NAK. New runs (``ports``, ``window``, ``order``) and a
wider ``ecc`` run closed them. The ``order`` run then failed on the RTL:

::

   ERROR cycle 4244: after an ignored NAK of port 4: ports 4 and 1 waiting, port 4 went first, port 1 was due

The arbiter gave replay priority to every NAKed port, also when the partition
ignored the NAK. It now drops that priority when the partition's
``st_ack_error`` reports the NAK as ignored, in the arbiter's first decision
after the exclusion window.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - top, all modules
     - 21 of 30
     - 27 of 30
   * - top, control logic
     - 19 of 20
     - 20 of 20
   * - partition, all modules
     - 27 of 30
     - 27 of 30
   * - partition, control logic
     - 18 of 20
     - 19 of 20

Partition coverage is 313 of 313 lines and 133 of 133 branches. The
survivors left are listed under known weaknesses in the README: a lane-0 syndrome compare for data bit 34, which injection (bits 0 and
1 only) never reaches; a word of the holding register that is always zero
when it is held; an APB state reached only in the access phase; and, in the
partition, the reset value of ``fb_data`` masked at the link mux, two
clock-gate enables during reset, and a rewind count that is read only as
non-zero in the one cycle it differs.

The protocol models' counterexamples C2 and C3 then became bench cases in
``replay`` and ``window``, which failed on the arbiter of 6b26903:

::

   test=replay: port 0 replays after 13 and 14 cycles, port 1's second frame goes ahead of the replay
   test=window: a frame granted inside the window of port 1's NAK on a busy link

The arbiter at 09be81d excludes every port in the three decisions after any
NAK or timeout and lets a port in its fourth-cycle decision pass another
port's window. All twelve runs pass there, with ``replay_cycles`` 12 (port 1
NAKed one cycle after port 0 waits for port 0's 2-beat replay), ``stall_cycles``
0 and ``link_idle_cycles`` 0, and the top's mutants stay at 27 of 30 and 20 of
20. A clean clone of 09be81d passed the CI command (then without coverage) in 12 minutes.
