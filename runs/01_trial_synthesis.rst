Trial synthesis and the candidate count
=======================================

The specification sets ``CANDIDATES`` from trial synthesis, so that the base
lane's placed cells come nearest the planned 20,000. The lane was
synthesized at the slow corner with LVT, RVT and SLVT cells, a 1000 ps clock
and the register files as black boxes, for each count and revision, on the
RTL of about 17:30 on 2026-12-20 (before commit 3fd2e3f).

============ ======== ======== ========
revision     1        2        3
============ ======== ======== ========
base         5,728    8,627    11,436
twolevel     8,540    11,180   13,261
============ ======== ======== ========

At two candidates the first placed base lane held 10,652 cells, about 23%
more than synthesis. Three candidates give the count nearest 20,000 (about
14,000 placed), so ``CANDIDATES`` is 3. The third candidate, direct coding
at full range, also keeps edges that the clamp window and the prediction
limit lose (a tile of 0 and 4095 halves rebuilds its dark half at 2175 with
two candidates). The lane is well below the planned size at any count, which
no logic was added to change.

The two-level mode adds 1,800 to 2,800 cells, more than the 8% that the
requirements estimate, because its error sum and pair errors are as wide as
a candidate's.
