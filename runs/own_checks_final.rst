Own checks on the routed block
==============================

``make own-checks`` ran the project's own checks on the final database of
route-01 (``build/smiltene_tlb/final.odb``, ``final.spef`` and ``final.gds``),
each as its own make target. The four-state run uses the synthesized netlist
of the same build. Each of these checks was seen to fail once on a bad
input (``own_checks.rst``, ``own_checks_skew.rst`` and ``scan_shift.rst``).

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
``check-floorplan``         pass    die 411.91 x 82.62 um, 4.99:1; 50.0% at the
                                    start; chains of 1,564 or 1,565 flops on
                                    ``clk`` and 78 on ``clk_reg``, 11,030 in all
``check-slvt``              pass    805 SLVT cells, 1.04% (limit 28%)
``check-skew``              fail    110.2 ps at SS and 106.3 ps at FF (limit 80)
``check-gds-layers``        pass    no shape on M8, M9, V7 or V8
``scan-shift``              pass    all 8 chains, 3,193 cycles, 182 s
``four-state``              pass    no unknown handshake output in 2,000 cycles
==========================  ======  ==============================================

The skew check's lines:

::

    pins       10956 registers (10956 flops on clk in the netlist), 12 macros
    FAIL slow  min 496.8 ps, max 607.0 ps, skew 110.2 ps (limit 80 ps)
               earliest outstanding.fill[83]_reg/CLK
               latest   g_tlb_way[1].channel.data[47]_reg/CLK
    FAIL fast  min 292.1 ps, max 398.4 ps, skew 106.3 ps (limit 80 ps)
               earliest outstanding.fault[1][3]_reg/CLK
               latest   outstanding.g_entry[4].stored_port_reg/CLK

The scan shift simulation:

::

    chain 0 on clk: 1564 flops, 1630 bits back after 1564 cycles, not inverted
    chain 1 on clk: 1565 flops, 1629 bits back after 1565 cycles, inverted
    ...
    chain 7 on clk_reg: 78 flops, 3116 bits back after 78 cycles, not inverted
    scan shift passed: 8 chains, 3193 cycles, seed 1, 182 s

The skew check read the flow's SPEF, in which the eight ``scan_in`` port
buffers' nets carried no parasitics (``STA-1648``, their names ended in a
bus index); those nets are not clock nets, so the skew figures stand. The
final stage now renames those buffers.
