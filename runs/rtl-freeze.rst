RTL freeze
==========

The RTL is frozen at commit e280205, the last commit that touches ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

What the freeze rests on:

- Every run of the testbench passes on the RTL and, at the lane level, on the
  synthesized and routed netlists (the lane's whole sign-off run at commit
  edd1759).
- Coverage is 100% of lines (594 of 594) and of branches (211 of 211) at the
  top, and the mutant bars are met at both levels: 28 of 30 and 18 of 20 at
  the top, 28 of 30 and 19 of 20 in the lane.
- Both levels are routed and meet setup and hold at SS and FF in both modes,
  alone and in the flat run (``flat-timing-1.rst``).

The surviving mutants and why no port-level test catches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - top 2: a bit of the gate-closing count inverted
     - equivalent: the count still takes twelve non-zero steps
   * - top 19: reset value of the lane's input index
     - equivalent: the index is rewritten at every instant start before use
   * - top 105, 109: a disabled lane's gate left open
     - visible only at the partition clock pin. Our own pin check over every
       testbench run (``make pin-check``) catches both on mutated RTL copies
       in the ``enables`` run (``make test-pin-check-bad``, run record
       *Partition clock pin check*, section Bad inputs). The sign-off bench
       cannot carry that check, because sign-off rejects a testbench that
       binds into the design and simulates its mutants flattened
   * - lane 24, 104: cluster 2 loads and rotates in one cycle
     - unreachable: it needs two instants eight cycles apart, and periods are
       never shorter than nine
   * - lane 6: a lane reset's core-side release one edge earlier
     - the specification leaves the instant at which a lane resumes after a
       lane reset to timing

Coverage joins the sign-off checks that CI runs from this commit on.

Changes after the freeze
------------------------

- 969acba: the lane's assertions wait for the reset pin as well as its register.
  The top's gate-level simulation failed every bench run from random and
  all-ones starts at a lane's first gated edge, before its reset edges. The
  change touches assertions only; the netlists are unchanged.
