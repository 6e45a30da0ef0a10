Top placement with chain ends at the pins and whole port modules
=================================================================

With the histogram in the east column (array_place_8) the top missed by 28 ps
on the hop behind its own ``clk`` chain's lock-up latch::

  clock clk (fall edge)                                     476.0
  u_clk_chain_lockup.u_latch/Q (DLLx3_ASAP7_75t_SL)   51.5  527.5
  rebuffer189 ... rebuffer1889 (7 x BUFx6f)                 750.9
  scan_out[16] (out)                                        764.4
  output external delay                            -200.0   730.0
  slack (VIOLATED)                                          -34.4

The chains were stitched after the timing-driven placement, which had put
the latch halfway between ``scan_in[16]`` on the west edge and
``scan_out[16]`` on the east edge, and had already buffered that wire. Moving
the latch to its pin after stitching did not help (array_place_9, the excerpt
above), since the buffers stayed where they were. The chains are now stitched
on a first placement without timing, and each chain ends at the flop nearest
its ``scan_out`` pin, so the timing-driven placement puts the latch beside it
(array_place_10, +47.0 ps).

The worst path was then ``in_valid`` to the clock gate of the west port, through
ten buffers, because clock gates join no region by connectivity and the gate
sat in the north strip. The regions now take the west port, the east port and
the histogram as whole modules by name, clock gates and control included
(array_place_11).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst slack (ps)
     - worst path
   * - array_place_8
     - west column 2.16 um
     - -28.4
     - lock-up latch to ``scan_out[16]``
   * - array_place_9
     - latch moved to its pin after stitching
     - -34.4
     - lock-up latch to ``scan_out[16]``
   * - array_place_10
     - chains from a plain first placement, chain ends at the pins
     - +47.0
     - ``in_valid`` to ``u_west_port.u_word_gate`` enable
   * - array_place_11
     - port modules and histogram by name
     - +128.8
     - ``u_histogram.bin_high_q[223]``
   * - array_place_12
     - tile views of tile_place_7
     - +127.6
     - ``u_histogram.decode_q[9]`` to ``count_q[13]``

In array_place_12 the worst path of each group is::

  clk         u_histogram.decode_q[9] -> u_histogram.count_q[13]          +127.6
  path delay  u_command_crossing.command_start_q -> u_histogram.decode_last_q   +492.8
  cfg_clk     scan_out[17]                                                 +910.6

The top is timed with the placed tile's SS view, so the chain hops between
tiles are inside these figures.

Congestion
----------

A trial global route of array_place_10 (not part of the flow) found 15,469
gcell edges short of tracks, most over tile 15, where the histogram's control
and clock gates in the strip reached down into the column. With whole modules
in their columns (array_place_11) 828 remain, 66 of them in the north strip
and 521 at the pin edge between tile 15 and the east column. Detailed
routing must judge those.
