First synthesis and the size of the block
=========================================

The first synthesis of the whole RTL ran at the 740.7 ps core clock, with the
flow's constraints, at the slow corner, with BIN_LANES = 2. It is the count
that decides the sizing parameter, and it is well above the planned 80,000
cells.

.. code-block:: text

   [FLOW-040] 141819 cells, 31450 of them registers, area 34725.6; the clock
              of 741 ps is missed by 24 ps, by an estimate of the layout

=================  =========  =========  =========
Run                Cells      Registers  Area um2
=================  =========  =========  =========
trial-1            141,819    31,450     34,726
trial-2            139,073    31,450     34,648
place-3            139,928    31,852     34,834
place-4 (B = 1)    101,238    28,350     29,424
place-5 (B = 1)    100,692    28,348     29,388
=================  =========  =========  =========

The area includes the 27 macros (13,062 um2), so the standard cells take
about 21,800 um2 against the 15,000 um2 of the plan. The registers alone are
about 9,300 um2 before scan. Trial-2 and place-3 were built at high effort
with a 10% late derate (see ``place_first.rst``), which saved about 2% of the
cells.

At BIN_LANES = 2 the count is below the locked ceiling of 160,000 cells, but
above the 110,000 cells that a whole sign-off run is known to fit on the
build machine. With BIN_LANES = 1 (run place-5) the block has 100,692 cells,
of which 16,300 um2 are standard cells, and the throughput target doubles to
12,800 core cycles per preamble. After scan, taps and placement repair it
holds 107,540 placed cells.

Not checked: equivalence of the netlist with the RTL, and a whole sign-off
run at either size.
