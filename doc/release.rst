ALF estimator releases
======================

Release 2.0
-----------

Release 2.0 is the commit that follows 09c7c58 and names the release in
its message. Its database is run F15's (``runs/f15_one_commit.rst``):
``make signoff`` from a clean checkout of 09c7c58 built the design to
GDS, ran ``signoff run signoff/alf_est.toml --record`` and the own checks,
and gave:

.. code-block:: text

   SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed. The release commit differs from 09c7c58 only in
records and documents, none of which the flow reads, and
``runs/signoff.csv`` is unchanged.

F15's routed and final databases, netlist and parasitics are byte for
byte those of run F14 ECO (``runs/f14_clock_estimate.rst``), and its GDS
is equal object for object (``strmcmp``), since the flow repeats its
stages exactly at its pinned thread counts. The release bars were applied to F14 ECO's copy, in F14
ECO's checkout at 213e13b against F14 ECO's record, while F15 ran:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS alf_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release run was made on F15's own copy. ``make handoff -o finish`` in
F15's checkout wrote the views below from F15's database and read them
back in 18 min 48 s, beside F15's sign-off run. Every view equals F14
ECO's byte for byte, apart from the dates in the GDS and SPEF headers.

After release 1.0, run F12 (``runs/f12_release.rst``) closed the
port-register skew that release 1.0 left open, and run F14 ECO gave
SIGNOFF PASS with the clock wires estimated on M5, but neither was a clean
build of one commit.

Known fault
~~~~~~~~~~~

In release 2.0, ``reg_ack``, ``sti_tready`` and ``flt_valid`` can be high
in the cycle before the edge at which their domain is reset, so a
register request, a statistics beat or a filter beat can complete on that
edge, and a ``COMMIT`` acknowledged there is lost. In test mode
``flt_valid`` can be high on the first edge of a core reset. The RTL of
b1c4373 mends this. Run F17 (``runs/f17_reset_mend_signoff.rst``) is the
signed-off layout of the mended RTL, and no release has been made from it
yet, so release 2.0's layout (F15) carries the fault and F17's does not.

Handed over
~~~~~~~~~~~

``make handoff`` writes these files into ``build/handoff/``. The ALF
estimator integration notes say how to place the block, feed it and time
it against them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``alf_est.gds``
     - Layout of the block. The seven SRAMs are outlines only.
   * - ``alf_est.lef``
     - Abstract: outline, pins and the M9 supply straps
   * - ``alf_est.v``, ``alf_est.spef``
     - Routed netlist and its parasitics
   * - ``alf_est_func.sdc``, ``alf_est_shift.sdc``
     - Constraints of each mode with the port budgets resolved
   * - ``alf_est_<mode>_<corner>_late.lib``, ``..._early.lib``
     - Timing views of the function and shift modes at SS and FF, with OCV

``make handoff -o finish`` in F15's checkout wrote them, and ``make
handoff-check`` read every view back in sessions of their own and passed
on every view (1,764 flat figures in each function-mode view and 1,770 in
each shift-mode view, each within 0.01 ps). ``make
handoff-check-bad`` then failed each faulty copy.

Not handed over, or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs are the kit's fakeram and fakeregfile views, which have no
  layout and a typical corner only. Every figure through an SRAM (its
  paths, its power, the static drop) is an estimate, and a real memory
  must meet the timing table in the integration notes.
- The kit has no antenna rules and no LVS deck, so sign-off's ``antenna``
  is not applicable and its ``lvs`` traces metal and vias to the cells'
  pins. The DRC deck ran on 94 of the die's 468 windows.
- The timing views are moved onto the flat figures that the view sessions
  measured, so the read-back shows that they carry those figures, not a
  second model. Their clock-insertion figures are not checked, and their
  input figures assume an ideal edge at the port.
- The scan chain order (``scan_chains.txt`` of the flow's reports) is not
  among the views.

Release 1.0
-----------

Release 1.0 is commit d2c7711. Its database is run F11's: ``make signoff`` from a clean
checkout of 0b36c57 built the design to GDS, and the sign-off runs were
made on that database in F11's checkout, first ``signoff run
signoff/alf_est.toml --record`` and then ``signoff run
signoff/alf_est.toml --release`` against the record that the first wrote,
because the command will not do both in one run. The release commit
differs from 0b36c57 only in records, documents, ``signoff/pending``,
``runs/signoff.csv`` and the ``make signoff`` and ``make release``
targets, none of which the flow reads. The run record is
``runs/f11_release.rst``.

The design is not signed off. The sign-off run passed 27 checks and
failed the port-register skew of ``clk`` at SS (59.4 ps against
45.45 ps), which stands in ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL alf_est (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run, under whose bars an open item fails, gave:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.059398 ns (at most 0.04545), ... 55 of 782 port registers over [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL alf_est (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The release goes on from F11's database, the best routed one: F9's, the
last signed off, misses hold at ten SRAM input groups under the SRAM
corner derates.
