Top clock trunk along the north strip
=====================================

The stock tree builder on the placed top, with the tiles' clk pins as sinks,
gave a tree that neither balanced the tiles nor kept its edges::

  [INFO CTS-0901]  Latency 199.9 - 559.1 ps, skew 359.2 ps, largest slew at a register 564.3 ps
  [WARNING CTS-0917] 34 clock net(s) may pass the limit on slew

Fix
---

The top's tree is now built by script. A binary trunk of BUFx16f buffers
runs along the middle of the north strip, each node over the middle of the
tiles below it, down to one buffer for each tile's clk pin (31 buffers). The
top's own registers west of the middle hang off a west tap and the rest off
an east tap, and the builder makes their trees and the trees behind the
top's clock gates, with the trunk named out of its reach. Each tap then waits
for the tiles: the tile view's shortest and longest clock paths at SS (172 and
215 ps at a 20 ps slew) give an insertion delay of 193.7 ps, and BUFx2 delay
cells ahead of each tap bring the mean of its registers to the tiles' clk pin
arrival plus that delay, within 8 ps, in up to four rounds.

In a first version both taps hung off the trunk halves. Their wires lay over
the wires to the outer tile groups and slowed tiles 0 to 3 by 17 ps. Each
tap's clock now runs from the root through a repeater every 60 um.

.. list-table::
   :header-rows: 1

   * - tree
     - tile clk pin spread (ps)
     - neighbour skew (ps)
     - own register spread (ps)
     - array spread (ps)
   * - stock builder
     - not balanced
     -
     - 235
     -
   * - trunk, taps on the halves
     - 20.1
     - 16.5
     - 43.1
     - 117
   * - trunk, taps from the root (final)
     - 1.2
     - 0.3
     - 21.1
     - 89.8

The array spread is an estimate from the top alone: the tiles' registers
count as their clk pin arrival plus the view's insertion delay, plus and
minus half the tile's own spread (22 ps). Flat timing of the array, which the
chain hold budget asks for, was not run. The tap balance is done at SS only;
at FF the tiles' clk pins see 117 ps and the view gives 106 to 137 ps, so the
same cells keep the taps within a few ps there too, but that was not
measured.

After the tree, on placement wires: setup +38.5 ps at SS, hold +6.1 ps at
FF, 967 hold cells, 8 s.
