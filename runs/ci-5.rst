CI with the new planted faults
==============================

``.ci/run`` ran on a clean clone of commit 3ea06cd, with an empty HOME and ``CI=true``, alone on the machine.
That commit adds the planted slack and floorplan faults and the floorplan check's report folder (commit
6787e49). It built both grades side by side (8 and 7 threads) and ended with exit 0 after 1,991 s (33.2
minutes).

Each grade passed the sign-off's design (14 of 14), bench (17 of 17) and mutant (2 of 2) checks and the early
check (placement 2 of 2, exceptions, constrained 33 of 33, sdc 40 of 40). The floorplan check passed 15 of 15,
and the flow slack, with ideal clocks and wires estimated from the global routes, came out at +30.5 / +6.2 ps
(block) and +15.1 / +7.3 ps (grade). The finished netlists are equivalent to the RTL. SLVT was 13.05% and
8.03%. The clock report, the wire ends, the four-state check and scan shift passed, with 5 and 4 lockup
latches. The final GDS and DEF of both grades equal those of runs ci-4 and release-1.2b (c7504d1d...,
be0fe555..., 0da1fbf7..., 6c15d8e0...).
