======================================
R21 Release Bars of Release 1.1, L19
======================================

``signoff run --release`` ran on both configurations at commit a2566a9, side
by side with three jobs each and every tool's time-out doubled, on the A
database of layout L19 (run R19) and its ECO (run R20). The release bars run
the whole sign-off, compare every recorded figure of ``runs/signoff.csv``
within 2%, and allow nothing open. Both passed::

    PASS  rtl          7 of 7 items passed, 2322 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  rtl          7 of 7 items passed, 2498 s
    PASS  frozen       8 of 8 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aligner_eco: 31 passed; not applicable: rebuilt, levels, faults

The logic check that had left the 16 SRAM clock pins unmatched in runs R19
and R20 passed on both. The kit's extra DRC rules are not run for a release
of over 10,000 cells, and the deck's density rules were not checked, as the
sign-off notes say. The figures equal those of R19 and R20, given in their
records.
