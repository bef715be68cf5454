DRC beyond the first draw (runs drc-2 to drc-5)
================================================

Sign-off's DRC cuts the die into 486 windows of about 9.8 um square and runs
the deck on 98 of them, drawn by the seed. The whole run signoff-4 on route-7
used the default draw. Four more draws ran on the same GDS (route-7, RTL
4d4d375), each as its own run::

    signoff run <configuration with route-7's files> --only drc --seed N -j 5 --out build/signoff/drc_seedN

``scripts/drc_windows.py`` places each window cut on the die's grid and counts
the union.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 44

   * - Run
     - Seed
     - Judged faults
     - Stock markers
     - Rules with stock markers
   * - signoff-4
     - default
     - 0
     - 130,057
     - 16
   * - drc-2
     - 2
     - 0
     - 135,259
     - 15
   * - drc-3
     - 3
     - 0
     - 131,411
     - 16
   * - drc-4
     - 4
     - 0
     - 131,266
     - 14
   * - drc-5
     - 5
     - 0
     - 133,941
     - 14

The five draws reached 257 of the 486 windows. No draw found a judged fault,
and no draw showed a rule that the default draw had not already listed among
the stock markers (GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M4.S.3 to M4.S.5, M5.S.5, V0.S.1, V1.S.4, and the AUX
via rules of V2, V5, V6 and V7). These markers are not judged by sign-off,
and stock blocks break the same rules; they were not examined one by one.

The other 229 windows have not been checked by any run. The draws ran on
route-7's GDS; the layout of the clock-gated RTL was checked only by the
default draw of its whole sign-off run.

Draws on release 1.0 (runs drc-6 and drc-7)
-------------------------------------------

Two more draws ran on route-14's GDS, the layout of release 1.0, beside the
default draw of the release run::

    signoff run signoff/bpp.toml --only drc --seed N -j 3 --out build/signoff/drc14_seedN

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 44

   * - Run
     - Seed
     - Judged faults
     - Stock markers
     - Rules with stock markers
   * - release-1
     - default
     - 0
     - 132,622
     - 15
   * - drc-6
     - 2
     - 0
     - 134,005
     - 14
   * - drc-7
     - 3
     - 0
     - 128,526
     - 15

The three draws reached 196 of the 486 windows of route-14's die
(``scripts/drc_windows.py``, with the present outline). None found a judged
fault, and every rule with stock markers is one of those listed above. The
other 290 windows of the released GDS have not been checked by any run.
