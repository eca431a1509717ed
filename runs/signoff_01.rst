signoff-01 and signoff-02: the first whole sign-off runs
========================================================

signoff-01 is ``signoff run signoff/smiltene_tlb.toml --record -j 12`` on
the final database and GDS of route-01, every check in both modes (``func``
and ``shift``) at SS, TT and FF. It took 2,947 s and ended in ``SIGNOFF
FAIL``. Most of the failures were pending rows under which nothing failed
any more, since the rows still described a flow that ended at placement.
The figures went to ``runs/signoff.csv``.

Two faults of our final stage showed up in it and were fixed at once:

* ``routing`` found 23,386 min-area markers on M2 and ``drc`` 23,548
  ``V1.M2.EN.2`` markers, with the note ``no wire has a patch:
  extract_parasitics drops them, so write the database and the DEF before
  it``. The final stage now saves the database, DEF and netlist before it
  extracts.
* ``parasitics``, ``power`` and ``ir`` could not load the parasitics of 16
  nets, ``instance input_scan_in\[7\]:Y not found``: the scan port buffers
  were named after their bus ports. The final stage now renames them.

The structure check also flagged the two top bits of the 5-bit request ids,
which are constant at ``WALK_DEPTH`` 8, and the ignored ``reg_addr[1:0]``;
both are now listed under ``[[allow]]`` with the interface's reasons.

signoff-02 is the run of the checks that those fixes touch (``--only
parasitics,power,ir,routing,drc,lvs,structure,slack,electrical``, its own
``--out``) on the final stage run again from the same routed database
(``10_route.odb``) and a new GDS.

Results
-------

==========================  ==========  ==========  ====================================================
check                       signoff-01  signoff-02  figure or cause
==========================  ==========  ==========  ====================================================
lock, design, bench,        pass                    bench 16 of 16 items, coverage 99.5% lines and 99.0%
coverage, mutants, size                             branches, mutants 29 of 30 and 18 of 20 (20 of 20
                                                    with the two checks added since, in a run of bench,
                                                    mutants and coverage alone)
gatesim, equiv, rtl         pass                    equivalence and RTL match with scan_en at 0
structure                   open        pass        after the two [[allow]] entries
crossings                   pass                    every crossing has its entry; shift not searched
placement, macros, grid,    pass
antenna
corners, sdc, constrained,  pass
exceptions, goals
parasitics                  open        pass        16 nets without parasitics, then none
lvs                         open        pass        9 wires missing from the GDS, then none
routing                     open        pass        23,386 min-area markers on M2 and 235 corner spacing
                                                    markers, then none
drc                         open        pass        23,548 V1.M2.EN.2 and 65 spacing markers, then none
                                                    in the 76 of 378 windows that the deck sampled
slack                       open        open        setup -25.3 ps at SS (66 endpoints), hold -19.5 ps
                                                    at FF (121), removal -97.6 ps in shift
electrical                  open        open        62 pins over the 320 ps slew limit at SS
clocks                      open        not run     clock slew 257.7 ps at TT against 60 ps, 723 of
                                                    11,038 clock pins over
power                       error       pass        70.0 mW on the workload, 50.7 mW of it the macros'
                                                    Liberty figures (an estimate)
ir                          error       open        VSS 3.44% (24.1 mV) at clkgate_36_6 (176.6, 30.2 um)
                                                    against 3%, VDD within
record                      written                 15 figures written to runs/signoff.csv
==========================  ==========  ==========  ====================================================

The hold figures of signoff-01 were worse at the scan ports (-40.9 ps at SS
from ``scan_in[2]``), whose nets then had no parasitics.

The clock slew miss is the worst single figure: the latest pin of the skew
check (``g_tlb_way[1].channel.data[47]_reg/CLK``) also has the slowest edge,
at the end of a gated branch whose leaf buffer (``BUFx4f``) drives up to 24
registers in order of x over a long wire. The leaf runs of the gated
branches need a length limit as well as a count.

Not run: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to
judge here. The ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``crossings``, ``gatesim``, ``equiv`` and ``rtl`` checks were not run again
after the final-stage fix, which changes no cell, clock or connection; their
figures are signoff-01's.
