diff -ru a/tb/pcbf_model.sv b/tb/pcbf_model.sv
--- a/tb/pcbf_model.sv
+++ b/tb/pcbf_model.sv
@@ -34,7 +34,7 @@
   localparam bit [15:0] ADDRESS_STEER_ALL = 16'h1800;
 
   localparam bit [31:0] ID_VALUE = 32'h5043_4246;
-  localparam int VERSION = 1;
+  localparam int VERSION = 2;
 
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
@@ -149,6 +149,10 @@
     return address >= ADDRESS_STEER && address < ADDRESS_STEER_ALL + 16'h0200;
   endfunction
 
+  function automatic bit is_counter_address(bit [15:0] address);
+    return {address[15:2], 2'b00} inside {ADDRESS_CHANNEL_ERRORS, ADDRESS_OVERRUNS, ADDRESS_SKIPPED_SWEEPS};
+  endfunction
+
   // xorshift source, so that data depend on the run's seed alone
   class random_source;
     bit [63:0] state;
@@ -440,8 +444,18 @@
       end
 
       case (word)
-        ADDRESS_ID, ADDRESS_INFO, ADDRESS_STATUS, ADDRESS_CHANNEL_ERRORS, ADDRESS_OVERRUNS, ADDRESS_SKIPPED_SWEEPS, ADDRESS_DUMP_COUNT:
+        ADDRESS_ID, ADDRESS_INFO, ADDRESS_STATUS, ADDRESS_OVERRUNS, ADDRESS_DUMP_COUNT:
+          return OKAY;
+        ADDRESS_CHANNEL_ERRORS: begin
+          if (strobe != 0)
+            channel_errors = 0;
           return OKAY;
+        end
+        ADDRESS_SKIPPED_SWEEPS: begin
+          if (strobe != 0)
+            skipped_sweeps = 0;
+          return OKAY;
+        end
         ADDRESS_CONTROL: begin
           if (strobe[0]) begin
             if (merged[1] != pause)
diff -ru a/tb/pcbf_tb.sv b/tb/pcbf_tb.sv
--- a/tb/pcbf_tb.sv
+++ b/tb/pcbf_tb.sv
@@ -312,6 +312,9 @@
 
   task automatic axil_edge();
     if (!s_axil_aresetn) begin
+      // a counter write that the reset abandons in the cycle in which it would be taken still clears the counter
+      if (aresetn_before && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && is_counter_address(s_axil_awaddr))
+        void'(model.write(cycle, s_axil_awaddr, s_axil_wdata, s_axil_wstrb));
       if (aresetn_before == 0 && aresetn_seen_low)
         if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
           miss($sformatf("AXI4-Lite handshake signals high at cycle %0d while s_axil_aresetn is low", cycle));
@@ -361,6 +364,8 @@
       write_is_table = is_table_address(s_axil_awaddr);
       if (write_is_table && !rst_n && !core_reset_before)
         miss($sformatf("a table write accepted at cycle %0d while rst_n is low", cycle));
+      if (is_counter_address(s_axil_awaddr) && !rst_n && !core_reset_before)
+        miss($sformatf("a counter write accepted at cycle %0d while rst_n is low", cycle));
       write_address = s_axil_awaddr;
       write_expected = model.write(cycle, s_axil_awaddr, s_axil_wdata, s_axil_wstrb);
       write_reset_cycle = rst_n ? -1 : cycle;
@@ -1254,8 +1259,8 @@
     // read-only registers ignore writes
     write_register(ADDRESS_ID, 0);
     expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
-    write_register(ADDRESS_CHANNEL_ERRORS, 32'hFFFF);
-    expect_channel_errors(0, "CHANNEL_ERRORS after a write");
+    write_register(ADDRESS_DUMP_COUNT, 32'hFFFF);
+    expect_register(ADDRESS_DUMP_COUNT, 0, "DUMP_COUNT after a write");
 
     // addresses outside the map
     foreach (unmapped[k]) begin
@@ -1361,6 +1366,457 @@
     expect_register(ADDRESS_INFO, {16'b0, 8'(VERSION), 5'b0, 3'(pcbf_pkg::BEAM_LANES)}, "INFO after s_axil_aresetn");
   endtask
 
+  // Counter clears. The interface does not give the cycle in which a vector, a stop point or a dump boundary reaches
+  // its counter, so we move one event against the cycle in which a clear is taken and read the counter after both.
+  // The readings must step once from 0 to 1, and we take the first offset that counts as the clk cycle after the
+  // s_axil_aclk cycle in which the write is taken.
+  localparam int SETTLE_CYCLES = 100;
+  localparam int SCAN_EARLIEST = -96;
+  localparam int SCAN_LATEST = 8;
+
+  string counter_names [3] = '{"CHANNEL_ERRORS", "OVERRUNS", "SKIPPED_SWEEPS"};
+  bit [15:0] counter_addresses [3] = '{ADDRESS_CHANNEL_ERRORS, ADDRESS_OVERRUNS, ADDRESS_SKIPPED_SWEEPS};
+  int scan_values [int];
+  int counted_from [3];
+  int usual_accept_cycles;
+  int stream_blocks[$];
+  bit stream_alternates = 1;
+  int next_block;
+
+  // rising edges of s_axil_aclk fall on odd cycles
+  function automatic int axil_edge_from(int earliest);
+    return earliest % 2 == 1 ? earliest : earliest + 1;
+  endfunction
+
+  // A clear presented just after a rising edge of s_axil_aclk, with any strobe set and any data, is taken in the
+  // usual number of cycles and answered OKAY.
+  task automatic clear_at(int counter, int presented, string what);
+    bit [1:0] response;
+    bit [3:0] strobe = 4'(1 + data_source.below(15));
+    wait_until(presented);
+    if (cycle != presented || !s_axil_aclk)
+      miss($sformatf("bench: %s presented at cycle %0d, planned for %0d after a rising edge of s_axil_aclk", what, cycle, presented));
+    axil_write(counter_addresses[counter], data_source.next(), strobe, response);
+    if (response != OKAY)
+      miss($sformatf("%s: the clear of %s answers %0d", what, counter_names[counter], response));
+    if (write_accept_cycle != presented + usual_accept_cycles)
+      miss($sformatf("%s: the clear of %s presented at cycle %0d is taken at cycle %0d, not %0d", what, counter_names[counter],
+                     presented, write_accept_cycle, presented + usual_accept_cycles));
+  endtask
+
+  function automatic void record_trial(int counter, int offset, bit [31:0] value);
+    int key = 1000 * counter + 500 + offset;
+    if (value > 1)
+      miss($sformatf("%s reads %0d after a clear with one event %0d cycles from it", counter_names[counter], value, offset));
+    else if (scan_values.exists(key) && scan_values[key] != int'(value))
+      miss($sformatf("%s reads %0d and %0d after clears with the event %0d cycles from them", counter_names[counter],
+                     scan_values[key], value, offset));
+    scan_values[key] = int'(value);
+  endfunction
+
+  // the first offset whose event counts, with every earlier one cleared and every later one counted
+  function automatic int step_of(int counter);
+    int first = SCAN_LATEST + 1;
+    int last_cleared = SCAN_EARLIEST - 1;
+    foreach (scan_values[key])
+      if (key / 1000 == counter) begin
+        int offset = key % 1000 - 500;
+        if (scan_values[key] == 1 && offset < first)
+          first = offset;
+        if (scan_values[key] == 0 && offset > last_cleared)
+          last_cleared = offset;
+      end
+    if (first > SCAN_LATEST || last_cleared < SCAN_EARLIEST || last_cleared > first)
+      miss($sformatf("%s: the events cleared (the latest %0d cycles from the clear) and counted (the earliest %0d) make no single step",
+                     counter_names[counter], last_cleared, first));
+    return first;
+  endfunction
+
+  // vectors out of order, each one channel error, after one in order
+  task automatic make_channel_errors(int count);
+    int channel = model.have_previous ? (model.previous_channel + 1) % CHANNELS : 0;
+    queue_vector(4, channel, '0);
+    for (int k = 0; k < count; k++) begin
+      channel = (channel + 2) % CHANNELS;
+      queue_vector(4, channel, '0);
+    end
+    while (stream.size() > 0)
+      @(negedge clk);
+    wait_cycles(SETTLE_CYCLES);
+  endtask
+
+  // A clear of CHANNEL_ERRORS with one vector out of order 20 cycles before it is presented and another `offset`
+  // cycles from the cycle in which it is taken
+  task automatic channel_error_trial(int offset, output bit [31:0] value);
+    int presented = axil_edge_from(cycle + 40);
+    int taken = presented + usual_accept_cycles;
+    int early = presented - 20;
+    int late = taken + offset;
+    int channel = (model.previous_channel + 2) % CHANNELS;
+    queue_vector(early - last_vector_cycle, channel, '0);
+    queue_vector(late - early, (channel + 2) % CHANNELS, '0);
+    clear_at(0, presented, "CHANNEL_ERRORS scan");
+    wait_until((late > taken ? late : taken) + SETTLE_CYCLES);
+    if (last_vector_cycle != late)
+      miss($sformatf("bench: the vector planned for cycle %0d went at cycle %0d", late, last_vector_cycle));
+    read_register(ADDRESS_CHANNEL_ERRORS, value);
+    record_trial(0, offset, value);
+  endtask
+
+  // Blocks at the full rate, every other one a cycle later while stream_alternates is set, so that events fall on
+  // both phases of s_axil_aclk
+  function automatic void extend_stream(int blocks);
+    while (stream_blocks.size() < blocks) begin
+      int gap = stream_alternates ? 2 + stream_blocks.size() % 2 : 2;
+      stream_blocks.push_back(stream_blocks[stream_blocks.size() - 1] + 2 * (BLOCK_VECTORS - 1) + gap);
+      queue_vector(gap, 0, data_source.vector());
+      queue_run(1, BLOCK_VECTORS - 1);
+    end
+  endfunction
+
+  // the stop point of a block for OVERRUNS, its last vector for SKIPPED_SWEEPS
+  function automatic int event_of(int counter, int block);
+    return stream_blocks[block] + 2 * ((counter == 1 ? STOP_VECTORS : BLOCK_VECTORS) - 1);
+  endfunction
+
+  function automatic bit event_seen(int counter, int event_cycle);
+    if (counter == 1) begin
+      foreach (model.sweeps[k])
+        if (model.sweeps[k].stop_cycle == event_cycle)
+          return 1;
+      return 0;
+    end
+    foreach (model.marker_cycles[k])
+      if (model.marker_cycles[k] == event_cycle)
+        return 1;
+    return 0;
+  endfunction
+
+  // A clear taken `offset` cycles before the event of the next block whose event has the parity that a clear on a
+  // rising edge of s_axil_aclk needs
+  task automatic block_trial(int counter, int offset, output bit [31:0] value);
+    int block = next_block;
+    int event_cycle;
+    int presented;
+    value = 0;
+    forever begin
+      extend_stream(block + 3);
+      event_cycle = event_of(counter, block);
+      presented = event_cycle - offset - usual_accept_cycles;
+      if (presented % 2 == 1 && presented > cycle + 4)
+        break;
+      if (block > next_block + 1) begin
+        miss($sformatf("bench: no block puts the %s event %0d cycles from a clear", counter_names[counter], offset));
+        return;
+      end
+      block++;
+    end
+    clear_at(counter, presented, $sformatf("%s scan", counter_names[counter]));
+    wait_until((event_cycle > write_accept_cycle ? event_cycle : write_accept_cycle) + SETTLE_CYCLES);
+    if (!event_seen(counter, event_cycle))
+      miss($sformatf("bench: no %s event at cycle %0d", counter_names[counter], event_cycle));
+    read_register(counter_addresses[counter], value);
+    record_trial(counter, offset, value);
+    next_block = block + 1;
+  endtask
+
+  // An event long before the clear is cleared and one after it counts, and a bisection finds the step between them.
+  // A stride of 2 keeps to offsets of the parity that the next block allows.
+  task automatic search_counter(int counter, int stride);
+    int parity = stride == 1 ? 0 : (event_of(counter, next_block) + 1) % 2;
+    int low = SCAN_EARLIEST + (stride == 1 ? 0 : (SCAN_EARLIEST - parity) % 2);
+    int high = SCAN_LATEST - (stride == 1 ? 0 : (SCAN_LATEST - parity) % 2);
+    bit [31:0] low_value;
+    bit [31:0] high_value;
+    block_trial(counter, low, low_value);
+    block_trial(counter, high, high_value);
+    if (low_value != 0 || high_value != 1) begin
+      miss($sformatf("%s reads %0d after a clear %0d cycles after its event and %0d after one %0d cycles before it",
+                     counter_names[counter], low_value, -low, high_value, high));
+      return;
+    end
+    while (high - low > stride) begin
+      int middle = low + stride * ((high - low) / (2 * stride));
+      bit [31:0] value;
+      block_trial(counter, middle, value);
+      if (value == 0)
+        low = middle;
+      else
+        high = middle;
+    end
+    counted_from[counter] = step_of(counter);
+  endtask
+
+  // The two clk cycles of the s_axil_aclk cycle in which the clear is taken, and the next one. With a stride of 2
+  // only one of the two is reached.
+  task automatic named_cases(int counter, int stride);
+    string names [3] = '{"the first clk cycle of the s_axil_aclk cycle in which the write is taken",
+                         "the second clk cycle of the s_axil_aclk cycle in which the write is taken",
+                         "the next clk cycle"};
+    if (stride == 2) begin
+      names[1] = "the clk cycle of the s_axil_aclk cycle in which the write is taken that the event can reach";
+      names[2] = "the first clk cycle after the write that the event can reach";
+    end
+    for (int k = stride - 1; k < 3; k++) begin
+      int offset = counted_from[counter] - stride * (2 - k);
+      bit [31:0] value;
+      if (counter == 0)
+        channel_error_trial(offset, value);
+      else
+        block_trial(counter, offset, value);
+      if (value != (k == 2 ? 1 : 0))
+        miss($sformatf("%s: an increment in %s reads %0d after the clear", counter_names[counter], names[k], value));
+      $display("NOTE %s: an event at offset %0d from the clear's acceptance falls in %s and reads %0d", counter_names[counter],
+               offset, names[k], value);
+    end
+  endtask
+
+`ifdef PCBF_COUNTER_DEPOSIT
+  // OVERRUNS and SKIPPED_SWEEPS count at most once a dump, so no run reaches their saturation. An RTL run with
+  // PCBF_COUNTER_DEPOSIT defined deposits 0xFFFE into the counter's register, which sign-off's runs never do because
+  // they keep out of the design, and a netlist has no register of that name.
+  task automatic saturate_counter(int counter);
+    bit [31:0] value;
+    int block = next_block;
+    extend_stream(block + 4);
+    wait_until(event_of(counter, block) - 400);
+    if (counter == 1)
+      dut.u_sweep_ctrl.overruns = 16'hFFFE;
+    else
+      dut.u_sweep_ctrl.skipped_sweeps = 16'hFFFE;
+    for (int k = 0; k < 2; k++) begin
+      wait_until(event_of(counter, block + k) + SETTLE_CYCLES);
+      expect_register(counter_addresses[counter], 32'hFFFF, $sformatf("%s from 0xFFFE after %0d events", counter_names[counter], k + 1));
+    end
+    next_block = block + 2;
+    block_trial(counter, counted_from[counter], value);
+    if (value != 1)
+      miss($sformatf("%s cleared at 0xFFFF with an increment in the next clk cycle reads %0d", counter_names[counter], value));
+  endtask
+`endif
+
+  // a write with no strobe set changes nothing
+  task automatic write_no_strobe(int counter, int value);
+    bit [1:0] response;
+    axil_write(counter_addresses[counter], 32'hFFFF_FFFF, 4'b0000, response);
+    if (response != OKAY)
+      miss($sformatf("a write to %s with no strobe answers %0d", counter_names[counter], response));
+    expect_register(counter_addresses[counter], 32'(value), $sformatf("%s after a write with no strobe", counter_names[counter]));
+  endtask
+
+  task automatic test_counter_clear();
+    bit [31:0] data;
+    bit [1:0] response;
+    int presented;
+    int release_at;
+    int accepts;
+    int writes;
+    int responses;
+    int first_sweep;
+    watchdog_cycles = 200_000;
+    rst_n = 0;
+    s_axil_aresetn = 0;
+    wait_cycles(8);
+    s_axil_aresetn = 1;
+    wait_cycles(4);
+    check_info();
+    expect_register(ADDRESS_INFO, {16'b0, 8'd2, 5'b0, 3'(pcbf_pkg::BEAM_LANES)}, "INFO version");
+
+    // A clear waits while rst_n is low, with awready and wready low, and reads go ahead of it. The last read is
+    // presented with the first cycle of rst_n high.
+    release_at = axil_edge_from(cycle + 80);
+    accepts = write_accepts;
+    fork
+      axil_write(ADDRESS_CHANNEL_ERRORS, 32'h1234_5678, 4'b1000, response);
+      begin
+        for (int k = 0; k < 3; k++) begin
+          expect_register(ADDRESS_CHANNEL_ERRORS, 0, "CHANNEL_ERRORS read beside a clear waiting at rst_n");
+          expect_register(ADDRESS_DUMP_LEN, RESET_DUMP_LENGTH, "DUMP_LEN read beside a clear waiting at rst_n");
+        end
+        if (write_accepts != accepts)
+          miss("a clear was accepted while rst_n was low");
+        wait_until(release_at - 1);
+        rst_n = 1;
+        expect_register(ADDRESS_CHANNEL_ERRORS, 0, "CHANNEL_ERRORS read as rst_n rises beside a waiting clear");
+      end
+      while (!rst_n) begin
+        if (s_axil_awready || s_axil_wready)
+          miss($sformatf("awready or wready high at cycle %0d for a clear waiting at rst_n", cycle));
+        @(negedge clk);
+      end
+    join
+    if (response != OKAY || write_accept_cycle < release_at || read_accept_cycle > write_accept_cycle)
+      miss($sformatf("the clear waiting at rst_n answers %0d, taken at cycle %0d after rst_n rose at %0d, the read beside it at %0d",
+                     response, write_accept_cycle, release_at, read_accept_cycle));
+    expect_register(ADDRESS_CHANNEL_ERRORS, 0, "CHANNEL_ERRORS after the clear that waited");
+
+    // the usual acceptance of a write presented just after a rising edge of s_axil_aclk
+    presented = axil_edge_from(cycle + 4);
+    wait_until(presented);
+    write_register(ADDRESS_OUT_SCALE, 3);
+    usual_accept_cycles = write_accept_cycle - presented;
+    if (usual_accept_cycles % 2 != 0 || usual_accept_cycles < 2)
+      miss($sformatf("bench: a write presented at cycle %0d is taken at cycle %0d", presented, write_accept_cycle));
+    $display("NOTE a write presented at cycle %0d is taken at cycle %0d", presented, write_accept_cycle);
+
+    // CHANNEL_ERRORS scan, every offset
+    make_channel_errors(0);
+    for (int offset = -16; offset <= SCAN_LATEST; offset++)
+      channel_error_trial(offset, data);
+    counted_from[0] = step_of(0);
+    named_cases(0, 1);
+
+    // a write with no strobe, then a clear and a read presented together, where the write is taken first
+    read_register(ADDRESS_CHANNEL_ERRORS, data);
+    make_channel_errors(3);
+    expect_channel_errors(int'(data) + 3, "three vectors out of order");
+    write_no_strobe(0, int'(data) + 3);
+    fork
+      write_register(ADDRESS_CHANNEL_ERRORS, 32'h0, 4'b0010);
+      axil_read(ADDRESS_CHANNEL_ERRORS, data, response);
+    join
+    if (data != 0 || response != OKAY || read_accept_cycle < write_accept_cycle)
+      miss($sformatf("a read presented with a clear returns %08h (%0d), accepted at cycle %0d, the clear at %0d", data, response,
+                     read_accept_cycle, write_accept_cycle));
+    expect_channel_errors(0, "after a clear and a read together");
+
+    // s_axil_aresetn in the cycle in which a clear would be taken: no response, and the counter is cleared
+    make_channel_errors(2);
+    expect_channel_errors(2, "two vectors out of order");
+    accepts = write_accepts;
+    responses = write_responses;
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_awvalid = 1;
+    s_axil_awaddr = ADDRESS_CHANNEL_ERRORS;
+    s_axil_wvalid = 1;
+    s_axil_wdata = 32'hFFFF_FFFF;
+    s_axil_wstrb = 4'b0100;
+    while (!(s_axil_awready && s_axil_wready) && write_accepts == accepts)
+      @(negedge clk);
+    if (!s_axil_aclk)
+      miss($sformatf("bench: awready seen at cycle %0d, not after a rising edge of s_axil_aclk", cycle));
+    s_axil_aresetn = 0;
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_awvalid = 0;
+    s_axil_wvalid = 0;
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_aresetn = 1;
+    wait_cycles(20);
+    if (write_accepts != accepts || write_responses != responses)
+      miss("a clear abandoned by s_axil_aresetn was taken or answered");
+    expect_channel_errors(0, "after a clear abandoned by s_axil_aresetn");
+
+    // a clear presented with the first cycle of s_axil_aclk after s_axil_aresetn rises
+    make_channel_errors(2);
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_aresetn = 0;
+    repeat (2)
+      @(posedge s_axil_aclk);
+    @(negedge clk);
+    s_axil_aresetn = 1;
+    clear_at(0, cycle, "after s_axil_aresetn");
+    expect_channel_errors(0, "cleared in the first cycle after s_axil_aresetn");
+
+    // CHANNEL_ERRORS saturated by vectors in consecutive cycles, each after the first dropped and counted, then
+    // cleared at 0xFFFF with an increment in the next clk cycle
+    begin
+      int channel = (model.previous_channel + 1) % CHANNELS;
+      queue_vector(2, channel, '0);
+      for (int k = 0; k < 65_540; k++)
+        queue_vector(1, channel, '0);
+    end
+    while (stream.size() > 0)
+      @(negedge clk);
+    wait_cycles(SETTLE_CYCLES);
+    expect_channel_errors(16'hFFFF, "saturated");
+    channel_error_trial(counted_from[0], data);
+    if (data != 1)
+      miss($sformatf("CHANNEL_ERRORS cleared at 0xFFFF with an increment in the next clk cycle reads %0d", data));
+
+    // dumps of one block, whose sweeps are all cut at the stop point, loaded by rst_n
+    write_settings(settings_of(1, lanes, 0));
+    commit();
+
+    // a clear and a table read that both wait at rst_n are taken after it rises, the clear first
+    rst_n = 0;
+    accepts = read_accepts;
+    writes = write_accepts;
+    fork
+      write_register(ADDRESS_CHANNEL_ERRORS, 32'h0, 4'b1111);
+      read_register(steer_address(1, 5, 0), data);
+      begin
+        wait_cycles(30);
+        if (read_accepts != accepts || write_accepts != writes)
+          miss("a clear or a table read was accepted while rst_n was low");
+        rst_n = 1;
+      end
+    join
+    if (write_accept_cycle > read_accept_cycle)
+      miss($sformatf("a clear and a table read waiting at rst_n were taken at cycles %0d and %0d", write_accept_cycle, read_accept_cycle));
+
+    // a clear presented with the first cycle of rst_n high is taken as usual
+    rst_n = 0;
+    wait_cycles(6);
+    release_at = axil_edge_from(cycle + 4) + 1;
+    wait_until(release_at);
+    rst_n = 1;
+    axil_write(ADDRESS_CHANNEL_ERRORS, 32'h0, 4'b0001, response);
+    if (response != OKAY || write_accept_cycle != release_at - 1 + usual_accept_cycles)
+      miss($sformatf("a clear presented as rst_n rises answers %0d at cycle %0d, not as usual at %0d", response, write_accept_cycle,
+                     release_at - 1 + usual_accept_cycles));
+    expect_channel_errors(0, "cleared in the first cycle after rst_n");
+    write_tables(0);
+    stream_blocks.push_back(cycle + 100);
+    queue_vector(stream_blocks[0] - last_vector_cycle, 0, data_source.vector());
+    queue_run(1, BLOCK_VECTORS - 1);
+    extend_stream(4);
+
+    // OVERRUNS, from the first cut sweep on
+    next_block = 2;
+    search_counter(1, 1);
+    named_cases(1, 1);
+    write_no_strobe(1, 1);
+`ifdef PCBF_COUNTER_DEPOSIT
+    saturate_counter(1);
+`endif
+
+    // SKIPPED_SWEEPS, with PAUSE set in mid-block. The corner turn starts every block on a cycle whose count modulo
+    // 4 is 0, so the dump boundary keeps its place only among blocks of one phase, and a clear on a rising edge of
+    // s_axil_aclk reaches every other offset from them.
+    stream_alternates = 0;
+    next_block = stream_blocks.size() - 1;
+    extend_stream(next_block + 3);
+    wait_until(event_of(2, next_block) - 500);
+    set_pause(1);
+    search_counter(2, 2);
+    named_cases(2, 2);
+    write_no_strobe(2, 1);
+`ifdef PCBF_COUNTER_DEPOSIT
+    saturate_counter(2);
+`endif
+
+    // clears in mid-block agree with the model and the sweeps seen
+    extend_stream(next_block + 3);
+    wait_until(event_of(2, next_block) - 500);
+    first_sweep = model.sweeps.size();
+    for (int counter = 0; counter < 3; counter++)
+      write_register(counter_addresses[counter], 32'h0, 4'b1111);
+    wait_until(event_of(2, next_block + 1) + SETTLE_CYCLES);
+    expect_counters(first_sweep, "after clears in mid-block");
+    expect_channel_errors(0, "after clears in mid-block");
+    if (model.skipped_sweeps != 2)
+      miss($sformatf("bench: %0d sweeps skipped after the last clears, expected 2", model.skipped_sweeps));
+    for (int k = 0; k < first_sweep; k++) begin
+      wait_settled(k);
+      if (!(board.outcome_of(k) inside {CUT, EMPTY}))
+        miss($sformatf("sweep %0d beside a one-block dump is %s", k, board.outcome_of(k).name()));
+    end
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // run
 
@@ -1372,6 +1828,7 @@
     table_source = new(64'(seed) * 5 + 2);
     ready_source = new(64'(seed) * 7 + 3);
     case (test)
+      "counter_clear": test_counter_clear();
       "workload": test_workload();
       "bursts": test_bursts();
       "tables": test_tables();
