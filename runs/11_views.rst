Views for integration
=====================

``make views`` writes the views of the signed-off chip into ``build/views``
from the routed layout of run 11 (``build/flow/final.def`` and
``final.gds``) and reads each one back with a tool that uses it. It never
starts a flow stage: it checks the layout files by content and fails when
they are missing. ``make signoff`` runs it after the GDS and the picture.
The run recorded here is ``make views THREADS=4`` on a clean
``build/views``, which took 543 s (9 minutes) at commit 7cc2024.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Size
     - Contents
   * - ``malvern_rake.gds``
     - 263,168,388 B
     - The signed-off GDS with seal ring and fill, a copy of ``final.gds``
       (compared byte for byte)
   * - ``malvern_rake.lef``
     - 17,198 B
     - Abstract: outline 2,861.28 by 2,861.46 um, the 44 signal and 4 supply
       pins on the bond pads' TopMetal2 (VDD and VSS on six pads each, IOVDD and IOVSS on four), Metal1
       to TopMetal1 obstructed over the die and TopMetal2 around the pads
   * - ``malvern_rake_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - 35,757 B, 35,754 B, 35,758 B
     - Timing model of cell ``malvern_rake`` at each corner, library
       ``malvern_rake_CORNER``, with supply pins and voltage maps
   * - ``malvern_rake_lvs.v``
     - 31,963,909 B
     - Final netlist with every physical cell and the supply connections
   * - ``malvern_rake.v``
     - 19,265,362 B
     - Final netlist for simulation, without supply connections and without
       the cells that have no signal pin (fillers, decap, corner and pad
       fillers, supply pads)
   * - ``malvern_rake_rc_max.spef``, ``_rc_nom.spef``, ``_rc_min.spef``
     - 108,420,956 B, 108,438,420 B, 108,472,812 B
     - Parasitics of the slow (max), typical (nom) and fast (min) RC corners
   * - ``malvern_rake_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - 12,324 B, 11,011 B, 13,346 B
     - The constraints of each mode as sign-off reads them

Parasitics
----------

OpenROAD's ``extract_parasitics`` reads the routed DEF once with
``$(RCX_RULES)``, the rules that sign-off uses. ``adjust_rc`` then scales the
ground and coupling capacitance by 1.12 for the max corner and by 0.88 for
the min corner, with the resistance unchanged, as sign-off's corners do.
Each SPEF is written after its scaling in the same session. The router's own
extraction is not used, because it counts each bond pad and pad pin as wire
(about 1.6 pF a port), which sign-off does not. The nominal SPEF equals
sign-off's typical-corner SPEF line for line below the header.

The layout's names are flat and hold ``/``, so each SPEF has ``*DIVIDER |``,
as sign-off's have. With the writer's ``/`` the timer took those names as
hierarchy and lost the ones with brackets (over 2,000 warnings against the
layout). A first read-back also set the timer's own divider to ``|``, which
left 167,849 drivers of the netlist without parasitics. With the file's
divider alone the netlist reads with no warning.

The first build scaled the min corner from the max one, which gave 0.786 of
nominal, because ``adjust_rc`` scales the extracted values each time. The
check of the scaling now sums every net's capacitance:

::

   views_check_spef: max corner 828.76 pF, 1.1200 of nominal (1.12 expected)
   views_check_spef: min corner 651.17 pF, 0.8800 of nominal (0.88 expected)

Constraints
-----------

Each SDC view is ``write_sdc`` of the mode's SDC sourced on the routed
layout, with ``::clock_tree_built`` set and every clock propagated, as
sign-off does. Sign-off adds nothing else that an SDC can hold. The case
analysis of each mode is in the mode's own SDC (``test_mode`` and
``scan_en`` at 0 in func, ``test_mode`` at 1 in shift, the SRAM wrappers'
``bist_select`` flops at 1 in bist, over the functional constraints). Sign-off
also times with recovery, removal and clock-gating checks on, which are timer
settings, not SDC, and which the read-back sets too. Each view holds the same commands, by kind and count, as
the constraints that sign-off wrote back in its run of run 11 (``full3``). Their values
were not compared digit for digit.

Timing models
-------------

Each corner's model is written by ``write_timing_model`` in a session of its
own, from the simulation netlist, the corner's SPEF and the functional SDC
without its ``set_driving_cell`` line. The model writer relates outputs only
to clocks defined on ports. The output bus, ``out_valid``, ``out_last`` and
the forwarded clock are launched by the divided clock, which is defined at
the clock gate inside, so the writer left the bus without an arc and gave
``out_clk`` an arc from itself. The same session therefore measures their
delay from the rising edge of ``clk`` over the model's load axis (1 to 15 pF)
and gives each a ``rising_edge`` arc from ``clk``. Both edges of the divided
clock follow a rising edge of ``clk``.

A board that reads the model must say that the bus is launched two ``clk``
periods before the capturing edge of ``out_clk``: the read-back uses
``set_multicycle_path 2 -setup -start`` and ``1 -hold -start`` from
``core_clk`` to ``out_clk``. Hold then compares the bus and the forwarded
clock from the same ``clk`` edge, which is about 17 ns more pessimistic than
the chip. This check gives the negative board hold slack of the typical and
fast models below.

The model carries no derate: the writer sets sign-off's 5% early and late
derates aside, and the measured arcs are taken without them. It gives one
clock-to-output for each edge, the late one, which also serves as the early
one.

Read-back
---------

Every read-back fails on an error, a non-zero exit, a missing pass line or a
warning outside ``flow/views_expected.txt``. The listed warnings come from
the constraints as sign-off reads them: in func and bist, ``rst_n``,
``scan_clk`` and ``scan_in`` have no input delay and the status and scan
outputs and ``out_clk`` no output delay (they are bounded by
``set_max_delay`` or unused), with five unconstrained endpoints (``out_clk``
and four chain-head scan inputs). In shift the functional clock inputs have
no input delay. The bond pad has no Liberty cell.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - Tool
     - Result
   * - LEF
     - the router, ``read_lef``
     - ``LEF PASS, outline 2861.28 x 2861.46 um, 48 pins on TopMetal2,
       obstructions on 7 layers``: every pin of the DEF with its direction and
       use, only on TopMetal2, clear of every obstruction
   * - SPEF
     - ``awk``
     - max and min at 1.1200 and 0.8800 of nominal
   * - Netlist, Liberty of the kit, SPEF, SDC
     - OpenROAD, one session a corner and mode
     - All nine pass, 0 SPEF warnings, only the 44 nets between a port and
       its pad without parasitics; slacks below
   * - Liberty models
     - OpenSTA, board netlist with the port budgets
     - All three pass; board setup/hold slack +0.04/+0.23 ns (slow),
       +1.46/-0.07 (typical), +1.68/-0.14 (fast)
   * - Simulation netlist
     - the simulator, four-state bench
     - ``FOUR STATE PASS 5800 samples of 11 control outputs, none unknown``

The static timing of the views equals sign-off's worst slack in each mode
and corner to the picosecond it reports:

=====  ======================  ======================  ======================
Mode   slow, setup / hold      typical                 fast
=====  ======================  ======================  ======================
func   +0.557 / +0.181         +1.013 / +0.117         +1.269 / +0.081
shift  +5.669 / +0.181         +7.267 / +0.117         +8.129 / +0.081
bist   +0.557 / +0.181         +1.013 / +0.117         +1.269 / +0.081
=====  ======================  ======================  ======================

The LEF check failed, as it should, on OpenROAD's own abstract with bloated
obstructions (112 faults: pins on Metal5, none on TopMetal2). The SPEF check
failed on an expected max scale of 1.00. The timing read-back failed on the
timer's divider set to ``|`` (167,849 drivers without parasitics), and every
model read-back failed on its constraint warnings while the list of expected
warnings was empty.

Port timing against sign-off
----------------------------

``build/views/reports/port_timing.txt`` sets each model's setup and hold of
the ADC and SPI inputs and the clock-to-output of ``spi_miso``, the bus and
``out_clk`` at 10 pF against the same figures of the flat netlist, from the
views' SPEF and the functional SDC as sign-off reads it (with its drivers and
derates). Setup and hold are as the model defines them (data delay less the
capture latency plus the register's setup, and the reverse for hold).
Largest differences, model less flat, in ns:

=================  ======  ======  ==================  ==================
Corner             setup   hold    clock-to-out, late  clock-to-out, early
=================  ======  ======  ==================  ==================
slow_1p08V_125C    -0.701  -0.358  -0.740              +0.210
typ_1p20V_25C      -0.445  -0.224  -0.466              +0.132
fast_1p32V_m40C    -0.313  -0.147  -0.330              +0.098
=================  ======  ======  ==================  ==================

Some lines at the fast corner:

::

   fast_1p32V_m40C  adc_sdata[0]  setup   adc_bclk rise   1.941   1.722  -0.219
   fast_1p32V_m40C  adc_sdata[0]  hold    adc_bclk rise  -1.266  -1.412  -0.147
   fast_1p32V_m40C  spi_miso  clock_to_output_min_rise spi_sck fall  2.942  2.960  +0.018
   fast_1p32V_m40C  out_data[0]  clock_to_output_min_rise out_div_clk fall  3.480  3.578  +0.097

The differences are mostly the 5% derates that the model leaves out, on
paths of 3 to 9 ns, and the board driver, without which the model is written. Setup and
late clock-to-output read smaller in the model, and the early
clock-to-output reads larger, since the model's single clock-to-output is
the late one without derate. A board that times with these models should
apply its own derates to the instance; the early clock-to-output is up to
0.21 ns optimistic without them.

Open
----

* The LVS netlist is written but not read back by an LVS tool.
* The GDS view is only compared with ``final.gds``.
* The SDC views were compared with sign-off's written-back constraints by
  command count alone.
* The model's bus arcs come from ``clk``, so a board must add the multicycle
  paths above. Its board hold on the bus is pessimistic by about 17 ns.
* The model has no early clock-to-output and no derate.
