.. ===========================================================================
.. bench_sweep_restart.rst : sweep restart against realignment
.. ===========================================================================

=======================================
Run record: sweep restart and rollback
=======================================

1 What failed
=============

The bench run ``slots`` restarts a row's sweep six times while requests of the
other parity realign the slot owner. With seeds 3, 4 and 10 it failed. In row 0
``STATE.done`` was read after the last restart, yet bank 2, word 30 kept
counting from an old value, and the final ``READ`` returned 0x20 where 0 was
expected (specification, section 4.2). With no restart ten of ten seeds passed,
and with restarts but no realignment twelve of twelve.

2 Cause
=======

A sweep start sets every bank's pointer to word 0, but the clears of the old
pass stay in the lane's stages 3 to 5. A realignment in the next cycles cancels
them and rolls each pointer back to the oldest cancelled clear. That clear
belonged to the old pass, so the pointer jumped forward to its word, the words
below it were never cleared in the new pass, and the pass still ended.

3 Fix
=====

Each stage of the maintenance lane now carries a bit that says whether its
operation was issued after the last sweep start. A rollback uses only clears
that carry it. A cancelled clear of the old pass is simply dropped, because
the new pass clears its word again.

4 Before and after
==================

The bench results are listed in the following table (``signoff run
signoff/salu.toml --only lock,design,bench``).

======================  ============  ============
Run                     Before        After
======================  ============  ============
``slots``               fail          pass
other seven runs        pass          pass
======================  ============  ============

The fix adds three flops to each slice. With it, ``signoff run
signoff/salu_row.toml --only mutants`` caught 26 of 30 mutants and 16 of 20
control mutants, which passes.
