Release 1.0
===========

Release 1.0 of ``veb`` is the frozen RTL of ``d2c0c45`` with the flow of ``6277e1b``, as built by
run ``full-6`` (``runs/full-6.rst``), and the commits that add its abstracts and figures
(``dd583ca``, ``889fdec``). **Release 1.0 is not signed off**: the mutant score is open.

The release run
---------------

``make signoff THREADS=8`` ran in a fresh clone with an empty build folder. The clone started at
``b5cda82`` and moved to ``6277e1b`` while routing ran, none of whose changes touches a stage input
through routing, and make was started again after routing so that the ECO stage ran with the
recipes of ``6277e1b`` (details in the run's record). Every stage's inputs are those of
``6277e1b``.

====================================================  ===========================================
run of the sign-off command                           verdict
====================================================  ===========================================
in ``make signoff``, with full-4c's abstracts         SIGNOFF FAIL: 28 passed; failed rebuilt and
and figures committed                                 record; open mutants
``--record``, after ``make abstracts`` (``dd583ca``)  SIGNOFF OPEN: 29 passed; open mutants
``--release``, at ``889fdec``                         SIGNOFF FAIL: 30 passed; failed mutants
====================================================  ===========================================

The release run's lines::

  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 267 s
  PASS  drc          3 of 3 items passed, 536 s
  FAIL  mutants      1 of 2 items passed, 585 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL veb (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

A release allows nothing open, so the pending mutant score fails it. Every other check passed,
``rebuilt`` and ``record`` against the committed abstracts and figures of the run among them. Its
DRC note reads that the deck ran on 89 of the die's 441 windows.

The own checks of ``make signoff`` all passed on the run (``runs/full-6.rst``), and the views
read-back passed again on the committed abstracts of ``dd583ca``.

Still pending
-------------

===================  ===========================  ===================================================
item                 best figure                  cause
===================  ===========================  ===================================================
``veb:mutants:all``  83.3% (25 of 30, 26 needed)  Three attempts. By reasoning the five survivors
                                                  cannot be seen at the ports as the interface
                                                  specifies them; survivor 24 shows only at the macro
                                                  pins, which the own check ``check-idle-access``
                                                  watches outside the bench (``signoff/pending``)
===================  ===========================  ===================================================

Setup closes by 2.5 ps, and only through the ECO stage's useful skew. That is met, not pending,
but it is the narrowest margin of the release.
