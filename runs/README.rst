Runs
====

Every run is the ``make`` chain of layout stages (synthesis, floorplan, power
grid, scan replacement, global placement, scan stitching, repair and detailed
placement, then clock tree, global route, detailed route, ECO and fill where
the stage column says so) at 8 threads, on the commit named. Slack is at ss
(1.60 V, 100 C) with 5% OCV and 0.4 ns uncertainty: at placement with ideal
clocks and placement parasitics, at the clock tree with propagated clocks
and placement parasitics, at global route with global-route parasitics, and
from the routed stages on with extracted parasitics. Hold is at ff (1.95 V,
-40 C). A sign-off row is the sign-off run of the same number (route-8's is
signoff-8).

========  =======  ==========  =========  =========  ======  ========  ===  =====================
Run       Commit   Stage       WNS (ns)   TNS (ns)   Hold    Overflow  DRC  Area (um2, cells+SRAM)
========  =======  ==========  =========  =========  ======  ========  ===  =====================
place-1   86dccc4  placed      -4.333     -372.4     --      --        --   2,575,526
place-2   a63479d  placed      -3.670     -84.9      --      --        --   2,464,428
place-3   3f4e438  placed      -0.796     -8.8       --      --        --   2,459,268
place-4   ded318e  placed      -0.808     -3.95      --      --        --   2,460,965
place-5   720b8e9  placed      -1.190     -7.72      --      --        --   2,461,610
place-5   720b8e9  clock tree  -0.829     -2.67      0.029   --        --   2,476,905
place-5   720b8e9  global rt.  -1.802     -14.8      0.052   0         --   2,492,984
place-5   720b8e9  routed      -1.399     -5.46      0.038   0         0    2,493,232
place-6   cf1488c  placed      +0.461     0.00       --      --        --   2,451,612
route-1   94065d3  clock tree  +0.642     0.00       0.048   --        --   2,466,354
route-1   5f5fcf2  global rt.  -0.061     -0.11      0.064   0         --   2,474,573
route-1   5f5fcf2  routed      +0.288     0.00       0.056   0         0    2,474,783
route-1   5955834  final       +0.404     0.00       0.059   0         0    2,476,351
route-1   29b7cfb  no fill     +0.404     0.00       0.059   0         0    2,476,351
route-2   (trial)  ECO route   --         --         --      0         4    --
eco-1     ce46a20  ECO route   --         --         --      0         0    --
route-3   94d0671  placed      +0.347     0.00       --      --        --   2,452,956
route-3   035e4d8  clock tree  +0.482     0.00       0.052   --        --   2,468,459
route-3   035e4d8  global rt.  -0.007     -0.01      0.054   0         --   --
route-3   035e4d8  routed      +0.179     0.00       0.065   0         0    2,481,910
route-3   d551870  ECO         --         --         --      --        --   --
route-4   4c0db7c  placed      +0.201     0.00       --      --        --   2,452,589
route-4   4c0db7c  clock tree  +0.459     0.00       0.047   --        --   2,468,549
route-4   4c0db7c  global rt.  +0.033     0.00       0.052   0         --   2,482,141
route-4   4c0db7c  routed      +0.214     0.00       0.074   0         0    2,482,356
route-4   d9e631b  ECO         +0.211     0.00       0.074   0         0    --
route-4   54143e3  sign-off    +0.211     0.00       0.074   0         0    --
route-5   5ea8f44  placed      +0.290     0.00       --      --        --   2,452,934
route-5   5ea8f44  clock tree  +0.612     0.00       0.028   --        --   2,471,108
route-5   5ea8f44  global rt.  +0.039     0.00       -0.256  0         --   2,483,725
route-5   5ea8f44  routed      +0.077     0.00       -0.199  0         0    2,483,958
route-5   44ecd8d  ECO         +0.086     0.00       -0.139  0         0    --
route-6   1f798d5  clock tree  +0.643     0.00       0.037   --        --   2,468,030
route-6   1f798d5  global rt.  +0.059     0.00       0.028   0         --   2,479,283
route-7   f868826  clock tree  +0.589     0.00       0.033   --        --   2,468,373
route-7   f868826  global rt.  +0.100     0.00       0.030   0         --   2,480,352
route-8   f465600  placed      +0.290     0.00       --      --        --   2,452,934
route-8   f465600  clock tree  +0.589     0.00       0.033   --        --   2,468,373
route-8   f465600  global rt.  +0.100     0.00       0.030   0         --   2,480,352
route-8   f465600  routed      +0.335     0.00       -0.036  0         0    2,480,557
route-8   4e87434  ECO         +0.328     0.00       0.020   0         0    --
route-8   2439005  sign-off    +0.335     0.00       0.024   0         0    --
route-9   (trial)  clock tree  +0.660     0.00       0.046   --        --   --
route-9   (trial)  global rt.  +0.100     0.00       0.051   0         --   --
route-9   (trial)  routed      +0.329     0.00       0.046   0         0    --
route-10  ee939b2  placed      +0.320     0.00       --      --        --   2,453,122
route-10  ee939b2  clock tree  +0.689     0.00       0.048   --        --   2,464,940
route-10  ee939b2  global rt.  +0.078     0.00       0.073   0         --   2,476,956
route-10  ee939b2  routed      +0.340     0.00       0.054   0         0    2,477,184
route-10  ee939b2  ECO         +0.559     0.00       0.023   0         0    --
route-10  ee939b2  sign-off    +0.559     0.00       0.023   0         0    --
route-11  ed4ad9f  placed      +0.320     0.00       --      --        --   2,453,122
route-11  ed4ad9f  clock tree  +0.721     0.00       0.047   --        --   2,465,011
route-11  ed4ad9f  global rt.  +0.150     0.00       0.072   0         --   2,477,263
route-11  ed4ad9f  routed      +0.618     0.00       0.041   0         0    2,477,418
route-11  ed4ad9f  sign-off    +0.367     0.00       0.080   0         0    --
route-12  (trial)  clock tree  +0.700     0.00       0.052   --        --   2,466,261
route-12  (trial)  global rt.  -0.012     -0.01      0.053   0         --   2,478,564
route-12  (trial)  routed      +0.595     0.00       -0.010  0         0    2,478,787
route-13  4452fcd  placed      +0.320     0.00       --      --        --   2,453,122
route-13  4452fcd  clock tree  +0.700     0.00       0.052   --        --   2,466,261
route-13  4452fcd  global rt.  -0.012     -0.01      0.053   0         --   2,478,564
route-13  4452fcd  routed      +0.595     0.00       -0.010  0         0    2,478,787
route-13  4452fcd  sign-off    +0.564     0.00       0.081   0         0    --
route-14  b094bc2  placed      +0.320     0.00       --      --        --   2,453,122
route-14  b094bc2  clock tree  +0.700     0.00       0.052   --        --   2,466,261
route-14  b094bc2  global rt.  -0.012     -0.01      0.053   0         --   2,478,564
route-14  b094bc2  routed      +0.595     0.00       -0.010  0         0    2,478,787
route-14  b094bc2  sign-off    +0.567     0.00       0.076   0         0    --
route-15  9be6fe0  placed      +0.320     0.00       --      --        --   2,453,122
route-15  9be6fe0  clock tree  +0.700     0.00       0.052   --        --   2,466,261
route-15  9be6fe0  global rt.  -0.012     -0.01      0.053   0         --   2,478,564
route-15  9be6fe0  routed      +0.595     0.00       -0.010  0         0    2,478,787
route-15  9be6fe0  sign-off    +0.396     0.00       0.078   0         0    --
fix-1     (trial)  ECO patch   -7.923     -100.7     0.078   0         0    --
fix-2     (trial)  ECO patch   --         --         --      694       --   --
fix-3     (trial)  ECO patch   -3.802     -44.7      0.078   1         0    --
fix-4     (trial)  ECO repair  -4.130     -37.7      0.078   --        0    --
fix-5     5a37298  ECO patch   -0.610     -1.70      0.078   --        0    --
fix-5     5a37298  ECO repair  -0.311     -0.31      0.078   --        0    --
fix-5     560358d  ECO repair  -0.327     -0.33      0.078   --        0    --
fix-6     (trial)  ECO repair  -0.327     -0.95      0.078   --        0    --
fix-6     (trial)  sign-off    -0.335     -0.61      0.078   --        0    --
route-16  1a1cacc  ECO         +0.396     0.00       0.078   --        0    --
route-16  7dc0c6a  sign-off    +0.396     0.00       0.078   0         0    --
fix-7     7dc0c6a  ECO repair  -0.477     -0.70      0.078   --        0    --
route-16  63f322d  ECO patch   -0.665     -1.71      0.078   --        0    --
route-16  63f322d  ECO repair  -0.477     -0.70      0.078   --        0    --
route-16  63f322d  sign-off    -0.477     -0.70      0.078   --        0    --
fix-8     (trial)  ECO repair  -0.419     -0.60      0.078   --        0    --
fix-9     (trial)  ECO repair  -0.309     -0.53      0.078   --        0    --
fix-10    (trial)  ECO repair  -0.488     -0.76      0.078   --        0    --
fix-11    (trial)  ECO repair  -0.311     -0.51      0.078   --        0    --
fix-12    (trial)  ECO repair  -0.259     -0.49      0.078   --        0    --
fix-13    (trial)  ECO patch   -0.443     -0.86      0.078   --        0    --
fix-13    (trial)  ECO repair  -0.182     -0.23      0.078   --        0    --
fix-14    (trial)  ECO repair  -0.032     -0.03      0.078   --        0    --
fix-15    (trial)  ECO repair  +0.030     0.00       0.078   --        0    --
fix-16    (trial)  ECO repair  -0.064     -0.09      0.078   --        0    --
route-17  22c60b4  ECO patch   -0.443     -0.86      0.078   --        0    --
route-17  22c60b4  ECO repair  +0.030     0.00       0.078   --        0    --
route-17  22c60b4  sign-off    +0.030     0.00       0.078   0         0    --
fix-17    (trial)  ECO repair  +0.033     0.00       0.078   --        0    --
fix-18    (trial)  ECO patch   -0.229     -0.49      0.078   --        0    --
fix-18    (trial)  ECO repair  +0.145     0.00       0.078   --        0    --
fix-18    (trial)  sign-off    +0.145     0.00       0.078   0         0    --
fix-19    (trial)  ECO patch   --         --         --      --        --   --
fix-20    (trial)  ECO repair  --         --         --      --        --   --
fix-21    (trial)  ECO repair  --         --         --      --        --   --
fix-22    (trial)  ECO patch   -0.315     -0.70      0.078   --        0    --
fix-22    (trial)  ECO repair  +0.105     0.00       0.078   --        0    --
fix-22    (trial)  sign-off    +0.105     0.00       0.078   0         0    --
route-18  a122508  ECO patch   -0.229     -0.49      0.078   --        0    --
route-18  a122508  ECO repair  +0.145     0.00       0.078   --        0    --
route-18  a122508  sign-off    +0.145     0.00       0.078   0         0    --
route-19  5aa7b12  ECO patch   -0.315     -0.70      0.078   --        0    --
route-19  5aa7b12  ECO repair  +0.105     0.00       0.078   --        0    --
route-19  5aa7b12  sign-off    +0.105     0.00       0.078   0         0    --
fix-23    5aa7b12  ECO repair  +0.105     0.00       0.078   --        0    --
fix-24    (trial)  ECO repair  --         --         --      --        0    --
fix-25    (trial)  ECO patch   --         --         --      --        0    --
fix-26    (trial)  ECO patch   -0.350     -0.66      0.078   --        0    --
fix-26    (trial)  ECO repair  +0.074     0.00       0.078   --        11   --
route-20  7230628  ECO patch   -0.371     -0.96      0.078   --        0    --
route-20  7230628  ECO repair  +0.101     0.00       0.078   --        0    --
route-20  7230628  sign-off    +0.101     0.00       0.078   0         1    --
route-21  29098dc  ECO patch   -0.292     -0.59      0.078   --        0    --
route-21  29098dc  ECO repair  +0.116     0.00       0.078   --        0    --
route-21  29098dc  sign-off    +0.116     0.00       0.078   0         0    --
========  =======  ==========  =========  =========  ======  ========  ===  =====================

Records: ``synthesis-recipe.rst`` (the ABC script and the sync-mark taps),
``place-1.rst`` to ``place-6.rst``, ``route-1.rst``, ``route-2.rst``
(stopped), ``eco-1.rst`` (incremental ECO on route-1's database),
``route-3.rst`` (the first closing layout, whose ECO stopped on DRT-1231),
``route-4.rst`` (the closing run and its sign-off, signoff-4),
``route-5.rst`` (the gated RTL of release 1.1 and its sign-off, signoff-5,
which failed on hold at the SRAM inputs and clock slew, with route-6, its
placement under the corrected clock tree, and route-7, the same placement
with the clock slew repair and branch balancing, both taken to global
route), ``route-8.rst`` (release 1.1: the clean-clone run, its ECO restarts
and its sign-off, signoff-8, SIGNOFF PASS), ``route-9.rst`` (the clock tree
trials of release 1.2 on route-8's placement; the clock tree and global
route rows are the final tree's, the routed row an earlier state's),
``route-10.rst`` (the first release run of release 1.2), ``route-11.rst`` (a release run of the ECO's fit and hold changes), ``route-12.rst`` (gate branches built by the flow, trials), ``route-13.rst`` (the release run of the rebuilt gate branches), ``route-14.rst`` (the release run of the third ECO round), ``route-15.rst`` (release 1.2: the release run of the leaf sizing, signed off), ``drt-1231.rst`` (the reset pins that the incremental route loses), ``fix-1.rst`` to ``fix-5.rst`` (the functional ECO of release 1.3 on a copy of route-15's final database; fix-4 is in ``fix-3.rst`` and fix-6 in ``fix-5.rst``), ``route-16.rst`` (release 1.3: release 1.2 rebuilt from a clean clone and the three-fix ECO on it, with trial fix-7), ``fix-8.rst`` (fix-8 to fix-16: the ECO's setup repair on the extraction, on copies of route-16's build; each row is the trial's last routed round), ``route-17.rst`` (release 1.3: the ECO with the setup repair on the extraction, on route-16's release 1.2 layout), ``fix-17.rst`` (fix-17 to fix-24: the ECO's routes, guides on the pins' box, nets cut back, clock nets held; fix-19 stopped on DRT-0206, fix-20 was stopped and fix-21 aborted, so they have no figures), ``route-18.rst`` (release 1.3: the ECO with guides on the pins' box, on route-16's release 1.2 layout), ``route-19.rst`` (release 1.3: route-18's flow with the nets that only lost loads cut back), ``fix-25.rst`` (fix-25 and fix-26: the ECO's routes in sessions of their own with every kept wire held; fix-25 ran route sessions by hand on the patch's DEF, and fix-26's DRC figure is the sign-off routing check's count), ``route-20.rst`` (release 1.3: the held routes with the upper clock tree widened; sign-off failed on one met3 spacing violation), ``route-21.rst`` (release 1.3: the held routes, signed off), ``signoff-1.rst`` (the whole sign-off, runs signoff-1 and signoff-2; the figures are in ``signoff.csv``). ``history.rst`` tells how each release came
about from these runs, with the release runs of release 1.2 side by side and
the CI times. The route-1 final
row is the sign-off's own extraction and timing; the DRC column counts the
router's markers.
