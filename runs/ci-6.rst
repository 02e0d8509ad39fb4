CI with the slack check on propagated clocks
============================================

``.ci/run`` ran on a clean clone of commit 94c8d58, with an empty HOME and ``CI=true``, beside the whole
sign-off of run release-1.2c. That commit times the finished layout in the slack check with propagated clocks
and extracted wires (commit 4f69ec2) and adds documents and run records after it. CI built both grades side by
side (8 and 7 threads) and ended with exit 0 after 1,893 s (31.6 minutes).

Each grade passed the sign-off's design (14 of 14), bench (17 of 17) and mutant (2 of 2) checks and the early
check (placement 2 of 2, exceptions 3 of 3, constrained 33 of 33, sdc 40 of 40). The floorplan check passed 15
of 15. The slack check read every mode's SDC with propagated clocks and timed ``final.odb`` on extracted
wires, and gave the figures of run flow-slack-1: setup +29.4 ps and hold +6.0 ps in the 1.175 GHz block, and
+21.7 ps and +0.9 ps in the grade, with shift setup +364.4 ps and +319.4 ps. The finished netlists are
equivalent to the RTL. SLVT was 13.05% and 8.03%. The clock report, the wire ends, the four-state check and
scan shift passed, with 5 and 4 lockup latches. The final GDS and DEF of both grades equal release 1.2's
(c7504d1d..., be0fe555..., 0da1fbf7..., 6c15d8e0...).
