cts_base_03: long clock wires in the tree stage
===============================================

Inputs: the placed database of cts_base_02 (build folder exp1b), with the tree stage of commit c77b90c and the changes named below, at 4 or 5 threads. Each variant was carried through the repair after the tree and the chains' hold (12_shift). Clock-pin slew at typical was then measured on fresh global routes with nominal wire parasitics (a scratch script, not in the repository), since rebuild_01 had shown that these estimates flag the same nets that sign-off flags after routing: on rebuild_01's 12_shift they gave 45 clock pins over 150 ps on 12 nets (worst 806 ps), and sign-off on its routed database 33 pins (worst 321 ps), all on trunk nets of about 1.4 mm that the tree builder's own wire repair had left between its buffers.

.. list-table:: Tree stage on the same placement (arrivals without derates at placement estimates)
   :header-rows: 1

   * - Variant
     - clk insertion mean, slow (ns)
     - clk skew, slow / fast (ns)
     - Clock pins over 150 ps at typical on the global routes
   * - rebuild_01's tree stage (commit c77b90c)
     - 4.611
     - 0.576 / 0.333
     - 45 on 12 nets, worst 806 ps
   * - exp2: the builder's -distance_between_buffers 300
     - 5.292
     - 0.855 / 0.411
     - 47 on 13 nets, worst 847 ps
   * - exp3: repair_clock_nets -max_wire_length 500 after the build, six balance rounds
     - 5.543
     - 1.446 / 0.694
     - 1, 207 ps
   * - exp4: as exp3, twelve balance rounds
     - 5.546
     - 0.780 / 0.398
     - not measured (same tree builder and wire repair as exp3)

The builder's buffer distance applies to its own branches and left the long nets untouched. A wire limit of 500 um after the build removed them, but its buffers made some gated branches late, and the six balance rounds had not converged (79 buffers still added in the last). With twelve rounds the balance converged (none added in the last) and the skew came back inside the clock plan's bar of 0.80 ns at slow and 0.40 ns at fast, at about 0.9 ns more insertion delay than rebuild_01. exp4's settings are those of commit 052ea96, which rebuild_02 runs.
