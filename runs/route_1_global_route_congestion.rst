route-1: global route congestion
================================

The clock tree database of run cts-2 was taken through global routing with
the flow's adjustment of 0.3 on every layer, set at the floorplan. The router
gave up after its 30 extra iterations:

::

   [INFO GRT-0096] Final congestion report:
   Metal2          241230        152735           63.32%             1 /  2 / 35
   Metal3          433726        265768           61.28%             3 /  0 / 850
   Metal4          592953        210414           35.49%             1 /  3 / 289
   Metal5          697981        216217           30.98%             5 /  1 / 485
   Total          1965890        845134           42.99%            10 /  6 / 1659
   [ERROR GRT-0116] Global routing finished with congestion.

Most of the overflow lay over the buffer columns of branches 1, 2 and 3 and
over the second history macro. Over a macro, Metal5 is the only signal layer,
and every net between sections crosses a column there: 610 nets cross the
column of branch 1, 790 that of branch 2 and 529 that of branch 3 (NCO
broadcast, configuration, snapshot, read data and slot peaks). The flat 0.3
took 30% of Metal5 where it was most needed.

The adjustments are now set per layer in a hook that runs just before
global routing (``flow/global_route.tcl``), so that the routability-driven
placer does not read them. Three settings were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - total overflow
   * - 0.3 on every layer (as placed)
     - 1,659
   * - 0.65, 0.4, 0.15, 0.15 with 0.0 on Metal5 over the macros
     - stopped; the region adjustment of 0.0 reported 47 million Metal5 resources, which is not a real capacity
   * - 0.65, 0.4, 0.15, 0.0
     - 74
   * - 0.55, 0.3, 0.15, 0.0
     - 0

The last setting routed the cts-2 database with no overflow. On the next
placement (run b3) the same setting left 73, then 51 with 0.5 and 0.25 on
Metal2 and Metal3. These sat at the pin edges of the buffer columns of
branches 2 and 3: the column of branch 3 began 0.06 um short of a 7.2 um
routing tile boundary, so its 0.26 um pins fell in the tile beyond it, which
lies over the macro and has no free track. The floorplan now puts each
column's pin edge at the middle of a tile. Run b4 takes that floorplan.

Not checked here: detailed routing of any of these databases.
