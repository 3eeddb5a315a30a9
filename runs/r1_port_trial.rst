r1: first placement of rrb_port
===============================

The first synthesis of the whole partition, at ``WBUF_DEPTH`` 6, gave 13,740
cells, well under the plan's estimate of 21,000. The partition was placed on
its designed outline of 68.04 x 170.1 um with the macros in two columns and
scan flops swapped in.

::

   rrb_port place: WNS 3.0 ps, TNS 0.0 ps at SS
   rrb_port place: utilization 52.7% with macros and taps
   rrb_port place: 15800 cells (4544 scan flops, 37 clock gates, 2806 buffers and inverters), 1727 taps, 5 macros

The outer L-shaped end holds the die-port logic, packer and CRC with room
to spare, which settles review item R10. Because the count came in low, the
write buffer was set to its largest allowed depth, 8, which is the depth
nearest the planned cell count (15,140 synthesized cells against 13,740).
Nothing was routed in this run.
