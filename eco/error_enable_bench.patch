--- a/tb/cluster/npu_cluster_tb.sv
+++ b/tb/cluster/npu_cluster_tb.sv
@@ -1196,7 +1196,8 @@
     malformed_case("-128 in CHECK_WEIGHT, then new weights", nothing, 1);
 
     // Disabled sources
-    note("ERR_ENABLE masks the decoder and tile 1");
+    // Bit 8 of ERR_ENABLE gates nothing here, so the packet error under 0x0FD is still reported.
+    note("ERR_ENABLE masks tile 1, and bit 8 written clear leaves the decoder enabled");
     send_config(9'h0FD);
     start_count = model.ledger.expected[DECODER_SOURCE];
     beats.delete();
@@ -1204,7 +1205,7 @@
     send(beats);
     send_activations(2'b01, 4'h3, 3, 16);
     drain("disabled sources");
-    if (model.ledger.expected[DECODER_SOURCE] != start_count || model.discards[1] == 0) begin
+    if (model.ledger.expected[DECODER_SOURCE] != start_count + 1 || model.discards[1] == 0) begin
       fail("stimulus did not exercise the disabled sources");
     end
     send_config(9'h1FF);
@@ -1239,7 +1240,7 @@
 
   // Beats that no tile takes: NOPs and CONFIG with the tile fields set,
   // and header errors whose later beats are dropped. Gives 14 beats and
-  // 4 packet errors, one of them while the decoder source is disabled.
+  // 4 packet errors, one of them while ERR_ENABLE bit 8 is clear.
   function automatic void untiled_beats(ref beat_t beats [$]);
     word_queue_t none [4];
 
@@ -1906,6 +1907,671 @@
     end
   endtask
 
+  // Error enable test
+
+  typedef int source_counts_t [SOURCES];
+
+  typedef enum int {
+    PROBE_FIRST,
+    TOGETHER,
+    DISCARD_FIRST,
+    DISCARD_DROPPED,
+    UNEXPECTED
+  } meeting_e;
+
+  localparam int MEETING_TILE = 5;
+  localparam int OTHER_TILE = 2;
+  localparam int QUIET_CYCLES = 80;
+
+  bit [8:0] enable_state = 9'h1FF;
+
+  // Log input transfer edges, and the first edge of a core reset that finds in_ready low
+  bit log_inputs = 0;
+  longint input_edges [$];
+  longint ready_low_edge = -1;
+
+  always @(posedge clk_core) begin
+    if (log_inputs) begin
+      if (in_valid === 1'b1 && in_ready === 1'b1) begin
+        input_edges.push_back(core_cycle);
+      end
+      if (core_reset_asserted && in_ready !== 1'b1 && ready_low_edge < 0) begin
+        ready_low_edge = core_cycle;
+      end
+    end
+  end
+
+  function automatic int record_count(logic [144:0] record, int source);
+    return int'(record[9 + 8 * source +: 8]);
+  endfunction
+
+  function automatic source_counts_t counts_of(int decoder, bit [7:0] tiles);
+    source_counts_t counts;
+
+    for (int tile = 0; tile < TILES; tile++) begin
+      counts[tile] = tiles[tile];
+    end
+    counts[DECODER_SOURCE] = decoder;
+    return counts;
+  endfunction
+
+  function automatic source_counts_t counts_in(logic [144:0] record);
+    source_counts_t counts;
+
+    for (int source = 0; source < SOURCES; source++) begin
+      counts[source] = record_count(record, source);
+    end
+    return counts;
+  endfunction
+
+  // Sum the counts of the records from index start on
+  function automatic source_counts_t record_totals(int start);
+    source_counts_t totals;
+
+    foreach (totals[source]) begin
+      totals[source] = 0;
+    end
+    for (int index = start; index < record_log.size(); index++) begin
+      for (int source = 0; source < SOURCES; source++) begin
+        totals[source] += record_count(record_log[index], source);
+      end
+    end
+    return totals;
+  endfunction
+
+  function automatic bit same_counts(source_counts_t left, source_counts_t right);
+    foreach (left[source]) begin
+      if (left[source] != right[source]) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Match the counts and flags of one record
+  function automatic bit record_matches(logic [144:0] record, source_counts_t counts);
+    for (int source = 0; source < SOURCES; source++) begin
+      if (record[source] != (counts[source] != 0)) begin
+        return 0;
+      end
+    end
+    return same_counts(counts_in(record), counts);
+  endfunction
+
+  function automatic string counts_text(source_counts_t counts);
+    string text;
+
+    text = $sformatf("decoder %0d, tiles", counts[DECODER_SOURCE]);
+    for (int tile = 0; tile < TILES; tile++) begin
+      text = {text, $sformatf(" %0d", counts[tile])};
+    end
+    return text;
+  endfunction
+
+  function automatic string records_text(int start);
+    string text;
+
+    text = "";
+    for (int index = start; index < record_log.size(); index++) begin
+      text = {text, $sformatf(" [flags %h, %s]", record_log[index][8:0], counts_text(counts_in(record_log[index])))};
+    end
+    return (text == "") ? " none" : text;
+  endfunction
+
+  function automatic string meeting_text(meeting_e outcome);
+    case (outcome)
+      PROBE_FIRST: return "decoder record, then discard record";
+      TOGETHER: return "one record with both";
+      DISCARD_FIRST: return "discard record, then decoder record";
+      DISCARD_DROPPED: return "decoder record, discard dropped";
+      default: return "records outside the rule";
+    endcase
+  endfunction
+
+  // Wait until the input is empty, every result is out and no record has shown for QUIET_CYCLES
+  task automatic wait_quiet(string what, int limit_cycles = 6000);
+    int idle;
+    int waited;
+
+    idle = 0;
+    waited = 0;
+    while (idle < QUIET_CYCLES && waited < limit_cycles) begin
+      @(posedge clk_core);
+      waited++;
+      if (input_queue.size() == 0 && in_valid !== 1'b1 && err_valid !== 1'b1 && model.expected_total() == 0) begin
+        idle++;
+      end else begin
+        idle = 0;
+      end
+    end
+    if (idle < QUIET_CYCLES) begin
+      fail($sformatf("%s: ports still busy after %0d cycles, %0d beats queued, results per tile%s", what,
+                     limit_cycles, input_queue.size(), tile_summary()));
+    end
+  endtask
+
+  // Write off what the model still expects, so that one broken rule is reported once
+  function automatic void write_off_ledger();
+    foreach (model.ledger.expected[source]) begin
+      model.ledger.accounted[source] = model.ledger.expected[source];
+    end
+    for (int tile = 0; tile < TILES; tile++) begin
+      model.ledger.last_reported[tile] = model.ledger.discards[tile].size() - 1;
+    end
+  endfunction
+
+  task automatic check_model(string what, bit rule_broken = 0);
+    if (model.ledger.total_outstanding() != 0) begin
+      if (!rule_broken) begin
+        fail($sformatf("%s: the model predicts events that no record carried, per source%s", what,
+                       ledger_summary()));
+      end
+      write_off_ledger();
+    end
+  endtask
+
+  // Compare the records since start with the counts that the rule gives, then the model with the records
+  task automatic expect_records(string what, int start, source_counts_t expected, int records = -1);
+    source_counts_t totals;
+    bit broken;
+
+    totals = record_totals(start);
+    broken = 1;
+    if (!same_counts(totals, expected)) begin
+      fail($sformatf("RULE %s: records give %s, the rule gives %s; records%s", what, counts_text(totals),
+                     counts_text(expected), records_text(start)));
+    end else if (records >= 0 && record_log.size() - start != records) begin
+      fail($sformatf("RULE %s: %0d records, %0d expected; records%s", what, record_log.size() - start, records,
+                     records_text(start)));
+    end else begin
+      broken = 0;
+      note($sformatf("%s: %s in %0d records", what, counts_text(totals), record_log.size() - start));
+    end
+    check_model(what, broken);
+  endtask
+
+  // The model gates a discard when its layer tile is sent, ahead of a CONFIG that follows, so it cannot know
+  // that the CONFIG reached the collector first. Take such a dropped discard off the ledger.
+  function automatic void withdraw_discard(int tile);
+    model.ledger.expected[tile]--;
+    void'(model.ledger.discards[tile].pop_back());
+  endfunction
+
+  // Load PARAMS, weights of 1 and a CHECK_PARAMS with another shift on every tile, so that each layer tile
+  // of activations 64 is discarded
+  function automatic void mismatch_setup_beats(ref beat_t beats [$]);
+    word_queue_t words [4];
+
+    beats.push_back(make_beat(cluster_header(OPCODE_TILE, 2'b11, 4'hF, 0, params_word(16, 1, 6, 3)), 1));
+    foreach (words[column]) begin
+      words[column] = constant_weight_words(16, 1);
+    end
+    tile_packet_beats(stimulus, 2'b11, 4'hF, type_word(TYPE_WEIGHTS), words, 16, beats);
+    beats.push_back(make_beat(cluster_header(OPCODE_TILE, 2'b11, 4'hF, 0, params_word(16, 1, 7, 3, 1)), 1));
+  endfunction
+
+  task automatic send_discards(bit [1:0] rows, bit [3:0] columns);
+    send_activations(rows, columns, 1, 16, 64, 64);
+  endtask
+
+  // Raise one discard on every tile and check that exactly the enabled tiles report it
+  task automatic probe_tiles(string what);
+    int start;
+    int start_discards;
+
+    start = records_seen;
+    start_discards = discards_total();
+    send_discards(2'b11, 4'hF);
+    wait_quiet(what);
+    expect_discards(what, start_discards, TILES);
+    expect_records($sformatf("%s, one discard on every tile under ERR_ENABLE %h", what, enable_state), start,
+                   counts_of(0, enable_state[7:0]));
+  endtask
+
+  // Send one CONFIG on an idle cluster
+  task automatic config_case(string what, bit [8:0] value, int events);
+    int start;
+
+    start = records_seen;
+    send_header(OPCODE_CONFIG, 2'b00, 4'h0, 64'h0, value);
+    wait_quiet(what);
+    expect_records($sformatf("%s (ERR_ENABLE %h to %h)", what, enable_state, value), start, counts_of(events, 8'h00),
+                   events);
+    enable_state = value;
+    if (model.err_enable != value) begin
+      fail($sformatf("%s: the model holds ERR_ENABLE %h after writing %h", what, model.err_enable, value));
+    end
+  endtask
+
+  task automatic packet_error_case(string what);
+    int start;
+
+    start = records_seen;
+    send_header(7);
+    wait_quiet(what);
+    expect_records(what, start, counts_of(1, 8'h00), 1);
+  endtask
+
+  // Check that a CONFIG whose header fails a check counts one packet error and writes nothing
+  task automatic header_error_case(string what, beat_t beats [$]);
+    int start;
+    int start_errors;
+
+    start = records_seen;
+    start_errors = model.packet_errors;
+    send(beats);
+    wait_quiet(what);
+    if (model.packet_errors - start_errors != 1) begin
+      fail($sformatf("%s: stimulus gave %0d packet errors, 1 intended", what, model.packet_errors - start_errors));
+    end
+    expect_records(what, start, counts_of(1, 8'h00), 1);
+    probe_tiles($sformatf("after %s", what));
+  endtask
+
+  task automatic wait_presented(string what);
+    int waited;
+
+    waited = 0;
+    while (err_valid !== 1'b1 && waited < 400) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (err_valid !== 1'b1) begin
+      fail($sformatf("%s: no record presented within 400 cycles", what));
+    end
+  endtask
+
+  // Hold err_ready low behind the record of one packet error and send beats, so that all their events meet
+  // in the second record
+  task automatic held_record_case(string what, beat_t beats [$], source_counts_t second);
+    int start;
+    bit broken;
+
+    err_ready_percent = 0;
+    start = records_seen;
+    send_packet_error();
+    wait_presented(what);
+    input_edges.delete();
+    log_inputs = 1;
+    send(beats);
+    wait_input_empty();
+    log_inputs = 0;
+    cycles(60);
+    err_ready_percent = 100;
+    wait_quiet(what);
+    broken = 1;
+    if (record_log.size() - start != 2) begin
+      fail($sformatf("RULE %s: %0d records, 2 expected; records%s", what, record_log.size() - start,
+                     records_text(start)));
+    end else if (!record_matches(record_log[start], counts_of(1, 8'h00)) || !record_matches(record_log[start + 1],
+                                                                                             second)) begin
+      fail($sformatf("RULE %s: records%s, the rule gives [decoder 1] then [%s]", what, records_text(start),
+                     counts_text(second)));
+    end else begin
+      broken = 0;
+      note($sformatf("%s: second record %s", what, counts_text(second)));
+    end
+    check_model(what, broken);
+  endtask
+
+  // Clear tile bits alone, several at once and beside sets, then write values that clear no tile bit
+  task automatic enable_write_cases();
+    bit [8:0] value;
+
+    for (int tile = 0; tile < TILES; tile++) begin
+      value = 9'h1FF & ~(9'd1 << tile);
+      value[8] = tile % 2;
+      note($sformatf("clear the bit of tile %0d alone, bit 8 %0d", tile, value[8]));
+      config_case($sformatf("clear tile %0d", tile), value, 1);
+      probe_tiles($sformatf("tile %0d cleared", tile));
+      config_case("set every bit again", 9'h1FF, 0);
+    end
+
+    note("several bits at once, sets only, the same value and bit 8 alone");
+    config_case("clear tiles 1, 3, 4 and 6", 9'h1A5, 1);
+    probe_tiles("tiles 1, 3, 4 and 6 cleared");
+    config_case("clear tiles 0, 2, 5 and 7 and set tiles 1, 3, 4 and 6", 9'h15A, 1);
+    probe_tiles("tiles 0, 2, 5 and 7 cleared");
+    config_case("set tiles 0 and 5 only", 9'h17B, 0);
+    config_case("write the same value", 9'h17B, 0);
+    config_case("clear bit 8 alone", 9'h07B, 0);
+    packet_error_case("packet error with bit 8 clear");
+    probe_tiles("bit 8 clear");
+    config_case("clear every tile bit", 9'h000, 1);
+    packet_error_case("packet error with every bit clear");
+    probe_tiles("every bit clear");
+    config_case("write zero again", 9'h000, 0);
+    config_case("set tiles 4 to 7", 9'h0F0, 0);
+  endtask
+
+  // Send CONFIG headers that fail a check, under ERR_ENABLE 0x0F0
+  task automatic header_error_cases();
+    beat_t beats [$];
+
+    note("CONFIG with header errors writes nothing and counts once");
+    beats.delete();
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 1, 64'h0, 9'h00F), 0));
+    beats.push_back(make_beat(stimulus.beat(), 1));
+    header_error_case("CONFIG of LENGTH 1 with a payload beat", beats);
+
+    beats.delete();
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h1FF), 0));
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h00F), 1));
+    header_error_case("CONFIG without in_last, then a dropped clearing CONFIG", beats);
+
+    beats.delete();
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 2, 64'h0, 9'h000), 1));
+    header_error_case("CONFIG of LENGTH 2 ended at its header", beats);
+    config_case("set every bit again", 9'h1FF, 0);
+  endtask
+
+  // Count a payload error, a clearing CONFIG and a header error on consecutive beats as three events
+  task automatic adjacent_error_case();
+    beat_t beats [$];
+    word_queue_t none [4];
+    string what;
+
+    what = "payload error, clearing CONFIG and header error on consecutive beats";
+    note(what);
+    raw_packet(beats, OPCODE_TILE, row_mask(0), column_mask(0), 2, type_word(TYPE_ACTIVATIONS), 1, 1, none);
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h1FF & ~(9'd1 << 6)), 1));
+    beats.push_back(make_beat(cluster_header(7, 2'b00, 4'h0, 0), 1));
+    held_record_case(what, beats, counts_of(3, 8'h01));
+    if (input_edges.size() != 4 || input_edges[3] - input_edges[1] != 2) begin
+      fail($sformatf("%s: stimulus did not put the three beats on consecutive cycles", what));
+    end
+    enable_state = 9'h1BF;
+    config_case("set every bit again", 9'h1FF, 0);
+  endtask
+
+  // Count a clearing write once beside 253 packet errors, and hold a count of 255 at 255
+  task automatic saturation_cases();
+    beat_t beats [$];
+
+    note("253 packet errors and a clearing write behind a held record");
+    beats.delete();
+    for (int index = 0; index < 253; index++) begin
+      beats.push_back(make_beat(cluster_header(7, 2'b00, 4'h0, 0), 1));
+    end
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h1FE), 1));
+    held_record_case("253 packet errors and a clearing write", beats, counts_of(254, 8'h00));
+    enable_state = 9'h1FE;
+
+    note("254 packet errors, then clearing writes at count 255, behind a held record");
+    beats.delete();
+    for (int index = 0; index < 254; index++) begin
+      beats.push_back(make_beat(cluster_header(7, 2'b00, 4'h0, 0), 1));
+    end
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h1FC), 1));
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h1FF), 1));
+    beats.push_back(make_beat(cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, 9'h1FB), 1));
+    held_record_case("count 255 and clearing writes", beats, counts_of(255, 8'h00));
+    enable_state = 9'h1FB;
+
+    // The saturated record hides one of the 256 events, so settle the ledger to keep later checks exact
+    if (record_count(last_record, DECODER_SOURCE) == 255 && model.ledger.outstanding(DECODER_SOURCE) != 1) begin
+      fail($sformatf("saturation: the model predicts %0d decoder events beyond the 255 reported",
+                     model.ledger.outstanding(DECODER_SOURCE)));
+    end
+    model.ledger.accounted[DECODER_SOURCE] = model.ledger.expected[DECODER_SOURCE];
+    model.ledger.uncertain[DECODER_SOURCE] = 0;
+    config_case("set every bit again", 9'h1FF, 0);
+  endtask
+
+  // Send a layer tile that MEETING_TILE discards, fillers NOP beats and then the probe beat, and sort the
+  // records. distance is the probe's transfer less that of the last ACTIVATIONS beat, in core cycles.
+  task automatic meeting_step(string what, int fillers, logic [255:0] probe, bit clears_tile, output int distance,
+                              output meeting_e outcome, output string seen);
+    int start;
+    int start_discards;
+
+    start = records_seen;
+    start_discards = model.discards[MEETING_TILE];
+    input_edges.delete();
+    log_inputs = 1;
+    send_discards(row_mask(MEETING_TILE / 4), column_mask(MEETING_TILE % 4));
+    for (int index = 0; index < fillers; index++) begin
+      send_header(OPCODE_NOP);
+    end
+    input_queue.push_back(make_beat(probe, 1));
+    wait_input_empty();
+    log_inputs = 0;
+    wait_quiet(what);
+
+    distance = -1;
+    if (input_edges.size() != fillers + 4) begin
+      fail($sformatf("%s: %0d input transfers logged, %0d sent", what, input_edges.size(), fillers + 4));
+    end else begin
+      distance = int'(input_edges[fillers + 3] - input_edges[2]);
+    end
+    if (model.discards[MEETING_TILE] - start_discards != 1) begin
+      fail($sformatf("%s: stimulus gave %0d discards on tile %0d, 1 intended", what,
+                     model.discards[MEETING_TILE] - start_discards, MEETING_TILE));
+    end
+
+    // Sort the records
+    outcome = UNEXPECTED;
+    if (record_log.size() - start == 1) begin
+      if (record_matches(record_log[start], counts_of(1, 8'(1 << MEETING_TILE)))) begin
+        outcome = TOGETHER;
+      end else if (clears_tile && record_matches(record_log[start], counts_of(1, 8'h00))) begin
+        outcome = DISCARD_DROPPED;
+      end
+    end else if (record_log.size() - start == 2) begin
+      if (record_matches(record_log[start], counts_of(1, 8'h00))
+          && record_matches(record_log[start + 1], counts_of(0, 8'(1 << MEETING_TILE)))) begin
+        outcome = PROBE_FIRST;
+      end else if (record_matches(record_log[start], counts_of(0, 8'(1 << MEETING_TILE)))
+                   && record_matches(record_log[start + 1], counts_of(1, 8'h00))) begin
+        outcome = DISCARD_FIRST;
+      end
+    end
+    seen = records_text(start);
+    if (outcome == DISCARD_DROPPED) begin
+      withdraw_discard(MEETING_TILE);
+    end
+    check_model(what, outcome == UNEXPECTED);
+  endtask
+
+  // Sweep a packet error past a discard to find the distance at which both land in one record. A CONFIG
+  // that clears another tile must meet the discard at the same distance, and the launch cycle on either side
+  // sends the later event to the next record. A CONFIG that clears the discarding tile itself must drop
+  // the discard at that distance and at all shorter ones, and let it through one cycle later.
+  task automatic meeting_sweeps();
+    localparam int MAX_FILLERS = 80;
+    localparam int AROUND = 4;
+    int distances [$];
+    meeting_e outcomes [$];
+    int distance;
+    int meeting;
+    int later;
+    int first_fillers;
+    meeting_e outcome;
+    meeting_e expected;
+    string seen;
+    string seen_text [$];
+    logic [255:0] probe;
+    bit [8:0] value;
+
+    // Find the meeting distance with a packet error
+    note($sformatf("packet error swept past a discard of tile %0d", MEETING_TILE));
+    probe = cluster_header(7, 2'b00, 4'h0, 0);
+    meeting = -1;
+    later = 0;
+    for (int fillers = 0; fillers <= MAX_FILLERS && later < 3; fillers++) begin
+      meeting_step("packet error sweep", fillers, probe, 0, distance, outcome, seen);
+      note($sformatf("packet error %0d cycles after the layer tile: %s", distance, meeting_text(outcome)));
+      distances.push_back(distance);
+      outcomes.push_back(outcome);
+      seen_text.push_back(seen);
+      if (outcome == TOGETHER) begin
+        if (meeting >= 0) begin
+          fail($sformatf("RULE packet error sweep: one record with both at %0d and at %0d cycles", meeting,
+                         distance));
+        end
+        meeting = distance;
+      end
+      later += (outcome == DISCARD_FIRST) ? 1 : 0;
+    end
+    if (meeting < 0) begin
+      fail($sformatf("RULE packet error sweep: the packet error never met the discard in %0d steps",
+                     distances.size()));
+      return;
+    end
+    foreach (outcomes[index]) begin
+      expected = (distances[index] < meeting) ? PROBE_FIRST
+                 : (distances[index] == meeting) ? TOGETHER : DISCARD_FIRST;
+      if (outcomes[index] != expected) begin
+        fail($sformatf("RULE packet error sweep: %s at %0d cycles, %s expected around the meeting at %0d;%s",
+                       meeting_text(outcomes[index]), distances[index], meeting_text(expected), meeting,
+                       seen_text[index]));
+      end
+    end
+    note($sformatf("packet error sweep: the packet error and the discard meet at %0d cycles", meeting));
+
+    // Sweep clearing writes of another tile and of the discarding tile around the meeting
+    first_fillers = (meeting - 1 - AROUND < 0) ? 0 : meeting - 1 - AROUND;
+    for (int own = 0; own < 2; own++) begin
+      value = 9'h1FF & ~(9'd1 << (own ? MEETING_TILE : OTHER_TILE));
+      note($sformatf("CONFIG %h swept from %0d to %0d cycles past a discard of tile %0d", value, first_fillers + 1,
+                     meeting + AROUND, MEETING_TILE));
+      probe = cluster_header(OPCODE_CONFIG, 2'b00, 4'h0, 0, 64'h0, value);
+      for (int fillers = first_fillers; fillers <= meeting - 1 + AROUND; fillers++) begin
+        meeting_step("clearing write sweep", fillers, probe, own, distance, outcome, seen);
+        enable_state = value;
+        if (own) begin
+          expected = (distance <= meeting) ? DISCARD_DROPPED : DISCARD_FIRST;
+        end else begin
+          expected = (distance < meeting) ? PROBE_FIRST : (distance == meeting) ? TOGETHER : DISCARD_FIRST;
+        end
+        if (outcome != expected) begin
+          fail($sformatf("RULE CONFIG %h %0d cycles after the layer tile (meeting at %0d): %s, the rule gives %s;%s",
+                         value, distance, meeting, meeting_text(outcome), meeting_text(expected), seen));
+        end else begin
+          note($sformatf("CONFIG %h %0d cycles after the layer tile: %s", value, distance, meeting_text(outcome)));
+        end
+        config_case("set every bit again", 9'h1FF, 0);
+      end
+    end
+  endtask
+
+  // Assert the core reset alone in every cycle around a clearing CONFIG, from before it is queued to after
+  // its record has crossed. gap is the edge at which the in_ready flop enters reset less the CONFIG's
+  // transfer edge. The logic behind in_ready enters reset one edge later, so the decoder takes the header
+  // only with a gap of 2 or more, the collector counts it only with 3 or more, and a record can leave only
+  // with 4 or more. After the reset every source must report again.
+  task automatic enable_reset_sweep();
+    int leads [$] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 20, 24, 28, 32, 40, 48};
+    string names [4] = '{"before the take", "between take and count", "counted, reset before the launch",
+                         "after the launch"};
+    int covered [4];
+    int delivered;
+    int lead;
+    int start;
+    int middle;
+    int start_discards;
+    int gap;
+    int region;
+    int decoder_before;
+    bit transferred;
+    bit presented;
+    source_counts_t counts_before;
+    string what;
+
+    note("core reset swept around a CONFIG that clears every bit");
+    covered = '{0, 0, 0, 0};
+    delivered = 0;
+    foreach (leads[step]) begin
+      lead = leads[step];
+      what = $sformatf("core reset %0d cycles after the CONFIG is queued", lead);
+      start = records_seen;
+      start_discards = discards_total();
+      presented = 0;
+      input_edges.delete();
+      ready_low_edge = -1;
+      restart_follow.delete();
+      restart_follow.push_back(make_beat(cluster_header(7, 2'b00, 4'h0, 0), 1));
+      mismatch_setup_beats(restart_follow);
+      log_inputs = 1;
+      fork
+        begin
+          cycles((lead > 0) ? lead : 0);
+          #(sweep_fraction(step) * core_period_ns);
+          presented = (err_valid === 1'b1 || records_seen > start);
+          core_reset_pulse(0.0, sweep_fraction(step + 3));
+        end
+        begin
+          cycles((lead < 0) ? -lead : 0);
+          send_header(OPCODE_CONFIG, 2'b00, 4'h0, 64'h0, 9'h000);
+        end
+      join
+      log_inputs = 0;
+
+      // Judge the records that left before the reset
+      settle_after_reset(24);
+      counts_before = record_totals(start);
+      decoder_before = counts_before[DECODER_SOURCE];
+      transferred = (input_edges.size() > 0);
+      gap = -1;
+      if (transferred) begin
+        gap = int'(ready_low_edge - 1 - input_edges[0]);
+      end
+      region = (!transferred || gap <= 1) ? 0 : (gap == 2) ? 1 : (gap == 3) ? 2 : 3;
+      covered[region]++;
+      if (!same_counts(counts_before, counts_of(decoder_before, 8'h00)) || decoder_before > 1
+          || (region < 3 && decoder_before != 0) || (presented && decoder_before != 1)) begin
+        fail($sformatf("RULE %s (%s, gap %0d, record presented %0d): records before the reset give %s", what,
+                       names[region], gap, presented, counts_text(counts_before)));
+      end
+      delivered += (region == 3 && decoder_before == 1) ? 1 : 0;
+
+      // Check that the packet error and a discard on every tile are all reported
+      send_discards(2'b11, 4'hF);
+      middle = records_seen;
+      enable_state = 9'h1FF;
+      wait_quiet(what);
+      expect_discards(what, start_discards, TILES);
+      expect_records($sformatf("%s (%s, gap %0d, event %s): after the reset", what, names[region], gap,
+                               decoder_before ? "reported" : "lost"), middle, counts_of(1, 8'hFF));
+    end
+
+    foreach (covered[region]) begin
+      if (covered[region] == 0) begin
+        fail($sformatf("the core reset sweep never reset the CONFIG %s", names[region]));
+      end
+    end
+    if (delivered == 0) begin
+      fail("the core reset sweep never let the clearing write's record through");
+    end
+    note($sformatf("core reset sweep: %0d before the take, %0d between take and count, %0d before the launch,",
+                   covered[0], covered[1], covered[2]));
+    note($sformatf("core reset sweep: %0d after the launch, %0d of them reported", covered[3], delivered));
+  endtask
+
+  task automatic run_error_enable();
+    beat_t beats [$];
+
+    gap_percent = 0;
+    out_ready_percent = 100;
+    err_ready_percent = 100;
+    enable_state = 9'h1FF;
+
+    note("set up K 16, N 1 on every tile, with a CHECK_PARAMS that makes every layer tile a discard");
+    mismatch_setup_beats(beats);
+    send(beats);
+    wait_quiet("set-up");
+    probe_tiles("every source enabled from reset");
+
+    enable_write_cases();
+    header_error_cases();
+    adjacent_error_case();
+    saturation_cases();
+    meeting_sweeps();
+    enable_reset_sweep();
+    note($sformatf("%0d CONFIG writes cleared a tile bit, %0d packet errors, %0d discards, %0d records",
+                   model.enable_clears, model.packet_errors, discards_total(), records_seen));
+  endtask
+
   // Watchdog
   initial begin
     real limit_ns;
@@ -1993,6 +2659,7 @@
       "reset_core": run_reset_core();
       "reset_safety": run_reset_safety();
       "reset_both": run_reset_both();
+      "error_enable": run_error_enable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
