Third whole sign-off run
========================

Run 012 built commit eca7f1a from an empty build folder to GDS (10.5 minutes on 8 threads) and ran the whole
sign-off with --record on it. Every layout stage was clean: placement at -20.3 ps on ck_in and -19.7 ps on ck_div2
with ideal clocks before repair, no overflow at global route, no fault after detailed routing, and setup and hold
met at both corners in the flow's final report.

.. code-block:: text

   ck_in: WNS -20.3 ps, TNS -814.7 ps, 143 failing endpoints      (placement, ideal clocks)
   [INFO DRT-0199]   Number of violations = 0.
   slow  worst setup      2.6 ps, worst hold     24.5 ps
   fast  worst setup    201.3 ps, worst hold      8.8 ps

Sign-off passed every check but one. The reset pins, which shift mode now treats as asynchronous (dc13120), made
three crossings into the synchronizers that the configuration listed for func mode only:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 204 s
         fail unlisted/shift: 3 crossings with no [[crossing]] entry: rst_ck_div2_n (asynchronous) to
         u_clocks.u_sync_div2.stage (ck_shift), ...
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed   (2.70% on VDD, 2.74% on VSS, estimates)

The configuration now lists the reset crossing for shift mode as well, with its reason. The crossings check was
run again alone on the same layout (below).

The own checks on the same layout: the floorplan and scan targets passed (66.26% at floorplan, 16 chains of 782 to
1033 flops), the four-state reset run passed with no unknown control output, the scan shift passed on all 16
chains, the route gate passed, and the routed netlist was proven equivalent to the RTL. The clock report failed on
skew (83.0 ps at SS, 51.8 ps at FF) and on the bands, and met insertion at the ck_in port registers (379.1 to
382.1 ps); 13 of 190 ck_div4 port registers lie below 440 ps.

The region report (make region-report) and the router's congestion table at global route:

.. code-block:: text

   region              cells um2     free um2     used     (global route)
   west and center        9926.8      13963.3    71.1%
   east band              5689.1       8032.9    70.8%
   east rows               151.4       2963.9     5.1%
   u_pairing          0.1% of its cell area in the east band
   u_trellis          4.1% of its cell area in the east band
   Total          4052540       1013568           25.01%             1 /  0 /  1

After placement both regions are 67.4% full, so the density of design review finding 6 is even. The placer did not
put u_pairing and u_trellis into the east band, as the plan has them, but the statistics engine fills the band
instead. No region constraint was added, since the density goal is met and the crossing paths into u_pairing met
timing.
