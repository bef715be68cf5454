Floorplan check on faulty layouts
=================================

``scripts/check_floorplan.py`` reads the placed DEF and the flow settings,
and checks the outline, utilization, macro rows, keep-outs, pin edges, scan
chains and layers. On the placed design of run place-3 every check passes
(``make check-floorplan``):

.. code-block:: text

   check_floorplan: ok   utilization 71.9%, 38243 um2 of a 53209 um2 core (from 66% to 80%)
   check_floorplan: ok   15 pin channels under hard placement blockages
   check_floorplan: ok   17 chains of 100 to 1984 flops, 16 on core_clk and 1 on hclk, none over 2000
   check_floorplan: PASS

Two copies of that DEF were then checked, each with one fault written in by
hand. Both fail with exit status 1, on the check that the fault concerns and
on no other:

.. code-block:: text

   preamble table turned to S:
   check_floorplan: FAIL macros are not rotated (R0 or MY): ['u_correlator.u_preamble.u_macro']

   scan input of u_peak.handoff_burst_id[0] taken off its net:
   check_floorplan: FAIL 17 chains of 27 to 1984 flops, ...: ['chain 12 breaks after 27 flops',
                    '1984 scan flops on no chain, such as u_capture.burst_id[0][0]$_DFFE_PP_']

Note that the longest chain of place-3 held 1,984 flops, so at BIN_LANES = 2
the 16 core chains leave room for only about 1% more registers before one
passes 2,000. At BIN_LANES = 1 (place-4 and place-5) the longest holds 1,766.

On place-5 the check first failed on a sound layout: ``chain 14 breaks after
612 flops``. Placement repair had put a ``CKINVDCx16`` between a flop's
output and the next scan input, and the check followed only ``BUF``, ``INV``
and ``HB`` cells. It now follows ``CKINV`` and ``CKBUF`` cells too, as the
stitching script does, and passes on place-5.
