Sign-off constraints before routing
===================================

``make early`` runs the sign-off command's early checks (lock, sdc,
constrained, exceptions and taps) on the placed DEF, in both modes at both
corners. The first run of the sign-off constraints failed on these items:

.. code-block:: text

   fail derate/func: fakeram_256x64 -early -cell_check, fakeregfile_128x64 -early -cell_check: the derate helps, by 10%
   fail period/func: tap_clk: 2.9628 ns (at most 0.7407, its master's, where no [[timing.clock]] gives its period_ns)
   fail uncertainty/func: tap_clk: no [[timing.clock]] gives uncertainty_ns
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 14 more: no [[timing.port]] gives input_ns
   fail output_delay/shift: 1 outputs have no set_output_delay: tap_clk

Each was fixed as follows:

- The SRAMs have a typical view only and carry a 10% derate. An early
  derate below 1 on their timing checks shortens hold checks, so only the
  late check derate stays.
- The forwarded tap clock is a generated clock on the ``tap_clk`` port, and
  the limits name only core, half, quarter and hclk. The sign-off
  configuration gives ``tap_clk`` the quarter clock's period and
  uncertainty.
- The scan ports get their own budget (300 ps each way) in the sign-off
  configuration, and in shift every other port is timed against its shift
  clock with the same budget.
- In shift, test mode forwards the core clock on ``tap_clk``, which is now a
  generated clock of core there too.

=====================  ==========  ==========
Check                  First run   Now
=====================  ==========  ==========
sdc                    13 of 21    21 of 21
constrained            17 of 19    19 of 19
exceptions             3 of 3      3 of 3
placement (taps)       2 of 2      2 of 2
=====================  ==========  ==========

The runs on place-3, place-4 and place-5 end with SIGNOFF PARTIAL, with no
failure. The reset ports are timed by their maximum delays alone, which the
command notes. Port budgets against the mean clock arrival, slack and the
crossing structure are judged only by a whole run on the routed layout.
