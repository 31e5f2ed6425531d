IR and EM reports at the peak workload
======================================

The statement of work hands over the IR drop and EM reports at the peak
workload. Both are made from the IR and power outputs of a full sign-off run,
here ``full3`` on the layout of run 11 (commit fc28ab3), by two targets:

* ``make ir_report`` (``flow/ir_report.py``) reads the run's power figures,
  its instance power table, the IR solver's log, voltage and current files
  and the layout that it read. It lays out the power by group and by unit,
  the worst drop of each rail with its node, scaled to 1.25 times the
  workload's power against 2% of the supply, and the current of each supply
  pad.
* ``make em_report`` runs the EM check (``flow/check_em.py``) on the same
  current files at 1.25 times the current against 50% of the LEF limit. The
  method is in the specification under Power grid.

Both take another run with ``REPORT_RUN=``. They lay out what sign-off's
power and IR checks wrote, rather than running a static IR analysis of their
own, so that the reports rest on the very solver run, activity and layout
that passed sign-off, and its current files are what the EM check needs.

Workload
--------

The peak workload is acquisition replay at one sample per cycle while all 32
fingers track, with both ADC ports at their highest rate. The bench run
``test=workload`` (``tests/cases/workload.cmd``) starts every clock at its
nominal period, configures the chip over SPI at 25 MHz while the first
samples arrive, assigns all 32 fingers with a tracking period of two
outputs, and starts tracking and a search of three Doppler bins over pass 0
of the four channels together once four samples are written. The search
runs 12 passes at 1,020 cycles a pass (``FIGURE pass_cycles 1020``).

Sign-off simulates the routed netlist on this run without cell delays,
counts each net's toggles and high time, and annotates all 338,657 pins.
Power is computed at the typical corner in the func mode with the extracted
typical parasitics, and the IR solver spreads it over the grid from the six
``VDD`` and six ``VSS`` bond pads, leaving out the pads' own current.
Glitch power is not counted.

Power window
------------

``full3`` counts the activity over the whole run of 285.2 us, of which the
12 passes take about 104 us. The rest is the configuration, the wait for the
first four samples and the reading of the registers at the end, with the
lanes, ``farrow`` and the other gated units idle. Its 47.96 mW is therefore
an average below the peak. Sign-off can count the activity over a window of
the run, and three runs of its power check (``--only power``, and
``--only power,ir`` for the first) on the same layout tried windows placed
from the case's command timing: the search starts at ADC bit 1,273, about
104 us into the run, and ends about 104 us later.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Power
   * - ``full3``
     - whole run, 0 to 285.2 us
     - 47.96 mW
   * - ``integration_power_window``
     - 115 to 200 us
     - 59.16 mW
   * - ``integration_power_115000``
     - 115 to 150 us
     - 60.60 mW
   * - ``integration_power_165000``
     - 165 to 200 us
     - 59.95 mW

Both ends of the window draw as much as the whole of it, so the window lies
inside the replay with tracking. By difference, the 15 us between the two
short windows draw about 54 mW. The peak is thus
about 23% above the figure of ``full3``, and 35 us windows reach 26% above
it. The windowed run was made from a copy of the sign-off configuration
with ``from_ns`` and ``to_ns`` added, kept under ``build/`` and not
committed. The bench prints no time marks for the replay, so the window
rests on the case's timing and not on a figure of the run.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - ``full3`` mW
     - Window mW
   * - Internal
     - 36.03
     - 44.25
   * - Switching
     - 11.90
     - 14.90
   * - Leakage
     - 0.02
     - 0.02
   * - Clock
     - 12.76
     - 14.38
   * - Sequential
     - 29.57
     - 35.78
   * - Combinational
     - 1.57
     - 3.79
   * - Macros
     - 0.25
     - 1.32
   * - Pads
     - 3.81
     - 3.88
   * - Total
     - 47.96
     - 59.16

By unit, the clock tree buffers take 12.69 mW (14.30 in the window),
``replay`` 6.09 (6.96), ``finger`` 4.38 (4.62), the lane array 2.25 (5.69),
``farrow`` 1.65 (4.25) and the history with its SRAMs 3.20 (4.36). The lane
array and ``farrow`` gain most in the window, as expected of units that are
gated while no pass runs.

Static drop
-----------

.. code-block:: text

   Limit: 2% of 1.2 V (24.0 mV) at 1.25 times the workload's power, 1.6% at the workload's power
   | net | solver power mW | nodes | average drop mV | worst drop mV | worst at 1.25x mV | % of supply at 1.25x | use of limit | worst node |
   | VDD | 44.10 | 263493 | 4.45 | 5.45 | 6.81 | 0.568% | 28.4% | clkbuf_leaf_585_u_core__3128_/VDD on Metal1 at (1848.46, 1176.07) |
   | VSS | 44.10 | 263481 | 2.59 | 3.49 | 4.36 | 0.364% | 18.2% | clkbuf_8_45__f_u_core__3128_/VSS on Metal1 at (1769.72, 1285.50) |
   ir_report: PASS worst drop VDD 6.81 mV at 1.25 times the workload's power, against 24.0 mV

The worst ``VDD`` drop lies on the Metal1 rail at a leaf buffer of the core
clock among the ``combiner`` cells, east of the core's centre. The worst
``VSS`` drop lies about 135 um north-west of it, on Metal1 among the
``derotator`` and ``doppler_loop`` cells. Both are far from the pads, which
stand on the die edge.

.. list-table::
   :header-rows: 1

   * - Run
     - ``VDD`` worst
     - ``VSS`` worst
     - At 1.25 times, against 2%
   * - ``full3``
     - 5.45 mV, Metal1 (1848.46, 1176.07)
     - 3.49 mV, Metal1 (1769.72, 1285.50)
     - 0.568% and 0.364%
   * - ``integration_power_window``
     - 6.59 mV, Metal1 (1579.92, 1040.01)
     - 4.14 mV, Metal1 (1627.08, 1398.98)
     - 0.686% and 0.431%

The worst rail, ``VDD``, uses 28.4% of the limit in ``full3`` and 34.3% in
the window, and sign-off's own IR check passed both runs at 1.6% of their
workload's power.

Supply EM
---------

``make em_report`` on ``full3``:

.. code-block:: text

   Allowed: 0.5 of the LEF DCCURRENTDENSITY at 1.25 times the run's current
   Segments or vias in no drawn shape, judged at minimum width or one cut: 34495
   | layer | rows | LEF limit | allowed | worst | unit | share of LEF limit | use of allowed | net | where |
   | Metal1 | 905348 | 1 | 0.5 | 0.2498 | mA/um | 25.0% | 50.0% | VDD | 0.260 um wide, (488.660, 1258.000) to (488.830, 1258.740) |
   | Via1 | 15468 | 0.4 | 0.2 | 0.04164 | mA/cut | 10.4% | 20.8% | VDD | 1 cuts at (772.770, 1000.960) |
   | TopMetal1 | 19654 | 15 | 7.5 | 2.774 | mA/um | 18.5% | 37.0% | VDD | 1.640 um wide, (2572.000, 2537.500) to (2577.880, 2360.940) |
   check_em: PASS every segment and via under 0.5 of the LEF limit at 1.25 times the run's current, worst Metal1 at 50.0% of the allowed

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Share of LEF limit at 1.25 times, ``full3``
     - The same, window
     - Worst place (both runs)
   * - Metal1
     - 25.0%
     - 29.5%
     - ``VDD``, 0.26 um wide shape joined to the rail at y 1,258.74, x 488.7,
       in the wrapper channel of history channel 2 above ``u_hist_c2_b1``
   * - Via1
     - 10.4%
     - 11.8%
     - ``VDD``, one cut at (772.77, 1000.96)
   * - Metal2
     - 0.7%
     - 0.9%
     - ``VDD``, 70 um wide, from (105.0, 2190.0) to (141.5, 2190.0) in the
       bond pad of ``u_pad_vdd_west_1``
   * - Via2, Via3
     - 1.5%
     - 1.7%
     - eight cuts at (772.88, 1266.30), ``VSS`` at (802.88, 1262.52) in the
       window
   * - Metal3
     - 8.2%
     - 10.3%
     - ``VDD``, 18 um wide, x 2,552, y 2,370 to 2,415, beside
       ``u_pad_vdd_east_0``
   * - Metal4
     - 8.2%
     - 10.3%
     - ``VDD``, 15.8 um wide, x 2,573.1, y 2,370 to 2,415, at the same
       place
   * - Via4
     - 4.7%
     - 6.3%
     - ``VDD``, one cut at (2391.26, 599.23)
   * - Metal5
     - 8.2%
     - 10.3%
     - ``VDD``, 18 um wide, x 2,572, y 2,370 to 2,415, at the same place
   * - TopVia1
     - 6.6%
     - 8.3%
     - ``VDD``, one cut at (2391.26, 2481.80)
   * - TopMetal1
     - 18.5%
     - 23.3%
     - ``VDD``, inside a shape 1.64 um across, from (2572.00, 2537.50) to
       (2577.88, 2360.94), beside ``u_pad_vdd_east_0``
   * - TopVia2
     - 7.4%
     - 9.1%
     - ``VDD``, one cut at (371.00, 2029.86)
   * - TopMetal2
     - 5.0%
     - 6.3%
     - ``VDD``, 4 um wide, y 1,132.88, x 338.9 to 348.9, on the west side of
       the core ring

Against 50%, the worst segment is Metal1 at 25.0% in ``full3`` and 29.5% in
the window, and the worst via Via1 at 10.4% and 11.8%. The 34,495 rows that
no drawn shape holds are judged at the layer's minimum width or one cut,
which can only overstate them.

Current per pad
---------------

The six ``VDD`` pads carry 36.79 mA in ``full3`` and 46.07 mA in the window,
with the same total on ``VSS``, which matches the solver's power at 1.2 V.
The worst pad is ``u_pad_vdd_west_1`` with 11.47 mA (14.23 mA in the
window, 17.79 mA at 1.25 times that). The north pads carry least, 0.6 to
7.4 mA. The integration guide gives every pad.

What failed or went unchecked
-----------------------------

The IR report was seen to fail on bad inputs: a voltage file with an
unparsed line, a solver log whose worst drop no node of the voltage file
shows, a drop raised over 2% at 1.25 times, a run folder without
``report.json``, and a layout with one ``VDD`` pin moved off its pad, whose
pads then carry 26.58 mA against the 36.75 mA of the solver's power. The
pad table generator (``make pad_table``) failed on a missing database. The
EM check's new current factor was seen to fail as it should: at 2.6 times
the current of ``full3``, Metal1 carries 0.5196 mA/um against the 0.5
allowed.

Not checked: the ``IOVDD`` and ``IOVSS`` rails and the pads' own current,
which sign-off's IR run leaves out, and EM of the pad cells' and the
SRAMs' own wiring. The drop is static. The full sign-off run still counts the whole workload run, so
its power, drop and EM figures stand about a quarter below the peak, though
both stay within their limits at the peak. Sign-off's ``from_ns`` and
``to_ns`` with figures printed by the bench at the start and the end of the
replay would make the signed-off figures those of the peak.
