--- a/model/ofe_model.py	2026-12-24 15:19:05.422847525 +0000
+++ b/model/ofe_model.py	2026-12-24 15:19:16.544504657 +0000
@@ -74,10 +74,13 @@
 
 
 def gyro_centre(rates, registers, row):
+    """L2 window centre: sx and sy in units of 1/4096 pixel, rounded to the nearest pixel
+    (a half rounds up, toward plus infinity) and then clamped. Release 1.0 took the floor,
+    sx >> 12 and sy >> 12."""
     rate_x, rate_y, rate_z = rates
     shift_x = rate_y * registers["gain_x"] + rate_z * registers["gain_roll"] * (row - 24)
     shift_y = rate_x * registers["gain_y"]
-    return clamp(shift_x >> 12, -128, 127), clamp(shift_y >> 12, -1, 2)
+    return clamp((shift_x + 2048) >> 12, -128, 127), clamp((shift_y + 2048) >> 12, -1, 2)
 
 
 def flow_word(flow_x, flow_y, best):
--- a/tests/cases/model_check/gyro_floor.txt	2026-12-24 15:19:05.622847515 +0000
+++ b/tests/cases/model_check/gyro_floor.txt	2026-12-24 15:19:16.563035621 +0000
@@ -1,4 +1,4 @@
-# -1 >>> 12 is -1, so cy = -1 and y = -2
+# sy = -1: (-1 + 2048) >>> 12 is 0, so cy = 0 and y = 0 (release 1.0's floor, -1 >>> 12, gave cy = -1)
 gain_y 1
 rates -1 0 0
-expect 10 0x003E0000
+expect 10 0x00000000
--- a/tests/cases/model_check/gyro_round_below_half.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_below_half.txt	2026-12-24 15:19:16.570977736 +0000
@@ -0,0 +1,6 @@
+# sx = 6143 (1 + 2047/4096): 8191 >>> 12 is 1, cx = 1; sy = 2047: 4095 >>> 12 is 0, cy = 0
+# bit 11 clear rounds down, as the floor did
+gain_x 6143
+gain_y 2047
+rates 1 1 0
+expect 10 0x00800000
--- a/tests/cases/model_check/gyro_round_carry.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_carry.txt	2026-12-24 15:19:16.589206643 +0000
@@ -0,0 +1,6 @@
+# sx = 64 * 4095 = 262080 = 63 * 4096 + 4032: 264128 >>> 12 is 64, cx = 64, x = 128
+# (the floor gave 63); sy = -4095: -2047 >>> 12 is -1, cy = -1, y = -2
+gain_x 4095
+gain_y 4095
+rates -1 64 0
+expect 10 0x203E0000
--- a/tests/cases/model_check/gyro_round_clamp_high.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_clamp_high.txt	2026-12-24 15:19:16.593155770 +0000
@@ -0,0 +1,6 @@
+# sx = 253 * 2048 = 126.5 * 4096 rounds to 127; sy = 3 * 2048 = 1.5 * 4096 rounds to 2
+# so x = 254, y = 4 (the floor gave 126 and 1, 0x3F020000)
+gain_x 2048
+gain_y 2048
+rates 3 253 0
+expect 10 0x3F840000
--- a/tests/cases/model_check/gyro_round_clamp_high_over.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_clamp_high_over.txt	2026-12-24 15:19:16.596411406 +0000
@@ -0,0 +1,6 @@
+# sx = 255 * 2048 = 127.5 * 4096 rounds to 128 and clamps to 127; sy = 2.5 * 4096 rounds
+# to 3 and clamps to 2: x = 254, y = 4
+gain_x 2048
+gain_y 2048
+rates 5 255 0
+expect 10 0x3F840000
--- a/tests/cases/model_check/gyro_round_clamp_low.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_clamp_low.txt	2026-12-24 15:19:16.598819161 +0000
@@ -0,0 +1,6 @@
+# sx = -255 * 2048 = -127.5 * 4096 rounds to -127; sy = -1.5 * 4096 rounds to -1
+# so x = -254, y = -2 (the floor gave -128 and -2 clamped to -1, 0xC03E0000)
+gain_x 2048
+gain_y 2048
+rates -3 -255 0
+expect 10 0xC0BE0000
--- a/tests/cases/model_check/gyro_round_clamp_low_over.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_clamp_low_over.txt	2026-12-24 15:19:16.600802310 +0000
@@ -0,0 +1,6 @@
+# sx = -257 * 2048 = -128.5 * 4096 rounds to -128; sy = -2.5 * 4096 rounds to -2 and clamps
+# to -1: x = -256, y = -2
+gain_x 2048
+gain_y 2048
+rates -5 -257 0
+expect 10 0xC03E0000
--- a/tests/cases/model_check/gyro_round_half.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_half.txt	2026-12-24 15:19:16.567503490 +0000
@@ -0,0 +1,8 @@
+# sx = sy = 2048, exactly a half: (2048 + 2048) >>> 12 is 1, so cx = cy = 1, x = y = 2
+# (the floor gave 0). All features are zero, so every pixel shows the centre.
+gain_x 2048
+gain_y 2048
+rates 1 1 0
+expect 0 0x00820000
+expect 10 0x00820000
+expect 63 0x00820000
--- a/tests/cases/model_check/gyro_round_minus_below_half.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_minus_below_half.txt	2026-12-24 15:19:16.578846998 +0000
@@ -0,0 +1,5 @@
+# sx = sy = -2047: (-2047 + 2048) >>> 12 is 0, so cx = cy = 0 (the floor gave -1)
+gain_x 2047
+gain_y 2047
+rates -1 -1 0
+expect 10 0x00000000
--- a/tests/cases/model_check/gyro_round_minus_half.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_minus_half.txt	2026-12-24 15:19:16.574414451 +0000
@@ -0,0 +1,6 @@
+# sx = sy = -2048, exactly minus a half: (-2048 + 2048) >>> 12 is 0, so a half rounds up
+# to cx = cy = 0 (the floor gave -1 and -1, 0xFFBE0000)
+gain_x 2048
+gain_y 2048
+rates -1 -1 0
+expect 10 0x00000000
--- a/tests/cases/model_check/gyro_round_minus_past_half.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_minus_past_half.txt	2026-12-24 15:19:16.582846998 +0000
@@ -0,0 +1,5 @@
+# sx = sy = -2049: (-2049 + 2048) = -1, >>> 12 is -1, so cx = cy = -1, x = y = -2 (as the floor)
+gain_x 2049
+gain_y 2049
+rates -1 -1 0
+expect 10 0xFFBE0000
--- a/tests/cases/model_check/gyro_round_minus_three_halves.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_minus_three_halves.txt	2026-12-24 15:19:16.574846998 +0000
@@ -0,0 +1,6 @@
+# sx = sy = -6144 (-1.5): -4096 >>> 12 is -1, so cx = cy = -1, x = y = -2
+# (the floor gave cx = -2 and cy = -2, clamped to -1: 0xFF3E0000)
+gain_x 2048
+gain_y 2048
+rates -3 -3 0
+expect 10 0xFFBE0000
--- a/tests/cases/model_check/gyro_round_roll.txt	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/model_check/gyro_round_roll.txt	2026-12-24 15:19:16.602884035 +0000
@@ -0,0 +1,5 @@
+# roll alone at row 5: sx = 1 * 2048 * (5 - 24) = -38912 = -9.5 * 4096, -36864 >>> 12 is -9,
+# so x = -18 (the floor gave -10, 0xFB000000)
+gain_roll 2048
+rates 0 0 1
+expect 10 0xFB800000
