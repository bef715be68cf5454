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

Draws on release 1.1 (runs drc-8 and drc-9)
-------------------------------------------

The ECO's GDS (run eco1-3) differs from release 1.0's, so its windows were
drawn afresh. Sign-off cuts a draw's windows from the seed within a few
minutes of the start, before the deck runs. To reach as many new windows as
possible with the few whole draws that fitted in the session, draws of the 18
seeds 21 to 38 were started with ``--only drc --seed N -j 1``
and stopped once their windows were cut; ``scripts/drc_windows.py`` placed
the cuts, and the whole draws were then run in the order that adds the most
windows not yet reached. The stopped draws judged nothing and count for no
window. The whole draws::

    signoff run signoff/bpp_eco1.toml --only drc --seed N -j 2 --out build/signoff/drc_eco1_sN

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 44

   * - Run
     - Seed
     - Judged faults
     - Stock markers
     - Windows reached, with the runs above
   * - signoff-11
     - default
     - 0
     - 132,563
     - 98
   * - drc-8
     - 21
     - 0
     - 131,179
     - 179
   * - drc-9
     - 24
     - 0
     - 130,626
     - 213

No draw found a judged fault, and every rule with stock markers is one of
those listed above (13 to 15 rules a draw). The three draws reached 213 of
the 486 windows. ``runs/drc_windows_eco1.txt`` lists every window by column
(0 to 26, from the west edge, 9.698 um wide) and row (0 to 17, from the
south edge, 9.705 um high) as reached or not; the 273 windows marked not
reached have not been checked on the release 1.1 GDS.

Each whole draw took 85 to 90 minutes with two jobs beside the sign-off runs,
so no more fitted in the session. Draws of seeds 31 and 34 (drc-10 and drc-11), the next two in
the order (they would have added 65 windows), were stopped unfinished when
the session's runs ended, and count for nothing. The ECO stage placed its 41
cells in 16 windows, of which 13 were reached; windows (7, 10), (10, 10) and
(20, 8) hold new cells and were not. The surveyed seeds 21 to 38 together
cover 368 windows, so even all of them would leave 118 unreached; reaching
every window needs seeds beyond those surveyed.

Draws on release 1.1's clean build (runs drc-12 to drc-25)
----------------------------------------------------------

These draws ran on the GDS that ``make signoff`` built from a clean checkout
(run signoff-12), whose content equals eco1-3's, so the draws above count
with them (``runs/eco1.rst``). The seeds were surveyed as before, now 61
seeds in all (21 to 68, and 13 more between 71 and 96); a survey of a seed predicted
exactly the windows of its whole draw wherever both ran. The whole draws
were chosen in the order that adds the most windows not yet reached::

    signoff run signoff/bpp_eco1.toml --only drc --seed N -j 2 --out build/signoff/drc_eco1_sN

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 44

   * - Run
     - Seed
     - Judged faults
     - Stock markers
     - Windows reached, with the runs above
   * - drc-12
     - 31
     - 0
     - 129,742
     - 251
   * - drc-13
     - 34
     - 0
     - 131,810
     - 278
   * - drc-18
     - 58
     - 0
     - 131,127
     - 299
   * - drc-19
     - 61
     - 0
     - 129,560
     - 315
   * - drc-20
     - 68
     - 0
     - 132,342
     - 327
   * - drc-21
     - 80
     - 0
     - 131,308
     - 338
   * - drc-22
     - 26
     - 0
     - 129,259
     - 348
   * - drc-23
     - 84
     - 0
     - 128,454
     - 356
   * - drc-24
     - 30
     - 0
     - 128,451
     - 362
   * - drc-25
     - 49
     - 0
     - 127,501
     - 368

The first draws of seeds 58, 61, 68 and 80 (drc-14 to drc-17) stopped
after about 50 minutes when the disk filled with the window cuts that the
surveys had left behind; they judged nothing and were run again. Each whole
draw took about 57 minutes with two jobs, four side by side.

No draw found a judged fault, and every draw's markers lie in rules that
stock blocks break too (13 to 15 rules a draw), which sign-off does not
judge. Together with the default draw and drc-8 and drc-9, the draws reached
368 of the 486 windows (``runs/drc_windows_eco1.txt``, made by
``scripts/drc_windows.py`` from the draws' own folders, not from the
surveys). The three windows that hold cells placed by the ECO, (7, 10),
(10, 10) and (20, 8), are among them.

The other 118 windows were never reached. All but one lie in the rows of
windows that the macro rows cover (rows 0 to 3 and 13 to 17), over the
macros, their pin channels and the row gaps; the one in the band is (8, 11).
The draw seldom picks windows there: 54 of the 118 came up in none of the 61
surveyed seeds, and each further whole draw that the surveys offer would add
at most five of them for about an hour of two cores. They are listed as not
reached, not as checked.

Draws on the compact layout of release 2.0 (runs drc-26 to drc-75)
------------------------------------------------------------------

The compact die (255.150 x 170.100 um) has 468 windows, 26 columns of 9.813
um by 18 rows of 9.450 um; a draw judges 94 of them. ``scripts/drc_windows.py``
now takes the grid from the die (``--def`` or ``--die``), so it counts both
dies, and stops where two cuts of one run land in one window, which a wrong
grid does: the release 1.1 grid put the 94 cuts of signoff-15 into 92
windows and was refused. It counts a window only from a draw whose report
gives the drc check as passed (``tests/cases/drc_windows``). The draws ran
on compact-3's GDS in the project folder, whose DEF is byte for byte that of
signoff-16's clean build.

Seeds were surveyed as for release 1.1: ``--only drc --seed N -j 1``,
stopped once its 94 windows were cut, the cuts placed (``--cuts``) and
deleted; 94 seeds between 1 and 116 were surveyed for drc-26 to drc-51,
and 164 more between 117 and 377 for the later draws. The whole draws were
chosen in the order that adds the most windows not yet reached, the choice
made again as the surveys came in. Up to drc-51 they ran beside the
sign-off runs, most with two jobs (about 64 minutes each, up to seven side
by side) and the last three with three or four; from drc-52 on, six to
eight ran side by side with two jobs each, beside up to seven survey
lanes, about 75 minutes each::

    signoff run signoff/bpp_compact.toml --only drc --seed N -j 2 --out build/signoff/drc_compact_sN

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 44

   * - Run
     - Seed
     - Judged faults
     - Stock markers
     - Windows reached, with the runs above
   * - signoff-15 (and signoff-16, release-3)
     - default
     - 0
     - 124,842
     - 94
   * - drc-26
     - 35
     - 0
     - 126,592
     - 159
   * - drc-27
     - 26
     - 0
     - 125,570
     - 204
   * - drc-28
     - 28
     - 0
     - 128,968
     - 239
   * - drc-29
     - 7
     - 0
     - 127,517
     - 262
   * - drc-30
     - 58
     - 0
     - 128,335
     - 280
   * - drc-31
     - 43
     - 0
     - 126,480
     - 296
   * - drc-32
     - 4
     - 0
     - 124,287
     - 307
   * - drc-33
     - 49
     - 0
     - 126,184
     - 316
   * - drc-34
     - 30
     - 0
     - 128,828
     - 325
   * - drc-35
     - 16
     - 0
     - 127,431
     - 331
   * - drc-36
     - 87
     - 0
     - 125,329
     - 337
   * - drc-37
     - 18
     - 0
     - 124,849
     - 342
   * - drc-38
     - 89
     - 0
     - 128,814
     - 349
   * - drc-39
     - 1
     - 0
     - 130,802
     - 354
   * - drc-40
     - 95
     - 0
     - 126,811
     - 359
   * - drc-41
     - 44
     - 0
     - 126,662
     - 363
   * - drc-42
     - 88
     - 0
     - 127,145
     - 367
   * - drc-43
     - 45
     - 0
     - 126,798
     - 371
   * - drc-44
     - 22
     - 0
     - 126,314
     - 374
   * - drc-45
     - 85
     - 0
     - 127,027
     - 378
   * - drc-46
     - 101
     - 0
     - 126,759
     - 381
   * - drc-47
     - 61
     - 0
     - 126,851
     - 384
   * - drc-48
     - 100
     - 0
     - 129,993
     - 387
   * - drc-49
     - 37
     - 0
     - 127,126
     - 390
   * - drc-50
     - 6
     - 0
     - 130,300
     - 393
   * - drc-51
     - 41
     - 0
     - 129,743
     - 396
   * - drc-52
     - 11
     - 0
     - 128,346
     - 398
   * - drc-53
     - 5
     - 0
     - 127,454
     - 400
   * - drc-54
     - 34
     - 0
     - 129,470
     - 402
   * - drc-55
     - 64
     - 0
     - 125,770
     - 404
   * - drc-56
     - 127
     - 0
     - 127,129
     - 407
   * - drc-57
     - 146
     - 0
     - 125,984
     - 410
   * - drc-58
     - 148
     - 0
     - 126,228
     - 413
   * - drc-59
     - 157
     - 0
     - 125,296
     - 416
   * - drc-60
     - 165
     - 0
     - 126,357
     - 419
   * - drc-61
     - 42
     - 0
     - 130,866
     - 421
   * - drc-62
     - 177
     - 0
     - 125,810
     - 424
   * - drc-63
     - 198
     - 0
     - 125,489
     - 427
   * - drc-64
     - 140
     - 0
     - 121,883
     - 429
   * - drc-65
     - 151
     - 0
     - 126,986
     - 431
   * - drc-66
     - 161
     - 0
     - 126,138
     - 433
   * - drc-67
     - 189
     - 0
     - 125,661
     - 435
   * - drc-68
     - 236
     - 0
     - 127,053
     - 437
   * - drc-69
     - 328
     - 0
     - 129,551
     - 439
   * - drc-70
     - 3
     - 0
     - 126,802
     - 440
   * - drc-71
     - 15
     - 0
     - 128,316
     - 441
   * - drc-72
     - 17
     - 0
     - 128,730
     - 442
   * - drc-73
     - 82
     - 0
     - 126,631
     - 443
   * - drc-74
     - 102
     - 0
     - 128,414
     - 444
   * - drc-75
     - 106
     - 0
     - 129,195
     - 445

No draw found a judged fault; every draw's markers lie in the rules that
stock blocks break too, which sign-off does not judge. The default draw and
50 seeded draws reached 445 of the 468 windows, listed in
``runs/drc_windows_compact.txt`` (``make compact-drc-windows``, from the
finished draws' own folders, not from the surveys).

The other 23 windows were never reached and have not been checked
on the compact GDS. By row of windows (row 0 at the south edge; the macro
rows cover rows 0 to 3 and 14 to 17, and rows 4 and 13 hold the band's
edges):

======  =======  ==============================================
Row     Windows  Columns never reached
======  =======  ==============================================
0       4        3, 11, 23, 25
1       5        0, 5, 7, 11, 23
2       1        7
3       3        1, 5, 6
14      2        3, 21
15      2        20, 25
16      3        0, 5, 21
17      3        0, 1, 25
======  =======  ==============================================

The draw seldom picks a window over the macros: in the 258 surveyed seeds
a window of the macro rows came up in 1.9% of them at the median, against
31% in the logic band. Five of the 23 windows left came up in none of the
258 seeds, and the last draws added one to three windows each for about 75
minutes of two cores. Each of the other 18 was cut by one surveyed seed or
more, so 18 more whole draws, chosen from the surveys, would reach them;
the five need more seeds surveyed first.
