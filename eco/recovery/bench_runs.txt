+test=workload_clipped
+test=partial
+test=idle
+test=resets
+test=short_resets
+test=counters
+test=datapath
+test=switching
+test=solve_twice
+test=solve_edge
+test=solve_corner
+test=solve_branches
