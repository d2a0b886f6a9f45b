--- a/model/pimc_model.py
+++ b/model/pimc_model.py
@@ -467,6 +467,7 @@
         self.coverage = collections.Counter()
         self.log = collections.defaultdict(list)
         self.solves = []
+        self.solve_ends = {}
         self._reset()
 
     # -- reset ---------------------------------------------------------------
@@ -661,7 +662,12 @@
         solver.complete_cycle = cycle
         # The solve bound counts from the capture end inside the block, a few
         # cycles after the last sample leaves the port, so 100 cycles are added.
+        # A case that places strobes around the commit gives its cycle instead.
         solver.end_cycle = cycle + 100 + solve_bound(solver.term_limit)
+        end = self.solve_ends.get(len(self.solves) - 1)
+        if end is not None:
+            assert cycle < end <= solver.end_cycle, (cycle, end)
+            solver.end_cycle = end
         self.solves[-1].update(complete=cycle, end=solver.end_cycle, outcome=result,
                                delta=solver.delta, pairings=list(solver.pairings))
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -278,6 +278,7 @@
         self.clip_checks = []
         self.clip_windows = []
         self.rx_full_scale = {}
+        self.solve_ends = {}
 
     @property
     def now(self):
@@ -1890,13 +1891,132 @@
     return case
 
 
+# ---------------------------------------------------------------------------
+# Release 1.2 case
+# ---------------------------------------------------------------------------
+
+# RX follows TX by a whole number of frames (aligned, each RX slot carries the
+# branch of the TX slot) or by one frame less one cycle (shifted, each RX slot
+# carries the branch after it).
+ALIGNED_OFFSET = 40
+SHIFTED_OFFSET = 43
+
+# PIM of each branch: bulk delay and two terms, term 0 the stronger
+BRANCH_PIMS = (
+    (30, ((0, 0.48, -0.22), (8, 0.26, 0.21))),
+    (47, ((0, -0.36, 0.31), (12, 0.09, -0.11))),
+    (66, ((0, 0.27, 0.41), (3, -0.10, 0.06))),
+    (85, ((0, -0.44, -0.18), (9, 0.08, 0.13))),
+)
+
+# Solves of each interleave: branch, capture base, the lag that it gives and
+# the terms that it commits. The last one takes the lagging envelope term 8
+# as its second term.
+BRANCH_SOLVES = (
+    ("aligned", ALIGNED_OFFSET, ((0, 139, 100, [0]), (1, 63, 7, [0]), (2, 335, 260, [0]),
+                                 (3, 460, 366, [0]))),
+    ("shifted", SHIFTED_OFFSET, ((3, 96, 2, [0]), (2, 115, 40, [0]), (1, 236, 180, [0]),
+                                 (0, 349, 310, [0, 8]))),
+)
+
+
+# The second solve (branch 1) commits in the cycle of a strobe, which must
+# leave it pending for the strobe in the next cycle. SOLVER_LANDING counts
+# from its capture strobe to the cycle in which the solver commits, as
+# simulated on the RTL. In the aligned interleave that cycle is followed by a
+# TX slot of the branch, so a switch one strobe early shows at the output.
+LANDING_SOLVE  = 1
+SOLVER_LANDING = 31804
+
+
+def case_solve_branches():
+    # The first part is the commit_strobe case, unchanged
+    case = case_commit_strobe()
+    case.name = "solve_branches"
+    for branch, (delay, terms) in enumerate(BRANCH_PIMS):
+        case.channel(branch, pim=pim_set(delay, terms), mode="pim", noise=3)
+
+    solve_number = 0
+    for name, offset, solves in BRANCH_SOLVES:
+        # The offset moves while both ports are quiet, so that no RX sample
+        # is repeated or dropped
+        case.traffic.branches = 0
+        case.run(60)
+        case.traffic.offset = offset
+        case.traffic.branches = 0xF
+        case.mark("traffic on all four branches, RX %d cycles behind TX (%s)" % (offset, name))
+        if offset == ALIGNED_OFFSET:
+            setup = case.cfg()
+            setup.write(model.REG_ENABLE, [0xF])
+            case.close(setup)
+            case.strobe("strobe: four branches enabled, branch 0 with the weights of the first part")
+        case.run(400)
+
+        for branch, base, lag, terms in solves:
+            limit = len(terms)
+            segment = case.cfg()
+            segment.write(model.REG_SOLVE, [solve_word(branch, base, limit)])
+            segment.read(model.REG_SOLVE_STATUS)
+            case.close(segment)
+            capture = case.strobe("strobe: capture of branch %d starts (%s, K = %d, B = %d, lag %d)"
+                                  % (branch, name, limit, base, lag))
+            landed = solve_number == LANDING_SOLVE
+            if landed:
+                landing = capture + SOLVER_LANDING
+                case.solve_ends[solve_number] = landing
+                case.run_to(landing)
+                case.strobe("strobe in the cycle in which the solver commits branch %d" % branch)
+                case.strobe("strobe: commit of branch %d" % branch)
+            case.run_to(capture + 1 + 4 * (max(512, base + 128) + 20) + model.solve_bound(limit) + 260)
+            segment = case.cfg()
+            read_solver(segment, branch)
+            case.close(segment)
+            case.strobe(None if landed else "strobe: commit of branch %d" % branch)
+            case.run(500)
+            solve_number += 1
+            case.check_solve(result=model.RESULT_COMMITTED, lag=lag, delay=BRANCH_PIMS[branch][0],
+                             terms=terms, stop=model.STOP_TERM_LIMIT)
+
+    segment = case.cfg()
+    for branch in range(model.BRANCHES):
+        read_active(segment, branch)
+    case.close(segment)
+    case.run(40)
+    case.traffic.branches = 0
+    case.run(60)
+    case.paragraph = (
+        "Solves on every branch with the RX interleave aligned and shifted (P1). The "
+        "case begins with the whole commit_strobe case, unchanged. Then all four "
+        "branches are enabled, each against a PIM of two terms at its own delay, and "
+        "RX follows TX by %d cycles, so that each RX slot carries the branch of the TX "
+        "slot. Branches 0 to 3 are solved in turn with a term limit of 1, while every "
+        "branch carries traffic. The traffic then pauses, RX follows TX by %d cycles, "
+        "so that each RX slot carries the next branch, and branches 3 to 0 are solved "
+        "again. Each solve must complete, find the lag and the delay of its branch and "
+        "commit term 0. The last one has a term limit of 2 and also commits term 8, "
+        "whose envelope lags its sample. The script reads SOLVE_STATUS, every shadow TERM and WEIGHT, "
+        "the branch's DELAY and PENDING after each solve, and the output after each "
+        "commit strobe is checked bit-exactly. The capture bases take the lags from 2 "
+        "to 366, and the first solve of branch 0 adds back the three active terms "
+        "that the first part left. The solver's commit of branch 1 meets a strobe in "
+        "its own cycle, which must leave it pending, and the strobe in the next cycle "
+        "switches the branch for the TX sample of branch 1 that follows. That commit "
+        "lands %d cycles after its capture strobe, as simulated on the RTL, so a "
+        "change of the solver's timing or of the case before that strobe needs a new "
+        "landing figure." % (ALIGNED_OFFSET, SHIFTED_OFFSET, SOLVER_LANDING))
+    return case
+
+
 CASES = (case_workload, case_partial, case_idle, case_resets, case_short_resets, case_cfg,
          case_datapath, case_switching, case_solve_twice, case_solve_edge, case_solve_corner,
-         case_commit_strobe, case_counters, case_workload_clipped)
+         case_commit_strobe, case_counters, case_workload_clipped, case_solve_branches)
 
 # Cases of release 1.1, described in their own folders
 ECO_CASES = ("counters", "workload_clipped")
 
+# Cases of release 1.2, likewise
+RECOVERY_CASES = ("solve_branches",)
+
 
 # ---------------------------------------------------------------------------
 # Simulation, checks and files
@@ -1904,6 +2024,7 @@
 
 def simulate(case):
     block = model.Block()
+    block.solve_ends = dict(case.solve_ends)
     channel = Channel(case.channel_seed)
     executions = collections.defaultdict(list)
     for segment in case.segments:
@@ -2235,6 +2356,22 @@
     return "\n".join(lines + case_section(case, block, window))
 
 
+def recovery_readme_text(case, block, window):
+    lines = [
+        "Release 1.2 test case",
+        "=====================",
+        "",
+        "The files of this folder are generated by ``model/make_cases.py`` with",
+        "``eco/model.patch`` and then ``eco/recovery/model.patch`` applied to a",
+        "copy of ``model/``, as the second ECO's build does.",
+        "``tests/test_recovery_cases.py`` generates them again and compares. The",
+        "file formats are those of the release cases (``tests/cases/README.rst``),",
+        "and the case is %d core cycles long." % len(case.stim),
+        "",
+    ]
+    return "\n".join(lines + case_section(case, block, window))
+
+
 def wrap(text, width=78):
     lines, line = [], ""
     for word in text.split():
@@ -2259,7 +2396,11 @@
         if case.name in ECO_CASES:
             with open(os.path.join(folder, "README.rst"), "w") as handle:
                 handle.write(eco_readme_text(case, block, window) + "\n")
-    release = [result for result in results if result[0].name not in ECO_CASES]
+        if case.name in RECOVERY_CASES:
+            with open(os.path.join(folder, "README.rst"), "w") as handle:
+                handle.write(recovery_readme_text(case, block, window) + "\n")
+    release = [result for result in results
+               if result[0].name not in ECO_CASES + RECOVERY_CASES]
     with open(os.path.join(directory, "README.rst"), "w") as handle:
         handle.write(readme_text(release) + "\n")
 
