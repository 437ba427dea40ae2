r37: release 2.2's RTL checks at both grades
============================================

CI of commit 7904393 failed after 5,787 s. Its proof against release 2.1 ended without an
answer in all four views, and so did every bad copy of its bad-input run, each after the full
900 s budget of a view; the floorplan check failed on the chain lengths (682 and 667 against the
reference's 681 and 680). Both came from one register, the extra edge of the collars' clear that
commit 47c1e79 added in each BIST controller. The proof's relation lines do not name it, so the
checker found no relation, and its two flops made 10,897 scan flops where the reference has
10,895. That extra edge answered a miss that was the bench's own, so commit bfbd01a took the
register out again rather than extend the relation lines and the reference.

The sign-off command then ran on commit bfbd01a with ``--only lock,design,bench,coverage,mutants``
at both grades (``-j 6``; excerpt in ``r37_bench_coverage_mutants.txt``):

============================  =====================  =====================
item                          1351.68 MHz            1228.8 MHz
============================  =====================  =====================
bench                         15 of 15, 309 s        15 of 15, 372 s
``bench_mbist_cycles``        5,122                  5,122
coverage, lines / branches    99.7% / 99.4%          99.7% / 99.4%
mutants, all / control        96.7% / 95.0%          96.7% / 95.0%
============================  =====================  =====================

The one survivor that the command names is bit 9 of a reset value of ``u_halfband2.even_i``,
which is equivalent in func mode (record of r07). The fault bench passed 181 of 181 on the same
RTL.

Proofs
------

On the same RTL (``make rtl_equivalence_2_1``) every view of the proof against release 2.1 passed
in 8 to 10 s, 69 s in all with both gate-level copies. The proofs against release 1.1 with the
coefficient read fix, release 1.4.1 and release 2.0 gave no answer on the head register by
register (CI of c1a2733), because the BIST registers have no partner there. The memory test idle
form does not carry over to them: from the test-mode reset, with ``test_mode`` free afterwards,
release 2.0 differs at the coefficient SRAM's ``ce_in`` in test mode, which release 2.1 holds,
and the checker refuses ``test_mode`` held at 0 with a reset that sets it to 1; a functional
reset leaves ``u_mbist_bb`` unset and differs at once. The three proofs now take release 2.1's
RTL as the candidate and pass there, register by register, in 55, 45 and 41 s, and reach the head
through the proof against release 2.1.

The bad-input run of the proof against release 2.1 (``make rtl_equivalence_2_1_bad``, 300 s a
view) showed three of its four changes different in every view (a collar dropping a write data
bit, the refusals taken while idle, a controller owning every SRAM from reset). The fourth, the
history SRAM's enable without its read term, ended every view without an answer after its budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 265 s; no-proof no relation between the registers was found

The proof fails on that copy, as it must, but shows no difference, so the bad-input test fails
on it and stands in ``tb/pending`` as a listed miss. The older proofs' bad-input runs on release
2.1's RTL (``make rtl_equivalence_bad`` and its kin) found each of their three changes (the FIR's
adoption of the staged set in reset, the history gate's read term, the reset of ``ack_q``), in 112
to 119 s each, register by register, where the proof from a reset could not show the history
change.
