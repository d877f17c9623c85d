=======================================
R25 Release Run of ``make signoff``
=======================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 5a1399a, with an empty build folder and an empty home folder, as a
new user would run it. It rebuilt A0, A1 and B from the committed files and
signed off all three with the release bars, A0 and A1 side by side and B
once A0 was done, each with three jobs and every tool's time-out tripled.

Rebuild
=======

The rebuilt A0 equals the signed-off base of run R22::

    cd build/aligner && sha256sum --check --strict .../eco/base.sha256
    6_final.def: OK
    6_final.v: OK

The patch made again from it equals ``eco/metal_patch.tcl`` (``cmp`` found
no difference), and the change stage reconnected the same 48 cells and 108
nets with no pin over the slew limit::

    metal change: 48 cells reconnected, 108 nets touched
    metal change: 0 pins over the slew limit

Sign-off
========

The logic check against the RTL passed on both A0 and A1 with the two
sign-offs side by side, in 2,694 s and 2,935 s::

    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aligner_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aligner_eco: 31 passed; not applicable: rebuilt, levels, faults

The logic check of B passed in 3,013 s, side by side with A1's last
minutes.

The record check compared 17 figures of A0 and of A1 and 18 of B with
``runs/signoff.csv`` (runs R22 to R24) and found every one within 2%.

Checks and time
===============

After the sign-offs, the worst paths, the spare report (``spare report:
every check passed``, 1,018 cells, 54 flip-flops, 11,837.1 um2), the mask
comparison (140 nets changed, TopVia1 and TopMetal1 unchanged) and the
project's checks on all three databases ran, each ending ``ci: 8 passed,
0 failed``. The rebuilt DEFs of A1 and B are byte-identical to those of runs
R23 and R24. ``make signoff`` exited 0::

    sign-offs: 96 minutes
    exit 0 after 104 minutes

The builds took 8 minutes and the three sign-offs 96, of which A0 and A1 ran
side by side from the start and B from the end of A0 (46 minutes in).
