First whole sign-off run
========================

Run signoff-1 was the first whole ``signoff run signoff/bpp.toml`` (``-j 3``),
on the routed layout of route-5 (RTL 138d0ad, the first power grid). It was
stopped after 2 h 15 min, with the DRC windows, mutants, levels, goals,
faults and record still to come, so that the layout of the later RTL and grid
could take the machine. Every check that reported is listed here.

.. code-block:: text

   PASS  placement    4 of 4      PASS  design       14 of 14
   PASS  size         2 of 2      PASS  grid          7 of 7
   FAIL  structure    5 of 6      PASS  lvs           7 of 7
   PASS  equiv        6 of 6      PASS  macros       11 of 11
   FAIL  crossings    2 of 3      PASS  bench        14 of 14
   PASS  electrical  13 of 13     PASS  parasitics    3 of 3
   PASS  slack       48 of 48     PASS  corners      11 of 11
   PASS  coverage     3 of 3      PASS  rtl           7 of 7
   PASS  power        4 of 4      FAIL  ir            0 of 2
   PASS  routing      6 of 6      PASS  gatesim      20 of 20
   PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   PASS  clocks      19 of 19     PASS  sdc          21 of 21
   N/A   antenna, rebuilt, frozen
   not reached: drc, mutants, levels, goals, faults, record

The three failures and what followed:

structure
    ``fail unread_input: htrans[0]``. The AHB slave decides a transfer on
    ``htrans[1]`` alone, as AHB-Lite allows, so the port is now allowed in the
    configuration with that reason.

crossings
    ``86 crossings with no [[crossing]] entry``, all in the bridge. The
    configuration had only the reset entry. The request and acknowledge
    toggles and both reset indications are now listed as synchronisers, and
    the held address, data and response as qualified data.

ir
    ``drop/VDD: 6.163 %`` and ``drop/VSS: 10.192 %`` (limit 2%) at 166 mW in
    the workload, with 15 single feed points a rail on the M9 straps. Even
    cells beside a feed point saw 12 mV (VDD) and 21 mV (VSS) on average, so
    the drop lay in the straps below M9 as much as in M9 itself. See
    ``power_grid.rst`` for the grid that replaced it.

The power run gave the macros' own powers that set ``macro_mw``: 1.947 to
3.772 mW for each fakeram and 5.587 to 7.403 mW for each fakeregfile.
Timing passed in both modes at both corners on the extracted layout, and the
clocks check (tree, clock-pin slew, port-register spread) passed too.
