Clock tree and global route with the stock tree builder
=======================================================

This run took the placed design of the clean-checkout CI run (98d36d7) on
through the flow's stock clock tree and global route, to see what the planned
tree has to beat. None of the tree plan of the specification (trunk to the
middle band, divider gates at its end, matching stage, macro leaves) is in it,
and no script of this run is part of the flow.

.. code-block:: text

   [INFO CTS-0901]  Latency 250.5 - 335.8 ps, skew 85.3 ps, largest slew at a register 112.8 ps
   [INFO RSZ-0032] Inserted 16044 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Clock half
    349.61 source latency u_estimate_store.raddr_q[0][3]$_DFF_P_/CLK ^
   -234.55 target latency u_estimate_store.g_set[0].g_macro[0].u_sram.u_macro/rclk ^

=======================  =========  =============  =================
Figure                   placed     after tree     after global route
=======================  =========  =============  =================
worst setup slack (ps)   -15.0      -74.8          -62.0
total negative (ps)      -235       -2,292         -2,119
utilization              71.8%      75%            
overflow                 7                         9
=======================  =========  =============  =================

The stock tree spreads the core clock over 85 ps, above the 60 ps limit, and
clocks the macros about 115 ps before the registers in front of them, which
is the offset that the specification rules out (the macro-leaf plan of
DR-12). Hold repair then needs 16,044 buffers and still leaves some ends.
Setup is 75 ps short after the tree and 62 ps after repair at global route.

Next: build the planned tree (own trunk and divider gates, the macros hung
on their input registers' leaves, a clock wire model on M5), set
SKIP_CTS_REPAIR_TIMING and source the constraints again after the tree, and
clear the overflow before detailed routing. Detailed routing, the GDS and a
whole sign-off run were not attempted.
