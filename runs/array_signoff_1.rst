Array sign-off, first full run
==============================

The first full sign-off run of ``sod_array`` (``-j 8``, 38 minutes) took the
layouts of commit 9b05407, with the tile views and GDS of that commit. It
ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 8 unread inputs not listed: reg_wdata[24] ... and 3 more
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n
   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 1190 crossings with no [[crossing]] entry
   FAIL  gatesim      23 of 24 items passed
         fail final/test=reset_min: fails from seed1: sod_metric_store: address 0
         written again before it was read
   OPEN  mutants      25 of 30 caught (listed)
   FAIL  record       no record yet

Every layout check passed: slack in both modes at SS, TT and FF (setup
+99.5 ps, hold +5.9 ps), DRC, LVS, IR drop 0.43%, skew 46 ps.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - ``reg_wdata[31:24]`` unread
     - no writable register is wider than 24 bits
     - listed under ``[[allow]]`` with that reason
   * - ``rst_n``, ``cfg_rst_n`` without buffer
     - the flow took a register on an input port as buffered
     - inputs count as buffered only on buffers, inverters and delay cells
   * - 1,190 unlisted crossings
     - the configuration listed only the resets
     - the handshake and status bits as synchronizers, the command fields,
       table, window length and bins as held data qualified by a
       synchronized strobe
   * - ``reset_min`` from random start 1
     - a one-to-three-cycle reset pulse from the synchronizers' power-up
       state started the store's assertion (doc/design_review.rst, row 11)
     - the tile's assertions start after four cycles of reset
   * - record
     - first run of the level
     - ``--record`` on the next full run

The next full run is runs/array_signoff_2.rst.
