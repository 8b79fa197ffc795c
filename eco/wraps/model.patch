--- a/model/mct_model.py
+++ b/model/mct_model.py
@@ -265,10 +265,10 @@
             | (int(short) << 25) | (bank << 26))
 
 
-def status_header(wrap, current, valid, groups, packet_errors, config_errors, refused):
+def status_header(wrap, current, valid, groups, packet_errors, config_errors, refused, wraps=0):
     return (TYPE_STATUS | (int(wrap) << 4) | (current << 5) | (int(valid[0]) << 6)
             | (int(valid[1]) << 7) | ((groups & mask(16)) << 8) | (packet_errors << 24)
-            | (config_errors << 32) | (refused << 40))
+            | (config_errors << 32) | (refused << 40) | ((wraps & mask(8)) << 48))
 
 
 def result_packet(pixels, components, values, wrapped, short, bank):
@@ -311,7 +311,8 @@
             decoded.append({"type": "STATUS", "wrap": (header >> 4) & 1, "current": (header >> 5) & 1,
                             "valid0": (header >> 6) & 1, "valid1": (header >> 7) & 1,
                             "groups": (header >> 8) & 0xFFFF, "packet_errors": (header >> 24) & 0xFF,
-                            "config_errors": (header >> 32) & 0xFF, "refused": (header >> 40) & 0xFF})
+                            "config_errors": (header >> 32) & 0xFF, "refused": (header >> 40) & 0xFF,
+                            "wraps": (header >> 48) & 0xFF, "reserved": header >> 56})
         else:
             decoded.append({"type": "UNKNOWN", "header": header})
     return decoded
@@ -332,6 +333,7 @@
         self.config_errors = 0
         self.refused = 0
         self.sticky = False
+        self.wraps = 0
 
     @staticmethod
     def saturate(value):
@@ -364,9 +366,10 @@
                 self.packet_errors = 0
                 self.config_errors = 0
                 self.refused = 0
-            word = status_header(self.sticky, *snapshot)
+            word = status_header(self.sticky, *snapshot, self.wraps)
             if (header >> 8) & 1:
                 self.sticky = False
+                self.wraps = 0
             return [(word, True)]
         self.packet_errors = self.saturate(self.packet_errors)
         return []
@@ -415,6 +418,8 @@
             results.extend(vector)
             wrapped |= pixel_wrapped
         self.sticky |= wrapped
+        if wrapped:
+            self.wraps = self.saturate(self.wraps)
         return result_packet(pixels, components, results, wrapped, short, bank)
 
 
@@ -793,6 +798,45 @@
         failures += 1
         print("  engine status mismatch %r" % status)
 
+    print("selftest: wrapped-group count")
+    engine = Engine()
+    steep = Transform(1, 16, [Step(0, [(0, 32767)] * 8, 0)], "seventeen times")
+    engine.packet(config_for(steep))
+    engine.packet(commit_packet())
+    wrapping = data_packet(1, [0xFFFF], 1)
+    quiet = data_packet(1, [0x8000], 1)
+
+    def count(clear=False):
+        fields = decode_egress(engine.packet(status_packet(clear)))[0]
+        if fields["reserved"]:
+            print("  reserved status bits set: %x" % fields["reserved"])
+            return -1
+        return fields["wraps"]
+
+    seen = []
+    for _ in range(3):
+        engine.packet(wrapping)
+        engine.packet(quiet)
+    seen.append(count())
+    seen.append(count(True))
+    seen.append(count())
+    for _ in range(254):
+        engine.packet(wrapping)
+    seen.append(count())
+    engine.packet(wrapping)
+    seen.append(count())
+    for _ in range(3):
+        engine.packet(wrapping)
+    seen.append(count(True))
+    engine.packet(wrapping)
+    seen.append(count())
+    engine.reset()
+    seen.append(count())
+    print("  counts %r" % seen)
+    if seen != [3, 3, 0, 254, 255, 255, 1, 0]:
+        failures += 1
+        print("  wrapped-group count mismatch")
+
     if failures:
         print("selftest FAILED (%d)" % failures)
         return 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,6 +39,8 @@
 class Case:
     # One test run: the ingress script and the egress it must produce
 
+    folder = CASE_DIR
+
     def __init__(self, name, title):
         self.name = name
         self.engine = Engine()
@@ -158,7 +160,7 @@
         for lines, depth in ((self.ingress, IN_DEPTH), (self.egress, OUT_DEPTH)):
             assert sum(1 for line in lines if not line.startswith("//")) <= depth, "case too long for the bench"
         for suffix, lines in (("in", self.ingress), ("out", self.egress)):
-            path = os.path.join(CASE_DIR, "%s.%s.hex" % (self.name, suffix))
+            path = os.path.join(self.folder, "%s.%s.hex" % (self.name, suffix))
             with open(path, "w") as handle:
                 handle.write("\n".join(lines) + "\n")
         print("  %-12s %6d ingress beats %6d egress beats" % (self.name, self.total_in, self.total_out))
@@ -213,6 +215,25 @@
     return model.TAP_WORD_BASE + (taps - 1) // 6 + 1
 
 
+# One step of eight taps near 2.0 on the only component wraps every full-scale sample and no sample near
+# mid-scale, so P=1 N=1 groups of it are the shortest groups that can wrap.
+STEEP = Transform(1, 16, [Step(0, [(0, 32767)] * 8, 0)], "seventeen times")
+WRAPPING = data(1, [0xFFFF], 1)
+QUIET = data(1, [0x8000], 1)
+
+
+def steep_group(wrapping, pixels=1):
+    samples = [0x8000 + (pixel % 5) for pixel in range(pixels)]
+    if wrapping:
+        samples[-1] = 0xFFFF if wrapping > 0 else 0
+    return data(pixels, samples, 1)
+
+
+def check_wraps(answer, expected):
+    fields = model.decode_egress(answer)[0]
+    assert fields["type"] == "STATUS" and fields["wraps"] == expected and fields["reserved"] == 0, fields
+
+
 # Runs
 
 def workload():
@@ -419,6 +440,43 @@
     case.send(model.status_packet(True))
     case.send(model.status_packet())
     case.wait_out()
+
+    # Count wrapped groups, then clear the count with back-to-back requests
+    case.send(model.config_for(STEEP), "one step of eight taps, N=1")
+    case.send(model.commit_packet())
+    for index in range(3):
+        case.send(WRAPPING, "wraps")
+        case.send(steep_group(0, 1 + index), "no wrap")
+    check_wraps(case.send(model.status_packet()), 3)
+    case.send(steep_group(-1, 4), "lane 3 wraps low")
+    check_wraps(case.send(model.status_packet(True)), 4)
+    check_wraps(case.send(model.status_packet()), 0)
+    case.send(WRAPPING, "wraps")
+    check_wraps(case.send(model.status_packet()), 1)
+    check_wraps(case.send(model.status_packet(True)), 1)
+    check_wraps(case.send(model.status_packet(True)), 0)
+    case.send(QUIET, "no wrap")
+    check_wraps(case.send(model.status_packet()), 0)
+    case.wait_out()
+
+    # Saturate the count at 255 and keep it there
+    case.send_repeated(WRAPPING, 170, "wraps")
+    check_wraps(case.send(model.status_packet()), 170)
+    case.send_repeated(QUIET, 20, "no wrap")
+    case.send_repeated(WRAPPING, 84, "wraps")
+    check_wraps(case.send(model.status_packet()), 254)
+    case.send(WRAPPING, "wraps")
+    check_wraps(case.send(model.status_packet()), 255)
+    case.send(steep_group(1, 8), "lane 7 wraps")
+    check_wraps(case.send(model.status_packet()), 255)
+    case.send_repeated(WRAPPING, 45, "wraps")
+    case.send(QUIET, "no wrap")
+    check_wraps(case.send(model.status_packet()), 255)
+    check_wraps(case.send(model.status_packet(True)), 255)
+    check_wraps(case.send(model.status_packet()), 0)
+    case.send(WRAPPING, "wraps")
+    check_wraps(case.send(model.status_packet()), 1)
+    case.wait_out()
     case.finish()
 
 
@@ -704,6 +762,30 @@
         if index % 7 == 0:
             case.send([(11, True)], "unknown")
     case.wait_out()
+
+    # Queue requests behind wrapping groups while egress is held, so that every group has computed before
+    # the requests reach the front, and the count must take only the results ahead of each request
+    case.send(model.config_for(STEEP), "one step of eight taps, N=1")
+    case.send(model.commit_packet())
+    case.send(model.status_packet(True))
+    expected = 0
+    for hold in (900, 0):
+        if hold:
+            case.out_hold(hold)
+        else:
+            case.out_mode(30)
+        for index in range(12):
+            wrapping = (index * 7 + hold) % 3 != 0
+            pixels = 1 + (index * 3) % 8
+            note = "P=%d %s" % (pixels, "wraps" if wrapping else "no wrap")
+            case.send(steep_group(1 if wrapping else 0, pixels), note)
+            expected += int(wrapping)
+            clear = index % 4 == 3
+            check_wraps(case.send(model.status_packet(clear)), expected)
+            if clear:
+                expected = 0
+        case.wait_out()
+    case.out_mode(100)
     case.finish()
 
 
@@ -797,6 +879,27 @@
     case.send(data(8, random_samples(generator, 64), 8))
     case.send(model.status_packet())
     case.wait_out()
+
+    # Reset with a non-zero wrapped-group count and wrapping groups in flight
+    configure(STEEP, "one step of eight taps, N=1")
+    for _ in range(5):
+        case.send(WRAPPING, "wraps")
+    check_wraps(case.send(model.status_packet()), 5)
+    case.wait_out()
+    case.out_mode(0)
+    for _ in range(4):
+        case.send(WRAPPING, "wraps, held")
+    case.send(model.status_packet(), "held")
+    case.idle(100)
+    case.reset(4, 29, 70)
+    case.out_mode(100)
+    check_wraps(case.send(model.status_packet(), "first beat after reset"), 0)
+    configure(STEEP, "one step of eight taps, N=1")
+    case.send(WRAPPING, "wraps")
+    case.send(QUIET, "no wrap")
+    case.send(WRAPPING, "wraps")
+    check_wraps(case.send(model.status_packet()), 2)
+    case.wait_out()
     case.finish()
 
 
@@ -866,9 +969,11 @@
 
 def main():
     parser = argparse.ArgumentParser(description="write the testbench cases into tests/cases")
-    parser.parse_args()
-    os.makedirs(CASE_DIR, exist_ok=True)
-    print("writing cases into %s" % CASE_DIR)
+    parser.add_argument("--out", default=CASE_DIR, help="folder for the case files")
+    arguments = parser.parse_args()
+    Case.folder = arguments.out
+    os.makedirs(Case.folder, exist_ok=True)
+    print("writing cases into %s" % Case.folder)
     workload()
     writeback()
     lifting()
