Release 1.1
===========

Release 1.1 of ``veb`` is commit ``a0c8396``: the frozen RTL of ``d2c0c45`` and the flow of
``6277e1b``, as run ``full-7`` built it (``runs/full-7.rst``) with ``make signoff THREADS=8`` from
a fresh clone with an empty build folder, in one run without a stop. **Release 1.1 is signed
off**: the sign-off command gave SIGNOFF PASS in ``make signoff`` and again with ``--release``,
and every own check passed.

====================================  ===================================================
run of the sign-off command           verdict
====================================  ===================================================
in ``make signoff``                   SIGNOFF PASS: 31 passed; not applicable: frozen,
                                      antenna, levels
``--release``, same build folder      SIGNOFF PASS: 31 passed; not applicable: frozen,
                                      antenna, levels
====================================  ===================================================

The layout, the netlist and every figure are those of release 1.0 (``runs/release-1.0.rst``),
byte for byte up to the final database. What changed is the verification: the interface
specification now fixes the edges at which a link gains its credits, the bench holds ready to
them, and the mutant score rose from 25 to 26 of 30 (``runs/mutants.rst``). ``signoff/pending``
is gone, since nothing is left under it.

Not failed, but narrow or short of an aim: setup closes by 2.5 ps and only through the ECO
stage's useful skew, and the clock group means spread 60.5 ps after extraction against an aim of
20 ps (run record on the clock group spread). Both mutant bars are met with no margin.
