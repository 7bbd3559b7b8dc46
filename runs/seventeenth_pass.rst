.. ===========================================================================
.. seventeenth_pass.rst : the slice's sign-off under make, and a dropped ring access
.. ===========================================================================

====================================
Run record: seventeenth pass
====================================

The pass rebuilt the slice from a clean checkout of commit ``be1a0df`` on
an empty ``build/`` (run 82), judged it with sign-off in the environment
that make gives a command, and added a bench step for an access that a ring
reset drops. The top was not rebuilt in this pass: its figures stay those
of run 81 (sixteenth pass).

1 The slice rebuilt
===================

``make salu_row-final views`` on the flow of ``be1a0df`` (eight threads,
twelve for detailed routing and its ECO) took 30.5 minutes to the final
stage, 13.9 of them in detailed routing and 8.9 in the ECO. Its
report equals run 74's: setup +9.8 ps at SS on the flow's extraction, hold
+21.4, +10.9 and +5.4 ps at SS, TT and FF, 22,315 cells, 2,870.0 um2 of
standard cells, a clean detailed route. The layout picture that the final stage
writes (``flow/lib/routed_image.py``) is byte for byte the committed
``runs/salu_row_routed.png`` (same MD5), so that picture is run 82's as
well.

2 Sign-off under make
=====================

The Makefile exports ``SALU_SCAN_FREE=1`` to every command that it starts,
so that the flow's sessions time ``scan_en`` as a free input.
``make signoff`` starts ``signoff run`` in that environment. With the
sign-off configuration of ``be1a0df`` and that variable set,
``signoff run --only slack`` on run 82 read:

::

    fail setup/func/SS: -0.089712 ns (at least 0), scan_en to u_alu.sum_s5[19]_reg/SE;
         59 of 8024 endpoints miss, by 2.985 ns in all

The path starts at the port ``scan_en`` with its 400 ps input delay
(0.631 ns with the reference register's clock arrival) and passes 13
buffers of its tree to the scan enable pin of an ALU register at
1.206 ns, against 1.116 ns required. In mission mode the Specification,
section 5.1, holds ``scan_en`` at 0, and the func mode's SDC does so unless
``SALU_SCAN_FREE`` is set.

Since commit ``e622620`` the func mode of each of the four sign-off
configurations sets ``SALU_SCAN_FREE = "0"`` among its variables. A whole
run of ``signoff/salu_row.toml`` with ``--record``, six jobs and
``SALU_SCAN_FREE=1 SALU_REVISION=A0`` in its environment gives
**SIGNOFF PASS** on run 82 (28 checks passed; ``runs/salu_row_signoff.txt``):
setup +9.2 ps at SS (0.009179 ns), hold +4.1 ps, 11,150 timed endpoints, the
same figures as the thirteenth pass; ``runs/signoff.csv`` is unchanged by its
record.

``make mode-constants`` (``scripts/check_modes.py``) reads each mode of the
four configurations in the timer with make's environment and the mode's
variables on top: all eight modes pass (``scan_en`` reads 0 in func and 1
in shift, no timing path from it), in 71 s at ``-j 4`` on the synthesized
netlists. Its failing case, the slice's modes without the variable
(``tests/cases/salu_row_modes_free.toml``), fails func with "scan_en reads
X, 2 timing paths from it".

3 A dropped ring access
=======================

No bench run reached an access that the core drops: a probe outside the
repository (a ``$display`` in a copy of the RTL, Verilator) saw the core
in ``ACCESS_WAIT`` with ``access_dropped`` set in none of the twelve runs.
The run ``ring_reset`` now ends with ``dropped_access()``: thread 0 holds
bank 0 of every row in every one of its slots, one ``READ`` of a bank-0
word of row 4 is accepted, and a ring reset follows while the read waits
(Interface Description, section 7.2); then the bank is freed and a top
register, a row register and the same word are read, each of which must be
answered (section 7.3). The probe then saw 23 cycles in ``ACCESS_WAIT``
with the flag set, and the run passed; with the clear of the flag in
``ACCESS_IDLE`` removed from the copy, the run failed with 20 errors
("access to 0x8004 not answered"). The twelve runs took 14 s together. In
the whole run of section 2, bench passed 15 of 15 items and mutants 27 of
30 and 20 of 20, with the survivors 13, 21 and 27 of ``signoff/pending``.

4 Not done
==========

The top was not rebuilt (about 3.7 hours of layout and an hour of
sign-off), so ``make signoff`` was not run whole, and the top's whole run
with the new mode variable was not made. Whether the whole run of run 81
had ``SALU_SCAN_FREE`` in its environment is not recorded; its worst setup
path, named in ``signoff/pending``, starts at ``req_operand[126]_reg``.
