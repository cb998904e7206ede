--- a/doc/interface.rst	2026-12-24 15:19:05.558847518 +0000
+++ b/doc/interface.rst	2026-12-24 15:22:11.823347399 +0000
@@ -265,11 +265,15 @@
 
     sx = ry * GAIN_X + rz * GAIN_ROLL * (y - 24)
     sy = rx * GAIN_Y
-    cx = clamp(sx >>> 12, -128, 127)
-    cy = clamp(sy >>> 12, -1, 2)
+    cx = clamp((sx + 2048) >>> 12, -128, 127)
+    cy = clamp((sy + 2048) >>> 12, -1, 2)
 
 The products are exact and ``>>>`` is an arithmetic shift (rounding toward
-minus infinity).
+minus infinity), so sx / 4096 and sy / 4096 are rounded to the nearest pixel,
+a half upward (toward plus infinity: 2.5 gives 3 and -2.5 gives -2), before
+they are clamped. Release 1.0 took the floor instead, ``clamp(sx >>> 12, -128,
+127)`` and ``clamp(sy >>> 12, -1, 2)``; release 1.1 rounds to the nearest, and
+nothing else of the block changed with it.
 
 A gyro sample is taken at a rising edge of ``clk_fab`` where ``gyro_valid`` is
 high, unless a sample was taken in one of the four edges before, in which case
--- a/doc/specification.rst	2026-12-24 15:19:05.586847517 +0000
+++ b/doc/specification.rst	2026-12-24 15:22:15.720513671 +0000
@@ -31,10 +31,13 @@
 - **Flow.** In half pixels, ``x = 2 (cx + dx - 4) + step_x`` and
   ``y = 2 (cy + dy - 4) + step_y``. The word is x[9:0], y[5:0] and
   ``peak = best >>> 3`` (16 bits).
-- **Centres.** At L2 the gyro prediction of the interface document. Below L2,
-  pixels 2j and 2j+1 share the centre taken from the coarser level's flow word
-  j, clamped to cx in [-128, 127] and cy in [-1, 2]. A coarse flow in half
-  pixels is a whole-pixel offset at the finer level, so no scaling is needed.
+- **Centres.** At L2 the gyro prediction of the interface document: sx / 4096
+  and sy / 4096 rounded to the nearest, a half upward, ``(s + 2048) >>> 12``,
+  then clamped to cx in [-128, 127] and cy in [-1, 2] (release 1.0 took the
+  floor, ``s >>> 12``). Below L2, pixels 2j and 2j+1 share the centre taken
+  from the coarser level's flow word j, clamped to cx in [-128, 127] and cy in
+  [-1, 2]. A coarse flow in half pixels is a whole-pixel offset at the finer
+  level, so no scaling is needed.
 
 The two step conditions never hold together, since c is the highest cost of
 the window and ``3a - b - 2c > 0`` and ``3b - a - 2c > 0`` add up to
