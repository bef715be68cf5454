Release 1.0 (run release-1)
===========================

The release run applied sign-off's release bars to route-14, the layout that
``make signoff`` had built from a clean checkout of 3545c24 and signed off in
signoff-8. It ran from the project folder at commit 94c4a31, which adds only
the recorded figures of signoff-8 to 3545c24, with ``build/flow`` pointing at
route-14's results::

    signoff run signoff/bpp.toml --release -j 10 --out build/signoff/release

It took 3,566 s (59 minutes) on 10 cores and ended in SIGNOFF PASS: 29 checks
passed, and frozen, antenna, rebuilt, levels and faults had nothing to judge.
With ``--release`` an open item fails, and ``signoff/pending`` was empty. The
locked limits were compared (lock), which signoff-8 could not do from a
checkout outside the project folder, and the run's main figures lay within
2% of signoff-8's record (record, 21 items)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 1018 s
    PASS  slack        48 of 48 items passed, 1054 s
    PASS  power        4 of 4 items passed, 3197 s
    PASS  drc          3 of 3 items passed, 3228 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3274 s
    PASS  routing      6 of 6 items passed, 3295 s
    PASS  ir           2 of 2 items passed, 3539 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-8's: setup at SS +12.4 ps (func) and +21.5 ps
(shift), hold at FF +8.0 ps in both modes, workload power 58.4 mW, IR drop
0.42%, 106,175 placed cells, coverage 100% of lines and branches, mutants 29
of 30 and 19 of 20.

The notes that the run printed and that a user of the block should know:

* The SRAM views are typical only, so slacks through the macros, the power
  and the drop are estimates.
* The DRC deck judged 98 of the die's 486 windows (the default draw), and
  132,622 markers in 15 rules that stock blocks break too were not judged.
* The equivalence check compares with ``scan_en`` and ``test_mode`` low, and
  leaves the scan outputs out.
* The surviving mutants are the two argued in the design review.

The whole console report is kept beside the run in the build folder; the
project's own checks of the same layout passed in the ``make signoff`` of
route-14 (``runs/closure.rst``), and the hand-off views passed their checks
in run handoff-2 (``runs/handoff.rst``).
