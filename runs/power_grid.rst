Power grid and supply drop
==========================

The first grid (M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um every 5.4 um, M8 and M9 straps of 1.6 um every 12.96 um, stacked
vias from M6 straight to M9) dropped 6.2% on VDD and 10.2% on VSS in
signoff-1, against a limit of 2%. The workload drew 166 mW at the typical
corner, about 3.5 W/mm2 over the die, and each rail was fed at 15 single
points on M9, about 50 um apart. The drop at cells right beside a feed point
was already 12 mV (VDD) and 21 mV (VSS) on average, so the straps below M9
carried as much of it as M9 did. The macros, which draw 2 to 7.4 mW each on
small areas, took the worst of it::

    fail drop/VDD: 6.163 % (at most 2), 43.1 mV at u_estimate_store.g_set[1].g_macro[1].u_sram.u_macro
    fail drop/VSS: 10.192 % (at most 2), 71.3 mV at u_spectra_store.g_store[1].g_macro[0].u_sram.u_macro

Changes in route-7:

- M5 straps of 0.216 um and M6 straps of 0.544 um, the next widths that the
  kit's width tables allow, at the same 5.4 um pitch.
- M7 straps of 0.544 um every 10.8 um, so that the grid is a mesh of
  alternating directions from M5 to M9 and each layer meets the next at
  every crossing. A first try kept the stacked vias from M6 to M9 with wider
  M8 straps and cut the whole grid off from its pins, since the stacks met
  M8 straps of the other net.
- M8 and M9 straps of 2.0 um (the kit's largest width) every 6.48 um, which
  covers 62% of each layer.
- Cut pitches of 0.078 um from M6 to M8 and 0.114 um from M8 to M9, for the
  kit's cut spacing.
- Power enters at a 36 um checkerboard of VDD and VSS bumps, each taking the
  current at four points on the M9 strap under its 16 um pad, in place of one
  point a bump.

Route-7 routed with no violation and its timing held: func setup +9.4 ps at
SS (route-6, the same RTL on the first grid, had +19.3 ps), hold +4.2 ps at
FF, and shift hold +1.8 ps at FF.

The power and IR checks of sign-off, run alone on route-7 (run ir-2,
``signoff run --only power,ir`` with the configuration pointed at route-7's
files), then passed::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.533 % (at most 2), 10.7 mV at clock_macro_leaf_37 (135.81, 35.91)
        drop/VSS: 1.5344 % (at most 2), 10.7 mV at clock_macro_leaf_37 (135.81, 36.18)
    figures: power_mw=180.11

=================  ===============  ===============
Figure             signoff-1        ir-2
=================  ===============  ===============
Power, workload    166 mW           180.1 mW
of which macros                     140.9 mW
Drop, VDD          6.16%            1.53%
Drop, VSS          10.19%           1.53%
Feed points        15 a rail        72 VDD, 68 VSS
=================  ===============  ===============

The power of ir-2 includes ``macro_mw`` = 1.05 mW on each of the 13
single-port macros, which the first run lacked. The macros' own powers were
the same in both runs: 1.947 to 3.771 mW for a fakeram and 5.587 to 7.404 mW
for a fakeregfile, so every macro is at or above the specification's 3 mW or
4 mW in the analysis. The bump plan is an estimate of the package, and the
macro powers rest on the fakeram views' Liberty, so the drop is an estimate
too.
