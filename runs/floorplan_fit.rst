Floorplan: macro rows against the core width
============================================

The floorplan script sizes a 3:2 die for 66% utilization from the
synthesized area, derives each pin channel from the pins that face it, and
checks that both macro rows fit the core width before it places anything.

Channel widths
--------------

A channel carries the pins of its macros out vertically on M3, M5 and M7,
which give 64.2 tracks per um together. The script counts half of them as
usable, since power straps, vias and the M4 pin stubs take the rest:

=====================  ====  ========
Channel                Pins  Width um
=====================  ====  ========
fakeram pair           278   8.69
fakeregfile pair       420   13.12
single fakeregfile     210   6.59
single fakeram         139   4.37
=====================  ====  ========

The south row then needs 239.68 um and the north row 243.17 um.

Failing case
------------

With the core forced to 240 um, the north row does not fit, and the script
stops before it writes a floorplan:

.. code-block:: text

   floorplan: south row needs 239.68 um of 239.98 um, 8 channels
   floorplan: north row needs 243.17 um of 239.98 um, 7 channels
   floorplan: FAIL: the north row needs 243.17 um and the core is 239.98 um wide

At the synthesized size
-----------------------

Run place-5 (BIN_LANES = 1) gave a core of 260.71 x 172.53 um in a die of
265.03 x 176.85 um. The rows leave 21.0 um (south) and 17.5 um (north), more
than the 14 um that rows need for taps. That room goes to one placeable gap
in each row: beside the correlator between the spectra store and estimate
set 0, and beside the bus slave between sample bank 1 and estimate set 1. An
earlier version widened the channels to fill the rows instead, which at the
larger size of run place-3 blocked about 3,000 um2 of placeable area.

==================  =================  ================  ================
Figure              place-3, channels  place-3, gaps     place-5, gaps
                    widened
==================  =================  ================  ================
Core (um)           283.12 x 187.38    283.55 x 187.65   260.71 x 172.53
Placeable area      31,454 um2         34,685 um2        26,456 um2
Placeable density   69.7%              63.5%             62.7%
==================  =================  ================  ================

The placeable density counts the synthesized cells over the core less the
macros and the channel blockages. After scan, taps, port buffers and
placement repair, the placed utilization of place-5 is 71.8% (cells, taps
and macros over the core), and global routing of the placed design ends with
an overflow of 7 gcell edges (2 at place-3).

Not checked: detailed routing of the channels, which comes with the routing
stage.
