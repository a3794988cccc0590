.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

=====================
mooreite-tc: Runs
=====================

1 Table of runs
===============

Each run of a level that decided something has a row below and a record in
this folder. Slack is the worst setup slack at the slow corner with ideal
clocks, 5% derates and 0.2 ns uncertainty, from the flow's own timing
reports, and at the final stage on extracted wires behind the clock tree.
Hold was not judged before the clock tree. Overflow is, for the slice, the
share of its die that asks for more than detailed routing can fill, by the
global router, and for the top the higher use of Metal3 or Metal5 tracks at
cut N. DRC is the router's own count.

.. table:: Table 1. Runs

   ====  ===========  ==============  ==========  =========  ======  ============  =====  ===================
   Run   Level        Stage reached   WNS (ns)    TNS (ns)   Hold    Overflow      DRC    Area
   ====  ===========  ==============  ==========  =========  ======  ============  =====  ===================
   1     tc_slice     global route    -0.085      -0.97      none    34 %          none   1.253 x 0.922 mm
   2     tc_slice     global route    -0.192      -5.37      none    18 %          none   1.236 x 0.907 mm
   3     mooreite_tc  global route    -2.449      -525.4     none    cut N 113 %   none   L 7.938 mm2
   4     mooreite_tc  global route    -1.237      -116.8     none    cut N 113 %   none   L 8.029 mm2
   5     tc_slice     global route    -0.177      -1.83      none    18 %          none   1.236 x 0.907 mm
   6     mooreite_tc  global route    -0.859      -24.5      none    cut N 106 %   none   L 8.029 mm2
   7     tc_slice     global route    -0.191      -0.44      none    8.1 %         none   1.236 x 0.907 mm
   8     tc_slice     global route    -0.179      -0.06      none    9 %           0      1.236 x 0.907 mm
   9     tc_slice     final           +0.024      0.00       +0.100  9 %           0      1.236 x 0.907 mm
   10    mooreite_tc  global route    -1.140      -89.8      +0.143  cut N 103 %   none   L 8.029 mm2
   11    mooreite_tc  global route    -1.322      -12.1      +0.168  cut N 75 %    none   L 8.029 mm2
   12    tc_slice     final           +0.020      0.00       +0.102  10 %          0      1.236 x 0.907 mm
   13    mooreite_tc  global route    -1.328      -42.6      +0.170  cut N 75 %    none   L 8.029 mm2
   20    mooreite_tc  global route    -2.032      -1056.6    +0.095  cut N 82 %    none   L 8.029 mm2
   21    mooreite_tc  global route    -1.133      -239.2     +0.101  cut N 87 %    none   L 8.029 mm2
   22    mooreite_tc  global route    -1.667      -21.6      +0.073  cut N 84 %    none   L 8.029 mm2
   23    mooreite_tc  global route    +0.033      0.00       +0.096  cut N 74 %    none   L 8.029 mm2
   24    mooreite_tc  detail route    not run     not run    none    cut N 74 %    20158  L 8.029 mm2
   25    mooreite_tc  global route    -0.104      -0.16      +0.100  cut N 74 %    none   L 8.029 mm2
   26    mooreite_tc  detail route    +0.108      0.00       +0.101  cut N 74 %    394    L 8.029 mm2
   27    mooreite_tc  final           +0.033      0.00       +0.082  cut N 75 %    0      L 8.029 mm2
   28    mooreite_tc  eco, failed     -0.288      -33.7      --      --            open   L 8.029 mm2
   31    mooreite_tc  eco, failed     +0.116      --         --      --            open   L 8.029 mm2
   33    mooreite_tc  final           -0.033      --         +0.100  --            0      L 8.029 mm2
   34    mooreite_tc  final           -0.33       --         --      --            0      L 8.029 mm2
   35    mooreite_tc  eco, failed     -0.157      -3.81      +0.093  cut N 74 %    622    L 8.029 mm2
   36    mooreite_tc  eco, failed     --          --         --      cut N 74 %    20     L 8.029 mm2
   37    mooreite_tc  final           -0.159      -4.56      +0.095  cut N 74 %    0      L 8.029 mm2
   38    mooreite_tc  final           +0.023      0.00       +0.089  cut N 73 %    0      L 8.029 mm2
   40    tc_slice     final           -0.076      -0.12      +0.098  10 %          0      1.236 x 0.907 mm
   41    tc_slice     final           -0.004      -0.01      +0.046  10 %          0      1.236 x 0.907 mm
   42    tc_slice     final           +0.021      0.00       +0.080  10 %          0      1.236 x 0.907 mm
   43    tc_slice     final           +0.022      0.00       +0.076  10 %          0      1.236 x 0.907 mm
   44    tc_slice     final           +0.022      0.00       +0.076  10 %          0      1.236 x 0.907 mm
   45    tc_slice     final           -0.837      -79.88     +0.090  8.0 %         0      1.260 x 0.926 mm
   46    mooreite_tc  global route    -0.050      -0.05      +0.100  cut N 74 %    none   L 8.305 mm2
   47    tc_slice     final           +0.055      0.00       +0.058  --            0      1.193 x 0.979 mm
   48    mooreite_tc  global route    -1.083      -11.33     +0.096  cut N 93 %    none   L 7.491 mm2
   49    tc_slice     detail route    +0.023      0.00       +0.104  4.8 %         --     1.187 x 1.024 mm
   50    mooreite_tc  global route    -0.959      -9.37      +0.088  cut N 89 %    none   L 7.229 mm2
   51    tc_slice     final           +0.020      0.00       +0.083  7.5 %         0      1.239 x 0.941 mm
   52    mooreite_tc  global route    -3.327      -29.25     +0.100  cut N 70 %    none   L 7.848 mm2
   53    tc_slice     final           -0.232      -33.26     +0.078  6.8 %         0      1.269 x 0.922 mm
   54    mooreite_tc  global route    -0.168      -0.44      +0.101  cut N 78 %    none   L 8.212 mm2
   55    mooreite_tc  final           -0.034      -0.03      +0.096  --            3      L 7.848 mm2
   56    mooreite_tc  detail route    --          --         --      --            16246  L 7.848 mm2
   57    mooreite_tc  final           +0.146      0.00       +0.085  --            0      L 7.848 mm2
   58    tc_slice     final           -1.804      -116.28    +0.096  7.1 %         0      1.239 x 0.941 mm
   59    mooreite_tc  final           +0.042      0.00       +0.105  --            0      L 7.848 mm2
   60    mooreite_tc  final           +0.007      0.00       +0.091  --            26     L 7.848 mm2
   62    mooreite_tc  final           +0.009      0.00       +0.091  --            0      L 7.848 mm2
   63    mooreite_tc  final           -0.250      -1.19      +0.096  --            0      L 7.848 mm2
   64    mooreite_tc  detail route    -0.072      -0.07      -0.016  --            21977  L 7.848 mm2
   65    tc_slice     final           +0.019      0.00       +0.079  --            0      1.234 x 0.937 mm
   66    mooreite_tc  final           -0.158      -1.10      +0.089  --            0      L 7.758 mm2
   67    tc_slice     eco, failed     -1.573      -64.13     +0.011  --            3      1.266 x 0.919 mm
   68    tc_slice     final           +0.019      0.00       +0.079  --            0      1.234 x 0.937 mm
   68    mooreite_tc  final           -0.158      -1.10      +0.089  --            0      L 7.758 mm2
   69    mooreite_tc  final           -0.252      -3.79      +0.089  --            0      L 7.758 mm2
   70    mooreite_tc  final           +0.029      0.00       +0.094  cut N 72 %    0      L 7.758 mm2
   71    mooreite_tc  final           +0.029      0.00       +0.094  --            0      L 7.758 mm2
   72    mooreite_tc  final           -0.152      -0.15      +0.086  --            0      L 7.758 mm2
   73    mooreite_tc  final           +0.062      0.00       +0.094  cut N 72 %    0      L 7.758 mm2
   74    tc_slice     eco, failed     +0.049      0.00       +0.084  --            0      1.223 x 0.926 mm
   75    mooreite_tc  global route    +0.175      0.00       +0.024  cut N 66 %    none   L 7.668 mm2
   76    tc_slice     final           -0.002      -0.00      +0.088  --            0      1.223 x 0.926 mm
   77    mooreite_tc  final           -0.132      -0.75      +0.101  cut N 67 %    0      L 7.668 mm2
   78    mooreite_tc  final           +0.173      0.00       +0.096  --            0      L 7.668 mm2
   79    tc_slice     final           +0.011      0.00       +0.088  --            0      1.223 x 0.926 mm
   79    mooreite_tc  final           +0.114      0.00       +0.101  --            0      L 7.668 mm2
   80    tc_slice     final           +0.022      0.00       +0.086  --            0      1.188 x 0.945 mm
   81    tc_slice     final           +0.016      0.00       +0.063  --            0      1.179 x 0.937 mm
   90    tc_slice     detail route,   -0.223      -8.30      -0.215  --            2,318  1.170 x 0.930 mm
                      failed
   91    mooreite_tc  global route    -0.930      -20.13     +0.041  cut W 99 %    none   L 6.971 mm2
   92    mooreite_tc  global route    -0.019      -0.02      -0.002  cut W 91 %    none   L 6.971 mm2
   93    mooreite_tc  global route    -2.908      -61.70     +0.076  cut W 106 %   none   L 6.971 mm2
   94    mooreite_tc  global route    -1.873      -126.74    +0.028  cut W 92 %    none   L 6.971 mm2
   95    mooreite_tc  global route    -1.159      -99.96     -0.061  cut W 101 %   none   L 6.971 mm2
   96    tc_slice     final           +0.021      0.00       +0.097  --            0      1.212 x 0.911 mm
   96    mooreite_tc  final           -0.087      -0.28      +0.097  --            1      L 7.491 mm2
   97    mooreite_tc  final           +0.138      0.00       +0.102  --            0      L 7.491 mm2
   98    mooreite_tc  final           +0.151      0.00       +0.095  cut N 70 %    0      L 7.491 mm2
   99    mooreite_tc  final           +0.151      0.00       +0.095  cut N 70 %    0      L 7.491 mm2
   100   eco          final           -4.737      -20.17     +0.080  none          0      L 7.491 mm2
   101   eco          final           +0.033      0          +0.081  none          0      L 7.491 mm2
   102   eco          final           -0.063      -0.063     +0.081  none          0      L 7.491 mm2
   103   eco          final           +0.040      0          +0.062  none          0      L 7.491 mm2
   104   eco          final           +0.027      0          +0.062  none          0      L 7.491 mm2
   105   eco          final           +0.018      0          +0.053  none          0      L 7.491 mm2
   106   eco          final           -0.014      -0.014     none    none          0      L 7.491 mm2
   107   eco          final           -1.631      -10.92     none    none          0      L 7.491 mm2
   108   eco          final           +0.047      0          +0.053  none          0      L 7.491 mm2
   109   eco          final           +0.019      0          +0.076  none          0      L 7.491 mm2
   110   eco          final           +0.050      0          +0.066  none          0      L 7.491 mm2
   111   eco2         patch           +0.006      --         --      none          0      L 7.491 mm2
   112   eco2         final           -0.650      -32.76     +0.072  none          0      L 7.491 mm2
   113   eco2         final           -0.166      -0.490     +0.072  none          0      L 7.491 mm2
   114   eco2         detail route    not run     not run    none    none          20908  L 7.491 mm2
   115   eco2         final           -0.506      -3.469     +0.072  none          0      L 7.491 mm2
   116   eco2         final           -0.069      -0.211     +0.072  none          0      L 7.491 mm2
   117   eco2         pins            stopped     --         --      none          --     L 7.491 mm2
   118   eco2         final           -0.111      -0.151     +0.072  none          0      L 7.491 mm2
   119   eco2         final           -0.190      -0.563     +0.072  none          0      L 7.491 mm2
   120   eco2         pins, failed    --          --         --      none          67     L 7.491 mm2
   121   eco2         final           -0.142      -0.473     +0.071  none          0      L 7.491 mm2
   122   eco2         final           -0.225      -1.132     +0.071  none          0      L 7.491 mm2
   123   eco2         final           -0.039      -0.050     +0.071  none          0      L 7.491 mm2
   124   eco2         final           +0.002      0          +0.071  none          0      L 7.491 mm2
   ====  ===========  ==============  ==========  =========  ======  ============  =====  ===================

Placed slack after detailed placement was -0.161 ns (TNS -2.29 ns) for the
slice and +0.074 ns for the top in runs 2 and 4, and -0.011 ns (TNS -0.03
ns) and +0.189 ns in runs 5 and 6. Runs 5 and 6 are the CI run of commit
238da61 on a clean checkout. The cell counts and the lane count are recorded
in the run record First synthesis and lanes. Runs 1 to 13 have the records
Slice floorplan (runs 1 and 2), Top floorplan (runs 3 and 4), RTL fixes from
timing (runs 5 and 6), Slice routability (runs 7 to 9 and 12) and Top notch
corner (runs 10, 11 and 13). The DRC of run 8 is that of a trial detailed
routing of its global routes.

Run 10 is the top of the CI run that landed the routed slice. Its slack at
global routing fell from -0.859 to -1.140 ns with the slice of run 9. The
slice's views were then still written from ``detail_place`` with ideal
clocks, so they held none of the slice's clock tree (1.37 to 1.57 ns), and
the cause of the loss was not traced. Once the views came from the routed
slice, the top's clock tree had to be balanced to that latency.

From run 20 on, the top's slack at global routing is behind its clock tree
with the slices' views of their routed layout, and at the final stage on the
ECO's extraction, which takes the kit's via resistances and scales the
capacitance for each corner. Run 24 is the detailed routing of run 23,
stopped after eight iterations, and run 26 that of run 25, which stopped in
its ECO stage. Runs 20 to 38 are recorded in the run record Top strip, clock
tree and routing, runs 20 to 38, whose Sections 6 and 7 give the whole
sign-off runs of runs 37 and 38. Runs 28 to 34 kept only the figures that
their record gives, and ``--`` marks the others. The WNS of runs 28 and 35
is the ECO's reading before its repair, and that of run 31 is the routed
repair's own. Runs 35 to 37 are builds of this tree's flow at 8 threads. Run
38 has the network region's density at 0.25 and a band of 40 um before the
slice pins, and was built at 7 and at 8 threads with the same final DEF
(SHA-1). Run 38 was then the top that the flow built. The run record
Stricter antenna reading of the top's GDS, runs 38, 73, 79 and 98, reads the
kit's antenna deck more strictly on the GDS of those runs.

Runs 40 to 44 are recorded in the run record Slice timing closure, runs 40
to 44. From run 41 on, the slice's final stage reads its wires with the
kit's cut resistances and sign-off's capacitance scale at each corner, so
its slack is about 0.15 ns lower than the same layout read as in runs 9 and
12. The figures of run 40 are the ECO stage's own, at those corners.

Runs 45 to 67 are the slice at 62 % utilization and the outline attempts,
recorded in the run record Slice at 62% and the outline attempts, runs 45 to
79. Their overflow column gives, for the top, the higher use of Metal3 or
Metal5 at cut N at global routing, where it was recorded. Run 49 stopped in
its ECO stage, and run 56 in detailed routing. From run 55 on the top has
the return network set ahead, from run 59 the R19 fix in the slices, from
run 60 the settings in sixteen copies, and from run 64 the quad's tile form
in the home. Run 64 also has a register stage in the return network, and its
WNS and hold are those of its global routing. The DRC of run 60 counts
spacing markers at the ends of TopMetal1 straps, which the final stage
reports and the ECO's count leaves out.

Runs 68 to 73 are recorded in the run record Top grid and setup closure,
runs 68 to 73. Run 68 is the flow of runs 65 and 66 built again on an empty
build folder. Run 69 adds the top grid's straps in the channel between
slices 0 and 1, run 70 the buffers at the slices' outputs of three or more
loads, run 71 the ECO's buffers at loaded slice outputs, run 72 a via
keep-out in the floorplan (not kept), and run 73 the ECO's reroute of the
notch pins' nets. Run 73 was then the top that the flow built.

Runs 74 to 79 are the second outline attempt, the compact quad, recorded in
the run record Slice at 62% and the outline attempts, runs 45 to 79,
Section 5. The WNS of run 74 is that of its detailed routing, since its ECO
stopped. Run 79 gives the slice's ECO a fourth round and builds the top on
that slice. It is the layout of release 1.0.

Runs 80 and 81 recover the slice's area for an outline of k = 1,180.8 um,
recorded in the run record Slice area recovery, runs 80 and 81. Both are
built with the strip under the notch at 242 um, the target of the fourth
outline attempt, which the outline settings do not give since that attempt
missed (run record Outline attempt 4). Run 80 has the pin-edge halos, the
shared tie cells, the core's new shape and the repairs on legal places, and
run 81 adds the cell growth of run 80. Five trials on the way to run 80 are
in that record only.

Runs 90 to 95 are the trial of the fourth outline attempt, the networks at
x = k, recorded in the run record Outline attempt 4. Their WNS and hold are
those of global routing, run 90's DRC column counts the shorts at which its
detailed routing stopped, and the top's overflow column gives cut W, which
binds there, in place of cut N.

Runs 96 to 98 build the recovered slice in the L of attempt 2, with the
strip under the notch at 300 um, recorded in the run record The recovered
slice in the L of attempt 2, runs 96 to 98. Run 97 holds the buffers at the
slices' outputs and sets the top grid clear of the channel, and run 98
holds the input port buffers. Run 98 is the layout that the flow builds.

The lines of the sign-off runs are in the run record Sign-off report
excerpts. ``signoff.csv`` is generated. ``signoff run --record`` wrote it in
the whole runs of the three levels on the layouts of runs 96, 98 and 110
(``make signoff SIGNOFF_FLAGS=--record`` at commit 3afc776, Sign-off report
excerpts, Section 12); the rows of the slice and the top are those of
commit 8334257 (Section 11) again.

Run 99 is the frozen flow rebuilt from a clean clone, with the DEFs and GDS
of run 98, and runs 100 to 110 are the read attribute ECO on run 98's
database (level ``mooreite_tc_eco``, written eco above), recorded in the
run record Read Attribute ECO, Runs 99 to 110. Run 99's figures are the
flow's own, as run 98's. The ECO's slack is sign-off's in runs 102, 105 to
110 and the flow's in the others, and its TNS in runs 106 and 107 is
sign-off's total.

Runs 111 to 114 are the status path ECO on run 110's database (level
``mooreite_tc_eco2``, written eco2 above), recorded in the run record Status
Path ECO, Runs 111 to 114, with the flow's slack on its own extraction.
Runs 115 to 124 add the buffers that hold the slice to its port budgets at
the top to that level, recorded in the run record Slice Pin Budgets at the
Top, with the flow's slack on its own extraction. Run 116 was made outside
the build, with the timing ECO's full repair.
