reduced_01: why the reduced outline missed setup in rebuild_01, and the repair stages' buffer chains
=====================================================================================================

Inputs: rebuild_01's reduced outline (commit c77b90c, 5 threads; runs/rebuild_01.rst), read again here; a
scratch session on its 11_timing database; and the first stages of a reduced run at commit ac60b00
(8 threads), stopped after placement repair once the next commit was ready.

What rebuild_01 showed
----------------------

The reduced outline's flow figures (slow corner, the flow's own estimates and extraction) against the
base's in rebuild_02:

.. list-table::
   :header-rows: 1

   * - Stage
     - Reduced, rebuild_01 (ns)
     - Base, rebuild_02 (ns)
   * - after repair after the tree
     - -0.286 / TNS -2.9
     - +0.033
   * - global routes, before repair
     - -1.110
     - -1.047
   * - after design repair on the global routes
     - -2.327
     - -1.045
   * - after timing repair on the global routes
     - -1.332 / TNS -78.4
     - +0.135
   * - routed and extracted
     - -0.515 / TNS -11.9
     - +0.393

The worst path on the global routes (reports/timing_global_route.txt), from slot_phase[0] to
u_equalizer.quotient[9], carried two strings of single-fanout buffers named by setup repair::

     2    0.012    0.201    0.327    9.348 ^ _25294_/X (sg13g2_xor2_1)
     1    0.007    0.064    0.190    9.538 ^ rebuffer14637/X (sg13g2_buf_1)
     1    0.009    0.073    0.143    9.681 ^ rebuffer14636/X (sg13g2_buf_1)
   ...  (nine in a row)
     1    0.005    0.051    0.156   11.822 ^ rebuffer16809/X (sg13g2_buf_1)
   ...  (twenty-nine in a row, rebuffer16809 to rebuffer14671)
     2    0.014    0.073    0.188   15.373 ^ _25322_/X (sg13g2_and2_2)
                                    16.030   data arrival time
                                    -1.332   slack (VIOLATED)

About 4.9 ns of the path's 11.3 ns is those buffers (1.43 ns and 3.52 ns). Chains of single-fanout rebuffer cells, counted on
each database with a scratch odb script (a rebuffer cell whose only load is another rebuffer cell):

.. list-table::
   :header-rows: 1

   * - Database
     - Rebuffer cells
     - Chains of two or more, longest first
   * - reduced 8_repair (rebuild_01)
     - 172
     - 49, 24, 9, 2
   * - reduced 11_timing
     - 256
     - 45, 24, 22, 11, 11, 9, 9, 3, 2, 2, 2
   * - reduced 13_repair and 14_route
     - 578
     - 45, 32, 29, 24, 11, 11, 9, 9, 4, 3 and ten of 2
   * - base 8_repair (rebuild_02)
     - 72
     - 3
   * - base 11_timing
     - 107
     - 3, 2, 2
   * - base 13_repair and final
     - 272
     - 5, 3 and eight of 2

One buffer isolates a load; a string of them on one net is delay only, which the repair then tries to win
back elsewhere. The reduced outline's longer wires gave setup repair more to do at placement, and the chains
formed there and grew in each later repair.

Trial on the 11_timing database
-------------------------------

In a scratch session on rebuild_01's reduced 11_timing database (4 threads): removing the 134 cells of the
eight chains of three or more with ``remove_buffers`` took setup from -0.286 to -0.000 ns before any other
change; ``repair_timing -setup`` then gave +0.050 ns (8 buffers, 3 resized cells) and hold repair +0.040 ns
at fast, with 9 buffers. Only one chain of three was left.

Fix
---

The repair stages at placement, after the tree and on the global routes (flow/repair.tcl,
flow/cts_repair.tcl, flow/global_route_repair.tcl) now remove every chain of six or more rebuffer cells
after setup repair and run setup repair once more (``remove_buffer_chains`` in flow/common.tcl, which
writes reports/buffer_chains.txt). The limit lies between the base's longest chain in rebuild_02 (5, on
paths with slack) and the shortest of the reduced chains that carried its worst paths (9), so the base
runs as before at the same thread count; it was set from those counts, not tuned on a run. The ECO rounds
do no buffering and make no chains.

First stages at ac60b00 (8 threads): placement repair removed 82 cells in three chains (49, 24 and 9 long);
setup at placement read +0.063 ns right after the removal and +0.101 ns after the second repair, with
ideal clocks. The run was stopped there and the reduced outline was run in full in rebuild_03.
