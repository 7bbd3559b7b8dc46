.. ===========================================================================
.. release.rst : release note of the stateful ALU stage
.. ===========================================================================

=========================================
Stateful ALU Stage: Release 1.0
=========================================

Release 1.0 is the commit tagged ``v1.0``. Its layouts were built by make
from the files of commit ``0092620``; the commits after it up to the tag
change records and documents only, so every stage's signature still
matches. The stage top is **not signed off**: this release hands off what
passes and lists what is missed, with its best figure and what limits it.

1 What is released
==================

==================  =================================  ==============================================
Level and revision  Sign-off                           Hand-off views (``make handoff``)
==================  =================================  ==============================================
``salu_row``, A0    SIGNOFF PASS, --record, --release  GDS, netlist, LEF, Liberty SS/TT/FF, SPEF, SDC
``salu_row``, B0    SIGNOFF PASS, --record, --release  the same
``salu``, A0        SIGNOFF OPEN (setup, transition)   the same, manifest verdict OPEN
``salu``, B0        not built                          none
==================  =================================  ==============================================

The slice's runs were made on the files of commit ``e279abd``, which the
release keeps but for records and documents (*Run record: eleventh pass*,
section 7); the top's whole run is that of run 67 (section 4 there). No
``signoff run --release`` was made at the top, whose open items fail it. The RTL is that of commit ``f5a215e`` with two
assertion-only changes (commits ``c413e05`` and ``d0f0253``).

2 What is missed
================

==================================  ==========================  ====================================================
Item                                Figure (best)               Limit
==================================  ==========================  ====================================================
Top setup at SS                     -66.5 ps (-50.3 ps)         Request nets cross a north-row slice (about 115 um)
                                                                where no buffer stands, on M6 and M7 of minimum width
Top data transition at SS           296 pins (275)              Segments of 100 um or more across a slice; the clock
                                                                junction net's detour (227.7 ps at its branches)
Top B0 within 3% of the cells       not built (5.70%)           The same segments at the B0 limit of 75 ps
Flat timing (own check)             loop -9.6 ps at SS; hold    Routing of the loop's top part (641 ps); the levels'
                                    -11.0 ps at FF; offset      clock offset at FF needs the tree rebuilt
                                    47.0 ps at FF
Clock insertion at SS               525.9 ps (about 450)        Tree rebuilt only before this pass
Cells in the stage                  238,427 (about 195,000)     Transition and placement repair buffers at the top
==================================  ==========================  ====================================================

Each item stands in ``signoff/pending`` with the attempts made on it. The
top's setup and transition were missed after four and three different
attempts, its B0 after three.

3 Building
==========

``make salu_row-final views salu-final`` builds both levels from a clean
checkout of ``v1.0`` (about an hour for the slice, two for the top), ``make b0-salu_row``
the slice's B0 and its views, ``make handoff`` the views of what is built,
and ``make signoff`` both levels' sign-off runs and the own checks. The
top's B0 target (``make b0-salu``) stops at its 3% bound (FLW-0215), so
``make handoff`` stops at the top's B0 views; ``make handoff-A0
handoff-B0-salu_row`` builds the rest. The build of this release was not
repeated from a fresh clone: the top's stages up to its route were rebuilt
from its floorplan in the tenth pass and reproduced their figures, and its
ECO and final stage were built in the eleventh.

4 Faults found after the release
================================

The RTL of this release has two faults, and its top's IR-drop check used
the bump model of the first floorplan. They are listed in the following
table with the commits on ``main`` that mend them. Both levels were rebuilt
there after the tag, and none of those builds is released.

==========================================================  ======================
Fault in release 1.0                                        Mended in
==========================================================  ======================
A core reset does not clear requests and maintenance        ``d2c136a``, ``e495db5``
operations in flight: an update is lost across a reset of
one or two edges, a sweep clear meets a request on a bank,
and ``out_valid`` is high in a reset
A realigning request every four cycles stops the sweep      ``d2c136a``
and fails bank reads
The top's feed points end 50 um short of the east edge,     ``d053760``
so its recorded drop (2.48% on VSS) is not that of the
delivered package
==========================================================  ======================
