Runs
====

Every run is the ``make place`` chain (synthesis, floorplan, power grid, scan
replacement, global placement, scan stitching, repair and detailed placement)
at 8 threads, on the commit named. Slack is at ss (1.60 V, 100 C) with 5%
OCV, 0.4 ns uncertainty, ideal clocks and placement parasitics. No run has
reached clock-tree synthesis, so hold, overflow and DRC have not been
measured yet.

=======  =======  ==========  =========  =========  ====  ========  ===  =====================
Run      Commit   Stage       WNS (ns)   TNS (ns)   Hold  Overflow  DRC  Area (um2, cells+SRAM)
=======  =======  ==========  =========  =========  ====  ========  ===  =====================
place-1  86dccc4  placed      -4.333     -372.4     --    --        --   2,575,526
place-2  a63479d  placed      -3.670     -84.9      --    --        --   2,464,428
place-3  3f4e438  placed      -0.796     -8.8       --    --        --   2,459,268
place-4  ded318e  placed      -0.808     -3.95      --    --        --   2,460,965
=======  =======  ==========  =========  =========  ====  ========  ===  =====================

Records: ``synthesis-recipe.rst`` (the ABC script and the sync-mark taps),
``place-1.rst``, ``place-2.rst``, ``place-3.rst``, ``place-4.rst``.
