Smiltene-TLB integration notes
==============================

Smiltene-TLB is handed to chip integration as a hard block, ``smiltene_tlb``,
with its twelve SRAM macros in one row inside the outline. Its ports and
registers are specified in the interface specification, and its floorplan,
clocks and port budgets in the specification. These notes describe the views
that we hand over and what each of them leaves out.

Hand-off views
--------------

``make handoff`` collects the views in ``build/smiltene_tlb/handoff/``. Every
view comes from the final database after fill and extraction, so ``make
handoff`` runs the flow and the ``gds`` target first if their outputs are out
of date.

=======================  ============================================  ==============
File                     Made from                                     Corner or mode
=======================  ============================================  ==============
``smiltene_tlb.gds``     copy of the streamed layout (``make gds``)    layout
``smiltene_tlb.v``       copy of the final netlist                     none
``smiltene_tlb.spef``    copy of the final extraction                  one RC corner
``smiltene_tlb.sdc``     copy of ``constraints/smiltene_tlb.sdc``      func and shift
``smiltene_tlb.lef``     ``write_abstract_lef`` on the final database  none
``smiltene_tlb_ss.lib``  ``write_timing_model``, SS views only         SS, func
``smiltene_tlb_ff.lib``  ``write_timing_model``, FF views only         FF, func
=======================  ============================================  ==============

The layout contains the standard cells as streamed from the kit's GDS and the
block's own wiring on M1 to M7. The SRAM macros stay empty cells, because the
kit has no layout for them. ``make check-gds-layers`` checks that no shape lies
on M8, M9, V7 or V8.

The netlist is flat and has no supply ports. It contains every placed
instance, so the tap, fill and decap cells are in it too.

The SPEF is a single extraction with the flow's RC rules, which describe one
process corner. We read the same file for the SS and the FF corner, so the
models differ only in the cell views.

Constraints
-----------

One SDC file covers both modes. It picks the mode from the Tcl variable
``MODE``, then from the environment variables ``MODE`` and ``SIGNOFF_MODE``,
and uses ``func`` when none is set. Clocks are ideal unless ``clock_tree_built`` is set to 1, which
is what the block's own runs after the clock tree do. To read shift mode on
the routed block, for example::

    set MODE shift
    set clock_tree_built 1
    read_sdc smiltene_tlb.sdc

The port budgets are counted from the mean clock arrival at the block's
registers, which the file takes from the sign-off tool's SDC helpers
(``at_mean_arrival``). The file therefore reads only where that tool is
installed, and only with the block's netlist and SPEF loaded. A top level that
uses the timing models does not need it.

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro whose size is the die of the final
database. The signal pins are the port shapes on the outline, M4 on the west
edge and M5 on the north and south edges. VDD and VSS are the M7 straps of the
power grid, where the package bumps land.

Every layer from M1 to M7 is written as one obstruction over the whole block
(``-bloat_occupied_layers``). The block's routing and power grid use all of
these layers everywhere, the reduced stack has no layer above M7, and the
SPEF and the models assume that no foreign wire runs over the block. A top
router must therefore go around the block. An abstract with the real shapes
would leave gaps between the block's wires, and a top wire routed through them
would add coupling that the hand-off timing does not contain.

Timing models
-------------

Each model is written in an OpenROAD session of its own that loads only that
corner's cell views. With both corners loaded, ``write_timing_model`` gives
the FF model the SS clock arrival, so its clock-to-output arcs come out close
to the SS ones and would hide hold violations at the top. Use the SS model for
setup and the FF model for hold.

The models are made in the functional mode, with propagated clocks on the
final clock tree and the final SPEF. They contain:

* setup and hold arcs from every timed input to ``clk`` or ``clk_reg``,
* clock-to-output arcs to every timed output, indexed by the output load,
* the minimum and maximum insertion delay of each clock pin.

The block has no combinational path from an input to an output. The
resets have setup arcs only, because their hold is false in the SDC.

The SDC gives every input a BUFx2 driver. The models leave it off ``clk`` and
``clk_reg``, because ``write_timing_model`` would count that buffer into every
arc from a clock pin, and the top puts its own clock driver in front of the
pin. OpenSTA has no command that removes a driving cell, so the script drops
the clock ports from ``set_driving_cell`` while it reads the SDC. The data
inputs keep the BUFx2 driver, and the setup and hold values assume its slew.

The models leave out:

* shift mode. ``scan_en`` and ``test_mode`` are held low, as in functional
  use, so these two ports have no arcs,
* ports without a timing path, which are inputs that nothing reads (such as
  ``reg_addr[1:0]``) and outputs that are constant,
* the SDC's timing derates. ``write_timing_model`` does not apply them, so the
  top level must derate the block as it derates its own cells,
* supply pins. VDD and VSS appear as plain pins without arcs.

The SRAM macros have a typical Liberty view only, which is used at both
corners. Paths through a macro are therefore estimates at SS and FF alike.

Checks
------

After writing the abstract, the ``handoff`` target checks the views against
the hand-off netlist and fails if any check fails. The report is
``build/smiltene_tlb/reports/handoff.txt``. The checks are:

* the abstract's size is the die, and the twelve macros lie inside it,
* every netlist port has an abstract pin of the same direction with a shape
  on the outline, and there is no other signal pin,
* VDD and VSS are pins of the right use, and every routing layer is
  obstructed,
* both models read back into OpenROAD with a cell ``smiltene_tlb`` whose pins
  match the netlist ports,
* every port has an arc in both models, unless nothing reads it or it is
  constant in the functional mode,
* at the smallest load, every output's FF clock-to-output is below 90% of its
  SS value.

The layout, netlist, SPEF and SDC are copied as they are and not checked here.
The layout's layers are checked by ``make check-gds-layers``.

Status
------

``make handoff`` ran on the final database and SPEF of route-01 with no
failure. Its report:

::

    abstract build/smiltene_tlb/handoff/smiltene_tlb.lef: 411.912 by 82.62 um
    abstract pins: 709 signal, 2 supply
    obstructed routing layers: M1 M2 M3 M4 M5 M6 M7
    untimed port scan_en: constant 0
    untimed port gpt_req_id[4]: constant 0
    untimed port reg_addr[1]: no load
    clock-to-output at the smallest load: SS 156.1 to 1017.6 ps, FF 85.4 to 677.0 ps, FF below 90% of SS on 284 of 288 outputs
    0 failures

The block is not signed off (see the README), so these views describe a
block that still misses setup by 25.3 ps and hold by 19.5 ps inside, and
whose clock arrives 497 to 607 ps after the pin at SS. The clock-to-output
figures include that insertion.
