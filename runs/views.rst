Hand-off views
==============

The hand-off views were built with ``make views`` from the layout at commit
f91b80b (the routed database, DEF and GDS of that commit's flow, copied into
``build/worsted_omb/``), without rerunning any layout stage. Each timing model
is written in a session of its own at SS, TT or FF, from ``model.sdc``, which
is the func SDC without ``set_driving_cell``. The LEF and the three Liberty
files now begin with a comment line that names ``make views`` as their
generator, in place of the writer's own stamp. ``make views-commit`` copies
them into ``views/``, where the ``rebuilt`` check of sign-off compares them
with the built ones. That check passed on the first copy (``signoff run
--only rebuilt``, 4 of 4 items), and again after the views were built a
second time. Writing the LEF and the SS model twice gave files identical byte
for byte. These committed views come from the layout at commit f91b80b.

In run signoff-7, ``make signoff`` built the layout and the views again from a
fresh clone at commit 14f2c5d, and the ``rebuilt`` check passed (4 of 4
items), so the committed views are those of the release layout. ``make
model-check`` on that layout gave a table in which every figure quoted below
appears unchanged.

Two faults in the view script were found and fixed on the way.

Libraries
---------

The script read every library that matched
``asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*``. The kit holds a second SIMPLE
library at FF RVT (version 250407), read after the 211120 one, so its delays
replaced those that the flow and sign-off use. The view script now takes the
flow's list (AO 211120, INVBUF 220122, OA 211120, SIMPLE 211120, SEQ 220123,
in L, R and SL, and the two SRAM views) from ``flow/platform/libraries.tcl``.
No FF model was written with the glob in this run, so the effect of the
second library on the model was not measured. The ECO stage and the clock
report read the same list.

Wires
-----

The timing models and the SDC views were written with no wire parasitics.
The script extracted the layout, but timing sees the extracted wires only
once they have been written to SPEF and read back, and the script never did
so. The clock tree and every port path were therefore timed on pin loads
alone. The script now writes the extraction to a SPEF file beside the view,
reads it back, and deletes it after the view is written. The max SPEF view
came out the same byte for byte. In the func SDC view the reference pins of
the port budgets moved to the registers nearest the mean arrival with wires
(``u_control.u_export.ex_data[46]`` for clk_core and ``u_ahb.write_q`` for
hclk, before ``g_mom_bank[0].g_slice[1].u_slice.mnt_data[115]`` and
``u_ahb.cfg_data[0]``).

.. list-table:: SS model before and after the fix, against flat timing (ps)
   :header-rows: 1

   * - Figure
     - Flat
     - Model without wires
     - Model with wires
   * - ex_valid clock to output, late
     - 524.3
     - 309.6
     - 524.6
   * - ex_ready hold
     - 209.1
     - 151.4
     - 209.1
   * - pt_valid hold
     - 184.2
     - 123.3
     - 184.2
   * - clk_core latest sink (clock tree arc)
     - 298.0
     - 206.4
     - 298.0

Without wires the model was 215 ps optimistic for clock to output and up to
61 ps optimistic for hold at the inputs. A top timed on it would have seen
that much more slack at the block's ports than the layout has.

Models against flat timing
--------------------------

``make model-check`` runs ``scripts/model_check.tcl``. For SS and FF it
times the routed database with its OpenRCX extraction
(``rcx_patterns.rules``) and ``model.sdc`` in one session, and in another it
times a top that holds the block's Liberty model as one cell. In both, the
chosen ports get an input or output delay of 0 against their clock at the
clock pin, so that a setup or hold figure is the requirement at the port
against the edge at clk_core or hclk, and a clock-to-output figure is the
arrival at the port. The output load is 10 fF and the input transitions are 0,
as in the SDC. The flat outputs are also timed a second time without the OCV
derates. The script writes its table to
``build/worsted_omb/model_check/model_check.txt`` and marks every setup,
hold, underated clock-to-output and clock-tree figure whose two sides differ
by more than 1 ps. Six are marked, all explained below.

.. list-table:: Flat timing and models, layout at commit f91b80b (ps)
   :header-rows: 1

   * - Port
     - Figure
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - pt_valid
     - setup
     - 94.5
     - 88.2
     - 36.0
     - 34.2
   * - pt_valid
     - hold
     - 184.2
     - 184.2
     - 118.8
     - 118.8
   * - pt_data[48]
     - setup
     - 93.4
     - 86.6
     - 35.7
     - 33.5
   * - pt_data[0]
     - setup / hold
     - -36.1 / 143.7
     - -36.0 / 143.6
     - -48.0 / 110.9
     - -48.0 / 110.9
   * - pt_ready
     - clock to output, late / early
     - 638.5 / 535.3
     - 608.8 / 563.0
     - 359.7 / 313.0
     - 343.0 / 329.3
   * - pt_ready
     - same, flat without derates
     - 608.1 / 563.5
     -
     - 342.5 / 329.5
     -
   * - ex_ready
     - setup / hold
     - 60.6 / 209.1
     - 60.6 / 209.1
     - 31.9 / 134.0
     - 31.9 / 134.0
   * - ex_valid
     - clock to output, late / early
     - 550.5 / 457.8
     - 524.6 / 481.7
     - 314.8 / 273.2
     - 300.1 / 287.5
   * - ex_valid
     - same, flat without derates
     - 524.3 / 481.9
     -
     - 299.8 / 287.6
     -
   * - ex_data[0]
     - same, flat without derates
     - 555.4 / 519.6
     - 555.7 / 519.4
     - 318.2 / 306.4
     - 318.4 / 306.3
   * - hsel
     - setup / hold
     - 675.4 / -34.2
     - 675.4 / -34.2
     - 316.9 / -9.9
     - 316.9 / -9.9
   * - haddr[2]
     - setup / hold
     - 568.4 / 13.5
     - 568.4 / 13.5
     - 270.3 / 15.7
     - 270.3 / 15.7
   * - hrdata[0]
     - clock to output without derates, late / early
     - 226.6 / 202.2
     - 226.7 / 202.1
     - 113.4 / 106.6
     - 113.4 / 106.6
   * - scan_in[0], scan_en
     - setup / hold
     - not timed (false path, case 0)
     - no arc
     - not timed
     - no arc
   * - scan_out[0]
     - clock to output, late
     - not timed (false path)
     - 537.1
     - not timed
     - 297.8
   * - rst_core_n
     - setup
     - 98.2 (max-delay bound)
     - -149.3
     - 48.3
     - -113.1
   * - clk_core
     - earliest / latest sink
     - 255.5 / 298.0
     - 255.5 / 298.0
     - 160.2 / 190.0
     - 160.2 / 190.0
   * - hclk
     - earliest / latest sink
     - 53.9 / 63.0
     - 53.9 / 63.0
     - 33.5 / 40.5
     - 33.5 / 40.5

The flat sink figures are taken without derates, and the model figures are
the clock-tree arcs of the clock pins at zero transition.
``scripts/clock_report.tcl``, run as the sign-off target runs it on the SPEF
views, gives the same latest sinks and skews of 42.5 ps (SS) and 29.8 ps (FF)
for clk_core. With the SDC's derates the flat sinks at SS lie between 242.8
and 312.9 ps.

Every setup and hold figure agrees within 0.1 ps except the two pt_ inputs
whose worst path passes a full adder from its CON output to its SN output.
With the CON to SN arc of every FAx1 disabled in a scratch flat session,
pt_valid came to 85.2 ps (rise) and 87.8 ps (fall) at SS, against the model's
85.2 and 88.2 ps, so the model leaves out the paths through that arc and is
up to 6.8 ps optimistic at SS and 2.2 ps at FF on those inputs.

The clock-to-output arcs differ from flat timing by the OCV derates alone.
The model's delay arcs carry no derate, while its setup and hold arcs carry
the SDC's 5%, so flat timing without derates equals the model within 0.7 ps.
A top that applies its own cell derate to the block gets the flat figures
back (524.6 x 1.05 = 550.8 against 550.5 ps).

The clock-tree arcs are the earliest and latest arrivals at the block's
registers and SRAM clock pins, without derates. The latest sink at every
corner is an SRAM clock pin (``g_ptr_bank[3]`` at SS, ``g_mom_bank[2]`` slice 2
at TT and FF). The port registers lie near the mean arrival. At SS their
clock arrives 246.7 to 249.3 ps after the pin on the early path and 287.7 to
289.5 ps on the late path, against a mean of 269.6 ps over every register.
The setup, hold and clock-to-output arcs already hold that latency, counted
from the clock pin.

Arcs that the models do not hold, or hold differently:

* scan_in and scan_en have no arc, because the func SDC makes scan_in a false
  path and holds scan_en at 0. No view carries shift timing of the scan
  ports.
* scan_out has clock-to-output arcs, although the func SDC makes it a false
  path, because the model writer does not apply exceptions given with
  ``-to``.
* rst_core_n has a setup arc against clk_core that counts the clock latency
  (-149.3 ps at SS), where the block bounds the reset by a max delay of
  937.5 ps with the latency ignored. It has no hold arc.
* test_mode, hreadyout, hresp and the unread inputs (hsize, haddr[1:0],
  htrans[0], hwdata[31:16], pt_data[63:51]) have no arc.

Abstract
--------

The LEF was read against the layout and the floorplan script. Its SIZE is
273.888 by 171.18 um, the DEF's die area. Its 321 signal pins match the DEF's
pins in name, layer and rectangle (a scratch script compared all 321 and
found no difference). Every pin is 0.084 by 0.024 um at the die edge and is
marked USE SIGNAL, clk_core and hclk included.

.. list-table:: Pins in the LEF by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Region in the floorplan script (um)
   * - West
     - M4
     - pt_valid, pt_ready, pt_data
     - y 0.780 to 85.260
     - y 0 to 85.590 (lower half)
   * - East
     - M4
     - ex_valid, ex_ready, ex_last, ex_data
     - y 0.780 to 46.668
     - y 0 to 85.590 (lower half)
   * - South
     - M5
     - rst_core_n, clk_core
     - x 7.884, 7.980
     - x 2 to 8
   * - South
     - M5
     - scan_in, scan_out, scan_en, test_mode
     - x 12.012 to 109.548
     - x 12 to 109.555 (40%)
   * - South
     - M5
     - hclk and the AHB ports
     - x 123.276 to 246.444
     - x 123.250 to 246.499 (45% to 90%)

The north edge has no pin. The obstructions are one rectangle over the
whole outline on each of M1 to M9 and on the threshold-voltage layers, so
nothing can be routed over the block and every pin is reached from outside
its edge. The writer gives this for every layer that the layout uses, and on
this block the VDD straps alone reach from 2.6 to 268.7 um in x and from 2.8
to 168.7 um in y on M8 and M9. VDD and VSS are pins on M1 to M3 and M5 to
M9, with 38 M9 straps each. Sign-off's lef check belongs to the cell and
analog kinds and was not run on this abstract.

Floorplan picture
-----------------

``make floorplan-image`` draws ``doc/floorplan.png`` from the final DEF.
Registers and macros are coloured by their instance names. Every other logic
cell takes the unit that most of its neighbours have on nets of up to 16
pins, with the scan pins left out, and 1,120 cells stayed without a unit.
The 20 macros stand where the floorplan script puts them (the same x, and y
within 0.02 um). The units do not follow the order of the plan from west to
east. The placer put ingest, the lanes and the crossbar in the south-east
(mean register places at x 200, 208 and 173 um), far from the pt_ pins and
east of the pointer cluster, and the pending vector west of the cluster
(x 47 um). Timing met with this placement, and it was not changed here.

Not run or not checked
----------------------

* The committed views are the first copy, from the layout at commit f91b80b,
  and equal the views of the release layout (run signoff-7).
* The TT model was not compared with flat timing, and shift mode was not
  compared at all.
* ``scripts/clock_report.tcl`` still reads the libraries by a glob, which
  takes the 250407 SIMPLE library at FF. Its FF figures agree with the FF
  model's clock-tree arcs written with the flow's list (190.0 and 160.2 ps).
* The FAx1 arc cause was shown for pt_valid only.
