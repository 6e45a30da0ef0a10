Mutant proofs on the ECO's RTL
==============================

Release 1.1's tile mutant draw leaves mutant 107 (engine 1's ``sum_valid``
held at 1 in ``sod_llr_unit``) alive at the ECO level as at release 1.0, and
the proof that answered it ran on the released LLR unit only. The ECO
changes that unit (the halving now rounds toward zero), and the array's
proofs of 10 and 108 read the same file. ``checks/mutant_proofs/run.sh``
gained ``--rtl DIR``, which makes the mutated copies from another copy of
the RTL and runs every proof on it, in a work folder of its own.

Commands, in the project's build with ``make eco-source`` done
(``build/eco/src`` from ``eco/llr_rounding.patch``), commit of this record::

    checks/mutant_proofs/run.sh
    checks/mutant_proofs/run.sh --rtl build/eco/src/rtl
    checks/mutant_proofs/run.sh --self-test
    checks/mutant_proofs/run.sh --rtl build/eco/src/rtl --self-test
    checks/mutant_proofs/run.sh --rtl build/nothing

=========  =========================  =========================
mutant     released RTL               patched RTL (ECO)
=========  =========================  =========================
2          PASS, depth 1, 2 s         PASS, depth 1, 2 s
3          PASS, depth 2, 166 s       PASS, depth 2, 147 s
10         PASS, depth 6, 8 s         PASS, depth 6, 6 s
106        PASS, depth 40, 88 s       PASS, depth 40, 95 s
107        PASS, depth 4, 20 s        PASS, depth 4, 16 s
108        PASS, depth 4, 2 s         PASS, depth 4, 2 s
=========  =========================  =========================

Each proof is k-induction by SymbiYosys, ending in "successful proof by
k-induction". The patched run's copy of the LLR unit mutant holds the new
halving (``difference`` plus its sign bit, then the arithmetic shift), so the
proof of 107 now covers the unit that the ECO tile carries.

Both self-tests passed five of five cases: a stale pattern is refused, the
changes beside 106 and 3 that reach the outputs give counterexamples (steps
98 and 18 on the patched RTL), and the proofs refuse the changes beside 2
and 107. The run with ``--rtl build/nothing`` fails ("no RTL in ...").

Not run: the sign-off mutant draw itself was not repeated for this record;
its survivors are those of the release 1.1 run (runs/release_1_1.rst).

After commit 8030851 moved the shared inputs of the 107 and 108 wrappers
into reorder_sources.svh, the same four runs passed again: six of six proofs
on each RTL at the same depths (107 in 14 and 16 s, 108 in 4 and 2 s) and
five of five self-test cases on each.
