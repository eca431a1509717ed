Own checks: core clock skew and SLVT share
==========================================

Two checks hold a database to the core clock skew and SLVT limits of the
statement of work. ``make check-skew`` runs ``scripts/clock_skew.tcl`` and
``make check-slvt`` runs ``scripts/check_slvt.tcl``. Both read
``$(RESULTS)/final.odb`` unless ``SKEW_ODB`` or ``SLVT_ODB`` names another
database, and both exit non-zero on a failure.

The skew check reads the constraints with propagated clocks and takes the
rise arrival of ``clk`` at every flop clock pin on ``clk`` and at the twelve
SRAM clock pins, at the slow and fast corners. Each arrival is the mean of
the early and late arrival, as in the clock-tree stage. Clock gates are left
out. Skew is the latest arrival less the earliest, and the limit is 80 ps
(``SKEW_LIMIT_PS``). Parasitics come from ``SKEW_SPEF_SLOW`` and
``SKEW_SPEF_FAST`` when given, and for ``final.odb`` from the final stage's
``final.spef``. Otherwise they are a placement estimate with clock wires on
M5, and the output says so. The check also fails when a flop that the
netlist puts on ``clk`` has no arrival, when there are not exactly twelve
macros each with a ``clk`` arrival, when a corner is missing, or when clock
pins still sit on the ``clk`` port's own net, which means no tree was built.

The SLVT check counts standard-cell instances by the master's suffix
(``_ASAP7_75t_SL``, ``_R``, ``_L``). Macros and the physical-only masters
``TAPCELL*``, ``TAPCELL_WITH_FILLER*``, ``FILLER*``, ``FILLERxp5*`` and
``DECAPx*`` are left out. A master without one of the three suffixes fails
the check, and so does an SLVT share above 28% (``SLVT_LIMIT_PCT``).

Commands
--------

Every run used four threads and its own results folder, for example::

   make check-skew THREADS=4 RESULTS=build/h4/tree SKEW_ODB=build/cts_dev/tree/8_tree.odb
   make check-slvt THREADS=4 RESULTS=build/h4/slvt_8_tree SLVT_ODB=build/cts_dev/tree/8_tree.odb

The databases were the placed database in ``build/smiltene_tlb/`` (58,649
cells, the same file as the one cts-01 copied), the cts-01 stock tree
(``build/cts_dev/tree/8_tree.odb``) and a variant of it with the tree
builder's default clustering (``build/cts_dev/auto/8_auto.odb``). Both trees
are before timing repair. The bad inputs below were written by small odb
scripts in ``build/h4/``, which are not part of the repository.

Clock skew
----------

On the cts-01 tree the check reads the same figures as that trial, and fails
at SS::

   pins       10956 registers (10956 flops on clk in the netlist), 12 macros
   FAIL slow  min 359.8 ps, max 486.3 ps, skew 126.5 ps (limit 80 ps)
              earliest merge.s3[183]_reg/CLK
              latest   outstanding.g_entry[2].stored_descriptor[34]_reg/CLK
   pass fast  min 211.4 ps, max 286.8 ps, skew 75.4 ps (limit 80 ps)

=============================  ===========  ===========  ===========
database                       SS skew      FF skew      exit
=============================  ===========  ===========  ===========
cts-01 tree                    126.5 ps     75.4 ps      1
tree, default clustering       122.2 ps     72.7 ps      1
placed, ideal clocks           no tree      no tree      1
=============================  ===========  ===========  ===========

The placed database fails because the port still drives the sinks::

   FAIL no clock tree: 3329 of 10968 clock pins are on the clk port's own net

Its propagated arrivals over the one large net (18,468 ps of "skew" at SS)
are printed but mean nothing.

Further runs on the cts-01 tree:

* With ``SKEW_LIMIT_PS=130`` the check passed and exited 0, which shows the
  passing path.
* With SPEF files written from the same placement estimate
  (``estimate_parasitics -spef_file``) and read per corner, the figures were
  again 126.5 ps and 75.4 ps, so the SPEF path reads what the estimate gives.
* With one macro's clock pin disconnected, the check failed with
  ``g_gpc_way[0].channel.descriptor_ram.macro/clk has no clk arrival``.
* With only ``SKEW_SPEF_SLOW`` given, or with no database, it stopped with an
  error before reading anything.

SLVT share
----------

=============================  ========  =======  =======  ========
database                       cells     SLVT     share    exit
=============================  ========  =======  =======  ========
placed                         58,649    146      0.25%    0
cts-01 tree                    60,361    409      0.68%    0
tree, default clustering       60,502    447      0.74%    0
placed, 23,401 cells swapped   58,649    23,547   40.15%   1
placed, one unknown master     58,649    146      0.25%    1
=============================  ========  =======  =======  ========

Every database had 4,308 ``TAPCELL_ASAP7_75t_R`` excluded and no filler or
decap yet. The swapped copy had two in five LVT and RVT cells moved to their
SLVT twins with ``swapMaster``::

   SLVT    23547   40.15%
   FAIL SLVT share 40.15% is above 28%

The other copy had one instance of a made-up master ``NOSUFFIXx1``::

   FAIL NOSUFFIXx1 has no threshold suffix (1 instances)

Not checked
-----------

No database with a routed tree or an extracted SPEF existed, so neither
check has run on ``final.odb`` and the default of reading ``final.spef`` for
both corners is untried. No database passed the 80 ps limit, and the
negative-edge flops in the library, which this design does not use, were not
tried. A missing corner and a macro count other than twelve were not set up
as bad inputs.
