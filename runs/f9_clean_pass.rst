F9: ``make signoff`` from a clean checkout, through the corrected ECO stage
===========================================================================

F9 is a clean clone of main at commit 724ffff, with ``build/`` a link to
an empty folder, started with ``make signoff`` at 08:11 on 2026-12-26 and
not moved while it ran. It is the first complete build whose ECO stage
extracts the wires in an ``openroad`` process of its own (a8fe84f), so
that the router's patch rectangles stay in the database (F7 record, "The
eco7 database through sign-off's layout checks").

F8, the same build from 421285f (moved by fast-forwards to 724ffff, none
of which changed a file that the flow reads), was cut off when the
machine was shut down during its sign-off run. Its build folder and logs
went with the machine, so no figure of F8 is kept here.

@F9_STAGES@

Complete sign-off run
---------------------

@F9_SIGNOFF@

Own checks
----------

@F9_OWN@
