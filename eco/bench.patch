--- a/tb/ofe_tb.sv	2026-12-24 15:19:05.498847521 +0000
+++ b/tb/ofe_tb.sv	2026-12-24 15:19:24.919241451 +0000
@@ -1,4 +1,5 @@
-// Self-checking top-level bench of palmela_ofe, played from tests/cases/<test>/
+// Self-checking top-level bench of palmela_ofe, played from <cases>/<test>/, where +cases=DIR
+// gives the vector folder (tests/cases by default)
 `timescale 1ns/1ps
 
 module ofe_tb;
@@ -80,6 +81,7 @@
 
   // Run settings
   string test = "workload";
+  string cases = "tests/cases";
   int seed = 1;
   int random_start = 0;
   bit random_phase = 1'b0;
@@ -788,6 +790,7 @@
   initial begin
     int unsigned first;
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("random_start=%d", random_start));
@@ -799,8 +802,8 @@
     fab_high = $floor(fab_period * 500.0) / 1000.0;
     fab_offset = real'($urandom_range(999)) / 1000.0 * fab_period;
     for (int g = 0; g < 256; g++) possible[g] = 2'b11;
-    $readmemh({"tests/cases/", test, "/ops.hex"}, ops);
-    $readmemh({"tests/cases/", test, "/words.hex"}, words);
+    $readmemh({cases, "/", test, "/ops.hex"}, ops);
+    $readmemh({cases, "/", test, "/words.hex"}, words);
     for (int i = 0; i < OPS_MAX; i++) begin
       if (ops[i][159:152] == OP_END) break;
       if (ops[i][159:152] == OP_BEAT) last_beat_pc = i;
--- a/tb/README.rst	2026-12-24 15:19:05.526847520 +0000
+++ b/tb/README.rst	2026-12-24 15:41:35.019108700 +0000
@@ -3,7 +3,8 @@
 
 ``ofe_tb`` plays a stream of operations from ``tests/cases/<test>/ops.hex``
 into ``palmela_ofe`` (instance ``dut``) and compares every flow word it takes
-with ``tests/cases/<test>/words.hex``. Both files come from the reference model
+with ``tests/cases/<test>/words.hex`` (``+cases=DIR`` reads both from
+``DIR/<test>/`` instead). Both files come from the reference model
 through ``model/make_cases.py``, which also holds the content of each run. The
 bench drives feature beats with random or scripted gaps, ``flow_ready`` with
 random, swept or scripted stalls, gyro samples on the fabric clock, and both
@@ -130,6 +131,13 @@
    * - ``+test=reset_sweep +seed=11``
      - each reset at its minimum length placed at each core cycle after a sample
        edge
+   * - ``+test=rounding +seed=12``
+     - L2 centres rounded to the nearest (release 1.1): sx and sy just below, at
+       and just above each half of both signs, and around the clamps of cx
+       (-128, 127) and cy (-1, 2); 50 rows, 35 of which the floor of release 1.0
+       would centre elsewhere, each checked by the generator to change its flow
+       words with the centre; then 12 rows of one or two beats back to back, each
+       centred at a rounded half other than the two rows before it
 
 ``+verbose`` prints each measured row pair and each core reset.
 
--- a/model/make_cases.py	2026-12-24 15:19:05.458847523 +0000
+++ b/model/make_cases.py	2026-12-24 15:40:58.191446765 +0000
@@ -10,7 +10,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from ofe_model import (WIDTH, HEIGHT_SCALE, TYPE_CURRENT, TYPE_PREVIOUS, TYPE_CONFIG, TYPE_FRAME,
                        ADDR_GAIN_X, ADDR_GAIN_Y, ADDR_GAIN_ROLL, ADDR_ROWS, ADDR_STATUS_CLEAR,
-                       AmbiguousStream, OfeModel, header, pack_pixels)
+                       AmbiguousStream, OfeModel, clamp, correlate, flow_word, gyro_centre, header,
+                       pack_pixels)
 
 COMMAND = "python3 model/make_cases.py"
 
@@ -1190,8 +1191,178 @@
     return case
 
 
+# The rounding run (release 1.1): L2 rows whose centres round sx / 4096 and sy / 4096 to the nearest
+# pixel, with sx and sy just below, at and just above each half, of both signs, and around both clamps
+# of cx (-128, 127) and cy (-1, 2). Release 1.0 took the floor; most rows here get another centre under
+# it. The current row is either all zero, so that every flow word is 2 * centre, or noise against a
+# window of noise rows. Each row is checked to depend on its centre: the floor's centre and every
+# centre one step away in x or y give other flow words.
+ROUNDING_ROWS = 48
+ROUNDING_ROW = 25
+# (gain_x, gain_y, gain_roll) and the (rx, ry, rz) of each row, at L2 row 25 of a 48-row frame
+ROUNDING_FRAMES = (
+    # sx = 2048 ry, sy = 2048 rx: exact halves of both signs, at and past both clamps
+    ((2048, 2048, 0), ((1, 1, 0), (-1, -1, 0), (3, 3, 0), (-3, -3, 0), (5, 253, 0), (-5, -255, 0),
+                       (2, 255, 0), (-1, -257, 0), (-2, 254, 0), (4, -256, 0), (1, -3, 0))),
+    # sx = 2047 ry, sy = 2049 rx: a 4096th either side of each half
+    ((2047, 2049, 0), ((1, 1, 0), (-1, -1, 0), (3, -3, 0), (-3, 3, 0), (1, 255, 0), (-1, -255, 0),
+                       (3, 257, 0), (0, -257, 0))),
+    # sx = ry + 4096 rz, sy = rx: any centre and fraction
+    ((1, 1, 4096), ((6144, 2048, 126), (10240, 2048, 127), (6143, 2047, 127), (-2048, 2048, -128),
+                    (-6144, 2048, -129), (-6145, 2047, -129), (-2049, 2049, -128), (2048, 2047, -1),
+                    (2047, -2048, 0), (-1, -2049, 0), (4095, 2048, 0), (-4095, 2049, 0),
+                    (8191, 32767, -1), (32767, -32768, 5), (-32768, 32767, -131), (1, -2047, 0))),
+)
+# Rows with a random rate of each axis in the last frame
+ROUNDING_RANDOM = 8
+# A one-row frame (row 0) at roll gain 85 and a negative GAIN_Y: sx = 3 ry - 2040 rz, sy = -2048 rx
+ROUNDING_ROLL = ((3, -2048, 85), ((1, 0, 1), (-1, -3, 1), (-3, 3, -1), (3, 0, -100), (-5, 100, 255),
+                                   (5, -700, 257), (-4, 0, -256)))
+# Short rows back to back in a four-row frame: gains, rates, and the L2 rows in turn. At roll gain 2048
+# and rz = 1, sx = 2048 (row - 24), so rows 0, 1 and 3 sit at -12, -11.5 and -10.5 pixels and round to
+# -12, -11 and -10: each row's centre differs from those of the two rows before it.
+ROUNDING_SHORT = ((0, 2048, 2048), (3, 0, 1), (0, 1, 3) * 4)
+
+
+def gyro_shifts(rates, registers, row):
+    """sx and sy of the interface's gyro prediction, in 4096ths of a pixel."""
+    rate_x, rate_y, rate_z = rates
+    return (rate_y * registers["gain_x"] + rate_z * registers["gain_roll"] * (row - 24),
+            rate_x * registers["gain_y"])
+
+
+def floor_centre(rates, registers, row):
+    """Release 1.0's L2 centre, the floor of sx and sy over 4096, clamped; only to choose and check rows."""
+    shift_x, shift_y = gyro_shifts(rates, registers, row)
+    return clamp(shift_x >> 12, -128, 127), clamp(shift_y >> 12, -1, 2)
+
+
+def centre_words(model, number, pixels, centre):
+    """Flow words of current L2 row number with the given centre, against the model's ring as it stands."""
+    width = WIDTH[2]
+    flow_x, flow_y, best, _, _ = correlate(2, number, model.height(2), model.frame, list(model.ring[2]), pixels,
+                                           np.full(width, centre[0], dtype=np.int64),
+                                           np.full(width, centre[1], dtype=np.int64))
+    return tuple(flow_word(int(flow_x[x]), int(flow_y[x]), int(best[x])) for x in range(width))
+
+
+def rounding_marks(axis, shift, low, high):
+    """What a row shows of the rounding of one axis."""
+    fraction = shift & 4095
+    sign = "negative" if shift < 0 else "positive"
+    nearest, floor = (shift + 2048) >> 12, shift >> 12
+    marks = set()
+    if fraction == 2048:
+        marks.add(f"{axis}: {sign}, exactly a half")
+    elif fraction > 2048:
+        marks.add(f"{axis}: {sign}, bit 11 set")
+    elif fraction:
+        marks.add(f"{axis}: {sign}, bit 11 clear")
+    if floor == high - 1 and nearest == high:
+        marks.add(f"{axis}: rounds up to the upper clamp")
+    if floor == high and nearest == high + 1:
+        marks.add(f"{axis}: rounds over the upper clamp")
+    if floor == low and nearest == low + 1:
+        marks.add(f"{axis}: rounds up from the lower clamp")
+    if floor == low - 1 and nearest == low:
+        marks.add(f"{axis}: rounds up from under the lower clamp")
+    return marks
+
+
+ROUNDING_MARKS = {f"{axis}: {mark}" for axis in ("sx", "sy") for mark in
+                  [f"{sign}, {kind}" for sign in ("positive", "negative")
+                   for kind in ("exactly a half", "bit 11 set", "bit 11 clear")]
+                  + ["rounds up to the upper clamp", "rounds over the upper clamp",
+                     "rounds up from the lower clamp", "rounds up from under the lower clamp"]}
+
+
+def rounding_row(case, number, pixels, rates, marks):
+    """Sample the rates and send current L2 row number; returns whether its centre differs from the floor's."""
+    model = case.model
+    centre = gyro_centre(rates, model.registers, number)
+    floor = floor_centre(rates, model.registers, number)
+    words = centre_words(model, number, pixels, centre)
+    trial = copy.deepcopy(model)
+    trial.rates = rates
+    given = []
+    for index in range(WIDTH[2] // 2):
+        given += trial.beat(header(TYPE_CURRENT, 2, number), pack_pixels(pixels[2 * index:2 * index + 2]))
+    assert tuple(word[0] for word in given) == words, f"{case.name}: rates {rates}: the model's row is not its centre's"
+    others = {floor} | {(clamp(centre[0] + dx, -128, 127), clamp(centre[1] + dy, -1, 2))
+                        for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1))}
+    for other in sorted(others - {centre}):
+        assert centre_words(model, number, pixels, other) != words, \
+            f"{case.name}: rates {rates}: centre {other} gives the same flow words as {centre}"
+    shift_x, shift_y = gyro_shifts(rates, model.registers, number)
+    marks |= rounding_marks("sx", shift_x, -128, 127) | rounding_marks("sy", shift_y, -1, 2)
+    case.sample(*rates)
+    case.row(TYPE_CURRENT, 2, number, pixels)
+    return centre != floor
+
+
+def run_rounding():
+    case = Case("rounding", 22)
+    case.ready(READY_RANDOM, percent=10)
+    case.feat(10, 2)
+    width = WIDTH[2]
+    zero = np.zeros((width, 8), dtype=np.int64)
+    window = case.rng.integers(-128, 128, (ROUNDING_ROWS, width, 8))
+    marks = set()
+    rows = differ = 0
+    first = ROUNDING_ROW - 5
+    last = ROUNDING_ROW + 5
+    for index, (gains, rate_list) in enumerate(ROUNDING_FRAMES):
+        rate_list = list(rate_list)
+        if index == len(ROUNDING_FRAMES) - 1:
+            for _ in range(ROUNDING_RANDOM):
+                rate_list.append((int(case.rng.integers(-12288, 16384)), int(case.rng.integers(-32768, 32768)),
+                                  int(case.rng.integers(-131, 131))))
+        case.registers(gain_x=gains[0], gain_y=gains[1], gain_roll=gains[2], rows=ROUNDING_ROWS)
+        case.frame_start()
+        for number in range(first, last + 1):
+            case.row(TYPE_PREVIOUS, 2, number, window[number])
+        for position, rates in enumerate(rate_list):
+            pixels = zero if position % 2 == 0 else case.rng.integers(-128, 128, (width, 8))
+            differ += rounding_row(case, ROUNDING_ROW, pixels, rates, marks)
+            rows += 1
+        case.drain()
+
+    # row 0 of a one-row frame: the roll term, a negative gain, all-zero features
+    gains, rate_list = ROUNDING_ROLL
+    case.registers(gain_x=gains[0], gain_y=gains[1], gain_roll=gains[2], rows=1)
+    case.frame_start()
+    case.row(TYPE_PREVIOUS, 2, 0, window[0])
+    for rates in rate_list:
+        differ += rounding_row(case, 0, zero, rates, marks)
+        rows += 1
+    case.drain()
+
+    # rows of one or two beats back to back, each closed before its centre could be done, so that a
+    # row that took the centre of a row before it would show
+    gains, rates, numbers = ROUNDING_SHORT
+    case.registers(gain_x=gains[0], gain_y=gains[1], gain_roll=gains[2], rows=4)
+    case.sample(*rates)
+    case.frame_start()
+    for number in range(4):
+        case.row(TYPE_PREVIOUS, 2, number, window[number])
+    centres = [gyro_centre(rates, case.model.registers, number) for number in numbers]
+    assert all(centres[index] not in centres[max(0, index - 2):index] for index in range(len(centres))), \
+        f"{case.name}: a short row has the centre of one of the two rows before it"
+    for index, number in enumerate(numbers):
+        case.row(TYPE_CURRENT, 2, number, zero, count=1 + index % 2)
+        rows += 1
+    case.drain()
+    case.config(ADDR_STATUS_CLEAR, 0x2)
+    case.end()
+
+    missing = ROUNDING_MARKS - marks
+    assert not missing, f"{case.name}: no row for {sorted(missing)}"
+    print(f"rounding: {rows} L2 rows, {differ} with another centre than the floor's")
+    return case
+
+
 RUNS = [run_workload, run_stalls, run_frames, run_faults, run_config, run_order, run_core_reset,
-        run_fab_reset, run_both_resets, run_gyro, run_reset_sweep]
+        run_fab_reset, run_both_resets, run_gyro, run_reset_sweep, run_rounding]
 
 
 def main():
