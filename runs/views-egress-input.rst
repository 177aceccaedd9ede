Egress input margin of the timing models
=========================================

On release 2.0's views the views check failed at SS on ``eg_ready``: the setup arc of the SS model
left -2.2 ps of the 340 ps input budget, while the routed block's own timing had +18.5 ps on that
port. The check and the views were read again from the release build (``make check-views`` with
``VIEW_DIR``, ``VIEW_WORK`` and ``FINAL_DEF`` set to it), and both figures came out as recorded.

Cause
-----

The model is right and the check's arithmetic was wrong. The check added the whole delay of the
port driver (``BUFx4_ASAP7_75t_L`` at the pin's 3.22 fF, 29.4 ps on a falling edge) to the input's
arrival. The timer counts a driving cell's delay at its load less its delay at no load (24.5 ps),
because the input delay is taken to hold the rest, and derates that part as a net, so the sign-off
adds 5.0 ps. The terms of the worst path, into ``u_egress.u_output.read_index[0]``, are these:

.. list-table::
   :header-rows: 1

   * - term (ps)
     - check before the fix
     - layout (sign-off constraints)
   * - period less setup uncertainty
     - 625.0
     - 625.0
   * - input budget
     - 340.0
     - 340.0
   * - late clock at the reference register
     - 235.2
     - 261.0
   * - port driver
     - 29.4
     - 5.0
   * - data path less early capture clock, with library setup
     - 22.6 (the model's arc)
     - 0.4 (189.4 - 222.2 + 33.1)
   * - margin
     - -2.2
     - +18.5

The driver accounts for 24.4 ps of the 20.7 ps difference. The remaining 3.7 ps go the other way.
The sign-off constraints put the same driver on ``core_clk``, which the model's session leaves out
with every other ``set_driving_cell``, so in the layout the reference register's late arrival lies
38.9 ps above the capture register's early one, against 35.1 ps in the model's session. The
reference registers differ for the same reason (``u_egress.u_output.tags[119]`` in the model's
session, ``gen_plane[1].u_ingress.u_queue.entries[1][214]`` in the layout's).

The model itself was ruled out term by term. It was written again at SS from the release database
with the model session's constraints and came out identical to the released one, apart from the
library name. Written with the clock uncertainty at zero, only the minimum period changed, so the
setup and hold arcs hold no uncertainty and the check counts it once. Written without the derates,
the ``eg_ready`` setup arc fell by 19.5 ps, so the arcs hold the 5% variation and the check rightly
does not derate them again. The model's worst path ends at the same register as the layout's, with
the same parasitics. In the model's session that path has an early capture clock of 200.1 ps, and at
the driver's 17.9 ps slew the arc's data path and setup come to 222.7 ps, against 222.6 ps (189.4 +
33.1) in the layout.

Fix
---

``scripts/check_views.py`` now adds the driver's load-dependent delay, derated late for setup and
early for hold. Because the timer loads the driver with the top of a pin's capacitance range for
setup and its bottom for hold, the check does the same. The release 2.0 models were then read by
the timer as a cell of a small wrapper, with the port driver, load, uncertainties and derates of the
sign-off constraints and the budgets counted from the model sessions' reference arrivals. For every
port group at every corner its worst setup and hold slack equals the check's margin to 0.1 ps.
``flow/views.tcl`` is unchanged.

The margins of the checks below are those of ``make check-views`` on the release 2.0 views before
and after the fix, with the layout's worst port slack of the group. Output margins do not change.

.. list-table::
   :header-rows: 1

   * - corner, group
     - setup before / after / layout
     - hold before / after / layout
   * - SS ``pl_*`` inputs
     - 112.1 / 131.4 / 131.1
     - 46.9 / 22.0 / 18.9
   * - SS ``eg_ready``
     - **-2.2** / 22.0 / 18.5
     - 47.1 / 25.6 / 21.6
   * - SS ``cfg_*`` inputs
     - 1408.3 / 1428.5 / 1426.2
     - 71.7 / 46.9 / 44.2
   * - SS outputs (``pl_*``, ``eg_*``, ``cfg_*``)
     - 276.6, 5.2, 1594.3
     - 119.6, 107.3, 133.7
   * - TT ``pl_*`` inputs
     - 265.8 / 280.2 / 279.3
     - 34.0 / 17.1 / 13.9
   * - TT ``eg_ready``
     - 75.3 / 91.9 / 90.6
     - 36.5 / 20.8 / 19.0
   * - TT ``cfg_*`` inputs
     - 1568.0 / 1582.9 / 1581.4
     - 42.7 / 25.8 / 24.2
   * - TT outputs
     - 375.6, 113.5, 1702.3
     - 72.7, 63.0, 85.4
   * - FF ``pl_*`` inputs
     - 331.2 / 343.2 / 342.2
     - 25.0 / 12.3 / 9.8
   * - FF ``eg_ready``
     - 113.4 / 125.7 / 124.6
     - 30.3 / 17.7 / 16.3
   * - FF ``cfg_*`` inputs
     - 1656.1 / 1668.1 / 1667.1
     - 28.6 / 16.0 / 14.9
   * - FF outputs
     - 430.2, 173.7, 1763.8
     - 45.0, 38.9, 57.8

The check now passes 17 of 17 liberty rules at each corner, and ``make check-views`` passes::

  PASS  eg_* inputs budget: in 0 to 340 ps of 645: setup margin 22.0 ps at eg_ready, hold margin 25.6 ps at eg_ready

Before the fix the worst input hold margin of each group was 13 to 25 ps too large, so a model that
missed its hold budget by less than that would have passed. The largest difference between the fixed margins and
the layout's port slack at SS is 18.0 ps, on the hold of ``pl_cell[172]`` (175.9 ps in the model,
157.8 ps in the layout).

Tests
-----

``test_views.py`` now times its small model in the timer with the sign-off's driver and requires the
check's ``eg_ready`` margins to equal the timer's slack. Four more cases move the setup or the hold
arc until the timer reads -1.0 or +1.0 ps. The check fails both -1.0 ps models and passes both
+1.0 ps ones::

  FAIL  eg_* inputs budget: in 0 to 340 ps of 645: setup margin -1.0 ps at eg_ready, hold margin 44.3 ps at eg_ready
  FAIL  eg_* inputs budget: in 0 to 340 ps of 645: setup margin 53.1 ps at eg_ready, hold margin -1.0 ps at eg_ready

With the check as it was, three of the five fail: its margins read 28.9 and 65.3 ps against the
timer's 53.1 and 44.3 ps, it failed the model with +1.0 ps of setup and passed the one with -1.0 ps
of hold. With the driver fix alone, the comparison with the timer fails on the hold margin (44.9
against 44.3 ps). ``make check-selftest`` ends with 122 passed and the one expected failure of the
beyond-limit bench.

Not checked
-----------

The views were not built again, since ``flow/views.tcl`` did not change. The 18.0 ps hold
difference on ``pl_cell[172]`` was not traced. The check takes the slews of the driver library and
the model as read, and does not compare their slew thresholds (10% and 90% in both here).
