diff --git a/tb/copper_dfe_tb.sv b/tb/copper_dfe_tb.sv
index 3b4f350..2b0a356 100644
--- a/tb/copper_dfe_tb.sv
+++ b/tb/copper_dfe_tb.sv
@@ -18,6 +18,7 @@ module copper_dfe_tb;
   localparam logic [11:0] ADDR_CARRIER0_WORD = 12'h030;
   localparam logic [11:0] ADDR_CARRIER1_WORD = 12'h034;
   localparam logic [11:0] ADDR_COEF_SEL = 12'h038;
+  localparam logic [11:0] ADDR_PILOT_POWER = 12'h03C;
   localparam logic [11:0] ADDR_COEF0 = 12'h400;
   localparam logic [11:0] ADDR_COEF1 = 12'h500;
 
@@ -463,7 +464,7 @@ module copper_dfe_tb;
     logic [31:0] mask;
   } register_t;
 
-  register_t registers [12];
+  register_t registers [13];
 
   task automatic reset_register_model(input logic [31:0] loop_config);
     registers[0] = '{ADDR_CTRL, CTRL_RESET, 32'h00000371};
@@ -478,6 +479,7 @@ module copper_dfe_tb;
     registers[9] = '{ADDR_COEF_SEL, 32'h0, 32'h00000033};
     registers[10] = '{ADDR_ID, ID_VALUE, 32'hFFFFFFFF};
     registers[11] = '{ADDR_SEARCH_RESULT, 32'h0, 32'hFFFF03FF};
+    registers[12] = '{ADDR_PILOT_POWER, 32'h0, 32'hFFFFFFFF};
   endtask
 
   function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
@@ -489,7 +491,7 @@ module copper_dfe_tb;
   endfunction
 
   task automatic check_register_model(input string label);
-    for (int i = 0; i < 12; i++) begin
+    for (int i = 0; i < 13; i++) begin
       expect_register(registers[i].address, registers[i].value, registers[i].mask, label);
     end
   endtask
@@ -677,7 +679,8 @@ module copper_dfe_tb;
     logic [1:0] write_response;
     bit aborted;
     bit write_aborted;
-    logic [11:0] unmapped [8] = '{12'h03C, 12'h040, 12'h3FC, 12'h600, 12'h7F8, 12'hFFC, 12'h006, 12'h402};
+    logic [11:0] unmapped [12] = '{12'h03D, 12'h03E, 12'h03F, 12'h040, 12'h07C, 12'h13C, 12'h3FC, 12'h600, 12'h7F8, 12'hFFC,
+                                   12'h006, 12'h402};
     logic [3:0] strobes [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101};
     logic [31:0] old_word;
     int misses;
@@ -734,10 +737,12 @@ module copper_dfe_tb;
     write_register(ADDR_ID, 32'h12345678);
     write_register(ADDR_IF_WORD_IN_USE, 32'h00123456);
     write_register(ADDR_PEAK_POWER, 32'hFFFFFFFF);
+    write_register(ADDR_PILOT_POWER, 32'hFFFFFFFF);
     check_register_model("after writes to read-only registers");
 
-    // unmapped addresses
-    for (int i = 0; i < 8; i++) begin
+    // unmapped addresses, with the unaligned ones beside PILOT_POWER and two that differ from it in
+    // a bit above the register block
+    for (int i = 0; i < 12; i++) begin
       u_master.read(unmapped[i], data, response, aborted);
       if (aborted || response !== 2'b10 || data !== 32'h0) begin
         fail($sformatf("read of unmapped %03h gave %08h, response %b", unmapped[i], data, response));
@@ -881,7 +886,8 @@ module copper_dfe_tb;
     int file;
     int split;
     string line;
-    case_dir = {"tests/cases/", name};
+    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
+    case_dir = {case_dir, "/", name};
     case_params.delete();
     file = $fopen({case_dir, "/params.txt"}, "r");
     if (file == 0) begin
@@ -1075,6 +1081,13 @@ module copper_dfe_tb;
       soft_reset(bits, 24, 1, u_lane0.EXACT);
       wait_outputs(lane_outputs(), stimulus_pairs + 1000);
     end
+
+    // the same reset while the loop tracks the pilot
+    case (bits)
+      SOFT_RST_CORE: power_in_core_reset();
+      SOFT_RST_BB: power_in_bb_reset();
+      default: power_in_out_reset();
+    endcase
   endtask
 
   task automatic test_pin_reset();
@@ -1117,6 +1130,21 @@ module copper_dfe_tb;
     start_after_pin_reset(0);
     expect_register(ADDR_PILOT_WORD, 32'h0, 32'h00FFFFFF, "write cut off by the pin reset");
     wait_outputs(200, stimulus_pairs);
+
+    // PILOT_POWER tracked with windows of 16, 8 and 2, then cleared by the pin reset and read 0
+    // from the first cycle in which the bus takes a read
+    track_pilot();
+    loss_with_short_window();
+    wait_status_set(TRACKING, 3000, "handover with a window of 2");
+    u_master.idle(20);
+    use_power_band("model_power_w2_", 2);
+    power_burst(40, 30, "tracking with a window of 2");
+    pin_reset(2, 0.3, 8);
+    u_lane0.restart(u_lane0.ZERO);
+    u_lane1.restart(u_lane1.ZERO);
+    first_access_after_pin_reset(ADDR_PILOT_WORD, 32'h0, ADDR_PILOT_POWER, 32'h0);
+    u_master.idle(100);
+    expect_power(32'h0, "after the pin reset");
   endtask
 
   // a disabled lane keeps valid low and then picks up the FIR results where they stand
@@ -1192,6 +1220,432 @@ module copper_dfe_tb;
         || (pair >= parameter_of("gap_first_pair") && pair < parameter_of("gap_end_pair"));
   endfunction
 
+  // PILOT_POWER against the model
+  // The model's loop is behavioural, so the power of a dump is held to the band of the model's
+  // dumps that the case gives (mean and tolerance). Where no dump can occur the value is exact.
+  longint power_mean = 0;
+  longint power_tolerance = -1;
+  int power_window = 16;
+  logic [31:0] power_read;
+  longint power_read_edge;
+
+  task automatic use_power_band(input string prefix, input int window);
+    power_mean = parameter_of({prefix, "mean"});
+    power_tolerance = parameter_of({prefix, "tolerance"});
+    power_window = window;
+  endtask
+
+  // roots of (SI >>> 4)^2 + (SQ >>> 4)^2, each at most 2048 M in magnitude
+  function automatic bit two_squares(input logic [31:0] value, input longint limit);
+    longint rest;
+    longint root;
+    for (longint a = 0; a * a <= longint'(value) && a <= limit; a++) begin
+      rest = longint'(value) - a * a;
+      root = longint'($sqrt(real'(rest)));
+      while (root * root > rest) root--;
+      while ((root + 1) * (root + 1) <= rest) root++;
+      if (root * root == rest && root <= limit) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic bit dump_power(input logic [31:0] value);
+    longint difference;
+    difference = longint'(value) - power_mean;
+    if (difference < 0) difference = -difference;
+    return difference <= power_tolerance && two_squares(value, 2048 * power_window);
+  endfunction
+
+  task automatic read_power();
+    read_register(ADDR_PILOT_POWER, power_read);
+    power_read_edge = u_master.read_sample_edge;
+  endtask
+
+  task automatic expect_power(input logic [31:0] expected, input string label);
+    read_power();
+    if (power_read !== expected) fail($sformatf("%s: PILOT_POWER %0d, expected %0d", label, power_read, expected));
+  endtask
+
+  task automatic expect_dump_power(input string label);
+    read_power();
+    if (!dump_power(power_read)) begin
+      fail($sformatf("%s: PILOT_POWER %0d is no dump of the window %0d within %0d +/- %0d", label, power_read,
+                     power_window, power_mean, power_tolerance));
+    end
+  endtask
+
+  // Back-to-back reads, one every three clk_bb edges, across many dump updates. Every value must be
+  // one dump's power. With a window of 7 or more a value lasts at least two reads, so each must
+  // equal its neighbour before or after, and every change must fall on one grid of M edges, on
+  // which a read sampled at edge e shows the updates of edges before e.
+  logic [31:0] burst_values [$];
+  longint burst_edges [$];
+  bit burst_phase [32];
+
+  task automatic power_burst(input int reads, input int least_changes, input string label);
+    int changes;
+    int phases;
+    burst_values.delete();
+    burst_edges.delete();
+    for (int i = 0; i < reads; i++) begin
+      read_power();
+      burst_values.push_back(power_read);
+      burst_edges.push_back(power_read_edge);
+    end
+    changes = 0;
+    foreach (burst_values[i]) begin
+      if (!dump_power(burst_values[i])) begin
+        fail($sformatf("%s: read %0d gave %0d, no dump of the window %0d within %0d +/- %0d", label, i,
+                       burst_values[i], power_window, power_mean, power_tolerance));
+      end
+      if (i > 0 && burst_values[i] != burst_values[i - 1]) changes++;
+      if (power_window >= 7 && i > 0 && i < reads - 1 && burst_values[i] != burst_values[i - 1]
+          && burst_values[i] != burst_values[i + 1]) begin
+        fail($sformatf("%s: read %0d gave %0d, which neither neighbour shows", label, i, burst_values[i]));
+      end
+    end
+    if (power_window >= 7) begin
+      update_grid();
+      phases = 0;
+      foreach (burst_phase[p]) phases += burst_phase[p];
+      if (phases == 0) fail($sformatf("%s: the changes of PILOT_POWER fall on no grid of %0d edges", label, power_window));
+    end
+    if (changes < least_changes) fail($sformatf("%s: %0d changes in %0d reads, expected at least %0d", label, changes, reads,
+                                                least_changes));
+    $display("%s: %0d reads of PILOT_POWER over %0d clk_bb edges, %0d changes, last %0d", label, reads,
+             burst_edges[reads - 1] - burst_edges[0], changes, burst_values[reads - 1]);
+  endtask
+
+  // phases p of the update grid u = p (mod M) that fit the burst: every change between two reads
+  // has an update edge u with e(i-1) <= u < e(i), and every pair of equal reads before the last
+  // change has none, because two dumps of equal power are unlikely with noise
+  task automatic update_grid();
+    longint first_update;
+    bit change;
+    bit seen;
+    int final_change;
+    final_change = 0;
+    foreach (burst_values[i]) if (i > 0 && burst_values[i] != burst_values[i - 1]) final_change = i;
+    for (int p = 0; p < power_window; p++) begin
+      burst_phase[p] = 1;
+      for (int i = 1; i < burst_values.size(); i++) begin
+        change = burst_values[i] != burst_values[i - 1];
+        first_update = burst_edges[i - 1] + ((longint'(p) - burst_edges[i - 1]) % power_window + power_window) % power_window;
+        seen = first_update < burst_edges[i];
+        if (change && !seen) burst_phase[p] = 0;
+        if (!change && seen && i < final_change) burst_phase[p] = 0;
+      end
+    end
+    for (int p = power_window; p < 32; p++) burst_phase[p] = 0;
+  endtask
+
+  // a CTRL write with a read of PILOT_POWER handshaken in the first cycle after its edge B
+  task automatic write_ctrl_read_power(input logic [31:0] value, input string label);
+    int handshakes;
+    longint effect_edge;
+    handshakes = u_master.write_handshakes;
+    fork
+      write_register(ADDR_CTRL, value);
+      begin
+        wait (u_master.write_handshakes != handshakes);
+        effect_edge = u_master.write_handshake_edge + 1;
+        u_master.idle(1);
+        read_power();
+        if (u_master.read_address_edge != effect_edge + 1) begin
+          fail($sformatf("%s: read handshaken at edge %0d, expected %0d", label, u_master.read_address_edge,
+                         effect_edge + 1));
+        end
+      end
+    join
+  endtask
+
+  // the pilot case from pair 0, searched and tracked with a window of 16
+  task automatic track_pilot();
+    load_case("pilot");
+    u_lane0.restart(u_lane0.IGNORE);
+    u_lane1.restart(u_lane1.IGNORE);
+    stream_offset = 0;
+    next_start = core_edge + 2;
+    write_register(ADDR_IF_WORD, 32'(parameter_of("if_word")));
+    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config_w16")));
+    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w16")));
+    write_register(ADDR_LOSS_COUNT, 32'd8);
+    use_power_band("model_power_w16_", 16);
+    ctrl_value = 32'(parameter_of("track_enable_ctrl"));
+    write_register(ADDR_CTRL, ctrl_value);
+    wait_status_set(TRACKING, 3000, "handover on the pilot");
+    u_master.idle(40);
+    expect_dump_power("tracking the pilot");
+  endtask
+
+  // A loss forced at a window of 8 with LOSS_THRESHOLD at its maximum and LOSS_COUNT at 2. The
+  // two dumps whose power reaches the register from the threshold's edge W on are compared and
+  // lost, and the eight samples in the pipe complete one more dump in SEARCH. So PILOT_POWER
+  // changes last at the third grid edge from W, and holds that dump's power through the search.
+  task automatic loss_with_short_window();
+    longint write_edge;
+    longint first_update;
+    longint tail_update;
+    int final_change;
+    int fitted;
+
+    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config_w8")));
+    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w8")));
+    use_power_band("model_power_w8_", 8);
+    u_master.idle(40);
+    expect_dump_power("tracking with a window of 8");
+    write_register(ADDR_LOSS_COUNT, 32'd2);
+    write_register(ADDR_STATUS, LOSS_EVENT);
+    fork
+      power_burst(36, 4, "loss with a window of 8");
+      begin
+        u_master.idle(24);
+        write_register(ADDR_LOSS_THRESHOLD, 32'hFFFFFFFF);
+        write_edge = u_master.write_effect_edge;
+      end
+    join
+    expect_register(ADDR_STATUS, SEARCHING | LOSS_EVENT, TRACKING | SEARCHING | LOSS_EVENT, "loss with a window of 8");
+
+    final_change = 0;
+    foreach (burst_values[i]) if (i > 0 && burst_values[i] != burst_values[i - 1]) final_change = i;
+    fitted = 0;
+    for (int p = 0; p < 8 && final_change > 0; p++) begin
+      if (!burst_phase[p]) continue;
+      first_update = write_edge + ((longint'(p) - write_edge) % 8 + 8) % 8;
+      tail_update = first_update + 16;
+      if (burst_edges[final_change - 1] <= tail_update && tail_update < burst_edges[final_change]) begin
+        fitted++;
+      end else begin
+        fail($sformatf("PILOT_POWER changed last between edges %0d and %0d, expected at %0d, the third update from the threshold's edge %0d",
+                       burst_edges[final_change - 1], burst_edges[final_change], tail_update, write_edge));
+      end
+    end
+    if (fitted == 0) fail("no update grid fits the loss with a window of 8");
+    if (final_change == 0 || final_change > burst_values.size() - 4) begin
+      fail("PILOT_POWER did not change, or changed too late, in the reads across the loss");
+      return;
+    end
+    $display("loss with a window of 8: threshold at edge %0d, last change between edges %0d and %0d, %0d in SEARCH",
+             write_edge, burst_edges[final_change - 1], burst_edges[final_change], burst_values[final_change]);
+
+    // the search sees the pilot again: the registers for a window of 2 are in place before it ends
+    u_master.idle(200);
+    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING, "search after the loss");
+    expect_power(burst_values[final_change], "PILOT_POWER through the search after the loss");
+    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config_w2")));
+    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w2")));
+    write_register(ADDR_LOSS_COUNT, 32'd8);
+    write_register(ADDR_STATUS, LOSS_EVENT);
+  endtask
+
+  // A CTRL write timed against the update grid of a window of 16, which power_burst has just
+  // found. The loop sees track_enable or a search start one edge after the write, and
+  // soft_rst_core cuts the samples at the write's own edge, so the write lands `missing` samples
+  // before the last sample of a window. That sample is integrated two edges before the grid edge
+  // at which its dump reaches PILOT_POWER.
+  task automatic write_ctrl_on_grid(input logic [31:0] value, input int missing, input bit leaves_track,
+                                    output longint update_edge);
+    int phase;
+    int phases;
+    longint target;
+    phases = 0;
+    phase = 0;
+    for (int p = 0; p < 16; p++) begin
+      if (burst_phase[p]) begin
+        phases++;
+        phase = p;
+      end
+    end
+    if (phases != 1) fail($sformatf("%0d phases of the update grid fit the reads, expected one", phases));
+    update_edge = u_master.edge_count + 12 + missing;
+    update_edge += ((longint'(phase) - update_edge) % 16 + 16) % 16;
+    target = update_edge - 2 - missing - longint'(leaves_track);
+    write_at_edge(ADDR_CTRL, value, target);
+  endtask
+
+  // Reads every three edges after such a write. PILOT_POWER must change exactly as often as the
+  // model's dumps of the same case, once at most and then between the reads around the grid edge,
+  // to a dump's power, and keep the last value to the end of the reads.
+  task automatic power_after_write(input longint update_edge, input string model_key, input int reads,
+                                   input string label, output logic [31:0] last);
+    logic [31:0] previous;
+    longint previous_edge;
+    int changes;
+    int expected;
+    expected = parameter_of(model_key);
+    changes = 0;
+    read_power();
+    if (power_read_edge >= update_edge) fail($sformatf("%s: first read at edge %0d, not before the grid edge %0d", label,
+                                                       power_read_edge, update_edge));
+    for (int i = 1; i < reads; i++) begin
+      previous = power_read;
+      previous_edge = power_read_edge;
+      read_power();
+      if (power_read === previous) continue;
+      changes++;
+      if (previous_edge > update_edge || power_read_edge <= update_edge) begin
+        fail($sformatf("%s: PILOT_POWER changed between edges %0d and %0d, expected at the grid edge %0d", label,
+                       previous_edge, power_read_edge, update_edge));
+      end
+      if (!dump_power(power_read)) begin
+        fail($sformatf("%s: PILOT_POWER %0d is no dump of the window 16 within %0d +/- %0d", label, power_read,
+                       power_mean, power_tolerance));
+      end
+    end
+    if (changes != expected) begin
+      fail($sformatf("%s: PILOT_POWER changed %0d times after the write, the model dumps %0d times (%s)", label, changes,
+                     expected, model_key));
+    end
+    last = power_read;
+    $display("%s: grid edge %0d, %0d changes, model %0d, last %0d", label, update_edge, changes, expected, last);
+  endtask
+
+  // track_enable cleared or a search started in TRACK with `missing` samples of the window to come
+  task automatic exit_near_dump(input logic [31:0] value, input int missing, input string label,
+                                output logic [31:0] last);
+    longint update_edge;
+    power_burst(36, 4, {label, ", grid"});
+    write_ctrl_on_grid(value, missing, 1, update_edge);
+    power_after_write(update_edge, $sformatf("model_exit_dumps_w16_m%0d", missing), 20, label, last);
+    expect_register(ADDR_STATUS, 32'h0, TRACKING | LOSS_EVENT, {label, ", out of TRACK"});
+  endtask
+
+  localparam int LOW_DUMP_MISSING = 15;
+
+  // LOSS_COUNT at 1 and LOSS_THRESHOLD at its maximum from seven edges before the loop sees a
+  // search start, one edge after the last sample of a window. The loop leaves TRACK before that
+  // dump is compared, so the model's keys decide whether a loss and an ignored start may follow.
+  task automatic search_after_low_dump();
+    int phase;
+    int phases;
+    longint update_edge;
+    longint target;
+    string label;
+    label = "search started one edge after a low dump";
+    write_register(ADDR_LOSS_COUNT, 32'd1);
+    write_register(ADDR_STATUS, START_IGNORED | LOSS_EVENT);
+    power_burst(36, 4, {label, ", grid"});
+    phases = 0;
+    phase = 0;
+    for (int p = 0; p < 16; p++) begin
+      if (burst_phase[p]) begin
+        phases++;
+        phase = p;
+      end
+    end
+    if (phases != 1) fail($sformatf("%s: %0d phases of the update grid fit the reads, expected one", label, phases));
+    update_edge = u_master.edge_count + 40;
+    update_edge += ((longint'(phase) - update_edge) % 16 + 16) % 16;
+    target = update_edge - 2 - LOW_DUMP_MISSING - 1;
+    write_at_edge(ADDR_LOSS_THRESHOLD, 32'hFFFFFFFF, target - 6);
+    write_at_edge(ADDR_CTRL, ctrl_value | SEARCH_START, target);
+    u_master.idle(20);
+    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w16")));
+    write_register(ADDR_LOSS_COUNT, 32'd8);
+    expect_register(ADDR_STATUS,
+                    SEARCHING | (parameter_of("model_low_dump_loss_w16") ? LOSS_EVENT : 32'h0)
+                    | (parameter_of("model_low_dump_ignored_w16") ? START_IGNORED : 32'h0),
+                    TRACKING | SEARCHING | LOSS_EVENT | START_IGNORED, label);
+    write_register(ADDR_STATUS, START_IGNORED | LOSS_EVENT);
+  endtask
+
+  task automatic power_in_core_reset();
+    track_pilot();
+    write_register(ADDR_STATUS, LOSS_EVENT);
+    core_hold_near_dump(5);
+    u_master.idle(100);
+    expect_dump_power("tracking after soft_rst_core");
+    core_hold_near_dump(6);
+  endtask
+
+  // soft_rst_core set in TRACK with `missing` samples of the window to come, and held for 300
+  // edges, longer than LOSS_COUNT (8) dumps of 16 samples
+  task automatic core_hold_near_dump(input int missing);
+    logic [31:0] held;
+    longint update_edge;
+    string label;
+    label = $sformatf("soft_rst_core with %0d samples missing", missing);
+    power_burst(36, 4, {label, ", before"});
+    write_ctrl_on_grid(ctrl_value | SOFT_RST_CORE, missing, 0, update_edge);
+    power_after_write(update_edge, $sformatf("model_core_dumps_w16_m%0d", missing), 12, label, held);
+
+    // reads through the hold, which must all give the power that the samples on their way left
+    for (int i = 0; i < 10; i++) begin
+      u_master.idle(30);
+      expect_power(held, {label, ", held past LOSS_COUNT dumps"});
+    end
+    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING | LOSS_EVENT, {label, ", held in TRACK"});
+    write_ctrl_read_power(ctrl_value, "PILOT_POWER after soft_rst_core");
+    if (power_read !== held) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_core, expected %0d", power_read, held));
+    u_master.idle(100);
+    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING | LOSS_EVENT, {label, ", tracking after the release"});
+    expect_dump_power({label, ", after the release"});
+    if (power_read === held) fail({label, ": no dump after the release"});
+  endtask
+
+  task automatic power_in_bb_reset();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit aborted;
+    int polls;
+    logic [31:0] status;
+
+    // a read sampled at the edge that sets soft_rst_bb gives the power before it, and the next 0
+    track_pilot();
+    fork
+      write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
+      u_master.read(ADDR_PILOT_POWER, data, response, aborted);
+    join
+    if (u_master.read_sample_edge != u_master.write_effect_edge) begin
+      fail($sformatf("read sampled at edge %0d, soft_rst_bb set at %0d", u_master.read_sample_edge, u_master.write_effect_edge));
+    end
+    if (aborted || response !== 2'b00 || !dump_power(data)) begin
+      fail($sformatf("PILOT_POWER %0d read at the edge that sets soft_rst_bb, expected the last dump's", data));
+    end
+    expect_power(32'h0, "soft_rst_bb held");
+    u_master.idle(100);
+    expect_power(32'h0, "soft_rst_bb held for 100 cycles");
+
+    // released with track_enable at 1, so a search starts at once; 0 until the first dump
+    write_ctrl_read_power(ctrl_value, "PILOT_POWER after soft_rst_bb");
+    if (power_read !== 32'h0) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_bb", power_read));
+    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING, "search after soft_rst_bb");
+    polls = 0;
+    do begin
+      read_register(ADDR_STATUS, status);
+      read_power();
+      polls++;
+      if (power_read !== 32'h0 && !(status & TRACKING)) begin
+        fail($sformatf("PILOT_POWER %0d before the handover after soft_rst_bb", power_read));
+      end
+    end while (power_read === 32'h0 && polls < 2000);
+    if (!dump_power(power_read)) fail($sformatf("first PILOT_POWER %0d after soft_rst_bb is no dump of the pilot", power_read));
+    $display("PILOT_POWER 0 for %0d polls after soft_rst_bb, then %0d", polls - 1, power_read);
+  endtask
+
+  task automatic power_in_out_reset();
+    logic [31:0] held;
+    track_pilot();
+
+    // both ways out of TRACK that the registers give, on either side of the pipe's reach
+    exit_near_dump(ctrl_value | SEARCH_START, 5, "search started with 5 samples missing", held);
+    wait_status_set(TRACKING, 3000, "handover after the search start");
+    u_master.idle(40);
+    search_after_low_dump();
+    wait_status_set(TRACKING, 3000, "handover after the search start one edge after a low dump");
+    u_master.idle(40);
+    ctrl_value = CTRL_RESET;
+    exit_near_dump(ctrl_value, 4, "track_enable cleared with 4 samples missing", held);
+    if (!dump_power(held)) fail($sformatf("PILOT_POWER %0d after tracking is no dump of the pilot", held));
+    $display("PILOT_POWER %0d through soft_rst_out", held);
+    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_OUT);
+    expect_power(held, "soft_rst_out held");
+    u_master.idle(24);
+    expect_power(held, "soft_rst_out held for 24 cycles");
+    write_ctrl_read_power(ctrl_value, "PILOT_POWER after soft_rst_out");
+    if (power_read !== held) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_out, expected %0d", power_read, held));
+  endtask
+
   task automatic test_drift();
     longint tolerance;
     longint light_return;
@@ -1211,11 +1665,19 @@ module copper_dfe_tb;
     logic [31:0] previous_word;
     longint previous_word_pair;
     logic [31:0] peak;
+    int polls;
+    int tracking_polls;
+    bit handed_over;
+    bit held_known;
+    logic [31:0] held_power;
+    bit burst_done;
+    int power_reads;
 
     load_case("drift");
     $readmemh({case_dir, "/", text_of("true_word_file")}, true_words, 0, stimulus_pairs - 1);
     tolerance = parameter_of("lock_tolerance");
     light_return = parameter_of("light_return_pair");
+    use_power_band("model_track_power_", 16);
     u_lane0.restart(u_lane0.IGNORE);
     u_lane1.restart(u_lane1.IGNORE);
     first_access_after_pin_reset(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")), ADDR_CTRL, CTRL_RESET);
@@ -1233,6 +1695,12 @@ module copper_dfe_tb;
     gap_checked = 0;
     start_done = 0;
     enable_done = 0;
+    polls = 0;
+    tracking_polls = 0;
+    handed_over = 0;
+    held_known = 0;
+    burst_done = 0;
+    power_reads = 0;
     while (current_pair() < stimulus_pairs) begin
       if (!enable_done && current_pair() >= parameter_of("track_enable_pair")) begin
         write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")));
@@ -1302,7 +1770,49 @@ module copper_dfe_tb;
           locked = 0;
         end
       end
+
+      // PILOT_POWER on every fourth poll. Six tracking polls (36 edges) leave room for the first
+      // dump after a handover, and a read in the light is then a dump's power. Outside TRACK the
+      // value stays that of the last dump, which is 0 before the first handover and after the
+      // loss the power of the dump that was lost, below LOSS_THRESHOLD.
+      polls++;
+      tracking_polls = (poll_status & TRACKING) ? tracking_polls + 1 : 0;
+      if (tracking_polls > 0) handed_over = 1;
+      if (polls % 4 == 0) begin
+        read_power();
+        power_reads++;
+        if (!(poll_status & TRACKING)) begin
+          if (!held_known) begin
+            held_known = 1;
+            held_power = power_read;
+            if (!handed_over && power_read !== 32'h0) fail($sformatf("PILOT_POWER %0d before the first handover", power_read));
+            if (loss_seen && power_read >= parameter_of("loss_threshold")) begin
+              fail($sformatf("PILOT_POWER %0d after the loss, not below LOSS_THRESHOLD", power_read));
+            end
+          end else if (power_read !== held_power) begin
+            fail($sformatf("PILOT_POWER changed from %0d to %0d outside TRACK at pair %0d", held_power, power_read,
+                           poll_word_pair));
+            held_power = power_read;
+          end
+        end else begin
+          held_known = 0;
+          if (tracking_polls >= 6 && locked && !dark_at(poll_word_pair) && !dark_at(poll_word_pair - 512)
+              && !dump_power(power_read)) begin
+            fail($sformatf("PILOT_POWER %0d at pair %0d is no dump within %0d +/- %0d", power_read, poll_word_pair,
+                           power_mean, power_tolerance));
+          end
+        end
+      end
+
+      // reads back to back in steady tracking, which meet dump updates
+      if (!burst_done && locked && tracking_polls >= 6 && poll_word_pair > first_lock_pair + 512
+          && poll_word_pair + 1024 < parameter_of("dark_first_pair")) begin
+        burst_done = 1;
+        power_burst(48, 7, "drift, tracking");
+      end
     end
+    $display("%0d reads of PILOT_POWER in the polls", power_reads);
+    if (!burst_done) fail("no back-to-back reads of PILOT_POWER while tracking");
 
     read_register(ADDR_SEARCH_RESULT, data);
     read_register(ADDR_PEAK_POWER, peak);
@@ -1352,9 +1862,13 @@ module copper_dfe_tb;
 
     first_result = 0;
     found_pair = -1;
+    use_power_band("model_track_power_", 16);
     while (found_pair < 0 && current_pair() + stream_offset < light_return + 24576) begin
       poll_loop();
       read_register(ADDR_SEARCH_RESULT, data);
+
+      // no dump since the pin reset until a handover: the power is 0 through the dark searches
+      if (!(poll_status & TRACKING)) expect_power(32'h0, "PILOT_POWER before the first handover");
       if (poll_word[23:0] !== parameter_of("if_word") && !(poll_status & TRACKING)) begin
         fail($sformatf("IF_WORD_IN_USE %06h before any handover", poll_word[23:0]));
       end
@@ -1381,6 +1895,8 @@ module copper_dfe_tb;
       end
       read_register(ADDR_PEAK_POWER, peak);
       if (peak < parameter_of("search_threshold")) fail($sformatf("handover with peak power %08h below the threshold", peak));
+      u_master.idle(40);
+      expect_dump_power("tracking after the dark");
     end
 
     // soft_rst_bb clears the loop and its results, and its release with track_enable at 1 is a
@@ -1390,10 +1906,14 @@ module copper_dfe_tb;
     expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'h000003FF, "search bin in soft_rst_bb");
     expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'hFFFF0000, "miss count in soft_rst_bb");
     expect_register(ADDR_PEAK_POWER, 32'h0, 32'hFFFFFFFF, "PEAK_POWER in soft_rst_bb");
+    expect_power(32'h0, "PILOT_POWER in soft_rst_bb");
     write_register(ADDR_STATUS, START_IGNORED);
-    write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")));
+    write_ctrl_read_power(32'(parameter_of("track_enable_ctrl")), "PILOT_POWER after soft_rst_bb");
+    if (power_read !== 32'h0) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_bb", power_read));
     expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING | START_IGNORED,
                     "search after soft_rst_bb released with track_enable at 1");
+    u_master.idle(200);
+    expect_power(32'h0, "PILOT_POWER in the search after soft_rst_bb");
   endtask
 
   // pilot tone of a given word (per ADC sample) into pairs first to end - 1 of the stimulus
@@ -1409,6 +1929,10 @@ module copper_dfe_tb;
     end
   endtask
 
+  // PILOT_POWER once the loop has left TRACK, which no dump changes until the next handover
+  logic [31:0] idle_power;
+  bit idle_power_known = 0;
+
   // A beat beyond the edge of the drift range is handed over from a search near the edge. Until the
   // first dump the loop word is the coarse word, which is not clamped; every word after it is.
   task automatic clamp_side(input logic [23:0] if_value, input logic [23:0] limit, input bit upper);
@@ -1427,8 +1951,9 @@ module copper_dfe_tb;
       poll_loop();
       if (poll_status & TRACKING) begin
         words.push_back(poll_word[23:0]);
-      end else if (words.size() == 0 && poll_word[23:0] !== if_value) begin
-        fail($sformatf("word in use %06h before the handover, IF_WORD %06h", poll_word[23:0], if_value));
+      end else if (words.size() == 0) begin
+        if (poll_word[23:0] !== if_value) fail($sformatf("word in use %06h before the handover, IF_WORD %06h", poll_word[23:0], if_value));
+        if (idle_power_known) expect_power(idle_power, "PILOT_POWER in the search before the handover");
       end
     end
     read_register(ADDR_SEARCH_RESULT, data);
@@ -1455,6 +1980,10 @@ module copper_dfe_tb;
     u_master.idle(8);
     expect_register(ADDR_STATUS, 32'h0, TRACKING, "tracking after track_enable cleared");
     expect_register(ADDR_IF_WORD_IN_USE, {8'd0, if_value}, 32'h00FFFFFF, "word in use after track_enable cleared");
+    read_power();
+    if (power_read === 32'h0) fail("PILOT_POWER 0 after tracking");
+    idle_power = power_read;
+    idle_power_known = 1;
   endtask
 
   task automatic test_clamp();
@@ -1484,6 +2013,7 @@ module copper_dfe_tb;
     expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search after track_enable cleared");
     wait_status_clear(SEARCHING, 3000, "search with track_enable cleared");
     expect_register(ADDR_IF_WORD_IN_USE, 32'h400000 - 32'd1638400, 32'h00FFFFFF, "word in use after that search");
+    expect_power(idle_power, "PILOT_POWER after a search with track_enable cleared");
 
     // a core soft reset in the capture stops the z samples, and the search waits for them
     write_register(ADDR_CTRL, CTRL_RESET | SEARCH_START);
@@ -1493,6 +2023,7 @@ module copper_dfe_tb;
     write_register(ADDR_CTRL, CTRL_RESET);
     expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search through a core soft reset");
     wait_status_clear(SEARCHING, 3000, "search through a core soft reset");
+    expect_power(idle_power, "PILOT_POWER after a search through a core soft reset");
   endtask
 
   // a full-scale tone at a quarter of the ADC rate, at 45 degrees, lands at DC in both I and Q,
diff --git a/tb/unit/axi_regs_tb.sv b/tb/unit/axi_regs_tb.sv
index 37dc463..3e8ee6c 100644
--- a/tb/unit/axi_regs_tb.sv
+++ b/tb/unit/axi_regs_tb.sv
@@ -65,6 +65,7 @@ module axi_regs_tb;
   logic [23:0] if_word_in_use = 24'h3FF00F;
   logic [9:0]  search_bin = 10'h3A5;
   logic [31:0] peak_power = 32'h89ABCDEF;
+  logic [31:0] pilot_power = 32'h5A3C96E1;
 
   logic        coef0_request;
   logic        coef0_write;
@@ -101,8 +102,21 @@ module axi_regs_tb;
   logic [23:0] if_word_seen [0:4095];
   logic [6:0]  pulses_seen [0:4095];
 
+  // pilot power as the loop drives it, from a register that steps every fifth edge while enabled
+  logic [31:0] power_seen [0:4095];
+  bit power_stepping = 0;
+  integer power_steps = 0;
+
+  always @(posedge clock) begin
+    if (power_stepping && cycle % 5 == 0) begin
+      pilot_power <= {pilot_power[30:0], pilot_power[31]} ^ 32'h00FF0F00;
+      power_steps <= power_steps + 1;
+    end
+  end
+
   always @(negedge clock_free) begin
     if_word_seen[cycle % 4096] = if_word;
+    power_seen[cycle % 4096] = pilot_power;
     pulses_seen[cycle % 4096] = {coef_load, search_start, soft_rst_out, soft_rst_bb, soft_rst_core, track_enable, axi_bvalid};
   end
 
@@ -427,6 +441,7 @@ module axi_regs_tb;
     expect_read(12'h010, 32'h003FF00F, 2'b00);
     expect_read(12'h018, 32'h000003A5, 2'b00);
     expect_read(12'h01C, 32'h89ABCDEF, 2'b00);
+    expect_read(12'h03C, 32'h5A3C96E1, 2'b00);
     if (loop_window !== 5'd16 || kp_shift !== 5'd3 || ki_shift !== 5'd9 || loss_count !== 8'd8 || !lane0_enable || !lane1_enable) begin
       fail("reset field outputs");
     end
@@ -476,11 +491,13 @@ module axi_regs_tb;
     write_ok(12'h028, 32'h000000FF, 4'h1);
     if (loss_count !== 8'hFF) fail("loss count 255");
 
-    // unmapped and read-only
-    for (int k = 0; k < 7; k++) begin
+    // unmapped and read-only; 0x03D to 0x03F are unaligned, and 0x07C and 0x13C are outside the
+    // register block, whose decode must not fold them onto PILOT_POWER
+    for (int k = 0; k < 11; k++) begin
       logic [11:0] address;
-      address = (k == 0) ? 12'h03C : (k == 1) ? 12'h040 : (k == 2) ? 12'h3FC : (k == 3) ? 12'h600 :
-                (k == 4) ? 12'hFFC : (k == 5) ? 12'h00D : 12'h401;
+      address = (k == 0) ? 12'h03D : (k == 1) ? 12'h040 : (k == 2) ? 12'h3FC : (k == 3) ? 12'h600 :
+                (k == 4) ? 12'hFFC : (k == 5) ? 12'h00D : (k == 6) ? 12'h401 : (k == 7) ? 12'h03E :
+                (k == 8) ? 12'h03F : (k == 9) ? 12'h07C : 12'h13C;
       expect_read(address, 32'h0, 2'b10);
       write(address, 32'hFFFFFFFF, 4'hF, 0, 0, response, effect_edge);
       if (response !== 2'b10) fail($sformatf("write to %h not SLVERR", address));
@@ -489,11 +506,38 @@ module axi_regs_tb;
     write_ok(12'h010, 32'h0, 4'hF);
     write_ok(12'h018, 32'h0, 4'hF);
     write_ok(12'h01C, 32'h0, 4'hF);
+    write_ok(12'h03C, 32'hFFFFFFFF, 4'hF);
+    expect_read(12'h03C, 32'h5A3C96E1, 2'b00);
     expect_read(12'h000, 32'hC0DFE001, 2'b00);
     expect_read(12'h00C, {8'd0, if_word}, 2'b00);
     expect_read(12'h004, 32'h00000300, 2'b00);
     expect_read(12'h038, rw_model[9], 2'b00);
 
+    // pilot power changing under back-to-back reads
+    // Each read must return the value held before its sample edge, which is the old one where
+    // the input changes at that very edge.
+    begin
+      integer met;
+      integer sample_edges [40];
+      met = 0;
+      power_stepping = 1;
+      for (int k = 0; k < 40; k++) begin
+        read(12'h03C, data, response, address_edge, data_edge);
+        sample_edges[k] = data_edge;
+        if (response !== 2'b00 || data !== power_seen[(data_edge - 1) % 4096]) begin
+          fail($sformatf("PILOT_POWER read at edge %0d gave %h, expected %h", data_edge, data,
+                         power_seen[(data_edge - 1) % 4096]));
+        end
+      end
+      power_stepping = 0;
+      @(negedge clock_free);
+      foreach (sample_edges[k]) begin
+        if (power_seen[sample_edges[k] % 4096] !== power_seen[(sample_edges[k] - 1) % 4096]) met++;
+      end
+      if (met < 4) fail($sformatf("only %0d PILOT_POWER reads met a change of the input", met));
+      $display("axi_regs_tb: %0d of 40 PILOT_POWER reads met a change over %0d steps", met, power_steps);
+    end
+
     // search start pulse and soft resets at edge B
     write(12'h004, 32'h00000373, 4'hF, 1, 0, response, effect_edge);
     if (pulses_seen[(effect_edge - 1) % 4096][5:1] !== 5'b00000 || pulses_seen[effect_edge % 4096][5:1] !== 5'b11111
diff --git a/tb/xprop/copper_dfe_xprop_tb.sv b/tb/xprop/copper_dfe_xprop_tb.sv
index a3b0942..ce6b2ff 100644
--- a/tb/xprop/copper_dfe_xprop_tb.sv
+++ b/tb/xprop/copper_dfe_xprop_tb.sv
@@ -48,6 +48,63 @@ module copper_dfe_xprop_tb;
   integer errors = 0;
   integer cycle;
 
+  integer reads = 0;
+
+  // bus accesses, driven and judged at the falling edge of axi_aclk
+  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
+    @(negedge axi_aclk);
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_wstrb = 4'hF;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    while (axi_awready !== 1'b1 || axi_wready !== 1'b1) @(negedge axi_aclk);
+    @(negedge axi_aclk);
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    while (axi_bvalid !== 1'b1) @(negedge axi_aclk);
+    if (axi_bresp !== 2'b00) begin
+      $display("xprop: write of %h answered %b", address, axi_bresp);
+      errors = errors + 1;
+    end
+  endtask
+
+  task automatic bus_read(input logic [11:0] address, input logic [31:0] expected, input string label);
+    axi_araddr = address;
+    axi_arvalid = 1'b1;
+    while (axi_arready !== 1'b1) @(negedge axi_aclk);
+    @(negedge axi_aclk);
+    axi_arvalid = 1'b0;
+    while (axi_rvalid !== 1'b1) @(negedge axi_aclk);
+    if ($isunknown({axi_rdata, axi_rresp}) || axi_rdata !== expected || axi_rresp !== 2'b00) begin
+      $display("xprop: read of %h %s gave %h, response %b, expected %h", address, label, axi_rdata, axi_rresp, expected);
+      errors = errors + 1;
+    end
+    reads = reads + 1;
+    @(negedge axi_aclk);
+  endtask
+
+  // read data while valid must be known
+  always @(negedge axi_aclk) begin
+    if (rst_n && axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) begin
+      if (errors < 10) $display("xprop: unknown read data %h, response %b", axi_rdata, axi_rresp);
+      errors = errors + 1;
+    end
+  end
+
+  // PILOT_POWER before any dump: from the first cycle in which the slave takes a read after the
+  // pin reset, in a baseband soft reset and after its release
+  initial begin
+    wait (rst_n === 1'b1);
+    bus_read(12'h03C, 32'h0, "after the pin reset");
+    bus_write(12'h004, 32'h00000320);
+    bus_read(12'h03C, 32'h0, "in soft_rst_bb");
+    bus_write(12'h004, 32'h00000300);
+    bus_read(12'h03C, 32'h0, "after soft_rst_bb");
+    repeat (100) @(negedge axi_aclk);
+    bus_read(12'h03C, 32'h0, "100 cycles after soft_rst_bb");
+  end
+
   // adc stimulus from a free-running count
   always @(posedge clk_core) begin
     adc_sample0 <= adc_sample0 + 10'd37;
@@ -77,11 +134,15 @@ module copper_dfe_xprop_tb;
         errors = errors + 1;
       end
     end
+    if (reads != 4) begin
+      $display("xprop: %0d of 4 reads of PILOT_POWER made", reads);
+      errors = errors + 1;
+    end
     if (errors == 0) begin
       $display("XPROP PASS");
     end else begin
       $display("XPROP FAIL %0d", errors);
-      $error("unknown control outputs after reset");
+      $error("unknown control outputs or read data after reset");
     end
     $finish;
   end
