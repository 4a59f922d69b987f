Metal revision 1 of the Kakamega-OFB top (specification, section 19.2): bench and
model hunks, for a copy of tb/, model/ and tests/bench/ (patch -p1 -d COPY,
eco/metal/bench.mk). The RTL hunks are in eco/metal/revision1_rtl.patch.

- tb/ofb_tb_pkg.sv: ID 0x0FB1_0108 (bits 15:8 the metal revision); INJECT
  bit 27; probe levels of the configuration bus's valid bits and data
- tests/bench/ofb_tb_probe.sv: copies cfg_valid and cfg_data
- tb/ofb_tb.sv: the ecc run also sends one word with bit 27 to every slice;
  runs inject_every and inject_every_broadcast
- tb/ofb_tb_metal.svh: run inject_every (arm and disarm with bit 27 in every
  slice, bits 26:24 at every value, disarms that reach slices with nothing
  armed, replacement in one slice)
- tb/ofb_tb_access.svh: run inject_every_broadcast, the inject_broadcast
  sweep with bit 27 in every word, judged on the configuration bus and in
  every slice's counters
- model/ofb_model.py: ID and the slices and counts of INJECT words
- tests/bench/test_model_metal.py: the model's rules on hand-worked cases
- tb/README: section 8, the revision's runs

diff -ruN a/model/ofb_model.py b/model/ofb_model.py
--- a/model/ofb_model.py
+++ b/model/ofb_model.py
@@ -147,6 +147,78 @@
 
 
 # ----------------------------------------------------------------------------
+# Register port: ID and INJECT (interface document, sections 5.1 and 5.4)
+# ----------------------------------------------------------------------------
+# Metal revision 1 (specification, section 19.2): ID bits 15:8 hold the revision, and
+# INJECT bit 27 sends the word to every slice, whatever bits 26:24 hold. A
+# slice ignores bits 29 to 18, so every slice can take one word.
+METAL_REVISION    = 0x01
+INJECT_EVERY_BIT  = 27
+CODEWORD_BITS     = 288
+
+
+def id_value(slices=DEFAULT_SLICES, revision=METAL_REVISION):
+    """The ID register: 0x0FB1, the metal revision, the slice count."""
+    return 0x0FB1_0000 | (revision & 0xFF) << 8 | slices
+
+
+def inject_slices(word, slices=DEFAULT_SLICES, revision=METAL_REVISION):
+    """Slices that take an INJECT word, in order."""
+    if revision >= 1 and word >> INJECT_EVERY_BIT & 1:
+        return list(range(slices))
+    named = word >> 24 & 0x7
+    return [named] if named < slices else []
+
+
+def codeword_of(bit):
+    """SEC-DED codeword (0 to 3) of a row bit: data bits 0 to 255 in 64-bit
+    words, check bits 256 to 287 in bytes, one for each word in order."""
+    if not 0 <= bit < CODEWORD_BITS:
+        raise ModelError(f"row bit {bit} out of range")
+    return bit // 64 if bit < 256 else (bit - 256) // 8
+
+
+def inject_effect(word):
+    """What a slice that takes the word arms at its next whole-row write:
+    None for a disarm, else (bits, "corrected" or "uncorrectable"), where
+    a two-bit flip is uncorrectable when both bits lie in one codeword."""
+    if not word >> 31 & 1:
+        return None
+    first = word & 0x1FF
+    second = word >> 9 & 0x1FF
+    if first >= CODEWORD_BITS or (word >> 30 & 1 and second >= CODEWORD_BITS):
+        raise ModelError(f"INJECT {word:08x} names a bit beyond the row")
+    bits = [first]
+    if word >> 30 & 1 and second != first:
+        bits.append(second)
+    same = len(bits) == 2 and codeword_of(bits[0]) == codeword_of(bits[1])
+    return bits, "uncorrectable" if same else "corrected"
+
+
+def inject_counts(words, slices=DEFAULT_SLICES, revision=METAL_REVISION):
+    """ECC_CORRECTED and ECC_UNCORRECTABLE of every slice after words that
+    reach the slices before any whole-row write, then one such write."""
+    armed = [None] * slices
+    for word in words:
+        for slice_index in inject_slices(word, slices, revision):
+            armed[slice_index] = inject_effect(word)
+    corrected = [0] * slices
+    uncorrectable = [0] * slices
+    for slice_index, effect in enumerate(armed):
+        if effect is None:
+            continue
+        bits, kind = effect
+        if kind == "uncorrectable":
+            uncorrectable[slice_index] = 1
+        else:
+            # Single flips in two codewords are corrected in each; a block
+            # counts once, so flips in both blocks of the row count twice
+            blocks = {0 if bit < 128 or 256 <= bit < 272 else 1 for bit in bits}
+            corrected[slice_index] = len(blocks)
+    return corrected, uncorrectable
+
+
+# ----------------------------------------------------------------------------
 # Map schedule
 # ----------------------------------------------------------------------------
 @dataclass(frozen=True)
@@ -947,6 +1019,21 @@
     return json.dumps(value)
 
 
+def command_inject(arguments):
+    try:
+        words = [int(text, 16) for text in arguments.words]
+    except ValueError as error:
+        raise ModelError(f"INJECT words are hex numbers: {error}") from error
+    corrected, uncorrectable = inject_counts(words, arguments.slices, arguments.revision)
+    print(json_text({
+        "id": f"{id_value(arguments.slices, arguments.revision):08x}",
+        "slices": [inject_slices(word, arguments.slices, arguments.revision) for word in words],
+        "corrected": corrected,
+        "uncorrectable": uncorrectable,
+    }))
+    return 0
+
+
 def command_worst_map(arguments):
     search = worst_map_search(arguments.seed, arguments.seconds, arguments.slices)
     report = worst_map_report(search, arguments.seed, arguments.seconds, arguments.slices)
@@ -987,6 +1074,12 @@
     shown.add_argument("--words", action="store_true")
     line.set_defaults(handler=command_line)
 
+    inject = commands.add_parser("inject", help="slices and counts of INJECT words (revision 1)")
+    inject.add_argument("words", nargs="+", help="INJECT words in hex, in the order written")
+    inject.add_argument("--slices", type=int, default=DEFAULT_SLICES)
+    inject.add_argument("--revision", type=int, default=METAL_REVISION)
+    inject.set_defaults(handler=command_inject)
+
     worst = commands.add_parser("worst-map", help="search the map that needs most walk cycles")
     worst.add_argument("--seed", type=int, default=1)
     worst.add_argument("--seconds", type=float, default=60.0)
diff -ruN a/tb/README b/tb/README
--- a/tb/README
+++ b/tb/README
@@ -692,3 +692,52 @@
 formal-slice-inputs`` proves on the slice. For the odd half, ``make
 formal-mutant-odd`` proves that no read reaches the half row that differs
 before it is rewritten whole.
+
+8 Metal revision 1
+==================
+
+This section is in the revision's bench copy only (``make CONFIG=spare
+metal-bench-copy``, ``eco/metal/revision1_bench.patch``); the locked bench
+keeps the base's rules. Revision 1 reads ID 0x0FB1_0108 and sends an INJECT
+word with bit 27 set to every slice, whatever bits 26:24 name
+(specification, section 19.2). ``ID_VALUE`` holds the revision, so every read of the ID in
+the runs of section 3 expects it. The ecc run also writes one word with
+bit 27 and reads a count of 1 from every slice. ``inject_takers`` and
+``model/ofb_model.py`` (``inject_slices``, ``inject_counts``) give the
+slices that take a word.
+
+``make CONFIG=spare metal-bench-own`` builds the bench copy with the
+revision's RTL and runs the own runs of section 5 with their listed misses
+at 0.588235 ns, then ``tests/bench/runs_metal.txt``:
+
+===================================================  =========================================================
+Run                                                  Checks
+===================================================  =========================================================
+``+test=inject_every``                               every slice's ECC_CORRECTED and ECC_UNCORRECTABLE after
+                                                     each word: arm with bit 27 at each value of bits 26:24
+                                                     (odd values with bits 29:28 and 23:18 set), double flips
+                                                     in data and in a check byte, single flips in both
+                                                     blocks; with every slice held, arm then disarm with
+                                                     bit 27, slice 3 armed then every slice disarmed, a
+                                                     word of bit 27 replaced or disarmed in one slice and one
+                                                     slice's word replaced by bit 27; a disarm with nothing
+                                                     armed; bit 27 clear reaching the named slice alone
+``+test=inject_every_broadcast +broadcast=MODE``     the cases of ``inject_broadcast`` (section 5.3) with bit
+                                                     27 in every INJECT and bits 26:24 changing; in each case
+                                                     ``cfg_valid`` all ones and ``cfg_data`` the word at the
+                                                     INJECT's write, one write if made and none if not, at
+                                                     the first edge of the request's window that writes no
+                                                     shadow word; one held by the broadcast in the first
+                                                     core cycle after its last; an uncut one closing with
+                                                     OKAY after that write; every slice's count
+===================================================  =========================================================
+
+The broadcast runs take prompt with ``+seed=9`` (``tb/pending``, section 3),
+waiting and reload. Their stimulus is timed as in ``inject_broadcast``, so
+they reach the same placements: slice 2 is read after each case as there,
+and the other slices at the end of the run, or in the reload mode, whose core
+reset clears the counts, after each case, followed by a wait that brings
+both clocks back to their phases. ``make CONFIG=spare metal-bench-own-bad``
+requires every run of the list to fail on the base RTL, on the ID and on
+bit 27, and the reload run to fail on a planted INJECT one cycle late
+(``eco/metal/faults/inject_late.patch``).
diff -ruN a/tb/ofb_tb.sv b/tb/ofb_tb.sv
--- a/tb/ofb_tb.sv
+++ b/tb/ofb_tb.sv
@@ -1997,6 +1997,18 @@
     ecc_expect(s, corrected, uncorrectable, what);
   endtask
 
+  // Revision 1: a word with bit 27 arms the flip in every slice, whatever
+  // bits 26:24 name, and each slice counts it once
+  task automatic ecc_every();
+    int resp;
+    longint positions [SLICES];
+    reg_write(REG_INJECT, inject_word(3, 77, 0, 1'b0) | (32'h1 << INJECT_EVERY), resp);
+    if (resp != 0) fail("ecc: INJECT with bit 27 refused");
+    for (int s = 0; s < SLICES; s++) positions[s] = next_position(s) + 2 * FRAME_BLOCKS;
+    for (int s = 0; s < SLICES; s++) wait_slice_checked(s, positions[s]);
+    for (int s = 0; s < SLICES; s++) ecc_expect(s, 1, 0, "INJECT with bit 27 to every slice");
+  endtask
+
   task automatic test_ecc();
     int resp;
     int hits;
@@ -2032,6 +2044,7 @@
                 "INJECT disarmed before any row");
     inject_held(6, inject_word(6, 40, 41, 1'b1), inject_word(6, 256 + 7, 0, 1'b0), 1, 0,
                 "INJECT replaced by a later word");
+    ecc_every();
 
     // Every codeword bit of every slice takes a single flip, as the first or
     // the second bit of a word whose two bits lie in different 64-bit words.
@@ -2707,6 +2720,7 @@
   `include "ofb_tb_switch_reset.svh"
   `include "ofb_tb_access.svh"
   `include "ofb_tb_ports.svh"
+  `include "ofb_tb_metal.svh"
 
   // --------------------------------------------------------------------------
   // Run
@@ -2736,6 +2750,8 @@
       "access_after_hreset": begin watchdog_cycles = 2_000_000; test_access_after_hreset(); end
       "status_cross":       begin watchdog_cycles = 2_000_000; test_status_cross(); end
       "test_ports":         begin watchdog_cycles = 400_000; test_test_ports(); end
+      "inject_every":       begin watchdog_cycles = 600_000; test_inject_every(); end
+      "inject_every_broadcast": begin watchdog_cycles = 4_000_000; inject_every = 1; test_inject_broadcast(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(32);
diff -ruN a/tb/ofb_tb_access.svh b/tb/ofb_tb_access.svh
--- a/tb/ofb_tb_access.svh
+++ b/tb/ofb_tb_access.svh
@@ -12,12 +12,14 @@
   logic        slave_ready [longint];
   logic        slave_error [longint];
   logic [31:0] slave_rdata [longint];
+  realtime     slave_time [longint];
 
 
   function automatic void slave_clear();
     slave_ready.delete();
     slave_error.delete();
     slave_rdata.delete();
+    slave_time.delete();
   endfunction
 
   // Edge that closes the data phase of an access captured at edge capture,
@@ -55,6 +57,8 @@
   longint  request_rise_edge;
   longint  broadcast_cycles [$];
   longint  inject_cycles [$];
+  logic [SLICES-1:0] inject_valid [$];
+  logic [31:0]       inject_data [$];
   realtime core_edge_time [longint];
 
   // The watchers run only in the runs of this file, so that the sign-off
@@ -69,6 +73,7 @@
           slave_ready[hclk_cycle] = hreadyout;
           slave_error[hclk_cycle] = hresp;
           slave_rdata[hclk_cycle] = hrdata;
+          slave_time[hclk_cycle] = $realtime;
         end
       end
       forever begin
@@ -92,7 +97,11 @@
         if (place_watch) begin
           core_edge_time[watch_core_edges] = $realtime;
           if (probe_broadcast === 1'b1 && probe_config_addr !== 4'd3) broadcast_cycles.push_back(probe_core_cycle);
-          if (probe_broadcast === 1'b1 && probe_config_addr === 4'd3) inject_cycles.push_back(probe_core_cycle);
+          if (probe_broadcast === 1'b1 && probe_config_addr === 4'd3) begin
+            inject_cycles.push_back(probe_core_cycle);
+            inject_valid.push_back(probe_cfg_valid);
+            inject_data.push_back(probe_cfg_data);
+          end
         end
       end
     join_none
@@ -104,6 +113,8 @@
     request_rise_edge = -1;
     broadcast_cycles.delete();
     inject_cycles.delete();
+    inject_valid.delete();
+    inject_data.delete();
     core_edge_time.delete();
     watch_request = probe_access_request;
     place_watch = 1;
@@ -204,6 +215,109 @@
   int inject_made_before = 0;
   int inject_refused = 0;
 
+  // Revision 1: with inject_every set (run inject_every_broadcast), every
+  // INJECT of this file carries bit 27 and names in bits 26:24 a slice that
+  // changes from case to case, and every slice must take it. The probe shows
+  // the slices that take it and the word on the configuration bus.
+  bit          inject_every = 0;
+  logic [31:0] placed_word = '0;
+  int          every_made = 0;
+  int          every_held [2] = '{0, 0};
+  int          every_judged = 0;
+
+  function automatic logic [31:0] placed(logic [31:0] word, int index);
+    if (inject_every) begin
+      word[INJECT_EVERY] = 1'b1;
+      word[26:24] = 3'(index % SLICES);
+    end
+    placed_word = word;
+    return word;
+  endfunction
+
+  // The agent writes the INJECT at the first edge from seen_from to seen_to
+  // that writes no shadow word, to every slice, with the word as written.
+  // A request that the core first sees during the broadcast is written in
+  // the first core cycle after it, and an uncut one ends with OKAY no
+  // earlier than that write.
+  function automatic void judge_every(string what, placement_t p, bit cut, int made, longint ended);
+    longint expect_cycle = -1;
+    bit held;
+    every_judged++;
+    for (longint w = p.seen_from; w <= p.seen_to; w++)
+      if (!in_broadcast(w)) begin
+        expect_cycle = w;
+        break;
+      end
+    held = in_broadcast(p.seen_from) && made != 0;
+    if (inject_cycles.size() != made) begin
+      fail($sformatf("%s: %0d INJECT writes on the configuration bus, expected %0d", what, inject_cycles.size(), made));
+      return;
+    end
+    if (made == 0) return;
+    if (inject_valid[0] !== '1)
+      fail($sformatf("%s: cfg_valid %b with the INJECT of bit 27 at core edge %0d, expected every slice",
+                     what, inject_valid[0], inject_cycles[0]));
+    if (inject_data[0] !== placed_word)
+      fail($sformatf("%s: cfg_data %08h with the INJECT, written %08h", what, inject_data[0], placed_word));
+    if (held) begin
+      if (inject_cycles[0] != broadcast_cycles[SLICES + 1] + 1)
+        fail($sformatf("%s: held INJECT written at core edge %0d, not the first after the broadcast's last edge %0d",
+                       what, inject_cycles[0], broadcast_cycles[SLICES + 1]));
+      every_held[cut]++;
+    end else if (inject_cycles[0] != expect_cycle) begin
+      fail($sformatf("%s: INJECT written at core edge %0d, expected %0d (request seen %0d to %0d, broadcast %0d to %0d)",
+                     what, inject_cycles[0], expect_cycle, p.seen_from, p.seen_to,
+                     broadcast_cycles[0], broadcast_cycles[SLICES + 1]));
+    end
+    if (!cut && !(slave_time.exists(ended - 1) && core_edge_time.exists(inject_cycles[0]) &&
+                  slave_time[ended - 1] + hclk_period / 2.0 > core_edge_time[inject_cycles[0]]))
+      fail($sformatf("%s: INJECT data phase closed at hclk edge %0d, before its write at core edge %0d",
+                     what, ended, inject_cycles[0]));
+    $display("EVERY %s: %s, INJECT %08h to slices %b at core edge %0d, broadcast %0d to %0d, %s",
+             what, cut ? "cut" : "not cut", inject_data[0], inject_valid[0], inject_cycles[0],
+             broadcast_cycles[0], broadcast_cycles[SLICES + 1],
+             held ? "held, written in the first cycle after the broadcast" :
+             (inject_cycles[0] < broadcast_cycles[0]) ? "written before the broadcast" : "written after the broadcast");
+  endfunction
+
+  // Waits until both clocks stand where they stood at time from, which is a
+  // falling edge of hclk, and resumes at such an edge. The reads of
+  // every_others then leave the cases that follow at the same clock phases
+  // as in inject_broadcast, so that they meet the same placements.
+  task automatic every_rephase(input realtime from);
+    longint core_ps = 2 * longint'($rtoi(core_period * 500.0 + 0.5));
+    longint hclk_ps = 2 * longint'($rtoi(hclk_period * 500.0 + 0.5));
+    longint a = core_ps;
+    longint b = hclk_ps;
+    longint lcm_ps;
+    longint elapsed_ps;
+    longint target_ps;
+    while (b != 0) begin
+      longint r = a % b;
+      a = b;
+      b = r;
+    end
+    lcm_ps = core_ps / a * hclk_ps;
+    elapsed_ps = longint'($rtoi(($realtime - from) * 1000.0 + 0.5));
+    target_ps = ((elapsed_ps + 100) / lcm_ps + 1) * lcm_ps;
+    #(real'(target_ps - elapsed_ps - 100) / 1000.0);
+    @(negedge hclk);
+    elapsed_ps = longint'($rtoi(($realtime - from) * 1000.0 + 0.5));
+    if (elapsed_ps != target_ps)
+      fail($sformatf("bench: clock phases not restored, %0d ps after %.3f ns, aimed at %0d ps",
+                     elapsed_ps, from, target_ps));
+  endtask
+
+  // Counters of the slices other than INJECT_SLICE, each of which must have
+  // counted made single flips since its last read
+  task automatic every_others(input int made, input string what);
+    longint positions [SLICES];
+    for (int s = 0; s < SLICES; s++) positions[s] = next_position(s) + 2 * FRAME_BLOCKS;
+    for (int s = 0; s < SLICES; s++) if (s != INJECT_SLICE) wait_slice_checked(s, positions[s]);
+    for (int s = 0; s < SLICES; s++)
+      if (s != INJECT_SLICE) ecc_expect(s, made, 0, $sformatf("%s, slice %0d of INJECT bit 27", what, s));
+  endtask
+
   // Sparse maps keep a switch within two multiframes of input. Slot 0 of
   // slices 0 and 7 tells the new configuration from both a and b.
   function automatic config_t broadcast_config(config_t a, config_t b);
@@ -259,6 +373,16 @@
         wait_slice_checked(INJECT_SLICE, position + 2 * FRAME_BLOCKS);
         ecc_expect(INJECT_SLICE, 0, 0, $sformatf("%s (refused)", what));
       end
+      if (inject_every) begin
+        if (inject_cycles.size() != 0)
+          fail($sformatf("%s: refused INJECT of bit 27 written on the configuration bus at core edge %0d",
+                         what, inject_cycles[0]));
+        if (after_core_reset) begin
+          realtime from = $realtime;
+          every_others(0, $sformatf("%s (refused)", what));
+          every_rephase(from);
+        end
+      end
       return;
     end
 
@@ -273,9 +397,19 @@
              expect_made ? "made" : "not made");
     if (!cut && !p.made)
       fail($sformatf("%s: bench placement rule gives no INJECT for a request that was not cut", what));
+    if (inject_every) judge_every(what, p, cut, expect_made, ended);
     wait_slice_checked(INJECT_SLICE, position + 2 * FRAME_BLOCKS);
     ecc_expect(INJECT_SLICE, expect_made, 0, $sformatf("%s (%s, %s)", what, place_name(p.place),
                                                        expect_made ? "made" : "not made"));
+    // A core reset clears the counters before the next case; otherwise the
+    // other slices' counts add up to the end of the run
+    if (inject_every && after_core_reset) begin
+      realtime from = $realtime;
+      every_others(expect_made, what);
+      every_rephase(from);
+    end else if (inject_every) begin
+      every_made += expect_made;
+    end
   endtask
 
   // hresetn first seen offset edges after the INJECT's capture, then an
@@ -310,6 +444,7 @@
     longint rise_cycle = -1;
     int k;
 
+    word = placed(word, index);
     stage(next);
     ecc_expect(INJECT_SLICE, 0, 0, $sformatf("%s: before", what));
     await_channel_idle();
@@ -397,6 +532,7 @@
     longint rise_cycle = -1;
     int resp;
 
+    word = placed(word, index);
     next = broadcast_config(cfg_line, held);
     hold_switch(held_k, what);
     assert_hclk_reset();
@@ -457,6 +593,7 @@
     ahb_resp_e answer;
     int waits;
 
+    word = placed(word, index);
     drive_all(DRIVE_OFF);
     assert_core_reset(0.3);
     hold_core_reset(CORE_RESET_MIN);
@@ -566,6 +703,23 @@
                    inject_made_hits[1][1], inject_made_hits[1][0], inject_made_before));
     if (inject_made_hits[1][0] == 0 || inject_made_hits[1][1] == 0)
       fail("inject_broadcast: cut INJECTs were not both made and lost; the sweep missed the boundary");
+    if (inject_every) every_broadcast_end(mode);
+  endtask
+
+  // After the sweep with bit 27: every case judged, an uncut INJECT held by
+  // the broadcast and written in the first cycle after it, and the other
+  // slices' counts of the commits' cases
+  task automatic every_broadcast_end(input string mode);
+    int cases = 0;
+    for (int cut = 0; cut < 2; cut++)
+      for (int place = 0; place < 7; place++) cases += place_hits[cut][place];
+    note($sformatf("inject_every_broadcast %s: %0d of %0d cases judged on the bus, %0d uncut and %0d cut held by the broadcast and written in the first cycle after it",
+                   mode, every_judged, cases, every_held[0], every_held[1]));
+    if (every_judged != cases || cases == 0)
+      fail($sformatf("inject_every_broadcast: %0d cases judged on the bus of %0d placed", every_judged, cases));
+    if (every_held[0] == 0)
+      fail("inject_every_broadcast: no uncut INJECT of bit 27 was held by the broadcast; the sweep missed it");
+    if (mode != "reload") every_others(every_made, $sformatf("inject_every_broadcast %s, %0d INJECTs made", mode, every_made));
   endtask
 
   // --------------------------------------------------------------------------
diff -ruN a/tb/ofb_tb_metal.svh b/tb/ofb_tb_metal.svh
--- a/tb/ofb_tb_metal.svh
+++ b/tb/ofb_tb_metal.svh
@@ -0,0 +1,194 @@
+// ============================================================================
+// ofb_tb_metal.svh : runs of metal revision 1, INJECT bit 27
+// ============================================================================
+// Revision 1 (specification, section 19.2) sends an INJECT word
+// with bit 27 set to every slice, whatever bits 26:24 name, and one with
+// bit 27 clear to the slice of bits 26:24 as before. Every slice ignores
+// bits 29 to 18, so eight slices can take one word.
+
+  // --------------------------------------------------------------------------
+  // The slices that take an INJECT word
+  // --------------------------------------------------------------------------
+  function automatic logic [SLICES-1:0] inject_takers(logic [31:0] word);
+    logic [SLICES-1:0] takers = '0;
+    if (word[INJECT_EVERY]) takers = '1;
+    else if (int'(word[26:24]) < SLICES) takers[word[26:24]] = 1'b1;
+    return takers;
+  endfunction
+
+  // inject_word with bit 27 set, bits 26:24 naming slice named, and bit 31
+  // arming (1) or disarming (0)
+  function automatic logic [31:0] inject_every_word(int named, int first, int second, bit two, bit arm);
+    logic [31:0] word = inject_word(named, first, second, two);
+    word[31] = arm;
+    word[INJECT_EVERY] = 1'b1;
+    return word;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Counts of every slice
+  // --------------------------------------------------------------------------
+  // Injections that the bench expects each slice to count, by word: the
+  // flip of the last arming word that a slice takes before its next whole
+  // row, none once a disarming word follows.
+  typedef struct {
+    bit  armed;
+    bit  two;
+    int  first;
+    int  second;
+  } every_arm_t;
+
+  every_arm_t every_arm [SLICES];
+  longint     every_from_edge = 0;
+
+  // Starts a case: no word armed, and a corrupted block on the line is
+  // allowed from 64 edges before its first word
+  function automatic void every_clear();
+    for (int s = 0; s < SLICES; s++) every_arm[s] = '{0, 0, 0, 0};
+    every_from_edge = cycle - 64;
+  endfunction
+
+  // Follows one word into the slices that take it
+  function automatic void every_take(logic [31:0] word);
+    logic [SLICES-1:0] takers = inject_takers(word);
+    for (int s = 0; s < SLICES; s++)
+      if (takers[s]) every_arm[s] = '{word[31], word[30], int'(word[8:0]), int'(word[17:9])};
+  endfunction
+
+  // A flip counts as uncorrectable when both bits lie in one codeword: data
+  // bits 0 to 63 with check bits 256 to 263, 64 to 127 with 264 to 271,
+  // 128 to 191 with 272 to 279, 192 to 255 with 280 to 287.
+  function automatic int codeword_of(int b);
+    return (b < 256) ? b / 64 : (b - 256) / 8;
+  endfunction
+
+  function automatic bit every_double(int s);
+    return every_arm[s].two && every_arm[s].first != every_arm[s].second &&
+           codeword_of(every_arm[s].first) == codeword_of(every_arm[s].second);
+  endfunction
+
+  // Writes word, which must end with OKAY, and follows it
+  task automatic every_write(input logic [31:0] word, input string what);
+    int resp;
+    reg_write(REG_INJECT, word, resp);
+    if (resp != 0) fail($sformatf("%s: INJECT %08h got response %0d", what, word, resp));
+    every_take(word);
+  endtask
+
+  // Releases the slices, waits until the line has shown two frames more of
+  // every slice, and reads both counters of every slice against the flips
+  // that the armed words leave. A double flip in one data word is allowed
+  // on the line once, in the block that holds it.
+  task automatic every_settle(input string what);
+    longint positions [SLICES];
+    for (int s = 0; s < SLICES; s++) begin
+      if (every_arm[s].armed && every_double(s) && every_arm[s].first < 256) begin
+        logic [127:0] pattern = '0;
+        pattern[every_arm[s].first % 128] = 1'b1;
+        pattern[every_arm[s].second % 128] = 1'b1;
+        allow_corruption(s, every_arm[s].first / 128, pattern, every_from_edge);
+      end
+      drive_hold[s] = 0;
+    end
+    for (int s = 0; s < SLICES; s++) positions[s] = next_position(s) + 2 * FRAME_BLOCKS;
+    for (int s = 0; s < SLICES; s++) wait_slice_checked(s, positions[s]);
+    for (int s = 0; s < SLICES; s++) begin
+      // Single flips are corrected and counted once for each block
+      int corrected = (every_arm[s].armed && !every_double(s)) ?
+                      ((every_arm[s].two && in_even_block(every_arm[s].first) != in_even_block(every_arm[s].second)) ? 2 : 1) : 0;
+      int uncorrectable = (every_arm[s].armed && every_double(s)) ? 1 : 0;
+      ecc_expect(s, corrected, uncorrectable, what);
+    end
+    every_clear();
+  endtask
+
+  // Holds every slice, so that no slice writes a whole row until
+  // every_settle releases them
+  task automatic every_hold();
+    for (int s = 0; s < SLICES; s++) drive_hold[s] = 1;
+    wait_cycles(64);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // inject_every: bit 27 arms and disarms the flip in every slice
+  // --------------------------------------------------------------------------
+  task automatic test_inject_every();
+    longint hits_before [SLICES];
+    config_t c = default_config();
+
+    // Three equipped slices next to each other, as in the ecc run, so that
+    // returns carry two blocks too
+    for (int s = 0; s < 5; s++) c.map[s] = 20'h3CF3C;
+    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, c);
+    wait_frames(2, "inject_every start");
+    for (int s = 0; s < SLICES; s++) ecc_expect(s, 0, 0, "inject_every clean");
+    every_clear();
+    foreach (hits_before[s]) hits_before[s] = allowance_hits[s];
+
+    // Arm with bit 27 at every value of bits 26:24, each a single flip that
+    // every slice must count. Odd values also set bits 29:28 and 23:18,
+    // which every slice ignores.
+    for (int v = 0; v < SLICES; v++) begin
+      logic [31:0] word = inject_every_word(v, (37 * v + 11) % 288, 0, 1'b0, 1'b1);
+      if (v % 2 == 1) word |= 32'h30FC_0000;
+      every_write(word, $sformatf("inject_every arm, bits 26:24 = %0d", v));
+      every_settle($sformatf("inject_every arm, bits 26:24 = %0d", v));
+    end
+
+    // A double flip in one data word of every slice, and one in a check byte
+    every_write(inject_every_word(3, 10, 20, 1'b1, 1'b1), "inject_every double, data");
+    every_settle("inject_every double, data");
+    every_write(inject_every_word(6, 256 + 17, 256 + 18, 1'b1, 1'b1), "inject_every double, check byte");
+    every_settle("inject_every double, check byte");
+    every_write(inject_every_word(0, 60, 130, 1'b1, 1'b1), "inject_every single flips in both blocks");
+    every_settle("inject_every single flips in both blocks");
+
+    // Disarm with bit 27 before any row: nothing counts
+    every_hold();
+    every_write(inject_every_word(1, 45, 0, 1'b0, 1'b1), "inject_every arm then disarm");
+    every_write(inject_every_word(5, 45, 0, 1'b0, 1'b0), "inject_every arm then disarm");
+    every_settle("inject_every disarmed with bit 27 before any row");
+
+    // A disarm that reaches slices with nothing armed: slice 3 alone armed,
+    // every slice disarmed
+    every_hold();
+    every_write(inject_word(3, 99, 0, 1'b0), "inject_every slice 3 armed");
+    every_write(inject_every_word(0, 99, 0, 1'b0, 1'b0), "inject_every disarm of slices with nothing armed");
+    every_settle("inject_every disarm of slice 3 and of slices with nothing armed");
+
+    // A disarm with nothing armed anywhere leaves nothing armed, and a word
+    // with bit 27 clear goes to the slice of bits 26:24 alone, as before
+    every_write(inject_every_word(7, 120, 0, 1'b0, 1'b0), "inject_every disarm with nothing armed");
+    every_settle("inject_every disarm with nothing armed");
+    for (int v = 0; v < SLICES; v += 3) begin
+      every_write(inject_word(v, 200 + v, 0, 1'b0), $sformatf("INJECT bit 27 clear to slice %0d", v));
+      every_settle($sformatf("INJECT bit 27 clear to slice %0d", v));
+    end
+
+    // A word with bit 27 armed in every slice, then replaced in one slice
+    // by a word with bit 27 clear
+    every_hold();
+    every_write(inject_every_word(2, 64, 0, 1'b0, 1'b1), "inject_every armed");
+    every_write(inject_word(6, 130, 140, 1'b1), "slice 6 replaced by a double flip");
+    every_settle("inject_every armed, slice 6 replaced by a double flip");
+    every_hold();
+    every_write(inject_every_word(4, 64, 0, 1'b0, 1'b1), "inject_every armed");
+    every_write({1'b0, 31'(inject_word(2, 64, 0, 1'b0))}, "slice 2 disarmed");
+    every_settle("inject_every armed, slice 2 disarmed alone");
+
+    // A word with bit 27 clear armed in one slice, then replaced with
+    // bit 27 in every slice
+    every_hold();
+    every_write(inject_word(1, 30, 40, 1'b1), "slice 1 armed with a double flip");
+    every_write(inject_every_word(1, 250, 0, 1'b0, 1'b1), "inject_every replaces slice 1's word");
+    every_settle("inject_every replaces slice 1's double flip");
+
+    // The double flip in data shows once in every slice, and slice 6's
+    // replacing word once more
+    for (int s = 0; s < SLICES; s++) begin
+      int expected = (s == 6) ? 2 : 1;
+      if (allowance_hits[s] - hits_before[s] != expected)
+        fail($sformatf("inject_every: slice %0d showed %0d uncorrected blocks on the line, expected %0d",
+                       s, allowance_hits[s] - hits_before[s], expected));
+    end
+  endtask
diff -ruN a/tb/ofb_tb_pkg.sv b/tb/ofb_tb_pkg.sv
--- a/tb/ofb_tb_pkg.sv
+++ b/tb/ofb_tb_pkg.sv
@@ -52,7 +52,11 @@
   localparam logic [11:0] REG_ECC_CORR  = 12'h080;
   localparam logic [11:0] REG_ECC_UNCORR = 12'h0A0;
   localparam logic [11:0] REG_MARKERS   = 12'h0C0;
-  localparam logic [31:0] ID_VALUE      = 32'h0FB1_0000 | SLICES;
+  // Metal revision 1: ID bits 15:8 hold the revision, and INJECT bit 27
+  // sends the word to every slice, whatever bits 26:24 name
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
+  localparam int          INJECT_EVERY   = 27;
+  localparam logic [31:0] ID_VALUE      = 32'h0FB1_0000 | {16'h0, METAL_REVISION, 8'h00} | SLICES;
 
   typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_resp_e;
 
@@ -305,6 +309,10 @@
   logic [SLICES-1:0] probe_slice_swapped;
   logic              probe_access_request;
   logic              probe_transfer_request;
+  // Revision 1: the configuration bus's valid bits and data, for the
+  // slices that take an INJECT word and the word that they take
+  logic [SLICES-1:0] probe_cfg_valid;
+  logic [31:0]       probe_cfg_data;
 
   // The probe drives scan_en and scan_in from these. The sign-off bench
   // never writes the two ports, so its netlist runs keep them constant and
diff -ruN a/tests/bench/ofb_tb_probe.sv b/tests/bench/ofb_tb_probe.sv
--- a/tests/bench/ofb_tb_probe.sv
+++ b/tests/bench/ofb_tb_probe.sv
@@ -23,6 +23,8 @@
     probe_switch          = ofb_tb_own.bench.dut.u_cfg_agent.cfg_switch;
     probe_broadcast       = |ofb_tb_own.bench.dut.cfg_valid;
     probe_config_addr     = ofb_tb_own.bench.dut.cfg_addr;
+    probe_cfg_valid       = ofb_tb_own.bench.dut.cfg_valid;
+    probe_cfg_data        = ofb_tb_own.bench.dut.cfg_data;
     probe_load            = ofb_tb_own.bench.dut.cfg_load;
     probe_run             = ofb_tb_own.bench.dut.u_cfg_agent.cfg_run;
     probe_busy            = ofb_tb_own.bench.dut.u_cfg_agent.commit_busy;
diff -ruN a/tests/bench/test_model_metal.py b/tests/bench/test_model_metal.py
--- a/tests/bench/test_model_metal.py
+++ b/tests/bench/test_model_metal.py
@@ -0,0 +1,119 @@
+#!/usr/bin/env python3
+# ============================================================================
+# tests/bench/test_model_metal.py : the model's register rules of metal
+# revision 1 (ID and INJECT bit 27), on hand-worked cases
+# ============================================================================
+# Run from the bench copy of the revision, whose model/ holds the revision's
+# hunks: python3 tests/bench/test_model_metal.py
+
+import contextlib
+import io
+import json
+import sys
+import unittest
+from pathlib import Path
+
+COPY = Path(__file__).resolve().parent.parent.parent
+sys.path.insert(0, str(COPY / "model"))
+
+import ofb_model as model  # noqa: E402
+
+EVERY = 1 << 27
+
+
+def word(named, first, second=0, two=False, arm=True):
+    """inject_word of the bench (tb/ofb_tb.sv), with bit 31 as arm."""
+    return (arm << 31) | (two << 30) | (named & 7) << 24 | (second & 0x1FF) << 9 | (first & 0x1FF)
+
+
+class Id(unittest.TestCase):
+
+    def test_revision_1(self):
+        self.assertEqual(model.id_value(), 0x0FB1_0108)
+
+    def test_base(self):
+        self.assertEqual(model.id_value(revision=0), 0x0FB1_0008)
+
+
+class InjectSlices(unittest.TestCase):
+
+    def test_bit_27_every_slice_whatever_bits_26_24(self):
+        for named in range(8):
+            self.assertEqual(model.inject_slices(word(named, 5) | EVERY), list(range(8)))
+            self.assertEqual(model.inject_slices(word(named, 5, arm=False) | EVERY), list(range(8)))
+
+    def test_bit_27_clear_as_before(self):
+        for named in range(8):
+            self.assertEqual(model.inject_slices(word(named, 5)), [named])
+
+    def test_base_ignores_bit_27(self):
+        for named in range(8):
+            self.assertEqual(model.inject_slices(word(named, 5) | EVERY, revision=0), [named])
+
+    def test_ignored_bits(self):
+        self.assertEqual(model.inject_slices(word(3, 5) | 0x30FC_0000), [3])
+        self.assertEqual(model.inject_slices(word(3, 5) | 0x30FC_0000 | EVERY), list(range(8)))
+
+    def test_fewer_slices(self):
+        self.assertEqual(model.inject_slices(word(6, 5), slices=4), [])
+        self.assertEqual(model.inject_slices(word(6, 5) | EVERY, slices=4), [0, 1, 2, 3])
+
+
+class InjectCounts(unittest.TestCase):
+    """The cases of the bench's ecc run and of its inject_every run."""
+
+    def counts(self, *words, revision=model.METAL_REVISION):
+        return model.inject_counts(list(words), revision=revision)
+
+    def test_ecc_run_cases(self):
+        cases = [(word(0, 5), 1, 0), (word(1, 200), 1, 0), (word(2, 259), 1, 0), (word(3, 285), 1, 0),
+                 (word(4, 10, 20, True), 0, 1), (word(5, 198, 255, True), 0, 1),
+                 (word(6, 3, 256, True), 0, 1), (word(7, 272, 273, True), 0, 1),
+                 (word(0, 60, 130, True), 2, 0), (word(1, 63, 64, True), 1, 0)]
+        for value, corrected, uncorrectable in cases:
+            named = value >> 24 & 7
+            got = self.counts(value)
+            self.assertEqual(got[0][named], corrected, f"{value:08x}")
+            self.assertEqual(got[1][named], uncorrectable, f"{value:08x}")
+            self.assertEqual(sum(got[0]) + sum(got[1]), corrected + uncorrectable)
+
+    def test_every_slice_counts(self):
+        self.assertEqual(self.counts(word(3, 77) | EVERY), ([1] * 8, [0] * 8))
+        self.assertEqual(self.counts(word(3, 10, 20, True) | EVERY), ([0] * 8, [1] * 8))
+
+    def test_base_counts_one_slice(self):
+        self.assertEqual(self.counts(word(3, 77) | EVERY, revision=0), ([0, 0, 0, 1, 0, 0, 0, 0], [0] * 8))
+
+    def test_disarm_every_slice(self):
+        self.assertEqual(self.counts(word(1, 45) | EVERY, word(5, 45, arm=False) | EVERY), ([0] * 8, [0] * 8))
+
+    def test_disarm_with_nothing_armed(self):
+        self.assertEqual(self.counts(word(3, 99), word(0, 99, arm=False) | EVERY), ([0] * 8, [0] * 8))
+        self.assertEqual(self.counts(word(7, 120, arm=False) | EVERY), ([0] * 8, [0] * 8))
+
+    def test_replaced_in_one_slice(self):
+        corrected, uncorrectable = self.counts(word(2, 64) | EVERY, word(6, 130, 140, True))
+        self.assertEqual(corrected, [1, 1, 1, 1, 1, 1, 0, 1])
+        self.assertEqual(uncorrectable, [0, 0, 0, 0, 0, 0, 1, 0])
+        corrected, _ = self.counts(word(4, 64) | EVERY, word(2, 64, arm=False))
+        self.assertEqual(corrected, [1, 1, 0, 1, 1, 1, 1, 1])
+
+    def test_every_replaces_one_slice(self):
+        self.assertEqual(self.counts(word(1, 30, 40, True), word(1, 250) | EVERY), ([1] * 8, [0] * 8))
+
+
+class Command(unittest.TestCase):
+
+    def test_inject_command(self):
+        out = io.StringIO()
+        with contextlib.redirect_stdout(out):
+            code = model.main(["inject", f"{word(3, 77) | EVERY:08x}"])
+        self.assertEqual(code, 0)
+        result = json.loads(out.getvalue())
+        self.assertEqual(result["id"], "0fb10108")
+        self.assertEqual(result["slices"], [list(range(8))])
+        self.assertEqual(result["corrected"], [1] * 8)
+
+
+if __name__ == "__main__":
+    unittest.main()
