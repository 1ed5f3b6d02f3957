diff --git a/tb/README b/tb/README
index c201c8b..8df907d 100644
--- a/tb/README
+++ b/tb/README
@@ -76,7 +76,8 @@ s_axi_                          awready equal to wready and to awvalid and
                                 wvalid with no response waiting; arready low
                                 exactly while a read response waits; bvalid
                                 and rvalid timing; response codes; rdata held
-                                while rvalid waits
+                                while rvalid waits; rdata zero from COMMAND,
+                                KEY0 to KEY3 and unmapped addresses
 ==============================  ==============================================
 
 A beat returned 64 or more cycles after its issue must decrypt. A beat
@@ -87,7 +88,16 @@ back early may be granted again only after its keystream could have been
 written.
 
 Register values are checked at quiet points against a model of CONTROL, the
-key registers, the sticky STATUS bits, ERROR_COUNT, SLOTS_USED and CREDITS.
+sticky STATUS bits, ERROR_COUNT, SLOTS_USED and CREDITS.
+
+KEY0 to KEY3 are write-only and read as zero with OKAY. The model of the key
+registers is checked through the keystream instead. After writes, byte
+strobes or a reset, a key load without new writes must give the key that the
+model holds, and the scoreboard then judges every beat against that key. A
+load runs for at least 10 cycles from its COMMAND write (acceptance, then 10
+cycles of expansion). Each such load reads one key register in the cfg cycle
+after the COMMAND write, while CMD_BUSY is high, and a second one within
+those 10 cycles.
 
 Runs
 ----
@@ -130,26 +140,35 @@ deadline            five reads back to back from idle with one beat exactly
 buffered_read       read of a line held in the write buffer (timing only),
                     wq_done order, a read after wq_done returns the written
                     plaintext, and again after a second write
-core_reset          16-cycle core reset in mid-traffic with lines held in the
-                    buffer and a line between its beats, beats and credits
-                    ignored in the window and counted in the first cycle
-                    after it, a key load written in the window refused,
-                    STATUS during and after, key reload refused while
-                    enabled, recovery
+core_reset          FIPS-197 key, 16-cycle core reset in mid-traffic with
+                    lines held in the buffer and a line between its beats,
+                    beats and credits ignored in the window and counted in
+                    the first cycle after it, a key load written in the
+                    window refused, STATUS during and after, a key read in
+                    the first cycle after the window, key reload refused
+                    while enabled, then a load without key writes that must
+                    give the FIPS-197 keystream, recovery
 cfg_reset           8-cycle cfg reset in mid-traffic with AXI responses
                     waiting and a line between its beats, AXI read taken in
-                    the first cfg cycle after the window and write in the
-                    second, register reset
-                    values, key kept, resume
+                    the first cfg cycle after the window and a strobed KEY2
+                    write in the second, register reset values, key kept,
+                    resume, then a load without key writes that must give
+                    the cleared key with the two bytes of that write
 resets              random inputs before any reset, key load and slot
                     release written at every offset against a core or cfg
-                    reset, overlapping resets in three orders
+                    reset, the kept key loaded without writes after each
+                    core reset and the all-zero key after each cfg reset,
+                    overlapping resets in three orders with a key read
+                    taken in the first cfg cycle after each window
 registers           reset values, reserved bits, WSTRB, SLVERR on unmapped
                     addresses, AXI address and data on separate cycles and
-                    responses held back, W1C bits one at a time, ERROR_COUNT
-                    clear, FIPS-197 key, loads refused while enabled, two
-                    loads back to back, disable and load against traffic,
-                    a command with both bits set
+                    responses held back, key reads of zero after every key
+                    write and one cfg cycle before, with and after a write
+                    to the same register, the strobed keys loaded and
+                    checked, W1C bits one at a time, ERROR_COUNT clear,
+                    FIPS-197 key, loads refused while enabled, two loads
+                    back to back, disable and load against traffic, a
+                    command with both bits set
 slot_release        126 slots held, then each release from idle: software
                     release of a lost read while disabled, late beats far
                     apart and together, both beats early, beat 1 early and
@@ -163,7 +182,8 @@ slot_events         four grants from idle, then the table filled; with all
                     free slots; a core reset with 126 slots held
 random              small address pool with ordering, early and late returns,
                     credit delays, injected beats, register polling and a
-                    core reset halfway (+seed selects the mix)
+                    core reset halfway, after which the kept key is loaded
+                    without writes (+seed selects the mix)
 ==================  ==========================================================
 
 The last part of the deadline run places beat 1 of every slot between the
diff --git a/tb/dunedin_ime_tb.sv b/tb/dunedin_ime_tb.sv
index de11842..6644ac2 100644
--- a/tb/dunedin_ime_tb.sv
+++ b/tb/dunedin_ime_tb.sv
@@ -21,6 +21,7 @@ module dunedin_ime_tb;
   localparam int          READY_FALL     = 4;
   localparam int          CMD_LIMIT      = 24;
   localparam int          CREDIT_USE     = 4;
+  localparam int          KEY_EXPANSION  = 10;
 
   // A beat this close to its issue finds no chunk written, since no round
   // unit can finish a block in fewer than 10 cycles.
@@ -431,6 +432,7 @@ module dunedin_ime_tb;
   longint      enable_off_since = 0;
   longint      last_write_cycle = -1;
   longint      last_read_cycle = -1;
+  int          key_read_index  = 0;
 
   // AXI protocol monitor
   bit          expect_bvalid   = 0;
@@ -439,6 +441,7 @@ module dunedin_ime_tb;
   logic [1:0]  expect_bresp    = OKAY;
   logic [1:0]  expect_rresp    = OKAY;
   bit          expect_rzero    = 0;
+  logic [11:0] expect_raddr    = '0;
   logic [31:0] held_rdata      = '0;
   logic [31:0] last_rdata      = '0;
   int          read_responses  = 0;
@@ -474,6 +477,11 @@ module dunedin_ime_tb;
     return addr[1:0] == 2'b00 && addr <= A_CREDITS;
   endfunction
 
+  // COMMAND, KEY0 to KEY3 and unmapped addresses
+  function automatic bit reads_zero(input logic [11:0] addr);
+    return !mapped(addr) || addr == A_COMMAND || (addr >= A_KEY0 && addr < A_ERROR_COUNT);
+  endfunction
+
   function automatic bit slot_grantable(input int s, input longint cycle);
     if (!slot_alloc[s])
       return cycle >= slot_free_lo[s] + 2;
@@ -1150,7 +1158,7 @@ module dunedin_ime_tb;
       if (s_axi_rvalid && s_axi_rresp != expect_rresp)
         fail($sformatf("s_axi_rresp=%b, expected %b", s_axi_rresp, expect_rresp));
       if (s_axi_rvalid && expect_rzero && s_axi_rdata != '0)
-        fail($sformatf("unmapped read returned %h", s_axi_rdata));
+        fail($sformatf("read of %h returned %h, expected zero", expect_raddr, s_axi_rdata));
       if (s_axi_rvalid && rdata_held && s_axi_rdata != held_rdata)
         fail("s_axi_rdata changed while the response waited");
     end
@@ -1165,7 +1173,8 @@ module dunedin_ime_tb;
       end
       if (read_taken) begin
         expect_rresp    = mapped(s_axi_araddr) ? OKAY : SLVERR;
-        expect_rzero    = !mapped(s_axi_araddr) || s_axi_araddr == A_COMMAND;
+        expect_rzero    = reads_zero(s_axi_araddr);
+        expect_raddr    = s_axi_araddr;
         last_read_cycle = cur;
       end
       if (s_axi_rvalid && s_axi_rready) begin
@@ -1397,6 +1406,81 @@ module dunedin_ime_tb;
     key_state     = KEY_READY;
   endtask
 
+  // Issues a read one cfg cycle before, in the same cycle as, or one cycle
+  // after a write is taken (lead -1, 0 or 1). Drives the AXI pins directly,
+  // so the master must be idle.
+  task automatic read_against_write(input logic [11:0] write_addr, input logic [31:0] data,
+                                    input logic [3:0] strb, input logic [11:0] read_addr, input int lead);
+    longint write_previous = last_write_cycle;
+    longint read_previous  = last_read_cycle;
+    cfg_start();
+    s_axi_awaddr = write_addr;
+    s_axi_wdata  = data;
+    s_axi_wstrb  = strb;
+    s_axi_bready = 1;
+    s_axi_araddr = read_addr;
+    s_axi_rready = 1;
+
+    // both valids in step 0, readies in step 1
+    for (int step = 0; step < 3; step++) begin
+      s_axi_awvalid = step < 2;
+      s_axi_wvalid  = step < 2;
+      s_axi_arvalid = step == lead + 1;
+      ticks(2);
+    end
+    s_axi_awvalid = 0;
+    s_axi_wvalid  = 0;
+    s_axi_arvalid = 0;
+    ticks(2);
+
+    if (last_write_cycle == write_previous || last_read_cycle == read_previous
+        || last_read_cycle - last_write_cycle != 2 * lead)
+      fail($sformatf("bench: write of %h taken in cycle %0d and read of %h in cycle %0d, lead %0d",
+                     write_addr, last_write_cycle, read_addr, last_read_cycle, lead));
+  endtask
+
+  function automatic logic [127:0] stored_key();
+    return {key_regs[0], key_regs[1], key_regs[2], key_regs[3]};
+  endfunction
+
+  // Loads KEY0 to KEY3 as the register model holds them, without writing
+  // them, and expects acceptance. Key registers are read in the cfg cycle
+  // after the command write, while CMD_BUSY is high, and once more after
+  // that. The load lasts at least KEY_EXPANSION cycles from the command
+  // write, and the second read must be taken within that time.
+  task automatic load_stored_key(input string what);
+    logic [31:0] status;
+    longint      written;
+    if (load_refused)
+      write_reg(A_STATUS, 32'(1) << S_LOAD_REFUSED);
+    key_state = KEY_UNKNOWN;
+    read_against_write(A_COMMAND, 32'h1, 4'hF, A_KEY0 + 12'(4 * key_read_index), 1);
+    written = last_write_cycle + 1;
+    key_read_index = (key_read_index + 1) % 4;
+    expect_reg(A_KEY0 + 12'(4 * key_read_index), 32'h0, 32'hFFFF_FFFF, {what, ", key read during the load"});
+    key_read_index = (key_read_index + 1) % 4;
+    if (last_read_cycle >= written + KEY_EXPANSION)
+      fail($sformatf("bench: key read taken %0d cycles after the load", last_read_cycle - written));
+
+    forever begin
+      read_reg(A_STATUS, status);
+      if (!status[S_CMD_BUSY])
+        break;
+      if (last_read_cycle > written + CMD_LIMIT + READ_MARGIN)
+        fail($sformatf("CMD_BUSY still high %0d cycles after the command", last_read_cycle - written));
+    end
+    if (status[S_LOAD_REFUSED])
+      fail({what, ": key load refused with the engine disabled and idle"});
+    while (!status[S_KEY_VALID]) begin
+      if (last_read_cycle > written + CMD_LIMIT + READ_MARGIN)
+        fail({what, ": KEY_VALID not set after an accepted key load"});
+      read_reg(A_STATUS, status);
+    end
+    use_keys(expand_key(stored_key()));
+    key_alt_valid = 0;
+    key_state     = KEY_READY;
+  endtask
+
   task automatic set_enable(input bit enable);
     write_reg(A_CONTROL, 32'(enable));
   endtask
@@ -2073,14 +2157,13 @@ module dunedin_ime_tb;
   endtask
 
   task automatic test_core_reset();
-    logic [127:0] key;
     logic [31:0]  status;
     longint       start;
+    longint       taken;
     watchdog = 9000;
-    key = random128();
     pool_size = 64;
     write_gap_max = 2;
-    bring_up(key);
+    bring_up(FIPS_KEY);
     auto_reads  = 1;
     auto_writes = 1;
     ticks(700);
@@ -2116,6 +2199,18 @@ module dunedin_ime_tb;
     join
     if (last_read_cycle >= start + 16)
       fail("bench: STATUS read after the core reset window");
+
+    // key read in the first cycle after the window
+    tick();
+    s_axi_araddr  = A_KEY0 + 12'h4;
+    s_axi_arvalid = 1;
+    s_axi_rready  = 1;
+    taken = last_read_cycle;
+    while (last_read_cycle == taken)
+      tick();
+    s_axi_arvalid = 0;
+    if (last_read_cycle > start + 18)
+      fail($sformatf("bench: key read taken in cycle %0d, the core reset window ended at %0d", last_read_cycle, start + 16));
     load_refused = 1;
     auto_writes  = 1;
     ticks(2);
@@ -2126,7 +2221,7 @@ module dunedin_ime_tb;
     expect_counts("after the core reset");
     expect_reg(A_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL kept through a core reset");
     for (int i = 0; i < 4; i++)
-      expect_reg(A_KEY0 + 12'(4 * i), key[127-32*i -: 32], 32'hFFFF_FFFF, "KEY kept through a core reset");
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after a core reset");
 
     // a load with the engine enabled is refused
     command(32'h1, status);
@@ -2134,8 +2229,10 @@ module dunedin_ime_tb;
     expect_quiet_status("key load while enabled after a core reset");
     ticks(40);
 
+    // The key registers keep the FIPS-197 key through the reset. A load
+    // without writes must give its keystream.
     set_enable(0);
-    load_key(key);
+    load_stored_key("key kept through a core reset");
     write_reg(A_STATUS, (32'(1) << S_KEY_LOST) | (32'(1) << S_LOAD_REFUSED));
     set_enable(1);
     ticks(700);
@@ -2201,10 +2298,15 @@ module dunedin_ime_tb;
     ticks(4);
     if (!s_axi_bvalid || !s_axi_rvalid)
       fail("bench: responses not waiting");
+    if (s_axi_rdata != 32'h0 || s_axi_rresp != OKAY)
+      fail($sformatf("KEY1 read waiting for the cfg reset returned %h with response %b", s_axi_rdata, s_axi_rresp));
 
-    // new requests held through the window are taken in the first cycle after it
+    // New requests held through the window are taken in the first cycle after
+    // it. Bytes 1 and 3 are left out of the write, where a late copy of the
+    // write taken before the window would show.
     s_axi_awaddr  = A_KEY0 + 12'h8;
     s_axi_wdata   = 32'h0bad_cafe;
+    s_axi_wstrb   = 4'b0101;
     s_axi_awvalid = 1;
     s_axi_wvalid  = 1;
     s_axi_bready  = 1;
@@ -2239,10 +2341,8 @@ module dunedin_ime_tb;
     drop_write = 1;
     stop_traffic(1500);
     expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the cfg reset");
-    expect_reg(A_KEY0, 32'h0, 32'hFFFF_FFFF, "KEY0 after the cfg reset");
-    expect_reg(A_KEY0 + 12'h4, 32'h0, 32'hFFFF_FFFF, "KEY1 after the cfg reset");
-    expect_reg(A_KEY0 + 12'h8, 32'h0bad_cafe, 32'hFFFF_FFFF, "KEY2 written after the cfg reset");
-    expect_reg(A_KEY0 + 12'hC, 32'h0, 32'hFFFF_FFFF, "KEY3 after the cfg reset");
+    for (int i = 0; i < 4; i++)
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after the cfg reset");
     expect_quiet_status("after the cfg reset");
     expect_counts("after the cfg reset");
 
@@ -2254,6 +2354,21 @@ module dunedin_ime_tb;
     stop_traffic(1500);
     expect_quiet_status("after resuming");
     expect_counts("after resuming");
+
+    // The window cleared KEY0 to KEY3 and the write taken after it set two
+    // bytes of KEY2. A load without writes must give the key 0, 0,
+    // 0x00ad00fe, 0.
+    if (stored_key() != {64'h0, 32'h00ad_00fe, 32'h0})
+      fail($sformatf("bench: key registers modelled as %h after the cfg reset", stored_key()));
+    set_enable(0);
+    load_stored_key("key registers after the cfg reset");
+    set_enable(1);
+    auto_reads  = 1;
+    auto_writes = 1;
+    ticks(300);
+    stop_traffic(1500);
+    expect_quiet_status("after a load of the key registers");
+    expect_counts("after a load of the key registers");
   endtask
 
   // --------------------------------------------------------------------------
@@ -2349,6 +2464,21 @@ module dunedin_ime_tb;
     drain(100);
   endtask
 
+  // Raises cfg_rst_n with a key read held, which must be taken in the first
+  // cfg cycle after the window.
+  task automatic cfg_release_with_key_read(input int index);
+    longint taken = last_read_cycle;
+    s_axi_araddr  = A_KEY0 + 12'(4 * index);
+    s_axi_arvalid = 1;
+    s_axi_rready  = 1;
+    cfg_rst_n     = 1;
+    while (last_read_cycle == taken)
+      tick();
+    s_axi_arvalid = 0;
+    if (last_read_cycle != cfg_window_end + 2)
+      fail($sformatf("key read taken in cycle %0d, the cfg reset window ended at %0d", last_read_cycle, cfg_window_end));
+  endtask
+
   task automatic make_lost_slot(output int slot);
     grant_t grant;
     set_enable(1);
@@ -2398,6 +2528,10 @@ module dunedin_ime_tb;
       ticks(30);
       expect_reg(A_STATUS, 32'h0, 32'h1, "KEY_VALID long after a key load cut by a core reset");
       set_enable(0);
+
+      // the key registers still hold key_b
+      load_stored_key("key load after one cut by a core reset");
+      probe_key();
       load_key(key_a);
     end
     ticks(70);
@@ -2419,7 +2553,12 @@ module dunedin_ime_tb;
       keys_alt      = expand_key(key_b);
       key_alt_valid = keys_alt != keys_now;
       probe_key();
-      expect_reg(A_KEY0, 32'h0, 32'hFFFF_FFFF, "KEY0 after a cfg reset");
+      for (int i = 0; i < 4; i++)
+        expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after a cfg reset");
+
+      // all-zero key from the cleared registers
+      load_stored_key("key load after a cfg reset");
+      probe_key();
       write_key(key_a);
       load_key(key_a);
     end
@@ -2462,14 +2601,14 @@ module dunedin_ime_tb;
           cfg_rst_n  = 0;
           ticks(20);
           core_rst_n = 1;
-          cfg_rst_n  = 1;
+          cfg_release_with_key_read(order);
         end
         1: begin
           core_rst_n = 0;
           ticks(4);
           cfg_rst_n = 0;
           ticks(16);
-          cfg_rst_n = 1;
+          cfg_release_with_key_read(order);
           ticks(3);
           core_rst_n = 1;
         end
@@ -2481,14 +2620,13 @@ module dunedin_ime_tb;
           core_rst_n = 1;
           ticks(3);
           cfg_start();
-          cfg_rst_n = 1;
+          cfg_release_with_key_read(order);
         end
       endcase
       ticks(90);
       expect_quiet_status("after overlapping resets");
       expect_counts("after overlapping resets");
-      write_key(key_a);
-      load_key(key_a);
+      load_stored_key("all-zero key after overlapping resets");
       set_enable(1);
       ticks(400);
       stop_traffic(1500);
@@ -2511,7 +2649,7 @@ module dunedin_ime_tb;
       axi_read(addr, data, resp);
     if (resp != expected)
       fail($sformatf("%s of %h answered %b", write ? "write" : "read", addr, resp));
-    if (!write && data != 0 && (!mapped(addr) || addr == A_COMMAND))
+    if (!write && data != 0 && reads_zero(addr))
       fail($sformatf("read of %h returned %h", addr, data));
   endtask
 
@@ -2607,11 +2745,11 @@ module dunedin_ime_tb;
     s_axi_arvalid = 0;
     while (read_responses < responses + 2)
       ticks(2);
-    if (last_rdata != 32'h3333_4444)
+    if (last_rdata != 32'h0)
       fail($sformatf("KEY1 reads %h after the held read", last_rdata));
     ticks(4);
     for (int i = 0; i < 4; i++)
-      expect_reg(A_KEY0 + 12'(4 * i), key_regs[i], 32'hFFFF_FFFF, "KEY after the AXI corner cases");
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after the AXI corner cases");
   endtask
 
   task automatic check_data_with_key(input int count);
@@ -2626,6 +2764,7 @@ module dunedin_ime_tb;
     logic [31:0]  status;
     logic [1:0]   resp;
     logic [127:0] key_c;
+    logic [7:0]   lanes;
     int           lost;
     watchdog = 12000;
     models_on = 1;
@@ -2664,12 +2803,14 @@ module dunedin_ime_tb;
     write_reg(A_STATUS, 32'hFFFF_FFFF);
     expect_quiet_status("STATUS after writing ones");
 
-    // key registers with byte strobes
+    // key registers with byte strobes, each write followed by a read
     for (int i = 0; i < 4; i++) begin
       axi_write(A_KEY0 + 12'(4 * i), 32'hA5C3_5A3C ^ 32'(i), 4'hF, resp);
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after a full write");
       axi_write(A_KEY0 + 12'(4 * i), 32'hFFFF_FFFF, 4'(5 << (i % 2)), resp);
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after a strobed write");
       axi_write(A_KEY0 + 12'(4 * i), 32'h0, 4'h0, resp);
-      expect_reg(A_KEY0 + 12'(4 * i), key_regs[i], 32'hFFFF_FFFF, "KEY with byte strobes");
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after a write with no strobe");
     end
 
     // unmapped addresses
@@ -2683,8 +2824,32 @@ module dunedin_ime_tb;
     expect_response(A_COMMAND, 0, OKAY);
     expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
     for (int i = 0; i < 4; i++)
-      expect_reg(A_KEY0 + 12'(4 * i), key_regs[i], 32'hFFFF_FFFF, "KEY after unmapped writes");
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after unmapped writes");
+
+    // strobed key, then the key left by the AXI corner cases
+    load_stored_key("key written with byte strobes");
+    set_enable(1);
+    check_data_with_key(2);
+    set_enable(0);
     axi_corners();
+    load_stored_key("key after the AXI corner cases");
+    set_enable(1);
+    check_data_with_key(2);
+    set_enable(0);
+
+    // Each key register is read before, with and after a write to it. The
+    // three writes set disjoint bytes of the register.
+    for (int i = 0; i < 4; i++)
+      for (int lead = -1; lead <= 1; lead++) begin
+        lanes = {2{4'b1000 >> (lead + 1)}};
+        read_against_write(A_KEY0 + 12'(4 * i), random64()[31:0], lanes[7 - i -: 4], A_KEY0 + 12'(4 * i), lead);
+      end
+    for (int i = 0; i < 4; i++)
+      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY after reads against writes");
+    load_stored_key("key written against reads");
+    set_enable(1);
+    check_data_with_key(2);
+    set_enable(0);
 
     // ERROR_COUNT counts and any write clears it
     for (int i = 0; i < 3; i++)
@@ -2694,10 +2859,10 @@ module dunedin_ime_tb;
     axi_write(A_ERROR_COUNT, 32'h5, 4'h1, resp);
     expect_reg(A_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after a write");
 
-    // FIPS-197 key, byte order in the registers
+    // FIPS-197 key, byte order seen in the keystream
     load_key(FIPS_KEY);
-    expect_reg(A_KEY0, 32'h0001_0203, 32'hFFFF_FFFF, "KEY0 holding the FIPS-197 key");
-    expect_reg(A_KEY0 + 12'hC, 32'h0c0d_0e0f, 32'hFFFF_FFFF, "KEY3 holding the FIPS-197 key");
+    expect_reg(A_KEY0, 32'h0, 32'hFFFF_FFFF, "KEY0 holding the FIPS-197 key");
+    expect_reg(A_KEY0 + 12'hC, 32'h0, 32'hFFFF_FFFF, "KEY3 holding the FIPS-197 key");
     set_enable(1);
     check_data_with_key(4);
 
@@ -3144,7 +3309,7 @@ module dunedin_ime_tb;
         core_pulse(16 + random_below(8));
         ticks(80);
         set_enable(0);
-        load_key(key);
+        load_stored_key("key kept through a core reset");
         write_reg(A_STATUS, 32'(1) << S_KEY_LOST);
         set_enable(1);
       end
