Mutant score
============

The sign-off command draws 30 mutants over all modules of the frozen RTL and 20 more in control
logic, and the bench must catch 26 and 14 of them. Release 1.0 stopped at 25 of 30 (``full-6``,
``runs/release-1.0.rst``), with the control draw at 14 of 20.

Attempts
--------

Three attempts before this one left the score at 25: directed cases at the ports, then the bench's
counter, eviction and queue-bound checks, then a monitor of the macro pins, which the sign-off
design check refuses in a bench (``design: bench/inside``). The remaining survivors were 6, 11, 12,
22 and 24. For four of them the verification plan (section Surviving mutants) gives the reason
that no port trace shows them.

Mutant 11 was different. It makes ``credit_phase`` leave the core reset at 1, so each link gains
its credits on the other edge of every pair, and after two back-to-back headers ready rises one
cycle earlier or later. That is a change at the ports. The interface specification said only that
a link gains a credit every second cycle, and the bench therefore followed four readings of the
rule (which edges gain, and whether ready counts a credit gained in its own cycle) and failed only
when all four broke. A probe run of the unchanged RTL showed one reading surviving in every run,
counted from the edge at which ready first rises after a core reset, after every reset in
``core_reset`` and in test mode too. The flipped phase survived as another reading.

Fix
---

The interface now fixes the edges (section Order, rate and latency): counting from edge r, the
first at which ready is sampled high after a core reset, the link holds two credits at r and gains
one at r + 2, r + 4 and so on unless it already held two, and ready at an edge counts the credits
held after the previous edge. A cycle model of the block can then predict ready exactly. The bench
holds ready to this one rule and fails at the first edge that breaks it. The RTL is unchanged.

On a scratch copy of the RTL with the phase flipped, 10 of the 11 runs fail (``ecc`` passes),
for example::

  BENCH FAIL test latency cycle 1223 time 1027320: transmit ready 1 at edge 1224 breaks the
  credit rule (two credits at edge 284 when ready rose, one gained every second edge from it,
  0 held before this edge, ...)

Result
------

``signoff run signoff/veb.toml --only lock,design,bench,coverage,mutants`` at ``e9619f7`` (the
bench change ``b92217e`` and the interface wording), with the pending row still in place::

  PASS  bench        15 of 15 items passed, 48 s
  PASS  coverage     3 of 3 items passed, 53 s
  FAIL  mutants      2 of 3 items passed, 144 s
          fail pending/all: nothing fails under the pending row veb:mutants:all: remove the row

  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

===========================  ==============  =============
draw                         before          after
===========================  ==============  =============
all modules (26 needed)      25 of 30        26 of 30
control logic (14 needed)    14 of 20        14 of 20
===========================  ==============  =============

Mutant 11 is caught by the ``latency`` run. The pending row of the mutant score was then removed.
Survivors 6, 12, 22 and 24 stay, with their reasons in the verification plan. Both draws meet
their bars with no margin, so a later draw (another seed, or an edit that moves an expression's
text) can fall short again.
