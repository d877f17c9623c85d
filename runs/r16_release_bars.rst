==================================
R16 Release Bars of Both Databases
==================================

Run
===

R16 runs the sign-off's release bars (``signoff run --release``) on the A
database (``signoff/aligner.toml``, layout L14) and on the B database
(``signoff/aligner_eco.toml``), after runs R14 and R15 had recorded their
figures in ``runs/signoff.csv``. A release runs every check and leaves nothing
open. Both ran side by side with four jobs each, in 45 and 42 minutes.

Results
=======

Both runs ended::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS aligner_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check found every main figure within 2% of the recorded ones
(setup slack +0.941 and +0.944 ns, hold slack +0.076 and +0.084 ns, cell
area 998,337 and 1,000,584 um2). The DRC of a release over 10,000 cells
leaves out the kit's extra rules, which the whole runs R14 and R15 included
and passed::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Not covered
===========

The release bars judge what the sign-off command measures. The project's own
clock check still fails its register-skew aim on both databases, and the
global-route overflow aim is missed (``signoff/pending``).
