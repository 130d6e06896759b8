.. ---------------------------------------------------------------------------
.. runs.rst: table of flow runs
.. ---------------------------------------------------------------------------

=================
Hurghada-WID runs
=================

Each run that decided something has a record in its folder. Timing is at the
slow corner (slow_1p08V_125C) with 5% OCV and 0.26 ns setup uncertainty;
before the clock tree the clocks are ideal and the macro clock pins are
modelled 1.1 ns early. Dashes mark figures that the stage reached does not
give.

=====  =====================  =======  ========  ========  =========  ========  =====  ======  ============
Run    Commit / change        Stage    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Cells   Area (mm2)
=====  =====================  =======  ========  ========  =========  ========  =====  ======  ============
r01    a2457e0, SCALES = 3    place    +0.051    0.000     +0.202     --        --     81,809  4.86
r02    SCALES = 2             place    +0.077    0.000     +0.203     --        --     77,904  4.73
r03    b42b51c, 100.8 um      cts      +0.179    0.000     +0.066     --        --     82,049  4.74
r03    channels, grt trials   grt      -0.408    -20.485   +0.042     19,282    --     82,040  4.74
r04    2309f38, channels      place    +0.020    0.000     +0.209     399       --     77,508  4.76
r04    aad8165, 300 um tree   cts      +0.111    0.000     +0.070     268       --     81,020  4.76
r05    c9b448e, grt repair    grt      +0.039    0.000     +0.025     602       --     81,576  4.76
r05    fa59beb, ECO round 1   final    -1.604    -42.876   +0.001     --        1,697  81,711  4.76
r06    e6db345, trunk rule    route    -1.917    -37.995   +0.042     --        0      81,639  4.76
r06    b7efaac, one ECO       final    -0.483    -5.132    -0.042     --        67     81,744  4.76
r08    939c6e5, fitted RC     place    +0.116    0.000     +0.212     --        --     77,945  4.76
r08    channel blockages      cts      +0.152    0.000     +0.074     --        --     81,323  4.76
r08    margins at grt         grt      +0.154    0.000     +0.056     863       --     82,148  4.76
r08    route, extracted       route    -0.223    -1.106    +0.055     --        0      82,209  4.76
r08    bd0f4f2, held trunk    final    -0.503    -7.696    +0.054     --        0      82,277  4.76
r09    d3d27e7, ECO on ext.   final    +0.038    0.000     +0.054     --        0      82,270  4.76
r10    d47e43f, stub shapes   final    +0.038    0.000     +0.054     --        0      82,270  4.76
r11    9235f22, reroute       final    +0.038    0.000     +0.059     --        0      82,270  4.76
r12    02c8544, area          final    +0.084    0.000     +0.063     --        0      76,420  4.76
r13    7c70f43, repairs       final    +0.069    0.000     +0.063     --        0      76,421  4.76
r14    6ee3043, gating        final    +0.116    0.000     +0.078     --        0      77,006  4.76
r15    d103ae3, port mends    grt      +0.133    0.000     +0.055     989       --     77,117  4.76
r15    d103ae3, port mends    route    -0.094    -0.289    +0.023     --        0      77,196  4.76
r15    21d7eea, antennas      reroute  -0.047    -0.047    +0.090     --        0      77,429  4.76
r15    4913114, resizes       timing   +0.109    0.000     +0.090     --        0      77,435  4.76
r15    b038802, stubs         stubs    +0.109    0.000     +0.090     --        0      77,435  4.76
r15    b038802, sign-off      final    +0.108    0.000     +0.090     --        0      77,435  4.76
r16    ab3610c, SRAM diodes   grt      +0.067    0.000     +0.060     999       --     81,319  4.76
r16    ab3610c, SRAM diodes   route    -0.291    -1.393    +0.007     --        0      81,407  4.76
r16    ab3610c, SRAM diodes   reroute  +0.084    0.000     +0.089     --        0      81,720  4.76
r16    ab3610c, SRAM diodes   timing   +0.115    0.000     +0.089     --        0      81,720  4.76
r16    ab3610c, sign-off      final    +0.110    0.000     +0.089     --        0      81,720  4.76
=====  =====================  =======  ========  ========  =========  ========  =====  ======  ============

The die area is the notched outline's bounding box less the notch. From r03
on, hold is the worse of the slow and fast corners. The r03 global-route row
is the best of its trials (layer adjustment 0.15); none converged. The r04
place row's overflow is a diagnostic global route of three iterations on the
placed database; the cts row's is the flow's global route at adjustment 0.2
on the clock-tree database.

The r05 grt row's overflow is the first global route's total (its report
lists 606, 599 of it over the macros). Its final row is the flow's report
with nominal parasitics; the whole sign-off run on the same database, at the
sign-off corners' RC, reads -2.283 ns. The router ended with no violation;
the DRC column of that row is the sign-off routing check's markers, all on
trunk nets (runs/r05_route/record.rst).

The r06 rows are extracted at the sign-off corners' RC. Its route row is
the routed database that the ECO starts from (5_5_eco_input.txt), whose
DRC column is the sign-off routing check alone (6 of 6 items). The final
row's DRC column is the routing check's 30 opens and 37 minimum-area
markers; the kit's main DRC decks found no marker on its GDS
(runs/r06_eco/record.rst).

The r08 rows come from the fixed RTL-freeze outline and the layer RC fitted
to r06's extraction (runs/r08_closure/record.rst). Its place and cts rows
are estimates with those figures, its grt row the global route's estimate
after repair; the overflow is the first global route's total, 76 of it
outside the macros. The route and final rows are extracted at the sign-off
corners' RC; their DRC column is the sign-off routing check's markers.

The r09 row is run r08's routed database taken through the ECO that repairs
on the extracted wires (runs/r09_eco/record.rst); every stage before the
ECO has the inputs of r08. Its figures are the whole sign-off run's, with
the DRC column from the sign-off routing check.

The r10 row is run r09's ECO database through the final stage that widens
the trunk stubs still tapered (runs/r10_stubs/record.rst). Its figures are
the whole sign-off run's and equal r09's; the trunk script's count fell
from 28 to 4 of 940 trunk nets.

The r11 row is run r10's ECO database through the reroute stage, which
routes again the four trunk nets that kept a tapered stub, and the final
stage (runs/r11_reroute/record.rst). Its figures are the whole sign-off
run's; the trunk script passes on all 940 trunk nets.

The r12 row shares tie cells, plans the reset tree and takes placement
buffers off small nets (runs/r12_area/record.rst). Its final report reads
+0.084 ns, but its whole sign-off run failed the electrical check on one
net that the ECO's long-net repair had left. The r13 row takes r12's routed
database through the mended ECO and timing stages
(runs/r13_signoff/record.rst). Its figures are the whole sign-off run's,
which ended SIGNOFF PASS.

The r14 row gates idle register banks, sizes the clock tree to its loads
and runs from synthesis (runs/r14_power/record.rst). Its figures are the
whole sign-off run's, which ended SIGNOFF PASS; it is release 1.4.

The r15 rows lay out the RTL that mends four faults at the ports
(runs/r15_ports/record.rst). The grt row is the global-route stage's report
after repair, with the overflow that the route stage reads from the
global route (41 of it outside the macros). The route row is the routed database that the ECO
starts from (5_5_eco_input.txt), extracted at the sign-off corners' RC, with
the route stage's marker count. The reroute and timing rows are those
stages' reports after their mends, with nominal parasitics and their
routes' marker counts, from the second build from synthesis at 4913114
(the first build gave the same figures). The stubs row is the stub
stage's report (section 9 of the record). The final row gives the whole sign-off run's
figures on the final database after the stub stage, which ended SIGNOFF
PASS (sections 10 and 11).

The r16 rows lay out the same RTL with a diode beside every SRAM input
pin and every gate that an SRAM drives (runs/r16_diodes/record.rst). The
grt row is the global-route stage's report after repair, with the first
global route's overflow (47 of it outside the macros). The route row is
the routed database that the ECO starts from, extracted at the sign-off
corners' RC, with the route stage's marker count. The reroute and timing
rows are those stages' reports, with nominal parasitics and their routes'
marker counts. The final row gives the whole sign-off run's figures on the
final database after the stub stage, which ended SIGNOFF PASS (sections 5
to 8 of the record).
