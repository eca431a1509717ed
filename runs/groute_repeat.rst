groute-repeat: does global route repeat?
========================================

route-05 and route-06 were the same up to the clock tree, yet global route
ran 10 extra overflow iterations in one and 12 in the other, and setup after
the stage's repair read -42.8 and -69.8 ps. The clean run of 1fe8301 took
route-05's outcome. Before comparing ideas at global route we checked whether
the stage repeats on this machine.

All runs start from one tree-stage database, the 8_cts.odb of the clean run
of 1fe8301 made in this session, with the flow's layer adjustments and
``global_route -congestion_iterations 100``.

=======================================  =======  =========  ==========  ========================
run                                      threads  pin        global      result
                                                  access     route
=======================================  =======  =========  ==========  ========================
global route alone, twice                1        999 s,     131 s,      guides identical, 10
                                                  984 s      133 s       extra iterations, setup
                                                                         -69.5 ps on estimates
global route alone, twice                8        122 s,     100 s,      guides identical to the
                                                  120 s      101 s       one-thread runs
whole stage (repair and incremental      8        in the     657 s in    -42.8 ps setup, -12.0 ps
route), in the make run                           stage      all         hold, 65,472 cells
whole stage twice more, in side folders  8                               guides identical, every
                                                                         figure as in the make run
=======================================  =======  =========  ==========  ========================

On this machine the stage repeats exactly at eight threads: the guides of
the plain route are the same at one and at eight threads, and two further
runs of the whole stage, with its repair, gave the same guides and the same
report (setup -42.8 ps, TNS -366.9 ps, hold -12.0 ps at FF, 65,472 cells) as
the make run. The thread count is therefore left at eight. A single thread
would cost about 16 more minutes, nearly all in pin access.

The difference between route-05 and route-06 was not reproduced. Both ran
on another machine. We have not found its cause, and a run elsewhere may
still part from these figures.
