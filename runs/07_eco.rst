ECO stage
=========

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed database
``route.odb``, extracts it and times func, shift and bist at the slow and
fast corners. Where setup or hold misses, or a pin is over its slew, load
or fanout limit, it repairs by sizing and buffering, places only the new
and resized cells with every other cell locked, takes the wires off each
net whose pins changed or moved, and routes those nets again from an
incremental global route. It then refills the rows, fails on any router or
antenna violation, and writes ``final.odb`` and ``final.def``. Where
nothing misses, these are byte copies of ``route.odb`` and ``route.def``.
Its log gives the slack of each mode and corner before and after, the limit
violations, and the cells resized, buffers inserted and nets rerouted.

Extraction as sign-off sees it
------------------------------

The router's extraction counts the abutting pin shapes of each bond pad and
pad cell as wire on the 44 port nets, and read run 11 at -1.38 ns of setup
(a recovery path from ``spi_cs_n``). The ECO reads those nets again from a
SPEF that joins their pins with no wire, as the route stage's report and
``make report_modes`` now do too. Run 11 then reads as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Run 11, routed layout
     - Setup, func slow
     - Hold, func fast
   * - Router's extraction
     - -1.379
     - +0.066
   * - Same, port nets without wire (ECO)
     - +0.550
     - +0.066
   * - Sign-off (``eco_slack``)
     - +0.557
     - +0.081

The ECO holds some pins to other limits than Liberty's. The output pads,
their bond pads and the output ports carry the board's 10 pF, as sign-off's
listed pad pins do. The platform's views of the 512x64 and 64x64 SRAMs give
an output load limit of 6.4e-14 pF, a unit slip for the 64 fF of the kit's
512x32 view, so the 256 SRAM outputs are held to 64 fF. Slew is judged
against 2.25 ns, 10% under the cells' 2.507 ns, because sign-off reads the
slow corner with the max-RC rules and the ECO with the nominal ones (one
net read 2.30 ns in the ECO and 2.54 ns at sign-off, below).

Run 16, hold repair left out at global route
--------------------------------------------

To give the ECO a real violation, run 16 takes the tree-stage database of
run 11 and redoes global and detailed routing with the flow of commit
f27dc98 less one line, the hold repair of the global-route stage. The tree
stage had repaired hold to 0.15 ns on placement estimates. The global-route
stage read -0.005 ns, and the routed layout missed hold at both corners in
every mode. Sign-off on ``route.def`` (``eco_variant_route``) failed.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.035748 ns, u_core/u_ncs/u_ncs_even/write_data[8]$_DFF_PN0_/Q
        to u_core/u_ncs/u_ncs_even/u_macro/A_DIN[8]; 10 of 21451 endpoints miss
   fail removal/func/fast_1p32V_m40C: -0.002892 ns, spi_cs_n to u_core/u_spi_regs/shift_out[4]$_DFF_NN0_/RESET_B
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/u_replay/_07702_/A 2.543 ns (at most 2.507)

The ECO found the same SRAM data inputs and the two slew pins.

.. code-block:: text

   eco: before func slow setup WNS 0.525 ns TNS 0.00 ns, hold WNS -0.045 ns TNS -0.09 ns
   eco: before func fast setup WNS 1.257 ns TNS 0.00 ns, hold WNS -0.022 ns TNS -0.04 ns
   eco: before 2 slew, 0 capacitance and 0 fanout violations (81 board-load pins and 256 SRAM outputs held apart)
   eco: 32 cells resized, 79 buffers inserted, 0 cells removed, 0 moved by repair and 0 locked cells by placement, 202 nets to reroute
   eco: after func slow setup WNS 0.556 ns TNS 0.00 ns, hold WNS 0.248 ns TNS 0.00 ns
   eco: after func fast setup WNS 1.269 ns TNS 0.00 ns, hold WNS 0.096 ns TNS 0.00 ns
   eco: after 0 slew, 0 capacitance and 0 fanout violations (81 board-load pins and 256 SRAM outputs held apart)

Slew repair inserted one buffer and resized two cells. Hold repair, aimed
at 0.05 ns, inserted 78 buffers for the 34 endpoints under that margin. The
router left no violation and no antenna, and the stage took 57 s at four
threads. Sign-off on the ECO's ``final.def`` (``eco_variant_eco``) passed
slack (63 of 63) and electrical (28 of 28).

.. list-table::
   :header-rows: 1

   * - Run 16, sign-off
     - Routed (``route.def``)
     - After the ECO (``final.def``)
   * - Setup WNS, func slow
     - +0.533
     - +0.563
   * - Hold WNS, func fast
     - -0.036
     - +0.081
   * - Removal WNS, func fast
     - -0.003
     - met
   * - Slew over the limit
     - 2 pins
     - none
   * - Slack, electrical
     - 55 of 63, 25 of 28
     - 63 of 63, 28 of 28
   * - Cells without fill, area
     - 94,997, 1.4401 mm2
     - 95,076, 1.4409 mm2

Run 11
------

On run 11's routed database the ECO found nothing to repair and copied it
in 9 s. ``final.odb`` and ``final.def`` equal ``route.odb`` and
``route.def`` byte for byte, and sign-off's slack and electrical checks
(``eco_slack``) passed on it with +0.557 ns of setup and +0.081 ns of hold.
The whole flow from synthesis to ``make eco`` at four threads, in a build
folder of its own, took 10 minutes at commit 0754730 and 9 minutes at
f27dc98. Each time ``route.def`` was byte for byte equal to run 11's at
eight threads, and the ECO found nothing to repair. Since commit dbeb8df a
second ``make eco`` with unchanged inputs redoes nothing.

The stage was seen to fail once. With a route time limit of 1 s, the ECO
route of run 16 stopped with 407 violations, the stage ended with an error
and wrote no ``final.def``.

Open
----

* The ECO extracts with the nominal rules only. The slew margin was set
  from one net, and setup and hold are not read at sign-off's max-RC and
  min-RC wires (on run 11 the ECO read hold 15 ps below sign-off).
* No run has missed setup since the ECO was written, so its setup repair
  has not yet run.
* The ECO did not see sign-off's removal miss on run 16 (7 endpoints from
  ``spi_cs_n``, -0.003 ns). The hold repair's margin mended it.
* Hold repair warned that switching neighbours could disturb a reset tree
  net (``reset_tree12274``). Sign-off has no crosstalk check, and this was
  not looked into.
* The earlier stages still read the SRAMs' slipped load limit and report
  the 256 outputs as unmet.
* Every stage hashes ``flow/settings.tcl``, so a change to an ECO setting
  redoes the whole flow.
* ``make signoff`` was not run in full with the ECO; its recipe was read
  with ``make -n``.
