Arrangement B: rows pushed east
===============================

The macro rows were pushed against the east edge and the keep-out to leave one logic column along the west edge
for the header queues, the arbiter and the whole context pipeline. The context macros stood at the west ends of the
rows, facing the column, and the heap macros at the east. The outline was that of the first arrangement at the
current RTL (die 2,144.06 by 1,340.96 um, core 2,133.02 by 1,330.08 um), and the header pins ran down the whole
west edge on met3, the four streams' bits of one weight side by side.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Span (um)
   * - south, y 18.96 to 435.50
     - context0, heap9, heap7
     - R0, MX, MX
     - 204.70 to 2,078.74
   * - middle, y 460.56 to 877.10
     - context1, position, heap8
     - MX, R0, R0
     - 264.50 to 2,138.54
   * - north, y 902.16 to 1,318.70
     - context2, context3
     - MX, MX
     - 355.12 to 1,735.58

The channels between the rows were 13.5, 25.1, 25.1 and 16.8 um from south to north, and the west column 199 to 350
um wide. All three rows then overlap over 1,380 um of the width, and everything that the heap exchanges with the
pipeline, the register file and the east pins had to cross that stretch in the channels. The heap itself had no
region of its own and was spread along the channels::

    met3     150367   127822   85.01%   6 / 0 / 42672
    Total    628790   492136   78.27%  13 / 7 / 141789

.. list-table::
   :header-rows: 1

   * - Figure
     - First arrangement
     - Arrangement B
   * - Placed cells
     - 35,345
     - 33,545
   * - Utilization, cells over core less macros and keep-out
     - 65.1%
     - 64.0%
   * - Utilization, cells, taps and macros over core
     - 88.4%
     - 88.1%
   * - WNS / TNS at placement (ns)
     - -2.63 / -2.63
     - -1.70 / -55.66
   * - Overflow met1 / met2 / met3 / met4
     - 50,224 / 21,410 / 50,244 / 20,990
     - 41,424 / 29,675 / 42,672 / 28,018
   * - Overflow in all
     - 142,868
     - 141,789

.. image:: arrangement_b_density.png
.. image:: arrangement_b_overflow.png

The arrangement was dropped. No clock tree was built and nothing was routed in detail.
