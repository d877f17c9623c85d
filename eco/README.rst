==========================================
Robust Image Aligner: Revision 2 Patches
==========================================

1 Patches
=========

Revision 2 adds ``STATUS.floor_hit`` and raises the revision field of ``ID``
to 2 (Interface Specification, sections 3.3 and 3.4). The frozen revision 1
sources stay as they are, so that make still rebuilds the revision 1
database. Every revision 2 change to the sources is held here as a unified
diff against the project root, applied with ``patch -p1``.

The patches are given in the following table, in the order in which they are
applied.

=====  ==========================  ====================================================
Order  Patch                       Contents
=====  ==========================  ====================================================
1      ``rtl_revision2.patch``     RTL of ``floor_hit`` and the new ``ID``, and the
                                   reference model and its tests
2      ``bench_revision2.patch``   testbench changes for revision 2, applied if present
=====  ==========================  ====================================================

The RTL change is the least that the metal-only patch on the revision 1
layout can carry. The median unit gives ``floor_set`` as
``finish & (scale_work != scale_raw)``, which needs no new register because
the product behind ``scale_raw`` is held from the scale step until the next
scan ends. The register file holds ``floor_hit`` beside ``singular``, with
the same priority of an event over a clearing write. No other register is
added or changed.

2 Build
=======

``make rev2`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json`` to ``build/rev2``, applies the patches in the order of
``REV2_PATCHES`` in the Makefile, and fails if a hunk does not apply exactly
(no fuzz). It then points ``design.json``, ``rtl/files.f`` and ``tb/sim.f``
of the copy at the copy, so that the copy is built from the project root.
Paths to ``doc/``, ``flow/`` and ``constraints/`` still name the project's
own files. The copy is redone only when the content of its sources or of a
patch changes.

The targets on the copy are given in the following table.

==========================  ===========================================================
Target                      Result
==========================  ===========================================================
``rev2``                    patched copy in ``build/rev2``
``rev2-synth``              ``build/rev2/synth/1_synth.v`` and its stages, by the
                            synthesis script of revision 1
``rev2-equivalence``        that netlist proved equal to the revision 2 RTL
``rev2-equivalence-fails``  the revision 1 netlist found unequal to the revision 2 RTL
==========================  ===========================================================

The reference model of the copy is tested in its own folder
(``cd build/rev2 && python3 -m pytest -q model``). The testbench of the copy
reads its vectors from ``build/rev2/tests/cases`` when given
``+cases=build/rev2/tests/cases``.
