route-2: first detailed route (run b5) and cells behind the columns
===================================================================

Run b5 took the RTL of commit 6e8f278 with the flow of commit dbc2c41 (buffer
columns moved outward to routing tile centres) through global and detailed
routing. After the tree it read -0.419 ns in func mode (half sums of branch
4, with 0.26 ns of skew between the UW register and the sum register), and
the clock script gave 2.362 ns of insertion delay and 0.287 ns of skew at the
slow corner, 1.287 and 0.272 ns at the fast one.

Global routing left one overflowed tile after the default 30 extra
iterations (140, 92, 51, 9, 12 and 1 in the reports every fifth iteration),
so the flow now allows 60; the second try ended with none. The repair at
global route then read -0.040 ns in its own log, but the saved database read
much worse in func mode:

::

   worst slack max -4.480
   tns max -34.173
   Startpoint: branches[3].branch/quant_shift[1]$_DFF_P_
     8    0.129    0.817    0.681    3.584 ^ fanout14421/X (sg13g2_buf_1)
     1    0.503    6.469    4.501   11.382 ^ branches[3].branch/_08273_/Y (sg13g2_a21oi_1)
   Endpoint: branches[3].branch/quantizer.quant_q[1]$_DFF_P_

The 0.5 pF net joins cells of branch 3 on both sides of its buffer column,
200 um apart. Counting the cells of each branch that lie behind its column
(beyond the column's outer edge, beside it):

.. list-table::
   :header-rows: 1

   * - stage of b5
     - branch 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - global placement
     - 0
     - 24
     - 25
     - 281
     - 191
     - 240
   * - detailed placement
     - 69
     - 138
     - 72
     - 464
     - 473
     - 38
   * - global route
     - 79
     - 147
     - 122
     - 521
     - 555
     - 57

Each branch's fence covered its whole section, column included. Global
placement holds cells only to a fence's outline, so cells settled in the
column's outer halo, and legalization put them behind the column. A first
fix that cut the fence into the logic side and the strip above the column
changed nothing (the counts were identical), which showed that only the
outline counts. The fence now ends at the column's inner halo (commit
7928097). Run b6, the same synthesis placed with that fence, has no cell
behind any column after placement and after the tree, and passes the
floorplan check and ``signoff run --early``. Its global route needs 15% less
wire than b5's (682,060 against 805,082 tiles of demand), ends with no
overflow, and reads -0.489 ns in func mode, on the CORDIC's ``x`` register
(TNS -1.9 ns, 8 endpoints, hold +0.137 ns). The same database with 0.65 and
0.4 on Metal2 and Metal3 kept one overflowed tile after 60 iterations, so the
flow keeps 0.5 and 0.25.

Run b6 was then routed in detail on 7 threads. It converged where b5 had
not:

::

   [INFO DRT-0199]   Number of violations = 25479.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 8399.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 8275.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 224.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 3.       (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   [INFO GRT-0012] Found 70 antenna violations.
   ...
   [INFO GRT-0012] Found 6 antenna violations.
   ...
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Two rounds of antenna repair each routed again to no marker. Detailed
routing with the repairs took 50 minutes, and the routed signal wire is
4,975,586 um with 523,120 vias (b5 had 5,980,915 um when it was stopped).

Detailed routing of b5 converges slowly. Metal2 holds most of the markers:

::

   [INFO DRT-0199]   Number of violations = 33547.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 13772.   (iteration 1)
   [INFO DRT-0199]   Number of violations = 13007.   (iteration 2)
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     4774    119    161    121
   Short             5446   1078    503    804
   ...
   [INFO DRT-0199]   Number of violations = 1929.    (iteration 3)
   [INFO DRT-0199]   Number of violations = 1262.    (iteration 4)
   [INFO DRT-0199]   Number of violations = 1107.    (iteration 5)
   [INFO DRT-0199]   Number of violations = 1014.    (iteration 6)

The first iterations took 12 to 14 minutes each on 8 threads. Every one of
the 1,107 markers in the router's report after iteration 5 lay between
x = 2,800 and 3,000 um, just east of the column of branch 3, where its stray
cells were legalized among those of branch 4. The run was stopped after
iteration 6, since that region would not clear and run b6 removes its cause.

Not run on b5: the fill, the GDS, the final report and every sign-off check
that needs the final database (``make signoff``).
