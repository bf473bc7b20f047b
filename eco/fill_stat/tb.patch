diff -ruN a/tb/tenon_cwf_tb.sv b/tb/tenon_cwf_tb.sv
--- a/tb/tenon_cwf_tb.sv
+++ b/tb/tenon_cwf_tb.sv
@@ -12,6 +12,7 @@
   localparam int TILE_CYCLES_GOAL = 1550;
   localparam int PT_LATENCY = 2;
   localparam logic [31:0] ID_VALUE = 32'h43574631;
+  localparam int FILL_STAT_MAX = 1024;
 
   // framing events counted by STATUS for each injected fault
   localparam int FRAMING_LUMA_SKIP = 1;
@@ -109,6 +110,7 @@
   string test_name = "workload";
   string case_name = "";
   string cases_dir = "tests/cases";
+  string fill_stat_dir = "tests/cases/fill_stat";
   int unsigned seed = 1;
   int unsigned random_state = 32'h1234_5678;
 
@@ -136,10 +138,15 @@
   logic [60:0] pix_mem [0:MAX_TILES*COLOR_BEATS-1];
   logic [60:0] out_mem [0:MAX_TILES*OUT_BEATS-1];
   logic [55:0] regs_mem [0:MAX_WRITES-1];
+  logic [11:0] fill_stat_mem [0:MAX_TILES-1];
   int case_tiles = 0;
   int case_writes = 0;
   bit case_reset_only = 1'b0;
 
+  // a FILLSTAT case run after the main case, its tiles repeated as needed
+  int append_first = NO_LIMIT;
+  int append_tiles = 1;
+
   // reset bookkeeping
   int core_low_edges = 0;
   int core_high_edges = 100;
@@ -202,7 +209,10 @@
   longint out_transfers = 0;
   longint out_first_cycle [int];
   longint out_last_cycle [int];
+  real out_last_time [int];
   int mismatch_prints = 0;
+  bit hold_last = 1'b0;
+  longint release_cycle = -1;
 
   // samples taken a quarter period ahead of each clk edge
   bit sample_luma_fire = 1'b0;
@@ -229,6 +239,17 @@
   int framing_expected = 0;
   longint last_progress = 0;
 
+  // FILLSTAT: every value it has held, numbered by change, and where each read's window starts and ends
+  logic [10:0] fill_stat_history [int];
+  int fill_stat_changes = 0;
+  int fill_stat_change_of_tile [int];
+  int reg_request_change = 0;
+  int reg_ack_change = 0;
+  bit fill_stat_due = 1'b0;
+  bit fill_stat_watching = 1'b0;
+  int fill_stat_read_tiles = 0;
+  int fill_stat_exact_tiles = 0;
+
   // random numbers, independent of the simulator's generator
   function automatic int unsigned next_random();
     random_state ^= random_state << 13;
@@ -329,9 +350,34 @@
 
   // vector access
   function automatic int data_tile(int tile);
+    if (tile >= append_first)
+      return append_first + (tile - append_first) % append_tiles;
     return case_reset_only ? tile % case_tiles : tile;
   endfunction
 
+  function automatic void fill_stat_set(logic [10:0] value);
+    fill_stat_changes++;
+    fill_stat_history[fill_stat_changes] = value;
+  endfunction
+
+  // a read returns one value that FILLSTAT held between its request and its acknowledge, never a mix
+  function automatic bit fill_stat_held(logic [31:0] value, int first, int last);
+    if (value[31:11] != 21'd0)
+      return 1'b0;
+    for (int change = first; change <= last; change++)
+      if (fill_stat_history[change] == value[10:0])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic string fill_stat_values(int first, int last);
+    string text;
+    text = "";
+    for (int change = first; change <= last; change++)
+      text = {text, change == first ? "" : " or ", $sformatf("%0d", fill_stat_history[change])};
+    return text;
+  endfunction
+
   function automatic logic [60:0] expected_beat(int tile, int beat);
     return out_mem[data_tile(tile) * OUT_BEATS + beat];
   endfunction
@@ -372,6 +418,7 @@
       committed[address] = reset_value(8'(address));
     end
     framing_expected = 0;
+    fill_stat_set(11'd0);
   endfunction
 
   function automatic void model_write(logic [7:0] address, logic [31:0] data);
@@ -388,6 +435,8 @@
       return ID_VALUE;
     if (address == 8'h10)
       return {16'd0, 16'(framing_expected)};
+    if (address == 8'h11)
+      return {21'd0, fill_stat_history[fill_stat_changes]};
     if (field_mask(address) != 0)
       return programmed[address[3:0]];
     return 32'd0;
@@ -488,6 +537,9 @@
     out_beat++;
     if (out_beat == OUT_BEATS) begin
       out_last_cycle[out_tile] = cycle;
+      out_last_time[out_tile] = $realtime;
+      fill_stat_set(fill_stat_mem[data_tile(out_tile)][10:0]);
+      fill_stat_change_of_tile[tiles_out] = fill_stat_changes;
       out_done_tile = out_tile;
       out_tile = -1;
       out_beat = 0;
@@ -667,6 +719,8 @@
     drive_luma();
     drive_pix();
     out_ready = out_rate >= 100 ? 1'b1 : chance(out_rate);
+    if (hold_last && out_valid && out_last)
+      out_ready = cycle == release_cycle;
     drive_pass_through();
     #(period / 2.0);
     sample_outputs();
@@ -793,6 +847,7 @@
     reg_wdata = write ? data : next_random();
     reg_req = 1'b1;
     reg_request_time = $realtime;
+    reg_request_change = fill_stat_changes;
     -> reg_request_raised;
 
     // acknowledge
@@ -821,6 +876,7 @@
     completed = 1'b1;
     read_data = reg_rdata;
     reg_ack_time = $realtime;
+    reg_ack_change = fill_stat_changes;
 
     // release; the block captured the request, so the bus may change now
     reg_req = 1'b0;
@@ -860,6 +916,11 @@
       fail($sformatf("read of register %02h did not complete", address));
       return;
     end
+    if (address == 8'h11) begin
+      if (!fill_stat_held(value, reg_request_change, reg_ack_change))
+        fail($sformatf("FILLSTAT read %08h, expected %s", value, fill_stat_values(reg_request_change, reg_ack_change)));
+      return;
+    end
     want = model_read(address);
     mask = 32'hFFFF_FFFF;
     if (address == 8'h10) begin
@@ -877,20 +938,26 @@
   endtask
 
   // the model's register writes, each completed before the tile it is for
-  task automatic play_case_writes(bit read_back);
+  task automatic play_case_writes(bit read_back, int first = 0);
     int write_tile;
     logic [7:0] address;
     logic [31:0] data;
-    regs_ready_tile = case_writes > 0 ? int'(regs_mem[0][55:40]) - 1 : NO_LIMIT;
-    for (int i = 0; i < case_writes; i++) begin
+    regs_ready_tile = case_writes > first ? int'(regs_mem[first][55:40]) - 1 : NO_LIMIT;
+    for (int i = first; i < case_writes; i++) begin
       write_tile = int'(regs_mem[i][55:40]);
       address = regs_mem[i][39:32];
       data = regs_mem[i][31:0];
-      if (i > 0 && write_tile < int'(regs_mem[i-1][55:40]))
+      if (i > first && write_tile < int'(regs_mem[i-1][55:40]))
         fail("regs.hex is not in tile order");
       if (write_tile > 0)
         wait (luma_started_tile >= write_tile - 1);
+
+      // a FILLSTAT read after a tile goes first
+      while (fill_stat_due)
+        tick();
       reg_write_model(address, data);
+      while (fill_stat_due)
+        tick();
       if (read_back)
         reg_read_check(address);
       regs_ready_tile = i + 1 < case_writes ? int'(regs_mem[i+1][55:40]) - 1 : NO_LIMIT;
@@ -922,12 +989,66 @@
         fail($sformatf("case %s: tile %0d framing in the vectors is not as the model writes it", case_name, tile));
         finish_bench();
       end
+    load_fill_stat(case_name, 0, case_tiles);
     if (case_reset_only)
       $display("case %s: %0d tiles with the default settings, repeated as needed", case_name, case_tiles);
     else
       $display("case %s: %0d tiles, %0d register writes", case_name, case_tiles, case_writes);
   endtask
 
+  // FILLSTAT of each tile; a count over 1,024 marks a line that the file did not give
+  task automatic load_fill_stat(string name, int first, int count);
+    string path;
+    path = {fill_stat_dir, "/", name, "/fill_stat.hex"};
+    for (int tile = first; tile < first + count; tile++)
+      fill_stat_mem[tile] = 12'hFFF;
+    $readmemh(path, fill_stat_mem, first, first + count - 1);
+    for (int tile = first; tile < first + count; tile++)
+      if (fill_stat_mem[tile] > 12'(FILL_STAT_MAX)) begin
+        fail($sformatf("%s: no FILLSTAT count for tile %0d", path, tile - first));
+        finish_bench();
+      end
+  endtask
+
+  // the vectors of a FILLSTAT case after those of the main case; returns the index of its first write
+  task automatic append_case(string name, output int first_write);
+    string path;
+    logic [31:0] meta [0:2];
+    int tiles;
+    int writes;
+    path = {fill_stat_dir, "/", name, "/"};
+    meta[0] = 32'd0;
+    $readmemh({path, "meta.hex"}, meta);
+    tiles = int'(meta[0]);
+    writes = int'(meta[1]);
+    if (case_reset_only || tiles < 1 || case_tiles + tiles > MAX_TILES || case_writes + writes > MAX_WRITES) begin
+      fail($sformatf("case %s: %0d tiles and %0d writes do not fit after case %s", name, tiles, writes, case_name));
+      finish_bench();
+    end
+    append_first = case_tiles;
+    append_tiles = tiles;
+    first_write = case_writes;
+    $readmemh({path, "luma.hex"}, luma_mem, case_tiles * LUMA_BEATS, (case_tiles + tiles) * LUMA_BEATS - 1);
+    $readmemh({path, "pix.hex"}, pix_mem, case_tiles * COLOR_BEATS, (case_tiles + tiles) * COLOR_BEATS - 1);
+    $readmemh({path, "out.hex"}, out_mem, case_tiles * OUT_BEATS, (case_tiles + tiles) * OUT_BEATS - 1);
+    if (writes > 0)
+      $readmemh({path, "regs.hex"}, regs_mem, case_writes, case_writes + writes - 1);
+    for (int i = case_writes; i < case_writes + writes; i++)
+      regs_mem[i][55:40] = regs_mem[i][55:40] + 16'(case_tiles);
+    for (int tile = 0; tile < tiles; tile++)
+      if (luma_mem[(case_tiles + tile) * LUMA_BEATS][44:40] != {1'b1, 4'(tile)}
+          || pix_mem[(case_tiles + tile) * COLOR_BEATS][60:56] != {1'b1, 4'(tile)}
+          || out_mem[(case_tiles + tile) * OUT_BEATS + OUT_BEATS - 1][60] != 1'b1) begin
+        fail($sformatf("case %s: tile %0d framing in the vectors is not as the model writes it", name, tile));
+        finish_bench();
+      end
+    load_fill_stat(name, case_tiles, tiles);
+    $display("case %s after case %s: %0d tiles from tile %0d, %0d register writes", name, case_name, tiles,
+             case_tiles, writes);
+    case_tiles += tiles;
+    case_writes += writes;
+  endtask
+
   // traffic control
   task automatic streams(int tiles);
     luma_end = tiles * LUMA_BEATS;
@@ -1149,9 +1270,10 @@
     out_rate = 80;
     streams(14);
 
-    // settings programmed but never committed
+    // settings programmed but never committed; no tile has left yet
     reg_write_model(8'h03, 32'h0155_02AA);
     reg_read_check(8'h03);
+    reg_read_check(8'h11);
 
     // core reset after 400 color beats of tile 1, then an access in the first cycle after it
     while (pix_next < COLOR_BEATS + 400)
@@ -1160,8 +1282,10 @@
     reg_read_check(8'h00);
     reg_read_check(8'h03);
     reg_read_check(8'h10, -1, -1);
+    reg_read_check(8'h11);
     wait_tiles_out(2);
     reg_read_check(8'h10, -1, -1);
+    reg_read_check(8'h11);
 
     // register port reset alone, during a write, tiles untouched
     reg_write_model(8'h04, 32'h0000_0B30);
@@ -1185,6 +1309,7 @@
       model_write(8'h03, value);
     reg_read_check(8'h04);
     reg_read_check(8'h00);
+    reg_read_check(8'h11);
     wait_tiles_out(1);
 
     // core reset with luma of tile N half loaded and its first color beat waiting
@@ -1201,6 +1326,7 @@
       fail($sformatf("after the reset with tile %0d half loaded, tile %0d came out, expected tile %0d",
                      tile, out_done_tile, tile + 1));
     reg_read_check(8'h10, -1, -1);
+    reg_read_check(8'h11);
 
     // the same with the first color beat held back until after the reset, so the resync sees a mismatch
     wait_tiles_out(1);
@@ -1218,6 +1344,7 @@
       fail($sformatf("after the reset with tile %0d half loaded and its color held back, tile %0d came out, expected tile %0d",
                      tile, out_done_tile, tile + 1));
     reg_read_check(8'h10, -1, -1);
+    reg_read_check(8'h11);
 
     // core reset asserted with the clock stopped
     ticks(300);
@@ -1229,9 +1356,11 @@
     ticks(CORE_RESET_MIN_CYCLES);
     core_reset_release();
     reg_read_check(8'h02);
+    reg_read_check(8'h11);
 
     drain();
     reg_read_check(8'h10, 0, 0);
+    reg_read_check(8'h11);
     if (tiles_out < 6)
       fail($sformatf("only %0d tiles came out around the resets", tiles_out));
   endtask
@@ -1282,6 +1411,7 @@
     streams(22);
     drain();
     reg_read_check(8'h10, 0, 0);
+    reg_read_check(8'h11);
     if (tiles_out != 11)
       fail($sformatf("%0d tiles came out, expected 11 (0, 2, 4, 6, 8, 10, 12, 14, 18, 20 and 21)", tiles_out));
   endtask
@@ -1421,6 +1551,7 @@
     end
     drain();
     reg_read_check(8'h10, 0, 0);
+    reg_read_check(8'h11);
   endtask
 
   // capture mode: test_mode 1, both domains on clk, resets acting at the next edge
@@ -1442,12 +1573,152 @@
     reg_write_model(8'h04, 32'h0000_0A20);
     reg_reset_pulse(REG_RESET_MIN_CYCLES);
     reg_read_check(8'h04);
+    reg_read_check(8'h11);
     drain();
     reg_read_check(8'h10, 0, 0);
+    reg_read_check(8'h11);
     if (tiles_out < 2)
       fail($sformatf("only %0d tiles came out in capture mode", tiles_out));
   endtask
 
+  // FILLSTAT read after every tile that leaves, ahead of the case's register writes
+  task automatic watch_fill_stat();
+    int tile_count;
+    tile_count = tiles_out;
+    fill_stat_watching = 1'b1;
+    forever begin
+      while (tiles_out == tile_count)
+        tick();
+      fill_stat_due = 1'b1;
+      reg_read_check(8'h11);
+      fill_stat_due = 1'b0;
+      fill_stat_read_tiles++;
+      if (reg_request_change == fill_stat_change_of_tile[tile_count] && reg_ack_change == reg_request_change)
+        fill_stat_exact_tiles++;
+      tile_count++;
+    end
+  endtask
+
+  // every tile's count was read while FILLSTAT held it alone
+  task automatic check_fill_stat_reads();
+    int waited;
+    waited = 0;
+    while (fill_stat_read_tiles < tiles_out && waited < 2000) begin
+      tick();
+      waited++;
+    end
+    if (fill_stat_exact_tiles != tiles_out)
+      fail($sformatf("only %0d of %0d tiles had a FILLSTAT read while it held their count alone",
+                     fill_stat_exact_tiles, tiles_out));
+  endtask
+
+  // back-to-back one-pass tiles under back-pressure, so that the tail of one tile and the head of the next
+  // reach the select stage together, in both buffers
+  task automatic test_one_pass();
+    int first_write;
+    append_case("one_pass", first_write);
+    out_rate = 30;
+    streams(case_tiles);
+    fork
+      play_case_writes(1'b0, first_write);
+    join_none
+    drain();
+    if (tiles_out != case_tiles)
+      fail($sformatf("%0d of %0d tiles came out with the one-pass tiles", tiles_out, case_tiles));
+  endtask
+
+  // FILLSTAT read around the cycle in which it changes. The last beat of each tile waits, and is accepted
+  // a number of cycles after the read's request that grows from tile to tile. The read must return the old
+  // or the new count, the new one only while the acceptance comes early enough, and the old one whenever
+  // the acknowledge came first.
+  task automatic test_fill_stat_update();
+    int first_write;
+    int offsets [$];
+    int tile;
+    int first_old;
+    int last_new;
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    bit completed;
+    for (int offset = 1; offset <= 24; offset++)
+      offsets.push_back(offset);
+    offsets.push_back(40);
+    offsets.push_back(70);
+    offsets.push_back(110);
+
+    append_case("update_cycle", first_write);
+    streams(append_first + offsets.size() + 1);
+    fork
+      play_case_writes(1'b0, first_write);
+    join_none
+
+    first_old = -1;
+    last_new = -1;
+    hold_last = 1'b1;
+    foreach (offsets[i]) begin
+      tile = append_first + i;
+      while (!(out_valid && out_last && out_tile == tile))
+        tick();
+      old_value = model_read(8'h11);
+      new_value = {21'd0, fill_stat_mem[data_tile(tile)][10:0]};
+      fork
+        reg_access(1'b0, 8'h11, 32'd0, 1'b0, value, completed);
+        begin
+          @(reg_request_raised);
+          ticks(offsets[i]);
+          release_cycle = cycle;
+        end
+      join
+      while (out_done_tile < tile)
+        tick();
+      if (!completed)
+        fail($sformatf("FILLSTAT read around the last beat of tile %0d did not complete", tile));
+      else if (value != old_value && value != new_value)
+        fail($sformatf("FILLSTAT read %08h with the last beat of tile %0d accepted %0d cycles after the request, expected %0d or %0d",
+                       value, tile, offsets[i], old_value, new_value));
+      else if (value == new_value && reg_ack_time < out_last_time[tile])
+        fail($sformatf("FILLSTAT read the count of tile %0d, %0d, although its last beat was accepted after the acknowledge",
+                       tile, value));
+      else if (value == new_value)
+        last_new = offsets[i];
+      else if (first_old < 0)
+        first_old = offsets[i];
+    end
+    hold_last = 1'b0;
+    $display("FILLSTAT around its update: the new count for acceptance up to %0d cycles after the request, the old one from %0d",
+             last_new, first_old);
+    if (first_old < 0 || last_new < 0)
+      fail("the FILLSTAT reads around the update never returned both the old and the new count");
+    else if (last_new > first_old)
+      fail($sformatf("a FILLSTAT read returned the new count with acceptance %0d cycles after the request, the old one at %0d",
+                     last_new, first_old));
+
+    // core reset while a tile leaves, in either buffer: the holes already counted for it must reach no
+    // later count. The streams stop at the next tile, which starts after the set is written again.
+    for (int cut = 0; cut < 3; cut++) begin
+      tile = luma_next / LUMA_BEATS + 1;
+      streams(tile + 3);
+      luma_pause_at = tile * LUMA_BEATS;
+      pix_pause_at = tile * COLOR_BEATS;
+      while (!(out_tile >= 0 && out_beat >= 100))
+        tick();
+      core_reset_pulse(CORE_RESET_MIN_CYCLES);
+      reg_read_check(8'h11);
+      for (int i = first_write; i < case_writes; i++)
+        reg_write_model(regs_mem[i][39:32], regs_mem[i][31:0]);
+      luma_pause_at = -1;
+      pix_pause_at = -1;
+
+      // one tile after the first cut, so that the second cuts a tile of buffer 1 and the third one of buffer 0
+      repeat (cut == 0 ? 1 : 2) begin
+        wait_tiles_out(1);
+        reg_read_check(8'h11);
+      end
+    end
+    drain();
+  endtask
+
   // watchdog
   initial begin
     longint seen;
@@ -1472,6 +1743,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("fill_stat_cases=%s", fill_stat_dir));
     if (!$value$plusargs("period_ns=%f", period))
       period = 1.0;
     if (test_name == "capture") begin
@@ -1497,20 +1769,35 @@
     load_case();
     power_up();
     last_progress = cycle;
+    case (test_name)
+      "workload", "stalls", "warp_cases", "fill_cases", "registers":
+        fork
+          watch_fill_stat();
+        join_none
+      default: ;
+    endcase
 
     case (test_name)
       "workload": test_workload();
       "stalls": test_stalls();
-      "warp_cases": test_replay(100, 100, 1'b0);
+      "warp_cases": begin
+        test_replay(100, 100, 1'b0);
+        test_one_pass();
+      end
       "fill_cases": test_replay(100, 85, 1'b0);
       "registers": test_registers();
-      "latency": test_latency();
+      "latency": begin
+        test_latency();
+        test_fill_stat_update();
+      end
       "reset_traffic": test_reset_traffic();
       "framing": test_framing();
       "reset_min": test_reset_min();
       "capture": test_capture();
       default: fail($sformatf("no test named %s", test_name));
     endcase
+    if (fill_stat_watching)
+      check_fill_stat_reads();
     finish_bench();
   end
 
