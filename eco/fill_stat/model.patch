diff -ruN a/model/cwf_model.py b/model/cwf_model.py
--- a/model/cwf_model.py
+++ b/model/cwf_model.py
@@ -23,6 +23,7 @@
 GEOMETRY = 0x04
 WEIGHT0 = 0x08
 STATUS = 0x10
+FILLSTAT = 0x11
 
 ID_VALUE = 0x43574631
 
@@ -74,6 +75,7 @@
     def core_reset(self):
         self.programmed = self._reset_values()
         self.committed = dict(self.programmed)
+        self.fill_stat = 0
 
     def register_reset(self):
         # the register-port reset touches no configuration state
@@ -113,12 +115,18 @@
         if mask is not None:
             self.programmed[address] = data & mask
 
+    def tile_sent(self, result):
+        """The last beat of a tile is accepted at the output."""
+        self.fill_stat = result.fill_stat
+
     def read(self, address, status=0):
         address &= 0xFF
         if address == ID:
             return ID_VALUE
         if address == STATUS:
             return status
+        if address == FILLSTAT:
+            return self.fill_stat & 0x7FF
         if self._field_mask(address) is not None:
             return self.programmed[address]
         return 0
@@ -277,6 +285,11 @@
         self.cr = cr
         self.valid = valid
 
+    @property
+    def fill_stat(self):
+        """Pixels that leave with the neutral chroma, inside the geometry or not."""
+        return int((~self.valid).sum())
+
 
 def process_tile(tile, tile_set):
     """Full function of one tile; holes[p] counts holes inside the picture after pass p (holes[0] after the warp)."""
@@ -307,6 +320,7 @@
         tile_set = registers.tile_set()
         tile_sets.append(tile_set)
         results.append(process_tile(tile, tile_set))
+        registers.tile_sent(results[-1])
     return results, tile_sets
 
 
@@ -402,11 +416,25 @@
     return results, tile_sets, expected
 
 
+def fill_stat_mismatches(results, path):
+    """Compares each tile's FILLSTAT with a count file; returns the mismatching tiles as text."""
+    counts = read_hex(path)
+    problems = []
+    if len(counts) != len(results):
+        problems.append(f"{len(counts)} counts for {len(results)} tiles")
+    for index, (result, count) in enumerate(zip(results, counts)):
+        if count != result.fill_stat:
+            problems.append(f"tile {index} FILLSTAT {count}, model {result.fill_stat}")
+    return problems
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Tenon-CWF reference model")
     commands = parser.add_subparsers(dest="command", required=True)
     check = commands.add_parser("check", help="recompute case directories and compare with their out.hex")
     check.add_argument("cases", nargs="+")
+    check.add_argument("--fill-stat", metavar="DIR",
+                       help="also compare DIR/NAME/fill_stat.hex for every case NAME that has one there")
     show = commands.add_parser("holes", help="print holes after the warp and after each pass")
     show.add_argument("cases", nargs="+")
     commands.add_parser("reset-values", help="print the register reset values")
@@ -414,7 +442,7 @@
 
     if arguments.command == "reset-values":
         state = Registers()
-        for address in (ID, COMMIT, PASSES, NEUTRAL, GEOMETRY) + tuple(range(WEIGHT0, WEIGHT0 + 8)) + (STATUS,):
+        for address in (ID, COMMIT, PASSES, NEUTRAL, GEOMETRY) + tuple(range(WEIGHT0, WEIGHT0 + 8)) + (STATUS, FILLSTAT):
             print(f"0x{address:02X} 0x{state.read(address):08X}")
         return 0
 
@@ -425,13 +453,29 @@
         if arguments.command == "holes":
             for index, (result, tile_set) in enumerate(zip(results, tile_sets)):
                 print(f"{name} tile {index} passes {tile_set.passes} holes {' '.join(map(str, result.holes))} "
-                      f"zero weight sums {' '.join(map(str, result.blocked))}")
+                      f"zero weight sums {' '.join(map(str, result.blocked))} fill_stat {result.fill_stat}")
             continue
         beats = [beat for result in results for beat in result.beats]
         mismatches = sum(1 for got, want in zip(beats, expected) if got != want)
         mismatches += abs(len(beats) - len(expected))
         print(f"{name}: {len(results)} tiles, {mismatches} mismatching beats")
         failures += mismatches != 0
+
+        count_files = []
+        if os.path.exists(os.path.join(directory, "fill_stat.hex")):
+            count_files.append(os.path.join(directory, "fill_stat.hex"))
+        if arguments.fill_stat:
+            count_files.append(os.path.join(arguments.fill_stat, name, "fill_stat.hex"))
+        for path in count_files:
+            if not os.path.exists(path):
+                print(f"{name}: no FILLSTAT count file {path}")
+                failures += 1
+                continue
+            problems = fill_stat_mismatches(results, path)
+            print(f"{name}: {path}: {len(problems)} FILLSTAT mismatches")
+            for problem in problems:
+                print(f"  {problem}")
+            failures += bool(problems)
     return 1 if failures else 0
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -304,10 +304,10 @@
         self.registers.write(address, data)
         self.writes.append((before_tile, address, data & 0xFFFFFFFF))
 
-    def program(self, before_tile, tile_set, commit=True):
+    def program(self, before_tile, tile_set, commit=True, every=False):
         addresses = [model.PASSES, model.NEUTRAL, model.GEOMETRY] + [model.WEIGHT0 + i for i in range(8)]
         for address, value in zip(addresses, tile_set.words()):
-            if self.registers.read(address) != value:
+            if every or self.registers.read(address) != value:
                 self.write(before_tile, address, value)
         if commit:
             self.write(before_tile, model.COMMIT, 1)
@@ -470,6 +470,65 @@
     return tiles, programmer.writes, 0
 
 
+# FILLSTAT cases, run after a base case in the same bench run, so they program every register
+
+def case_update_cycle():
+    """Two tiles at a 1 x 1 geometry whose counts differ in every bit: 1,024 (nothing lands) and 1,023."""
+    rng = np.random.default_rng(1101)
+    tiles = [marked_tile(rng, shift_all_out()), marked_tile(rng, np.zeros((ROWS, SOURCE_COLUMNS), dtype=np.int64))]
+    programmer = Programmer()
+    programmer.program(0, model.TileSet(passes=1, col_limit=1, row_limit=1), every=True)
+    return tiles, programmer.writes, 0
+
+
+def case_one_pass():
+    """One-pass tiles with holes in their first and last rows, each with its own count."""
+    rng = np.random.default_rng(1102)
+    programmer = Programmer()
+    tiles = []
+    geometries = ((57, 16), (60, 13), (64, 16), (45, 16), (64, 16), (31, 15), (63, 16), (50, 9))
+    for index, (columns, rows) in enumerate(geometries):
+        if index == 2:
+            tiles.append(marked_tile(rng, shift_all_out()))
+        elif index == 4:
+            tiles.append(marked_tile(rng, np.full((ROWS, SOURCE_COLUMNS), 255, dtype=np.int64)))
+        else:
+            tiles.append(random_scene(rng))
+        programmer.program(index, model.TileSet(passes=1, neutral_cb=200 + 50 * index, neutral_cr=800 - 50 * index,
+                                                weights=smooth_weights(), col_limit=columns, row_limit=rows),
+                           every=index == 0)
+    return tiles, programmer.writes, 0
+
+
+FILL_STAT_BUILDERS = {
+    "update_cycle": case_update_cycle,
+    "one_pass": case_one_pass,
+}
+
+
+def write_fill_stat(name, results):
+    directory = os.path.join(CASES, name)
+    os.makedirs(directory, exist_ok=True)
+    with open(os.path.join(directory, "fill_stat.hex"), "w") as handle:
+        handle.write(GENERATOR_LINE)
+        handle.write("// per tile: FILLSTAT after its last beat\n")
+        handle.write(hex_lines([result.fill_stat for result in results], 11))
+
+
+def check_fill_stat(name, results):
+    """The bench relies on these counts: a read that mixes two of them must match neither."""
+    counts = [result.fill_stat for result in results]
+    if name == "update_cycle" and counts != [1024, 1023]:
+        raise SystemExit(f"update_cycle counts {counts}, expected 1024 and 1023")
+    if name == "one_pass":
+        if len(set(counts)) != len(counts) or 0 not in counts or 1024 not in counts:
+            raise SystemExit(f"one_pass counts {counts} are not distinct or miss 0 or 1024")
+        for index, result in enumerate(results):
+            holes = ~result.valid
+            if counts[index] and not (holes[0].any() and holes[-1].any()):
+                raise SystemExit(f"one_pass tile {index} has no hole in its first or last row")
+
+
 def check_coverage(name, results):
     """The fill must be exercised: every fill pass of the workload fills pixels, every fill case has holes."""
     if name == "workload":
@@ -495,12 +554,32 @@
 }
 
 
+def write_fill_stat_cases(names):
+    for name in names:
+        if name in FILL_STAT_BUILDERS:
+            tiles, writes, flags = FILL_STAT_BUILDERS[name]()
+            results, _ = write_case(name, tiles, writes, flags)
+            check_fill_stat(name, results)
+        else:
+            tiles, writes, _ = CASE_BUILDERS[name]()
+            results, _ = model.run_sequence(tiles, writes)
+        write_fill_stat(name, results)
+        print(f"{name}: FILLSTAT {' '.join(str(result.fill_stat) for result in results)}")
+    return 0
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="write the testbench vectors")
     parser.add_argument("cases", nargs="*", help="case names (default: all)")
     parser.add_argument("--out", help="folder to write the cases in (default: tests/cases)")
+    parser.add_argument("--fill-stat", action="store_true",
+                        help="write the FILLSTAT counts of every case and the FILLSTAT cases instead "
+                             "(default folder: tests/cases/fill_stat)")
     arguments = parser.parse_args(argv)
     global CASES
+    if arguments.fill_stat:
+        CASES = arguments.out or os.path.join(CASES, "fill_stat")
+        return write_fill_stat_cases(arguments.cases or list(CASE_BUILDERS) + list(FILL_STAT_BUILDERS))
     if arguments.out:
         CASES = arguments.out
     names = arguments.cases or list(CASE_BUILDERS)
diff -ruN a/model/test_cwf_model.py b/model/test_cwf_model.py
--- a/model/test_cwf_model.py
+++ b/model/test_cwf_model.py
@@ -335,6 +335,122 @@
     assert [tile_set.passes for tile_set in tile_sets] == [1, 1, 2]
 
 
+# fill statistics
+
+def neutral_pixels(result, tile_set):
+    """Output pixels that carry the neutral Cb and Cr, read back from the beats."""
+    count = 0
+    for beat in result.beats:
+        for k in range(2):
+            pixel = (beat >> (30 * k)) & ((1 << 30) - 1)
+            count += ((pixel >> 10) & 0x3FF, (pixel >> 20) & 0x3FF) == (tile_set.neutral_cb, tile_set.neutral_cr)
+    return count
+
+
+def test_fill_stat_extremes_and_geometry():
+    # nothing lands (columns 0 to 63 shift out, the apron stays east of the tile), then everything lands
+    nothing = np.zeros((ROWS, SOURCE_COLUMNS), dtype=np.int64)
+    nothing[:, :COLUMNS] = 255
+    assert model.process_tile(marked_input(nothing), model.TileSet()).fill_stat == 1024
+    assert model.process_tile(marked_input(0), model.TileSet()).fill_stat == 0
+
+    # pixels outside the geometry leave as holes and count
+    for columns, rows in ((40, 11), (1, 1), (64, 15), (63, 16)):
+        result = model.process_tile(marked_input(0), model.TileSet(col_limit=columns, row_limit=rows))
+        assert result.fill_stat == 1024 - columns * rows, (columns, rows)
+
+
+def test_fill_stat_counts_only_holes_left_by_the_last_pass():
+    # a four-column gap in row 7: one pass fills its two ends, the second pass the middle
+    disparity = np.zeros((ROWS, SOURCE_COLUMNS), dtype=np.int64)
+    disparity[7, 20:24] = 255
+    tile = marked_input(disparity)
+    counts = [model.process_tile(tile, model.TileSet(passes=passes)).fill_stat for passes in (1, 2, 3)]
+    assert counts == [0, 0, 0]
+
+    # the same gap over every row, so only rows above and below are missing: one pass leaves the inner two
+    # columns, since their neighbors are all holes at the start of the pass
+    disparity[:, 20:24] = 255
+    tile = marked_input(disparity)
+    counts = [model.process_tile(tile, model.TileSet(passes=passes)).fill_stat for passes in (1, 2, 3)]
+    assert counts == [2 * ROWS, 0, 0]
+
+    # a zero weight sum keeps a hole to the end: every neighbor is too far in luma for a nonzero weight
+    luma = np.full((ROWS, COLUMNS), 100)
+    luma[3, 10] = 1000
+    disparity = np.zeros((ROWS, SOURCE_COLUMNS), dtype=np.int64)
+    disparity[3, 10] = 255
+    weights = [32] + [0] * 31
+    result = model.process_tile(marked_input(disparity, luma), model.TileSet(passes=3, weights=weights))
+    assert result.blocked == [1, 1, 1] and result.fill_stat == 1
+
+
+def test_fill_stat_matches_neutral_pixels_at_the_output():
+    # (5, 5) is no marked chroma and no mean of marked chroma, since every Cr there is at least 7
+    rng = np.random.default_rng(7)
+    for passes in (1, 2, 3):
+        disparity = rng.integers(0, 256, size=(ROWS, SOURCE_COLUMNS))
+        luma = rng.integers(0, 1024, size=(ROWS, COLUMNS))
+        tile_set = model.TileSet(passes=passes, neutral_cb=5, neutral_cr=5, col_limit=50, row_limit=13)
+        result = model.process_tile(marked_input(disparity, luma), tile_set)
+        assert 0 < result.fill_stat < 1024
+        assert neutral_pixels(result, tile_set) == result.fill_stat
+
+
+def test_fill_stat_register():
+    registers = model.Registers()
+    assert registers.read(model.FILLSTAT) == 0
+
+    nothing = np.zeros((ROWS, SOURCE_COLUMNS), dtype=np.int64)
+    nothing[:, :COLUMNS] = 255
+    registers.tile_sent(model.process_tile(marked_input(nothing), model.TileSet()))
+    assert registers.read(model.FILLSTAT) == 0x400
+
+    # read only, and the register-port reset leaves it
+    registers.write(model.FILLSTAT, 0xFFFFFFFF)
+    registers.register_reset()
+    assert registers.read(model.FILLSTAT) == 0x400
+
+    registers.tile_sent(model.process_tile(marked_input(0), model.TileSet(col_limit=1, row_limit=1)))
+    assert registers.read(model.FILLSTAT) == 0x3FF
+    registers.core_reset()
+    assert registers.read(model.FILLSTAT) == 0
+
+
+def test_fill_stat_through_a_sequence():
+    # the pass count and geometry of each tile come from its own committed set
+    tiles = [marked_input(0) for _ in range(3)]
+    writes = [(0, model.GEOMETRY, 40 | (11 << 8)), (0, model.COMMIT, 1), (1, model.GEOMETRY, 0),
+              (2, model.GEOMETRY, 2 | (3 << 8)), (2, model.COMMIT, 1)]
+    results, _ = model.run_sequence(tiles, writes)
+    assert [result.fill_stat for result in results] == [584, 584, 1018]
+
+
+def test_bad_fill_stat_file_is_caught():
+    import tempfile
+
+    import gen_cases
+
+    with tempfile.TemporaryDirectory() as folder:
+        gen_cases.CASES = folder
+        gen_cases.write_fill_stat_cases(["update_cycle"])
+        case = os.path.join(folder, "update_cycle")
+        assert model.main(["check", case]) == 0
+
+        path = os.path.join(case, "fill_stat.hex")
+        with open(path) as handle:
+            lines = handle.readlines()
+        assert lines[-1].strip() == "3ff"
+        lines[-1] = "3fe\n"
+        with open(path, "w") as handle:
+            handle.writelines(lines)
+        assert model.main(["check", case]) == 1
+
+        # a missing count file fails too
+        os.remove(path)
+        assert model.main(["check", case, "--fill-stat", folder]) == 1
+
+
 if __name__ == "__main__":
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
     for test in tests:
