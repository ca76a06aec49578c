M1: macro paths under estimated SS and FF macro views
=====================================================

The kit gives the 18 SRAM macros a typical view only, and sign-off times them at
every corner with it and a 10% derate. Review row 44 asked what the macro paths keep
if the macros slowed from typical to SS as the kit's own cells do. M1 answers it for
all three releases with ``make own-macro-estimate`` (release 1.0, and
``OWN_FLOW_DIR`` set to the ECO's folder for 1.1) and ``make fast-macro-estimate``
(the grade).

``scripts/macro_estimate.py views`` writes copies of the three macro views whose
tables are scaled by the kit's ``DFFHQNx1`` from TT to the corner. Each quantity takes
the threshold-voltage flavour (RVT or the kit's SRAM flavour) that is worse for that
corner's check:

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS / TT
     - FF / TT
   * - clock to output
     - 1.552 (SRAM)
     - 0.676 (SRAM)
   * - output transition
     - 1.676 (SRAM)
     - 0.654 (SRAM)
   * - setup
     - 1.568 (SRAM)
     - 0.683 (RVT)
   * - hold
     - 1.575 (RVT)
     - 0.748 (RVT)

So at SS the macros' clock to output becomes 338 ps for 218, and their setup 78 ps
for 50. ``flow/macro_estimate.tcl`` then times the final layout with the flow's
parasitics, one corner a session, once with the kit's views and once with the
estimates, each with the constraints' 10% macro derate and with the cells' 5%. Only
the estimate with 5% is judged, by ``macro_estimate.py check``, since the scaled
view stands for a real corner view.

Results
-------

Worst slack in ps, setup at SS and hold at FF, estimate with the cells' 5% derate
(the kit's typical view with the constraints' 10% in brackets):

.. list-table::
   :header-rows: 1

   * - Release
     - into the macros, SS
     - out of the macros, SS
     - into the macros, FF hold
     - out of the macros, FF hold
     - Verdict
   * - 1.0 (714 ps)
     - +10.4 (+38.8)
     - +296.5 (+413.7)
     - +31.2 (+18.6)
     - +79.9 (+137.0)
     - pass
   * - 1.1 (714 ps)
     - +10.4 (+38.8)
     - +296.5 (+413.7)
     - +31.2 (+18.6)
     - +79.9 (+137.0)
     - pass
   * - 1.2 (625 ps)
     - **-5.4** (+23.0)
     - +207.1 (+324.9)
     - +29.6 (+17.0)
     - +88.0 (+144.8)
     - **fail**

The worst input is the stencil table's address (``u_meta_ctrl.u_stencil_table.u_ram/
addr_in[1]`` at 714 ps, ``addr_in[5]`` at 625 ps). Hold gains at FF, since the
estimated hold there is shorter than the typical one, and the macro outputs keep
plenty everywhere.

.. code-block:: text

   ss  estimate  macro5   to_macro    setup      -5.4  FAIL  u_meta_ctrl.u_stencil_table.u_ram/addr_in[5]
   ss  estimate  macro5   from_macro  setup    +207.1  pass  u_meta_ctrl.u_depth_table.rdata[15]$_DFF_P_/D
   macro estimate: ss to_macro setup -5.4 ps at u_meta_ctrl.u_stencil_table.u_ram/addr_in[5]
   MACRO ESTIMATE FAIL

Against sign-off
----------------

The own session reads the macro inputs worse than sign-off does: +23.0 ps against
sign-off's +29.2 ps at the grade's ``addr_in[5]`` (R3), and +38.8 against +51.4 at
release 1.0's ``addr_in[1]``. Part of it is the parasitics. With sign-off's own SS
extraction from R3 (given to the session as ``ESTIMATE_SPEF``) the session reads +26.1 for the grade (estimate -2.3) and +43.7
for release 1.0. The rest is one path. For release 1.0 the session and sign-off agree
on the path from ``u_meta_ctrl.walk_index[6]`` to within 0.1 ps (+51.3 and +51.4),
but the session finds a worse one from ``walk_index[2]`` (+43.7), while sign-off
lists ``walk_index[6]`` as that pin's worst. We have not found why. The estimate's
shift, -28.4 ps on both clocks, applied to sign-off's own figure gives +0.8 ps for
the grade and +23.0 ps for release 1.0.

So the grade's macro inputs are about even at SS if the macros slow like the kit's
flop (between -5.4 and +0.8 ps), and releases 1.0 and 1.1 keep 10 to 23 ps.

What follows
------------

No limit fails: the specification times the macros with their typical views and a
10% derate, and the grade meets that. The estimate check's miss stands as a listed
weakness of the grade, in the README and the integration notes. The cure would be to
give the grade's flow the estimated views at its slow corner, so that repair keeps
the margin, which changes the grade's layout and needs its sign-off again. It was
not done in this run.

The check itself was seen to fail on bad input by ``tests/test_macro_estimate.py``
(a negative estimated slack, a missing figure, an unparsed line, a missing report,
a constraint table of an unknown kind and a typical value too small for a ratio),
which ``make test-scripts`` runs.

What went unchecked
-------------------

- The scaled views are an estimate built from one flop of the kit. A macro's real SS
  view could differ either way.
- The gap between the own session and sign-off on the ``walk_index[2]`` path is not
  explained.
- Hold at SS and setup at FF were not estimated, and neither were the shift mode or
  the macros' minimum pulse width.
