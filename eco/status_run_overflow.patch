--- a/rtl/aoi_config.sv
+++ b/rtl/aoi_config.sv
@@ -530,7 +530,7 @@
       status_q[0] <= 1'b1;
       status_q[1] <= status_q[1] | in_error_q;
       status_q[2] <= status_q[2] | any_drop;
-      status_q[3] <= status_q[3] | overrun_q;
+      status_q[3] <= status_q[3] | overrun_q | run_overflow_pulse_q;
     end
   end
 
--- a/model/aoi_model.py
+++ b/model/aoi_model.py
@@ -957,8 +957,8 @@
 
     def status(self, epoch, lines):
         errors = len(epoch.errors) > 0
-        overrun = any(line.accepted is False for line in lines)
-        epoch.status = 1 | (int(errors) << 1) | (int(overrun) << 3)
+        lost = any(line.accepted is False or line.overflow for line in lines)
+        epoch.status = 1 | (int(errors) << 1) | (int(lost) << 3)
         epoch.status_mask = 0xB if epoch.drops_possible else 0xF
 
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -636,6 +636,12 @@
 # Then one run over three tracks numbered right to left.
 def case_angle():
     case = Case("angle", 20)
+    angled(case)
+    case.end()
+    return case
+
+
+def angled(case):
     case.identity(256)
     case.write(model.LINE_LENGTH, 256)
     case.write(model.WIDTH_MAX, 80)
@@ -652,8 +658,6 @@
     case.line(case.profile(conductors + [(170, 234)], 256))
     case.idle(200)
     case.reads(model.LINE_COUNT)
-    case.end()
-    return case
 
 
 # the shortest and longest lines, the length register's clamps and ignored bit 0, a
@@ -902,9 +906,33 @@
     return case
 
 
+# status[3] from a run overflow alone. The angle run comes first with its own
+# seed, so its records are those of the angle run and this run can take its
+# place in the sign-off's bench, which holds twelve runs. Then 2,048-column
+# lines of one-column runs at a pitch of three: 512 runs, which all fit, and
+# 513, whose last run is discarded, each with RUN_OVERFLOW and OVERRUNS read
+# behind it, and a short line after them. Every line is accepted, so the flag
+# rises with the one discarded run and must stay high to the end.
+def case_run_overflow():
+    case = Case("run_overflow", 20)
+    angled(case)
+    case.write(model.LINE_LENGTH, 2048)
+    case.write(model.WIDTH_MAX, 32767)
+    case.identity(2048)
+    for count in (512, 513):
+        case.line(case.profile(pitch(0, count, 3, 1)))
+        case.idle(1500)
+        case.reads(model.RUN_OVERFLOW, model.OVERRUNS)
+    case.line(case.profile(pitch(8, 20, 40, 4)))
+    case.idle(800)
+    case.reads(model.LINE_COUNT, model.RUN_OVERFLOW, model.OVERRUNS)
+    case.end()
+    return case
+
+
 CASES = [case_workload, case_resets, case_config, case_frames, case_gaps, case_cut,
          case_split_merge, case_tracks, case_backpressure, case_angle, case_boundary, case_budget,
-         case_shift, case_free_word]
+         case_shift, case_free_word, case_run_overflow]
 
 
 def build(function, out_dir, verbose=False):
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -70,11 +70,11 @@
    * - ``status[3:0]``
      - out
      - async
-     - 0 ready, 1 input error, 2 record dropped, 3 tracker overrun
+     - 0 ready, 1 input error, 2 record dropped, 3 line data lost
 
 Inputs are captured on the rising edge of ``clk_prof``, valid from 4.5 ns after one rising edge at the pin to 1.0 ns after the next. Outputs change on the falling edge of ``clk_out`` and are valid at its rising edge at the board, with 7.0 ns of setup and -1.0 ns of hold into 10 pF.
 
-``status[0]`` is high once the core domain is out of reset. Bits 1 to 3 are sticky flags, cleared by reset and by a soft reset.
+``status[0]`` is high once the core domain is out of reset. Bits 1 to 3 are sticky flags, cleared by reset and by a soft reset. ``status[3]`` is set by every line that loses data in the tracker: a line discarded by an overrun, counted in ``OVERRUNS``, and an accepted line whose runs beyond 512 are discarded, counted in ``RUN_OVERFLOW``.
 
 Pad list
 --------
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,3 +15,10 @@
 The model also turns a single stimulus file into an expected file, and lists the records in words::
 
     python3 model/aoi_model.py tests/cases/cut.stim.hex --list
+
+Run overflow case
+-----------------
+
+The run_overflow case checks the change of release 1.2.1, in which ``status[3]`` is also set by a run discarded beyond 512 in a line. It starts with the angle case, drawn from the same seed, so its first 72 records and its first reply are those of the angle case. Three 2,048-column lines on identity calibration follow, each with 15 us of idle behind it so that every line is accepted: 512 one-column conductors at a pitch of three columns, the same with a 513th conductor at column 1,536, and a line of twenty short conductors. ``RUN_OVERFLOW`` reads 0 behind the first line and 1 behind the second, and ``OVERRUNS`` reads 0 each time. The expected status is ``1001``, so bit 3 must rise through the one discarded run alone and stay set through the last line. The RTL before the change fails the case at the status check.
+
+The sign-off's bench holds twelve runs, so the change's bench runs this case in place of the angle case, which it contains whole. ``make eco-bench`` runs it beside every run of ``make bench``, the angle case included.
