diff --git a/model/README.rst b/model/README.rst
index b0d8644..7880639 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,7 +6,7 @@ the register writes and the samples that you give the block and returns the
 tap-link words that the block must send, computed with exact integer
 arithmetic as the interface specification states: symbol counter and window
 capture, frame numbering, replica, correlation profile, magnitude, averaging,
-matching pursuit, tap words and tracking.
+matching pursuit, tap words, the figures of ``LIST_INFO`` and tracking.
 
 The model works frame by frame and has no notion of clock cycles. A window
 is processed, and its tracking update applied, as soon as its last sample
@@ -29,10 +29,11 @@ A run looks like this::
     print(["%016X" % word for word in saluda.words])
 
 Each processed or discarded window also leaves a record in ``saluda.frames``
-with its profile, averages, picks and tracking action. The steps are also
-available as plain functions (``lfsr_chips``, ``profile``, ``mag``,
-``average``, ``pursuit``, ``move``) for a testbench or a script that checks
-one stage.
+with its profile, averages, picks, the figures of its list and its tracking
+action. ``saluda.apb_read(model.ADDR_LIST_INFO)`` returns the figures of the
+last list, or 0 after ``reset()``. The steps are also available as plain
+functions (``lfsr_chips``, ``profile``, ``mag``, ``average``, ``pursuit``,
+``move``, ``list_info``) for a testbench or a script that checks one stage.
 
 Self-test
 ---------
@@ -44,8 +45,9 @@ Run the self-test from the repository root::
 It checks hand-computed examples (magnitude, the first chips of two seeds,
 the sequence period, a full-scale path, a two-path and a repeated-lag
 pursuit, move rounding, averaging, table addressing, word packing, frame
-numbering and discards) in about a second. Each test prints PASS or FAIL and
-the last line counts them. The script exits with status 1 if any test fails.
+numbering, discards and the ``LIST_INFO`` figures) in about a second. Each
+test prints PASS or FAIL and the last line counts them. The script exits with
+status 1 if any test fails.
 
 To see that the checks catch a wrong value, run it with ``--bad``. The
 expected magnitude of a 1024(1+j) path is then set one too low, so two tests
@@ -109,8 +111,13 @@ autocorrelation of the chips.
    * - ``gain``
      - ``SL_SHIFT`` 2 with full-range sidelobe bytes: unsaturated pursuits in
        even frames, and ``sat22`` and the 24-bit gain limit in odd frames
+   * - ``fade``
+     - 20 frames whose strength changes in a fixed pattern, so that lists
+       without taps, lists whose tap 0 misses ``DETECT`` and lists of 2 to 9
+       taps follow each other, each with figures of its own, for the
+       ``LIST_INFO`` run
 
-Each case ``NAME`` has four files. The first two comment lines of each hex
+Each case ``NAME`` has five files. The first two comment lines of each hex
 file say that it is generated and give the cadence that the case was made
 for, with the slowest cadence at which the expected words still hold.
 
@@ -128,6 +135,9 @@ for, with the slowest cadence at which the expected words still hold.
        bits 11:0
    * - ``NAME_exp.hex``
      - The word count, then the expected tap-link words in order
+   * - ``NAME_info.hex``
+     - The list count, then the expected ``LIST_INFO`` value after each list,
+       in list order
    * - ``NAME.txt``
      - A summary for debugging: configuration, signal, and for each frame its
        number, window position, mode, flags, shift, taps and the CRC-32 of
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 826a09f..9aaefe5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -745,6 +745,58 @@ def short_case():
     return case
 
 
+def fade_case():
+    case = Case("fade", cadence=6, frames=20, frame_len=1280, win_pos=0, header=32,
+                seeds=(0x2A5, 0x155))
+    case.floor = 8000
+    case.detect = 40000
+    case.stop = 8000
+    case.alpha = 3
+    case.noise = 40
+    case.key = 71
+
+    # Frame periods fade in a fixed pattern. A weak period leaves every peak below STOP, so its
+    # list has no tap, and a faint one keeps tap 0 above STOP but below DETECT. Neither comes
+    # twice in a row, so that the figures change from list to list, and no more than two
+    # misses follow each other, so that the block stays in track mode.
+    strong = [(0, 4096, 0), (4, 1500, 1500), (13, -900, 300)]
+    wide = strong + [(20, 800, -700), (27, -600, -500)]
+    rich = wide + [(40, 900, 600), (55, -700, 900), (70, 1000, -300), (90, -500, -800)]
+    kinds = ["strong", "wide", "weak", "strong", "faint", "weak", "rich", "faint", "strong", "weak",
+             "wide", "faint", "rich", "weak", "strong", "faint", "wide", "weak", "rich", "strong"]
+    scales = {"strong": 1, "wide": 1, "rich": 1, "faint": 5, "weak": 40}
+    shapes = {"strong": strong, "wide": wide, "rich": rich, "faint": strong, "weak": strong}
+
+    def channel(period):
+        kind = kinds[min(max(period, 0), len(kinds) - 1)]
+        scale = scales[kind]
+        return [(delay, gain_i // scale, gain_q // scale) for delay, gain_i, gain_q in shapes[kind]]
+    case.channel = channel
+    case.notes.append("Weak periods leave lists with no tap and faint ones lists whose tap 0 is below DETECT.")
+    case.notes.append("The first window locks and the window never moves.")
+
+    def checks(saluda):
+        frames = processed(saluda)
+        actions = [frame["action"] for frame in frames]
+        require(len(frames) == case.frames, "a window was dropped")
+        require(actions[0] == "lock" and all(action == "hold" or action.startswith("miss")
+                                             for action in actions[1:]), "actions %s" % actions)
+        for frame, kind in zip(frames, kinds):
+            taps = len(frame["taps"])
+            if kind == "weak":
+                require(taps == 0 and frame["profile_i"].any(), "frame %d: weak but with taps" % frame["frame"])
+            elif kind == "faint":
+                require(taps > 0 and not frame["detected"], "frame %d: faint but detected" % frame["frame"])
+            else:
+                require(taps >= 3 and frame["detected"], "frame %d: strong but missed" % frame["frame"])
+        figures = [frame["list_info"] for frame in frames]
+        require(all(first != second for first, second in zip(figures, figures[1:])),
+                "two lists in a row with the same figures")
+        require(len({len(frame["taps"]) for frame in frames}) >= 4, "too few tap counts")
+    case.checks = checks
+    return case
+
+
 # Output files
 
 def cadence_line(case, slowest):
@@ -863,6 +915,9 @@ def generate(case, folder):
     words = ["%016X" % word for word in saluda.words]
     write_lines(os.path.join(folder, case.name + "_exp.hex"), head + ["%016X" % len(words)] + words)
 
+    figures = ["%08X" % frame["list_info"] for frame in processed(saluda)]
+    write_lines(os.path.join(folder, case.name + "_info.hex"), head + ["%08X" % len(figures)] + figures)
+
     write_lines(os.path.join(folder, case.name + ".txt"), describe(case, saluda, count, slowest))
     return saluda, count, slowest
 
@@ -877,6 +932,7 @@ def build_cases(discarded, peak_params):
         floor_case(),
         overrun_case(discarded),
         short_case(),
+        fade_case(),
     ]
 
 
diff --git a/model/saluda_model.py b/model/saluda_model.py
index 8bce1be..81e4b11 100644
--- a/model/saluda_model.py
+++ b/model/saluda_model.py
@@ -30,6 +30,7 @@ ADDR_PURSUIT = 0x02C
 ADDR_TRACK = 0x030
 ADDR_SEED0 = 0x034
 ADDR_SEED1 = 0x038
+ADDR_LIST_INFO = 0x03C
 ADDR_SLTAB0 = 0x400
 ADDR_SLTAB1 = 0x800
 
@@ -256,6 +257,10 @@ def tap_word(lag, gain_i, gain_q):
     return 1 << 63 | (gain_q & 0xFFFFFF) << 32 | (gain_i & 0xFFFFFF) << 8 | lag
 
 
+def list_info(count, detected, peak):
+    return (count & 0x1F) | int(detected) << 8 | (peak & 0xFFFFF) << 12
+
+
 def checksum(averages):
     data = np.asarray(averages, dtype="<u4").tobytes()
     return zlib.crc32(data)
@@ -286,6 +291,7 @@ class Saluda:
         self.previous = None
         self.overrun = False
         self.capture = None
+        self.list_info = 0
 
     def _set_restart(self):
         self.restart = True
@@ -303,7 +309,7 @@ class Saluda:
         if address == ADDR_IRQ_STATUS:
             self.irq_status &= ~data & 0xF
             return False
-        if address in (ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT):
+        if address in (ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_LIST_INFO):
             return False
         if address not in REGISTERS:
             return True
@@ -339,6 +345,8 @@ class Saluda:
             return self.frame_count, False
         if address == ADDR_IRQ_STATUS:
             return self.irq_status, False
+        if address == ADDR_LIST_INFO:
+            return self.list_info, False
         if address in REGISTERS:
             return self.registers[address], False
         return 0, True
@@ -428,6 +436,10 @@ class Saluda:
             self.words.append(tap_word(lag, gain_i, gain_q))
         self.irq_status |= IRQ_LIST_DONE
 
+        # keep the list's figures, PEAK from tap 0's pick
+        peak = result.levels[0] if result.taps else 0
+        self.list_info = list_info(len(result.taps), result.detected, peak)
+
         # update tracking
         action = self._track(result, track)
 
@@ -437,7 +449,7 @@ class Saluda:
             "levels": result.levels,
             "profile_i": profile_i, "profile_q": profile_q, "averages": averages,
             "checksum": checksum(averages), "action": action,
-            "win_pos": self.registers[ADDR_WIN_POS],
+            "win_pos": self.registers[ADDR_WIN_POS], "list_info": self.list_info,
         })
 
     def _track(self, result, fields):
diff --git a/model/test_model.py b/model/test_model.py
index 2547869..819b14a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -188,7 +188,7 @@ def test_registers():
     check(saluda.apb_read(model.ADDR_ID), (model.ID_VALUE, False), "ID")
     check(saluda.apb_read(model.ADDR_PURSUIT), (0x3710, False), "PURSUIT reset")
     check(saluda.apb_read(model.ADDR_TRACK), (0x44020, False), "TRACK reset")
-    check(saluda.apb_write(0x03C, 1), True, "unmapped write refused")
+    check(saluda.apb_write(0x040, 1), True, "unmapped write refused")
     check(saluda.apb_read(0xC00), (0, True), "unmapped read refused")
     saluda.apb_write(model.ADDR_SEED0, 0xFFFFFFFF)
     check(saluda.apb_read(model.ADDR_SEED0), (0x3FF, False), "SEED0 field")
@@ -196,8 +196,8 @@ def test_registers():
     check(saluda.apb_read(0xBFC), (0x12345678, False), "SLTAB1 word 255")
 
 
-def run_frames(discarded=(), skipped=()):
-    """Run four windows of one path at lag 20 through the frame-level model."""
+def run_frames(discarded=(), skipped=(), scales=(1, 2, 1, 1)):
+    """Run windows of one path at lag 20 through the frame-level model, four by default."""
     saluda = model.Saluda(discarded=discarded, skipped=skipped)
     chips = model.lfsr_chips(0x2A5)
     for table in (model.ADDR_SLTAB0, model.ADDR_SLTAB1):
@@ -208,11 +208,10 @@ def run_frames(discarded=(), skipped=()):
                           (model.ADDR_TRACK, 20 | 64 << 8 | 4 << 16),
                           (model.ADDR_CTRL, 1)):
         saluda.apb_write(address, data)
-    window_i, window_q = header_window(chips, 20, 100, -50)
-    frame_i = np.concatenate([window_i, np.zeros(256, dtype=np.int64)])
-    frame_q = np.concatenate([window_q, np.zeros(256, dtype=np.int64)])
-    for scale in (1, 2, 1, 1):
-        saluda.samples(scale * frame_i, scale * frame_q)
+    for scale in scales:
+        window_i, window_q = header_window(chips, 20, int(100 * scale), int(-50 * scale))
+        saluda.samples(np.concatenate([window_i, np.zeros(256, dtype=np.int64)]),
+                       np.concatenate([window_q, np.zeros(256, dtype=np.int64)]))
     return saluda
 
 
@@ -242,6 +241,26 @@ def test_discard():
     check(skipped.words[2] >> 42 & 1, 1, "overrun bit after the skipped window")
 
 
+def test_list_info():
+    saluda = model.Saluda()
+    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO reset")
+    check(saluda.apb_write(model.ADDR_LIST_INFO, 0xFFFFFFFF), False, "LIST_INFO write completes")
+    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO ignores writes")
+    check(model.list_info(16, True, 0xFFFFF), 0xFFFFF110, "LIST_INFO fields")
+
+    # R[20] = 768 (100 - 50j) gives mag 91,200 and PEAK 22,800
+    saluda = run_frames()
+    check(saluda.apb_read(model.ADDR_LIST_INFO), (model.list_info(1, True, 22800), False), "LIST_INFO after four lists")
+    saluda.reset()
+    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO after reset")
+
+    # a fifth of the amplitude leaves tap 0 at PEAK 4,560, below STOP, so the list has no tap
+    saluda = run_frames(scales=(1, 0.2))
+    check(saluda.words[2], model.header_word(1, 0, 0, False, True, False, False), "header without taps")
+    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO of a list without taps")
+    check(saluda.frames[1]["list_info"], 0, "figures in the frame record")
+
+
 def test_check_catches_wrong_value():
     try:
         check(model.mag20(786432, 786432), FULL_SCALE_MAG20 - 1, "deliberately wrong mag20")
