diff --git a/model/make_cases.py b/model/make_cases.py
index ee66dc3..ce647f8 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -142,6 +142,10 @@ class Channel:
         if mode == "oppose":
             return model.pack_sample(32767 if value[0] < 0 else -32768,
                                      32767 if value[1] < 0 else -32768)
+        if mode == "oppose_i":
+            return model.pack_sample(32767 if value[0] < 0 else -32768, 0)
+        if mode == "oppose_q":
+            return model.pack_sample(0, 32767 if value[1] < 0 else -32768)
         sigma = self.noise[branch]
         return model.pack_sample(model.sat(value[0] + gauss_like(self.random, sigma), 16),
                                  model.sat(value[1] + gauss_like(self.random, sigma), 16))
@@ -270,6 +274,10 @@ class Case:
         self.events = []
         self.paragraph = ""
         self.solve_checks = []
+        self.response_checks = []
+        self.clip_checks = []
+        self.clip_windows = []
+        self.rx_full_scale = {}
 
     @property
     def now(self):
@@ -384,7 +392,7 @@ class Case:
         changes.
         """
         assert len(segment.items) == 1 and segment.packets()
-        assert offsets[0] >= 0 and list(offsets) == sorted(set(offsets))
+        assert all(offset >= 0 for offset in offsets) and list(offsets) == sorted(set(offsets))
         segment.landing = segment.start + landing
         segment.execute_at = segment.landing
         segment.planned_strobes = tuple(segment.landing + offset for offset in offsets)
@@ -406,6 +414,51 @@ class Case:
     def check_solve(self, **expected):
         self.solve_checks.append(expected)
 
+    def check_response(self, packet, words=None, status=model.STATUS_OK):
+        """Planned status and read words (a list, or a test of the list) of a packet"""
+        self.response_checks.append((packet, words, status))
+        return packet
+
+    # -- saturation events ---------------------------------------------------
+
+    def rx_branch_at(self, cycle):
+        """Branch of the RX sample on the port in cycle, None for no sample"""
+        record = self.stim[cycle - self.traffic.offset] if cycle >= self.traffic.offset else None
+        return record[3] if record is not None and record[2] else None
+
+    def clip_one(self, branch, mode="oppose", cycle=None):
+        """RX of branch opposes its estimate in one cycle (default the next one with a sample)"""
+        if cycle is None:
+            cycle = self.now
+            while self.rx_branch_at(cycle) != branch:
+                cycle += 1
+        assert cycle >= self.now and self.rx_branch_at(cycle) == branch
+        self.run_to(cycle)
+        self.channel(branch, mode=mode)
+        self.run(1)
+        self.channel(branch, mode="pim")
+        self.clip_checks.append((cycle + model.RX_LATENCY, mode))
+        return cycle
+
+    def clip_samples(self, counts, mode="oppose"):
+        """RX samples of each branch oppose their estimates until each has its count"""
+        left = dict(counts)
+        while any(left.values()):
+            branch = self.rx_branch_at(self.now)
+            if branch is not None and left.get(branch):
+                self.clip_one(branch, mode)
+                left[branch] -= 1
+            else:
+                self.run(1)
+
+    def clip_last_before_stop(self, branch):
+        """Stop the traffic after a TX slot of branch, so that its RX sample is the last one and clips"""
+        self.run_to_slot((branch + 1) % model.BRANCHES)
+        stop = self.now
+        self.traffic.branches = 0
+        last = max(cycle for cycle in range(stop) if self.stim[cycle][2] and self.stim[cycle][3] == branch)
+        return self.clip_one(branch, cycle=last + self.traffic.offset)
+
 
 def program(segment, sets, commit=True):
     """Shadow TERM, WEIGHT and DELAY writes, then COMMIT of the branches given
@@ -1568,9 +1621,281 @@ def case_commit_strobe():
     return case
 
 
+# Core cycles from the wait of each counters script of one SAT_COUNT write to
+# the issue of that write, from a simulation of the RTL
+EVENT_CLEAR_LANDING   = 17
+TRAFFIC_CLEAR_LANDING = 17
+
+# Clipped samples of branch 1 in a row, more than the counter holds
+SATURATE_SAMPLES = 65600
+
+
+def read_counters(case, segment, values):
+    return case.check_response(segment.read(model.REG_SAT_COUNT, model.BRANCHES), values)
+
+
+def case_counters():
+    # The first part is the cfg case, unchanged
+    case = case_cfg()
+    case.name = "counters"
+    counters = model.REG_SAT_COUNT
+    sets = [full_set(branch, 20 + 3 * branch) for branch in range(4)]
+    for branch in range(4):
+        case.channel(branch, pim=sets[branch], mode="pim", noise=3)
+    case.traffic.branches = 0xF
+    case.traffic.offset = 41
+
+    setup = case.cfg()
+    program(setup, sets)
+    setup.write(model.REG_NCO_STEP, STEPS)
+    setup.write(model.REG_ENABLE, [0xF])
+    case.check_response(setup.read(counters, 4), [0, 0, 0, 0])
+    case.close(setup)
+    case.strobe("strobe: four branches enabled with committed weights, RX of every branch "
+                "near its estimate, so that no difference clips")
+    case.run(400)
+
+    # Interleaved events, then every read of the new range
+    counts = (3, 5, 7, 9)
+    case.mark("RX opposes the estimate in %s samples of branches 0 to 3, interleaved" % (counts,))
+    case.clip_samples(dict(enumerate(counts)))
+    case.run(40)
+    segment = case.cfg()
+    for branch in range(4):
+        case.check_response(segment.read(counters + branch), [counts[branch]])
+    case.check_response(segment.read(model.REG_DELAY, 12), status=model.STATUS_OK)
+    case.check_response(segment.read(model.REG_DELAY, 13), status=model.STATUS_ADDRESS)
+    case.check_response(segment.read(counters + 4), [0], status=model.STATUS_ADDRESS)
+    case.check_response(segment.read(model.REG_DELAY_ACTIVE, 8), status=model.STATUS_OK)
+    case.check_response(segment.write(counters + 4, [1]), status=model.STATUS_ADDRESS)
+    case.check_response(segment.write(counters, [0, 0, 0, 0]))
+    case.close(segment)
+    segment = case.cfg()
+    read_counters(case, segment, [0, 0, 0, 0])
+    case.close(segment)
+
+    # One sample clipped in I and Q, one in I, one in Q
+    case.mark("one sample clipped in I and Q (branch 0), one in I (branch 1), one in Q (branch 2)")
+    case.clip_one(0, "oppose")
+    case.clip_one(1, "oppose_i")
+    case.clip_one(2, "oppose_q")
+    case.run(40)
+    segment = case.cfg()
+    read_counters(case, segment, [1, 1, 1, 0])
+    segment.write(counters + 2, [0xFFFFFFFF])
+    case.close(segment)
+
+    # A clipped sample followed by a gap of RX traffic (E2)
+    gap = case.clip_last_before_stop(2)
+    case.mark("the last RX sample of branch 2 before a gap in the traffic clips", gap)
+    case.run(120)
+    segment = case.cfg()
+    read_counters(case, segment, [1, 1, 1, 0])
+    case.close(segment)
+    case.traffic.branches = 0xF
+    case.mark("traffic again after %d cycles without RX" % (case.now + case.traffic.offset - gap - 1))
+    case.run(200)
+
+    # Branch 1 alone, clipping until its counter holds
+    case.traffic.pattern = "single"
+    case.traffic.single = 1
+    case.run(case.traffic.offset)
+    first = case.now
+    case.channel(1, mode="oppose")
+    case.mark("TX and RX of branch 1 in every cycle, RX opposing the estimate in %d cycles"
+              % SATURATE_SAMPLES)
+    case.run(SATURATE_SAMPLES)
+    case.channel(1, mode="pim")
+    case.clip_windows.append((first + model.RX_LATENCY, case.now + model.RX_LATENCY))
+    case.run(40)
+    segment = case.cfg()
+    read_counters(case, segment, [1, 0xFFFF, 1, 0])
+    case.close(segment)
+
+    # Clear landing on the edge of an event: the event stays counted
+    segment = case.cfg()
+    segment.write(counters + 1, [0])
+    issue = segment.start + EVENT_CLEAR_LANDING
+    case.clip_one(1, cycle=issue + 1 - model.RX_LATENCY)
+    case.close_on_strobe(segment, EVENT_CLEAR_LANDING, offsets=())
+    case.mark("clear of SAT_COUNT[1] issued; it lands with the clipped sample on rx_out in "
+              "the next cycle", issue)
+    segment = case.cfg()
+    read_counters(case, segment, [1, 1, 1, 0])
+    case.close(segment)
+    case.traffic.pattern = "steady"
+    case.run(100)
+
+    # Clear in the middle of clipping traffic on branch 3. The count keeps
+    # the samples on rx_out from the cycle of the clear's edge on.
+    start = case.now
+    case.channel(3, mode="oppose")
+    case.run(400)
+    segment = case.cfg()
+    segment.write(counters + 3, [0])
+    case.close_on_strobe(segment, TRAFFIC_CLEAR_LANDING, offsets=())
+    issue = segment.start + TRAFFIC_CLEAR_LANDING
+    case.mark("clear of SAT_COUNT[3] issued while every RX sample of branch 3 clips", issue)
+    case.run(400)
+    stop = case.now
+    case.channel(3, mode="pim")
+    case.clip_windows.append((start + model.RX_LATENCY, stop + model.RX_LATENCY))
+    case.run(40)
+    kept = sum(1 for cycle in range(issue + 1 - model.RX_LATENCY, stop) if case.rx_branch_at(cycle) == 3)
+    segment = case.cfg()
+    case.check_response(segment.read(counters + 3), [kept])
+    case.close(segment)
+
+    # Fabric reset with counts held, then a core reset in mid-traffic
+    case.clip_samples({0: 4, 1: 6, 2: 8})
+    case.run(40)
+    fabric = case.cfg()
+    read_counters(case, fabric, [5, 7, 9, kept])
+    fabric.fabric_reset(3)
+    read_counters(case, fabric, [5, 7, 9, kept])
+    case.mark("three-cycle fabric reset, the counters read before it and at once after it")
+    case.close(fabric)
+    case.run(200)
+
+    case.channel(0, mode="oppose")
+    case.run(200)
+    reset = case.core_reset(3, "core reset for three cycles while every RX sample of branch 0 clips")
+    case.clip_windows.append((reset - 200, reset + 8))
+    after = case.cfg()
+    after.start = reset + 3
+    case.mark("rst_core_n high again, the script sends the counter reads at once", reset + 3)
+    read_counters(case, after, [0, 0, 0, 0])
+    case.check_response(after.read(counters + 1), [0])
+    case.close(after)
+    case.channel(0, mode="pim")
+    case.run(100)
+
+    # Counting again after the reset, up to the last sample before the traffic stops
+    again = case.cfg()
+    program(again, sets)
+    again.write(model.REG_NCO_STEP, STEPS)
+    again.write(model.REG_ENABLE, [0xF])
+    case.close(again)
+    case.strobe("strobe: weights committed again after the core reset")
+    case.run(400)
+    last = case.clip_last_before_stop(3)
+    case.mark("the last RX sample of branch 3 before the traffic stops clips", last)
+    case.run(60)
+    segment = case.cfg()
+    read_counters(case, segment, [0, 0, 0, 1])
+    case.close(segment)
+    case.run(40)
+    case.paragraph = (
+        "Saturation counters of release 1.1. The case begins with the whole cfg case, "
+        "unchanged. Then four branches run with committed weights and RX near the "
+        "estimate, and single RX samples are set to full scale against the sign of "
+        "their estimate, so that the difference clips. The counters read 3, 5, 7 and 9 "
+        "after interleaved events on all four branches, each address on its own. A read "
+        "of 0x010 with N = 12 and one of 0x014 with N = 8 answer OK (E1), N = 13 and a "
+        "read or write of 0x01C answer ADDRESS. A sample clipped in I and Q counts once, "
+        "as do samples clipped in I or in Q alone. The last RX sample of branch 2 "
+        "before a gap of over 100 cycles clips and is counted once (E2). Branch 1 then "
+        "takes every slot with %d clipped samples in a row, and its counter holds at "
+        "0xFFFF. A clear of SAT_COUNT[1] lands on the edge that counts a clipped "
+        "sample and leaves 1, and a clear of SAT_COUNT[3] lands while every sample of "
+        "branch 3 clips. A three-cycle fabric reset leaves the counts, read before it "
+        "and in the first cycle after it. A three-cycle core reset in mid-traffic, with "
+        "every sample of branch 0 clipping, clears them, as a read sent as the reset "
+        "ends shows (E3). After the weights are committed again, the last RX sample "
+        "before the traffic stops clips and is counted once (E2)." % SATURATE_SAMPLES)
+    return case
+
+
+# RX samples of a branch from one clipped sample to the next (500 cycles)
+CLIP_INTERVAL = 125
+
+# Port cycles around the capture of branch 1 in which it never clips
+CAPTURE_MARGIN = 64
+
+
+def release_estimates(case, expect):
+    """Estimate of each RX sample, from a case in which no difference clips"""
+    estimates = {}
+    for cycle, record in enumerate(case.stim[:len(expect) - model.RX_LATENCY]):
+        if not record[5]:
+            continue
+        valid, branch, data = expect[cycle + model.RX_LATENCY]
+        assert valid and branch == record[6]
+        received, corrected = model.unpack_sample(record[7]), model.unpack_sample(data)
+        estimates[cycle] = (received[0] - corrected[0], received[1] - corrected[1])
+    return estimates
+
+
+def case_workload_clipped():
+    # The release case is simulated first for the estimates, which the
+    # clipped samples leave unchanged
+    release = case_workload()
+    release_block, release_expect = simulate(release)
+    assert not release_block.log["clip"]
+    release.figure = (release.figure[0], release.figure[1](release_block))
+    first, last = figure_window(release, release_expect)
+    estimates = release_estimates(release, release_expect)
+    solve = release_block.solves[0]
+    capture = range(solve["capture_strobe"] - CAPTURE_MARGIN, solve["complete"] + CAPTURE_MARGIN)
+
+    case = case_workload()
+    case.name = "workload_clipped"
+    modes = (("oppose", (True, True)), ("oppose_i", (True, False)), ("oppose_q", (False, True)))
+    counts = [0] * model.BRANCHES
+    for branch in range(model.BRANCHES):
+        samples = [cycle for cycle in range(first - model.RX_LATENCY, last + 1 - model.RX_LATENCY)
+                   if cycle in estimates and case.stim[cycle][6] == branch
+                   and not (branch == 1 and cycle in capture)]
+        index = (2 * branch + 1) * CLIP_INTERVAL // 8
+        while index < len(samples):
+            mode, parts = modes[counts[branch] % len(modes)]
+            cycle = samples[index]
+            estimate = estimates[cycle]
+            # A part with a zero estimate cannot clip
+            if not all(estimate[part] for part in range(2) if parts[part]):
+                index += 1
+                continue
+            case.rx_full_scale[cycle] = tuple((32767 if estimate[part] < 0 else -32768) if parts[part]
+                                              else None for part in range(2))
+            case.clip_checks.append((cycle + model.RX_LATENCY, mode))
+            counts[branch] += 1
+            index += CLIP_INTERVAL
+    clipped = sorted(case.rx_full_scale)
+    case.mark("first clipped RX sample of the throughput window (branch %d)"
+              % case.stim[clipped[0]][6], clipped[0])
+    case.mark("last clipped RX sample of the throughput window (branch %d)"
+              % case.stim[clipped[-1]][6], clipped[-1])
+
+    final = case.cfg()
+    case.mark("the script reads SAT_COUNT[0] to SAT_COUNT[3]")
+    read_counters(case, final, counts)
+    case.close(final)
+    case.run(40)
+    case.paragraph = (
+        "Full-load workload of release 1.1, in which the saturation counters count. It is "
+        "made by the function of the workload case with the same seeds, and keeps its "
+        "configuration script, throughput window and solve checks. Inside the window, "
+        "each branch has one RX sample in %d cycles (one in %d of its own samples) set to "
+        "full scale against the sign of its estimate, so that the difference clips. The "
+        "clipped samples take I and Q, I alone and Q alone in turn. The channel draws its "
+        "noise for these samples too, so all other RX samples and outputs are those of "
+        "the workload case. Branch 1 does not clip from %d cycles before its capture "
+        "strobe to %d cycles after its capture ends, and its solve commits the same terms "
+        "and weights. In all, %d samples clip (%d, %d, %d and %d on branches 0 to 3), and "
+        "after the traffic stops the script reads these counts from SAT_COUNT[0] to "
+        "SAT_COUNT[3]. The ECO's run list takes this case in place of the workload case, "
+        "which it contains apart from the clipped samples and the final read."
+        % ((CLIP_INTERVAL * model.BRANCHES, CLIP_INTERVAL, CAPTURE_MARGIN, CAPTURE_MARGIN,
+            sum(counts)) + tuple(counts)))
+    return case
+
+
 CASES = (case_workload, case_partial, case_idle, case_resets, case_short_resets, case_cfg,
          case_datapath, case_switching, case_solve_twice, case_solve_edge, case_solve_corner,
-         case_commit_strobe)
+         case_commit_strobe, case_counters, case_workload_clipped)
+
+# Cases of release 1.1, described in their own folders
+ECO_CASES = ("counters", "workload_clipped")
 
 
 # ---------------------------------------------------------------------------
@@ -1596,6 +1921,13 @@ def simulate(case):
             channel.on_tx(cycle, tx_branch, tx_data, block.nco[tx_branch] >> 16)
         if rx_valid and rx_data is None:
             rx_data = channel.rx(cycle, rx_branch)
+            # The channel draws its noise first, so that the RX samples after
+            # a forced one stay as they were
+            forced = case.rx_full_scale.get(cycle)
+            if forced is not None:
+                drawn = model.unpack_sample(rx_data)
+                rx_data = model.pack_sample(*(part if value is None else value
+                                              for part, value in zip(drawn, forced)))
             record[7] = rx_data
         expect.append(block.step(model.Port(*record)))
     return block, expect
@@ -1636,6 +1968,31 @@ def check_schedule(case, block):
     if block.log["capture_entry_mismatch"]:
         problems.append("captured residual paired with a stale entry")
 
+    # A counter read inside a script window must find the count settled
+    changes = sorted(cycle for cycle, _ in block.log["sat_change"])
+    for segment in case.segments:
+        if segment.deadline is None or not any(reads_counters(packet) for packet in segment.packets()):
+            continue
+        low, high = segment.start, segment.deadline
+        inside = [cycle for cycle in changes if low <= cycle <= high]
+        if inside:
+            problems.append("counter changes at %s inside script window %d..%d" % (inside[:4], low, high))
+    for segment in case.segments:
+        cleared = False
+        for packet in segment.packets():
+            if cleared and reads_counters(packet):
+                problems.append("counter read after a clear in script window %d..%d"
+                                % (segment.start, segment.deadline))
+            cleared = cleared or clears_counters(packet)
+    for packet, words, status in case.response_checks:
+        header_word = packet.response[0][0]
+        data = [word for word, _ in packet.response[1:]]
+        if (header_word >> 24) & 0xF != status:
+            problems.append("packet %08X answers status %d, planned %d"
+                            % (packet.beats[0][0], (header_word >> 24) & 0xF, status))
+        elif words is not None and not (words(data) if callable(words) else data == words):
+            problems.append("packet %08X reads %s" % (packet.beats[0][0], ["%X" % word for word in data]))
+
     done = [solve for solve in block.solves if "outcome" in solve]
     for expected, solve in zip(case.solve_checks, done):
         outcome = solve["outcome"]
@@ -1651,6 +2008,41 @@ def check_schedule(case, block):
         raise SystemExit("case %s: %s" % (case.name, "; ".join(problems)))
 
 
+def touches_counters(packet, opcode):
+    header_word, last = packet.beats[0]
+    first = header_word & 0xFFF
+    count = (header_word >> 16) & 0xFF
+    return (header_word >> 28 == opcode and count
+            and first <= model.REG_SAT_COUNT + model.BRANCHES - 1
+            and first + count - 1 >= model.REG_SAT_COUNT)
+
+
+def reads_counters(packet):
+    return touches_counters(packet, 2)
+
+
+def clears_counters(packet):
+    return touches_counters(packet, 1)
+
+
+def check_clips(case, block):
+    """Outputs clip in the planned parts, in planned cycles or windows only"""
+    if not case.clip_checks:
+        return
+    problems = []
+    parts = {"oppose": (True, True), "oppose_i": (True, False), "oppose_q": (False, True)}
+    planned = dict(case.clip_checks)
+    clips = {cycle: clipped for cycle, _, clipped in block.log["clip"]}
+    for cycle, mode in sorted(planned.items()):
+        if clips.get(cycle) != parts[mode]:
+            problems.append("output of cycle %d clips in %s, planned %s" % (cycle, clips.get(cycle), mode))
+    for cycle in sorted(clips):
+        if cycle not in planned and not any(low <= cycle <= high for low, high in case.clip_windows):
+            problems.append("output of cycle %d clips unplanned" % cycle)
+    if problems:
+        raise SystemExit("case %s: %s" % (case.name, "; ".join(problems[:4])))
+
+
 def script_lines(case):
     lines = []
 
@@ -1741,6 +2133,7 @@ def build(case_function):
     case = case_function()
     block, expect = simulate(case)
     check_schedule(case, block)
+    check_clips(case, block)
     if case.figure is not None and callable(case.figure[1]):
         case.figure = (case.figure[0], case.figure[1](block))
     first, last = figure_window(case, expect)
@@ -1802,26 +2195,46 @@ def readme_text(results):
     lines.append("%-13s  %12d" % ("Total", sum(len(case.stim) for case, _, _, _ in results)))
     lines += ["=============  ============", ""]
     for case, block, files, window in results:
-        title = "``%s``" % case.name
-        lines += [title, "-" * len(title), ""]
-        lines += wrap(case.paragraph)
-        lines.append("")
-        events = sorted(case.events)
-        for solve in block.solves:
-            outcome = solve.get("outcome")
-            if outcome is not None and outcome.result != model.RESULT_VOID:
-                events.append((solve["complete"], "capture of branch %d complete" % solve["branch"]))
-        if window != (0, 0):
-            events.append((window[0], "first sample of the throughput window"))
-            events.append((window[1], "last sample of the throughput window"))
-        events.sort()
-        lines += ["Key cycles:", ""]
-        for cycle, text in events:
-            lines.append("- %d: %s" % (cycle, text))
-        lines.append("")
+        lines += case_section(case, block, window)
     return "\n".join(lines)
 
 
+def case_section(case, block, window):
+    title = "``%s``" % case.name
+    lines = [title, "-" * len(title), ""]
+    lines += wrap(case.paragraph)
+    lines.append("")
+    events = sorted(case.events)
+    for solve in block.solves:
+        outcome = solve.get("outcome")
+        if outcome is not None and outcome.result != model.RESULT_VOID:
+            events.append((solve["complete"], "capture of branch %d complete" % solve["branch"]))
+    if window != (0, 0):
+        events.append((window[0], "first sample of the throughput window"))
+        events.append((window[1], "last sample of the throughput window"))
+    events.sort()
+    lines += ["Key cycles:", ""]
+    for cycle, text in events:
+        lines.append("- %d: %s" % (cycle, text))
+    lines.append("")
+    return lines
+
+
+def eco_readme_text(case, block, window):
+    lines = [
+        "Release 1.1 test case",
+        "=====================",
+        "",
+        "The files of this folder are generated by ``model/make_cases.py`` with",
+        "``eco/model.patch`` applied to a copy of ``model/``, as the ECO's build",
+        "does. ``tests/test_eco_cases.py`` generates them again and compares. The",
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
@@ -1837,14 +2250,18 @@ def wrap(text, width=78):
 
 def write_all(directory, results):
     os.makedirs(directory, exist_ok=True)
-    for case, _, files, _ in results:
+    for case, block, files, window in results:
         folder = os.path.join(directory, case.name)
         os.makedirs(folder, exist_ok=True)
         for name, lines in files.items():
             with open(os.path.join(folder, name), "w") as handle:
                 handle.write("\n".join(lines) + "\n")
+        if case.name in ECO_CASES:
+            with open(os.path.join(folder, "README.rst"), "w") as handle:
+                handle.write(eco_readme_text(case, block, window) + "\n")
+    release = [result for result in results if result[0].name not in ECO_CASES]
     with open(os.path.join(directory, "README.rst"), "w") as handle:
-        handle.write(readme_text(results) + "\n")
+        handle.write(readme_text(release) + "\n")
 
 
 def compare(generated, committed):
diff --git a/model/pimc_model.py b/model/pimc_model.py
index d382d49..254480e 100644
--- a/model/pimc_model.py
+++ b/model/pimc_model.py
@@ -19,6 +19,8 @@ L_EST            = 40
 RX_LATENCY       = 4
 COPY_DELAY       = 48
 STAGE_DELAY      = 2
+CLEAR_DELAY      = 1
+SAT_LIMIT        = 0xFFFF
 CAPTURE_TX       = 512
 CAPTURE_RESIDUAL = 128
 LAGS             = 376
@@ -66,6 +68,7 @@ REG_NORM_FLOOR    = 0x00B
 REG_COMMIT        = 0x00C
 REG_DELAY         = 0x010
 REG_DELAY_ACTIVE  = 0x014
+REG_SAT_COUNT     = 0x018
 REG_TERM          = 0x100
 REG_TERM_ACTIVE   = 0x180
 
@@ -492,6 +495,9 @@ class Block:
         self.rx_second = None
         self.rx_difference = None
         self.rx_output = (0, 0, 0)
+        self.rx_output_clipped = (False, False)
+        self.sat_count = [0] * BRANCHES
+        self.sat_clears = collections.defaultdict(int)
 
     def in_reset(self, rst_n):
         # Two synchronizer stages keep the core in reset for two cycles after
@@ -503,6 +509,7 @@ class Block:
     def step(self, port):
         cycle = self.cycle
         output = self.rx_output
+        output_clipped = self.rx_output_clipped
         reset = self.in_reset(port.rst_n)
         self.reset_stages = (port.rst_n, self.reset_stages[0])
         if reset:
@@ -524,17 +531,20 @@ class Block:
         difference = self.rx_difference
         if difference is not None:
             self.rx_output = (1, difference["branch"], difference["data"])
+            self.rx_output_clipped = difference["clipped"]
         else:
             self.rx_output = (0, self.rx_output[1], self.rx_output[2])
+            self.rx_output_clipped = (False, False)
 
         second = self.rx_second
         if second is not None:
             r_i, r_q = unpack_sample(second["data"])
             out_i = sat(r_i - second["entry"][0], 16)
             out_q = sat(r_q - second["entry"][1], 16)
-            if (out_i, out_q) != (r_i - second["entry"][0], r_q - second["entry"][1]):
+            clipped = (out_i != r_i - second["entry"][0], out_q != r_q - second["entry"][1])
+            if any(clipped):
                 self.coverage["output_saturated"] += 1
-            self.rx_difference = dict(second, data=pack_sample(out_i, out_q))
+            self.rx_difference = dict(second, data=pack_sample(out_i, out_q), clipped=clipped)
         else:
             self.rx_difference = None
 
@@ -566,11 +576,29 @@ class Block:
         if solver.state == "compute" and cycle == solver.end_cycle:
             self._finish_solve()
 
+        self._count_saturation(cycle, output, output_clipped)
+
         self.pending |= self.fresh_commits
         self.fresh_commits = 0
         self.cycle += 1
         return output
 
+    def _count_saturation(self, cycle, output, clipped):
+        # A clipped sample on rx_out in cycle c counts at the edge ending c,
+        # and a clear landing on that edge leaves it counted.
+        clears = self.sat_clears.pop(cycle, 0)
+        if output[0] and any(clipped):
+            self.log["clip"].append((cycle, output[1], clipped))
+        for branch in range(BRANCHES):
+            hit = int(bool(output[0] and any(clipped) and output[1] == branch))
+            before = self.sat_count[branch]
+            if (clears >> branch) & 1:
+                self.sat_count[branch] = hit
+            elif hit:
+                self.sat_count[branch] = min(SAT_LIMIT, before + 1)
+            if self.sat_count[branch] != before:
+                self.log["sat_change"].append((cycle, branch))
+
     def _accept_tx(self, cycle, branch, word):
         state = self.branches[branch]
         weight_set = self.active[branch]
@@ -769,6 +797,8 @@ class Block:
             return self.shadow[address - REG_DELAY].delay, STATUS_OK
         if REG_DELAY_ACTIVE <= address < REG_DELAY_ACTIVE + BRANCHES:
             return self.active[address - REG_DELAY_ACTIVE].delay, STATUS_OK
+        if REG_SAT_COUNT <= address < REG_SAT_COUNT + BRANCHES:
+            return self.sat_count[address - REG_SAT_COUNT], STATUS_OK
         for base, sets in ((REG_TERM, self.shadow), (REG_TERM_ACTIVE, self.active)):
             lane_register = self._lane_register(address, base)
             if lane_register is not None:
@@ -826,6 +856,10 @@ class Block:
                 return STATUS_VALUE
             self.shadow[address - REG_DELAY].delay = delay
             return STATUS_OK
+        if REG_SAT_COUNT <= address < REG_SAT_COUNT + BRANCHES:
+            # The clear strobe is registered at the issue and acts one edge later
+            self.sat_clears[self.cycle + CLEAR_DELAY] |= 1 << (address - REG_SAT_COUNT)
+            return STATUS_OK
         lane_register = self._lane_register(address, REG_TERM)
         if lane_register is not None:
             if self.busy:
