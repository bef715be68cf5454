First clean-checkout CI run
===========================

``.ci/run`` ran on a fresh clone of 98d36d7, with an empty environment apart
from the tool paths. It ran the sign-off command on the RTL and the testbench
with mutants, the model's self-test, the flow to placement, the floorplan
check and the early constraints check.

==========================  ==========================================
Step                        Result
==========================  ==========================================
design, bench               14 of 14 items each, bench in 54 s
mutants                     29 of 30 (all), 19 of 20 (control), 286 s
synthesis                   100,692 cells, 28,348 registers, 29,388 um2
placed slack, core          -15.0 ps (limit -37 ps)
placed slack, half          -29.2 ps (limit -74 ps)
placed cells                107,540, SLVT 6.0%
global route overflow       7 (M4 3, M6 3, M2 1)
floorplan check             PASS
early constraints check     PARTIAL, no failure
==========================  ==========================================

The placed figures equal those of run place-5 on the same RTL, so the flow
repeats exactly at 8 threads.

Two mutants survive:

.. code-block:: text

   survivor 3 (all): rtl/bpp_correlator.sv:189: 'stage_valid[k] <= 1'b0'
     inverted, in the logic of u_correlator.stage_valid
   survivor 101 (control): rtl/bpp_correlator.sv:390: u_correlator.last_block
     stuck at 1 in 'stage_valid[9] & last_block'

The first makes the correlator pipeline write leftover data at pair 0 during
reset and for about 8 cycles after it. Those words are always written again
before they are read, because the first accumulated block overwrites the
estimate without reading it and block X0 rewrites the X store. The second
reloads a rounding register in early blocks whose value is only written out
in the last block, where the enable is unchanged. Neither was given a test,
because no port shows either change. Both bars are met.
