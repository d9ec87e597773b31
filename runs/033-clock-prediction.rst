Clock items predicted at the clock-tree stage
=============================================

The clock estimate report of run 031 failed on the arrival bands while the clock report passed every item of the
requirements on the extracted layout. The bands put one OCV figure (35 ps) on every pair across regions, and the
facing bands E1 and G, 28 ps apart by their targets, came to 63 ps against the 55 ps that the bands leave for
extracted wires. The pairs that they stand for measured within 51.1 ps on the extracted layout. The failure was in
the band model, which charges every pair the worst OCV, and not in the tree.

The clock estimate report now judges the items of the requirements themselves at the clock-tree stage. The arrival
sessions run on the clock-tree database in func and shift mode at SS and FF with estimated parasitics, and take the
clock plan's bias for each class of register off every register's early and late arrival before the pair analysis.
At FF each bias is scaled by the register's own arrival at FF over its arrival at SS. The report then runs the clock
report's judgement on those sessions: every launch and capture pair by domain and by region, each with its OCV below
its own common point and the common-path credit, every scan hop, and the port registers and the counter at SS. The
bias check stays as the report's test of its own accuracy, and the predicted worst items are printed beside the
extracted ones. The bands are listed, without a verdict.

Result on the layout of run 031 (the 1.1 tree with the ECO), from ``make clock-estimate`` with the ECO's check
variables at commit 55baf97:

.. code-block:: text

   reader port registers                        21    22.5    20.7    23.7    21.0
   other port registers and the counter        200    16.5    14.8    17.9    15.0
   macros                                       42    22.7    18.9    27.7    21.0
   other registers                           15180    19.8    15.4    28.4    19.0
   ...
   func SS domain pair                               54.8      55.5    -0.7  ck_div4 to ck_div4
   func FF domain pair                               44.7      42.5    +2.2  ck_in to ck_in
   shift SS scan hop                                 57.5      58.2    -0.8
   shift FF scan hop                                 36.7      33.1    +3.5
   func SS command port registers, earliest         443.0     440.6    +2.3
   func SS command port registers, latest           455.0     455.2    -0.1
   PASS  every class within 5 ps of the plan's bias, every predicted pair, hop and port register within the
         specification's limits

.. table:: Clock estimate report on the layout of run 031

   ============================== ============================== ==============================
   item                           before (bands judged)          after (items judged)
   ============================== ============================== ==============================
   verdict                        FAIL                           PASS
   worst pair, SS                 not judged                     54.8 ps (55.5 ps extracted)
   worst pair, FF                 not judged                     44.7 ps (42.5 ps extracted)
   worst scan hop, SS             not judged                     57.5 ps (58.2 ps extracted)
   registers outside their band   4,871 (failing)                4,871 (listed)
   facing bands over 55 ps        E1 and G, 63 ps (failing)      E1 and G, 63 ps (listed)
   ============================== ============================== ==============================

The prediction is within 3.5 ps of extraction on every item, and within 2.3 ps on the port registers. The self-test
(``make clock-estimate-selftest``) moved one domain pair at SS, one at FF, one region pair, the scan hop, a reader
port register, a counter register and a command port register past their limits in copies of the predicted
sessions, and made the other registers 6 ps later in a copy of the extracted session. The report failed on each with
the expected line. The clock report's self-test passed after its judgement was moved into functions that both
reports share. No margin, derate, uncertainty or tree setting changed.
