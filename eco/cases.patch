--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -927,13 +927,141 @@
     return case
 
 
+def run_length(cycles):
+    lengths = [0]
+    for cycle in sorted(cycles):
+        lengths.append(lengths[-1] + 1 if cycle - 1 in cycles else 1)
+    return lengths
+
+
+def case_status():
+    case = start_case('status', 1313)
+    rng = case.rng
+    terrain = Terrain(rng)
+    pose = (dm.IDENTITY_ROTATION, ZERO)
+    model = case.model
+
+    def scan(count):
+        return point_beats(rng, scan_points(rng, pose, terrain, count), 0)
+
+    def rejected_word():
+        case.config(rng.randint(0x0F, 0xFF), rng.getrandbits(32))
+
+    def dropped_start():
+        assert case.outcome() == 'drop', case.now()
+        case.beat(dm.point_beat(1000, rng.randint(-300, 300), 0, start=True))
+
+    def idle_until(cycle):
+        assert case.now() <= cycle, (case.now(), cycle)
+        case.idle(cycle - case.now())
+
+    def done_of(record):
+        return record.first_beat[1] + dm.ADDRESSES - 1
+
+    # both flags set during the clear and held long after it
+    dropped_start()
+    rejected_word()
+    case.idle(300)
+    rejected_word()
+    dropped_start()
+    case.idle(1800)
+    case.frame(scan(200), wait=False)
+    case.wait_idle()
+
+    # rejected words that set the flag from 2 cycles before to 2 after stat_frame_done
+    for offset in range(-2, 3):
+        rejected_word()
+        case.frame(scan(120))
+        done = done_of(model.maps[-1])
+        idle_until(done + offset - dm.STATUS_DELAY)
+        rejected_word()
+        case.wait_idle(20)
+
+    # dropped starts that set the flag from 1 cycle before to 1 after
+    # stat_frame_done, with the other buffer busy
+    for offset in range(-1, 2):
+        case.frame(scan(120))
+        case.frame(scan(60), wait=False)
+        dropped_start()
+        done = done_of(model.maps[-2])
+        idle_until(done + offset - dm.STATUS_DELAY)
+        dropped_start()
+        case.wait_idle(20)
+
+    # a start accepted in the cycle the buffer frees, the next one dropped
+    case.frame(scan(120))
+    case.frame(scan(60), wait=False)
+    rejected_word()
+    done = done_of(model.maps[-2])
+    idle_until(done)
+    case.frame(scan(1), end=False, wait=False)
+    dropped_start()
+    case.wait_idle(20)
+
+    # both flags set while a map is out, cleared by its last beat
+    case.frame(scan(100))
+    done = done_of(model.maps[-1])
+    idle_until(done - 300)
+    rejected_word()
+    case.idle(5)
+    case.frame(scan(50), wait=False)
+    dropped_start()
+    case.wait_idle(20)
+
+    # set after one map and held through the next, queued behind it
+    case.frame(scan(80))
+    case.frame(scan(80), wait=False)
+    done = done_of(model.maps[-2])
+    idle_until(done - 1)
+    rejected_word()
+    case.wait_idle(20)
+
+    # reset while both flags are high, then words and starts right after it
+    case.frame(scan(100))
+    case.frame(scan(60), wait=False)
+    dropped_start()
+    rejected_word()
+    case.idle(100)
+    case.reset(dm.MIN_RESET_CYCLES)
+    rejected_word()
+    dropped_start()
+    case.idle(dm.CLEAR_CYCLES)
+    case.frame(scan(150), wait=False)
+    case.wait_idle()
+
+    # reset with a set still on its way, and a long reset with one flag high
+    rejected_word()
+    case.reset(dm.MIN_RESET_CYCLES)
+    case.idle(40)
+    rejected_word()
+    case.idle(60)
+    case.reset(11)
+    case.idle(dm.CLEAR_CYCLES)
+    case.frame(scan(150), wait=False)
+
+    # content checks
+    case.wait_idle(20)
+    overrun = model.status_levels(model.overruns)
+    error = model.status_levels(model.config_errors)
+    done = set(model.frame_done)
+    for levels, sets in ((overrun, model.overruns), (error, model.config_errors)):
+        assert any(cycle - 1 in done and cycle - 1 in levels for cycle in sets), 'set wins'
+        assert any(cycle in levels and cycle + 1 not in levels for cycle in done), 'clear'
+        assert any(cycle in levels and cycle + 1 not in levels for cycle in model.resets), 'reset'
+        assert max(run_length(levels)) >= 2000, 'held'
+    assert any(cycle in overrun and cycle in error and cycle + 1 not in overrun | error
+               for cycle in done), 'both cleared'
+    return case
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     cases = [case_workload, case_terrain, case_repeats, case_config, case_overrun,
              case_reset, case_scan,
              lambda: case_random('random1', 707, 30000, [(300, 900), (20, 300), 1]),
              lambda: case_random('random2', 808, 30000, [(1, 12), (12, 120), (500, 700)]),
-             lambda: case_random('random3', 909, 20000, [1, (2, 40), (600, 640)], 0.04)]
+             lambda: case_random('random3', 909, 20000, [1, (2, 40), (600, 640)], 0.04),
+             case_status]
     for build in cases:
         build().write()
 
