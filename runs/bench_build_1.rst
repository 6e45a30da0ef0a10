Bench build time
================

With the commit-acknowledge check of release 1.1 (bench_review_1.rst), CI ran
50 to 78 minutes against about 30 before, and in CI the array's function
checks alone took 26 to 56 minutes. The bench runs themselves take 40 s in
all. This record finds where the time went and what the fix gained.

Where the time went
-------------------

Every sign-off check that simulates (bench, coverage, gatesim, mutants,
faults, at both levels) builds the same top-level testbench with the
simulator, each build in its own folder. The simulator's conversion step
(before the C++ compile) read in its build logs:

========================================== ============= ============
build                                      conversion    memory
========================================== ============= ============
bench before the check, two builds         30 to 40 s    537 MB
release 1.1 bench, release run at 640b63a  700 to 940 s  723 MB
release 1.1 bench, CI at 76d5d60           about 600 s   723 MB
========================================== ============= ============

Three builds of one bench in a scratch folder, each one change away from
release 1.1's, took 33 s without the call of the commit-schedule check in
the register master, 32 s for the bench of 9361532 (before the check), and
about ten minutes with the check. The check and the edge-time functions it
calls (five schedule computations, each of six edge functions) were expanded
into every caller of the register master. Marking the functions as not
expanded is refused, since they read the bench's variables.

The C++ compile had a second cause. All twelve tests ran from one initial
process, and the simulator builds a process as one function: 166,806 lines
in one 12 MB file, which one compiler job took over 8 minutes for at -O1
while the other three had finished.

The fix (commits 26160fd and fd17f73)
-------------------------------------

- The register master hands each command's request and acknowledge times to
  one process (an event), which runs the schedule check in the time step of
  the acknowledge and then records the acknowledge as the last command's.
  The order of the check and that record is the one the master had.
- Each test runs in an initial process of its own, started once the clocks
  run; an unknown test name still fails at once.

Figures on this machine (15 cores), array bench, four compile jobs:

======================= ============= =================== ==============
bench                   conversion    compile             largest file
======================= ============= =================== ==============
release 1.1             about 600 s   about 9 min, loaded 12.0 MB
check in one process    30 s          about 8 min, loaded 12.0 MB
and a process a test    30 s          96 to 98 s          3.7 MB
======================= ============= =================== ==============

"Loaded" builds ran beside other runs (a sign-off run, CI); the last row's
ran beside CI too.

What stayed the same: all twelve runs of the bench of fd17f73 print the same
``bench`` and ``SIGNOFF`` lines, and the same verdict, as the release 1.1
sign-off run of sod_array (compared line for line, run from the scratch
build). ``signoff run signoff/sod_array.toml --only bench,faults`` passed on
26160fd's bench: bench 16 of 16 in 162 s (534 s with the check
moved but one process), and the fault ``acknowledge_early`` is still caught
by the levelchange run ("commit reg_ack rose at 1329.373 ns, an acknowledge
in clk cycle c + 19 gives 1333.373 ns").

CI
--

``bash .ci/run`` in a clean clone with an empty HOME, alone on the machine:

========= ======== ===========================================================
commit    time     what ran
========= ======== ===========================================================
76d5d60   50 min   release 1.1 bench; array function checks 26 min, tile 38
26160fd   20 min   new bench; array function checks 5 min, tile 8.5, flow 11,
                   layout and early groups 10.5
db89966   18 min   as 26160fd, with the array's fault check beside the flow
                   (faults 134 s; array function checks 6.5 min)
1d718be   24 min   as db89966, beside two sign-off runs at 8 cores each
========= ======== ===========================================================

In ``make ci`` the function checks run beside the flow, and the layout and
early groups beside each other. At 26160fd the flow was the longest of the
first phase, so dabbbc7 puts the array's fault check back beside it:
``--only mutants,faults`` at seven cores took 484 s for mutants and 291 s
for faults, and only the fault check fits within the flow's time. The
array's mutant check stays in ``make signoff``.
Both CI runs passed with exit 0; the two minutes between them are run to run
spread, since db89966 runs more.
