Release notes
=============

A release is named by the commit of its design. Tags are not part of what is delivered, so each
release below gives that commit, the run that judged it and what it leaves open.

Release 1.0, commit f1d432c
---------------------------

The first release of both levels, rebuilt from a clean clone by ``make signoff`` and judged by
``signoff run --release`` on each level (runs/release-1.0.rst).

- The lane at the outline that 52% utilization gives at RTL freeze (98 x 133.65 um), the die at
  440 x 267.648 um.
- Hold repair of the top from 8,295 buffers to 1,381 delay cells, a clock tree held to stated
  latency targets, an ECO stage on each level's routed database.
- The hand-off views (``make handoff``) and the bench's long runs (``make bench-long``).

Signed off: the lane (SIGNOFF PASS under the release bars).

Open: the top failed IR drop alone under the release bars. Sign-off's analysis put the PHY's 60 mW
on one node at its centre (5.2% on VDD, 6.6% on VSS against 2%), because the PHY's views gave its
core supply as one VDD and one VSS pin. The project's own summed check passed (0.65% and 0.69%). The
release run had no lock folder beside its clone, so the lock was not compared there.
